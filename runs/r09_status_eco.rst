============================================================
r09: release 1.1, the status crossing change
============================================================

1 Cause
=======

Release 1.0 was read once more for faults at resets and mode changes, and a
core reset alone was found to tear the status transfer (review table, P1). The
status handshake test (``make test-status-release``) shows it on release 1.0's
RTL. Of 1,268 cases, 48 fail, all with a core reset while the request rises or
while the acknowledge is seen, and the review's worked case fails exactly as
described:

.. code-block:: text

   PHASE core/request     cases  126 failures   26
   PHASE core/acknowledge cases  126 failures   21
   PHASE core/p1          cases    1 failures    1
   SUMMARY cases 1268 failures 48 worst 156.24 ns from release to new capture ...
   FIRST FAILURE (a) transfer register changed between acknowledge and capture at
     625.960 ns (52.08 ns after the case's reference edge) in case 0 core/p1

2 Fix
=====

The first patch reset the core's request synchronizer and acknowledge to busy,
as the configuration side does. The same test failed on it in the other
phases. A core reset in the idle phase forces the acknowledge high while the
APB side has just raised a request, so the APB side takes the forced
acknowledge as its answer, and the core loads the copy for that request after
its release, as the APB side captures:

.. code-block:: text

   PHASE core/return      cases  126 failures   17
   PHASE core/idle        cases  126 failures   35
   SUMMARY cases 1268 failures 52 worst 220.50 ns from release to new capture ...
   FIRST FAILURE (b) APB side captured 84ca5f8d71473, which the core never held at
     641224.680 ns (104.16 ns after the case's reference edge) in case 397 core/return

A reset to either value breaks one phase, so the patch now in
``eco/status_reset.patch`` takes the reset off the core's request synchronizer
and acknowledge, and holds the copy's load while the core is in reset. The
test passes on it:

.. code-block:: text

   SUMMARY cases 1268 failures 0 worst 216.75 ns from release to new capture ...
     (0 assertion misses, 21318 reads checked)

3 Change on the layout
======================

``eco/status_eco.tcl`` runs in the layout tool on release 1.0's routed
database (sha256 of its DEF 951387cc...) and saves a database after the
rewiring, the global route and the detailed route. It took about two seconds.
The three reset pins move to the tie-high net of the register file's nearest
spare cluster, and the cluster's first inverter and first NOR2 form the load
condition's new input. The nets that the change rerouted are listed below.

====================================  ===================================================
Net                                   Change
====================================  ===================================================
``net13667``                          core reset: three reset pins off, inverter input on
``spare_apb_00_high_4``               tie high: three reset pins on
``u_status_sync.status_acknowledge``  acknowledge: NOR2 input on
``_001206_``                          inverted acknowledge: load condition input off
``eco_status_core_reset``             new, inverter to NOR2
``eco_status_load_allowed``           new, NOR2 to the load condition NAND2
``spare_apb_00_low_0``                tie low: inverter and NOR2 inputs off
``spare_apb_00_low_1``                tie low: NOR2 input off
====================================  ===================================================

The first trial took the datapath's cluster, 10 um nearer. The router then
moved one other net (``net8554``, 1.4 um of Metal2 around the inverter's
input pin), so the script takes the register file's clusters. With them the
DEF differs from release 1.0's in the eight nets above and in nothing else,
and the router's check found no violation and no antenna fault. The picture
``runs/ceq_1.1_change.png`` shows the area of the change with only these
eight nets' wires.

4 Sign-off
==========

The sign-off of release 1.1 (``signoff/ceq_eco.toml`` with ``--record``) ran
in the working tree at commit 4e483a3 and took 56 minutes. Its lines for the
change, the frozen table and the goals:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
           pass base_layers: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass clock_tree: 0 changes
   PASS  equiv        6 of 6 items passed
           pass registers: 7616 of 7616 registers' next states proved equal to the synthesised netlist
   PASS  crossings    7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        11 of 11 items passed
           pass cells_added: 0 (at most 0)
           pass cells_removed: 0 (at most 0)
           pass cells_moved: 0 (at most 0)
           pass nets_rerouted: 8 (at most 8)
           pass setup_slack_ns: 0.60982 (at least 0.59)
           pass hold_slack_ns: 0.067191 (at least 0.047)
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ceq_eco: 31 passed; not applicable: levels, faults, record

The main figures are compared with release 1.0's run r08 below.

=============================  ===============  ===============
Figure                         r08 (1.0)        r09 (1.1)
=============================  ===============  ===============
Setup slack, slow              +0.610 ns        +0.610 ns
Hold slack, fast               +0.067 ns        +0.067 ns
Hold slack, slow               +0.190 ns        +0.190 ns
Power, workload                50.0 mW          50.0 mW
Static drop VDD, VSS           0.059%, 0.061%   0.059%, 0.061%
Cell area                      947,496 um2      947,496 um2
Wire length                    3,022,300 um     3,022,660 um
Synthesized cells              48,738           48,817
Timed endpoints                33,622           33,616
Cells added, removed, moved    n/a              0, 0, 0
Nets rerouted                  n/a              8
=============================  ===============  ===============

The synthesized netlist of release 1.1 is that of the patched RTL, which the
equivalence check compares with the layout; its 79 more cells do not enter
the layout. Six fewer endpoints are timed, since the three registers' reset
pins no longer take recovery and removal checks. The worst paths are those of
r08, and the change's own paths keep wide margins. A timer session of each
bundle (slow corner, bundle constraints) gives the load condition's worst
setup path, into ``u_status_sync.events_copy[17]``, +5.92 ns in release 1.0
and +4.40 ns in release 1.1, and its worst hold path, into
``u_status_sync.update_clocks_copy[13]``, +0.95 ns and +1.13 ns.

The own checks on release 1.1's database (``make eco-checks``) passed: no
withdrawn macro in 5 files, read latency 4 clocks, scan shift through 8 chains
of 7,615 flip-flops, known outputs after reset, the clock report at both
corners, the edge diodes and the views (0 faults). The bundle's timing
comparison (``make eco-handoff-check``) passed all 9 comparisons. The
abstract of release 1.1 equals release 1.0's byte for byte, and its timing
models differ from release 1.0's by at most 0.73 ps.

5 Tool rule
===========

The macro script's soft channel blockages are now written by OpenROAD's
database calls in place of the router's own command. The search of the layout
scripts found two more things: the tree builder's own skew option in the flow
settings, now put together in the tools folder, and an older option of a
clock-latency report, now written by scene. The routed DEF of release 1.0 was
rebuilt from synthesis after each change and is byte-identical:

.. code-block:: text

   before  951387cc8621b136ade005e0fbe6d9464685da1b47fc1b31674bca5b680bac3c  build/flow/final.def
   after   951387cc8621b136ade005e0fbe6d9464685da1b47fc1b31674bca5b680bac3c  build/p3/final.def

6 Not checked
=============

A core reset asserted within the setup time of a load's ``clk`` edge can still
leave the copy partly loaded, as in release 1.0 (review table, W13). The status
test keeps reset edges at least 0.1 ns from clock edges, so it does not cover
this case. The status test runs the two crossing modules alone, without the
reset synchronizers of the top.
