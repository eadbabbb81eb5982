============================================================
r05: make signoff from a clean checkout
============================================================

1 Run
=====

A fresh clone of commit efe0942, with an empty build folder, ran
``make signoff``: synthesis to GDS, the whole sign-off with its record
comparison, and the project's own checks. It took 55 minutes 49 seconds on 8
threads.

2 Result
========

The routed DEF was byte-identical to that of r03 and r04. The sign-off's
verdict and the own checks' result lines:

.. code-block:: text

   PASS  drc          3 of 3 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS ceq: 30 passed; not applicable: frozen, rebuilt, levels, faults
   NO WITHDRAWN MACRO PASS: no RM_IHPSG13_1P_1024x64_c2_bm_bist in 12 files
   UTILIZATION PASS: 55.96% of the core, target 56% within 1
   READ LATENCY PASS: address register at clock 0, 8 bank and lane operands at clock 4
   SCAN SHIFT PASS: 8 chains, 7615 flip-flops, 128 bits each
   XPROP PASS: outputs known for 60169 clk and 20056 pclk cycles after both resets
   CLOCK REPORT DONE: 7623 sinks at corner slow
   CLOCK REPORT DONE: 7623 sinks at corner fast

The design is signed off. The figures are those of r04.
