============================================================
r24: where release 2.0's power goes
============================================================

1 Run
=====

Release 2.1 takes power out of release 2.0 without changing its abstract,
clock arrivals or function, so the first run splits release 2.0's power
before any change. It reads release 2.0's layout as the release run r23
rebuilt it (routed DEF with SHA-256 b7c84e83..., equal to run r17's) and the
sign-off's power check of r23 on it: 37.57 mW on the locked workload at the
typical corner, activity from a run without cell delays, so glitch power is
left out. ``make power-split-2.0`` gives the groups from the sign-off's report,
the flip-flops by unit from its instance table (``scripts/power_units.py``)
and the clock tree's cells by level and purpose (``scripts/clock_tree.tcl``).
``make stage-activity`` runs the locked testbench's workload on release 2.0's
RTL with monitors bound into the design, and counts the engine cycles in which
each MAC and sequencer pipeline stage loads nothing new. Nothing was laid out
or signed off for this run.

2 Power by group
================

The power check splits the 37.57 mW as follows.

=============  ==========  ============================================
Group          Power (mW)  Content
=============  ==========  ============================================
Sequential     15.50       7,409 flip-flops
Macros         8.73        eight SRAMs, accesses fixed by the schedule
Clock network  7.57        2,766 tree buffers and inverters, 130 gates
Combinational  5.77
Leakage        0.01
Total          37.57
=============  ==========  ============================================

The flip-flops' power by unit, from the instance table, is listed below. The
sequencer's pipeline stages in the solver are its slot registers split into
the macro-access and operand halves.

================================  ==========  ==========
Unit                              Flip-flops  Power (mW)
================================  ==========  ==========
MAC array                         1,452       4.76
FIR lanes and combiner            724         3.75
Chip buffer, tap store, ingest    609         2.14
Work arrays Q and P               2,505       1.82
Solver operand stage and others   1,254       1.12
Sequencer stages in the solver    304         0.81
Sequencer                         272         0.74
Spare flip-flops                  40          0.19
Others                            249         0.17
================================  ==========  ==========

3 Clock tree
============

The tree of ``clk`` is 34 levels deep and that of ``pclk`` 14. A leaf cell
drives flip-flops, SRAMs or gates' sinks directly, a branch cell drives two or
more tree cells, and a single cell drives one, either as a repeater on a long
wire or as a balancing delay. The cells and their power by band of levels are
given below.

=======  ======  ===============  ===============  ===============  ===============
Clock    Levels  Leaf (n, mW)     Branch (n, mW)   Single (n, mW)   Gate (n, mW)
=======  ======  ===============  ===============  ===============  ===============
clk      1-10    0                6, 0.06          21, 0.13         0
clk      11-20   0                31, 0.21         158, 0.59        2, 0.01
clk      21-25   12, 0.15         97, 0.75         242, 0.64        23, 0.06
clk      26-30   257, 1.50        360, 1.26        313, 0.22        99, 0.10
clk      31-34   910, 1.74        139, 0.04        121, 0.00        0
pclk     1-20    35, 0.02         19, 0.03         45, 0.05         6, 0.00
All              1,214, 3.41      652, 2.35        900, 1.64        130, 0.17
=======  ======  ===============  ===============  ===============  ===============

The engine's gate stands at level 11, and its subtree of 5,787 flip-flops
reaches down to level 34, with the work arrays' word gates and the operand
banks' gates at levels 25 to 29. Every other branch is padded to the same
depth by single cells, often stacked at one place: on the path to a FIR
product register, 17 of its 26 cells drive one load. The tree builder reported a
latency of 2.67 to 3.06 ns at the slow corner, a skew of 387 ps, and leaves
aimed at the libraries' slew of 84 ps. Its repeaters stand about 160 um apart,
the delay optimum for a buffer's drive time constant of 0.0043 ns on 2.49 ohm
and 0.145 fF per um of clock wire. By cell, buf_8 (301 cells, 2.64 mW) and
buf_4 (434 cells, 2.06 mW) take most of it.

4 Stage activity
================

The workload runs the engine for 68,246 of its 126,378 core cycles (54%), one
update of about 17,060 clocks for each of its four sets. The shares of those
engine cycles in which a stage loads nothing new are listed below.

==================================  ==========  ============  ==========================
Stage                               Flip-flops  No new load   Clocked without load
==================================  ==========  ============  ==========================
MAC unit 0, operand to term         492         26.9%         26.9%
MAC unit 1, operand to term         492         33.2%         33.2%
MAC units, accumulate to result     308         82.1%, 83.4%  82.1%, 83.4%
MAC accumulators                    152         26.9%, 33.2%  0, gated since release 2.0
Sequencer slot                      214         14.2%         14.2%
Solver slot halves                  338         14.2%         14.2%
Solver read registers               160         64 to 83%     64 to 83%
Solver and work-array held writes   120         99.4%         99.4%
==================================  ==========  ============  ==========================

Flip-flop counts are those of the RTL. Over the engine's 2,400 pipeline
flip-flops, 39.9% of their clocked cycles load nothing, and over the core's
1,279 flip-flops in banks 15.6% do (chip outputs 95%, the bank registers of
the chip buffer 80%, the ingest's beat register 93%).

5 What follows
==============

About 2.4 mW of the tree's power sits in the single and branch cells that
balance the engine's deep subtree, and the leaves aim at a slew well under
what the flip-flops' clock power needs (flat up to 170 ps at the typical
corner) and the sign-off allows (150 ps). The MAC stages' bubbles and the
spare flip-flops are the next largest waste. The recovery steps of release
2.1 take them in that order (run r25).
