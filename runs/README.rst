==============================
kiruna-ceq equalizer: runs
==============================

1 Runs table
============

Every flow run that decided something is listed below, newest last. Slack is
at the slow corner (1.08 V, 125 C) with 5% derate and 0.26 ns setup
uncertainty, and hold at the slow and fast corners with 0.05 ns. Before the
clock tree the clocks are ideal, so hold figures there only show where repair
will work. Area is the standard-cell area of the netlist at that stage, without
the 598,136 um2 of macros.

====  =======  =========  ======  ======  =========  ========  =============  =========  =======  ==========  ======
Run   Commit   Stage      Cells   Spares  WNS (ns)   TNS (ns)  Hold (ns)      Overflow   DRC      Area (um2)  Record
====  =======  =========  ======  ======  =========  ========  =============  =========  =======  ==========  ======
r01   ce4b7b3  synthesis  57,473  0       +0.20 (a)  n/a       n/a            n/a        n/a      845,607     r01
r02   ce4b7b3  placement  57,473  0       -5.122     -83.03    -0.715/-0.297  0.099 (b)  n/a      1,005,612   r02
r02a  120e536  placement  47,966  0       -2.011     -27.56    -0.712/-0.296  n/a        n/a      732,723     r02
r02b  2506cee  placement  48,746  0       -0.263     -0.77     -0.712/-0.296  n/a        n/a      760,666     r02
r03   f2316fc  sign-off   48,738  0       +0.527     0         +0.035         12 (c)     0        940,311     r03
r04   1a9eec9  sign-off   48,738  0       +0.527     0         +0.035         12 (c)     0        940,311     r04
r05   efe0942  sign-off   48,738  0       +0.527     0         +0.035         12 (c)     0        940,311     r05
r06   32ce087  sign-off   48,738  484     +0.610     0         +0.067         0          n/a (d)  947,500     r06
r07   ec0a19e  sign-off   48,738  484     +0.610     0         +0.067         0          0        947,496     r07
r08   ccef1eb  release    48,738  484     +0.610     0         +0.067         0          0 (e)    947,496     r08
r09   4e483a3  ECO        48,817  484     +0.610     0         +0.067         n/a (f)    0        947,496     r09
r10   10701e0  release    48,817  484     +0.610     0         +0.067         n/a (f)    0 (e)    947,496     r10
r11   8dbf735  ECO        48,805  484     +0.610     0         +0.067         n/a (g)    0        947,496     r11
r12   37688cd  release    48,805  484     +0.610     0         +0.067         n/a (g)    0 (e)    947,496     r12
r13   ce9dee0  synthesis  48,805  0       n/a        n/a       n/a            n/a        n/a      763,624     r13
r14   7b59a14  synthesis  35,633  0       n/a        n/a       n/a            n/a        n/a      636,857     r14
r15   26b3c9c  placement  35,633  484     +1.062     0         n/a (h)        0 (i)      n/a      808,802     r15
r16   26b3c9c  sign-off   35,633  484     +1.196     0         +0.051         0          0        855,646     r16
r17   657da4c  sign-off   35,633  484     +1.196     0         +0.051         0          0        855,646     r17
r18   8129f5f  release    48,738  484     +0.610     0         +0.067         0          0 (e)    947,496     r18 (l)
r19   f0b9527  RTL (j)    35,633  n/a     n/a        n/a       n/a            n/a        n/a      n/a         r19
r20   f0b9527  gates (k)  35,661  n/a     n/a        n/a       n/a            n/a        n/a      n/a         r20
r21   376294d  sign-off   35,633  484     +1.196     0         +0.051         0          0 (m)    855,646     r21
r23   3a51fe6  release    35,633  484     +1.196     0         +0.051         0          0 (e)    855,646     r23 (n)
r24   fadec52  power (o)  35,633  484     +1.196     0         +0.051         0          0 (e)    855,646     r24
r25   565f0db  layout     35,826  484     +1.465     0         +0.060         0          n/a      843,473     r25 (p)
r26   276430b  sign-off   35,818  484     +1.417     0         +0.076         0          0        843,473     r26
r27   f56bac0  RTL (q)    35,818  n/a     n/a        n/a       n/a            n/a        n/a      n/a         r27
r28   87946ca  release    35,818  484     +1.417     0         +0.076         0          0 (e)    843,473     r28 (s)
r29   87946ca  trial (r)  35,818  484     +1.438     0         +0.030         0          n/a      840,106     r29
r30   a9479be  ECO (t)    35,818  484     +1.417     0         +0.076         n/a        0        843,954     r30
r31   4b34b83  sign-off   48,893  484     +0.421     0         +0.044         0 (u)      0        952,819     r31
r32   00085dc  ECO (v)    35,740  484     +1.350     0         +0.059         0 (v)      0        844,493     r32
r33   a6c1160  release    35,740  484     +1.350     0         +0.059         0          0 (e)    844,493     r33 (w)
r34   9b71089  sign-off   35,740  484     +1.350     0         +0.059         0          0        844,493     r34 (x)
====  =======  =========  ======  ======  =========  ========  =============  =========  =======  ==========  ======

Commit is that of the project tree, and the RTL of r02b to r04 is that of
commit 2506cee. Cells are those of the synthesized netlist. Area is that of the
netlist at the stage, or the synthesized one where the stage has no other
(r01, r02a, r02b). Runs r02a and r02b are placements of the RTL fixes into
build folders of their own.

(a) Synthesis's own estimate of the layout, before scan and repair.

(b) Global placement's final overflow.

Overflow counts the tracks over the adjusted capacity after global route.
Spares are the spare cells placed for metal-only changes, without their tie
cells, and are counted in the area but not in the cells.

(c) No gcell edge was short of real tracks; 11 edges were over the adjusted
capacity by 12 tracks in all, which the global-route gate of r06 and later
refuses.

(d) The sign-off of r06 failed in its netlist reader and was stopped before
DRC (r06 record).

(e) Without the DRC deck's extra rules, which a release of over 10,000 cells
leaves out and r07 passed on the same layout.

Run r10 signs off both releases from one clean checkout. Its row gives
release 1.1's cells and figures; release 1.0's layout in it has 48,738 cells
and the figures of r08, and its global route ended with no edge over the
adjusted capacity.

(f) Release 1.1's metal-only change on release 1.0's routed database, with
the sign-off of its own configuration. Cells are those of the patched RTL's
synthesis, which the equivalence check compares with the layout. The layout
keeps every cell of release 1.0, and 3 of the spares are put to use. The
incremental global route of the 8 changed nets prints no congestion table,
and the detailed route after it ended with no violation.

(g) Release 1.2's metal-only change on release 1.1's routed database, with the
sign-off of its own configuration. Cells are those of release 1.2's
synthesis. Two more spares are put to use, and the detailed route of the 7
changed nets ended with no violation. Run r12 signs off all three releases
from one clean checkout, and its row gives release 1.2's figures.

Runs r13 to r16 belong to release 2.0, the area-recovered derivative. Run r13
counts release 1.2 by unit, with every module kept, so its area is that of
the kept netlist. Run r14 is release 2.0's recovered RTL, with the flat
netlist's area, and runs r15 and r16 are its trial layout and first full pass
in the provisional outline of 56.12%. Run r17 signs off the same layout with
the outline fixed at the RTL freeze.

(h) Before the tree, with ideal clocks.

(i) The congestion map of the placement, whose global route has no edge over
the adjusted capacity.

(j) The block comparison of releases 1.2 and 2.0 in simulation, on the RTL of
both releases as released. No layout was made.

(k) Gate-level runs of a copy of release 2.0 with the mantissa gates' reset
term removed. Cells are those of that copy's synthesis, which synthesis
counts with the 8 macros, and no layout was made of it.

Spares of release 2.0 are its 484 spare cells, placed by the same script as
in release 1.x. The rows of r15 to r17 first listed them as 0.

(l) The release run of all four releases, stopped in release 1.1's sign-off
after release 1.0 had signed off again. Its row gives release 1.0's figures.
It rebuilt all four routed DEFs equal to those of runs r12 and r17.

(m) Release 2.0's sign-off with the release bars, on the layout of runs r17
and r18. Without the DRC deck's extra rules, which r17 passed on the same
layout.

(n) The release run of all four releases from one clean checkout, release
2.0 signed off first. Its row gives release 2.0's figures, and releases 1.0
to 1.2 gave those of r12. It rebuilt all four routed DEFs equal to those of
runs r12 and r17. Run r22, the same release run from commit 3b1eaa7 in the
earlier order, signed off release 1.0 and was lost with its machine in
release 1.1's sign-off, so it has no row.

Runs r24 to r29 belong to release 2.1, the power-recovered drop-in for
release 2.0.

(o) The power split of release 2.0's layout as run r23 rebuilt it, from that
run's power check; no layout was made, and the figures are r23's.

(p) The final layout of release 2.1's recovery steps, with the flow's own
figures: cells by the flow's synthesis count, slack and hold from its final
report with extracted parasitics. Each step's own layout and figures are in
the r25 record.

(q) The block comparison of releases 2.0 and 2.1 in simulation, and the unit
proofs against release 2.0, on the RTL of both releases. No layout was made.

(r) A trial layout of release 2.1 with its port cells at release 2.0's places
(trial A), signed off for parasitics and slack alone. Two further trials
stopped at global route, and a trial change on the routed database (trial
C) is given in the r29 record. Release 2.1 keeps the layout of run r26.

(s) The release run of all five releases from one clean checkout, release
2.1 signed off first. Its row gives release 2.1's figures, and releases 1.0
to 2.0 gave those of r12 and r17. It rebuilt the routed DEFs of releases 1.0
to 2.0 equal to run r23's and release 2.1's equal to run r26's. Its make
target failed on release 2.1's two own-check misses alone.

Run r30 belongs to release 2.2, release 2.1 changed for release 2.0's port
timing.

(t) Release 2.2's change on release 2.1's routed database in six steps, with
the sign-off of its own configuration and its figures recorded. Cells are
those of release 2.1's synthesis, which the change keeps. Its first try,
which moved every interface cell, and three tries of its arrivals step were
judged on their own and are given in the r30 record, with each step's
figures. The incremental routes print no overflow table.

(u) Release 1.3's global route after its trials at density 0.58 and
routability aim 0.80 with release 1.0's pins (r31 record). Cells are those
of its synthesis, 48,893.

(v) Release 2.3: release 2.1's flow on the mended RTL to a routed layout,
whose global route ended with no edge over, and release 2.2's change on it.
Cells are those of its synthesis, 35,740.

(w) The release run of releases 2.3 and 1.3 from a clean clone with the
release bars. Its row gives release 2.3's figures; release 1.3's are those
of r31. Its first try at commit 00085dc rebuilt all three routed DEFs equal
to r31's and r32's and stopped in both sign-offs on the flags (r33 record).

(x) ``make signoff`` from a clean clone with no run name or flags, which
had stopped at commit d7fe3a4 in the bundles' manifest. Its row gives
release 2.3's figures; release 1.3's are those of r31.

Release 1.0's RTL is frozen at commit 2506cee. The rtl folder stayed
release 1.0's until commit bccf555, which took in the status patches of
releases 1.1 and 1.2 and the slot and swap repair of releases 1.3 and 2.3
(review table, Q1 and Q2), and every RTL change names its reason (a report,
a review finding or a failing test). Release 2.0's RTL is frozen with the
rtl/v2 folder of commit 7b59a14, the RTL of runs r14 to r16, and its outline
is fixed from that netlist: a die of 3,770 sites by 383 rows, 1,809.60 x
1,447.74 um (2,619,830 um2), around a core of 3,652 sites by 371 rows. Later
changes to rtl/v2 likewise name their reason. Release 2.1's RTL is release
2.0's with the patch rtl/v21/10_stage_gates.patch, frozen with the rtl/v21
folder of commit d6d8e6f, the RTL of runs r25 to r27. Its outline is release
2.0's.

2 Records
=========

* r01: first synthesis of the whole block (r01_first_synthesis.rst)
* r02: first placement of the whole block, and the placements r02a and r02b
  of the RTL fixes that followed (r02_first_placement.rst)
* r03: first routed layout and first whole sign-off (r03_first_signoff.rst)
* r04: sign-off with its figures recorded at RTL freeze (r04_record.rst)
* r05: make signoff from a clean checkout (r05_clean_signoff.rst)
* r06: spare cells, edge diodes and routing margin, and a sign-off that
  failed on a tie net named like its cell (r06_closure.rst)
* r07: make signoff of the closed layout with its figures recorded, worst
  paths and clock report (r07_signoff.rst)
* r08: the release run of release 1.0, with the worst paths, the clock report
  and the layout (r08_release.rst)
* r09: release 1.1, the status crossing change made metal-only on release
  1.0's database, with the failing and passing status tests, the spares and
  nets used and the sign-off of its own configuration (r09_status_eco.rst)
* r10: the release run of release 1.1, make signoff from a clean checkout
  with both releases' configurations (r10_release.rst)
* r11: release 1.2, the acknowledge held while the core is in reset, made
  metal-only on release 1.1's database, with the failing and passing tests,
  the spares and nets used and the sign-off of its own configuration
  (r11_acknowledge_eco.rst)
* r12: the release run of release 1.2, make signoff from a clean checkout
  with all three releases' configurations (r12_release.rst)
* r13: release 1.2's cells, flip-flops and area by unit (r13_unit_count.rst)
* r14: release 2.0's RTL recovery, each step with its flat and per-unit
  figures, and the checks run on it (r14_recovery.rst)
* r15: release 2.0's trial layout: outline, density, blockages and placed
  timing (r15_trial_layout.rst)
* r16: release 2.0's first full pass, own checks and whole sign-off
  (r16_first_pass.rst)
* r17: release 2.0's sign-off at its RTL freeze, with its figures recorded
  (r17_frozen_signoff.rst)
* r18: the release run of all four releases, stopped after release 1.0, with
  the four routed DEFs rebuilt and the reason for the stop
  (r18_release_stopped.rst)
* r19: releases 1.2 and 2.0 compared side by side in simulation, at every
  output and macro pin in every clock (r19_block_comparison.rst)
* r20: the gate-level runs of release 2.0 with the mantissa gates' reset term
  removed (r20_mantissa_reset.rst)
* r21: release 2.0 signed off with the release bars, with the hold margins,
  worst paths and the extra DRC rules (r21_release_2.0.rst)
* r23: the release run of all four releases, release 2.0 first, with every
  sign-off, own check and bundle comparison passed (r23_release_run.rst)
* r24: release 2.0's power by group, flip-flops by unit, clock tree by level
  and purpose, and the engine's stage activity (r24_power_baseline.rst)
* r25: release 2.1's power recovery step by step, with the steps not taken
  and the root delays (r25_power_recovery.rst)
* r26: release 2.1's sign-off with its figures recorded, its own and drop-in
  checks, hold margins, worst paths and the extra DRC rules
  (r26_signoff_2.1.rst)
* r27: releases 2.0 and 2.1 compared side by side, and the unit proofs
  (r27_block_comparison_2.1.rst)
* r28: the release run of all five releases, with every sign-off passed and
  release 2.1's two own-check misses (r28_release_run.rst)
* r29: release 2.1's port cells at release 2.0's places, the cause of the
  models' pessimism at ``pe_last``, three trial layouts and a trial change
  on the routed database that closes it (r29_port_cells.rst)
* r30: release 2.2's change on release 2.1's routed database, its tries, the
  figures of each step, the sign-off with its figures recorded and the own
  checks (r30_release_2.2.rst)
* r31: release 1.3 laid out anew with the mended slot and swap rules, its
  global-route trials, pins at release 1.0's places, sign-off with its
  figures recorded and own checks (r31_release_1.3.rst)
* r32: release 2.3 laid out anew by release 2.1's flow with its clock root
  trials, then changed for release 2.0's port timing, sign-off with its
  figures recorded, own checks and bundle timing (r32_release_2.3.rst)
* r33: the release run of releases 2.3 and 1.3 from a clean checkout, with
  its first try stopped by the flags (r33_release_run.rst)
* r34: ``make signoff`` from a clean checkout without a run name, which had
  stopped in the bundles, and listed own-check misses that leave it open
  (r34_clean_signoff.rst)
