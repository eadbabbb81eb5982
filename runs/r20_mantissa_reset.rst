============================================================
r20: gate-level runs without the mantissa gates' reset term
============================================================

1 Cause
=======

The engine's two mantissa clock gates are also enabled while the core reset
is asserted, by review finding D2, so that their registers take the reset
value in a simulation whose reset is held from power-up. With the term
removed, the engine's unit check still passed, and no gate-level run had been
made (weakness W16). The released RTL keeps the term.

2 Run
=====

``make w16-gatesim`` clones the project into ``build/w16``, applies the
deliberate change ``tests/faults/w16_mantissa_reset.patch`` (the two enables
in ``ceq_solver.sv`` lose ``|| !rst_n``, nothing else), synthesizes release
2.0 in the copy and runs the sign-off's bench and gatesim checks there. It
ran at commit f0b9527 on 3 threads in 803 seconds, with the same RTL,
testbench and cases as the release. The copy takes release 2.0's routed
layout unchanged, since no layout was made of the changed netlist, so the
gate-level runs of the final netlist are a control and only those of the
synthesized netlist carry the change. The same gate-level runs were made on
the unchanged netlist in a second copy.

3 Result
========

Nothing fails. The synthesized netlist with the change has 35,661 cells
(35,641 unchanged, both counts synthesis's own with the 8 macros), and only
the 40 flip-flops behind the two gates differ.

=========================================  ===============  ===========================
Run                                        Netlist          Result
=========================================  ===============  ===========================
Locked testbench, RTL                      changed          12 of 12 cases pass
Gate-level, 3 random starts and all ones   changed, synth   12 cases from 4 starts pass
Gate-level, 3 random starts and all ones   released, final  12 cases from 4 starts pass
Gate-level, 3 random starts and all ones   unchanged, both  24 cases from 4 starts pass
=========================================  ===============  ===========================

The second row is the control in the same run, and the third the second
copy's synthesized and final netlists. Every run printed the same figures as run r17 (workload: chip interval 30,
tap update 17,062 clocks, latency 1,970).

The registers whose reset no test observes are listed below. All are
flip-flops with an asynchronous clear to 0.

==========================  ====  ================================  =============================================
Register                    Bits  Loaded when                       Read by
==========================  ====  ================================  =============================================
``u_solver.mantissa_q``     16    reciprocal done for Q             y operand of MAC lane 0 in the Q scaling
``u_solver.exponent_q``     4     reciprocal done for Q             lane 0's shift in the same steps
``u_solver.mantissa_p``     16    reciprocal done for P             y operand of MAC lane 1 in the P scaling
``u_solver.exponent_p``     4     reciprocal done for P             lane 1's shift in the same steps
==========================  ====  ================================  =============================================

Three reasons hide them. Every pivot starts the Q reciprocal at its clock 0
and the P reciprocal at clock 10, the banks load at about clocks 12 and 22,
and the scaling that reads them starts at clock 24. A probe added to a scratch
copy of the RTL and run through the locked testbench counted 344 to 1,720 Q
reads and 242 to 1,210 P reads a case, none of them before a load since the
last reset, with at least 12 clocks (Q) and 2 clocks (P) from load to read.
The sign-off's gate-level cell models also clear every flip-flop with an
asynchronous reset at power-up, so a reset held from power-up clears these
banks without an edge. And the RTL testbench starts every register at 0, its
reset value. In a short probe from random starts the changed RTL kept random
values in these banks after a reset held from power-up, and the released RTL
cleared them.

4 Not checked
=============

No layout was made of the changed netlist, and the four-state check was not
run on it. The probes were one-off runs and are not in the project.
