===========================================
kiruna-ceq equalizer: integration notes
===========================================

1 Design
========

The block ``ceq`` is the chip-level LMMSE equalizer of the two-stream HSPA
handset modem, hardened as one flat level on IHP SG13G2 with eight SRAM macros.
It runs on ``clk`` at 115.2 MHz and on ``pclk`` at 38.4 MHz, asynchronous to
each other. The modem top places it as a hard macro and keeps its outline and
pin placement as delivered. What is seen at the ports is specified in
"kiruna-ceq equalizer: ports and registers".

Layout figures below are those of the layout of run r07 of the runs table,
read from its hand-off views. Timing, power and IR-drop figures are from the
sign-off of run r07. Clock arrivals and port transitions were measured on the
hand-off views of run r07 in a fresh timing session, as sections 4.1 and 5.2
describe. The figures of sections 2 to 13 are those of releases 1.0 to 1.2,
and section 14 gives release 2.0, which the top takes as a new abstract.
Sections 15 to 18 give releases 2.1, 2.2, 2.3 and 1.3, the last two of which
are the releases offered now. The make targets that sections 2 to 16 name are
those of commit 109e92f, where releases 1.0 to 2.2 are built; release 1.3's
bundle is written by ``make handoff-1.3`` and release 2.3's by ``make
handoff``, with the files of section 10.1.

2 Outline and pins
==================

2.1 Outline
-----------

The outline is a rectangle on whole rows of 3.78 um and sites of 0.48 um, 1.2501
times as wide as it is high. Its boxes are listed below, from the abstract and
the routed DEF of run r07.

=====  ===================  ============  ================
Box    Size (um)            Rows x sites  Lower-left (um)
=====  ===================  ============  ================
Die    1,880.64 x 1,504.44  398 x 3,918   (0, 0)
Core   1,824.00 x 1,459.08  386 x 3,800   (28.32, 22.68)
=====  ===================  ============  ================

The die area is 2,829,310 um2. The margin between core and die holds the
supply ring. Edges and positions below are those of the block placed in R0.

2.2 Signal pins
---------------

Every signal pin is a rectangle 0.20 um wide and 0.72 um deep on the die edge.
Pins on the west and east edges are on Metal3 at a pitch of at least 0.84 um,
and pins on the north and south edges are on Metal2 at a pitch of at least
0.96 um. The groups are listed below, with the span of the pin centres along
their edge from the die's lower-left corner. Each pin's box is in the abstract.

=====  ===================================  =====  ======  =======================
Edge   Ports                                Pins   Layer   Span (um)
=====  ===================================  =====  ======  =======================
West   ``smp_*``                            35     Metal3  y 214.62 to 313.74
North  ``pe_*``                             35     Metal2  x 445.92 to 504.48
East   ``chp_*``                            41     Metal3  y 214.62 to 248.22
South  ``clk``, ``pclk``, ``rst_n``,        22     Metal2  x 852.96 to 1,280.16
       ``presetn``, ``scan_*``
South  ``apb_*``                            77     Metal2  x 1,281.12 to 1,354.08
=====  ===================================  =====  ======  =======================

The clock and reset pins stand together at the west end of the south group, at
the centres given below.

===========  ===========
Port         x (um)
===========  ===========
``pclk``     852.96
``presetn``  853.92
``rst_n``    854.88
``clk``      861.60
===========  ===========

The scan pins are spread between x = 855.84 um and 1,280.16 um.

3 Supply
========

3.1 Supply pins
---------------

The supply pins ``VDD`` and ``VSS`` are the TopMetal1 shapes of the block's
grid, 26 for each net, all vertical. They are listed below from the abstract of
run r07.

=======  =====================================  ==========  ========================
Net      Shapes                                 Width (um)  Extent (um)
=======  =====================================  ==========  ========================
``VSS``  24 straps, centres x = 41.92 to        2.2         y 6.18 to 1,498.26
         1,780.72 at a pitch of 75.6
``VDD``  24 straps, centres x = 79.72 to        2.2         y 6.18 to 1,498.26
         1,818.52 at a pitch of 75.6
``VDD``  ring sides, x = 11.82 and 1,863.82     5.0         y 6.18 to 1,498.26
         (left edges)
``VSS``  ring sides, x = 18.82 and 1,856.82     5.0         y 13.18 to 1,491.26
         (left edges)
=======  =====================================  ==========  ========================

The 48 straps alternate between the nets on a pitch of 37.8 um, from x = 41.92
um to 1,818.52 um. The ring's horizontal sides and the grid's horizontal straps
are on Metal5, inside the abstract's obstruction.

The top must join every strap and ring side from TopMetal2 through TopVia2. The
block's IR drop in section 3.3 assumes that all 26 shapes of each net are held
at the supply, so a strap left unconnected raises the drop inside the block.

3.2 Routing over the block
--------------------------

The abstract obstructs Metal1 to Metal5 over the whole die, has no obstruction
on TopMetal1 or TopMetal2, and leaves the gaps between the TopMetal1 supply
shapes open. In the GDS of run r07 every TopMetal1 shape lies inside the
abstract's supply pins, and there is no TopVia2 or TopMetal2 shape.

Over the block the top may therefore route vertical TopMetal1 wires in the
35.6 um gaps between the straps, clear of the straps by the TopMetal1 spacing
rule. Nothing horizontal may be routed on TopMetal1 over the block, since it
would cross a strap. TopMetal2 is free over the whole block, apart from the
TopVia2 cuts that the top itself places onto the straps.

3.3 IR drop and power
---------------------

The specification allows a static IR drop of at most 3% of the supply on each
rail. In the modem the drop of the top's grid and the drop of the block's grid
add, so the two levels share that limit. The block's own drop is given below,
from the sign-off of run r07, with every TopMetal1 supply shape held at the
ideal supply, at 1.20 V and the power of the workload.

=======  ==========  =========  ====================================
Rail     Drop (mV)   Drop (%)   Place
=======  ==========  =========  ====================================
``VDD``  0.702       0.059      clock buffer at (721.9, 290.6) um
``VSS``  0.730       0.061      clock buffer at (383.8, 559.1) um
=======  ==========  =========  ====================================

The top's own static drop, measured at the block's TopMetal1 supply pins, must
therefore stay below 2.93% (35.1 mV at 1.20 V) on each rail. The workload's
power is 50.0 mW at the typical corner (sign-off of run r07), an average supply
current of 41.7 mA. This power comes from a simulation without cell delays, so
glitch power is left out.

4 Clocks
========

4.1 Insertion delay and skew
----------------------------

The top delivers ``clk`` and ``pclk`` at their south pins. Every flip-flop,
clock gate and SRAM of a domain is reached through the block's own tree from
its pin. The arrivals at the clock pins are listed below in ns, counted from
the edge at the block's pin. They were measured on the routed database of run
r07 with the hand-off SPEF of each corner and the functional constraints, whose
driver on the clock ports is ``sg13g2_buf_4``, without derate, by the
project's clock report (``check-clocks``) at the slow and fast corners and in
a timing session of the same views at the typical corner. The register means
equal the reference arrivals of the sign-off of run r07.

=======  =====  ===========  =====  =====  =====  =====  =====
Corner   Clock  Sinks        Count  Min    Mean   Max    Skew
=======  =====  ===========  =====  =====  =====  =====  =====
slow     clk    registers    7,482  2.088  2.176  2.330  0.241
slow     clk    SRAMs        8      1.878  1.982  2.163  0.285
slow     clk    all          7,490  1.878  2.176  2.330  0.451
slow     pclk   registers    133    0.533  0.542  0.555  0.023
typical  clk    registers    7,482  1.314  1.370  1.445  0.131
typical  clk    SRAMs        8      1.172  1.244  1.355  0.183
typical  clk    all          7,490  1.172  1.370  1.445  0.273
typical  pclk   registers    133    0.345  0.352  0.360  0.015
fast     clk    registers    7,482  0.891  0.924  0.955  0.064
fast     clk    SRAMs        8      0.791  0.839  0.906  0.116
fast     clk    all          7,490  0.791  0.924  0.955  0.164
fast     pclk   registers    133    0.244  0.249  0.253  0.009
=======  =====  ===========  =====  =====  =====  =====  =====

The rows "all" add the SRAMs to the registers. The 40 spare flip-flops are
left out, and their arrivals lie within the range of their clock's registers.
The SRAM clock pins are reached on average 0.19 ns (slow) to 0.09 ns (fast)
before the registers.

The timing models are written without the input driver, and their arrivals
from a sharp edge at the pin are 0.059 ns (slow), 0.035 ns (typical) and
0.021 ns (fast) earlier than those above. Each model carries the arrivals as
clock-tree-path arcs on ``clk`` and ``pclk``, tabulated against the transition
at the pin. At the slow corner, with no transition, they run from 1.819 ns to
2.270 ns on ``clk``.

4.2 What the top balances
-------------------------

The skew between the block's own sinks is closed by the block's sign-off, and
the top balances only the clock pins. The port budgets of section 5 count from
the mean arrival at the block's registers, so the top's registers that talk to
the block must be clocked at that mean arrival. The top's tree therefore
reaches the block's ``clk`` pin earlier than those registers by the block's
mean register insertion delay, 2.176 ns at the slow corner, 1.370 ns at the
typical and 0.924 ns at the fast, and the ``pclk`` pin earlier by 0.542 ns,
0.352 ns and 0.249 ns. The block's delay need not scale across corners as the
top's tree does, so the balance is confirmed at every corner by the top's own
timing with the models, whose arcs include the insertion delay. OpenROAD's
clock tree synthesis takes the insertion delay of a macro sink from its
model unless run with ``-no_insertion_delay``.

The two clocks are asynchronous and need no balance between them. In mode
``shift`` both run at 40 ns, and since no chain crosses between the clocks
they need no phase relation either.

5 Port timing
=============

5.1 Budgets
-----------

Every port is registered beside its pin, except the APB inputs, which are
decoded without a register into ``apb_prdata`` and ``apb_pslverr``. The
budgets below are the time left outside the block, counted from the mean clock
arrival at the block's registers ("kiruna-ceq equalizer: design
specification", section 8). Every minimum delay outside the block is 0 ns.

=========================  ======  ======================  ============================
Ports                      Clock   Mode ``func`` (ns)      Mode ``shift`` (ns)
=========================  ======  ======================  ============================
``smp_*``                  clk     input 3.5               10 each way, at 40 ns
``pe_*``                   clk     input and output 3.9    10 each way, at 40 ns
``chp_*``                  clk     output 4.7              10 each way, at 40 ns
``apb_*``                  pclk    input and output 13.0   10 each way, at 40 ns
``scan_*``, chains 0 to 6  clk     4.34 each way           10 each way, at 40 ns
``scan_*``, chain 7        pclk    13.02 each way          10 each way, at 40 ns
``rst_n``, ``presetn``             at most 8.68 inside,    at most 8.68 inside, no hold
                                   no hold
=========================  ======  ======================  ============================

In mode ``func`` the scan ports carry no data and are timed at half the period
of their chain's clock, so that no endpoint is left open. The resets are
released through synchronizers, so their path from the pin is bounded to one
core period without clock latency, and has no hold check.

The bundle's constraints name the mean arrival by a flip-flop whose clock
arrival lies at the mean at all three corners:
``u_solver.u_array_p.words[0][7]$_DFFE_PP_/CLK`` for ``clk``, within 2.0 ps,
and ``u_apb_regs.events[11]$_DFFE_PP0P_/CLK`` for ``pclk``, within 0.3 ps. These
are block-level names, to which the top adds the block's instance path.

5.2 Electrical assumptions
--------------------------

The budgets were signed off with the drivers and loads below. The pin
capacitances are those of the slow timing model, and the transitions at the
pins were measured at the slow corner on the hand-off views of run r07 with
these drivers and loads.

=========================  ================  =========  ====================  ===============
Ports                      Driver            Load (fF)  Pin capacitance (fF)  Transition (ns)
=========================  ================  =========  ====================  ===============
``clk``, ``pclk``          ``sg13g2_buf_4``  n/a        25.5                  0.063
``rst_n``, ``presetn``     ``sg13g2_buf_4``  n/a        6.8 and 7.2           0.038
other inputs               ``sg13g2_buf_4``  n/a        6.2 to 148            0.037 to 0.247
``chp_*``                  n/a               20         n/a                   0.176 to 0.310
other outputs              n/a               10         n/a                   0.099 to 0.535
=========================  ================  =========  ====================  ===============

The largest input capacitances are on ``smp_*`` (up to 148 fF) and
``scan_en`` (68 fF). Every input enters a buffer beside its pin, except
``scan_mode``, which drives the two multiplexers that bypass the reset
synchronizers, and every output leaves from an output buffer. A weaker driver
or a larger load than the table gives is timed by the top with the models,
whose arcs depend on the transition and load at the pin. The models limit
every output to 0.3 pF.

6 Resets and bring-up
=====================

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer in their own domain, so the top may drive them from any
source without relation to the clocks ("kiruna-ceq equalizer: ports and
registers", section 6). Each domain can be reset alone. At power-on the top
brings the block up as follows.

1. Hold ``scan_en`` and ``scan_mode`` at 0, run both clocks, and assert
   ``rst_n`` and ``presetn``. Give ``clk`` at least three edges before
   ``presetn`` is released, so that a four-state simulation of the top starts
   the status handshake from known values. While the APB side is in reset,
   and for one more ``pclk`` cycle after its synchronized release,
   ``apb_pready`` is low, so an APB access waits.
2. Release both resets, in either order. The core then fetches the
   configuration within 8 ``pclk`` cycles plus 8 ``clk`` cycles of the later
   synchronized release, opens the west port and raises ``pe_ready``. The top
   may release ``presetn`` first and configure the block while ``rst_n`` is
   held. STATUS, EVENTS and UPDATE_CLOCKS then read zero until the core has
   been released and has made its first transfer (release 1.2; release 1.1
   reads unknown values there, section 12).
3. Write BUF_DELAY, DEC_DELAY and SCALE where their reset values (64, 11 and 8)
   do not serve. A write is in force in the core within 16 ``pclk`` cycles plus
   16 ``clk`` cycles of its access.
4. Send one north-port word with ``pe_last``, or a whole set, before the first
   set. After every core reset the north port discards words up to and
   including the first ``pe_last``. From releases 1.3 and 2.3 on, a set sent
   before the samples flow is held until the first slot boundary, and
   ``pe_ready`` stays low until then.
5. ``chp_valid`` rises once the first tap set has been swapped in and the
   buffer delay plus 12 chips have been written since the reset. Until then
   the chip ports are zero.

The SRAMs are not cleared by reset and need no initialization.

7 Scan
======

The block has eight chains, stitched by location after a first global
placement. In mode ``shift`` ``scan_en`` and ``scan_mode`` are high and both
clocks run at 40 ns (25 MHz). ``scan_mode`` passes both reset ports straight to
the flip-flops, so they are held inactive while the chains shift, and
``scan_en`` makes every clock gate transparent. No chain crosses between the
clocks, so no chain needs a lockup latch and the tester may drive the two
clocks from separate channels. The chains are listed below from the flow's
stitch of run r07.

=====  ======  ===============  ================  ===========
Chain  Clock   Input            Output            Flip-flops
=====  ======  ===============  ================  ===========
0      clk     ``scan_in[0]``   ``scan_out[0]``   1,073
1      clk     ``scan_in[1]``   ``scan_out[1]``   1,069
2      clk     ``scan_in[2]``   ``scan_out[2]``   1,069
3      clk     ``scan_in[3]``   ``scan_out[3]``   1,069
4      clk     ``scan_in[4]``   ``scan_out[4]``   1,069
5      clk     ``scan_in[5]``   ``scan_out[5]``   1,069
6      clk     ``scan_in[6]``   ``scan_out[6]``   1,064
7      pclk    ``scan_in[7]``   ``scan_out[7]``   133
=====  ======  ===============  ================  ===========

The chains hold all 7,615 functional flip-flops, none inverting. The 40 spare
flip-flops of section 8 are on no chain until an ECO puts one to use. The
project's scan shift simulation passed 128 random bits through every chain of
the hand-off netlist of run r07. In mode ``shift`` the sign-off of run r07
gives a setup slack of 4.915 ns at the slow corner and a hold slack of
0.067 ns at the fast corner.

8 Spare cells
=============

Spare cells for later metal-only changes stand in clusters over the three logic
regions, with their inputs tied through the cluster's own tie cells and their
outputs open. The mix of a cluster and its reasons are given in "kiruna-ceq
equalizer: design specification", section 7.1. The count and area by region are
listed below from the flow's placement log of run r07. Each box spans the middle
80% of the region's registers, in die coordinates.

==================================  ========  =====  ==========  ===========  ==================================
Region                              Clusters  Cells  Area (um2)  Flip-flops   Box (um)
==================================  ========  =====  ==========  ===========  ==================================
Solver band                         21        273    3,657.8     21 on clk    (427.8, 625.2) to (1,660.7, 1,303.9)
Chip buffer, FIR lanes, tap store   13        169    2,264.4     13 on clk    (255.0, 113.1) to (1,526.1, 458.1)
Register file and crossings         3         42     713.1       3 on pclk,   (928.8, 46.8) to (1,121.9, 171.2)
                                                                 3 on clk
Total                               37        484    6,635.3     40
==================================  ========  =====  ==========  ===========  ==================================

The 484 spare cells are 0.99% of the 48,738 cells of the frozen netlist. The
185 tie cells that hold their inputs are not counted among them. The spare
flip-flops are clocked from the register trees, with the scan enable tied low
and the reset tied high.

9 Antenna protection at the inputs
==================================

Neither the block's antenna check nor the top's sees a top-level wire that ends
on a gate inside the block, so every input carries an antenna diode
(``sg13g2_antennanp``) beside each gate that its port net reaches, clocks and
resets included. The layout of run r07 holds 128 diodes on the 126 inputs. The
first gate is an input buffer, the root buffer of the clock tree, two buffers
of the scan-enable tree (``scan_en``) or the two reset bypass multiplexers
(``scan_mode``). The project's check of the final database of run r07 found a
diode on every input's net within 7.74 um of each of its 128 gates, and the
flow's antenna check after detailed routing found no violation.

The abstract carries the antenna data of every signal pin: the gate area of the
first gate (0.11 to 1.93 um2), the diffusion area (2.02 um2 for one diode and
4.03 um2 for two, and 0.71 um2 for the driver of each output) and the partial
metal areas of the block's wire from the pin to that gate. The top must still
run its own antenna check on every wire that reaches a block pin, with these
areas, and repair any violation on its own side of the edge.

10 Hand-off views
=================

10.1 Bundle
-----------

``make handoff-1.0`` writes release 1.0's views from the routed database,
after the layout, and does not rerun any stage of the layout (``make
handoff`` writes the newest release's, section 14). The files of run r07 are
listed below with their sizes. The manifest beside them gives the checksum of each.

====================================  ==========  ====================================================
File                                  Size        Content
====================================  ==========  ====================================================
``db/ceq.odb``                        118.6 MB    routed database of the flow's layout tool, which
                                                  OpenROAD cannot read
``def/ceq.def``                       69.2 MB     routed layout for every other tool
``gds/ceq.gds``                       76.6 MB     layout with the SRAM layouts merged
``lef/ceq.lef``                       129 kB      abstract: pins with antenna data, supply pins,
                                                  obstructions
``lib/ceq_slow.lib``                  699 kB      timing model at 1.08 V, 125 C
``lib/ceq_typical.lib``               708 kB      timing model at 1.20 V, 25 C
``lib/ceq_fast.lib``                  717 kB      timing model at 1.32 V, -40 C (SRAMs at -55 C)
``netlist/ceq.v``                     8.1 MB      final netlist with scan chains, without fill cells
``spef/ceq_slow.spef`` and others     61.9 MB     parasitics, one file of this size per corner
``sdc/ceq_func.sdc``                  7.1 kB      constraints of mode ``func``
``sdc/ceq_shift.sdc``                 5.0 kB      constraints of mode ``shift``
====================================  ==========  ====================================================

The abstract and the three timing models are also kept in the repository under
``views/``, and every sign-off proves them equal to the layout.

The SPEF of each corner is extracted by OpenROAD's OpenRCX with the kit's
pattern rules, with the wire capacitance scaled by 1.12 at the slow corner, 1.0
at the typical and 0.88 at the fast, and the resistance nominal, as the
sign-off times each corner. The constraint files stand alone. They source no
other file, and their port budgets refer to the flip-flops named in section 5.1.

10.2 Use in the top's flow
--------------------------

The view that serves each step of the top's flow is listed below.

=======================  ==============================================================
Step                     Views
=======================  ==============================================================
Floorplan                abstract (outline, pin boxes, supply pins), this document
Power grid               abstract supply pins on TopMetal1, joined from TopMetal2
Placement                abstract: the block is a fixed macro, and Metal1 to Metal5
                         are closed over it
Clock tree               timing models, whose clock-tree-path arcs give the insertion
                         delay
Routing                  abstract: pins, obstructions and antenna data
Timing                   timing model of each corner with the top's constraints in
                         mode ``func``, and the netlist with the SPEF of the corner
                         and the bundle's constraints for mode ``shift`` and for
                         flat timing
DRC and LVS merge        GDS in place of the abstract, and the netlist as the block's
                         LVS source
Equivalence              netlist against the block's RTL, with ``scan_en`` and
                         ``scan_mode`` at 0 and ``scan_out`` left out
Simulation               RTL of the block, or the netlist with the kit's cell models
                         and no delays
Metal-only ECO           routed database or DEF, with the spare cells of section 8
=======================  ==============================================================

No SDF is delivered, so the netlist is not simulated with delays.

10.3 Timing models
------------------

Each model is written in a session of its own with one corner loaded, from the
functional constraints without their ``set_driving_cell`` lines, so that no
input driver is counted into its arcs. A model holds the paths that start or
end at a port, the setup and hold arcs of the inputs, the clock-to-output arcs
and the clock-tree-path arcs. It leaves out the following, which the top
times from the netlist, the SPEF and the bundle's constraints where it needs
them.

* Paths from register to register inside the block, which the block's
  sign-off closes.
* The bounded crossings between ``clk`` and ``pclk`` inside the block.
* Mode ``shift``, since ``scan_en`` and ``scan_mode`` have no arcs.
* Hold on ``rst_n`` and ``presetn``, which have setup arcs alone.
* Derates, since the top applies its own 5% OCV to the models' nominal arcs.

``make handoff-1.0-check`` times the bundle in a fresh timer session at every
corner and compares it with the sign-off. The netlist with the SPEF and the
bundle's constraints is held to the sign-off's worst slack. Each model, placed
alone in a top of the same ports, is held to the sign-off's worst path that
starts or ends at a port. Every comparison passed within 20 ps on the views of
run r07, as listed below in ns.

=======  =======  ======  ===========  ==========  ==========  ==========
Corner   View     Mode    Setup        Sign-off    Hold        Sign-off
=======  =======  ======  ===========  ==========  ==========  ==========
slow     netlist  func    0.6098       0.6098      0.1902      0.1902
slow     netlist  shift   4.9147       4.9147      0.1902      0.1902
slow     model    func    1.6654       1.6635      0.3304      0.3309
typical  netlist  func    2.7688       2.7706      0.1261      0.1261
typical  netlist  shift   6.3837       6.3837      0.1261      0.1261
typical  model    func    2.7669       2.7706      0.1799      0.1806
fast     netlist  func    3.2947       3.2968      0.0672      0.0672
fast     netlist  shift   7.2133       7.2133      0.0672      0.0672
fast     model    func    3.2926       3.2968      0.0743      0.0753
=======  =======  ======  ===========  ==========  ==========  ==========

The block's worst hold slack is 0.067 ns, at the fast corner, on the path from
``u_solver.shadow_valid`` into the scan data pin of ``u_schedule.shadow_slot``.

11 Release 1.1
==============

11.1 Change
-----------

Release 1.1 corrects the status transfer from the core to the APB side, which
a core reset alone could tear in release 1.0 (review table, P1). The core's
request synchronizer and acknowledge now keep their state through a core
reset, and the status copy is not loaded while the core is in reset ("kiruna-ceq
equalizer: ports and registers", section 7.3). Nothing else of the function
changes, and the ports, registers and reset values are those of release 1.0.

The change is metal-only on release 1.0's routed database. The reset pins of
the three registers move to a spare tie-high cell, and a spare inverter and a
spare NOR2 of the register file's nearest cluster add the core reset to the
load condition of the copy. No cell is added, removed, resized or moved, and
8 nets are rerouted, with wires on Metal2 to Metal5 and via landings on
Metal1. The spares put to use are listed
below.

=============================  =================  ==================================================
Spare                          Cell               Use
=============================  =================  ==================================================
``spare_apb_00_tie_high_4``    ``sg13g2_tiehi``   holds the reset pins of the request synchronizer's
                                                  two stages and of the acknowledge high
``spare_apb_00_0_inv_1``       ``sg13g2_inv_1``   inverts the core reset
``spare_apb_00_5_nor2_1``      ``sg13g2_nor2_1``  acknowledge low and core out of reset, into the
                                                  load condition
=============================  =================  ==================================================

11.2 What the top takes again
-----------------------------

The outline, the pins, their order and the abstract are those of release 1.0,
and so are the cells, their places and the fill, which give every layer below
Metal1. The clock trees are unchanged. The top replaces
the views listed below and keeps the rest.

=======================  ===================================================================
View                     Change
=======================  ===================================================================
Abstract                 none; ``views/1.1/ceq.lef`` equals ``views/ceq.lef``
Netlist                  three reset pins tied, two spare gates joined; for LVS and
                         equivalence against the patched RTL
Timing models            ``views/1.1/``; port arcs within 1 ps of release 1.0's
Parasitics               extracted again; 8 nets differ
GDS and DEF              wires, vias and via landings of the 8 nets, Metal1 to Metal5
Constraints              none
=======================  ===================================================================

``make eco`` builds release 1.1 from release 1.0's database, and ``make
handoff-1.1`` writes its bundle into ``build/handoff-1.1``, with the same files
as section 10.1. The bundle's timing comparison passed its 9 comparisons in
run r10, within 4.2 ps of the sign-off, with the figures of section 10.3
except in mode ``shift``. There the worst setup path now runs from ``rst_n``
through the new load condition into the status copy, and its slack at the
slow corner is 4.808 ns (4.915 ns in release 1.0). Release 1.1 is signed off by its own configuration, which holds
its layout to release 1.0's for the base layers, the pins and the clock trees.

12 Release 1.2
==============

12.1 Change
-----------

Release 1.2 corrects the status registers' values while the core is held in
reset. In release 1.1 the core's acknowledge followed the APB side's request
even in reset, so a top that released ``presetn`` first and read STATUS,
EVENTS or UPDATE_CLOCKS before releasing ``rst_n`` got a transfer register
never loaded since power-up, or scan data after a scan session (review table,
P4). In release 1.2 the acknowledge can fall but not rise while the core is in
reset, so the APB side waits and reads zero until the core's first transfer
after its release ("kiruna-ceq equalizer: ports and registers", section 7.3).
Nothing else of the function changes.

The change is metal-only on release 1.1's routed database. A spare OAI21 and
the last spare inverter of the cluster ``spare_apb_00`` put the core reset and
the acknowledge's own state into the acknowledge's D input. No cell is added,
removed, resized or moved, and 7 nets are rerouted. The spares put to use are
listed below.

=============================  ==================  ==================================================
Spare                          Cell                Use
=============================  ==================  ==================================================
``spare_apb_00_10_o21ai_1``    ``sg13g2_o21ai_1``  core out of reset or acknowledge high, and the
                                                   request seen, inverted
``spare_apb_00_1_inv_1``       ``sg13g2_inv_1``    into the acknowledge's D input
=============================  ==================  ==================================================

12.2 Resets and clocks
----------------------

The resets may still be released in either order (section 6). The top
should run ``clk`` while the core is in reset, with at least three edges
before ``presetn`` is released. The block works without them, but a
four-state simulation of the top then shows unknown status reads, and with no
edge at all these stay unknown until the next APB reset.

12.3 What the top takes again
-----------------------------

The outline, the pins, their order, the abstract, the cells, their places,
the fill and the clock trees are those of releases 1.0 and 1.1. The top
replaces the views listed below and keeps the rest.

=======================  ===================================================================
View                     Change
=======================  ===================================================================
Abstract                 none; ``views/1.2/ceq.lef`` equals ``views/ceq.lef``
Netlist                  two spare gates joined into the acknowledge's D input; for LVS
                         and equivalence against release 1.2's RTL
Timing models            ``views/1.2/``; port arcs within 1.5 ps of release 1.1's, except
                         ``rst_n``'s, which move by up to 4.7 ps (slow corner)
Parasitics               extracted again; 7 nets differ
GDS and DEF              wires, vias and via landings of the 7 nets, Metal1 to Metal5
Constraints              none
=======================  ===================================================================

``make eco-1.2`` builds release 1.2 from release 1.1's database, and ``make
handoff-1.2`` writes its bundle into ``build/handoff-1.2``, with the same files as
section 10.1. ``make handoff-1.0`` and ``make handoff-1.1`` write the earlier
releases' bundles. The bundle's timing comparison (``make
handoff-1.2-check``) passed its 9 comparisons against the sign-off of run r11
and again in run r12, within -4.2 to +2.0 ps of the sign-off. In mode
``shift`` the worst setup path still runs from ``rst_n`` through release
1.1's load condition into the status copy, and its slack at the slow corner
is 4.722 ns (4.808 ns in release 1.1), since the core reset's net now also
reaches the OAI21. The new path from the core reset through the OAI21 to the
acknowledge has 6.088 ns of setup slack in mode ``func`` and 6.479 ns in mode
``shift`` at the slow corner. Release 1.2 is signed off by its own
configuration, which holds its layout to release 1.1's for the base layers,
the pins and the clock trees.

13 Not checked
==============

The following were not checked at the block level. They rest with the top or
remain open.

* The antenna ratio of a top-level wire together with the block's wire across
  the edge, which neither level's check sees as one net.
* Mode ``shift`` in the timing models, which have no arcs for it.
* Glitch power, since the activity comes from a simulation without delays.
* Dynamic IR drop, and the static drop of the top and the block together.
* Timing simulation with delays, since no SDF is delivered.
* Crosstalk, at either level.

14 Release 2.0
==============

14.1 Change
-----------

Release 2.0 is the area-recovered derivative of release 1.2 ("kiruna-ceq
equalizer: design specification", section 9). It keeps release 1.2's function
cycle for cycle, with the same ports, clocks, modes and SRAMs, in 35,633
synthesized cells instead of 48,805 and on a smaller outline. The outline and
the pin positions change, so release 2.0 is not a drop-in replacement for
release 1.2. The top takes it as a new abstract, places it and routes to
it again (review table, D7). The top then keeps release 2.0's own outline and
pin placement as delivered, as section 1 says of release 1.x.

The layout figures of this section are read from the routed DEF of sign-off
run r17, which is the same file byte for byte as that of run r16, and release
1.2's from the routed DEF of release run r12.

14.2 Outline
------------

Both outlines lie on whole rows of 3.78 um and sites of 0.48 um, with the
die's lower-left corner at the origin. Their boxes are listed below.

=====  =======  ===================  ============  ===============  ==========
Box    Release  Size (um)            Rows x sites  Lower-left (um)  Area (um2)
=====  =======  ===================  ============  ===============  ==========
Die    1.2      1,880.64 x 1,504.44  398 x 3,918   (0, 0)           2,829,310
Die    2.0      1,809.60 x 1,447.74  383 x 3,770   (0, 0)           2,619,830
Core   1.2      1,824.00 x 1,459.08  386 x 3,800   (28.32, 22.68)   2,661,362
Core   2.0      1,752.96 x 1,402.38  371 x 3,652   (28.32, 22.68)   2,458,316
=====  =======  ===================  ============  ===============  ==========

The margin between core and die is unchanged at 59 sites (28.32 um) on the
west and east sides and 6 rows (22.68 um) on the south and north sides, and
it holds the supply ring. Release 2.0 is 148 sites (71.04 um) narrower and 15
rows (56.70 um) lower, and its die is 7.4% smaller, at 1.2499:1. With the
lower-left corner kept in place, the east edge of the block moves 71.04 um
west and the north edge 56.70 um south. Edges and positions below are those
of the block placed in R0.

14.3 Signal pins
----------------

Every signal pin is still a rectangle 0.20 um wide and 0.72 um deep on the die
edge, on the same edge and layer as in release 1.2: Metal3 on the west and
east edges, at a pitch of at least 0.84 um, and Metal2 on the north and south
edges, at a pitch of at least 0.96 um. Only ``smp_odd`` keeps its position. The groups move as
follows.

* West, ``smp_*``: the pins stay on the stretch of edge at the read channel's
  west mouth, but every bit has a new place. The pin placer picks each pin's
  place inside the stretch, so they follow no bit order in either release.
* North, ``pe_*``: the edge moves south, and each ``pe_data`` bit keeps its x.
  ``pe_valid``, ``pe_ready`` and ``pe_last`` move east to stand beside
  ``pe_data``, so the 35 pins are side by side at the pitch.
* East, ``chp_*``: the edge moves west, and the 41 pins move from the south
  end to the north end of the stretch between the read and tap channels. They
  are side by side at the pitch in both releases, in the same order, which
  now runs from north to south.
* South, clocks and resets: the four pins stay together at the west end of
  the south group, side by side at the pitch. ``clk`` now stands first.
* South, ``scan_*``: the 18 pins are spread by the pin placer between the
  clock pins and the APB pins, and have new places.
* South, ``apb_*``: the 77 pins keep their order and pitch and move 71.04 um
  west with the east edge.

Within ``pe_data`` and the APB buses the bits stand in the order of their
names as text, as in release 1.2 (``pe_data[0]``, ``pe_data[10]`` to
``pe_data[19]``, ``pe_data[1]``, ``pe_data[20]`` and so on), so neither bus
can be taken as a bundle in bit order.

The position of every pin in both releases is given below. The tables are
generated by ``scripts/pin_table.py`` from the two routed DEFs, and ``make
pin-table`` writes them again.

.. include:: pins_v2.rst

14.4 Supply and routing over the block
--------------------------------------

The grid is built by the same script as in release 1.x, with the same widths,
pitches and offsets from the core's edges, so the straps that remain stand at
the same x as in release 1.2. The supply pins are the TopMetal1 shapes of the
grid, all vertical, 25 for ``VDD`` and 26 for ``VSS``. They are listed below
in die coordinates.

=======  =====================================  ==========  ========================
Net      Shapes                                 Width (um)  Extent (um)
=======  =====================================  ==========  ========================
``VSS``  24 straps, centres x = 41.92 to        2.2         y 6.18 to 1,441.56
         1,780.72 at a pitch of 75.6
``VDD``  23 straps, centres x = 79.72 to        2.2         y 6.18 to 1,441.56
         1,742.92 at a pitch of 75.6
``VDD``  ring sides, x = 11.82 and 1,792.78     5.0         y 6.18 to 1,441.56
         (left edges)
``VSS``  ring sides, x = 18.82 and 1,785.78     5.0         y 13.18 to 1,434.56
         (left edges)
=======  =====================================  ==========  ========================

The 47 straps alternate between the nets on a pitch of 37.8 um, from x =
41.92 um to 1,780.72 um, with ``VSS`` at both ends. ``VDD`` has one strap
fewer than in release 1.2, because the next place, x = 1,818.52 um, lies
beyond the core's east edge at 1,781.28 um. The ring keeps its distances from
every die edge: the outer edge of the ``VDD`` ring lies 11.82 um inside the
west and east edges and 6.18 um inside the south and north edges, and the
``VSS`` ring lies 7.0 um further in. The ring's horizontal sides and the
grid's horizontal straps are on Metal5, inside the abstract's obstruction.
The top joins every strap and ring side from TopMetal2 through TopVia2, as in
section 3.1.

Release 2.0's abstract (``views/2.0/ceq.lef``) obstructs Metal1 to Metal5
over the whole die, (0, 0) to (1,809.60, 1,447.74) um, and has no obstruction
on TopMetal1 or TopMetal2. In the GDS of
the same layout every TopMetal1 shape lies inside the supply pins, and there
is no TopVia2 or TopMetal2 shape. TopMetal2 is therefore left free over the
whole block, apart from the TopVia2 cuts that the top places onto the straps.

On TopMetal1 the top may route vertical wires in the 35.6 um gaps between the
straps and in the 17.0 um gap between the west ring and the first strap,
clear of the shapes by the TopMetal1 spacing rule. The gap at the east end,
between the last ``VSS`` strap and the ``VSS`` ring, is only 3.96 um (x =
1,781.82 to 1,785.78 um), which holds no TopMetal1 wire of minimum width with
its spacing on both sides. In release 1.2 that gap was 37.2 um. Nothing
horizontal may be routed on TopMetal1 over the block.

14.5 What is unchanged
----------------------

The ports, their names, directions and widths, and their edges are those of
release 1.2. So are the clocks (``clk`` at 8.68 ns and ``pclk`` at 26.04 ns in
mode ``func``, both at 40 ns in mode ``shift``), the modes, the port budgets of
section 5.1 and the constraints, ``constraints/ceq_func.sdc`` and
``constraints/ceq_shift.sdc``, which release 2.0 is signed off with unchanged.
The reset, bring-up and scan rules of sections 6 and 7 also hold. The budgets
still count from the mean clock arrival at the block's registers, and the
bundle's constraints name their own reference flip-flops, chosen on release
2.0's clock trees as section 5.1 describes.

14.6 Clock arrivals
-------------------

Release 2.0's clock trees are deeper than release 1.x's, because most register
banks now sit behind clock gates, so the top balances its clock pins against
new insertion delays. The arrivals below were measured on the routed database
of run r17 with the bundle's SPEF of each corner, by the project's clock
report (``check-clocks``, run by ``make v2-release-checks``), in the same way
as section 4.1. The typical corner was not measured. Its arrivals are carried
by the typical timing model.

=======  =====  ===========  =====  =====  =====  =====  =====
Corner   Clock  Sinks        Count  Min    Mean   Max    Skew
=======  =====  ===========  =====  =====  =====  =====  =====
slow     clk    registers    7,236  2.901  3.041  3.183  0.281
slow     clk    SRAMs        8      2.706  2.832  3.039  0.333
slow     clk    all          7,244  2.706  3.041  3.183  0.477
slow     pclk   registers    133    1.125  1.157  1.195  0.069
fast     clk    registers    7,236  1.189  1.264  1.311  0.122
fast     clk    SRAMs        8      1.088  1.164  1.267  0.179
fast     clk    all          7,244  1.088  1.263  1.311  0.223
fast     pclk   registers    133    0.481  0.508  0.533  0.053
=======  =====  ===========  =====  =====  =====  =====  =====

The top's tree therefore reaches the block's ``clk`` pin earlier than the
registers that talk to the block by 3.041 ns at the slow corner and 1.264 ns
at the fast, against 2.176 ns and 0.924 ns in release 1.2, and the ``pclk``
pin by 1.157 ns and 0.508 ns. As in section 4.2, the balance is confirmed at
every corner by the top's timing with the models.

14.7 What the top redoes
------------------------

The top replaces every view of the block and redoes the steps listed below.

=======================  ===================================================================
Step                     Work
=======================  ===================================================================
Floorplan                place the block at its new outline from release 2.0's abstract
Power grid               join the 25 ``VDD`` and 26 ``VSS`` shapes from TopMetal2 at their
                         new positions and extents
Routing                  route to every pin at its new position (section 14.3), and run
                         the antenna check with the new abstract's antenna data
Clock tree               balance the ``clk`` and ``pclk`` pins again with the insertion
                         delay of release 2.0's timing models (section 14.6)
Timing                   time the top with release 2.0's Liberty at each corner, and with
                         its netlist, SPEF and constraints for mode ``shift`` and for
                         flat timing
DRC and LVS merge        release 2.0's GDS and netlist
Equivalence              netlist against release 2.0's RTL (``rtl/v2``)
=======================  ===================================================================

The abstract and the three timing models of release 2.0 are kept under
``views/2.0/``. ``make handoff`` writes release 2.0's bundle, with the files
of section 10.1, and ``make handoff-1.2`` writes release 1.2's. What section
13 leaves unchecked at the block level is left to the top in release 2.0 as
well.

15 Release 2.1
==============

15.1 Change
-----------

Release 2.1 is release 2.0 with less power ("kiruna-ceq equalizer: design
specification", section 10). It is handed to the top as a drop-in for release
2.0: the outline, every signal pin's name, direction, layer, shape and
position, the supply pins and straps, and the obstructions are those of
release 2.0's abstract, and the function is that of release 2.0 cycle for
cycle at every port. The top replaces the netlist, the timing models, the
parasitics and the abstract, whose antenna figures differ, and keeps its
floorplan, power grid connection, routing to the block and clock balance.

The figures of this section are read from the routed design of sign-off run
r26 and its bundle, and release 2.0's from ``views/2.0`` and run r23.

15.2 What changes for the top
-----------------------------

The views to replace and the work that each asks are listed below.

=======================  ===================================================================
View                     Work at the top
=======================  ===================================================================
Abstract                 none but the antenna check of the routes into the block, with the
                         new antenna figures (section 15.3)
Timing models            time the top with release 2.1's Liberty at each corner; the arcs
                         of the ports differ (section 15.5)
Netlist, SPEF            flat timing and mode ``shift``, as for release 2.0
GDS                      DRC and LVS merge
Equivalence              netlist against release 2.1's RTL, release 2.0's with the patches
                         of ``rtl/v21``
=======================  ===================================================================

Release 2.1's own checks compare its bundle with ``views/2.0`` (``make
v21-dropin-checks``): ``check-abstract`` found the outline, the 210 signal
pins, the 2 supply pins with their 51 straps and the 5 obstructions equal.

15.3 Antenna figures
--------------------

The pins are routed anew inside the block, so the antenna figures that the
abstract gives for the block's side of each pin change. Of the 2,151 figures
of release 2.1's abstract, 2,024 on 206 pins differ from release 2.0's 1,982,
and ``build/checks-v21/dropin/antenna.tsv`` lists each of them with both
values. The top runs its antenna check again with the new abstract. The
figures are the block's wires and the gate area behind each pin, and every
input keeps its antenna diodes beside the gates that its port net reaches.

15.4 Clock arrivals
-------------------

The clock tree is built again for power, 17 levels deep instead of 34, and a
delay at the root of each tree restores release 2.0's mean register arrival,
so the top's clock balance of section 14.6 stands. The arrivals below were
measured on the routed database of run r26 with the bundle's SPEF of each
corner by the project's clock report (``check-clocks``).

=======  =====  ===========  =====  =====  =====  =====  =====
Corner   Clock  Sinks        Count  Min    Mean   Max    Skew
=======  =====  ===========  =====  =====  =====  =====  =====
slow     clk    registers    7,244  2.895  3.031  3.143  0.247
slow     clk    SRAMs        8      2.625  2.753  2.972  0.347
slow     pclk   registers    133    0.756  1.178  1.272  0.516
fast     clk    registers    7,244  1.142  1.226  1.269  0.128
fast     clk    SRAMs        8      1.027  1.114  1.204  0.177
fast     pclk   registers    133    0.323  0.505  0.549  0.226
=======  =====  ===========  =====  =====  =====  =====  =====

The mean register arrivals lie within 50 ps of release 2.0's, as
``check-arrivals`` holds: ``clk`` 10 ps and 38 ps earlier at the slow and fast
corners, ``pclk`` 21 ps later and 3 ps earlier. The ``pclk`` registers spread
further than in release 2.0 (0.52 ns at the slow corner, against 0.07 ns),
since single buffers of its tree were taken out. The individual registers'
arrivals move against release 2.0's by -372 ps to +141 ps at the slow corner,
72% of them by at most 50 ps.

15.5 Port timing models
-----------------------

Each port's arcs in release 2.1's timing models should lie within 50 ps, and
its pin capacitance within 10%, of release 2.0's. They do not. The layout is
placed and routed anew, so the input and output buffers, the wires to the
port registers and those registers' own clock arrivals all differ, and
``check-models`` reports 3,947 arcs and capacitances outside the limits at the
three corners. The largest differences by interface are listed below.

=================================  ===============  ===============  =================
Ports                              Arc, slow (ps)   Arc, fast (ps)   Pin capacitance
=================================  ===============  ===============  =================
``smp_*``                          1,010            516              up to 242%
``pe_*``                           881              370              up to 1,721%
``chp_*``                          729              302              up to 2,586%
``apb_*``                          690              288              up to 1,131%
``clk``, ``pclk``, resets          919              291              up to 48%
``scan_*``                         1,943            733              up to 6,916%
=================================  ===============  ===============  =================

The port budgets of section 5 are met by release 2.1's own sign-off, as by
release 2.0's, so the block's side of every port path keeps its budget. What
changes is the model that the top times its own side with, so the top times
its boundary paths again with release 2.1's models at every corner. Timed
against the block's own sign-off, the models are 34 ps (slow) and 30 ps
(typical) pessimistic on the setup of the ``pe_last`` input, and agree within
6.1 ps elsewhere (run r26). The input's port buffer stands 1,145 um from its
pin, so the model's pin capacitance of ``pe_last`` holds the port's wire
(0.1742 pF, against 0.0135 pF in release 2.0). Both are known limitations of
release 2.1, listed on the pending list and in the release notes.

15.6 Power
----------

The power check of the sign-off gives the groups below on the locked
workload at the typical corner.

=============  =================  =================
Group          Release 2.0 (mW)   Release 2.1 (mW)
=============  =================  =================
Clock network  7.57               5.29
Sequential     15.50              12.13
Combinational  5.77               5.30
Macros         8.73               8.73
Total          37.57              31.45
=============  =================  =================

The workload sends four sets a thousand chips apart, so the tap-update engine
runs for 54% of its clocks. In a slot of 2,560 chips, one update of about
17,060 clocks in 76,800 runs the engine for about 22% of them, and the
engine's share of the power falls with it in both releases.

16 Release 2.2
==============

16.1 Change
-----------

Release 2.2 is release 2.1 changed on its routed database, so that the top
that has integrated release 2.0 or 2.1 gets port timing closer to release
2.0's. Its RTL, netlist logic, clock tree, power and abstract are release
2.1's, and the function is release 2.1's, and so release 2.0's, cycle for
cycle. The change moves release 2.1's port cells and their edge diodes to the
places of release 2.0's port cells, gives every port cell release 2.0's master
(19 of them delay cells, the three of the scan ports staying), sets the clock
connection of port registers whose arrival lay far from release 2.0's, and
repairs hold in both modes. The port registers, the logic between them and the
ports and the scan chain ends keep release 2.1's places. Release 2.2 is a
drop-in for releases 2.0 and 2.1: the outline, every signal pin's name,
direction, layer, shape and position, the supply pins and straps, and the
obstructions are release 2.0's.

The figures of this section are read from the routed design of run r30 and
its bundle, release 2.1's from run r26 and release 2.0's from ``views/2.0``
and run r23.

16.2 What changes for the top
-----------------------------

The top replaces the netlist, the timing models, the parasitics and the
abstract, whose antenna figures differ, as for release 2.1 (section 15.2),
and keeps its floorplan, power grid connection, routing to the block and
clock balance. The equivalence reference is release 2.1's RTL.

16.3 Antenna figures
--------------------

Of the 2,055 antenna figures of release 2.2's abstract, those of 179 pins
differ from release 2.0's (206 pins in release 2.1), since the port cells
stand at release 2.0's places but the wires behind them are routed anew.
``build/checks-v22/dropin/antenna.tsv`` lists each with both values. Every
input keeps an antenna diode within 10 um of each gate that its port net
reaches.

16.4 Clock arrivals
-------------------

Release 2.2 keeps release 2.1's tree and its root delays. The arrivals
below were measured on the routed database of run r30 with the bundle's SPEF
of each corner by the project's clock report (``check-clocks``).

=======  =====  ===========  =====  =====  =====  =====  =====
Corner   Clock  Sinks        Count  Min    Mean   Max    Skew
=======  =====  ===========  =====  =====  =====  =====  =====
slow     clk    registers    7,244  2.925  3.033  3.146  0.221
slow     clk    SRAMs        8      2.630  2.754  2.973  0.342
slow     pclk   registers    133    0.754  1.187  1.272  0.518
fast     clk    registers    7,244  1.151  1.227  1.283  0.131
fast     clk    SRAMs        8      1.028  1.114  1.204  0.176
fast     pclk   registers    133    0.322  0.508  0.549  0.228
=======  =====  ===========  =====  =====  =====  =====  =====

The mean register arrivals lie within 50 ps of release 2.0's, as
``check-arrivals`` holds: ``clk`` 8 ps and 37 ps earlier at the slow and fast
corners, ``pclk`` 30 ps later and equal. Each of the 250 port registers was
compared with its release 2.0 counterpart (``check-register-arrivals``): at
the slow corner they lie -375 ps to +137 ps from it, 115 of them within 50
ps, and at the fast corner -162 ps to +44 ps, 186 within 50 ps.

16.5 Port timing models
-----------------------

The specification's port budgets of section 5 are the contract that the top
closes its side of each boundary path against. Release 2.2 meets them, as
releases 2.0 and 2.1 do, with setup slack of at least 1.417 ns and hold
slack of at least 0.075 ns over both modes and all corners of its own
sign-off. The timing models serve a top that closed its boundary on release
2.0's own models with less margin than the budgets leave.

Each port's arcs and pin capacitance in release 2.2's timing models were
compared with ``views/2.0`` (``check-models``). 3,541 arcs and capacitances
at the three corners lie outside 50 ps and 10% (3,947 in release 2.1). The
misses and largest differences by interface are listed below, the arcs at
the slow corner.

=================================  ======  ================  =================
Ports                              Misses  Largest arc (ps)  Pin capacitance
=================================  ======  ================  =================
``smp_*``                          486     +588              up to 42%
``pe_*``                           571     -574              up to 60%
``chp_*``                          695     +532              up to 68%
``apb_*``                          1,306   +832              up to 92%
``clk``, ``pclk``, resets          57      +792              down to -35%
``scan_*``                         426     +1,945            up to 6,864%
=================================  ======  ================  =================

Each port cell stands at release 2.0's place with release 2.0's master, so
the pin capacitances come within 42% to 92% instead of up to 2,586%, and
``pe_last`` has 0.0138 pF (0.0135 pF in release 2.0, 0.1742 pF in release
2.1). The arcs still differ, since the port registers, the logic behind the
port cells and the scan chains keep release 2.1's places, and not every port
register's clock arrival could be brought to release 2.0's (section 16.4).
The scan ports' arcs, timed at the 25 MHz shift clock, follow the chain ends
of release 2.1. The top times its boundary paths again with release 2.2's
models, as with release 2.1's. Timed against the block's own sign-off,
release 2.2's models agree within 10.3 ps at every corner, so release 2.1's
34 ps at ``pe_last`` is closed.

16.6 Power
----------

The power check of the sign-off gives the groups below on the locked
workload at the typical corner.

=============  =================  =================  =================
Group          Release 2.0 (mW)   Release 2.1 (mW)   Release 2.2 (mW)
=============  =================  =================  =================
Clock network  7.57               5.29               5.34
Sequential     15.50              12.13              12.13
Combinational  5.77               5.30               5.33
Macros         8.73               8.73               8.73
Total          37.57              31.45              31.53
=============  =================  =================  =================

The delay cells at the ports, on the port registers' clock pins and on the
hold paths add 0.08 mW to release 2.1's total.

17 Release 2.3
==============

17.1 Change
-----------

Release 2.3 mends two rules of the schedule ("kiruna-ceq equalizer:
specification", section 12). ``pe_ready`` stays low from a set's last word
until the set is swapped in, and rises in the cycle after the swap, so a set
that the channel estimator offers while another waits for its slot boundary
is held for up to a slot. A slot marker less than 1,024 positions after a slot
start restarts the slot count, so that markers every 2,560 chips start every
slot from the second marker on, whatever their phase. The sample-to-chip
latency, the chip interval and the update time are unchanged, and the
function is release 1.3's cycle for cycle.

The layout is new: release 2.1's flow on the mended RTL, with release 2.0's
outline, floorplan, power grid and pins, root delays measured on its own
clock tree, and then release 2.2's port-timing change, which puts the port
cells and their edge diodes at release 2.0's places with release 2.0's
masters and aims each port register's clock arrival at release 2.0's. Release
2.3 is a drop-in for releases 2.0, 2.1 and 2.2 in outline, pins, supply pins,
straps and obstructions. The figures of this section are read from the
routed design of run r32 and its bundle.

17.2 What changes for the top
-----------------------------

The top replaces the netlist, the timing models, the parasitics and the
abstract, whose antenna figures differ on 180 pins from release 2.0's, and
keeps its floorplan, power grid connection, routing to the block and clock
balance. The channel estimator must hold a set on ``pe_ready`` while the
block waits for a slot boundary, and the modem may mark slots with
``smp_slot`` at any phase. The equivalence reference is release 2.3's RTL.

17.3 Clock arrivals
-------------------

The arrivals below were measured on the routed database of run r32 with the
bundle's SPEF of each corner by the project's clock report
(``check-clocks``).

=======  =====  ===========  =====  =====  =====  =====  =====
Corner   Clock  Sinks        Count  Min    Mean   Max    Skew
=======  =====  ===========  =====  =====  =====  =====  =====
slow     clk    registers    7,256  2.900  3.048  3.209  0.309
slow     clk    SRAMs        8      2.660  2.733  2.944  0.283
slow     pclk   registers    133    0.950  1.171  1.216  0.266
fast     clk    registers    7,256  1.167  1.273  1.325  0.158
fast     clk    SRAMs        8      1.099  1.139  1.243  0.144
fast     pclk   registers    133    0.404  0.499  0.521  0.117
=======  =====  ===========  =====  =====  =====  =====  =====

The mean register arrivals lie within 50 ps of release 2.0's, as
``check-arrivals`` holds: ``clk`` 7 ps and 9 ps later at the slow and fast
corners, ``pclk`` 14 ps later and 9 ps earlier. Of the 236 port registers,
211 lie within 50 ps of their release 2.0 counterpart at the slow corner
(-197 ps to +113 ps) and 227 at the fast corner (-86 ps to +69 ps).

17.4 Port timing models
-----------------------

Release 2.3 meets the specification's port budgets of section 5 in its own
sign-off (run r32). Its timing models differ from ``views/2.0`` by more than
50 ps or 10% at 3,740 arcs and capacitances at the three corners, against
3,541 in release 2.2. The misses and largest differences by interface are
listed below, the arcs at the slow corner.

=================================  ======  ================  =================
Ports                              Misses  Largest arc (ps)  Pin capacitance
=================================  ======  ================  =================
``smp_*``                          523     +689              up to 32%
``pe_*``                           606     -611              up to 71%
``chp_*``                          671     -377              up to 57%
``apb_*``                          1,453   +966              up to 113%
``clk``, ``pclk``, resets          80      -1,327            down to -50%
``scan_*``                         407     +2,356            up to 5,632%
=================================  ======  ================  =================

``pe_last`` has 0.0166 pF (0.0135 pF in release 2.0). The top times its
boundary paths again with release 2.3's models. Timed against the block's
own sign-off, release 2.3's models agree within 6.2 ps at every corner
(``make handoff-2.3-check``).

17.5 Power
----------

The power check of the sign-off gives the groups below on the workload at
the typical corner (run r32).

=============  =================  =================
Group          Release 2.2 (mW)   Release 2.3 (mW)
=============  =================  =================
Clock network  5.34               5.18
Sequential     12.13              12.16
Combinational  5.33               5.43
Macros         8.73               8.73
Total          31.53              31.50
=============  =================  =================

18 Release 1.3
==============

18.1 Change
-----------

Release 1.3 mends the same two rules as release 2.3 (section 17.1) in release
1.x's RTL, which now holds the status fixes of releases 1.1 and 1.2, so its
function is release 2.3's cycle for cycle. The layout is new: release 1.0's
flow, floorplan, power grid and pins, with a placement density of 0.58 and a
routability aim of 0.80. The figures of this section are read from the
routed design of run r31 and its bundle.

18.2 What changes for the top
-----------------------------

The outline, every signal pin's name, direction, layer, shape and position,
the supply pins and straps, and the obstructions are release 1.0's, so the
top keeps its floorplan, power grid connection and routing to the block. The
antenna figures of 210 pins differ. The top replaces the netlist, the timing
models, the parasitics, the DEF and the GDS, and times its boundary paths
again. The clock tree is new and reaches the registers later than release
1.0's, so the top balances its ``clk`` and ``pclk`` pins again to the mean
arrivals below (section 4.2). The channel estimator and the slot markers are
used as in section 17.2.

18.3 Clock arrivals
-------------------

The arrivals below were measured on the routed database of run r31 with the
bundle's SPEF of each corner by the project's clock report
(``check-clocks``).

=======  =====  ===========  =====  =====  =====  =====  =====
Corner   Clock  Sinks        Count  Min    Mean   Max    Skew
=======  =====  ===========  =====  =====  =====  =====  =====
slow     clk    registers    7,494  2.416  2.531  2.651  0.235
slow     clk    SRAMs        8      2.217  2.306  2.483  0.265
slow     pclk   registers    133    0.745  0.768  0.787  0.042
fast     clk    registers    7,494  1.014  1.087  1.128  0.114
fast     clk    SRAMs        8      0.931  0.989  1.065  0.134
fast     pclk   registers    133    0.318  0.330  0.338  0.020
=======  =====  ===========  =====  =====  =====  =====  =====

Against release 1.0's (section 4.1) the means are 0.355 ns and 0.163 ns later
on ``clk`` at the slow and fast corners, and 0.226 ns and 0.081 ns on
``pclk``. The tree is 24 to 32 cells deep on ``clk`` (20 to 28 in release
1.0). Timed against the block's own sign-off, release 1.3's models agree
within 17.1 ps at every corner (``make handoff-1.3-check``).
