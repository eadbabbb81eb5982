============================================================
r21: release 2.0 signed off with the release bars
============================================================

1 Run
=====

The release run r18 was stopped before it reached release 2.0, so release
2.0's sign-off with the release bars was run alone, in the working tree at
commit 376294d, on the layout that r18 rebuilt byte for byte from a clean
checkout (routed DEF b7c84e83...):

.. code-block:: text

   signoff run signoff/ceq_v2.toml -j 8 --release
   make v2-release-checks
   make handoff-2.0-check

The sign-off took 67 minutes (4,031 s). The bundle is that of ``make
handoff-2.0`` on the same database, whose abstract and timing models the
rebuilt check held to ``views/2.0/``.

2 Result
========

Every check passed with nothing open, and the record check compared all 17
figures with run r17's row:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  mutants      2 of 2 items passed, 3612 s
   PASS  rtl          7 of 7 items passed, 3765 s
   PASS  lvs          12 of 12 items passed, 3957 s
   PASS  drc          3 of 3 items passed, 4022 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        9 of 9 items passed, 0 s
           pass die_area_um2/min: 2.6198e+06 (at least 2.6198e+06)
           pass die_area_um2/max: 2.6198e+06 (at most 2.6198e+06)
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ceq_v2: 31 passed; not applicable: frozen, levels, faults

The figures equal run r17's: 35,633 cells, 37.57 mW, setup +1.196 ns at the
slow corner, hold +0.051 ns at the fast corner, 855,646 um2 of standard cells
and a die of 2,619,830 um2, which the locked goal holds between 2,619,820 and
2,619,840 um2. The mutant check caught 28 of 30 and 19 of 20, with the
survivors of weaknesses W2, W4 and W8. The own checks and the bundle's timing
gave:

.. code-block:: text

   NO WITHDRAWN MACRO PASS: no RM_IHPSG13_1P_1024x64_c2_bm_bist in 12 files
   UTILIZATION PASS: 56.12% of the core, target 56% within 1
   READ LATENCY PASS: address register at clock 0, 8 bank and lane operands at clock 4
   SCAN SHIFT PASS: 8 chains, 7369 flip-flops, 128 bits each
   XPROP PASS: outputs known for 60255 clk and 20085 pclk cycles after the APB release, ...
   CLOCK REPORT DONE: 7377 sinks at corner slow in build/checks-v2/clocks/slow.txt
   CLOCK REPORT DONE: 7377 sinks at corner fast in build/checks-v2/clocks/fast.txt
   EDGE DIODES PASS
   VIEWS PASS: 0 faults
   HANDOFF TIMING PASS (9 comparisons, -8.9 to +3.8 ps from the sign-off)

3 Hold margins and worst paths
==============================

Release 2.0's hold slack at each corner is listed below in ns. In mode
``shift`` the figures are the same to within 0.1 ps, on the same paths.

=======  ===========  ====================================================
Corner   Hold slack   Path
=======  ===========  ====================================================
slow     +0.141       ``u_ingest.beat_data[31]`` to ``held_data[63]``
typical  +0.089       ``u_ingest.beat_data[31]`` to ``held_data[63]``
fast     +0.051       ``scan_in[4]`` to the scan data pin of
                      ``u_solver.u_array_q.words[105]``
=======  ===========  ====================================================

The five worst setup paths at the slow corner and the five worst hold paths
at each corner, from the sign-off's timing of mode ``func``, are listed below
with their class. Reset recovery and removal paths are left out; their worst
slacks are +3.158 ns and +0.183 ns.

.. code-block:: text

   setup, slow
   +1.196  u_bank1.u_macro/A_DOUT[62]          -> u_chip_buffer.bank1_data[62]    SRAM output
   +1.233  u_bank1.u_macro/A_DOUT[49]          -> u_chip_buffer.bank1_data[49]    SRAM output
   +1.239  u_bank1.u_macro/A_DOUT[53]          -> u_chip_buffer.bank1_data[53]    SRAM output
   +1.240  u_bank1.u_macro/A_DOUT[51]          -> u_chip_buffer.bank1_data[51]    SRAM output
   +1.241  u_bank1.u_macro/A_DOUT[61]          -> u_chip_buffer.bank1_data[61]    SRAM output
   hold, slow
   +0.141  u_ingest.beat_data[31]              -> u_ingest.held_data[63]          register to register
   +0.159  u_ingest.beat_data[27]              -> u_ingest.held_data[59]          register to register
   +0.171  u_ingest.beat_data[30]              -> u_ingest.held_data[62]          register to register
   +0.172  u_ingest.beat_data[25]              -> u_ingest.held_data[57]          register to register
   +0.172  u_ingest.beat_data[28]              -> u_ingest.held_data[60]          register to register
   hold, typical
   +0.088  u_ingest.beat_data[31]              -> u_ingest.held_data[63]          register to register
   +0.102  u_ingest.beat_data[27]              -> u_ingest.held_data[59]          register to register
   +0.108  u_ingest.beat_data[28]              -> u_ingest.held_data[60]          register to register
   +0.108  u_ingest.beat_data[30]              -> u_ingest.held_data[62]          register to register
   +0.110  smp_a1_q[6]                         -> u_ingest.beat_data[22]          input port
   hold, fast
   +0.051  scan_in[4]                          -> u_array_q.words[105]/SCD        input port (scan data)
   +0.053  u_solver.u_seq.slot[179]            -> u_mem_lags.u_macro/A_ADDR       SRAM pin
   +0.057  smp_a1_q[6]                         -> u_ingest.beat_data[22]          input port
   +0.061  u_solver.u_seq.slot[180]            -> u_mem_lags.u_macro/A_ADDR       SRAM pin
   +0.064  smp_a1_q[3]                         -> u_ingest.beat_data[19]          input port

The setup paths are the chip-buffer read, bank 1's output into its register
at the pin edge, as the specification's timing section expects. No
synchronizer path is among them. The hold paths are the ingest's packing
registers, the ports' inputs with their budgets, a scan input into its first
flip-flop and the SRAM address inputs, whose hold times are long.

4 DRC with the extra rules
==========================

A release of over 10,000 cells leaves out the DRC deck's extra rules, so they
were run on release 2.0's final GDS in run r17, a sign-off without the
release bars on the same routed DEF (b7c84e83...). Its drc check ran 862
rules, the main deck and the extra rules in tiles, with no marker:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5862 s
           pass deck: ran 862 KLayout rules

The GDS streamed from that DEF in run r17 was not kept byte for byte, since
each stream stamps its own date, so the extra rules ran on a GDS with the
same cells, wires and vias as the released one, which the drc check's
``gds/wires`` and ``gds/cells`` items hold to the database in every run.

5 Not checked
=============

This run is not the release run over all four configurations, which stays
open (run r18). The drc check left out density and the SRAMs' insides, and
the kit's stricter antenna deck was not run.
