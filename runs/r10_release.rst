============================================================
r10: release 1.1
============================================================

1 Run
=====

A fresh clone of commit 10701e0, with an empty build folder, ran
``make signoff SIGNOFF_FLAGS=--release RUN=r10`` on 8 threads. It rebuilt
release 1.0 from synthesis to GDS, made release 1.1's change on that routed
database, and signed off both: for each, the hand-off bundle, the whole
sign-off with the release bars (nothing may be open, and the figures are
compared with runs/signoff.csv), the project's own checks and the bundle's
timing against the sign-off. It took 77 minutes. Release 1.0's routed DEF
equals that of r08 byte for byte, and release 1.1's equals that of r09:

.. code-block:: text

   951387cc8621b136ade005e0fbe6d9464685da1b47fc1b31674bca5b680bac3c  build/flow/final.def
   fdcdac1088e366e0697bafdc7501458bca552ba1a7289e9a82e5dab8d06d2760  build/eco/final.def

2 Result
========

The verdicts and the lines of release 1.1's sign-off and own checks:

.. code-block:: text

   SIGNOFF PASS ceq: 31 passed; not applicable: frozen, levels, faults
   PASS  rebuilt      4 of 4 items passed
   PASS  frozen       5 of 5 items passed
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        11 of 11 items passed
   PASS  record       19 of 19 items passed
   figures: synth_cells=48817 die_area_um2=2.8293e+06 cell_area_um2=9.475e+05
     wire_length_um=3.0227e+06 power_mw=49.998 setup_slack_ns=0.60982
     hold_slack_ns=0.067191 bench_tap_update_clocks=17062 chip_latency_clocks=1970
   SIGNOFF PASS ceq_eco: 32 passed; not applicable: levels, faults
   NO WITHDRAWN MACRO PASS: no RM_IHPSG13_1P_1024x64_c2_bm_bist in 5 files
   READ LATENCY PASS: address register at clock 0, 8 bank and lane operands at clock 4
   SCAN SHIFT PASS: 8 chains, 7615 flip-flops, 128 bits each
   XPROP PASS: outputs known for 60169 clk and 20056 pclk cycles after both resets
   CLOCK REPORT DONE: 7623 sinks at corner slow in build/checks-1.1/clocks/slow.txt
   CLOCK REPORT DONE: 7623 sinks at corner fast in build/checks-1.1/clocks/fast.txt
   EDGE DIODES PASS
   VIEWS PASS: 0 faults
   HANDOFF TIMING PASS (9 comparisons, differences from -4.2 ps to +1.9 ps)

Release 1.0's part of the run gave the lines of r08, with the same figures
and the utilization check (55.96%). The release leaves out the DRC deck's
extra rules, which run r09 passed on release 1.1's layout and run r07 on
release 1.0's. The abstract that r10 built for release 1.1 equals release
1.0's committed one byte for byte, checked by ``cmp`` after the run, since
commit 10701e0 does not yet hold ``eco-check-abstract``.

3 Change of the worst paths
===========================

In mode ``func`` the worst setup and hold paths are those of r08 at every
corner. In mode ``shift`` the worst setup path at the slow corner now runs
from ``rst_n`` through the spare inverter and NOR2 into the status copy's
load enable:

.. code-block:: text

   Startpoint: rst_n (input port)
   Endpoint: u_status_sync.events_copy[9]$_DFFE_PP_
        1    4.1192    0.0778    0.1209    1.5494 v spare_apb_00_0_inv_1/Y (sg13g2_inv_1)
        1   12.5616    0.1898    0.1924    1.7418 ^ spare_apb_00_5_nor2_1/Y (sg13g2_nor2_1)
                                           4.8081   slack (MET)

Its slack of 4.808 ns stands against 4.915 ns in release 1.0, on a 40 ns
shift clock.

4 Not checked
=============

The run checks each release on its own. It does not simulate release 1.1's
netlist against release 1.0's, which differ by design in the status
crossing.
