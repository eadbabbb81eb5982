=====================================================================
r30: release 2.2, release 2.1 changed for release 2.0's port timing
=====================================================================

1 Run
=====

Release 2.2 is release 2.1's routed database changed in six saved steps
(``make v22-gds``, ``flow/v22/eco.tcl``, 8 threads), with release 2.1's RTL,
netlist logic, clock tree and abstract. Each step was judged by ``make
v22-judge STEP=...``: the sign-off's parasitics and slack checks, the step's
bundle of timing models timed against that sign-off, and the drop-in checks
against ``views/2.0`` (mean and per-register clock arrivals, models by
interface). The final layout was signed off with its figures recorded,
``signoff run signoff/ceq_v22.toml -j 8 --record``, and then with the
release bars, and its own checks and bundle timing followed (``make
v22-release-checks``, ``make handoff-2.2-check``). The release run of all six
configurations from a clean checkout was not made in this session. CI (``.ci/run`` from a clean clone with an empty HOME)
passed its 31 steps in 598 s at commit fb63376, release 2.2's function and
early sign-off among them.

2 Interface list
================

``scripts/interface_logic.tcl`` traces every port of release 2.1's and
release 2.0's routed databases in mode ``func`` (the timer holds ``scan_en``
and ``scan_mode`` at 0), and ``scripts/interface_pairs.py`` pairs release
2.1's items with release 2.0's into ``flow/v22/interface_2.0.tcl`` (``make
v22-interface``):

.. code-block:: text

   interface_logic: cluster_gate         2
   interface_logic: cluster_register    77
   interface_logic: edge_diode         128
   interface_logic: gate                 9
   interface_logic: logic              417
   interface_logic: port_cell          212
   interface_logic: register           173
   interface_pairs:    7 paired by gated registers
   interface_pairs:  205 paired by middle of the path's places
   interface_pairs:    4 paired by most gated registers shared
   interface_pairs:  250 paired by name
   interface_pairs:  190 paired by port
   interface_pairs:  212 paired by same ports and ends
   interface_pairs:  114 paired by with its port cell
   interface_pairs:   36 left in place

Registers keep their names between the releases. Synthesis numbers its
gates and logic cells afresh, so a gate pairs by the registers that it
clocks, and a logic cell by its kind, ports and path ends where exactly one
release 2.0 cell matches (212 of 417). The other 205 logic cells were given
the middle of the release 2.0 places of the port cells and registers on
their paths. The scan port cells, the chain ends, the shared ``scan_en`` and
``scan_mode`` cells and the clock roots are left where they are.

3 Tries
=======

The first try moved every interface cell (988 cells, 162,910 um in all) and
then moved each tree cell whose sinks had mostly moved to their middle. The
moved registers left their neighbours behind: the intake's counters, the
scan chain's next elements and the logic cones that only partly belong to
the interface. Setup repair after the moves brought the worst slack from
-9.66 ns back to -0.46 ns on placement parasitics, and the routed step ended
at 0.558 ns on ``pe_last`` into ``u_solver.u_intake.dropped_sets[7]``, with
hold 0.016 ns and the mean ``pclk`` arrival 325 ps late. The models still
missed at 3,431 arcs and capacitances. Moving the interface apart from its
surroundings does not rebuild release 2.0's surroundings, so the release
moves only the port cells and their edge diodes (trial C of run r29), and
keeps the registers and logic where they are.

The arrivals step then took four more tries, each on the final layout's
first three steps:

============================================  =====  =====  ======  =====  ===============
Try and change                                Setup  Hold   Models  pclk   Registers, slow
                                              (ns)   (ns)           (ps)   (ps)
============================================  =====  =====  ======  =====  ===============
1. every interface cell moved                 0.558  0.016  3,431   +325   -430 to +1,315
2. port cells only; leaf and branch nets      1.413  0.053  3,489   +173   -69 to +478
3. leaves only; hold on extracted wires       1.139  0.075  3,479   +66    -80 to +327
4. no SRAM leaves; port cells held in hold    1.417  0.075  3,483   +66    -89 to +140
5. each clock's mean within 30 ps             1.417  0.075  3,482   +30    -369 to +140
============================================  =====  =====  ======  =====  ===============

Setup is at the slow corner and hold at the fast corner, both from the
judge's sign-off of the step. The ``pclk`` column is its mean register
arrival against release 2.0's at the slow corner. Causes and fixes:

* Try 2 connected registers to branch nets and gate outputs. Each added load
  delayed every register below it, and the response gate's 34 registers
  arrived 0.38 ns later (the gate's output load rose from 0.011 pF to
  0.061 pF). Only leaves of registers are tried since.
* Try 2's hold was repaired to 120 ps on placement parasitics and ended at
  53 ps at the chip-buffer macro's write port, so hold is repaired on the
  extracted parasitics of the step before since.
* Try 3 added port registers to the leaf that clocks chip-buffer bank 0
  (a buf_1, 58 fF, 0.37 ns slew), and the bank's read lost 0.28 ns of setup.
  Leaves with an SRAM are left out since. Its hold repair also gave six port
  cells other masters than release 2.0's (five buffers became delay cells),
  so the port cells are held in the hold steps since.
* Try 4 delayed the early ``pclk`` registers (the synchronizers, -366 ps)
  while the late ones under the response gate could not come earlier, so the
  mean ``pclk`` arrival rose from +28 to +66 ps. A change is now taken only
  while its clock's mean stays within 30 ps of release 2.0's.

The fifth try was signed off first. Its edge diodes stood at release 2.0's
own diode places, and release 2.2's own diode check then found ten inputs
without a diode within 10 um of their gate (the diodes of the clock roots,
the shared scan ports and four functional ports). Each moved diode now abuts
its port cell, the diodes of the cells that stay stay with them, and a
diode that legalization left more than 8 um away is set beside its cell
again:

.. code-block:: text

   eco: places: 304 interface cells at release 2.0's places, moved 29892 um in all
   eco: places: 14 edge diodes more than 8 um from their port cell, set west of it again
   eco: places: 2 edge diodes more than 8 um from their port cell, set east of it again
   edge_diodes: 126 inputs, 128 gates, 128 diodes, farthest diode 7.44 um from its gate
   EDGE DIODES PASS

Release 2.2 is this layout, signed off again from the start.

4 Steps of the release
======================

Each step of the released change was judged on its own routed database.
The tables below are written by ``make v22-steps-table``
(``scripts/v22_steps.py``) from the judges' reports and the steps' logs.
Misses count the arcs and pin capacitances outside 50 ps and 10% of
``views/2.0`` at the three corners. Registers gives the 250 port registers'
clock arrivals against their release 2.0 counterparts at the slow corner,
with the number within 50 ps. Added counts the cells added, without fill,
and Moved and Nets are the step's own counts, with legalization. DRC is the
router's last count. Power was measured only on the final layout (31.53 mW,
section 5).

.. code-block:: text

   Figures of each step, from its routed database (setup at the slow corner,
   hold at the fast corner, arrivals against release 2.0's in ps).

   ========  ======  ===  ===  ===  ====  =====  ====  ==========  ==============  =========  =======  ========  =====  =========  ==========  =====  =====  ====  ===
   Step      Misses  smp  pe   chp  apb   clock  scan  pe_last pF  Registers slow  Within 50  clk s/f  pclk s/f  Setup  Hold func  Hold shift  Added  Moved  Nets  DRC
   ========  ======  ===  ===  ===  ====  =====  ====  ==========  ==============  =========  =======  ========  =====  =========  ==========  =====  =====  ====  ===
   places    3654    523  609  711  1318  67     426   0.0084      -372 to +140    97         -9/-37   +22/-3    1.358  0.067      0.067       0      300    381   0
   clocks    3654    523  609  711  1318  67     426   0.0084      -372 to +140    97         -8/-37   +22/-3    1.358  0.067      0.067       20     2      42    0
   cells     3565    499  580  696  1306  58     426   0.0138      -372 to +136    97         -8/-37   +22/-3    1.417  -0.025     -0.025      0      13     71    0
   arrivals  3555    493  578  695  1306  57     426   0.0138      -374 to +137    115        -8/-37   +30/+0    1.417  -0.025     -0.025      9      0      32    0
   hold      3541    486  571  695  1306  57     426   0.0138      -374 to +137    115        -8/-37   +30/+0    1.417  0.059      0.059       4      3      14    0
   shift     3541    486  571  695  1306  57     426   0.0138      -374 to +137    115        -8/-37   +30/+0    1.417  0.076      0.076       0      1      2     0
   ========  ======  ===  ===  ===  ====  =====  ====  ==========  ==============  =========  =======  ========  =====  =========  ==========  =====  =====  ====  ===

   Largest arc (ps) and pin capacitance (%) difference by interface after each step.

   ========  ================  ===============  ===============  ===============  ===============  ==================
   Step      smp               pe               chp              apb              clock and reset  scan
   ========  ================  ===============  ===============  ===============  ===============  ==================
   places    +1139.8 / -49.69  -810.3 / +60.14  -556.6 / +64.91  +832.5 / +91.51  -899.6 / -35.16  +1944.2 / +6864.00
   clocks    +1139.6 / -49.69  -810.5 / +60.14  -556.4 / +64.91  +832.5 / +91.51  +791.1 / -35.16  +1944.4 / +6864.00
   cells     +589.2 / +41.57   -861.0 / +60.14  +531.3 / +67.77  +832.5 / +91.51  +790.8 / -35.16  +1944.3 / +6864.00
   arrivals  +588.4 / +41.57   -861.7 / +60.14  +532.2 / +67.77  +832.1 / +91.51  +792.4 / -35.16  +1944.5 / +6864.00
   hold      +588.4 / +41.57   -567.4 / +60.14  +532.2 / +67.77  +832.1 / +91.51  +792.4 / -35.16  +1944.5 / +6864.00
   shift     +588.4 / +41.57   -573.7 / +60.14  +532.2 / +67.77  +832.1 / +91.51  +792.4 / -35.16  +1944.5 / +6864.00
   ========  ================  ===============  ===============  ===============  ===============  ==================

Step 1 puts the port cells at their places and step 3 gives them release
2.0's masters, which brings ``pe_last`` to 0.0138 pF and most pin
capacitances within 92%. Step 1 costs 59 ps of setup, which step 3 gives
back (the path was not read). Step 2 moves nothing in the released change, and its setup
repair adds 20 buffers. Step 4 changes the clock connection of 40 port
registers, 9 of them behind a cell of their own, and brings 115 of 250
within 50 ps. The delay
cells of step 3 cost hold at the fast corner, which steps 5 and 6 restore
to +0.076 ns.

5 Sign-off
==========

``signoff run signoff/ceq_v22.toml -j 8 --record`` ran every check on the
final layout in 46 minutes, at commit a9479be with the goals of its own
counts, with the DRC deck's extra rules, and wrote release 2.2's 17 figures
to ``runs/signoff.csv``. The routed DEF has the SHA-256
ab9941ed9a352db653c50855cf9b253602d5601792072eef700de02bff5eb4a3. An earlier
run on try 5's layout, before the edge diodes were set beside their cells,
had also passed (31.53 mW, +1.417 ns, +0.075 ns). ``make v22-gds
V22_BUILD=build/v22-repro``, run afterwards from the committed files into an
empty folder, rebuilt the routed DEF byte-equal in 2 minutes, release 2.0's
reference arrivals and the cells step's extracted arrivals included.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 205 s
   PASS  gatesim      24 of 24 items passed, 1141 s
   PASS  power        4 of 4 items passed, 1166 s
   PASS  ir           2 of 2 items passed, 1640 s
   PASS  mutants      2 of 2 items passed, 1718 s
   PASS  rtl          7 of 7 items passed, 1720 s
   PASS  lvs          12 of 12 items passed, 1852 s
   PASS  drc          3 of 3 items passed, 2742 s
   PASS  goals        16 of 16 items passed, 0 s
   figures: ... cell_area_um2=8.4395e+05 wire_length_um=3.2065e+06 power_mw=31.532 period_ns=8.68 setup_slack_ns=1.4172 hold_slack_ns=0.075877 ...
   SIGNOFF PASS ceq_v22: 31 passed; not applicable: levels, faults, record

The same layout was then signed off with the release bars, ``signoff run
signoff/ceq_v22.toml -j 8 --release`` at commit 8f29ca7, in 40
minutes, with nothing open and every figure within 2% of the recorded row.
A release of over 10,000 cells leaves the DRC deck's extra rules out, which
the recorded run passed:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1730 s
   PASS  lvs          12 of 12 items passed, 1846 s
   PASS  drc          3 of 3 items passed, 1861 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ceq_v22: 32 passed; not applicable: levels, faults

The frozen check found release 2.1's logic, pins, pin order and outline
unchanged, and the change's own counts (33 cells added, 0 removed, 47
resized, 194 moved, 499 nets routed again) within the goals, which were set
from them. The equivalence and rtl checks compare the changed netlist with
release 2.1's synthesis and RTL, and the gate-level runs pass.

The hold margins at each corner, over both modes, are listed below.

=======  ============  ============  ============
Mode     Slow (ns)     Typical (ns)  Fast (ns)
=======  ============  ============  ============
func     +0.200        +0.128        +0.076
shift    +0.200        +0.128        +0.076
=======  ============  ============  ============

The five worst setup paths at the slow corner are internal paths of MAC unit
0, an operand register into the product register (class: register to
register in the engine), as in release 2.1:

.. code-block:: text

   1.4172 u_cmac.operand_y_im[9] -> u_cmac.product_im_1[30]
   1.4705 u_cmac.product_negate_re -> u_cmac.term_re[31]
   1.4730 u_cmac.operand_y_im[9] -> u_cmac.product_im_1[29]
   1.4764 u_cmac.operand_y_im[9] -> u_cmac.product_im_1[31]
   1.4932 u_cmac.operand_y_im[9] -> u_cmac.product_im_1[28]

The five worst hold paths at the fast corner are write data into the tap and
chip-buffer macros (register to SRAM), one sample input (port to register)
and one APB handshake flag (register to register on ``pclk``):

.. code-block:: text

   0.0759 u_tap_store.tap_write_data[27] -> u_tap_store.u_taps.u_macro
   0.0780 smp_a1_i[5] -> u_ingest.beat_data[29]
   0.0814 u_tap_store.tap_write_data[26] -> u_tap_store.u_taps.u_macro
   0.0835 u_apb_regs.cfg_pending -> u_apb_regs.cfg_acknowledge
   0.0849 u_chip_buffer.bank_write_data[20] -> u_chip_buffer.u_bank0.u_macro

The static IR drop is 0.050% on VDD and 0.058% on VSS, and the power on the
locked workload at the typical corner is 31.53 mW (release 2.1: 31.45 mW).
The figures before and after the change are listed below.

=====================================  ===========  =============
Figure                                 Release 2.1  Release 2.2
=====================================  ===========  =============
Setup slack, slow (ns)                 +1.417       +1.417
Hold slack, fast (ns)                  +0.076       +0.076
Power (mW)                             31.45        31.53
Cell area (um2)                        843,473      843,954
Port cells over 100 um from their pin  123          100
``pe_last`` pin capacitance (pF)       0.1742       0.0138
Model misses against release 2.0       3,947        3,541
Models against own sign-off (ps)       -33.9        -7.3 to +10.3
=====================================  ===========  =============

6 Own checks and bundle
=======================

``make v22-release-checks`` ran on the final layout and its bundle
(``make handoff-2.2``, run name r30). The utilization check is release 2.1's,
whose floorplan release 2.2 keeps, and was not run again.

.. code-block:: text

   NO WITHDRAWN MACRO PASS: no RM_IHPSG13_1P_1024x64_c2_bm_bist in 5 files
   READ LATENCY PASS: address register at clock 0, 8 bank and lane operands at clock 4
   SCAN SHIFT PASS: 8 chains, 7377 flip-flops, 128 bits each
   XPROP PASS: outputs known for 60255 clk and 20085 pclk cycles after the APB release, 26 reads (5 with the core held in reset), 194 words taken, 969 chips
   edge_diodes: 126 inputs, 128 gates, 128 diodes, farthest diode 7.44 um from its gate
   EDGE DIODES PASS
   VIEWS PASS: 0 faults
   ABSTRACT PASS: build/handoff-2.2/lef/ceq.lef equals views/2.0/ceq.lef in outline, pins, supply straps and obstructions, with antenna figures differing on 179 pins
   ARRIVALS PASS: 4 mean register arrivals within 50 ps of the reference, largest difference -37 ps on clk at fast
   MODELS FAIL: 3541 misses against the reference at slow, typical, fast
   REGISTER ARRIVALS DONE: 250 listed registers at fast, slow, largest difference -374.5 ps on u_apb_regs.cfg_pending$_DFFE_PP1P_ at slow

The models' misses by interface, over the three corners:

.. code-block:: text

   interface        misses  largest arc (ps)  corner and arc                                       largest cap (%)  corner and pin
   smp                 486            +588.4  slow, smp_a1_q[7] clk setup_rising fall_constraint            +41.57  slow, smp_odd rise_capacitance
   pe                  571            -573.7  slow, pe_data[7] clk setup_rising rise_constraint             +60.14  slow, pe_data[25] capacitance
   chp                 695            +532.2  slow, chp_s1_q[8] clk rising_edge 1'b1 cell_rise              +67.77  slow, chp_s1_i[5] fall_capacitance
   apb                1306            +832.1  slow, apb_prdata[3] pclk rising_edge 1'b1 cell_rise           +91.51  typical, apb_prdata[19] capacitance
   clock and reset      57            +792.4  slow, pclk pclk minimum_period fall_constraint                -35.16  fast, clk rise_capacitance
   scan                426           +1944.5  slow, scan_out[3] clk rising_edge 1'b1 cell_rise            +6864.00  fast, scan_out[1] capacitance

``make handoff-2.2-check`` timed the bundle in fresh sessions against the
sign-off's report. The netlist and SPEF agree within 0.5 ps at every corner
and mode, and the timing models within 10.3 ps (hold, fast corner), so the
models' pessimism of release 2.1 at ``pe_last`` is gone:

.. code-block:: text

   handoff_timing: model   func  slow    setup   1.9034 ns, sign-off   1.8969 ns, difference   +6.5 ps, agrees
   handoff_timing: model   func  slow    hold    0.2677 ns, sign-off   0.2749 ns, difference   -7.3 ps, agrees
   handoff_timing: model   func  typical setup   2.7758 ns, sign-off   2.7831 ns, difference   -7.3 ps, agrees
   handoff_timing: model   func  typical hold    0.1590 ns, sign-off   0.1630 ns, difference   -4.1 ps, agrees
   handoff_timing: model   func  fast    setup   3.1399 ns, sign-off   3.1439 ns, difference   -3.9 ps, agrees
   handoff_timing: model   func  fast    hold    0.0883 ns, sign-off   0.0780 ns, difference  +10.3 ps, agrees

7 Not done and open
===================

* The models miss their aim (``dropin_models_2.2`` on the pending list). The
  port registers, the logic behind the port cells and the scan chain ends
  keep release 2.1's places, since moving them broke the timing around them
  (try 1), so the data side of each arc keeps release 2.1's wires. Of the
  250 port registers, 115 arrive within 50 ps of their release 2.0
  counterpart at the slow corner. The late ones cannot come earlier on a
  leaf of their own source within reach, and the ``pclk`` mean window caps
  the early ones.
* Release 2.0's first tree cell ahead of ``clk``'s delay chain (finding M4)
  was not taken. Release 2.0's cell is an inverter (inv_16), so it takes a
  second inverter, and the pair's delay moves the mean ``clk`` arrival,
  now -8 ps (slow) and -37 ps (fast) from release 2.0's, against a window
  of 50 ps at both corners. The ``clk`` pin's capacitance stays 38% below
  release 2.0's at the fast corner.
* Not every ``pclk`` register lies within 50 ps of release 2.0's arrival
  (those under the response gate arrive up to 0.14 ns late at the slow
  corner).
* The release run of all six configurations from a clean checkout was not
  made. Release 2.2 alone was signed off with the release bars in the working
  tree.
