============================================================
r11: release 1.2, the acknowledge hold
============================================================

1 Cause
=======

Release 1.1 was read for the status crossing with the two resets released at
different times, and a top that releases ``presetn`` first was found to read
status registers that were never loaded (review table, P4). The core's
request synchronizer and acknowledge have no reset since release 1.1, so
while the core is held in reset the acknowledge follows the APB side's
request without a load, and the APB side captures the unloaded transfer
register. The status test and the four-state check released both resets
together or watched only after the core's release, and could not see it (P5).

The status test now has nine power-up cases, each started from unknown
flip-flops: ``rst_n`` held 13 to 42 ``pclk`` cycles after ``presetn`` (APB
first), the same with ``clk`` stopped until after the APB release, the core
released first, and both together. Reads while the core is held, and the
first read after its release, must be exactly zero, and a new rule (d) fails
any rise of the acknowledge while the core is in reset. On release 1.1's RTL
(``make test-status-1.1``, which expects the fault) the APB-first and
stopped-clock cases fail as the review describes, with the acknowledge up at
182.28 ns and an unknown capture at 236.36 ns in the worked case:

.. code-block:: text

   PHASE core/request           cases  126 failures   96 by rule a 0 b 0 c 0 d 96 e 0
   PHASE power-up/apb-first     cases    3 failures    3 by rule a 0 b 3 c 0 d 3 e 3
   PHASE power-up/clk-stopped   cases    3 failures    3 by rule a 0 b 3 c 0 d 3 e 3
   FIRST FAILURE (d) acknowledge rose while the core is in reset at 182.280 ns
     (182.28 ns after the case's reference edge) in case power-up 0 power-up/apb-first
   TOTAL cases 1277 failures 271 in 10 simulations
   fault P4 reported as expected, in core/acknowledge core/capture core/idle
     core/request core/return power-up/apb-first power-up/clk-stopped

The other core-reset phases fail by rule (d) alone. There the acknowledge
rises in reset and the APB side takes the values copied before the reset,
which release 1.1's specification allowed. Release 1.0 keeps its P1 failures
(48 cases) and passes every power-up case. The four-state check now holds
``rst_n`` 16 ``pclk`` cycles after ``presetn`` and watches from the APB
release. It passes release 1.0's netlist and fails release 1.1's:

.. code-block:: text

   XPROP FAIL: 5 unknown outputs in 60255 clk and 20085 pclk cycles after the APB
     release, 2 in status reads while the core is held in reset, 3 in later status
     reads and 0 elsewhere

The new bench run ``core_held``, in release 1.2's patch, configures and reads
every register with the core held from power-up, releases it and checks the
chips, then holds the core again with a set's status left in the transfer
register. Against release 1.1's RTL it fails at the second hold:

.. code-block:: text

   BENCH FAIL core_held: read of address 10 in cycle 20015: 00000009, apb_pslverr 0,
     expected exactly 00000000

2 Fix
=====

The review's candidate was taken: the acknowledge can fall but not rise
while the core is in reset, still with no reset,
``status_acknowledge <= request_seen && (rst_n || status_acknowledge)``, and
the load gate of release 1.1 is unchanged. The acknowledge then rises only at
an edge that also loads the copy. The patch is ``eco/acknowledge.patch``,
applied after release 1.1's to a copy of the RTL. On it the status test
passes every case and no phase breaks:

.. code-block:: text

   TOTAL cases 1277 failures 0 in 10 simulations

Three other patches were each caught by the test: the acknowledge forced low
in reset, the acknowledge held in reset and the load gate removed. The first
read after the core's release still returns zero, since the capture needs two
``clk`` edges for the synchronized release, one for the load and two
``pclk`` edges for the acknowledge. With ``clk`` stopped while ``presetn`` is
released, the RTL reads zero, but a gate-level four-state simulation of
release 1.2 shows unknown reads: with no ``clk`` edge before the APB release
they stay unknown (still at 28 us), with one or two they clear at the first
transfer after the core's release, and with three everything is known. The
hardware reads zero in each case. The interface specification states this,
and the integration notes ask for three ``clk`` edges before ``presetn`` is
released.

3 Change on the layout
======================

``eco/acknowledge_eco.tcl`` runs in the layout tool on release 1.1's routed
database (sha256 of its DEF fdcdac10...). It finds the core reset as the input
of release 1.1's spare inverter, takes the free OAI21 and the last free
inverter of the register file's cluster nearest the status registers
(``spare_apb_00``, 127.2 um away), takes their inputs off the tie nets, and
saves a database after the rewiring, the global route and the detailed route.
It took about two seconds. The nets that the change rerouted are listed below.

=========================================  ================================================
Net                                        Change
=========================================  ================================================
``net13667``                               core reset: OAI21 input A1 on
``u_status_sync.status_acknowledge``       acknowledge: OAI21 input A2 on
``u_status_sync.u_request_sync.stage_2``   request seen: OAI21 input B1 on, acknowledge D
                                           off
``eco_status_acknowledge_low``             new, OAI21 to inverter
``eco_status_acknowledge_next``            new, inverter to the acknowledge's D
``spare_apb_00_low_2``                     tie low: three OAI21 inputs off
``spare_apb_00_low_0``                     tie low: inverter input off
=========================================  ================================================

The DEF differs from release 1.1's in these seven nets and in nothing else,
and the router's check found no violation and no antenna fault. The picture
``runs/ceq_1.2_change.png`` shows the area of the change with only these
seven nets' wires. Release 1.2's routed DEF has sha256 7d6654b3....

4 Sign-off
==========

The sign-off of release 1.2 (``signoff/ceq_eco2.toml`` with ``--record``)
ran in the working tree, whose files were those of commit 8dbf735, and took
59 minutes. Its lines for
the change, the frozen table and the goals:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  frozen       5 of 5 items passed
           pass base_layers, pins, pin_order, outline, clock_tree: 0 changes each
   PASS  equiv        6 of 6 items passed
           pass registers: 7616 of 7616 registers' next states proved equal to the synthesised netlist
   PASS  drc          3 of 3 items passed
           pass deck: ran 862 KLayout rules
   PASS  goals        11 of 11 items passed
           pass cells_added: 0 (at most 0)
           pass cells_removed: 0 (at most 0)
           pass cells_moved: 0 (at most 0)
           pass nets_rerouted: 7 (at most 7)
           pass setup_slack_ns: 0.60982 (at least 0.59)
           pass hold_slack_ns: 0.067191 (at least 0.047)
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ceq_eco2: 31 passed; not applicable: levels, faults, record

The main figures are compared with release 1.1's below (r10, and r09 for the
figures that r10's record table does not repeat).

=============================  ===============  ===============
Figure                         r10 (1.1)        r11 (1.2)
=============================  ===============  ===============
Setup slack, slow              +0.610 ns        +0.610 ns
Hold slack, fast               +0.067 ns        +0.067 ns
Hold slack, slow               +0.190 ns        +0.190 ns
Setup slack, mode shift, slow  +4.808 ns        +4.722 ns
Power, workload                50.0 mW          50.0 mW
Static drop VDD, VSS           0.059%, 0.061%   0.059%, 0.061%
Cell area                      947,496 um2      947,496 um2
Wire length                    3,022,660 um     3,022,930 um
Synthesized cells              48,817           48,805
Timed endpoints                33,616           33,616
Cells added, removed, moved    0, 0, 0          0, 0, 0
Nets rerouted                  8                7
=============================  ===============  ===============

The worst paths in mode ``func`` are those of r10. In mode ``shift`` the
worst setup path is still the one from ``rst_n`` through release 1.1's
inverter and NOR2 into ``u_status_sync.events_copy[9]``, 86 ps slower since
the core reset's net now also reaches the OAI21. The new paths through the
OAI21 were read in a timer session of release 1.2's bundle, with 5% derate,
and are listed below.

=========================================  =====  ======  ===========  ==========
Path into the acknowledge's D              Mode   Corner  Setup (ns)   Hold (ns)
=========================================  =====  ======  ===========  ==========
core reset synchronizer, through A1        func   slow    +6.088       +1.929
core reset synchronizer, through A1        func   fast    +7.520       +0.725
``rst_n`` port, bypass, through A1         shift  slow    +6.479       none timed
request seen, through B1                   func   slow    +7.291       +0.831
request seen, through B1                   func   fast    +7.986       +0.289
acknowledge itself, through A2             func   fast    +7.938       +0.341
=========================================  =====  ======  ===========  ==========

The own checks on release 1.2's database (``make eco-1.2-checks``) passed:
abstract equal to release 1.0's, no withdrawn macro in 5 files, read latency
4 clocks, scan shift through 8 chains of 7,615 flip-flops, the four-state
check (26 reads, 5 with the core held in reset), the clock report at both
corners, the edge diodes and the views (0 faults). Release 1.1's own checks
(``make eco-checks``) passed with the four-state check expecting P4. The
bundle's timing comparison (``make handoff-1.2-check``) passed all 9
comparisons, within -4.2 to +2.0 ps of the sign-off. The timing models
differ from release 1.1's by at most 1.5 ps, except the arcs of ``rst_n``,
by up to 4.7 ps at the slow corner.

5 Not checked
=============

A core reset asserted within the setup time of a load's ``clk`` edge can
still leave the copy partly loaded if the acknowledge rises at that edge
(review table, W13). The status test keeps reset edges at least 0.1 ns from
clock edges, so it does not cover this case, and it runs the two crossing
modules without the top's reset synchronizers. The bench's ``core_held`` run
shows P4 in the sign-off's two-state simulation only at its second hold,
since that simulator starts every flip-flop at a known value.
