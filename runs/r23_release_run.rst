============================================================
r23: release run of all four releases
============================================================

1 Run
=====

A fresh clone of commit 3a51fe6, with an empty build folder, ran the release
run beside the locked limits:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release RUN=r23

It started at 23:38:17 and ended at 01:55:23 with exit status 0. It rebuilt
all four layouts in 5 minutes, release 1.0 from synthesis to GDS, release
1.1's and release 1.2's metal-only changes in turn, and release 2.0 from its
own RTL to GDS at its locked outline. The four routed DEFs equal those of
runs r12 and r17 byte for byte:

.. code-block:: text

   951387cc8621b136ade005e0fbe6d9464685da1b47fc1b31674bca5b680bac3c  build/flow/final.def
   fdcdac1088e366e0697bafdc7501458bca552ba1a7289e9a82e5dab8d06d2760  build/eco/final.def
   7d6654b326966440bdf21a2a315edcea434a799e4fb0c0c2780928cb9876248b  build/eco-1.2/final.def
   b7c84e832e745408c27be68c540f70fdfbfeea465293d2665c64e99008b84fc8  build/v2/final.def

The four bundles were then built, and the four sign-offs followed each other,
each on 8 cores, with each release's own checks and bundle timing beside the
next release's sign-off. Their times are listed below.

=======  ==============  ==========  ==========  ========
Release  Configuration   Start       End         Duration
=======  ==============  ==========  ==========  ========
2.0      ceq_v2          23:43:54    00:13:56    30 min
1.0      ceq             00:14:01    00:47:19    33 min
1.1      ceq_eco         00:47:30    01:20:35    33 min
1.2      ceq_eco2        01:20:43    01:53:29    33 min
=======  ==============  ==========  ==========  ========

2 Result
========

Every sign-off gave SIGNOFF PASS with the release bars and nothing open, its
lock check comparing the locked files, its rebuilt check holding the
committed views to the bundle's, and its record check comparing every figure
with the release's recorded row:

.. code-block:: text

   SIGNOFF PASS ceq_v2: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS ceq: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS ceq_eco: 32 passed; not applicable: levels, faults
   SIGNOFF PASS ceq_eco2: 32 passed; not applicable: levels, faults

Release 2.0's sign-off ran its longest checks side by side, and its last
lines were these:

.. code-block:: text

   PASS  power        4 of 4 items passed, 1133 s
   PASS  gatesim      24 of 24 items passed, 1152 s
   PASS  ir           2 of 2 items passed, 1601 s
   PASS  routing      6 of 6 items passed, 1608 s
   PASS  mutants      2 of 2 items passed, 1636 s
   PASS  rtl          7 of 7 items passed, 1666 s
   PASS  lvs          12 of 12 items passed, 1784 s
   PASS  drc          3 of 3 items passed, 1802 s

The figures are those of runs r12 and r17, as listed below. The mutant check
caught 28 of 30 and 19 of 20 in release 2.0, with the survivors of weaknesses
W2, W4 and W8, and 26 of 30 in releases 1.0 to 1.2 (18 of 20 control
mutants in releases 1.0 and 1.2, 17 of 20 in release 1.1).

==========================  ===========  ===========  ===========  ===========
Figure                      2.0          1.0          1.1          1.2
==========================  ===========  ===========  ===========  ===========
Synthesized cells           35,633       48,738       48,817       48,805
Setup slack, slow (ns)      +1.196       +0.610       +0.610       +0.610
Hold slack, fast (ns)       +0.051       +0.067       +0.067       +0.067
Hold slack, slow (ns)       +0.141       +0.190       +0.190       +0.190
Power, workload (mW)        37.57        50.00        50.00        50.00
Static IR drop, worst (%)   0.051        0.061        0.061        0.061
Die (um2)                   2,619,830    2,829,310    2,829,310    2,829,310
Tap update, worst (clocks)  17,069       17,069       17,069       17,069
==========================  ===========  ===========  ===========  ===========

The own checks and the bundles' timing comparisons passed for every release.
Release 1.1's four-state check shows its known fault P4, as it must. Some
lines of the log, by release:

.. code-block:: text

   release 2.0
   NO WITHDRAWN MACRO PASS: no RM_IHPSG13_1P_1024x64_c2_bm_bist in 12 files
   UTILIZATION PASS: 56.12% of the core, target 56% within 1
   SCAN SHIFT PASS: 8 chains, 7369 flip-flops, 128 bits each
   VIEWS PASS: 0 faults
   release 1.0
   UTILIZATION PASS: 55.96% of the core, target 56% within 1
   SCAN SHIFT PASS: 8 chains, 7615 flip-flops, 128 bits each
   VIEWS PASS: 0 faults
   release 1.1
   ABSTRACT PASS: release 1.1's abstract equals release 1.0's
   XPROP FAIL: 5 unknown outputs in 60255 clk and 20085 pclk cycles after the
     APB release, 2 in status reads while the core is held in reset, 3 in
     later status reads and 0 elsewhere
   release 1.2
   ABSTRACT PASS: release 1.2's abstract equals release 1.0's
   XPROP PASS: outputs known for 60255 clk and 20085 pclk cycles after the
     APB release, 26 reads (5 with the core held in reset), 194 words taken,
     969 chips

Each bundle's nine comparisons (netlist in both modes and timing model in
mode ``func``, at three corners) agreed with the sign-off's report within the
20 ps tolerance. The smallest and largest differences of each, in ps, are
listed below.

=======  ===========  ==============  ==============
Release  Comparisons  Setup           Hold
=======  ===========  ==============  ==============
2.0      9 passed     -8.9 to +3.8    -1.0 to +4.5
1.0      9 passed     -4.2 to +1.9    -1.0 to -0.0
1.1      9 passed     -4.2 to +1.9    -1.0 to -0.0
1.2      9 passed     -4.2 to +2.0    -1.0 to -0.0
=======  ===========  ==============  ==============

Run r21's record gave release 2.0's differences as -8.9 to +3.8 ps, which
equals this run's range of setup differences. This run's hold differences
reach +4.5 ps, at the timing model's fast corner.

3 Cause of the earlier stops
============================

Runs r18 and r22 ran the same release run in the order 1.0, 1.1, 1.2, 2.0,
with each release's checks and bundle between the sign-offs, and both were
stopped before release 2.0. Run r18 took 93 minutes for release 1.0's
sign-off. Run r22 (commit 3b1eaa7) signed off release 1.0 again in 85
minutes, and was in release 1.1's sign-off when its machine was shut down;
its build folder and logs were lost with the machine, so it has no row in
the runs table. Commit 3a51fe6 then changed ``make signoff`` as follows:

* release 2.0, the current release, is signed off first
* every sign-off runs on 8 cores, as release 2.0's did already
* the bundles are built before the first sign-off, and each release's own
  checks and bundle timing run beside the next sign-off

The whole run then took 2 hours 17 minutes, against about 6 hours 25 minutes
projected for run r22. This machine was also faster (the layouts took 5
minutes against 10 in run r18, and CI 7 minutes against about 11), so the
share of the gain that the new order and the 8 cores bring was not
measured.

4 Not checked
=============

The DRC deck's extra rules are left out of every sign-off of a release of
over 10,000 cells. They were run on the same layouts by runs r07, r09, r11
and r17. The drc check leaves out density and the SRAMs' insides, and the
kit's stricter antenna deck was not run.
