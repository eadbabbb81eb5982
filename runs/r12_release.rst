============================================================
r12: release 1.2
============================================================

1 Run
=====

A fresh clone of commit 37688cd, with an empty build folder, ran
``make signoff SIGNOFF_FLAGS=--release RUN=r12`` on 8 threads. It rebuilt
release 1.0 from synthesis to GDS, made release 1.1's change on that routed
database and release 1.2's change on release 1.1's, and signed off all three:
for each, the hand-off bundle, the whole sign-off with the release bars
(nothing may be open, and the figures are compared with runs/signoff.csv),
the project's own checks and the bundle's timing against the sign-off. It
took 111 minutes. The three routed DEFs equal those of r08, r10 and r11 byte
for byte:

.. code-block:: text

   951387cc8621b136ade005e0fbe6d9464685da1b47fc1b31674bca5b680bac3c  build/flow/final.def
   fdcdac1088e366e0697bafdc7501458bca552ba1a7289e9a82e5dab8d06d2760  build/eco/final.def
   7d6654b326966440bdf21a2a315edcea434a799e4fb0c0c2780928cb9876248b  build/eco-1.2/final.def

2 Result
========

The verdicts, and the lines of release 1.2's sign-off and of the own checks:

.. code-block:: text

   SIGNOFF PASS ceq: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS ceq_eco: 32 passed; not applicable: levels, faults
   PASS  rebuilt      4 of 4 items passed
   PASS  frozen       5 of 5 items passed
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        11 of 11 items passed
           pass nets_rerouted: 7 (at most 7)
   PASS  record       19 of 19 items passed
   figures: synth_cells=48805 die_area_um2=2.8293e+06 cell_area_um2=9.475e+05
     wire_length_um=3.0229e+06 power_mw=50 setup_slack_ns=0.60982
     hold_slack_ns=0.067191 bench_tap_update_clocks=17062 chip_latency_clocks=1970
   SIGNOFF PASS ceq_eco2: 32 passed; not applicable: levels, faults
   ABSTRACT PASS: release 1.2's abstract equals release 1.0's
   NO WITHDRAWN MACRO PASS: no RM_IHPSG13_1P_1024x64_c2_bm_bist in 5 files
   READ LATENCY PASS: address register at clock 0, 8 bank and lane operands at clock 4
   SCAN SHIFT PASS: 8 chains, 7615 flip-flops, 128 bits each
   XPROP PASS: outputs known for 60255 clk and 20085 pclk cycles after the APB
     release, 26 reads (5 with the core held in reset), 194 words taken, 969 chips
   EDGE DIODES PASS
   VIEWS PASS: 0 faults
   HANDOFF TIMING PASS (9 comparisons, differences from -4.2 ps to +2.0 ps)

Release 1.0's part gave the lines of r08, with the utilization check
(55.96%) and the four-state check in its new form passing. Release 1.1's part
gave the lines of r10, except that its four-state check now runs expecting
P4, and it reported the fault as it should:

.. code-block:: text

   XPROP FAIL: 5 unknown outputs in 60255 clk and 20085 pclk cycles after the APB
     release, 2 in status reads while the core is held in reset, 3 in later status
     reads and 0 elsewhere

The clock report was written at both corners for each release (7,623 sinks),
and the three bundles' timing comparisons passed, within -4.2 to +1.9 ps for
releases 1.0 and 1.1 and -4.2 to +2.0 ps for release 1.2. The release leaves
out the DRC deck's extra rules, which run r11 passed on release 1.2's layout.

3 Worst paths
=============

In mode ``func`` the worst setup and hold paths of all three releases are
those of r08 at every corner. In mode ``shift`` the worst setup slack at the
slow corner is 4.915 ns in release 1.0. In releases 1.1 and 1.2 the worst
path runs from ``rst_n`` through release 1.1's inverter and NOR2 into
``u_status_sync.events_copy[9]``, with 4.808 ns and 4.722 ns of slack, on a
40 ns shift clock.

4 Not checked
=============

The run checks each release on its own. It does not simulate one release's
netlist against another's, which differ by design in the status crossing.
