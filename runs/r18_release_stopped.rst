============================================================
r18: release run of all four releases, stopped
============================================================

1 Run
=====

A fresh clone of commit 8129f5f, with an empty build folder, started
``make signoff SIGNOFF_FLAGS=--release RUN=r18`` on 8 threads at 16:04. It
rebuilt all four layouts in 10 minutes: release 1.0 from synthesis to GDS,
release 1.1's and release 1.2's metal-only changes in turn, and release 2.0
from its own RTL to GDS at its locked outline. The four routed DEFs equal
those of runs r12 and r17 byte for byte:

.. code-block:: text

   951387cc8621b136ade005e0fbe6d9464685da1b47fc1b31674bca5b680bac3c  build/flow/final.def
   fdcdac1088e366e0697bafdc7501458bca552ba1a7289e9a82e5dab8d06d2760  build/eco/final.def
   7d6654b326966440bdf21a2a315edcea434a799e4fb0c0c2780928cb9876248b  build/eco-1.2/final.def
   b7c84e832e745408c27be68c540f70fdfbfeea465293d2665c64e99008b84fc8  build/v2/final.def

The run then signed off release 1.0 and was in release 1.1's sign-off when it
was stopped at 19:13, after 3 hours 9 minutes.

2 Result
========

Release 1.0's sign-off with the release bars took 93 minutes (5,574 s, the
drc check last), against 39 minutes for the whole of run r08. Its verdict and
the own checks and bundle timing that followed:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  record       19 of 19 items passed, 0 s
   PASS  drc          3 of 3 items passed, 5574 s
   SIGNOFF PASS ceq: 30 passed; not applicable: lock, frozen, levels, faults
   UTILIZATION PASS: 55.96% of the core, target 56% within 1
   READ LATENCY PASS: address register at clock 0, 8 bank and lane operands at clock 4
   SCAN SHIFT PASS: 8 chains, 7615 flip-flops, 128 bits each
   XPROP PASS: outputs known for 60255 clk and 20085 pclk cycles after the APB release, ...
   VIEWS PASS: 0 faults
   HANDOFF TIMING PASS (9 comparisons, -4.2 to +1.9 ps from the sign-off)

Release 1.1's sign-off had passed 26 checks, the frozen table among them, and
failed none, when it was stopped at 4,333 s, before its rtl, lvs and drc
checks had ended.

3 Cause and decision
====================

At the pace of this run the four sign-offs in sequence take about seven
hours (about 95 minutes each, the power, IR-drop, routing, rtl, lvs and drc
checks each running for most of an hour), which is longer than a working
session. The run could not have reached release 2.0's sign-off before the
session's records had to land. It was stopped, and release 2.0's sign-off
with the release bars was run alone in the working tree (run r21), which
needs one sign-off instead of four.

The clone stood outside the project's workspace, where the sign-off finds no
locked copy to compare, so release 1.0's lock check was not applicable (its
line, which names the lock's folder, is left out of the excerpt above). Its
locked files are those of the working tree, where ``signoff lock`` passes.

4 Not checked
=============

Releases 1.1 and 1.2 were not signed off again in this run, and the release
run over all four configurations remains to be made. Releases 1.0 to 1.2
stand signed off by run r12.
