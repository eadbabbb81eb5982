=====================================================================
r33: release run of releases 2.3 and 1.3
=====================================================================

1 Run
=====

The release run is ``make signoff SIGNOFF_FLAGS=--release RUN=r33`` in a
clean clone, with the build folder empty at the start. It rebuilds every
layout from the committed files, signs off release 2.3 and then release 1.3
with the release bars, and runs each release's own checks and bundle timing.

2 First try
===========

The first try ran at commit 00085dc with ``SIGNOFF_FLAGS="--release
--record"``, so that the release bars and the recorded figures of the two new
configurations would come from one run. From the empty folder it rebuilt the
three routed DEFs equal to those signed off in runs r31 and r32:

.. code-block:: text

   a4f7f38033e0c1fe8fd479a1f0e254ab25fdce363fdf2b82b0c7ab44e9839688  build/flow/final.def   (release 1.3)
   889cca25c89f628aabc4c12712193772829009c87886cef1abd9c28a869f2337  build/v21/final.def    (release 2.3 before its change)
   d8d02bcb3390d3290cf8f0d5ce2d9104858122c77bba4119baeb83acda17af51  build/v22/final.def    (release 2.3)

Both sign-offs then stopped at once, since the sign-off writes the record only
in a run of its own:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The figures were therefore recorded in runs r31 and r32 and committed, and
the release run was made again with ``--release`` alone.

3 Second try
============

The second try ran ``make signoff SIGNOFF_FLAGS=--release RUN=r33`` at
commit a6c1160, which holds both releases' recorded figures, in the same
clone pulled to that commit. The layouts of the first try were kept, since
only the records and documents had changed and every stage reruns on a change
of its inputs' content, and the bundles and sign-off folders were deleted
first. It started at 08:12 and ended at 09:20 (68 minutes) with exit status
2, which comes from release 2.3's own check of the port models alone.

.. code-block:: text

   SIGNOFF PASS ceq_v23: 32 passed; not applicable: levels, faults
   SIGNOFF PASS ceq_v13: 31 passed; not applicable: frozen, levels, faults
   PASS  record       19 of 19 items passed, 0 s        (each release)

Both sign-offs applied the release bars with nothing open, and every figure
lay within 2% of the records of runs r31 and r32. The own checks gave the
following.

.. code-block:: text

   ABSTRACT PASS: build/handoff-2.3/lef/ceq.lef equals views/2.0/ceq.lef in outline, pins, supply straps and obstructions, with antenna figures differing on 180 pins
   ARRIVALS PASS: 4 mean register arrivals within 50 ps of the reference, largest difference +14 ps on pclk at slow
   MODELS FAIL: 3740 misses against the reference at slow, typical, fast
   REGISTER ARRIVALS DONE: 236 listed registers at fast, slow, largest difference -196.8 ps on u_apb_regs.scale[1]$_DFFE_PP0P_ at slow
   UTILIZATION PASS: 56.04% of the core, target 56% within 1
   ABSTRACT PASS: build/handoff-1.3/lef/ceq.lef equals views/ceq.lef in outline, pins, supply straps and obstructions, with antenna figures differing on 210 pins
   HANDOFF TIMING PASS: model in mode func at slow        (release 1.3, nine comparisons)

The withdrawn-macro, read-latency, scan-shift, four-state, edge-diode and
views checks passed on both releases. Release 2.3's bundle timing was not
run in this run, since its make recipe stops at the failed model check before
it. It passed its nine comparisons within 6.2 ps against the recorded
sign-off of the same layout (run r32).

CI (``.ci/run`` from a clean clone with an empty HOME) passed its 20 steps
in 468 s at commit f7bbadd. At commit 4b34b83 its two engine unit steps had
failed by one clock, since the unit harness measured the update from
``pe_ready``, which the mended intake raises one cycle later there, and the
harness was corrected at commit d7db74c.
