================================================
r28: release run of all five configurations
================================================

1 Run
=====

A fresh clone of commit 87946ca, with an empty build folder on a newly
started machine, ran the release run beside the locked limits:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release RUN=r28

It started at 13:28:04 and ended at 16:13:58 with exit status 2, which
comes from release 2.1's two own-check misses alone (section 3). It rebuilt
the five layouts in 6 minutes: release 1.0 from synthesis to GDS, release
1.1's and release 1.2's metal-only changes in turn, and releases 2.0 and 2.1
from their own RTL to GDS at release 2.0's outline. The routed DEFs of
releases 1.0 to 2.0 equal those of run r23 byte for byte, and release 2.1's
equals that of run r26, so the trial switch of the same commit (run r29),
which is off by default, leaves release 2.1's layout as it was:

.. code-block:: text

   951387cc8621b136ade005e0fbe6d9464685da1b47fc1b31674bca5b680bac3c  build/flow/final.def
   fdcdac1088e366e0697bafdc7501458bca552ba1a7289e9a82e5dab8d06d2760  build/eco/final.def
   7d6654b326966440bdf21a2a315edcea434a799e4fb0c0c2780928cb9876248b  build/eco-1.2/final.def
   b7c84e832e745408c27be68c540f70fdfbfeea465293d2665c64e99008b84fc8  build/v2/final.def
   9b422a15b9c1cadb9e1b80062fb31435877a224a3014a2c8f95dfdccd88dc35b  build/v21/final.def

The five bundles were then built, and the five sign-offs followed each
other, each on 8 cores, with each release's own checks and bundle timing
beside the next release's sign-off. Their times are listed below, each end
from its log, and each start from the end before it (release 2.1's from
its bundle). The whole run took 2 hours 46 minutes.

=======  ==============  ==========  ==========  ========
Release  Configuration   Start       End         Duration
=======  ==============  ==========  ==========  ========
2.1      ceq_v21         13:34:28    14:02:19    28 min
2.0      ceq_v2          14:02:22    14:32:37    30 min
1.0      ceq             14:32:41    15:03:41    31 min
1.1      ceq_eco         15:03:48    15:36:04    32 min
1.2      ceq_eco2        15:36:12    16:11:52    36 min
=======  ==============  ==========  ==========  ========

2 Result
========

Every sign-off gave SIGNOFF PASS with the release bars and nothing open, its
lock check comparing the locked files, its rebuilt check holding the
committed views to the bundle's, and its record check comparing every figure
with the release's recorded row:

.. code-block:: text

   SIGNOFF PASS ceq_v21: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS ceq_v2: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS ceq: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS ceq_eco: 32 passed; not applicable: levels, faults
   SIGNOFF PASS ceq_eco2: 32 passed; not applicable: levels, faults

The figures are those of runs r26, r17 and r12, as listed below. The mutant
check's survivors in releases 2.1 and 2.0 are those of runs r26 and r23
(weaknesses W2, W4 and W17 in release 2.1, W2, W4 and W8 in release 2.0).
Release 1.x's survivors were not compared one by one with run r23's.

==========================  ===========  ===========  ===========  ===========  ===========
Figure                      2.1          2.0          1.0          1.1          1.2
==========================  ===========  ===========  ===========  ===========  ===========
Synthesized cells           35,818       35,633       48,738       48,817       48,805
Setup slack, slow (ns)      +1.417       +1.196       +0.610       +0.610       +0.610
Hold slack, fast (ns)       +0.076       +0.051       +0.067       +0.067       +0.067
Power, workload (mW)        31.45        37.57        50.00        50.00        50.00
Die (um2)                   2,619,830    2,619,830    2,829,310    2,829,310    2,829,310
Tap update, bench (clocks)  17,062       17,062       17,062       17,062       17,062
==========================  ===========  ===========  ===========  ===========  ===========

3 Own checks
============

The own checks and the bundles' nine timing comparisons each (36 in all)
passed for releases 1.0 to 2.0, with release 1.1's four-state check showing
its known fault P4, as it must:

.. code-block:: text

   XPROP FAIL: 5 unknown outputs in 60255 clk and 20085 pclk cycles after the
     APB release, 2 in status reads while the core is held in reset, 3 in
     later status reads and 0 elsewhere
 Release 2.1's layout checks, clock report, edge diodes, views,
abstract and arrivals passed:

.. code-block:: text

   UTILIZATION PASS: 56.22% of the core, target 56% within 1
   READ LATENCY PASS: address register at clock 0, 8 bank and lane operands at clock 4
   SCAN SHIFT PASS: 8 chains, 7377 flip-flops, 128 bits each
   XPROP PASS: outputs known for 60255 clk and 20085 pclk cycles after the APB release, 26 reads (5 with the core held in reset), 194 words taken, 969 chips
   EDGE DIODES PASS
   VIEWS PASS: 0 faults
   ABSTRACT PASS: build/handoff-2.1/lef/ceq.lef equals views/2.0/ceq.lef in outline, pins, supply straps and obstructions, with antenna figures differing on 206 pins
   ARRIVALS PASS: 4 mean register arrivals within 50 ps of the reference, largest difference -38 ps on clk at fast

Release 2.1's two known misses came out as in run r26. The model comparison
with release 2.0's views failed, and stopped that target before the bundle's
timing, which was then run by hand on the same bundle (``make -k
handoff-2.1-check``):

.. code-block:: text

   MODELS FAIL: 3947 misses against the reference at slow, typical, fast
   handoff_timing: model   func  slow    setup   1.6736 ns, sign-off   1.7074 ns, difference  -33.9 ps, DIFFERS
   handoff_timing: model   func  typical setup   2.7434 ns, sign-off   2.7737 ns, difference  -30.3 ps, DIFFERS

Release 2.1's other seven comparisons agreed within 0.5 ps for the netlist
and 6.1 ps for the models' hold and fast setup. Both misses stay on the
pending list (``dropin_models`` and ``handoff_timing_2.1``), and their cause
is given in run r29. Since those two own checks fail, the make target
ends with a non-zero status, and release 2.1 is not signed off in full.

4 Not checked
=============

The DRC deck's extra rules are left out of every sign-off of a release of
over 10,000 cells. They were run on the same layouts by runs r07, r09, r11,
r17 and r26. The drc check leaves out density and the SRAMs' insides, and
the kit's stricter antenna deck was not run.
