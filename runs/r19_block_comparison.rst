============================================================
r19: releases 1.2 and 2.0 compared side by side
============================================================

1 Run
=====

Seven units of release 2.0 are not proved equal to release 1.2's unit by unit
(weakness W14 of the design review), so the two blocks were compared whole.
The comparison testbench (``tb/compare/compare_tb.sv``) holds release 1.2's
``ceq``, built from its patched RTL with every module renamed, and release
2.0's ``ceq`` on the same input waveforms. At every falling edge of ``clk``
and of ``pclk`` it compares every output port and each macro's enable, and
while release 1.2 enables a macro also its write enable, address and write
data, and its clock just after the next rising edge. Four-state values are
compared, so an unknown bit on one side alone is a difference. The first
difference stops the run with the time, the clock cycle, the signal and both
values.

Stimulus is drawn from the seed. A random seed sends north sets of every kind
(all zero, full scale of either sign, mixed signs, random, short and long, a
lone ``pe_last``) with random valid and ready gaps, sample beats with random
gaps, and random APB reads and writes of every register, of legal and illegal
values and of unmapped addresses. Core and APB resets are asserted at random
times, held from power-up, and triggered during an update, during a status
load and during a configuration transfer. A resets seed adds a reset about
every 15,000 clocks, and a workload seed replays the locked workload's sets
back to back. ``scan_en`` and ``scan_mode`` stay low. The ``pclk`` phase, the
power-up release times and the SRAMs' start (unknown, or the same random fill
on both sides) change with the seed.

``make compare-long`` ran seeds 101 to 116 of 1,000,000 clocks each, four at
a time, in 2 minutes 17 seconds at commit f0b9527 (the RTL of both releases as
released). ``make compare``, the seed that CI runs, and ``make
compare-fault`` ran at the same commit.

2 Result
========

No difference was found. The seeds of the long run are listed below.

====  ========  ============  =======================  =================  ===========
Seed  Kind      Tap updates   Resets (in update,       APB reads,         Valid chips
                              status load, transfer)   writes, errors
====  ========  ============  =======================  =================  ===========
101   resets    41            23 (3, 4, 5)             2142, 1630, 1080   24,697
102   random    48            10 (3, 1, 2)             1857, 1365, 885    26,018
103   random    50            11 (1, 3, 2)             2150, 1669, 1137   29,560
104   random    47            16 (3, 2, 4)             2039, 1436, 973    28,464
105   workload  58            2                        555, 3, 0          32,168
106   resets    41            56 (10, 10, 14)          1909, 1483, 943    22,562
107   random    45            16 (3, 3, 1)             1976, 1505, 963    28,431
108   random    46            7 (2, 1, 1)              1954, 1372, 951    30,312
109   random    49            8 (2, 1, 1)              2142, 1700, 1112   30,376
110   workload  58            2                        556, 3, 0          32,168
111   resets    46            11 (2, 2, 2)             1740, 1349, 904    28,315
112   random    42            16 (3, 4, 3)             1911, 1411, 950    24,420
113   random    47            16 (3, 2, 2)             1864, 1476, 1003   27,242
114   random    47            9 (1, 1, 2)              1936, 1439, 937    27,858
115   workload  58            2                        554, 3, 0          32,168
116   resets    50            12 (3, 2, 1)             2003, 1552, 1027   27,269
====  ========  ============  =======================  =================  ===========

The 16 seeds completed 773 tap updates. Every random and resets seed wrote
values across the legal range of BUF_DELAY (1 to 1,012), DEC_DELAY (0 to 22)
and SCALE (0 to 13), 100 to 180 illegal values of each, and 340 to 450
unmapped accesses. Seven seeds started the SRAMs unknown. Two further sweeps
of 300,000 clocks with the runner's random profile (seeds 201 to 264) and
resets profile (seeds 301 to 348) also passed, with 798 and 482 tap updates.
The CI seed and the deliberate bug, a patch that loads release 2.0's stream-1
output registers a clock late, gave:

.. code-block:: text

   COMPARE PASS seed 6: 300000 clk cycles, 13 tap updates, 9 resets (core 4, APB 5; in updates 1,
     in status loads 1, in configuration transfers 2, 0 triggers missed), 524 APB reads, 403 APB writes,
     268 APB errors, 18313 sample beats, 2405 north-port words, 7573 valid chips
   COMPARE FAIL seed 1: chp_s1_i at 303678.480 ns, clk cycle 34986:
     compare_tb.release12.chp_s1_i = 'h00e, compare_tb.release20.chp_s1_i = 'h000
   COMPARE FAULT CAUGHT: 1 of 1 seeds stop on chp_s1_i or chp_s1_q

Four throwaway changes to a copy of release 2.0, not kept, also stopped on
the changed signal: the tap-store address off by one (``A_ADDR``), the error
response masked above address 0x80 (``apb_pslverr``), ``chp_s1_q`` without
its reset (unknown against 0 at 8.68 ns), and one clock of the
correlation-lags macro gated off (``A_CLK``).

3 Not compared
==============

The comparison is of the RTL only, with the kit's functional models, and no
netlist was compared this way. Internal registers are compared only where
they reach a port or a macro pin within the run. The macros' read data, their
tied test pins, and their address and data while release 1.2 does not enable
them are not compared, nor anything between falling edges. Not reached by the
stimulus: scan mode, ``clk`` stopped during a reset, reset edges within
200 ps of a clock edge (so weakness W13 is not exercised), drift between the
clocks, whose ratio is exactly 3, and ``pe_valid`` withdrawn or ``pe_data``
changed while waiting for ``pe_ready``. The three workload seeds send the
same sets and differ only in ``pclk`` phase, SRAM start and power-up timing.
