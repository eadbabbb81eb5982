=====================================================================
r34: make signoff from a clean checkout without a run name
=====================================================================

1 Failure
=========

``make signoff`` from a clean checkout of commit d7fe3a4, without ``RUN=``
or ``SIGNOFF_FLAGS``, stopped with exit status 2 before either sign-off. The
hand-off bundles are built ahead of the sign-offs, and the bundle's manifest
script stopped when no run was named:

.. code-block:: text

   handoff_manifest: name the run that the layout comes from (HANDOFF_RUN=...)
   make[3]: *** [handoff.mk:34: build/handoff-2.3/manifest.txt] Error 1
   make[2]: *** [v22.mk:156: handoff-2.3] Error 2
   make[1]: *** [Makefile:92: signoff-bundle-2.3] Error 2

The same line stopped release 1.3's bundle, so neither ``ceq_v23`` nor
``ceq_v13`` was signed off. The line above was read by running that
commit's manifest script on its own with the run left empty. Run r33 named
its run, so it never took this path.

Two more faults lay behind it. Release 2.3's own model comparison misses as
the pending list states (``dropin_models_2.3``), and that miss failed the
target even though it is listed, and it stopped the recipe before release
2.3's bundle timing, which r33 therefore did not run. ``runs/signoff.csv``
also held the recorded figures of six configurations (``ceq``, ``ceq_eco``,
``ceq_eco2``, ``ceq_v2``, ``ceq_v21``, ``ceq_v22``) that the tree no longer
signs off, and two of those configurations were still committed.

2 Fix
=====

* The manifest names no run where none is given (``run      none named``)
  and records the commit as before.
* An own check's miss listed in ``signoff/pending`` under its key prints
  ``OWN CHECK OPEN`` and leaves the target passing, as the sign-off treats its
  listed items. It still fails a run with ``--release``, a listed check that
  passes, and a check that did not reach its result line. The model
  comparison counts as run only with its ``MODELS FAIL: N`` line and every
  corner read. Each case was run on release 2.3's bundle: with a timing model
  cut to its first 20,000 bytes the target failed (``OWN CHECK FAIL:
  dropin_models_2.3 did not run to its result``), with ``--release`` it
  failed, and unchanged it printed ``OWN CHECK OPEN`` and passed.
* ``runs/signoff.csv`` holds the rows of ``ceq_v13`` and ``ceq_v23`` alone,
  and the configurations, patches and change scripts of releases 1.1 and 1.2
  left the tree. Releases 1.0 to 2.2 stay built and signed off at commit
  109e92f.

3 Run
=====

The run is ``make signoff`` in a clean clone of commit 9b71089, with an
empty build folder and no variables on the command line, as in the failure.
It started at 01:53 and ended at 03:52 (119 minutes, about 8 of them for the
layouts and bundles) with exit status 0.

The three routed DEFs were rebuilt equal to those of runs r31 to r33:

.. code-block:: text

   a4f7f38033e0...  build/flow/final.def   (release 1.3)
   889cca25c89f...  build/v21/final.def    (release 2.3 before its change)
   d8d02bcb3390...  build/v22/final.def    (release 2.3)

Both bundles' manifests name commit 9b71089 and no run. The sign-offs gave
the following.

.. code-block:: text

   SIGNOFF PASS ceq_v23: 32 passed; not applicable: levels, faults
   SIGNOFF PASS ceq_v13: 31 passed; not applicable: frozen, levels, faults
   PASS  record       19 of 19 items passed, 0 s        (each release)

The own checks of both releases and both bundles' timing ran to the end.

.. code-block:: text

   ABSTRACT PASS: build/handoff-2.3/lef/ceq.lef equals views/2.0/ceq.lef in outline, pins, supply straps and obstructions, with antenna figures differing on 180 pins
   ARRIVALS PASS: 4 mean register arrivals within 50 ps of the reference, largest difference +14 ps on pclk at slow
   MODELS FAIL: 3740 misses against the reference at slow, typical, fast
   OWN CHECK OPEN: dropin_models_2.3 misses as listed in signoff/pending
   REGISTER ARRIVALS DONE: 236 listed registers at fast, slow, largest difference -196.8 ps on u_apb_regs.scale[1]$_DFFE_PP0P_ at slow
   HANDOFF TIMING PASS: model in mode func at fast                 (release 2.3, 9 comparisons, 18 figures)
   ABSTRACT PASS: build/handoff-1.3/lef/ceq.lef equals views/ceq.lef in outline, pins, supply straps and obstructions, with antenna figures differing on 210 pins
   UTILIZATION PASS: 56.04% of the core, target 56% within 1
   HANDOFF TIMING PASS: model in mode func at fast                 (release 1.3, 9 comparisons, 18 figures)

Release 2.3's bundle timing, not run in r33, agreed with its sign-off
within -6.2 to +3.4 ps over its 18 setup and hold figures, and release 1.3's
within -17.1 to +2.5 ps (tolerance 20 ps).
The withdrawn-macro, read-latency, scan-shift, four-state, edge-diode and
views checks passed on both releases.

The figures are those of runs r31 and r32 within the record check's 2%.

============================  ==========  ==========
Figure                        before      after
============================  ==========  ==========
``make signoff`` exit status  2           0
sign-offs run                 none        ``ceq_v23``, ``ceq_v13``
release 2.3 bundle timing     not run     9 of 9 pass
configurations recorded       8           2
============================  ==========  ==========

CI (``.ci/run`` from a clean clone with an empty HOME) passed its 20 steps
in 438 s at commit 9b71089. The DRC density rules and the kit's stricter
antenna deck were not run, as before.
