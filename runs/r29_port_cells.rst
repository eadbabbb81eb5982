=====================================================
r29: release 2.1's port cells at release 2.0's places
=====================================================

1 Cause
=======

Timed by its own models, release 2.1's bundle gives port setup slack 33.9 ps
(slow) and 30.3 ps (typical) below the sign-off's on the ``pe_last`` input
(run r26). The port buffers are inserted by the flow ahead of global
placement and then placed freely by the timing-driven placer. In release
2.1 the buffer of ``pe_last`` ended 1,145 um from its pin, so the port's own
wire is lumped into the pin capacitance of the timing model, and the model
check drives that capacitance through the constraints' buf_4. The distances
from each pin to its one port cell were measured on the routed DEFs of run
r28 with ``scripts/port_distance.py``:

.. code-block:: text

   release 2.0  206 port cells, 97 farther than 100 um from their pin, largest 1679 um
                pe_last   input7588  sg13g2_buf_8     33 um
                pe_valid  input7589  sg13g2_buf_4    171 um
   release 2.1  206 port cells, 123 farther than 100 um from their pin, largest 2106 um
                pe_last   input7593  sg13g2_buf_2   1145 um
                pe_valid  input7594  sg13g2_buf_1   1062 um

The pin capacitance of ``pe_last`` in the slow model is 0.1742 pF in release
2.1 against 0.0135 pF in release 2.0, and that of ``pe_valid`` 0.1620 pF
against 0.0237 pF. The other pins' capacitances differ for the same reason
(up to 6,916%, run r26).

2 Trials
========

Trials A and B were built into folders of their own at commit 87946ca
with the trial switch ``PORT_CELL_PLACES``, which takes each port's one cell
to the place of release 2.0's port cell from a place file generated from
release 2.0's routed DEF (``scripts/port_cell_file.py``). Release 2.1's
layout is made without it, and run r28 rebuilt it unchanged from the same
commit. Both were first run in an earlier session on a machine that
was then replaced. They were run again here, and the moved distance, slack,
arrivals, model timing and overflow came out as in the first runs.

Trial A (``placed``) moves the cells after global placement, ahead of
detailed placement and repair. It was routed and signed off with ``--only
parasitics,slack``, and its bundle was built and compared as release 2.1's is:

.. code-block:: text

   port_cells: 206 port cells at release 2.0's places, moved 31702 um in all
   PASS  parasitics   3 of 3 items passed, 87 s
   PASS  slack        39 of 39 items passed, 87 s
   figures: period_ns=8.68 setup_slack_ns=1.4375 hold_slack_ns=0.029719
   handoff_timing: model   func  slow    setup   2.0362 ns, sign-off   2.0345 ns, difference   +1.7 ps, agrees
   handoff_timing: model   func  typical setup   2.9521 ns, sign-off   2.9506 ns, difference   +1.5 ps, agrees
   MODELS FAIL: 3383 misses against the reference at slow, typical, fast
   ARRIVALS FAIL: 4 of 4 figures missing or outside 50 ps, largest difference -294 ps on clk at slow

With the cells near their pins the models agree with the sign-off within 2.4
ps on setup and 13.0 ps on hold at every corner, and the pin capacitance of
``pe_last`` falls to 0.0245 pF. The models then differ from release 2.0's
at 3,383 arcs and capacitances (3,947 in run r26), by up to 1,757 ps
(``apb_psel`` setup at the slow corner) and 100%. The moved placement moved
the tree, so the mean register arrivals fell outside 50 ps of release 2.0's,
as the release notes warn for any change that moves the placement:

.. code-block:: text

   clock  corner  registers reference (ns) measured (ns) difference (ps)  result
   clk    slow         7244          3.041         2.747            -294  miss
   clk    fast         7244          1.264         1.128            -136  miss
   pclk   slow          133          1.157         0.942            -215  miss
   pclk   fast          133          0.508         0.439             -69  miss

Trial A with the root chains set again for that tree (one more
dlygate4sd2_1 ahead of ``clk``'s chain, and a buf_2 and a buf_4 ahead of
``pclk``'s tree) placed the same cells, but its global route ended one
Metal2 track over the adjusted capacity at the backward predictor's
north-east corner, so it was stopped there and its arrivals were not
measured:

.. code-block:: text

   clock_tree: clk root delay of 4 cells: sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1
   clock_tree: pclk root delay of 2 cells: sg13g2_buf_2 sg13g2_buf_4
   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (1296.0, 806.4) (1324.8, 835.2) um: 89% of what detailed routing can fill; 0.0% of the die is above 100%.

Trial B (``fixed``) buffers the ports and fixes the buffers at release 2.0's
places ahead of global placement, so that the placer plans the logic around
them, and frees them again ahead of repair. Its global route ended four
tracks over on four edges near the same corner, and it was stopped there:

.. code-block:: text

   port_buffers: 206 port buffers, 206 of them fixed at release 2.0's places
   [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.

Trial C changes release 2.1's routed database instead (``make
v21-port-eco``, ``flow/v21/port_eco.tcl``), so that the clock tree and every
other cell stay where they are. Each port cell and its edge diode move to
the place of release 2.0's port cell, a buffer that release 2.0 had larger
takes release 2.0's size, detailed placement legalizes them, and the router
routes the nets of every moved cell again. Delay cells keep their size.
Three earlier versions fell short. The first left the edge diodes at their
old places, so the port wire of ``pe_last`` still ran 1.1 mm to its diode
and the pin capacitance rose to 0.190 pF. The second moved the diodes too
but no cell was resized, and the buffer of ``pe_valid`` (buf_1) then drove
its wire from the edge with 1.102 ns of setup slack at the slow corner. The
third took release 2.0's cell for every port and lost a delay cell on
``pe_data[5]``, which then missed hold by 11.8 ps at the fast corner in mode
shift. The final version (``make v21-port-eco-checks``) gave:

.. code-block:: text

   port_eco: 206 port cells at release 2.0's places, moved 30287 um in all, 4 of them given release 2.0's cell
   port_eco: 324 cells moved, 408 nets routed again
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   figures: period_ns=8.68 setup_slack_ns=1.4172 hold_slack_ns=0.076009
   handoff_timing: model   func  slow    setup   1.7061 ns, sign-off   1.7198 ns, difference  -13.8 ps, agrees
   handoff_timing: model   func  slow    hold    0.3021 ns, sign-off   0.2860 ns, difference  +16.1 ps, agrees
   handoff_timing: model   func  typical setup   2.6750 ns, sign-off   2.6817 ns, difference   -6.6 ps, agrees
   handoff_timing: model   func  fast    setup   3.2370 ns, sign-off   3.2416 ns, difference   -4.6 ps, agrees
   ARRIVALS PASS: 4 mean register arrivals within 50 ps of the reference, largest difference -38 ps on clk at fast
   MODELS FAIL: 3533 misses against the reference at slow, typical, fast

The routed DEF of trial C has the SHA-256
7facc67e62b0b0f5e9ba6a9ed18d3f948179fbf95c1cf24f343bb51c078f91ec.

3 Result
========

The trial layouts are compared with release 2.1's below.

=========================================  ==============  ================  ==================  ================
Figure                                     Release 2.1     Trial A           Trial A, roots set  Trial C (change)
=========================================  ==============  ================  ==================  ================
Port cells over 100 um from their pin      123             98                98                  99
Setup slack, slow (ns)                     +1.417          +1.4375           not routed          +1.417
Hold slack, fast (ns)                      +0.076          +0.030            not routed          +0.076
Global route overflow (tracks)             0               0                 1                   n/a
Models against sign-off, setup (ps)        -33.9, -30.3    +1.7, +1.5, -2.4  not routed          -13.8, -6.6, -4.6
Model misses against release 2.0           3,947           3,383             not routed          3,533
Largest clk arrival difference (ps)        -38             -294              not routed          -38
Standard-cell area (um2)                   843,473         840,106           not routed          843,500
=========================================  ==============  ================  ==================  ================

The cause of the models' pessimism at ``pe_last`` is found, and trial C, a
change on release 2.1's routed database, closes it within the hand-off
check's 20 ps at every corner while the clock arrivals, setup and hold stay
as they are. Trial C was signed off for parasitics and slack, and then for
placement, routing, antennas, electrical rules, corners, clocks and
constraints, each of which passed:

.. code-block:: text

   PASS  placement    3 of 3 items passed, 17 s
   PASS  antenna      1 of 1 items passed, 56 s
   PASS  electrical   19 of 19 items passed, 146 s
   PASS  clocks       16 of 16 items passed, 236 s
   PASS  routing      6 of 6 items passed, 252 s
   figures: die_area_um2=2.6198e+06 core_area_um2=2.4583e+06 cell_area_um2=8.435e+05 wire_length_um=3.2045e+06 timed_endpoints=32954

Its GDS was not written, and its power, gate-level runs, equivalence, DRC,
LVS, grid and own layout checks were not run.
Taking it into release 2.1 makes a new layout, which must be built by the
flow's last stage, signed off and recorded again, its views rebuilt, and the
release run made again, which did not fit in this session. Release 2.1
therefore keeps the layout of run r26, and ``handoff_timing_2.1`` stays on
the pending list with this fix. Even with the port cells in place, the
models differ from release 2.0's at over 3,300 arcs and capacitances, since
each port register's own clock arrival and the paths behind the port cells
change with the tree, so ``dropin_models`` stays open as well.
