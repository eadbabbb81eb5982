============================================================
r27: releases 2.0 and 2.1 compared side by side
============================================================

1 Runs
======

Release 2.1 must keep release 2.0's function cycle for cycle at every port
and macro pin, and four of its units are not proved equal to release 2.0's by
the equivalence checker (section 3), so the whole blocks were compared as in
run r19. The comparison testbench (``tb/compare/compare_tb.sv``) now holds a
reference and a candidate ``ceq``, each built from its RTL with every module
renamed: release 2.0 (``rtl/v2``) and release 2.1 (``rtl/v2`` with
``rtl/v21/10_stage_gates.patch``). At every falling edge of ``clk`` and
``pclk`` it compares every output port and each macro's enable, and while
release 2.0 enables a macro also its write enable, address, write data and
clock, four-state, and stops at the first difference. The stimulus kinds,
resets and seeds are those of run r19. ``scan_en`` and ``scan_mode`` stay
low.

``make compare-2.1-long`` ran seeds 101 to 116 of 1,000,000 clocks each, four
at a time, in 1 minute 46 seconds. ``make compare-2.1``, the seed that CI
runs, and ``make compare-2.1-fault`` ran on the same RTL. Seeds 121 to 136 of
1,000,000 clocks (mixed kinds) and sweeps of 300,000 clocks over random seeds
201 to 264 and resets seeds 301 to 348 ran with ``tests/compare/run.py`` on
the same sources. ``make equiv-units-2.1`` proved each unit against release
2.0's, on 4 threads in 13 minutes 26 seconds.

2 Result
========

No difference was found in any seed. The long run's seeds are listed below.
They give the same stimulus as run r19, and every figure equals that run's.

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

The sixteen seeds hold 773 tap updates. The further seeds 121 to 136 held 731
tap updates and the two sweeps 798 and 482, and all passed. The CI seed gave::

   COMPARE PASS seed 6: 300000 clk cycles, 13 tap updates, 9 resets (core 4,
   APB 5; in updates 1, in status loads 1, in configuration transfers 2, 0
   triggers missed), 524 APB reads, 403 APB writes, 268 APB errors, 18313
   sample beats, 2405 north-port words, 7573 valid chips

The deliberate fault loads stream 1's output registers of release 2.1 a clock
late, and the comparison stopped on it::

   COMPARE FAIL seed 1: chp_s1_i at 303678.480 ns, clk cycle 34986:
   compare_tb.reference.chp_s1_i = 'h00e (release 2.0),
   compare_tb.candidate.chp_s1_i = 'h000 (release 2.1)
   COMPARE FAULT CAUGHT: 1 of 1 seeds stop on chp_s1_i or chp_s1_q

The comparison's own checks were seen to fail: a fault patch that fits no
candidate stops the fault target, and sources without the release labels
stop the run. The 1.2 and 2.0 targets (``make compare``, ``make
compare-fault``) gave run r19's lines again with the changed testbench.

3 Unit equivalence
==================

Each unit of release 2.1 was synthesized alone and proved against release
2.0's RTL of the same unit, with the units below it as black boxes. With no
patch applied all 19 units were proved in 53 seconds, which shows the
machinery. With the stage gates the verdicts are the following.

=============  ================================  ====================================================
Unit           Verdict                           Reason
=============  ================================  ====================================================
cmac           not equal at ``result_tag[0]``,   the result registers hold between valid results; the
               frame 12                          trace shows ``result_valid`` low on both sides there
solver         not equal at the forward          release 2.1 clocks a macro's output register only
               predictors' ``A_DIN[31]``, frame  after a read, which relies on the macro holding its
               2 (sequencer built in)            output between reads; the black box does not express
                                                 it
work_array_q   undecided, about 300 s            the gated held-write registers agree with release
                                                 2.0's only while ``held_valid`` is set, which the
                                                 checker does not infer
work_array_p   undecided, about 300 s            as work_array_q
seq            proved after a reset held one     the gated slot can differ only before the first
               clock, undecided from power-up    reset; ``slot_live`` is left out here and covered
                                                 inside the solver line
=============  ================================  ====================================================

The other 14 units (recip, corr, pe_intake, mac_array, fir_lane, fir,
tap_store, chip_buffer, ingest, schedule, apb_regs, cfg_sync, status_sync and
the top) were proved.

The four units that are not proved are covered by the side-by-side
comparison above, with the kit's SRAM models, and by the locked testbench.
``make equiv-units-2.1`` fails while they stand, and is not run in CI. Run
with the new code on release 2.0 against 1.2 (``make equiv-units-v2``), it
gave run r14's verdicts unit by unit.

4 Not covered
=============

The comparison is of the RTL, with scan mode off and reset edges kept 200 ps
from clock edges, as in run r19. Seeds 101 to 116 repeat run r19's stimulus,
so the new stimulus is that of seeds 121 to 136 and the sweeps.
