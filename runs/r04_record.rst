==============================================
r04: sign-off with its figures recorded
==============================================

1 Run
=====

The layout of r03 was rebuilt from commit 1a9eec9, which changed only a
comment of the flow settings and the name of the equivalence step, and gave a
byte-identical routed DEF. The whole sign-off was run on it with
``--record`` (``signoff run signoff/ceq.toml --record``, about 50 minutes), and
wrote the main figures to ``runs/signoff.csv``.

2 Result
========

The verdict and figures:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=48738 die_area_um2=2.8293e+06 core_area_um2=2.6614e+06
     cell_area_um2=9.4031e+05 power_mw=51.132 setup_slack_ns=0.52685
     hold_slack_ns=0.035269 bench_tap_update_clocks=17062
   SIGNOFF PASS ceq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every figure equals that of r03. The rtl check noted that 527 of 24,556
compare points, all in the FIR lanes' product registers, rest on 20,000 random
cycles rather than a proof.

3 Second mutant draw
====================

A second draw of mutants (``--only mutants --seed 2``) also passed both bars.
Its survivors change nothing that the port specification fixes at the ports:
the FIR clock gate's test pin stuck at 1, two synchronizer stages without
reset, one bit of a work-array read that no schedule step uses, the north
port's discard flag stuck at 0 in the path memory's write enable (the next
valid set overwrites those words), the FIR rounding register loaded in other
cycles with the same value, and the APB side's request flag stuck at 1.
