=====================================================================
r31: release 1.3, release 1.x's RTL with the slot and swap rules
=====================================================================

1 Run
=====

Release 1.3 is release 1.2's RTL with the mended slot and swap rules
("kiruna-ceq equalizer: specification", section 12), laid out anew by
release 1.0's flow in ``build/flow`` (``make gds``, 8 threads), since the
change needs a 12-bit count register and more gates than the spare cells
give. The status patches of releases 1.1 and 1.2 now stand in ``rtl/``.
Each placement idea was judged at global route in a build folder of its own.
The final layout was signed off with its figures recorded, ``signoff run
signoff/ceq_v13.toml -j 8 --record``, and its own checks and bundle timing
followed (``make v13-checks``, ``make handoff-1.3-check``).

2 Global route
==============

With release 1.0's settings (density 0.60, routability aim 0.85) the new
netlist, 48,893 cells against release 1.0's 48,738, stopped at the global
route gate:

.. code-block:: text

   [INFO GRT-9010] 9 gcell edges exceed the adjusted capacity by 11 tracks; all have free tracks.
   Total          1648836        432381           26.22%             4 /  1 / 11
   [INFO GRT-9011] Tightest area (1036.8, 907.2) (1065.6, 936.0) um: 93% of what detailed routing can fill

The congestion report put every edge in the solver band, horizontal, among
the read-register, MAC operand and slot nets (``u_solver.read_register``,
``u_solver.slot_operand``, ``u_cmac.result_tag``), the logic that run r06
found at 97% with a density of 0.65. The same two settings that closed run
r06 were taken further, each judged at global route from the same synthesis.

=================================  ===========  =====  =========
Placement                          Over (tr)    Edges  Tightest
=================================  ===========  =====  =========
Density 0.60, aim 0.85 (release    11           9      93%
1.0's)
Density 0.58, aim 0.85             3            3      88%
Density 0.60, aim 0.80             10           10     89%
Density 0.56, aim 0.85             1            1      88%
Density 0.58, aim 0.80             0            0      88%
=================================  ===========  =====  =========

Density 0.58 with an aim of 0.80 was taken into ``flow/config.mk``. Its
layout then failed the abstract comparison with release 1.0's views: the pin
placer had placed 97 of the 210 signal pins anew, up to 352 um from release
1.0's places (``chp_s0_i[0]`` from y = 214.5 to 566.5 um), since it follows
the placement. The top has integrated release 1.0's pins, so
``flow/v13/pins.tcl`` now places every signal pin at release 1.0's place from
``flow/v13/pins_1.0.tcl``, which ``scripts/pin_file.py`` generated from
release 1.0's routed DEF (SHA-256 951387cc..., rebuilt from commit 109e92f).
With the pins fixed the global route again ended with no edge over, 88% at
(950, 936) um, and the flow reported +0.807 ns of setup and +0.059 ns of
hold at the fast corner. The routed DEF has SHA-256 a4f7f380...

3 Sign-off
==========

A run of the layout, timing and deck checks alone (``--only``, 23 checks, 4
cores) passed first on the same layout, and then ``signoff run
signoff/ceq_v13.toml -j 8 --record`` at commit 4b34b83 gave SIGNOFF PASS
with 30 checks in 55 minutes and wrote 17 figures to ``runs/signoff.csv``.
Lines of its report:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
           all: 86.667 % (at least 85), 26 of 30 caught (3 others proved equivalent, 1 set aside)
           control: 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)
   PASS  slack        39 of 39 items passed
           setup/func/slow_1p08V_125C: 0.42091 ns (at least 0), u_solver.u_array_p.select_a[27]$_DFF_P_/Q to u_solver.u_mac_array.g_unit[1].u_cmac.operand_preload_im[5]$_DFF_P_/D
           hold/func/fast_1p32V_m40C: 0.044453 ns (at least 0), u_solver.u_mac_array.g_unit[0].u_cmac.result_re[12]$_DFF_P_/Q to u_solver.u_mem_lags.u_macro/A_DIN[28]
   PASS  ir           2 of 2 items passed
           drop/VDD: 0.060917 % (at most 3), 0.731 mV
           drop/VSS: 0.065 % (at most 3), 0.78 mV
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   SIGNOFF PASS ceq_v13: 30 passed; not applicable: frozen, levels, faults, record

The six mutant survivors are those of the review table's W1, W2, W3, W4, W8
and W9. The figures against release 1.0's (run r08) are listed below.

================================  ==============  ==============
Figure                            Release 1.0     Release 1.3
================================  ==============  ==============
Setup slack, slow corner          +0.610 ns       +0.421 ns
Hold slack, fast corner           +0.067 ns       +0.044 ns
Cell area                         947,496 um2     952,819 um2
Synthesized cells                 48,738          48,893
Power, workload, typical corner   50.00 mW        50.92 mW
Tap update over the bench runs    largest 17,062  16,540 to 17,070
================================  ==============  ==============

The worst setup path runs from the P work array's select register into a MAC
operand register. The power by group is 11.27 mW for the clock network,
24.39 mW sequential, 6.53 mW combinational and 8.73 mW in the macros.

4 Own checks
============

``make v13-checks`` passed every check on the routed layout and its bundle:

.. code-block:: text

   NO WITHDRAWN MACRO PASS: no RM_IHPSG13_1P_1024x64_c2_bm_bist in 12 files
   UTILIZATION PASS: 56.04% of the core, target 56% within 1
   READ LATENCY PASS: address register at clock 0, 8 bank and lane operands at clock 4
   SCAN SHIFT PASS: 8 chains, 7627 flip-flops, 128 bits each
   XPROP PASS: outputs known for 60255 clk and 20085 pclk cycles after the APB release, 26 reads (5 with the core held in reset), 194 words taken, 969 chips
   EDGE DIODES PASS
   VIEWS PASS: 0 faults
   ABSTRACT PASS: build/handoff-1.3/lef/ceq.lef equals views/ceq.lef in outline, pins, supply straps and obstructions, with antenna figures differing on 210 pins

The clock report gives the mean register arrivals below. The new tree is
deeper than release 1.0's (path depth 24 to 32 against 20 to 28, with 2,302
clock buffers against 2,472), so the registers are reached later, and the
top balances its clock pins again ("kiruna-ceq equalizer: integration
notes", section 18).

======  =====  =================  =================
Corner  Clock  Release 1.3 (ns)   Release 1.0 (ns)
======  =====  =================  =================
slow    clk    2.531              2.176
slow    pclk   0.768              0.542
fast    clk    1.087              0.924
fast    pclk   0.330              0.249
======  =====  =================  =================

5 Not run
=========

The sign-off's DRC left out the density rules, as its note says, and the
stricter antenna deck was not run on release 1.3's GDS. The release bars were
not applied in this run, since a recording run cannot apply them (run r33).

The bundle's timing against this sign-off (``make handoff-1.3-check``) passed
its nine comparisons, the models within 17.1 ps:

.. code-block:: text

   handoff_timing: model   func  slow    setup   1.1006 ns, sign-off   1.1165 ns, difference  -16.0 ps, agrees
   handoff_timing: model   func  typical setup   2.4302 ns, sign-off   2.4474 ns, difference  -17.1 ps, agrees
   handoff_timing: model   func  fast    hold    0.0778 ns, sign-off   0.0757 ns, difference   +2.0 ps, agrees
