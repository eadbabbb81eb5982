=====================================================================
r32: release 2.3, release 2.x's RTL with the slot and swap rules
=====================================================================

1 Run
=====

Release 2.3 is release 2.2's RTL with the mended slot and swap rules
("kiruna-ceq equalizer: specification", section 12). Its RTL is ``rtl/v2``
with ``rtl/v21/10_stage_gates.patch``, laid out anew by release 2.1's flow at
release 2.0's outline, floorplan and pins (``make v21-gds``, 8 threads), and
then changed on that routed database by release 2.2's port-timing change
(``make v22-gds``, ``flow/v22/eco.tcl``). Each clock root trial was judged on
its routed layout by the project's clock report with extracted parasitics.
The final layout was signed off with its figures recorded, ``signoff run
signoff/ceq_v23.toml -j 8 --record``, and its own checks and bundle timing
followed (``make v22-release-checks``, ``make handoff-2.3-check``).

Release 2.1's layout was first rebuilt from commit 109e92f in a build folder
of its own, and its routed DEF equalled run r26's (SHA-256 9b422a15...), so
the differences below come from the new netlist alone.

2 Clock roots
=============

Release 2.1's flow brings each clock's mean register arrival to release
2.0's by a chain of delay cells at the clock pin, chosen on release 2.1's
tree. On the new netlist the placement moved, and the tree came out with
1,970 clock buffers and 12 to 18 levels on ``clk`` (release 2.1: 1,602 and
14 levels at most), and with 4,948 um of ``pclk`` wire against 9,387 um. With
release 2.1's chains the registers were reached early:

.. code-block:: text

   clk    registers    7256     2.729     2.874     2.971     0.242    (slow, release 2.0 3.041)
   pclk   registers     133     0.784     0.984     1.045     0.261    (slow, release 2.0 1.157)
   clk    registers    7256     1.092     1.197     1.250     0.158    (fast, release 2.0 1.264)
   pclk   registers     133     0.339     0.425     0.454     0.114    (fast, release 2.0 0.508)

The port-timing change run on that layout could not close the gap: its
arrivals step put a cell ahead of 183 port registers' clock pins and still
estimated the ``clk`` mean 166 ps early. The chains were then chosen from the
kit's cell delays and measured on three routed trial layouts, each from the
same placement.

===============================  ==============  ===========  ===========  ===========  ===========
Chains (``clk``; ``pclk``)        Trial           clk slow     clk fast     pclk slow    pclk fast
===============================  ==============  ===========  ===========  ===========  ===========
sd2, sd1, buf_1; none            release 2.1's   -167 ps      -67 ps       -173 ps      -83 ps
sd2, sd2, sd1; sd1               X               +21 ps       +17 ps       +181 ps      +64 ps
sd2, sd1, buf_1, buf_1; buf_1    Y               -82 ps       -30 ps       +74 ps       +21 ps
sd2, sd2, sd1; buf_2             Z               +10 ps       +10 ps       -6 ps        -17 ps
===============================  ==============  ===========  ===========  ===========  ===========

The cells are ``sg13g2_dlygate4sd2_1`` (sd2), ``sg13g2_dlygate4sd1_1`` (sd1)
and buffers. A delay cell ahead of ``pclk``'s small tree drives its whole
root and adds about 350 ps at the slow corner, so ``pclk`` takes a buffer of
size 2. Trial Z's chains went into ``flow/v21/config.mk``.

3 Change
========

The interface list was generated again from the new routed database and
release 2.0's (``make v22-interface`` with release 2.0's routed build from
commit 109e92f, SHA-256 b7c84e83...):

.. code-block:: text

   interface_logic: cluster_gate         2
   interface_logic: cluster_register    77
   interface_logic: edge_diode         128
   interface_logic: gate                 7
   interface_logic: logic              402
   interface_logic: port_cell          212
   interface_logic: register           159
   interface_pairs:    6 paired by gated registers
   interface_pairs:  247 paired by middle of the path's places
   interface_pairs:  236 paired by name
   interface_pairs:  190 paired by port
   interface_pairs:  155 paired by same ports and ends
   interface_pairs:  114 paired by with its port cell
   interface_pairs:   39 left in place

The change's steps reported the following.

.. code-block:: text

   eco: places: 304 interface cells at release 2.0's places, moved 22199 um in all
   eco: places: 14 edge diodes more than 8 um from their port cell, set west of it again
   eco: places: 5 edge diodes more than 8 um from their port cell, set east of it again
   eco: clocks: worst setup slack 1.2345 ns before repair
   eco: clocks: worst setup slack 1.0608 ns after repair
   eco: cells: 26 port cells given release 2.0's master
   eco: arrivals: 67 registers within 15 ps, 24 on another clock net, 17 behind a cell of their own, 128 kept
   eco: arrivals: clk mean arrival +6 ps from release 2.0's, as estimated
   eco: arrivals: pclk mean arrival +9 ps from release 2.0's, as estimated
   eco: hold: ceq_func worst hold slack 0.0591 ns before repair
   eco: hold: ceq_func worst hold slack 0.0707 ns after repair
   eco: hold: ceq_shift worst hold slack 0.0609 ns before repair
   eco: hold: ceq_shift worst hold slack 0.0716 ns after repair

The setup figures of the clocks step are the placement estimate. The
sign-off's frozen check counted 51 cells added, none removed, 42 resized,
192 moved and 512 nets routed again, with the logic, pins, pin order and
outline unchanged, and these counts are the change's goals in
``signoff/ceq_v23.toml``.

4 Sign-off
==========

``signoff run signoff/ceq_v23.toml -j 8 --record`` at commit 00085dc gave
SIGNOFF PASS with 31 checks in 57 minutes and wrote 17 figures to
``runs/signoff.csv``. Before it, a run of the layout, timing and deck checks
alone (``--only``, 23 checks, 4 cores) had passed on the same layout. Lines of
its report:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
           all: 93.333 % (at least 85), 28 of 30 caught
           control: 95 % (at least 70), 19 of 20 caught
   PASS  frozen       4 of 4 items passed
           logic: 0 changes; pins: 0 changes; pin_order: 0 changes; outline: 0 changes
   PASS  slack        39 of 39 items passed
           setup/func/slow_1p08V_125C: 1.3503 ns (at least 0), u_solver.u_mac_array.g_unit[1].u_cmac.operand_y_im[3]$_DFF_P_/Q to u_solver.u_mac_arra...
           hold/func/slow_1p08V_125C: 0.23027 ns (at least 0), u_chip_buffer.bank_write_data[51]$_DFF_P_/Q to u_chip_buffer.u_bank1.u_macro/A_DIN[51]
   PASS  ir           2 of 2 items passed
           drop/VDD: 0.046 % (at most 3), 0.552 mV
           drop/VSS: 0.076 % (at most 3), 0.912 mV
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   PASS  goals
           bench_max_tap_update_clocks: 17070 (at most 20000)
   figures: power_mw=31.5 setup_slack_ns=1.3503 hold_slack_ns=0.059331 cell_area_um2=8.4449e+05 synth_cells=35740
   SIGNOFF PASS ceq_v23: 31 passed; not applicable: levels, faults, record

The three mutant survivors are those of the review table's W2 (the
reciprocal's ``done``), W4 (the pending flag's second synchronizer stage)
and W17 (the sequencer's issue term). The figures against release 2.2's run
r30 are listed below.

================================  ==============  ==============
Figure                            Release 2.2     Release 2.3
================================  ==============  ==============
Setup slack, slow corner          +1.417 ns       +1.350 ns
Hold slack, fast corner           +0.076 ns       +0.059 ns
Power, workload, typical corner   31.53 mW        31.50 mW
Cell area                         843,954 um2     844,493 um2
Synthesized cells                 35,818          35,740
Static IR drop, VDD and VSS       0.050%, 0.058%  0.046%, 0.076%
Tap update over the bench runs    largest 17,062  16,540 to 17,070
Port model misses against 2.0     3,541           3,740
Port registers within 50 ps       115 of 250      211 of 236
================================  ==============  ==============

The worst setup path runs from a MAC operand register into the MAC unit,
inside the engine. The power by group is 5.18 mW for
the clock network, 12.16 mW sequential, 5.43 mW combinational and 8.73 mW
in the macros.

5 Own checks
============

``make v22-release-checks`` gave the following.

.. code-block:: text

   NO WITHDRAWN MACRO PASS: no RM_IHPSG13_1P_1024x64_c2_bm_bist in 5 files
   READ LATENCY PASS: address register at clock 0, 8 bank and lane operands at clock 4
   SCAN SHIFT PASS: 8 chains, 7389 flip-flops, 128 bits each
   XPROP PASS: outputs known for 60255 clk and 20085 pclk cycles after the APB release, 26 reads (5 with the core held in reset), 194 words taken, 969 chips
   EDGE DIODES PASS
   VIEWS PASS: 0 faults
   ABSTRACT PASS: build/handoff-2.3/lef/ceq.lef equals views/2.0/ceq.lef in outline, pins, supply straps and obstructions, with antenna figures differing on 180 pins
   ARRIVALS PASS: 4 mean register arrivals within 50 ps of the reference, largest difference +14 ps on pclk at slow
   MODELS FAIL: 3740 misses against the reference at slow, typical, fast

The mean register arrivals lie +7 and +9 ps from release 2.0's on ``clk``
at the slow and fast corners, and +14 and -9 ps on ``pclk``. Of the 236 port
registers, 211 lie within 50 ps of their release 2.0 counterpart at the slow
corner (-197 to +113 ps) and 227 at the fast corner (-86 to +69 ps), against
115 of 250 in release 2.2. The models miss by interface as follows (slow
corner arcs):

.. code-block:: text

   interface        misses  largest arc (ps)  corner and arc
   smp                 523            +689.1  slow, smp_a1_q[7] clk setup_rising fall_constraint
   pe                  606            -610.8  slow, pe_last clk setup_rising rise_constraint
   chp                 671            -377.0  slow, chp_s0_i[7] clk rising_edge cell_rise
   apb                1453            +965.8  slow, apb_paddr[5] pclk setup_rising rise_constraint
   clock and reset      80           -1327.0  slow, rst_n clk setup_rising rise_constraint
   scan                407           +2355.8  slow, scan_out[2] clk rising_edge cell_rise

The miss stands on the pending list (``dropin_models_2.3``), with release 2.2's
3,541 misses as the best figure. The first run of the register comparison
stopped on the committed reference files, whose generator line stood before the
title line that the comparison reads, and it ran once the title came first.

6 Not run
=========

The sign-off's DRC left out the density rules, as its note says, and the
stricter antenna deck was not run on release 2.3's GDS. The release bars were
not applied in this run, since a recording run cannot apply them.

The bundle's timing against this sign-off (``make handoff-2.3-check``) passed
its nine comparisons, the models within 6.2 ps and the netlist within 1.1 ps:

.. code-block:: text

   handoff_timing: model   func  slow    setup   1.9427 ns, sign-off   1.9432 ns, difference   -0.5 ps, agrees
   handoff_timing: model   func  typical hold    0.1294 ns, sign-off   0.1357 ns, difference   -6.2 ps, agrees
   handoff_timing: model   func  fast    hold    0.0628 ns, sign-off   0.0593 ns, difference   +3.4 ps, agrees
