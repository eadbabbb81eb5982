===========================================
kiruna-ceq equalizer: integration notes
===========================================

1 Design
========

The block ``ceq`` is the chip-level LMMSE equalizer of the two-stream HSPA
handset modem, hardened as one flat level on IHP SG13G2 with eight SRAM macros.
It runs on ``clk`` at 115.2 MHz and ``pclk`` at 38.4 MHz. The modem top places
it as a hard macro and must keep its outline and pin placement unchanged. The
ports are listed in "kiruna-ceq equalizer: ports and registers", section 2.

The figures below were read from the routed database of the signed-off layout
(``make gds``, runs r03 and r04 of the runs table).

2 Outline
=========

The outline is a rectangle 1.25 times as wide as it is high, on whole rows of
3.78 um and sites of 0.48 um. Its sizes, read from the final DEF, are given
below.

=========  =======================  ====================  ====================
Box        Size (um)                Rows x sites          Lower-left (um)
=========  =======================  ====================  ====================
Die        1,880.64 x 1,504.44      398 x 3,918           (0, 0)
Core       1,824.00 x 1,459.08      386 x 3,800           (28.32, 22.68)
=========  =======================  ====================  ====================

The die is 1.2501 times as wide as it is high. The margin between core and die
holds the supply ring.

3 Pins
======

Every signal pin is on the die edge, 0.20 um wide and 0.72 um deep. Pins on
the west and east edges are on Metal3, at least 0.84 um apart, and pins on the
north and south edges are on Metal2, at least 0.96 um apart. Their groups are listed below with the
span along their edge, measured from the die's lower-left corner.

=======  ==============================================  =====  ======  =====================
Edge     Ports                                           Pins   Layer   Span (um)
=======  ==============================================  =====  ======  =====================
West     ``smp_*``                                       35     Metal3  y 214.62 to 313.74
North    ``pe_*``                                        35     Metal2  x 445.92 to 504.48
East     ``chp_*``                                       41     Metal3  y 214.62 to 248.22
South    ``clk``, ``pclk``, ``rst_n``, ``presetn``,      22     Metal2  x 852.96 to 1,280.16
         ``scan_*``
South    ``apb_*``                                       77     Metal2  x 1,281.12 to 1,354.08
=======  ==============================================  =====  ======  =====================

4 Layers and power
==================

Signals are routed on Metal1 to Metal5. The power grid uses Metal1 rails,
Metal5 straps and a ring on Metal5 and TopMetal1. TopMetal2 is left free for
the modem top. The abstract blocks Metal1 to Metal5 over the whole die and
has no obstruction on TopMetal1 or TopMetal2.

The supply pins ``VDD`` and ``VSS`` are the vertical TopMetal1 straps of the
grid. Each net has 24 straps 2.2 um wide at a pitch of 75.6 um, interleaved
with the other net 37.8 um apart, and the two 5 um ring sides. All of them run
from y = 6.18 um to y = 1,498.26 um. The top joins them from horizontal
TopMetal2 straps that cross the block. In OpenROAD's grid generator this is a
macro grid over the ``ceq`` instance that has only a TopMetal1 to TopMetal2
connection and no straps of its own.

The specification allows a static IR drop of 3% per rail for the block
("kiruna-ceq equalizer: design specification", section 7). In the modem the
drops of the top's grid and the block's grid add, so the top and the block
share that limit. With its supply taken at the TopMetal1 pins, the block's own
static drop at the workload's power of 51.1 mW is 0.06% on VDD and 0.07% on
VSS (run r03 of the runs table). The rest of the 3% is left to the top.

5 Hand-off views
================

The views are built from the routed database into ``build/handoff`` by
``make handoff``, after ``make gds``. It reads the routed database and does not
rerun any stage of the layout. The views of the run named in section 1 are listed below.

====================================  ==========  ===================================================
File                                  Size        Content
====================================  ==========  ===================================================
``gds/ceq.gds``                       75.5 MB     layout with the SRAM views merged
``lef/ceq.lef``                       117 kB      abstract: pins, supply pins, obstructions
``lib/ceq_slow.lib``                  698 kB      timing model at 1.08 V, 125 C
``lib/ceq_typical.lib``               704 kB      timing model at 1.20 V, 25 C
``lib/ceq_fast.lib``                  707 kB      timing model at 1.32 V, -40 C (SRAMs at -55 C)
``netlist/ceq.v``                     7.9 MB      final netlist with scan chains
``spef/ceq_slow.spef`` and others     81.6 MB     parasitics, one file per corner
``sdc/ceq_func.sdc``                  5.6 kB      constraints of mode ``func``
``sdc/ceq_shift.sdc``                 4.3 kB      constraints of mode ``shift``
====================================  ==========  ===================================================

Each timing model is written in a session of its own with one corner loaded,
because with several corners loaded every model takes the slow corner's
clock-to-output. The models are written from the functional constraints
without their ``set_driving_cell`` lines, so that no input driver is counted
into the arcs. They model mode ``func``. Mode ``shift`` is timed from the
netlist, the SPEF and ``ceq_shift.sdc``. The model writer drops exceptions
that use ``-to``, so the bounded crossings between ``clk`` and ``pclk`` may be
timed tighter in the models than in the block.

The SPEF files are extracted with the kit's OpenRCX pattern rules, which the
flow itself uses. The kit has one set of these rules, so the three files hold
the nominal resistance and capacitance, and the corners differ in their
Liberty alone. The sign-off scales that extraction by 1.12 at the slow corner
and 0.88 at the fast one, so its slack differs from the figures below, which
were read in the session of each model.

=========  ==================  =================
Corner     Setup slack (ns)    Hold slack (ns)
=========  ==================  =================
slow       1.032               0.152
typical    2.711               0.100
fast       3.188               0.037
=========  ==================  =================

Both SDC files source the sign-off helper ``/opt/signoff/sdc.tcl``, which
refers the port delays to the mean clock arrival once the tree is built.

6 Clocks
========

The top delivers ``clk`` and ``pclk`` at their south pins. The insertion delay
and skew inside the block were measured on the routed database with extracted
parasitics, one corner at a time, by ``make -f checks/checks.mk check-clocks``.
They are listed below, in ns.

=====  ======  ==========  ======  =====  =====  =====  =====
Clock  Corner  Sinks       Count   Min    Mean   Max    Skew
=====  ======  ==========  ======  =====  =====  =====  =====
clk    slow    registers   7,482   1.642  1.785  1.965  0.323
clk    slow    SRAMs       8       1.377  1.559  1.732  0.354
clk    slow    all         7,490   1.377  1.784  1.965  0.587
pclk   slow    registers   133     0.557  0.567  0.583  0.026
clk    fast    registers   7,482   0.737  0.795  0.860  0.123
clk    fast    SRAMs       8       0.613  0.694  0.773  0.160
clk    fast    all         7,490   0.613  0.795  0.860  0.248
pclk   fast    registers   133     0.256  0.260  0.266  0.010
=====  ======  ==========  ======  =====  =====  =====  =====

The top's clock tree should reach the block's clock pins early by the block's
mean insertion delay, as given by the timing model of each corner, so that the
block's registers are clocked with the top's.

7 Port budgets and electrical assumptions
=========================================

Port budgets count from the mean clock arrival at the block's registers, and
are given in "kiruna-ceq equalizer: design specification", section 8. Every
minimum delay outside the block is 0 ns. In mode ``func`` the scan ports carry
no data and are timed at half the period of their chain's clock.

The constraints assume the drivers and loads below at the ports.

=================================  ====================  ===========
Ports                              Driver                Load (fF)
=================================  ====================  ===========
every input, clocks and resets     ``sg13g2_buf_4``      n/a
``chp_*``                          n/a                   20
every other output                 n/a                   10
=================================  ====================  ===========

The resets ``rst_n`` and ``presetn`` are released through synchronizers in the
block and are bounded to one core period, with no hold check. ``scan_en`` and
``scan_mode`` are held at 0 in mode ``func``.

8 Scan
======

The block has eight chains, stitched by location. Chains 0 to 6 shift on
``clk`` and chain 7 on ``pclk``, both at 40 ns in mode ``shift``. No chain
crosses between the two clocks, so the tester may drive them from separate
channels with no phase relation. The chain lengths of the routed netlist are
listed below, from the flow's target check of the placed design. The scan
shift check passed 128 bits through each of them in run r03.

=======  ======  =============
Chain    Clock   Flip-flops
=======  ======  =============
0        clk     1,073
1 to 5   clk     1,069 each
6        clk     1,064
7        pclk    133
=======  ======  =============

9 Bring-up
==========

After every core reset, the power-on reset included, the north port discards
words up to and including the first ``pe_last``, so the channel estimator
sends one word with ``pe_last`` before its first set ("kiruna-ceq equalizer:
ports and registers", section 5.1). ``chp_valid`` stays low until the first
tap swap and until the buffer delay plus 12 chips have been written since the
reset (section 4.1 of the same document).
