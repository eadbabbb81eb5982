===========================================
kiruna-ceq equalizer: release notes
===========================================

1 Release 2.3
=============

Release 2.3 is release 2.2 with the slot and swap rules mended: ``pe_ready``
stays low until a complete set is swapped in, so one set a slot at any phase
of the channel estimator is swapped in, and a slot marker too soon after a
slot start restarts the count, so the slot starts follow markers of any phase
from the second one on ("kiruna-ceq equalizer: specification", section 12).
Its function therefore differs from release 2.2's in those two rules, and is
release 1.3's cycle for cycle. The sample-to-chip latency, the chip interval
and the update time *U* are unchanged. Its RTL is ``rtl/v2`` with
``rtl/v21/10_stage_gates.patch``, laid out anew by release 2.1's flow at
release 2.0's outline, floorplan and pins, with root delays measured on its
own clock tree, and then changed on that routed database by release 2.2's
port-timing change (``make v21-gds``, ``make v22-gds``, run r32). Its
sign-off configuration is ``signoff/ceq_v23.toml``, with release 2.1's locked
limits and a frozen table against the routed database of release 2.1's flow.
``make handoff`` writes its bundle into ``build/handoff-2.3``, with the
abstract and timing models committed under ``views/2.3/``.

The figures of release 2.3 are listed below.

================================  ===============  =======================  =====
Figure                            Aim or limit     Measured                 Run
================================  ===============  =======================  =====
Power, workload, typical corner   at most 33.0 mW  31.50 mW (31.53 in 2.2)  r32
Setup slack, slow corner          at least 1.330   +1.350 ns                r32
Hold slack, fast corner           at least 0.039   +0.059 ns                r32
Cells added, removed, resized,    the change's     51, 0, 42, 192, 512      r32
moved; nets routed again          own count
Mean register arrival against     within 50 ps     +7 and +9 ps on          r32
release 2.0's, slow and fast                       ``clk``, +14 and -9 ps
                                                   on ``pclk``
Port registers' arrivals against  about 25 ps      -197 to +113 ps, 211     r32
release 2.0's, slow corner                         of 236 within 50 ps
Port models against release       within 50 ps     3,740 misses, up to      r32
2.0's                             and 10%          2,356 ps and 5,632%,
                                                   not met
Models against own sign-off       within 20 ps     within 6.2 ps            r32
Chip interval, latency            30, 1,970        30, 1,970 clocks         r32
Tap update                        at most 20,000   16,540 to 17,070 read    r32
================================  ===============  =======================  =====

The models differ from release 2.0's at 3,740 arcs and pin capacitances,
against 3,541 in release 2.2, and 211 of the 236 port registers arrive within
50 ps of release 2.0's counterpart at the slow corner, against 115 of 250.

2 Release 1.3
=============

Release 1.3 is release 1.2 with the same two rules mended, so its function
differs from release 1.2's in them and is release 2.3's cycle for cycle. Its
RTL stands in ``rtl/``, which now holds the status fixes of releases 1.1 and
1.2 as well. It is laid out anew by release 1.0's flow with release 1.0's
outline, floorplan and pins, since the change needs more gates than the
spare cells give, at a placement density of 0.58 and a routability aim of
0.80, which the new netlist needed for a global route with no edge over
(``make gds``, run r31). Its sign-off configuration is
``signoff/ceq_v13.toml`` with release 1.0's locked limits, and ``make
handoff-1.3`` writes its bundle into ``build/handoff-1.3``, with the abstract
and timing models committed under ``views/1.3/``.

The figures of release 1.3 are listed below.

================================  ===============  =======================  =====
Figure                            Aim or limit     Measured                 Run
================================  ===============  =======================  =====
Setup slack, slow corner          at least 0       +0.421 ns (+0.610 in     r31
                                                   1.0)
Hold slack, fast corner           at least 0       +0.044 ns (+0.067 in     r31
                                                   1.0)
Die                               release 1.0's    2,829,310 um2            r31
Starting utilization              56%              56.04%                   r31
Power, workload, typical corner                    50.92 mW (50.00 in 1.0)  r31
Synthesized cells                 at most 60,000   48,893 (48,805 in 1.2)   r31
Static IR drop, VDD and VSS       at most 3%       0.061%, 0.065%           r31
Chip interval, latency            30, 1,970        30, 1,970 clocks         r31
Tap update                        at most 20,000   16,540 to 17,070 read    r31
================================  ===============  =======================  =====

Release 1.3's abstract equals release 1.0's in outline, pins, supply straps
and obstructions, with antenna figures that differ on 210 pins. Its clock
tree is new, and its mean register arrivals lie 0.355 ns (``clk``) and 0.226
ns (``pclk``) later than release 1.0's at the slow corner, so the top
balances its clock pins again ("kiruna-ceq equalizer: integration notes",
section 18).

Releases 1.0 to 2.2 below are built and signed off at commit 109e92f, where
the RTL, configurations and make targets that their sections name stand.
Releases 1.3 and 2.3 replace them.

3 Release 2.2
=============

Release 2.2 is release 2.1 changed on its routed database for release 2.0's
port timing, and a drop-in for releases 2.0 and 2.1 at the modem top. Its
RTL, netlist logic, clock tree and abstract are release 2.1's. The change
moves each port cell and its edge diode to the place of release 2.0's port
cell, gives every port cell release 2.0's master, reconnects the clock pins
of port registers whose arrival lay far from release 2.0's, and repairs hold
in modes ``func`` and ``shift`` (``flow/v22/eco.tcl``, run r30). Its sign-off
configuration is ``signoff/ceq_v22.toml``, with release 2.1's locked limits
and testbench and a frozen table against release 2.1's routed DEF. ``make
v22-gds`` built its layout, and ``make handoff`` wrote its bundle into
``build/handoff-2.2``, with the abstract and timing models committed under
``views/2.2/`` ("kiruna-ceq equalizer: integration notes", section 16).

The figures of release 2.2 are listed below.

================================  ===============  =======================  =====
Figure                            Aim or limit     Measured                 Run
================================  ===============  =======================  =====
Power, workload, typical corner   at most 33.0 mW  31.53 mW (31.45 in 2.1)  r30
Setup slack, slow corner          at least 1.397   +1.417 ns                r30
Hold slack, fast corner           at least 0.056   +0.076 ns                r30
Cells added, removed, resized,    the change's     33, 0, 47, 194, 499      r30
moved; nets routed again          own count
Mean register arrival against     within 50 ps     -8 and -37 ps on         r30
release 2.0's, slow and fast                       ``clk``, +30 and 0 ps
                                                   on ``pclk``
Port registers' arrivals against  about 25 ps      -375 to +137 ps, 115     r30
release 2.0's, slow corner                         of 250 within 50 ps
Port models against release       within 50 ps     3,541 misses, up to      r30
2.0's                             and 10%          1,945 ps and 6,864%,
                                                   not met
Models against own sign-off       within 20 ps     within 10.3 ps           r30
Chip interval, latency            30, 1,970        30, 1,970 clocks         r30
Tap update                        at most 20,000   largest read 17,062      r30
================================  ===============  =======================  =====

The bundle's own timing models now agree with its sign-off within 20 ps at
every corner, which closes release 2.1's miss at ``pe_last`` (section 9.2).
The models still differ from release 2.0's at 3,541 arcs and pin
capacitances against 3,947 in release 2.1. The change was the third attempt
at that aim, and its first try, which moved every interface cell to release
2.0's places, cost 0.86 ns of setup and moved the mean ``pclk`` arrival by
325 ps, so the release moves the port cells alone (run r30).

4 Release 2.1
=============

Release 2.1 is release 2.0 with less power, and a drop-in for it at the modem
top: the same outline, pins, supply straps and obstructions, each clock's
mean register arrival within 50 ps of release 2.0's, and the same function
cycle for cycle at every port and macro pin. Its RTL is release 2.0's with one
patch (``rtl/v21/10_stage_gates.patch``), which puts a clock gate on each
pipeline stage of the MAC units and on the sequencer's slot stages, so that an
update's bubbles stop them. The clock tree is built again for power, 17
levels deep instead of 34, with a delay at each root that restores release
2.0's arrivals, and the spare flip-flops' clocks are tied low ("kiruna-ceq
equalizer: design specification", section 10). Its design file is
``designs/ceq_v21.json``, its locked testbench release 2.0's, and its
sign-off configuration ``signoff/ceq_v21.toml``. ``make v21-gds`` builds its
layout, and ``make handoff`` wrote its bundle into ``build/handoff-2.1``,
with the abstract and timing models committed under ``views/2.1/``. The top
replaces the netlist, the timing models, the parasitics and the abstract
("kiruna-ceq equalizer: integration notes", section 15).

The figures of release 2.1 are listed below.

================================  ===============  =======================  =====
Figure                            Aim or limit     Measured                 Run
================================  ===============  =======================  =====
Power, workload, typical corner   at most 33.0 mW  31.45 mW (37.57 in 2.0)  r26
Synthesized cells                 at most 40,000   35,818 (35,633 in 2.0)   r26
Setup slack, slow corner          at least 0       +1.417 ns                r26
Hold slack, fast corner           at least 0       +0.076 ns                r26
Die                               2,619,820 to     2,619,830 um2            r26
                                  2,619,840 um2
Mean register arrival against     within 50 ps     -10 and -38 ps on        r26
release 2.0's, slow and fast                       ``clk``, +21 and -3 ps
                                                   on ``pclk``
Port models against release       within 50 ps     up to 1,943 ps and       r26
2.0's                             and 10%          6,916%, not met
Chip interval, latency            30, 1,970        30, 1,970 clocks         r26
Tap update                        at most 20,000   largest read 17,069      r26
================================  ===============  =======================  =====

The power comes down in three steps, each judged by the sign-off's power
check on a routed layout (run r25): the tree built for power (-2.2 mW), the
stage gates (-3.7 mW) and the tied spare clocks (-0.2 mW). Gates on the
datapath banks took 1.6 mW more off but left the global route over its
capacity in five placements, and downsizing gave 0.05 mW for 0.8 ns of setup
slack, so neither was taken. Run r26 signed off the final layout with its
figures recorded, with the DRC deck's extra rules, and then with the release
bars, and run r27 compared the whole block with release 2.0's side by side
with no difference. The release run r28 signed off all five configurations
from a clean checkout with SIGNOFF PASS and nothing open, on the same
layout, and rebuilt the routed DEFs of releases 1.0 to 2.0 equal to run
r23's.

5 Release 2.0
=============

Release 2.0 is an area-recovered derivative of release 1.2 with the same
function cycle for cycle. It keeps release 1.2's ports, pin edges, clocks,
modes, port budgets, constraints, eight SRAMs and their address maps, and the
sequencer's schedule with two MAC units, so every tap update takes exactly as
many clocks as in release 1.2 and the sample-to-chip latency stays 1,970
clocks at buffer delay 64. Its RTL contains the status fixes of releases 1.1
and 1.2 as released.

Release 1.2 holds 48,805 synthesized cells, most of them in registers with an
enable that recirculate through a multiplexer. Release 2.0 replaces those
multiplexers by clock gates, one per work-array word and one per register
bank of at least eight bits, each behind the existing gate wrapper and opened
while its bank's asynchronous reset is asserted (review table, D2). It also
removes the port-b read terms of the work arrays that no schedule step reads,
registers the FIR lane products as two 17-bit sums, shares one adder and
scaler between the streams, and narrows the MAC accumulators to the 38 bits
that the arithmetic document's ranges need. The changes and their counts are
given in run r14. The block then holds 35,633 synthesized cells, 27% fewer,
and its outline at 56% starting utilization shrinks from 1,880.64 x 1,504.44
um to 1,809.60 x 1,447.74 um.

The outline and the pin positions change, so release 2.0 is a new abstract
for the top, not a drop-in for release 1.2 ("kiruna-ceq equalizer:
integration notes", section 14). Its RTL is ``rtl/v2``, frozen at commit
7b59a14, with its own design file (``designs/ceq_v2.json``), locked testbench
(``tb/v2/ceq_tb.sv``) and sign-off configuration (``signoff/ceq_v2.toml``).
``make v2-gds`` builds its layout, and ``make handoff`` writes its bundle into
``build/handoff-2.0``, with the abstract and timing models committed under
``views/2.0/``.

The figures of release 2.0 are listed below.

================================  ===============  ======================  =====
Figure                            Aim or limit     Measured                Run
================================  ===============  ======================  =====
Synthesized cells                 at most 40,000   35,633 (48,805 in 1.2)  r23
Power, workload, typical corner   at most 50.0 mW  37.57 mW (50.0 in 1.2)  r23
Setup slack, slow corner          at least 0       +1.196 ns               r23
Hold slack, fast corner           at least 0       +0.051 ns               r23
Die                               2,619,820 to     2,619,830 um2           r23
                                  2,619,840 um2
Starting utilization              56%              56.12%                  r23
Chip interval, latency            30, 1,970        30, 1,970 clocks        r23
Tap update                        at most 20,000   largest read 17,069     r23
Standard-cell area                                 855,646 um2             r23
Static IR drop, VDD and VSS       at most 3%       0.051%, 0.048%          r23
================================  ===============  ======================  =====

Release 2.0 was signed off with the release bars by the release run r23 of
the runs table, ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout, which rebuilt the layouts of all four releases byte for byte and
signed off each of them with nothing open and every figure within its
recorded row. Runs r17 and r21 had signed off the same layout before, and run
r17 recorded its figures and ran the DRC deck with its extra rules on it. Run
r19 compared the whole block with release 1.2's side by side, clock by
clock, and found no difference.

6 Release 1.2
=============

Release 1.2 is release 1.1 with one functional fix, made as a metal-only
change on release 1.1's routed database. In release 1.1 a top that released
``presetn`` before ``rst_n`` read STATUS, EVENTS and UPDATE_CLOCKS from a
transfer register never loaded since power-up, since the core's acknowledge
rose in reset without a load (review table, P4). In release 1.2 the
acknowledge can fall but not rise while the core is in reset, so these
registers read zero until the core's first transfer after its release. The
change uses a spare OAI21 and a spare inverter, adds, removes and moves no
cell, and reroutes 7 nets. The outline, the pins, the abstract, the cells and
their places, the fill and the clock trees are those of releases 1.0 and 1.1.

The RTL change is the patch ``eco/acknowledge.patch``, which ``make`` applies
after release 1.1's to a copy of the RTL. The patch also holds a bench run,
``core_held``, that configures and reads the block while the core is held in
reset. ``make eco-1.2`` runs the change (``eco/acknowledge_eco.tcl``) on
release 1.1's database, and ``make handoff-1.2`` writes release 1.2's bundle
(``make handoff-1.0`` and ``make handoff-1.1`` the earlier ones). Its
abstract and timing models are committed under ``views/1.2/``. Release 1.2 is
signed off by its own configuration, ``signoff/ceq_eco2.toml``, with the same
limits, release 1.2's RTL, a frozen table against release 1.1's routed DEF
and goals of its own (no cell added, removed or moved, at most 7 nets
rerouted, setup slack at least 0.590 ns and hold slack at least 0.047 ns).
Release 1.2 was signed off by run r12 of the runs table, ``make signoff
SIGNOFF_FLAGS=--release`` from a clean checkout of commit 37688cd, which gave
SIGNOFF PASS with nothing open for all three releases' configurations. Run
r11 recorded release 1.2's figures and ran the DRC deck with its extra rules
on the same layout.

The top should give ``clk`` at least three edges before it releases
``presetn``, so that a four-state simulation starts the status handshake from
known values. For the top, release 1.2 replaces the netlist, the timing
models, the parasitics, the DEF and the GDS, and keeps the abstract and the
constraints ("kiruna-ceq equalizer: integration notes", section 12).

7 Release 1.1
=============

Release 1.1 is release 1.0 with one functional fix, made as a metal-only
change on release 1.0's routed database. A core reset alone could tear the
status transfer, so that a read of STATUS, EVENTS or UPDATE_CLOCKS returned a
mix of old and new bits (review table, P1). In release 1.1 the core's request
synchronizer and acknowledge keep their state through a core reset, and the
status copy is not loaded while the core is in reset. The change uses a spare
tie-high cell, a spare inverter and a spare NOR2, adds, removes and moves no
cell, and reroutes 8 nets. The outline, the pins, the abstract, the cells and
their places, the fill and the clock trees are those of release 1.0.

The RTL change is the patch ``eco/status_reset.patch``, which ``make``
applies to a copy of the RTL, while ``rtl/`` stays at release 1.0 so that
``make`` rebuilds release 1.0's database. ``make eco`` runs the change
(``eco/status_eco.tcl``) on that database, and ``make handoff-1.1`` writes
release 1.1's bundle. Its abstract and timing models are committed under
``views/1.1/``, beside release 1.0's. Release 1.1 is signed off by its own
configuration, ``signoff/ceq_eco.toml``, with the same limits, the patched RTL,
a frozen table against release 1.0's routed DEF and goals of its own (no cell
added, removed or moved, at most 8 nets rerouted, setup slack at least
0.590 ns and hold slack at least 0.047 ns). Release 1.1 was signed off by
run r10 of the runs table, ``make signoff SIGNOFF_FLAGS=--release`` from a
clean checkout of commit 10701e0, which gave SIGNOFF PASS with nothing open
for both releases' configurations. Run r09 recorded release 1.1's figures and
ran the DRC deck with its extra rules on the same layout.

The interface specification also corrects P2: the tap store takes a shadow
word in any cycle up to and including c0 + 1, which the hardware of both
releases does. The testbench's model agrees, and a new bench run
(``shadow_start``) covers it.

For the top, release 1.1 replaces the netlist, the timing models, the
parasitics, the DEF and the GDS, and keeps the abstract and the constraints
("kiruna-ceq equalizer: integration notes", section 11).

8 Release 1.0
=============

Release 1.0 is the block ``ceq`` as signed off and handed to the modem top:
the chip-level LMMSE equalizer on IHP SG13G2 at 115.2 MHz, with 48,738
synthesized cells, 484 spare cells and eight SRAMs in a die of
1,880.64 x 1,504.44 um. The release was signed off by run r08 of the runs
table, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
commit ccef1eb, which gave SIGNOFF PASS with nothing open. Run r07, from
commit ec0a19e with the same layout, recorded the sign-off's figures and ran
the DRC deck with its extra rules.

9 Views
=======

``make handoff`` writes the views below from release 2.3's routed database
into ``build/handoff-2.3``, with a manifest of their checksums, the commit and
the run, and ``make handoff-1.3`` writes release 1.3's into
``build/handoff-1.3``. The abstract and the timing models are also committed,
under ``views/2.3/`` and ``views/1.3/``, and each release's sign-off proves
its own equal to the layout on every run. The views of the earlier releases
stay committed, under ``views/`` for release 1.0 and ``views/1.1/``,
``views/1.2/``, ``views/2.0/``, ``views/2.1/`` and ``views/2.2/`` for the
others, and ``views/2.0/arrivals/`` holds release 2.0's register clock
arrivals, which the drop-in checks of release 2.3 read.

=======================  ==================================================
View                     File
=======================  ==================================================
Routed database          ``db/ceq.odb`` (layout tool), ``def/ceq.def``
Layout                   ``gds/ceq.gds``, SRAM layouts merged
Netlist                  ``netlist/ceq.v``, with scan chains and diodes
Constraints              ``sdc/ceq_func.sdc``, ``sdc/ceq_shift.sdc``
Abstract                 ``lef/ceq.lef`` (``views/ceq.lef``)
Timing models            ``lib/ceq_slow.lib``, ``lib/ceq_typical.lib``,
                         ``lib/ceq_fast.lib`` (``views/``)
Parasitics               ``spef/ceq_slow.spef``, ``spef/ceq_typical.spef``,
                         ``spef/ceq_fast.spef``
=======================  ==================================================

How the top uses each view is given in "kiruna-ceq equalizer: integration
notes", section 10.

10 Changes since the first sign-off
===================================

The changes since run r05 are listed below.

* The outline is fixed at the die of RTL freeze and no longer derived from
  the netlist.
* 484 spare cells in 37 clusters stand in the three logic regions for
  metal-only changes.
* An antenna diode stands beside the first gate of every input.
* The backward-predictor macro moved 54 um east and placement aims at 60%
  density, so that global routing ends with no edge over the adjusted
  capacity (12 tracks over in r05).
* The testbench checks status reads at the specification's 24 ``pclk`` and
  kills two more mutants, and the review table lists every surviving mutant.
* The hand-off bundle stands alone, with parasitics and models extracted as
  the sign-off times each corner, and an abstract with antenna data.

11 Known limitations
====================

11.1 Release 2.3
----------------

The following are known and open in release 2.3.

* The port timing models miss their aim against release 2.0's at 3,740 arcs
  and pin capacitances at the three corners (up to 2,356 ps on
  ``scan_out[2]``, 966 ps on ``apb_paddr[5]`` and 689 ps on ``smp_a1_q[7]``
  at the slow corner), against 3,541 in release 2.2. The layout is new, and
  the change moves only the port cells and edge diodes, so the port
  registers, the logic behind the port cells and the scan chain ends keep the
  new layout's places, and 25 of the 236 port registers arrive more than 50
  ps from their release 2.0 counterpart at the slow corner. The top times its
  boundary paths again with release 2.3's models. The miss stands on the
  pending list.
* A set offered while a complete set waits for its slot boundary is held on
  ``pe_ready`` for up to a slot, 76,800 clocks with slots of 2,560 positions.
  A channel estimator that cannot hold a set that long loses it.
* The new layout's setup slack is +1.350 ns against release 2.2's +1.417
  ns, and its hold slack at the fast corner +0.059 ns against +0.076 ns.
* The limitations of release 2.2 below hold for release 2.3, except its
  release run and its port model figures, which are given above.

11.2 Release 1.3
----------------

The following are known and open in release 1.3.

* Its clock tree is new, and its mean register arrivals lie later than
  release 1.0's by 0.355 ns on ``clk`` and 0.226 ns on ``pclk`` at the slow
  corner (0.163 ns and 0.081 ns at the fast corner), so a top that balanced
  its clock pins to release 1.0's arrivals balances them again, and its
  timing models differ from release 1.0's. The outline, pins, supply straps
  and obstructions are release 1.0's.
* A set offered while a complete set waits for its slot boundary is held on
  ``pe_ready`` for up to a slot, as in release 2.3.
* Setup slack is +0.421 ns against release 1.0's +0.610 ns, and hold slack
  at the fast corner +0.044 ns against +0.067 ns, since the layout is new.
* The limitations of releases 1.0 to 1.2 below that name no release hold for
  release 1.3, with its own figures: 48,893 synthesized cells and +0.044 ns
  of hold slack at the fast corner. P1 and P4 are fixed in it.

11.3 Release 2.2
----------------

The following are known and open in release 2.2.

* The port timing models miss their aim against release 2.0's at 3,541 arcs
  and pin capacitances at the three corners (up to 1,945 ps on
  ``scan_out[3]``, 832 ps on ``apb_prdata[3]`` and 588 ps on ``smp_a1_q[7]``
  at the slow corner). The port registers, the logic behind the port cells
  and the scan chain ends keep release 2.1's places, since moving them broke
  the timing around them, and 135 of the 250 port registers arrive more than
  50 ps from their release 2.0 counterpart. The top times its boundary paths
  again with release 2.2's models. The miss stands on the pending list.
* Release 2.0's first ``clk`` tree cell, an inverter, is not put ahead of the
  delay chain (review finding M4), since with its second inverter it would
  move the mean ``clk`` arrival out of its window, so ``clk``'s pin
  capacitance stays 35% below release 2.0's at the fast corner.
* The ``pclk`` registers behind the response gate arrive up to 0.14 ns later
  than in release 2.0 at the slow corner, so not every ``pclk`` register is
  within 50 ps, and the ``pclk`` pin's period arcs differ by up to 0.79 ns.
* Release 2.2 was signed off with the release bars alone (run r30), and the
  release run of all six configurations from a clean checkout has not been
  made for it.
* The limitations of release 2.1 below hold for release 2.2, except the
  model timing at ``pe_last``, which release 2.2 closes.

11.4 Release 2.1
----------------

The following are known and open in release 2.1.

* The port timing models miss their aim: each port's arcs should lie within
  50 ps and its pin capacitance within 10% of release 2.0's, and 3,947 arcs
  and capacitances at the three corners do not (up to 1,943 ps on
  ``scan_out[3]`` and 1,010 ps on ``smp_odd`` at the slow corner). The layout
  is placed and routed anew and its tree rebuilt, so the port paths and each
  port register's clock arrival (-372 ps to +141 ps) change. The top times its
  boundary paths again with release 2.1's models. The miss stands on the
  pending list. Release 2.2 brings the models closer to release 2.0's, but
  does not meet the aim either (section 9.1).
* Timed by its own models, release 2.1's bundle gives port setup slack 33.9
  ps (slow) and 30.3 ps (typical) below the sign-off's, on the ``pe_last``
  input, against the hand-off check's tolerance of 20 ps. The models are
  pessimistic there (run r26). The placer left the input's port buffer 1,145
  um from its pin, so the port's wire counts into the pin capacitance of the
  model. A trial change on the routed database that moves the port cells
  and their edge diodes to release 2.0's places agrees within 16.1 ps and
  leaves the clock arrivals, setup and hold as they are (run r29). Release
  2.1 keeps its layout, and the miss stands on the pending list. Release
  2.2 takes the change and is the fix: its models agree with its own
  sign-off within 20 ps at every corner (run r30).
* The root delays were set on the final layout. A change that moves the
  placement moves the tree's latency by up to 0.3 ns, and the delays must be
  set again.
* ``pclk``'s registers spread over 0.52 ns at the slow corner (0.07 ns in
  release 2.0), since its single buffers were taken out.
* Four units are not proved equal to release 2.0's by the equivalence
  checker: the MAC unit and the solver (not equal where a stage holds a value
  that nothing reads) and both work arrays (undecided). The whole block was
  compared with release 2.0's and no difference was found (run r27).
* Three mutant survivors of the sign-off's draw are argued equivalent at the
  ports: W2 and W4, as in release 2.0, and W17, the slot gate's step terms
  stuck at 1, which only clocks the slot as release 2.0 does.
* The sign-off's rtl check proves all but 318 of 23,842 compare points, which
  rest on 20,000 random cycles, all FIR lane product bits.
* Gates on the datapath banks would save 1.6 mW more and are not taken (run
  r25), and the macros' 8.73 mW stay as the schedule fixes them.
* The limitations of release 2.0 below on W13, W15, W16, the drc check,
  extraction, the timing models, LVS, power and antennas across the block's
  edge hold for release 2.1 as well.

11.5 Release 2.0
----------------

The following are known and open in release 2.0.

* Three mutant survivors of the sign-off's draw are argued equivalent at the
  ports: the reciprocal's ``done`` one clock late (review table, W2), the
  synchronized pending flag stuck at 1 (W4) and the operand-stage slot
  register without reset (W8). No better test is proposed, since none can see
  them at the ports.
* Logic that nothing reads (W12): the port-b read terms that no schedule step
  uses were removed (run r14), with a proof that each pruned work array
  returns the same data as the full one whenever a lane reads port b
  (``make prove-read-b``). No mutant of the sign-off's draw on release 2.0
  survives as logic that nothing reads, and no other search for such logic
  was made.
* A core reset asserted within the setup time of the ``clk`` edge of a
  status load can leave the status copy partly loaded (W13), as in release
  1.2, whose status crossing release 2.0's is proved equal to. No test covers
  it, and the block comparison keeps reset edges 200 ps from clock edges.
* Seven units are not proved equal to release 1.2's unit by unit (W14). The
  whole block was compared with release 1.2's side by side, at every output
  port and macro pin in every clock, and no difference was found in 16 seeds
  of 1,000,000 clocks with 773 tap updates (run r19). The comparison is of
  the RTL, and leaves out scan mode, reset edges near clock edges and clock
  drift.
* Seven units are proved equal only when an edge at the release of a clear is
  not counted (W15). Every clear is released by a synchronizer, and the
  sign-off times recovery and removal.
* The engine's mantissa clock gates keep their reset term (finding D2), but
  with it removed every test still passes (W16). The reset of the 40
  mantissa and exponent flip-flops is observed by no test, since every pivot
  loads them before its scaling reads them (run r20).
* The sign-off's rtl check proves all but 383 of 23,818 compare points, which
  rest on 20,000 random cycles. All of them are FIR lane product bits.
* Hold slack at the fast corner is 0.051 ns, at a scan input into a work-array
  word in mode ``func``.
* The drc check leaves out the density rules and the SRAMs' insides, and a
  release run leaves out the extra rules, which run r17 ran on the same GDS.
  The kit's stricter antenna deck was not run.
* With ``clk`` stopped while ``presetn`` is released, a gate-level four-state
  simulation shows unknown status reads, as in release 1.2.
* The limitations below on extraction, the timing models, LVS, power and
  antennas across the block's edge hold for release 2.0 as well.

11.6 Releases 1.0 to 1.2
-----------------------

The following are known and open in releases 1.0, 1.1 and 1.2, except where
a release is named.

* Release 1.0 only: a core reset alone can tear a status read (review table,
  P1). Release 1.1 fixes it.
* Release 1.1 only: with ``presetn`` released while ``rst_n`` is held, STATUS,
  EVENTS and UPDATE_CLOCKS read values never loaded, unknown after power-up
  or scan data after a scan session, until the first transfer after the
  core's release (review table, P4). Release 1.2 fixes it.
* All releases: a core reset asserted within the setup time of the ``clk``
  edge of a status load can leave the status copy partly loaded (review
  table, W13). From release 1.2 the APB side takes it only if the acknowledge
  still rises at that edge. No test covers it.
* Releases 1.1 and 1.2: with ``clk`` stopped while ``presetn`` is released, a
  gate-level four-state simulation shows unknown status reads, which the
  hardware does not (interface specification, section 7.3).

* The block has 48,738 synthesized cells against the estimate of about
  30,000, most of the excess in the tap-update engine.
* Port b of both engine work arrays reads ten words that no schedule step
  uses, about 480 cells that nothing reads (review table, W12). The RTL is
  frozen and keeps them.
* Twelve mutant survivors are argued equivalent at the ports or listed as
  logic that nothing reads (review table, W1 to W12). The arguments for W4,
  W5 and W9 rest on the handshake and schedule timing and on simulation, not
  on a proof.
* The sign-off's rtl check proves all but about 524 of 24,556 compare points;
  those, in the FIR lanes' product registers, rest on random simulation.
* The kit has one set of extraction rules, so the slow and fast corners scale
  its capacitance by 1.12 and 0.88 rather than using separate rule sets.
* Hold slack at the fast corner is 0.067 ns.
* The timing models leave out register-to-register paths, the crossings
  between ``clk`` and ``pclk``, mode ``shift``, hold on the resets and the
  derates. No SDF is delivered.
* The sign-off's LVS treats the SRAMs as black boxes, and power leaves out
  glitches. Dynamic IR drop and crosstalk were not analysed.
* A top-level wire's antenna ratio across the block's edge is seen by
  neither level's check, which the diodes at the inputs only mitigate.
