========================================
r01: first synthesis of the whole block
========================================

1 Run
=====

The whole RTL at commit ce4b7b3 was synthesized at 8.680 ns at the slow corner
with kept registers, clock gates and the technology LEF (``make synth``), with
N_MAC = 2.

2 Result
========

The figures of synthesis's report are listed below.

=====================================  ==========================
Figure                                 Value
=====================================  ==========================
Cells                                  57,473
Registers                              7,442
Area, cells and macros                 1,443,743 um2
Area, cells alone                      845,607 um2
Estimated slack at 8.680 ns            +0.20 ns
=====================================  ==========================

The specification estimates about 30,000 cells, with the MAC count moving it
most. The block is 1.9 times that. A count of the engine alone, by a second
synthesis of ``ceq_solver``, gave about 40,600 cells: each complex MAC unit is
about 10,000 cells, and the two elimination work arrays, held in flip-flops
with random access, about 12,000. The rest of the block is about 14,500 cells.

3 Decision
==========

N_MAC stays at 2. A netlist with N_MAC = 3 was not built, because the
sequencer's schedule is written for two units and an assertion stops any other
value. A third unit would add about 10,000 cells and move the count further
from 30,000, so 2 is the nearer setting. The engine is being reduced in size
without any change of function, and the count is measured again at the next
synthesis.
