========================================
r02: first placement of the whole block
========================================

1 Run
=====

The netlist of r01 was floorplanned, scan-swapped, placed with its grid,
stitched into eight chains and detail-placed (``make place``, 8 threads, about
20 s). The core was derived from the synthesized cell area and the macro area
at 56%, giving 1,830.24 x 1,466.64 um.

2 Result
========

Placed timing with ideal clocks (``flow/report_timing.tcl``):

.. code-block:: text

   slow setup worst slack -5.122 ns
   slow setup total negative slack -83.031 ns
   u_solver.u_recip.divisor[10]/D   required 8.09  arrival 13.21  slack -5.12
   u_fir.g_lane[3].u_lane.product_q[14]/D  required 8.09  arrival 8.64  slack -0.56
   slow hold worst slack -0.715 ns
   fast hold worst slack -0.297 ns

Global placement ended with an overflow of 0.0991. The target check failed on
starting utilization (57.93% against 56%), and the own utilization script on
its stricter definition (54.05% of the core less macros).

3 Diagnosis
===========

The reciprocal's worst path runs from the operand slot register through the
pivot source multiplexer, the leading-zero count and the normalizing shift into
the divisor register in one clock, 29 stages with slews up to 1.6 ns. The FIR
lane path forms an 8x8 complex product and its sum in one clock, which
synthesis had estimated with 0.02 ns to spare. Both are RTL structure, not
placement. The utilization miss comes from sizing the core before scan swap,
which enlarges every flip-flop.

4 Fix
=====

The reciprocal gets a register between the pivot selection and the
normalization, and the lane products are registered before the complex sum.
The core is sized from the scan-swapped cell area, and both utilization checks
hold the definition of the design specification, section 7, which counts
cell and macro area over the core.

5 Placements after the fixes
============================

The engine was first reduced in size (commit 120e536), then the reciprocal's
pivot, the work-array selects and the MAC products were registered (commit
2506cee). Each was placed in a build folder of its own with the same flow
(runs r02a and r02b). Their placed timing at the slow corner is given below.

==========  ======  ===========  ==========  ===========================================
Run         Cells   Setup (ns)   TNS (ns)    Worst path
==========  ======  ===========  ==========  ===========================================
r02a        47,966  -2.011       -27.56      operand slot to the reciprocal's divisor
r02b        48,746  -0.263       -0.77       MAC operand to a 16x16 product register
==========  ======  ===========  ==========  ===========================================

A placement of the same changes just before the tap-word write was rewritten
read +0.199 ns, so the multiplier's margin moved by about 0.5 ns between two
nearly equal netlists. The clock tree and repair
then left +1.03 ns at the slow corner in the flow's own report (r03).
