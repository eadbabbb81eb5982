============================================================
r25: release 2.1's power recovery, step by step
============================================================

1 Runs
======

Each step of the plan's recovery was laid out from the synthesized netlist to
a routed layout in a build folder of its own, on release 2.0's floorplan,
macros, power grid and pin places, and judged by the sign-off's power check
(``signoff run signoff/ceq_v21.toml --only power,parasitics -D layout=FOLDER
-D design_file=FOLDER/design.json``) on the locked workload at the typical
corner. The steps are cumulative and each is a make call (``make v21-gds``)
with the variables below; the layout of each is deterministic at its fixed
thread count.

=====  ==================================  ============================================================
Step   Build folder                        Variables
=====  ==================================  ============================================================
1      ``build/v21-tree``                  ``V21_PATCHES= SPARE_FLOP_CLOCKS=tree SIZING_SETUP_MARGIN=``
2      ``build/v21-gates``                 ``V21_PATCHES=rtl/v21/10_stage_gates.patch`` and as step 1
3      ``build/v21-spares``                as step 2 with ``SPARE_FLOP_CLOCKS=tie``
4      ``build/v21-banks``                 as step 3 with the bank-gate patch added
5      ``build/v21-size``                  as step 3 with ``SIZING_SETUP_MARGIN=0.4``
final  ``build/v21``                       none (steps 1 to 3, with the root delays set)
=====  ==================================  ============================================================

The locked testbench passed unchanged on each RTL (``signoff run ... --only
bench``, twelve runs, tap update 16,540 to 17,069 clocks, latency 1,970).
Setup at the slow corner and hold at the fast corner below are the flow's own
final report with extracted parasitics; the sign-off's figures are given for
the final layout alone (run r26). Arrivals are the mean register clock
arrivals of ``checks/clock_report.tcl`` with the power check's SPEF of each
corner (``make -f checks/checks.mk check-arrivals``).

2 Steps
=======

The figures of each step are listed below against release 2.0 (run r24).
Tree cells are the buffers and inverters of both trees, without the gates.

====================  =====  =====  =====  =====  ======  =====  ====  ====  ======  ======  ======  =====  ===========  ===========
Layout                Clock  Seq.   Comb.  Macro  Total   Tree   MAC   Seq.  Cells   Setup   Hold    Util.  clk (ns)     pclk (ns)
                      (mW)   (mW)   (mW)   (mW)   (mW)    cells  (mW)  (mW)          (ns)    (ns)    (%)
====================  =====  =====  =====  =====  ======  =====  ====  ====  ======  ======  ======  =====  ===========  ===========
Release 2.0           7.57   15.50  5.77   8.73   37.57   2,766  4.76  1.55  35,641  +1.213  +0.050  59.14  3.041/1.264  1.157/0.508
1 Tree for power      5.49   15.46  5.73   8.73   35.41   1,829  4.73  1.55  35,641  +1.556  +0.087  58.38  3.260/1.353  0.987/0.447
2 Stage gates         5.30   12.33  5.31   8.73   31.67   2,126  3.22  1.42  35,826  +1.452  +0.063  58.54  3.495/1.458  1.332/0.569
3 Spare clocks tied   5.28   12.12  5.31   8.73   31.44   1,666  3.21  1.42  35,826  +1.445  +0.083  58.65  3.506/1.432  1.324/0.550
4 Bank gates          4.57   11.26  5.31   8.73   29.87   2,070  3.22  1.41  35,736  +1.232  +0.067  58.34  3.530/1.444  0.908/0.409
5 Downsizing          5.28   12.13  5.25   8.73   31.39   1,666  3.22  1.42  35,826  +0.645  +0.074  58.50  3.490/1.426  1.328/0.552
Final                 5.29   12.13  5.30   8.73   31.45   1,659  3.21  1.42  35,826  +1.465  +0.060  58.64  3.031/1.226  1.178/0.505
====================  =====  =====  =====  =====  ======  =====  ====  ====  ======  ======  ======  =====  ===========  ===========

"Seq." under flip-flops is the sequencer and its slot halves in the solver.
Cells are the flow's synthesis count, which gives 35,641 for release 2.0
where the sign-off's count gives 35,633. Step 3 ties the spare flip-flops'
clocks, so the final layout's tree has no spare sinks. Steps 4 and 5 were not
taken (section 3), and the final layout is step 3 with its root delays set.

Step 1, the clock tree. Run r24 found the tree 34 levels deep, padded with
900 single cells, its leaves aiming at 84 ps of slew and its repeaters 150 um
apart. The flip-flops' clock power is flat up to 170 ps of input slew and the
sign-off allows 150 ps at the typical corner, so the tree aims at 130 ps at
the slow corner (``CTS_MAX_SLEW``), at which a buf_8 drives 400 um of clock
wire (``CTS_BUF_DISTANCE``). Fan-out (8) and skew bound (0.40 ns, set by the
port registers' rule) stay release 2.0's. The tree came out 15 to 17 levels
deep, with a latency 1.2 ns shorter, and a chain of delay cells at the root
of ``clk`` restores the mean arrival. Trial trees on release 2.0's placement
(``clock_tree_synthesis`` alone, placement parasitics) gave 6.51 mW with
repeaters 300 um apart, 5.48 mW with the slew aim added at that distance and
5.27 mW with the slew aim at 400 um, against 7.56 mW for release 2.0's tree. A slew aim set with ``set_max_transition
-clock_path`` on one clock bound the whole tree, and two calls of the tree
builder, one for each clock, stopped with CTS-0900, so ``pclk`` is handled in
the tree's hook (section 4). The tree's trunk, which climbs through the
channel between the predictor macros, left one Metal2 edge one track over the
adjusted capacity at 0.50, with free tracks, in two runs of step 1 and one of
step 2. The first of them was routed past the global-route gate in its own
folder and was clean (0 violations, 34.99 mW, with a chain of two cells), so
the Metal2 reserve was eased to 0.45 for release 2.1 and every step was laid
out again with it.

Step 2, gates on the engine's pipeline stages (``rtl/v21/10_stage_gates.patch``,
23 gates). The workload runs the engine for 54% of its clocks, and in those
the MAC units' data stages loaded nothing in 27 to 83% of them (run r24). With
a gate on each stage enabled by its valid flag, the MAC array's flip-flops
take 3.22 mW instead of 4.73 mW, and the work arrays' held writes 0.70 mW
instead of 1.82 mW. The sequencer's slot and the solver's slot halves are
clocked while issues can arrive and one clock after, so they stay equal to
release 2.0's in every cycle. The stage monitors (``make stage-activity
ACTIVITY_RELEASE=2.1``) show 5.1% of the engine's pipeline flip-flop cycles
clocked without a load, against 39.9%.

Step 3, spare flip-flops. Their clock pins are tied low by a tie cell of their
own (``SPARE_FLOP_CLOCKS=tie``), 0.19 mW. On that layout the sign-off's
structure, constrained, clocks, electrical, sdc and exceptions checks passed
(``--only power,parasitics,structure,constrained,clocks,electrical,sdc,exceptions``),
so an unclocked spare is accepted and the step is taken. An ECO that uses one
connects it to the nearest leaf net of its clock.

3 Steps not taken
=================

Step 4, gates on the datapath banks that are clocked without loading (chip
outputs 95%, chip-buffer bank registers 80%, the ingest's beat register and
counters 93 to 100%), took another 1.57 mW off (29.87 mW): 0.86 mW of
flip-flops and 0.71 mW of tree, since the gated subtrees idle. Its layout,
though, added 419 tree buffers and 28 mm of clock wire, as the bank registers
spread along the banks' 784 um pin edges now have subtrees of their own, and
the global route after the tree stood 18 tracks over the adjusted Metal3
capacity on 16 edges at the backward predictors' north-east corner and along
their east side, where the layouts without those gates had none. That layout
was routed past the gate in its own folder (clean, 0 violations) to measure
its power. Four further layouts with the gates, each with a change aimed at
that corner, stayed over: the placer's routability target at 0.80 in place of
0.85 (7 tracks on 6 edges), the Metal3 reserve eased to 0.45 for the global
route alone (12 tracks), both together (12 tracks), and a soft blockage over
the corner (36 tracks, 28 with the eased reserve). The tree builder's option
for copies of the gates at their sinks built the same tree (19 tracks). The step is not taken, and its patch is not part
of release 2.1. Release 2.1 meets its aim without it, 1.55 mW below 33.0 mW.

Step 5, downsizing off the critical paths after the tree's repair, with spare
cells, port buffers, the first gates of the inputs, every cell of the clock
network and the clock gates held (``flow/v21/sizing.tcl``). With a setup
margin of 0.4 ns at placement it downsized 880 cells, sized 179 up and rebuilt
46 logic cones, for 0.05 mW (combinational 5.31 to 5.25 mW) and 0.80 ns of
setup slack at the slow corner. The gain is a sixth of a percent, and the
slack is worth more to later changes, so the sizes stay as repaired
(``SIZING_SETUP_MARGIN`` empty).

4 Clock arrivals
================

The tree's latency moved by up to 0.3 ns from one placement to the next (the
steps' arrivals above, with the same root delay), and the placement estimate
missed the extracted arrival by 0.07 to 0.17 ns, so the root delays are set on
the final layout itself. That layout's placement equals step 3's. The delay
chain of ``clk`` is a dlygate4sd2, a dlygate4sd1 and a buf_1 (0.60 ns at the
slow corner, 0.25 ns at the fast one). The ``pclk`` tree, built to the same
slew aim, came out 0.17 ns late at the slow corner and its latency swung by
0.35 ns between placements. Its cells are sized two steps up (to at most a
16x drive), which left it 53 ps late, and its single buffers that stand
within 60 um of the one cell they drive are then taken out (7 of them), 32 ps
earlier at placement. The final arrivals, against release 2.0's:

=====  ======  ================  ================  ==========
Clock  Corner  Release 2.0 (ns)  Release 2.1 (ns)  Difference
=====  ======  ================  ================  ==========
clk    slow    3.041             3.031             -10 ps
clk    fast    1.264             1.226             -38 ps
pclk   slow    1.157             1.178             +21 ps
pclk   fast    0.508             0.505             -3 ps
=====  ======  ================  ================  ==========

The ``clk`` tree's slow-to-fast ratio (2.47) is not release 2.0's (2.41), and
the delay cells' (2.4) cannot make up for it, so the fast corner keeps 38 ps
of the 50 ps allowed. A change that moves the placement will need the root
delays set again.

5 Result
========

The final layout takes 31.45 mW on the workload, 6.12 mW (16.3%) below
release 2.0: clock network 5.29 mW (-2.28), flip-flops 12.13 mW (-3.37),
combinational 5.30 mW (-0.47), macros 8.73 mW unchanged. Its tree has 1,659
buffers, inverters and delay cells and 153 gates, 17 levels deep, for 7,417
flip-flops, 40 of them unclocked spares, and 8 SRAMs. Utilization is 58.64% of the core after routing, against 59.14%.
