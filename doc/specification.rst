===========================================
kiruna-ceq equalizer: design specification
===========================================

1 Design
========

The block is the chip-level LMMSE equalizer of a two-stream HSPA handset
modem. It equalizes two receive antennas, each sampled twice per 3.84 Mcps
chip, for two MIMO streams, and delivers one 10-bit I/Q chip per stream every
30 clocks of a 115.2 MHz core clock. It is built as one flat level, ``ceq``, on
IHP SG13G2, with eight single-port SRAM macros. Its size was estimated at about
30,000 cells, and the measured counts are given in the runs table. Signals
route on Metal1 to Metal5, the power grid uses Metal5 and TopMetal1, and
TopMetal2 is left to the modem top.

The chip buffer, which held 1,024 chips in one 1024x64 macro in the earlier
architecture, is rebanked onto two 512x64 macros because the memory release
has withdrawn the 1024x64 shape. The read schedule and every latency seen at
the ports are those of the single macro.

What is seen at the ports and registers is specified in the document
"kiruna-ceq equalizer: ports and registers". The arithmetic of the tap update
is specified in "kiruna-ceq equalizer: tap arithmetic". The map from
old chip-buffer address to bank and word is in "kiruna-ceq equalizer:
chip-buffer address map".

2 Units
=======

The block has five units, a register file and the crossings between its two
clocks. Each is one module, or a few, and every macro, clock gate and
synchronizer stands behind a wrapper.

=====================  ==========================  =========================================
Unit                   Modules                     Function
=====================  ==========================  =========================================
Ingest                 ``ceq_ingest``              packs the two beats of a chip into one
                                                   64-bit word, holds it, and writes it in
                                                   the period's write slot
Chip buffer            ``ceq_chip_buffer``         two 512x64 banks behind one 1,024-word
                                                   interface, with the four-clock read
North-port intake      ``ceq_pe_intake``           takes a north set into the path-estimate
                                                   memory, frames it and counts the update
Correlation builder    ``ceq_corr``                issues the products of R[0..11] to the
                                                   MAC array
Solver                 ``ceq_solver``,             block Levinson recursion for both
                       ``ceq_seq``,                streams, N_MAC complex 16x16 MAC units
                       ``ceq_mac_array``,          shared with the correlation builder, one
                       ``ceq_cmac``,               reciprocal unit, the elimination work
                       ``ceq_recip``,              arrays and the block's one sequencer
                       ``ceq_work_array``
Tap store              ``ceq_tap_store``           quantizes the solution to 8-bit I/Q,
                                                   writes the shadow half, swaps the halves
                                                   at an output slot boundary
FIR lanes              ``ceq_fir``,                four lanes, one per receive element, and
                       ``ceq_fir_lane``            a combiner that sums, scales, rounds and
                                                   saturates each stream
Register file          ``ceq_apb_regs``,           APB3 registers on ``pclk`` and the
                       ``ceq_cfg_sync``,           handshakes that carry the configuration
                       ``ceq_status_sync``         to ``clk`` and the status back
Chip schedule          ``ceq_schedule``            the 30-clock period counter and its
                                                   slots
=====================  ==========================  =========================================

N_MAC is 2, a parameter of the package. Two or three units are accepted, and
the sequencer's schedule is written for two.

3 Memories
==========

All eight macros are single-port parts of the installed SRAM release. The
flow builds its macro list from the release at build time and leaves 1024x64
out, so that a netlist that still names it fails to link.

===========================  ====================================  ================  ==========================
Memory                       Macro                                 Size (um)         Contents
===========================  ====================================  ================  ==========================
Chip buffer, banks 0 and 1   ``RM_IHPSG13_1P_512x64_c2_bm_bist``   784.48 x 191.34   1,024 chips
Path estimates               ``RM_IHPSG13_1P_256x32_c2_bm_bist``   416.64 x 118.78   one set of 97 words, D
Correlation lags             ``RM_IHPSG13_1P_256x32_c2_bm_bist``   416.64 x 118.78   R[0..11], Q
Forward predictors           ``RM_IHPSG13_1P_256x32_c2_bm_bist``   416.64 x 118.78   A[1..11], P
Backward predictors          ``RM_IHPSG13_1P_256x32_c2_bm_bist``   416.64 x 118.78   B[1..11]
Solution vectors             ``RM_IHPSG13_1P_256x32_c2_bm_bist``   416.64 x 118.78   f[0..11], both streams
Taps                         ``RM_IHPSG13_1P_64x64_c2_bm_bist``    784.48 x 64.36    two halves of 24 words
===========================  ====================================  ================  ==========================

The macros add up to 598,136 um2. Clock to data out at the slow corner is 6.4
to 6.6 ns for the 512x64 and 5.1 to 5.3 ns for the 256x32 and 64x64, so every
macro output is registered beside its pins before any logic. A_DLY is tied
high and the BIST inputs are tied inactive in the wrappers.

The chip buffer selects its bank with chip address bit 0 and its word with
bits 9 to 1, and enables only the addressed bank. Its read pipeline has four
clocks from the read address register to the FIR lane operand: the macro
access, a register at each bank's pins, the bank multiplexer with its
register, and the lane operand register. The single macro had the same four
stages, with a distribution register where the multiplexer now stands.

4 Chip schedule
===============

A chip period is 30 clocks. It has one chip-buffer write slot and twelve read
slots, one per chip lag. Each chip-buffer word serves two lane clocks, stream 0
then stream 1, while the tap store delivers one 64-bit word per lane clock with
the four element taps of one lag and stream, 24 reads a period. The other six
tap-store slots of each period take shadow writes.

The schedule starts with the first chip completed after the west port opens,
and the write slot stands in the middle of the window in which a chip may
complete, so that beats may arrive 15 clocks early or 14 late. The output of
a source chip leaves exactly 30 *D* + 50 cycles after that chip's nominal
arrival, where *D* is the buffer delay in chips.

Slots are counted on the input stream. Position 0 starts slot 0, and a slot
is 2,560 positions. A ``smp_slot`` marker starts a slot at least 1,024
positions after the last slot start. A marker that comes sooner starts none
but restarts the count, so that markers of any phase take over the slot
starts from the second one on. Every slot is therefore at least 1,024
positions long, longer than any buffer delay, and the output slot boundary
lies exactly the buffer delay behind each input boundary. The tap store swaps
at an output boundary only while its shadow-complete flag is set, and a swap
clears the flag, so that a slot without a new set keeps its taps.

5 Tap update
============

A tap update runs from the handshake of a set's last word to the last shadow
write, and must take at most 20,000 clocks. One set is in flight at a time, so
``pe_ready`` stays low during the update and until the set is swapped in. A
complete set is thus never overwritten, and every set is swapped in at the
first output boundary after its update. The first budget for two MAC units
is given below.

===================================================================  ========
Step                                                                 Clocks
===================================================================  ========
Correlation R[0..11], about 2,500 complex MACs                        1,300
Order 0, error powers and first solution                              300
Orders 1 to 11, block products (32 clocks per 4x4 block product)      10,050
Orders 1 to 11, reflection coefficients and 4x4 inverses              3,500
Pipeline drain at each data dependency                                600
Quantize and write 24 shadow words in the free tap-store slots        250
Total                                                                 16,000
===================================================================  ========

The reciprocals and drains are serial, so a third MAC unit would shorten only
the block products, to 24 clocks each, for a total of about 13,500. The
sequencer's own schedule is 16,540 clocks with the tap store always ready
("kiruna-ceq equalizer: tap arithmetic", section 1), and the tap store's
write slots make it at most 17,070. The testbench reads 16,540 to 17,070
clocks from UPDATE_CLOCKS over all of its runs (run r32). The
forward and backward predictor updates of each order read each other's old
blocks, so they walk the pairs of blocks together and overwrite no old block
before both of its readers have taken it. The accumulate loop (product
register, 40-bit adder, accumulator) closes in one clock.

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

The clocks and their domains are listed below.

=========  ======  =====================================  ==================================
Clock      Port    Period                                 Domain
=========  ======  =====================================  ==================================
``clk``    clk     8.680 ns (115.2 MHz, 30 x 3.84 Mcps)   everything except the APB side
``pclk``   pclk    26.04 ns (38.4 MHz reference)          register file, asynchronous to clk
shift      both    40 ns (25 MHz)                         mode ``shift`` only
=========  ======  =====================================  ==================================

Clock gates are ``ceq_clock_gate`` around ``sg13g2_slgcp_1``, with the scan
enable on its test input. The correlation and solver datapath is gated off
outside a tap update, about three quarters of a slot, and the FIR lanes
outside their 24 active clocks of each period. The north-port intake, its
word counter and the path-estimate macro stay on the free clock, because a set
arrives while the solver is idle.

6.2 Resets
----------

Each domain has an active-low reset, asserted asynchronously and released
through a two-stage synchronizer in its own domain (``ceq_reset_sync``). In
``scan_mode`` the synchronizer is bypassed. A core reset alone clears the
datapath and the core's copy of the configuration, and the core fetches the
configuration again before it opens its ports. An APB reset alone returns the
register file to its reset values, which are then transferred to the core like
a write.

6.3 Crossings
-------------

The configuration crosses from ``pclk`` to ``clk`` by a four-phase request and
acknowledge that the core starts, with the data held in a ``pclk`` transfer
register. The transfer register has no reset and loads only on a new request
seen while the acknowledge is low, so an APB reset can never change it while
the core samples it. The core's acknowledge synchronizer resets to busy, and
after a reset the core waits to see the acknowledge low before its first
request, so it never takes a transfer register loaded for an earlier request.
Status crosses back by the same handshake, started by the APB side, into a
``clk`` transfer register without reset. From release 1.1 the core's request
synchronizer and acknowledge of this handshake have no reset, so a core reset
alone never breaks it, and the core does not load the transfer register while
it is in reset. In release 1.0 both reset to 0, and a core reset could make the
core load the register again as the APB side took it. From release 1.2 the
acknowledge can fall but not rise while the core is in reset, so it rises only
at an edge that also loads the register. In release 1.1 it could rise in reset
without a load, and a read after power-up with the core held in reset returned
a register never loaded. No other signal crosses between the clocks.

6.4 Modes
---------

Mode ``func`` holds ``scan_en`` and ``scan_mode`` at 0. Mode ``shift`` holds
both at 1 and clocks both ports at 40 ns. Chains 0 to 6 are on ``clk`` and
chain 7 on ``pclk``, stitched by location after a first global placement, so
that no chain needs a lockup latch. No chain ends on a synchronizer's first
stage.

7 Floorplan
===========

The outline is a rectangle 1.25 times as wide as it is high, fixed at RTL
freeze from the cell area plus the macro area at 56% starting utilization. The
cell area is counted as scan swap leaves it, with every flip-flop at the size
of its scan twin. The first estimate of 490,000 um2 of cells with the
598,136 um2 of macros would give a core of 1,558 x 1,247 um, and the macro
rows need at least 1,540 x 1,232 um. Core and die edges lie on whole rows (3.78 um) and sites (0.48 um).

The outline at RTL freeze is given below (run r04 of the runs table). The
synthesized netlist has 48,738 cells with 760,666 um2 of cell area, which scan
swap and tie cells raise to 891,215 um2.

======================  ========================  ================
Box                     Size (um)                 Area (um2)
======================  ========================  ================
Core                    1,824.00 x 1,459.08       2,661,362
Die                     1,880.64 x 1,504.44       2,829,310
======================  ========================  ================

The cells and macros fill 55.96% of the core.

The macros lie in rows that face the logic that reads them. Data flows west to
east along the south half and north to south through the north half.

======================  ==================================  ============  ===========================
Macro                   Lower-left corner from the core's   Orientation   Pins face
                        lower-left (um)
======================  ==================================  ============  ===========================
Chip buffer bank 0      (0, 0)                              MX            north, into the read channel
Chip buffer bank 1      (0, 291)                            R0            south, into the read channel
Taps                    (0, 543)                            R0            south, into the tap channel
Forward predictors      (300, 650)                          MX            north, into the solver band
Backward predictors     (830, 650)                          MX            north, into the solver band
Path estimates          (0, H - 118.78)                     R0            south, into the solver band
Correlation lags        (476, H - 118.78)                   R0            south, into the solver band
Solution vectors        (W - 416.64, H - 118.78)            R0            south, into the solver band
======================  ==================================  ============  ===========================

The two banks face each other across a read channel 100 um high, with their
data pins at the same x, so that each bank register and its bit's multiplexer
stand in one column. The ingest sits at the channel's west mouth beside the
sample pins. The FIR lanes, combiner and output registers fill the east of the
south half, between the east mouths of the read and tap channels, and the chip
pins are on the east edge at that height. The solver band, at least 340 um
high, has the MAC array at its centre between the predictors below and the
correlation lags above. The path-estimate pins enter the gap between the first
two macros of the north row. The register file and its synchronizers stand in
the south-east corner beside the APB pins. Channels between macros are at
least 40 um, and their mouths carry soft placement blockages.

Offsets snap to the nearest site and row, so the backward predictors stand at
829.92 um. Each macro keeps a halo of 40 um on its three closed sides and none
on its pin edge, where the registers at its pins stand.

The backward predictors start 45.44 um east of the tap macro's east end, so
45.44 um of the 113.28 um channel between the two predictor macros lies beyond
the taps, and the solver's shadow-tap and slot wires run straight south past
the tap macro's east end to the tap store. With the macro at 776 um the
channel ended on the tap macro, and every such wire turned east in the 42.64 um
strip above it, which took 59 tracks more than that strip holds (run r06 of
the runs table).

Placement aims at a cell density of 58% and swells cells until its routes fill
80% of the adjusted capacity. The placer counts the movable cells at 48% of the
free rows, which exclude the macros, their halos and the channel blockages. The
solver's sequencer decode and MAC operand logic carries about twice the pins
per area of other logic. At 65% it took 97% of what detailed routing can fill
(run r03). At 60% and 85% release 1.0 took 93% with no gcell edge over the
adjusted capacity (run r06), but release 1.3's netlist left 11 tracks over on
9 edges in the read-register and operand logic, and 58% and 80% take 88% with
none over (run r31).

7.1 Spare cells
---------------

Spare cells for later metal-only changes are placed after global placement, in
clusters spread over the three logic regions, each region's box spanning the
middle 80% of its units' registers. A cluster holds what a fix of this design
most often needs. Inverters, NAND2, NOR2, AOI21, OAI21 and AOI22 gates serve
the control logic (enables, counters, state decodes), XOR2 and MUX2 serve the
datapath (a sum bit, an operand select), a buffer drives a long net or mends
hold, and one scan flip-flop with reset adds a pipeline stage or a state bit.
The clusters in the register file's region hold one flip-flop on each clock,
because the configuration and status crossings have registers on both. The
count is 484 cells, 0.99% of the frozen netlist's 48,738 cells, shared by the
regions' logic. The cells of one cluster are listed below.

=======================  =======  ======================================
Cell                     Count    Tied inputs
=======================  =======  ======================================
``sg13g2_inv_1``         2        2
``sg13g2_buf_2``         1        1
``sg13g2_nand2_1``       2        4
``sg13g2_nor2_1``        2        4
``sg13g2_xor2_1``        1        2
``sg13g2_mux2_1``        1        3
``sg13g2_a21oi_1``       1        3
``sg13g2_o21ai_1``       1        3
``sg13g2_a22oi_1``       1        4
``sg13g2_sdfrbpq_1``     1 or 2   D, SCD, SCE low and RESET_B high each
``sg13g2_tielo``         4        drives 29 or 32 inputs, at most 8 each
``sg13g2_tiehi``         1        drives 1 or 2 resets
=======================  =======  ======================================

The tie cells are not counted among the spare cells. The 37 clusters hold 185
of them.

=======================================  ========  ======  ==========================
Region                                   Clusters  Cells   Flip-flops
=======================================  ========  ======  ==========================
Solver band                              21        273     21 on ``clk``
Chip buffer, FIR lanes and tap store     13        169     13 on ``clk``
Register file and crossings              3         42      3 on ``pclk``, 3 on ``clk``
Total                                    37        484     40
=======================================  ========  ======  ==========================

Every spare input is tied through the cluster's own tie cells, at most eight
inputs a tie cell, and every output is left open. The spare flip-flops are off
the scan chains, with the scan enable tied low and the reset tied high, and
their clocks are on the register tree. Spare gates and tie cells are held
through every repair step. A change that puts a spare flip-flop to use must
also join its scan input and output into a chain of its clock, its scan enable
to ``scan_en`` and its reset to the domain's reset, all in metal, so that the
design stays fully scanned.

Releases 1.1 and 1.2 use spares of the register file's cluster nearest to the
status registers (``spare_apb_00``), listed below.

=============================  =======  ===============================================
Spare                          Release  Use
=============================  =======  ===============================================
``spare_apb_00_tie_high_4``    1.1      holds three reset pins of the status crossing
                                        high
``spare_apb_00_0_inv_1``       1.1      inverts the core reset
``spare_apb_00_5_nor2_1``      1.1      load condition of the status copy
``spare_apb_00_10_o21ai_1``    1.2      acknowledge held low in reset, inverted
``spare_apb_00_1_inv_1``       1.2      into the acknowledge's D input
=============================  =======  ===============================================

The cluster keeps the buffer, two NAND2, one NOR2, the XOR2, the MUX2, the
AOI21, the AOI22 and its flip-flops for later changes, but no inverter or
OAI21.

7.2 Antenna protection at the edge
----------------------------------

Neither the block's antenna check nor the modem top's sees a top-level wire that
ends on a gate inside the block. An antenna diode (``sg13g2_antennanp``) is
therefore placed beside each gate that an input's own net reaches, clocks and
resets included. They are placed after port buffering and the clock tree, so
that the first gate is the input buffer or the clock root buffer, connected
before global routing and held through every later repair. A check of the
final database finds a diode on every input's net, beside each of its gates.

The grid has Metal1 rails, Metal5 horizontal straps, TopMetal1 vertical straps
and a ring on Metal5 and TopMetal1. Over each SRAM, Metal5 straps cross its
Metal4 supply pins. On the 64x64 the VDDARRAY! pins cover only the top 19 um
of the macro, so a strap is placed there. The block's supply pins are on
TopMetal1, where the modem top joins them from TopMetal2. The static IR drop
may be at most 3% of the supply on each rail.

8 Timing
========

Setup is timed at the slow corner (1.08 V, 125 C) and hold at the slow and
fast corners, with 5% OCV, 0.26 ns setup and 0.05 ns hold uncertainty. The
tightest path is the chip-buffer read: 6.6 ns of macro delay, 0.33 ns of
derate and 0.26 ns of uncertainty leave about 1.5 ns for the wire and the bank
register's setup, so that register stands at the macro's pins. The next is the
solver loop: an operand register, a 16x16 multiply, a product register, then
the one-clock accumulate loop.

Every port is registered at the pins, except the APB inputs, which are decoded
without a register into ``apb_prdata`` and ``apb_pslverr``. Port budgets count
from the mean clock arrival. The budgets are listed below.

===================  ============  ======================================
Ports                Clock         Budget outside the block
===================  ============  ======================================
``smp_*``            clk           input 3.5 ns
``pe_*``             clk           input and output 3.9 ns
``chp_*``            clk           output 4.7 ns
``apb_*``            pclk          input and output 13 ns
every port           both          10 ns in mode ``shift``
===================  ============  ======================================

The handshakes and reset synchronizers between the clocks are bounded by a
maximum delay of one core period, without clock latency, and have no hold
check.

9 Release 2.0
=============

Release 2.0 is the same block with fewer cells and a smaller outline. It keeps
release 1.2's function cycle for cycle: the ports and their edges, the clocks,
modes and port budgets, the eight macros and their address maps, N_MAC = 2 and
the sequencer's schedule. Every update takes exactly as many clocks as in
release 1.2, and the sample-to-chip latency stays 1,970 clocks at buffer delay
64. Its RTL stands in ``rtl/v2`` and includes both status fixes of releases 1.1
and 1.2.

9.1 Clock gating
----------------

In release 1.2 most registers with an enable recirculate through a
multiplexer. In release 2.0 a bank of at least eight bits with a common
enable loads through its own ``ceq_clock_gate`` instead, where that takes
cells out, and its data input is the new value alone. The gates of the
netlist are listed below by kind. A few of them, in the register file and the
intake, are inferred by synthesis from an enable, as in release 1.2.

==========================================  =====  ===========================================
Banks                                       Gates  Enable
==========================================  =====  ===========================================
Work array words (40 in Q, 32 in P)         72     that word's write, in the same cycle as
                                                   before
Operand stage: rows, multipliers, noise,    25     the operand stage's load flags, and the
pivot, mantissas, engine clock                     update for the engine clock
Reciprocal and intake counts                3      the step and update flags
MAC accumulators                            2      the registered term flag
FIR operands, products, sums and scale      7      the lane schedule's load flags
Chip buffer, tap store, ingest, schedule    8      write, read and position flags
Register file and crossings                 8      APB writes and responses, the transfer
                                                   loads and captures
==========================================  =====  ===========================================

A gate in front of registers with an asynchronous reset is also enabled while
that reset is asserted. A reset held from power-up has no edge, so a
simulation with the gate shut would never load the reset value (BUF_DELAY
would read 0, and the status registers would keep a gate-level run's random
start). Each gate's enable starts at registers and passes at most about seven
levels of logic, so it meets setup at the gate although the gate's clock
arrives ahead of its registers' by the tree's insertion delay. The enables of
the APB response and BUF_DELAY gates start at the APB inputs instead, within
their 13 ns budget. The scan enable
of every gate is ``scan_en``, so every gated register shifts in mode
``shift``.

9.2 Other changes
-----------------

Port b of each work array keeps its select flip-flops and read terms only for
the words that a schedule step reads through it: words 4, 8, 9 and 12 to 14,
and 16 and above. A formal proof shows on the sequencer that a lane reads port
b only within these words, and on each array that the pruned array returns
the data of a full one whenever a lane uses it.

Each MAC unit applies the sign of a part's second product in the term adder,
registers the preload from bit 12, and accumulates in 38 bits, since a sum has
at most 44 products of at most 2^31 each and the preload stays below 2^30 +
2^17. Its stages, latency and every result bit are those of release 1.2.

Each FIR lane registers its complex product as two 17-bit sums in place of
four 16-bit products, and one adder and scaler serve both streams, stream 1
one clock after stream 0, with the output registers loading in the same clock
as before.

9.3 Cells
---------

The cells of each unit, synthesized with every module kept, are listed below
against release 1.2's (runs r13 and r14 of the runs table).

========================================  ===========  ===========
Unit                                      Release 1.2  Release 2.0
========================================  ===========  ===========
MAC units (two)                           14,216       13,106
Work arrays Q and P                       12,569       6,509
Sequencer                                 1,904        1,881
Reciprocal, intake, correlation glue      783          600
Solver operand stage and pipeline         7,096        4,831
FIR lanes and combiner                    9,361        6,936
Ingest, chip buffer, tap store, schedule  2,287        1,609
Register file and crossings               771          418
Top                                       17           18
Flat netlist                              48,805       35,633
========================================  ===========  ===========

The flip-flops fall from 7,621 to 7,375, and the clock gates rise from 9 to
125.

9.4 Floorplan
-------------

The outline is derived as in section 7, from the cell area after scan swap
plus the macros at 56% and 1.25:1, on whole rows and sites. At 781,435 um2 of
cells and 598,136 um2 of macros it is the one given below (run r16 of the
runs table).

======================  ========================  ================
Box                     Size (um)                 Area (um2)
======================  ========================  ================
Core                    1,752.96 x 1,402.38       2,458,316
Die                     1,809.60 x 1,447.74       2,619,830
======================  ========================  ================

The core is 3,652 sites wide and 371 rows high, and the die keeps release
1.x's margin of 59 sites and 6 rows on each side, so it is 3,770 sites wide
and 383 rows high. Cells and macros fill 56.12% of the core. The outline was
fixed at release 2.0's RTL freeze, with the RTL of commit 7b59a14, and no
longer follows the netlist.

The macro rows, pin edges and data flow are those of section 7, placed by the
same offsets from the core's edges, so the north row and the solution vectors
follow the smaller core and the solver band is 512 um high. Two changes
follow from the trial layout's congestion. The backward predictors stand at
835.68 um, on the global router's 7.2 um grid, since at 829.92 um a 1.4 um
sliver of a gcell beside the predictor channel carried too few Metal4 tracks.
The channel between the two predictors gets a soft blockage over its north
mouth, 40 um high, where its traffic enters the solver band. Placement aims
at a density of 50% with timing-driven weights, and holds the scan enable's
buffer tree through it.

10 Release 2.1
==============

Release 2.1 is release 2.0 with less power, and a drop-in for it at the modem
top. It keeps release 2.0's outline, pins, supply straps, obstructions,
floorplan, macros and power grid, and its function cycle for cycle at every
port and macro pin, so that of release 1.2 too. Its RTL is release 2.0's with
the patches of ``rtl/v21`` applied, and its locked testbench is release
2.0's. The power figures below are the sign-off's power check on the locked
workload at the typical corner (runs r24 to r26 of the runs table).

10.1 Pipeline stage gates
-------------------------

Each data stage of a MAC unit (operand, product, term, accumulate, round and
result) is clocked only in the clocks that load a one into its valid flag, so
an update's bubbles (reciprocals, pipeline drains, the quantize step) stop
it. Nothing reads a stage while its valid flag is low, and the valid flags,
which have an asynchronous reset, stay on the engine's clock. The sequencer's
slot and the solver's two slot halves are clocked while issues can arrive
and one clock after, which clears them, so they hold zero whenever their
clock stops and equal release 2.0's in every cycle. Their gates also open
while the core is in reset. The solver's read registers are clocked in the
clock after a read of their macro, and the held-write registers of the
solver and both work arrays when a write is held. The patch adds 23 gates and
8 flip-flops, every gate's scan enable is ``scan_en``, and the engine's
pipeline flip-flops are clocked without a load in 5.1% of the workload's
engine cycles instead of 39.9%.

10.2 Clock tree
---------------

The tree's leaves aim at a slew of 130 ps at the slow corner, and its
repeaters stand up to 400 um apart, so the tree is 17 levels deep instead of
34, with 1,659 buffers, inverters and delay cells instead of 2,766. The
fan-out limit of 8 and the skew bound of 0.40 ns are release 2.0's. A delay
chain at the root of ``clk`` (a dlygate4sd2, a dlygate4sd1 and a buf_1) and,
on ``pclk``, cells two sizes larger with its single buffers that only delay a
branch taken out, keep each clock's mean register arrival within 50 ps of
release 2.0's at the slow and fast corners, which the top has balanced
against. The spare flip-flops' clock pins are tied low, each by a tie cell of
its own, and an ECO that uses one connects it to the nearest leaf net of its
clock.

10.3 Power
----------

The power by group is listed below against release 2.0's.

=============  ===========  ===========
Group          Release 2.0  Release 2.1
=============  ===========  ===========
Clock network  7.57 mW      5.29 mW
Sequential     15.50 mW     12.13 mW
Combinational  5.77 mW      5.30 mW
Macros         8.73 mW      8.73 mW
Total          37.57 mW     31.45 mW
=============  ===========  ===========

The macros' accesses are fixed by the schedule and stay as they are. Gates on
the datapath banks and downsizing off the critical paths were tried and not
taken (run r25).

11 Release 2.2
==============

Release 2.2 is release 2.1 changed on its routed database, so that its port
timing comes closer to release 2.0's, for a top that closed its boundary on
release 2.0's timing models. Its RTL, netlist logic, clock tree, outline and
pins are release 2.1's, and so is its function.

11.1 Interface logic
--------------------

The interface logic is traced in mode ``func`` with ``scan_en`` and
``scan_mode`` at 0: each port's cell and edge diode, the first register
behind each input and the last ahead of each output, and the unregistered
logic between them, which includes the APB decode and the clock gates whose
enable comes from a port. Every register and gate on ``pclk`` joins it as the
register file's cluster. Scan chain ends, the scan port cells and the clock
roots are left out. Each item is paired with its release 2.0 counterpart in
``flow/v22/interface_2.0.tcl``, which ``make v22-interface`` generates from
both routed databases.

11.2 Change
-----------

The change runs in six steps on release 2.1's routed database, each of which
legalizes, routes again the nets it touched and saves a database.

1. Places. Each port cell stands at release 2.0's port cell's place, with its
   edge diode beside it. Registers and logic keep their places, since moving
   them stretched the nets to the cells around them.
2. Clock connections. Nothing moves in the released change, and only a
   setup repair runs, which leaves the interface cells alone.
3. Cells. Each port cell takes release 2.0's master, 19 of them delay cells.
4. Arrivals. Each port register's clock arrival is aimed at its release 2.0
   counterpart's, from the extracted arrivals of step 3. A few connections
   are timed for each register outside 15 ps, each nearby leaf of its own
   clock source without an SRAM, directly or behind a buffer or delay cell
   of its own, and the nearest to the aim is kept while the clock's mean
   arrival stays within 30 ps of release 2.0's.
5. Hold in mode ``func`` and 6. hold in mode ``shift``, at both corners, by
   delay cells on data pins, on the extracted parasitics of the step before,
   with the port cells held.

12 Releases 1.3 and 2.3
=======================

Releases 1.3 and 2.3 change the function of releases 1.2 and 2.2 in two rules
of the schedule, the same in both lines, so that the two releases keep each
other's function cycle for cycle. Everything else is unchanged, among it the
sample-to-chip latency, the 30-clock chip interval and the update time *U*.

* ``pe_ready`` stays low from a set's last word until the set is swapped in,
  and rises in the cycle after the swap. A complete set is never overwritten,
  so every set is swapped in at the first output boundary after its update,
  whatever the phase of the channel estimator. A set that arrives while
  another waits is held on ``pe_ready`` for up to a slot.
* A slot marker less than 1,024 positions after a slot start starts no slot
  but restarts the count, so that the slot starts follow markers of any phase
  from the second marker on. Every slot stays at least 1,024 positions long,
  so the schedule still finds each output boundary from the age of the slot
  at the write position.

The hardware adds a 12-bit count register in the ingest unit and a gate on
``pe_ready``. The rules are stated in "kiruna-ceq equalizer: ports and
registers", sections 3.3, 5.2 and 5.3.

Both releases are laid out anew, since the change does not fit the spare
cells. Release 1.3 takes release 1.0's flow, floorplan and pins, with the
placement density and routability aim of section 7. Release 2.3 takes release
2.1's flow, floorplan and pins, and its routed database then takes release
2.2's change of section 11 for release 2.0's port timing, with the interface
list generated again from the new layout.
