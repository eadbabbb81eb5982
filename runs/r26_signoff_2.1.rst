===============================================================
r26: release 2.1's sign-off, recorded and with the release bars
===============================================================

1 Run
=====

Release 2.1's final layout (run r25, steps 1 to 3 with the root delays set)
was built by ``make v21-gds`` at commit 565f0db, and its bundle by ``make
handoff-2.1``, whose abstract and timing models were committed as
``views/2.1`` (commit 276430b). The routed DEF has the SHA-256 given below.

.. code-block:: text

   cells 35826
   floorplan: utilization         56.22%
   clock_tree: 37 steps up on pclk tree cells
   clock_tree: 7 single pclk buffers taken out
   clock_tree: clk root delay of 3 cells: sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1
   9b422a15b9c1cadb9e1b80062fb31435877a224a3014a2c8f95dfdccd88dc35b  build/v21/final.def

``signoff run signoff/ceq_v21.toml -j 8 --record`` then ran every check in
57 minutes, with the DRC deck's extra rules, and wrote release 2.1's 17
figures to ``runs/signoff.csv``, so its record check had nothing to compare
and was not applicable. ``make v21-release-checks`` and ``make
handoff-2.1-check`` ran on the same layout and bundle.

2 Result
========

Every check of the sign-off passed:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 25 s
   PASS  equiv        6 of 6 items passed, 83 s
   PASS  slack        39 of 39 items passed, 114 s
   PASS  clocks       16 of 16 items passed, 737 s
   PASS  gatesim      24 of 24 items passed, 1149 s
   PASS  power        4 of 4 items passed, 1234 s
   PASS  ir           2 of 2 items passed, 1742 s
   PASS  mutants      2 of 2 items passed, 1774 s
   PASS  rtl          7 of 7 items passed, 1785 s
           note: not a full proof: 318 of 23842 compare points rest on 20000 random cycles
   PASS  lvs          12 of 12 items passed, 1920 s
   PASS  drc          3 of 3 items passed, 2889 s
           note: density was not checked
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ceq_v21: 30 passed; not applicable: frozen, levels, faults, record

The recorded figures are 35,818 synthesized cells, 31.45 mW on the workload,
setup +1.417 ns at the slow corner, hold +0.076 ns at the fast corner, 843,473
um2 of standard cells, a die of 2,619,830 um2 within the locked goal of
2,619,820 to 2,619,840 um2, chip interval 30 clocks, tap update at most
17,069 clocks and latency 1,970 clocks. The power check gave clock network
5.29 mW, sequential 12.13 mW, combinational 5.30 mW and macros 8.73 mW. The
mutant check caught 28 of 30 and 19 of 20. The survivors are 15, the
reciprocal's ``done`` (weakness W2), 20, the synchronized pending flag stuck
at 1 (W4), and 109 of the control draw, the slot gate's step terms stuck at 1
(W17), which clocks the slot as release 2.0 does and changes nothing at the
ports. The own checks gave:

.. code-block:: text

   NO WITHDRAWN MACRO PASS: no RM_IHPSG13_1P_1024x64_c2_bm_bist in 12 files
   UTILIZATION PASS: 56.22% of the core, target 56% within 1
   READ LATENCY PASS: address register at clock 0, 8 bank and lane operands at clock 4
   SCAN SHIFT PASS: 8 chains, 7377 flip-flops, 128 bits each
   XPROP PASS: outputs known for 60255 clk and 20085 pclk cycles after the APB release, ...
   EDGE DIODES PASS
   VIEWS PASS: 0 faults
   ABSTRACT PASS: build/handoff-2.1/lef/ceq.lef equals views/2.0/ceq.lef in outline, pins,
     supply straps and obstructions, with antenna figures differing on 206 pins
   ARRIVALS PASS: 4 mean register arrivals within 50 ps of the reference, largest
     difference -38 ps on clk at fast
   MODELS FAIL: 3947 misses against the reference at slow, typical, fast
   HANDOFF TIMING PASS: netlist in mode func at slow, typical and fast, and in mode shift
   HANDOFF TIMING FAIL: model in mode func at slow differs from the sign-off by more than 20.0 ps
   HANDOFF TIMING FAIL: model in mode func at typical differs from the sign-off by more than 20.0 ps

The scan shift includes the 23 new gates' banks, since every gate's scan
enable is ``scan_en``. The models check fails, and stands on the pending list
(``dropin_models``): the largest arc differences are 1,943 ps (``scan_out``),
1,010 ps (``smp_*``), 919 ps (clocks and resets), 881 ps (``pe_*``), 729 ps
(``chp_*``) and 690 ps (``apb_*``) at the slow corner, and pin capacitances
change by up to several times. The layout is placed and routed anew and its
tree rebuilt, so the port buffers, the wires to the port registers and those
registers' clock arrivals change. Against release 2.0's routed design the
registers' arrivals at the slow corner moved by -372 ps to +141 ps, 72% of
them by at most 50 ps, while the mean moved by 10 ps. The models' miss is
given in the integration notes, section 15.5.

The bundle's timing against the sign-off (``make handoff-2.1-check``, run with
``-k`` so that every comparison ran) agreed within 0.5 ps for the netlist and
SPEF at every corner and mode, and within 6.1 ps for the timing models' hold
and their setup at the fast corner. At the slow and typical corners the
models' setup slack at the ports is 33.9 ps and 30.3 ps below the sign-off's
(1.6736 ns against 1.7074 ns at the slow corner), on the path from
``pe_last`` into ``u_solver.u_intake.dropped_sets[7]``, where the tolerance
is 20 ps. The model is pessimistic there, which is safe for the top, but the
cause was not found, and the miss stands on the pending list
(``handoff_timing_2.1``). Release 2.0's models agreed within 8.9 ps. The
clock now enters a delay cell, and the model's clock-tree arc of ``clk`` at
the slow corner runs from 2.52 to 2.96 ns over its transition index, against
2.60 to 2.87 ns in release 2.0's model. A trial layout in a folder of its own
(``build/v21-rootbuf``, the same settings with a buf_4 ahead of the delay
chain, its slack and parasitics signed off with ``--only parasitics,slack``,
its bundle built and checked the same way) left the models 28.6 ps (slow) and
23.9 ps (typical) pessimistic on the same input, so the delay cell at the
pin accounts for about 5 ps of the difference. The trial changed nothing in
release 2.1.

The same layout was then signed off with the release bars, ``signoff run
signoff/ceq_v21.toml -j 8 --release`` at commit f7d13a5 in 37 minutes, with
nothing open and every figure within 2% of the recorded row:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  mutants      2 of 2 items passed, 1765 s
   PASS  rtl          7 of 7 items passed, 1770 s
   PASS  lvs          12 of 12 items passed, 1888 s
   PASS  drc          3 of 3 items passed, 1913 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ceq_v21: 31 passed; not applicable: frozen, levels, faults

The mutant draw gave the same three survivors. The release run of all five
configurations from a clean checkout was not run in this session and stands
on the pending list.

3 Hold margins and worst paths
==============================

Release 2.1's hold slack at each corner is listed below in ns, from the
sign-off's timing of mode ``func``.

=======  ===========  ====================================================
Corner   Hold slack   Path
=======  ===========  ====================================================
slow     +0.198       ``u_chip_buffer.bank_write_data[41]`` to bank 0's
                      data pin
typical  +0.127       the same path
fast     +0.076       ``u_tap_store.tap_write_data[27]`` to the tap
                      macro's data pin
=======  ===========  ====================================================

The five worst setup paths at the slow corner and the five worst hold paths
at each corner are listed below with their class. Reset recovery and removal
paths are left out; the worst recovery slack is +3.595 ns.

.. code-block:: text

   setup, slow
   +1.417  u_cmac (unit 0).operand_y_im[9]   -> product_im_1[30]               register to register, MAC multiply
   +1.470  u_cmac (unit 0).product_negate_re -> term_re[31]                    register to register, MAC term adder
   +1.473  u_cmac (unit 0).operand_y_im[9]   -> product_im_1[29]               register to register, MAC multiply
   +1.476  u_cmac (unit 0).operand_y_im[9]   -> product_im_1[31]               register to register, MAC multiply
   +1.493  u_cmac (unit 0).operand_y_im[9]   -> product_im_1[28]               register to register, MAC multiply
   hold, slow
   +0.198  u_chip_buffer.bank_write_data[41] -> u_bank0.u_macro/A_DIN          SRAM pin
   +0.204  u_chip_buffer.bank_write_data[20] -> u_bank0.u_macro/A_DIN          SRAM pin
   +0.206  u_chip_buffer.bank_write_data[4]  -> u_bank0.u_macro/A_DIN          SRAM pin
   +0.207  u_chip_buffer.bank_write_data[57] -> u_bank0.u_macro/A_DIN          SRAM pin
   +0.210  u_chip_buffer.bank_write_data[22] -> u_bank0.u_macro/A_DIN          SRAM pin
   hold, typical
   +0.127  u_chip_buffer.bank_write_data[41] -> u_bank0.u_macro/A_DIN          SRAM pin
   +0.130  u_chip_buffer.bank_write_data[20] -> u_bank0.u_macro/A_DIN          SRAM pin
   +0.132  u_chip_buffer.bank_write_data[57] -> u_bank0.u_macro/A_DIN          SRAM pin
   +0.132  u_chip_buffer.bank_write_data[4]  -> u_bank0.u_macro/A_DIN          SRAM pin
   +0.133  u_chip_buffer.bank_write_data[22] -> u_bank0.u_macro/A_DIN          SRAM pin
   hold, fast
   +0.076  u_tap_store.tap_write_data[27]    -> u_taps.u_macro/A_DIN           SRAM pin
   +0.081  u_tap_store.tap_write_data[26]    -> u_taps.u_macro/A_DIN           SRAM pin
   +0.082  scan_in[3]                        -> u_cmac (unit 1).product_re_2   input port (scan data)
   +0.085  u_chip_buffer.bank_write_data[41] -> u_bank0.u_macro/A_DIN          SRAM pin
   +0.086  u_chip_buffer.bank_write_data[20] -> u_bank0.u_macro/A_DIN          SRAM pin

The chip-buffer read, release 2.0's worst setup path, is not among the five.
The hold paths are the SRAMs' data
inputs, whose hold times are long, and a scan input into its first
flip-flop. The worst hold slacks on ``pclk`` are +0.319 ns (slow) and +0.090
ns (fast).

4 DRC with the extra rules
==========================

The sign-off's drc check ran the kit's deck with its extra rules on the final
GDS, as a run without the release bars does, in six parts: 0 violations,
2,889 s. A release run leaves the extra rules out.
