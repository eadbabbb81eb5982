=======================================
kiruna-ceq equalizer: design review
=======================================

1 Scope
=======

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it: ordinary operation, limits, errors, mode
changes, and the area, timing, clock and power budgets. A second pass over the
plan added five cases (S1 to S5). Each finding below gives the failing case,
its severity, the fix now in the design or the reason for none, and the
testbench run or flow run that covers it. Testbench runs are named by their
``+test`` argument.

2 Findings
==========

The findings of the first review are listed below.

=====  =============================================  ========  ==============================================  =====================================
Id     Failing case                                   Severity  Fix                                             Covered by
=====  =============================================  ========  ==============================================  =====================================
R1     An update that misses an output boundary by    serious   One set in flight: ``pe_ready`` low from        ``late`` (misses by 29 to 90 clocks,
       less than its write time leaves its set in               ``pe_last`` until the set is swapped in (to     the least that the shadow write slots
       the shadow half while the next set's writes              the last shadow write before releases 1.3 and   allow, with the next set held on
       begin, so a mix of two sets goes live                    2.3, see Q1). The last write sets the           ``pe_ready``; after a core reset, one
                                                                shadow-complete flag, a swap needs it and       set a slot missing each boundary by
                                                                clears it.                                      148 clocks), ``north`` (back-to-back
                                                                                                                sets under back-pressure)
R2     A one-sided reset during the configuration     serious   Transfer register without reset, loaded only    ``core_reset``, ``apb_reset`` (reset
       handshake loses a write or mixes old and                 on a new request seen with the acknowledge      in mid-transfer, access in the first
       reset bits in the core copy                              low. The core's acknowledge synchronizer        cycle after it, configuration checked
                                                                resets to busy. An APB reset transfers its      at the chip output)
                                                                reset values like a write.
R3     A core reset in the middle of a set makes a    serious   After a core reset the north port discards      ``core_reset`` (reset in mid-set),
       path estimate the noise variance of a new set            words up to and including the first             ``north`` (short and long sets)
                                                                ``pe_last``. A set whose ``pe_last`` is not
                                                                its 97th word is dropped and counted.
R4     Uncleared memories make outputs differ         serious   ``chp_valid`` stays low with zero data until    every run from random memory
       between starts after a core reset                        the first swap and until the buffer delay plus  contents; gate-level runs from
                                                                12 chips have been written.                     three random starts and all ones
                                                                                                                (sign-off gate simulation, 20 of 20
                                                                                                                passed in run r03)
R5     The tap-update goal cannot be seen by the      serious   UPDATE_CLOCKS register, read over APB. Goals    every run that completes an update
       testbench, and a goal on the workload alone              on the worst figures over all runs.             prints ``FIGURE tap_update_clocks``
       binds no other run                                                                                       from the register
R6     No reference for the slot boundary             serious   Position 0 starts slot 0, a slot is 2,560       ``workload``, ``slots``
                                                                positions, markers restart it (S2). The output
                                                                boundary follows the source position.
R7     The floorplan has no margin against the        serious   Minimum core of 1,540 x 1,232 um stated. North  floorplan target check in the flow
       56% core, none after rounding to rows                    row and solution macro placed from the queried  (macros inside the core, channels,
                                                                north and east edges. Edges on whole rows and   orientations, pin sides)
                                                                sites.
R8     The locked ceiling of 60,000 cells lets a      serious   Not changed. The 30,000 cells are an estimate,  cell count at every synthesis in the
       netlist of 90,000 cells pass the size check              and synthesis settings alone move the count by  runs table
                                                                about half.
R9     A zero-wait APB read with both sides           minor     Inputs decoded without a register, read data    ``apb_zero`` (back-to-back reads of
       registered returns the previous read's data              and error registered at the end of the setup    different registers)
                                                                phase.
R10    APB transfers complete during an APB reset,    minor     ``apb_pready`` low in reset and until the       ``apb_reset``
       and a read just after it can see a cleared               synchronized release plus one ``pclk`` cycle.
       register
R11    Gating the correlation clock outside an        minor     Intake, its word counter and the                ``workload`` (sets arrive while the
       update stops the north-port intake                       path-estimate macro on the free clock.          engine is idle)
R12    Buffer delays near 1,023 wrap the lag-11       minor     Legal range 1 to 1,012, other values answered   ``extremes`` (1 and 1,012 accepted,
       read onto newly written chips                            with ``apb_pslverr``.                           0 and 1,013 refused)
R13    An all-zero set with zero noise variance       minor     Pivot floor and saturating reciprocal in the    ``apb_zero``, and the engine's unit
       makes the first pivot zero                               model and the RTL.                              check
R14    The 64x64 macro's VDDARRAY! pins cover only    minor     A Metal5 strap is placed over the top 19 um of  sign-off grid and macros checks
       its top 19 um                                            the macro.                                      (both passed in run r03)
R15    With three MAC units a block product takes     minor     Figure corrected in the plan. The block is      UPDATE_CLOCKS figure
       24 clocks, not 21.3                                      built with two units.
R16    Skew and insertion delay were listed as own    minor     Measured only for the integration notes.        own clock report
       targets without a requirement behind them
=====  =============================================  ========  ==============================================  =====================================

The cases of the second pass are listed below. Each held for the plan.

=====  =============================================  ========  ==============================================  =====================================
Id     Failing case                                   Severity  Fix                                             Covered by
=====  =============================================  ========  ==============================================  =====================================
S1     A swap does not clear the shadow-complete      serious   A swap clears the flag, so a boundary without   ``late`` (a slot with no set, a
       flag, so a slot without a new set swaps the              a newly completed set keeps the active taps.    malformed set after a good one, a
       old or never-written half back in                                                                        first write just after the boundary)
S2     Slot timing counted from the core reset        serious   ``smp_slot`` marks the first chip of a radio    ``slots`` (marker obeyed, marker
       leaves every tap swap offset from the radio              slot and starts a slot when at least 1,024      too soon, 2,560 positions without
       slot after a reset in traffic                            positions have passed, and a marker too soon    marker; after a core reset, markers
                                                                restarts the count (releases 1.3 and 2.3, see   every 2,560 chips from position 168)
                                                                Q2).
S3     A configuration change in mid-traffic mixes    serious   Decision delay captured at the ``pe_last``      ``delay_change`` (source jump across
       two decision delays in one update, or two                handshake. Buffer delay and scale change only   a slot start, scaling change)
       windows in one chip, or skips a boundary                 at a position. A source jump across a slot
                                                                start counts as the output boundary.
S4     An APB access that spans the end of reset      minor     ``apb_pready`` held low for one ``pclk`` more   ``apb_reset`` (access whose setup
       completes with stale read data and no error              after the synchronized release, and read data   phase falls before the release)
                                                                and error also loaded while ``apb_pready`` is
                                                                low.
S5     The 30-clock schedule is not tied to the       serious   The schedule starts with the first complete     ``samples`` (beats at both ends of
       beats, so latency varies with the moment of              chip. The write slot is centred in a window of  the window, overrun and underrun)
       reset and a late chip is lost                            15 early and 14 late clocks. Early extra and
                                                                missing chips have defined results.
=====  =============================================  ========  ==============================================  =====================================

The floorplan change of the closure (spare cells, edge diodes, the backward
predictors moved east and placement at 60% density) was reviewed once more
against the requirements and the floorplan section. Its findings are listed
below.

=====  =============================================  ========  ==============================================  =====================================
Id     Failing case                                   Severity  Fix                                             Covered by
=====  =============================================  ========  ==============================================  =====================================
F1     Text put the backward predictors 18 um east    minor     Corrected to 45.44 um, with 45.44 um of the     specification, floorplan section
       of the tap macro's end; the gap is 45.44 um              113.28 um channel beyond the taps.
F2     Offsets of 830, 476, 291, 543 and 650 um are   minor     The script snaps every offset to the nearest    ``check-targets`` (macro rows and
       off the site and row grid                                site and row (829.92 um); the text says so.     pin sides)
F3     With 40 um halos on every side the read        serious   None needed. The halo is 40 um on the three     ``check-targets``, sign-off
       channel keeps 4 rows for 13,350 um2 of                   closed sides and 0 on the pin edge, which the   ``placement`` (run r06)
       bank registers and multiplexers                          text now states.
F4     The 48% fill does not follow from the cell     minor     Stated as the placer's count of movable cells   run r06 record (global route
       area (43.2%), and 60% rests on swelling                  over the free rows, with the r06 result at      0 edges over, tightest 93%)
       alone                                                    60%.
F5     484 spares are not 1% of 48,738                minor     Stated as 484 cells, 0.99%.                     run r06 record
F6     The cluster's tie cells are not counted, and   minor     Cluster table with each cell and its tied       ``check-targets`` (spare flip-flops
       8 inputs a tie cell needs 4 or 5 of them                 inputs; 4 tie-low and 1 tie-high a cluster,     tied and open), sign-off
                                                                185 in all, at most 8 inputs each.              ``electrical`` (fan-out)
F7     Spare flip-flops are off the chains, so one    serious   A change that uses a spare flip-flop joins its  no check until such a change
       put to use by a metal change is not scanned              scan pins into a chain of its clock in metal;
                                                                stated in the spare-cell section.
F8     Spare cells serve no function                  minor     Their reason, metal-only changes after
                                                                hand-off, is stated in the spare-cell section.
F9     A buffer added after the diode splits the      minor     Diodes placed after port buffering and the      ``check-diodes`` on the final
       input net and leaves the pin's gate                      tree, on the pin's own net, held through later  database
       unprotected                                              repair, and checked on the final database.
=====  =============================================  ========  ==============================================  =====================================

Release 1.0 was read once more for functional faults at limits, errors and
mode changes, from the interface specification and the RTL, and the layout
scripts were checked against the tool rule. The solver's arithmetic and
timetable were not traced again. The findings are listed below, and release
1.1 carries their fixes.

=====  =============================================  ========  ==============================================  =====================================
Id     Failing case                                   Severity  Fix                                             Covered by
=====  =============================================  ========  ==============================================  =====================================
P1     A core reset alone clears the core's status    serious   Release 1.1: the core's request synchronizer    status test (1,268 cases; ``make
       request synchronizer and acknowledge while               and acknowledge keep their state through a      test-status-release`` expects the
       the APB side's request stays high. After the             core reset, and the copy is never loaded in     fault on release 1.0's RTL, and it
       release the core loads the transfer register             reset. A reset of both to busy, tried first,    fails on the reset-to-busy patch
       again as the APB side captures it (clk edges             fails when the APB side raises a request in     and passes on 1.1 and 1.2), bench
       every 8.68 ns from 0, pclk edges at 2.0,                 the idle phase and takes the forced             and gatesim of 1.1, its sign-off
       28.04 and 54.08 ns, reset from 12 to 16 ns:              acknowledge as its answer, while the core       (runs r09 and r10)
       load at 52.08 ns, capture at 54.08 ns), so a             loads for that request after its release
       status read can mix old and new bits.                    (52 of 1,268 cases). Made metal-only with a
                                                                spare tie-high cell, inverter and NOR2.
P2     The tap store takes a shadow word in c0 and    minor     Specification corrected: words are taken in     bench run ``shadow_start`` (fails
       c0 + 1, since the write-slot flag leaves                 any cycle up to and including c0 + 1. The       with the earlier bench model), all
       reset at 1 and clears one cycle after the                bench's model of the write windows agrees. The  runs on both releases
       first chip. The specification allowed writes             hardware is unchanged.
       only before the schedule starts, so a model
       from it predicts UPDATE_CLOCKS 12 too high.
P3     The macro script called the router's own       minor     Soft blockages written by OpenROAD's database   routed DEF rebuilt byte-identical
       command ``block_macro_channels`` outside                 calls. The search for others found the tree     to release 1.0's (sha256
       the tools folder                                         builder's own skew option in the flow settings  951387cc...), record r09
                                                                (moved into the tools folder) and an older
                                                                option of a report command (changed).
=====  =============================================  ========  ==============================================  =====================================

Release 1.1 was read for the status crossing's behaviour when the two resets
are released at different times, and its failing case and the fix were
checked by a second reading against each handshake phase. The findings are
listed below, and release 1.2 carries their fixes.

=====  =============================================  ========  ==============================================  =====================================
Id     Failing case                                   Severity  Fix                                             Covered by
=====  =============================================  ========  ==============================================  =====================================
P4     Release 1.1 reads status never loaded while    serious   Release 1.2: the acknowledge can fall but not   status test, 9 power-up cases from
       the core is held in reset. After power-up                rise while the core is in reset, so it rises    unknown flip-flops (``make
       the core's request synchronizer and                      only at an edge that also loads the copy. Made  test-status-1.1`` expects the
       acknowledge follow the low request. With                 metal-only with a spare OAI21 and inverter of   fault, ``make test-status`` passes
       ``presetn`` released at 40 ns and ``rst_n``              the register file's cluster (7 nets). The       on 1.2), bench run ``core_held``
       held, the request rises at 158.24 ns, the                status test found no phase that it breaks.      (fails on 1.1), the four-state
       core acknowledges at 182.28 ns without a                                                                 check, release 1.2's sign-off
       load, and the APB side captures the                                                                      (runs r11 and r12)
       unloaded copy at 236.36 ns, so STATUS,
       EVENTS and UPDATE_CLOCKS read unknown bits
       instead of 0 until the first transfer after
       the core's release.
P5     The status test and the four-state check       serious   Status test cases from time 0 with ``rst_n``    the new cases and the changed check
       could not see P4: every status case                      held 13 to 42 ``pclk`` cycles after             fail on release 1.1 (271 failing
       released both resets together, and the                   ``presetn``, ``clk`` stopped until after the    cases; four-state check 5 unknown
       four-state check released ``rst_n`` seven                APB release in three of them, exact-zero        reads) and pass on 1.0 and 1.2;
       ``clk`` cycles after ``presetn`` and watched             reads, and an assertion that the acknowledge    release 1.1's own checks expect
       only from then.                                          never rises in reset. The four-state check      the fault
                                                                holds ``rst_n`` 16 ``pclk`` cycles and watches
                                                                from the APB release.
=====  =============================================  ========  ==============================================  =====================================

The plan of release 2.0, the area-recovered derivative, was read against the
requirements, the released RTL and the sign-off's rules before any of its RTL
was written. Its findings are listed below.

=====  =============================================  ========  ==============================================  =====================================
Id     Failing case                                   Severity  Fix                                             Covered by
=====  =============================================  ========  ==============================================  =====================================
D1     Release 1.2's testbench locked at              serious   Release 2.0's testbench stands at               CI runs lock, design and bench of
       ``tb/ceq_tb.sv`` would make release 1.2's                ``tb/v2/ceq_tb.sv``, equal to the copy that     releases 1.0, 1.1 and 1.2 unchanged;
       patch stop (hunks already applied), and                  release 1.2's patch makes. Releases 1.x keep    ``signoff lock`` passes; release run
       releases 1.0 and 1.1 would be signed off                 ``tb/ceq_tb.sv`` and do not run ``core_held``.  r23 signs them off again with their
       again with a testbench they were not released                                                            own testbench and rebuilds their
       with                                                                                                     routed DEFs equal to run r12's
D2     A bank with an asynchronous reset behind a     serious   A gate in front of registers with an            the locked testbench on the RTL
       gate that stays shut during reset never takes            asynchronous reset is also enabled while the    (``core_held`` reads BUF_DELAY and
       its reset value in simulation: BUF_DELAY                 reset is asserted, or the bank keeps its        the status registers exactly) and the
       would stay 0 and the status registers keep               multiplexer.                                    gate-level runs from random starts
       their random start in gate-level runs                                                                    and all ones (runs r17 and r21);
                                                                                                                ``make w16-gatesim`` for the mantissa
                                                                                                                gates (run r20, weakness W16)
D3     The 40,000-cell aim has little margin, and a   moderate  The cell and power aims are goals of release    per-unit figures before and after
       locked goal set before the per-unit count                2.0's own configuration. A miss after three     each step (runs r13 and r14); the
       could not be mended                                      well-founded attempts stays listed with its     release's goals in run r21 (35,633
                                                                best figure.                                    cells, 37.57 mW)
D4     With the testbench locked, a new mutant        moderate  A better test is proposed as a change to the    release 2.0's mutant check at each
       survivor in the changed RTL cannot get a                 locked copy and stands as a pending row until   landing and in run r21 (survivors W2,
       better test                                              it is locked.                                   W4 and W8 only)
D5     The plan's floorplan table put the backward    minor     Release 2.0 starts from the floorplan as        trial placement's congestion map (run
       predictors at 776 um, which overflowed above             built.                                          r15)
       the tap macro in run r06; the built floorplan
       uses 829.92 um
D6     The plan said every set keeps the same update  minor     Reworded: every update takes exactly as many    the locked testbench, which checks
       time; it follows the tap store's phase                   clocks as in release 1.2.                       ``pe_ready`` in the exact cycle;
       (16,540 to 17,070 clocks)                                                                                ``make compare`` (run r19)
D7     A new outline and new pin positions differ     minor     Release 2.0 is handed off as a new abstract,    release 2.0's views check (``make
       from release 1.x's hand-off                              and the integration notes say what changes for  v2-release-checks``) and the
                                                                the top.                                        integration notes, section 14, with
                                                                                                                the pin table (run r21)
=====  =============================================  ========  ==============================================  =====================================

The plan of release 2.1, the power-recovered drop-in for release 2.0, was
read against the requirements, release 2.0's specification, RTL, integration
notes, abstract and sign-off records, and the kit's timing and power models,
before any of its RTL was written. Its findings are listed below.

=====  =============================================  ========  ==============================================  =====================================
Id     Failing case                                   Severity  Fix                                             Covered by
=====  =============================================  ========  ==============================================  =====================================
L1     A tree rebuilt for power moves the mean        serious   The mean register arrival of each clock at the  ``check-arrivals`` in release 2.1's
       register arrival that the top balanced                   slow and fast corners stays within 50 ps of     release checks: all four within 50 ps
       against (3.041 ns slow, 1.264 ns fast on                 release 2.0's, with a delay at each tree's      (run r26); ``check-abstract``
       ``clk``), so the top's boundary paths lose               root. Port buffers and clock roots are left     passes; ``check-models`` fails,
       setup or hold, and the abstract check and                out of sizing. Each port's arcs and pin         3,947 arcs and capacitances outside
       the block's own timing would not see it                  capacitance in the new models stay within 50    the limits, listed on the pending
                                                                ps and 10% of ``views/2.0``.                    list (run r26); each check was seen
                                                                                                                to fail on release 1.2's bundle and
                                                                                                                on edited copies
L2     The first power aim (31.9 mW) did not follow   moderate  The split was measured first, the tree rebuilt  the power split before and after each
       from the plan: 7.1 mW of macro power is                  first, and the aim is 33.0 mW.                  step (runs r24 and r25), and the
       fixed, dropped reads save 0.03 mW, and the                                                               sign-off's power check (31.45 mW,
       engine's pipelines stop only in an update's                                                              run r26)
       bubbles
L3     "Buffers that no limit needs" included the     minor     Spare cells, port buffers, the gates beside     ``flow/v21/sizing.tcl`` holds them by
       spare buffers, the port buffers and the                  the edge diodes, clock roots and clock gates    name (run r25, step 5); downsizing
       cells beside the edge diodes                             are left out of sizing by name.                 was then not taken, and the release's
                                                                                                                edge-diode and views checks pass
                                                                                                                (run r26)
=====  =============================================  ========  ==============================================  =====================================

The plan of release 2.2, release 2.1 changed on its routed database for
release 2.0's port timing, was read against the requirements, the
specification's clock, timing and release 2.1 sections, runs r25, r26, r28
and r29, the integration notes, the port-cell trial script and the drop-in
checks. The committed timing models of releases 2.0 and 2.1 were compared pin
by pin with the model check. Nothing was built, placed or timed for the
review. Its findings are listed below.

=====  =============================================  ========  ==============================================  =====================================
Id     Failing case                                   Severity  Fix                                             Covered by
=====  =============================================  ========  ==============================================  =====================================
M1     A port register moved to release 2.0's         serious   Places first, then each moved register on a     run r30: the first try moved every
       place stays on its old leaf, so its clock                leaf of its own clock source near its new       interface cell with the tree cells
       wire grows by the distance moved (about 0.18             place, the tree cells that serve mostly moved   following, and still moved the
       ns at the slow corner for 1 mm) and loads a              sinks at their middle, then cells, arrivals     ``pclk`` mean by +325 ps and lost
       leaf that serves other sinks                             and hold. The release moves only the port       0.86 ns of setup; the per-step table
                                                                cells and edge diodes, so no register leaves    of the release
                                                                its leaf.
M2     A register accepted within 50 ps leaves        serious   Each port register's arrival is aimed at        ``check-register-arrivals`` and
       nothing of the 50 ps arc tolerance for the               release 2.0's own register arrival from the     ``check-models`` after the arrivals
       port cell and its wire                                   extracted arrivals, within 15 ps, and timed     step (run r30)
                                                                for each connection tried
M3     The APB arcs end at the response and           serious   The interface list holds the unregistered       ``flow/v22/interface_2.0.tcl`` with
       buffer-delay gates' enables, which no step               decode and the gates whose enable comes from a  its generator; the frozen and
       moved; a gated register moved outside its                port, and the APB register file as one          equivalence checks of the sign-off
       gate's subtree changes its clock                         cluster. A register is reconnected only to a    (run r30)
                                                                leaf of its own clock source, the same gate
                                                                and polarity.
M4     No step reaches the clock pins: ``clk``'s      moderate  Every ``pclk`` register is in the arrival       ``check-models`` clock and reset rows
       capacitance is 16% below release 2.0's, and              step. Release 2.0's first tree cell ahead of    and ``check-arrivals`` (run r30)
       ``pclk``'s minimum period follows every                  ``clk``'s delay chain was not taken, since its
       ``pclk`` register                                        delay moves the mean ``clk`` arrival out of
                                                                its window at one corner. The clock and reset
                                                                pins are listed as an interface of their own.
M5     22 of release 2.0's port cells are delay       moderate  Every port cell takes release 2.0's master in   ``check-models`` rows of ``chp``,
       cells; without them ``pe_data[11]`` misses               the cells step, and hold is repaired last in    ``pe`` and ``smp``; the sign-off's
       by -881 ps                                               both modes with the port cells held             hold in ``func`` and ``shift`` (run
                                                                                                                r30)
M6     Traced without case analysis, ``scan_en``      moderate  The interface is traced in mode ``func`` with   ``scripts/interface_logic.tcl`` and
       reaches every scan flip-flop, and each                   ``scan_en`` and ``scan_mode`` at 0. Scan chain  ``scripts/interface_pairs.py``; the
       chain's ends are internal registers                      ends and scan port cells are left out.          committed list (run r30)
=====  =============================================  ========  ==============================================  =====================================

Two faults of the schedule were found in releases 1.0 to 2.2 after their
release, each with its failing case worked cycle by cycle through the
interface specification and the RTL, and both were seen on the RTL of
releases 1.2 and 2.2. Releases 1.3 and 2.3 carry their fixes.

=====  =============================================  ========  ==============================================  =====================================
Id     Failing case                                   Severity  Fix                                             Covered by
=====  =============================================  ========  ==============================================  =====================================
Q1     One set a slot at a fixed phase, each update   serious   ``pe_ready`` stays low while a complete set     ``late``'s second phase (alone, it
       ending 1 to about 690 cycles after its                   waits for its boundary, so the next set's       fails on releases 1.2 and 2.2 and
       boundary's swap decision: the next set's                 ``pe_last`` is taken after the swap and *U* is  passes on 1.3 and 2.3); the
       first shadow write clears the flag before                unchanged. Only the swap clears the flag.       sign-offs of releases 1.3 and 2.3
       every boundary, so no set is swapped in and                                                              (runs r31 and r32)
       no chip leaves the block
Q2     Markers every 2,560 chips whose first comes 1  serious   A marker less than 1,024 positions after a      ``slots``' second phase (fails on
       to 1,023 positions after a slot start are                slot start starts no slot but restarts the      releases 1.2 and 2.2 at position
       ignored for good, so every swap stays that               count, so the second marker starts a slot.      2,733, passes on 1.3 and 2.3); the
       far ahead of the radio slot until the next               Every slot stays at least 1,024 positions       sign-offs of releases 1.3 and 2.3
       core reset                                               long, longer than any buffer delay, so the      (runs r31 and r32)
                                                                schedule's boundary rule still holds.
=====  =============================================  ========  ==============================================  =====================================

3 Weaknesses of the checks
==========================

The survivors of the mutant draws that no run of the testbench can catch are listed
below, each with the reason it changes nothing that the interface fixes, or the
logic it shows that nothing reads. Each stays a weakness of the checks.

=====  =============================================  ========  ==============================================  =====================================
Id     Failing case                                   Severity  Fix                                             Covered by
=====  =============================================  ========  ==============================================  =====================================
W1     Write enable of P work-array word 10 stuck at  weakness  None. The held index and data follow the        engine unit check, which catches the
       1, so the word takes the held write of port b            result tag of MAC lane 1, which names word 10   same mutant on words 0, 4 to 7 and 12
       in every idle clock                                      only in a clock that writes word 10 through     to 15
                                                                port b, so the extra write stores the value
                                                                just written. Equivalent at every port and
                                                                register.
W2     Reciprocal ``done`` one clock late and high    weakness  None. By the pivot timetable a mantissa is      engine unit check: the reciprocal
       while idle, which also zeroes the mantissa of            read only from 24 clocks after its pivot        harness holds ``done`` to the one
       its array for nine clocks after each start               starts until the next pivot of the same array   clock after the quotient completes
                                                                starts, so the update and its taps are          and checks 326 pivots against the
                                                                unchanged at the ports.                         model
W3     Test pin of the engine and FIR clock gates     weakness  None. The gates only save power. Between chips  no check at the ports
       stuck at 1, so neither gate ever closes                  the open FIR gate lets the accumulators take
                                                                stale products, but the first lane clocks of
                                                                each chip load both from the seed and the
                                                                combiner takes them at the clock after the
                                                                last product. The open engine gate clocks an
                                                                idle sequencer with no macro enabled and every
                                                                valid flag low.
W4     Synchronized pending flag stuck at 1, so the   weakness  None. Each transfer carries the current         ``delay_change``, ``apb_reset``,
       core repeats configuration transfers without             registers, so a write is still in force within  ``core_reset`` (writes in traffic,
       a write                                                  16 ``pclk`` plus 16 ``clk`` cycles of its       checked at the chip output)
                                                                access and never before. Only its cycle inside
                                                                that window moves, which the interface leaves
                                                                free.
W5     Transfer register loaded whenever the          weakness  None. The core samples the register only while  all runs with configuration writes,
       acknowledge is low, not only for a new                   the acknowledge is high, when it holds. The     checked at the chip output
       request                                                  pending flag then clears one ``pclk`` after a
                                                                write, a pulse of three ``clk`` cycles that
                                                                the core's synchronizer takes while idle, and
                                                                an in-flight transfer loads the new value
                                                                anyway.
W6     Stage 2 of the core's acknowledge              weakness  None in mode ``func``. The reset synchronizer   no check at the ports
       synchronizer without reset                               holds the core in reset for two edges after
                                                                ``rst_n`` rises, and at the first of them the
                                                                stage takes stage 1, which is reset busy. Only
                                                                with ``scan_mode`` high can a reset pass with
                                                                no clock edge.
W7     Stage 1 of the APB side's status-acknowledge   weakness  None. After an APB reset the status request     ``apb_reset`` (status reads after
       synchronizer without reset                               rises one ``pclk`` sooner, so the registers     each APB reset)
                                                                read zero for one cycle less, inside the 24
                                                                ``pclk`` cycles that the interface allows.
W8     Operand-stage slot register of the engine      weakness  None in mode ``func``. The engine's clock gate  no check at the ports
       without reset                                            is open while the core is in reset, so at the
                                                                first edge of the reset the register takes the
                                                                reset access stage and holds zero. Only with
                                                                ``scan_mode`` high can a reset pass with no
                                                                clock edge.
W9     Accumulator of MAC unit 0 loaded in every      weakness  None. The sequencer issues each product sum in  engine unit check, which passes with
       clock, not only with a valid term                        consecutive clocks from its first term, which   the mutant in both units
                                                                loads the start value, to its last, and the
                                                                sum is read in the next clock, so what the
                                                                accumulator takes in other clocks is never
                                                                read.
W10    North-port discard flag stuck at 0 in the      weakness  None. An update starts only after a complete    ``core_reset``, ``north`` (discarded,
       path-memory write enable, so discarded words             set, whose 97 words rewrite addresses 0 to 96,  dropped and complete sets)
       are written                                              and ``pe_ready`` is low while the engine uses
                                                                the memory. Words of dropped sets are written
                                                                in the same way.
W11    FIR rounding register loaded in every clock    weakness  None. The register follows the position's       ``extremes``, ``delay_change``
       except the first tap clocks                              scale, which changes once a chip period, 14     (scaling 0 and 13, a change in
                                                                clocks after the nominal completion, and lane   traffic)
                                                                0 takes the seed at the first lane clocks of
                                                                the same period, so it holds the value that
                                                                the first tap clock loads.
W12    Port b of both work arrays reads words 0 to    weakness  None in the frozen RTL. These read terms and    engine unit check, which gives the
       3, 5 to 7, 10, 11 and 15, which no schedule              their select flip-flops are logic that nothing  same taps with the terms removed
       step reads through it (bit 0 of word 0 stuck             reads: 170 cells with 10 flip-flops (3,323
       at 0 there survives)                                     um2) in the P array and 309 cells with 10
                                                                flip-flops (3,634 um2) in the Q array, by a
                                                                synthesis of the module alone.
W13    A core reset asserted within the setup time    weakness  None. The reset is asserted asynchronously, as  not covered; the status test keeps
       of the clk edge of a status load can leave               in release 1.0, and the interface               reset edges 0.1 ns or more from
       part of the transfer register loaded, and the            specification states the case. From release     clock edges
       APB side takes the mix                                   1.2 the mix is taken only if the acknowledge
                                                                still rises at that edge.
W14    Seven units of release 2.0 are not proved      weakness  None. The differences lie outside what the      ``make compare``, releases 1.2 and
       equal to release 1.2's by the equivalence                schedule issues, by the arithmetic's ranges     2.0 side by side at every output and
       checker: both work arrays (port b pruned),               and the port-b proof. The whole blocks never    macro pin: no difference in 16 seeds
       the solver (not equal with free inputs,                  differed side by side.                          of 1,000,000 clocks with 773 tap
       undecided from reset after 1,800 s), the MAC                                                             updates (run r19); make prove-read-b,
       unit (registers moved, undecided), the MAC                                                               make unit-mac, make unit-solver-v2,
       array (sums of more than 44 products overflow                                                            the locked testbench, mutants and
       the 38-bit accumulator) and the FIR lanes and                                                            gate-level runs
       combiner (ports changed, stream 1 one clock
       later)
W15    Seven units (register file, configuration      weakness  None. Every clear is released by a              the sign-off's recovery and removal
       crossing, intake, chip buffer, ingest,                   synchronizer, and the sign-off times recovery   checks (run r21); ``make compare``
       schedule and the top) are proved only when an            and removal.                                    with resets at random times (run r19)
       edge at the release of a clear is not counted
       (race: hold)
W16    The reset term of the engine's mantissa clock  weakness  None. The term stays in the RTL by the rule of  ``make w16-gatesim`` (run r20): with
       gates removed (review finding D2) passes the             finding D2. The sign-off's gate-level models    the term removed the locked
       engine's unit check, the locked testbench and            clear these flip-flops at power-up, and the     testbench, and the gate-level runs
       the gate-level runs. No test observes the                RTL testbench starts them at 0, so only a       from three random starts and all
       reset of ``mantissa_q``, ``exponent_q``,                 simulation from a random start without the      ones, all pass
       ``mantissa_p`` and ``exponent_p`` (40                    term keeps a random value.
       flip-flops), since every pivot loads them
       before its scaling reads them.
W17    The step terms of the sequencer slot's clock   weakness  None. In idle, drain and shadow-wait clocks     no check at the ports; the stage
       gate's enable stuck at 1 (release 2.1), so               the sequencer issues an empty slot, which the   activity run (``make stage-activity
       the slot is also clocked in the idle, drain              slot already holds one clock after its last     ACTIVITY_RELEASE=2.1``) shows the
       and shadow-wait clocks                                   issue. The mutant clocks it there as release    clocks that the gate saves
                                                                2.0 does, which only costs power.
=====  =============================================  ========  ==============================================  =====================================

