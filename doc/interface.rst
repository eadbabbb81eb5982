==========================================
kiruna-ceq equalizer: ports and registers
==========================================

1 Overview
==========

The block equalizes two receive antennas, each sampled twice per 3.84 Mcps chip,
for two MIMO streams. Samples enter on the west edge, path estimates on the
north edge, equalized chips leave on the east edge, and an APB3 register file on
the south edge sets the buffer delay, the decision delay and the output scaling.
Everything except the register file runs on ``clk`` (115.2 MHz, 30 clocks a
chip). The register file runs on ``pclk`` (38.4 MHz), asynchronous to ``clk``.

This document states what is seen at the ports and registers. Cycle numbers
count rising edges of ``clk`` unless ``pclk`` is named. Cycle *n* is the clock
period that ends with edge *n*: an input presented in cycle *n* is taken at
edge *n*, and a registered output that changes at edge *n* shows its new value
in cycle *n* + 1.

2 Ports
=======

The ports are listed below by edge. All outputs are driven by registers, except
``scan_out``, which the scan chains drive.

==================  ====  =====  =======  ==========================================
Port                Dir   Width  Clock    Function
==================  ====  =====  =======  ==========================================
``clk``             in    1               core clock, 8.680 ns
``rst_n``           in    1      async    core reset, active low
``pclk``            in    1               APB clock, 26.04 ns
``presetn``         in    1      async    APB reset, active low
``smp_valid``       in    1      clk      sample beat present
``smp_odd``         in    1      clk      beat is the second half-chip of a chip
``smp_slot``        in    1      clk      chip starts a radio slot (first beat only)
``smp_a0_i``        in    8      clk      antenna 0 in-phase sample
``smp_a0_q``        in    8      clk      antenna 0 quadrature sample
``smp_a1_i``        in    8      clk      antenna 1 in-phase sample
``smp_a1_q``        in    8      clk      antenna 1 quadrature sample
``pe_valid``        in    1      clk      path-estimate word present
``pe_ready``        out   1      clk      path-estimate word accepted
``pe_data``         in    32     clk      path-estimate word
``pe_last``         in    1      clk      last word of a set
``chp_valid``       out   1      clk      equalized chip present
``chp_s0_i``        out   10     clk      stream 0 in-phase chip
``chp_s0_q``        out   10     clk      stream 0 quadrature chip
``chp_s1_i``        out   10     clk      stream 1 in-phase chip
``chp_s1_q``        out   10     clk      stream 1 quadrature chip
``apb_psel``        in    1      pclk     APB select
``apb_penable``     in    1      pclk     APB access phase
``apb_pwrite``      in    1      pclk     APB write
``apb_paddr``       in    8      pclk     APB byte address
``apb_pwdata``      in    32     pclk     APB write data
``apb_prdata``      out   32     pclk     APB read data
``apb_pready``      out   1      pclk     APB ready
``apb_pslverr``     out   1      pclk     APB error
``scan_en``         in    1               scan shift enable, 0 in mode ``func``
``scan_mode``       in    1               scan test mode, 0 in mode ``func``
``scan_in``         in    8               scan chain inputs
``scan_out``        out   8               scan chain outputs
==================  ====  =====  =======  ==========================================

All sample, path-estimate, tap and chip values are two's complement.

3 West port: samples
====================

3.1 Beats and chips
-------------------

A beat is taken in every cycle in which ``smp_valid`` is high while the west
port is open (section 6). A beat carries both antennas' samples for one
half-chip instant. A chip is two beats: an even beat (``smp_odd`` low) and then
an odd beat (``smp_odd`` high). Any number of idle cycles may separate the
beats. A chip is complete in the cycle of its odd beat. An odd beat with no even
beat since the last complete chip is ignored, and a second even beat replaces
the first. ``smp_slot`` is read with the even beat only.

The four receive elements of a chip are numbered *j* = 2\ *a* + *p* for antenna
*a* and half-chip phase *p* (0 for the even beat, 1 for the odd beat).

3.2 Chip positions
------------------

Chips are written into the chip buffer at a fixed rate of one every 30 clocks.
The schedule starts with the first chip completed after the west port opens: let
its odd beat be presented in cycle *c*\ :sub:`0`. Position *k* (0, 1, 2, ...)
has the window of cycles *c*\ :sub:`0` + 30\ *k* - 15 to *c*\ :sub:`0` + 30\ *k*
+ 14, which is the nominal completion cycle with 15 clocks of early and 14 of
late tolerance. Each position is filled as follows:

* A chip completed in the window is written at position *k*.
* Every chip after the first completed in the same window is dropped and
  counted as a sample overrun.
* A window with no completed chip writes an all-zero chip at position *k*,
  without a slot marker, and counts a sample underrun.

Position numbers are what the buffer delay, the slot timing and the latency
refer to. The schedule runs on until the next core reset.

3.3 Slots
---------

A slot is 2,560 chip positions. Position 0 starts slot 0. A later position
starts a slot when its chip carried ``smp_slot`` (a marker) and at least 1,024
positions have passed since the last slot start. A position also starts a slot
when 2,560 positions have passed since the last slot start or since the last
marker that started no slot, whichever came later.

A marker less than 1,024 positions after the last slot start starts no slot,
but the count restarts from it. Markers every 2,560 positions therefore start
every slot from the second marker on, whatever the phase of the first, and
markers every 1,024 positions or more start every slot from the first marker at
least 1,024 positions after a slot start. Every slot is at least 1,024
positions long, so longer than any buffer delay. The marker lets the modem
align the tap swaps to the radio slot, and lets a test use shorter slots.

4 East port: chips
==================

4.1 Output schedule
-------------------

Position *k* yields one output, for the source position *s* = *k* - *D*, where
*D* is the buffer delay in force for that position (section 7.3), as the core
holds it in cycle *c*\ :sub:`0` + 30\ *k* + 14. The output is
presented in cycle *c*\ :sub:`0` + 30\ *k* + 50. If it is valid, ``chp_valid``
is high in that cycle alone and the four chip ports carry it. In every other
cycle ``chp_valid`` is low and the chip ports are zero.

An output is valid when the tap store holds active taps (section 5.3) and
*s* - 11 is at least 0, so that all twelve chips it reads have been written
since the schedule started. An invalid output leaves ``chp_valid`` low.

The sample-to-chip latency follows: for a chip whose odd beat arrives at its
nominal cycle *c*\ :sub:`0` + 30\ *s*, the output of source position *s* appears
30\ *D* + 50 cycles later. With the reset buffer delay of 64 this is 1,970
cycles. This is the schedule of the single-macro chip buffer, unchanged by the
two-bank buffer. Outputs are exactly 30 cycles apart while they are valid and
*D* does not change.

4.2 Arithmetic
--------------

Let *x*\ :sub:`j`\ [*n*] be the complex sample (I + jQ, 8 bits each) of element
*j* in the chip at position *n*, and *w*\ :sub:`t`\ [*l*][*j*] the active
complex tap (8 bits each) of stream *t*, chip lag *l* and element *j*. For
source position *s* the output of stream *t* is

    *a*\ :sub:`t` = sum over *l* = 0..11 and *j* = 0..3 of *w*\ :sub:`t`\ [*l*][*j*] x *x*\ :sub:`j`\ [*s* - *l*]

computed exactly as a complex integer product sum, then scaled by the
register field SCALE (*S*): each of the real and imaginary parts becomes
floor((*a* + *r*) / 2\ :sup:`S`), with *r* = 2\ :sup:`S-1` for *S* > 0 and *r* = 0
for *S* = 0, saturated to the range -512 to 511. The in-phase ports carry the
real part and the quadrature ports the imaginary part.

5 North port: path estimates and taps
=====================================

5.1 Sets
--------

A transfer takes place in every cycle in which ``pe_valid`` and ``pe_ready`` are
both high. A set is 97 words, the last marked by ``pe_last``:

===========  ==================================================================
Word         Contents
===========  ==================================================================
0            noise variance, unsigned, in bits 15 to 0; bits 31 to 16 are ignored
1 to 96      path estimate of transmit stream *t*, receive antenna *a* and
             half-chip tap *n* (0 to 23) at word 1 + 24 (2\ *t* + *a*) + *n*:
             in-phase part in bits 31 to 16, quadrature part in bits 15 to 0
===========  ==================================================================

A set whose ``pe_last`` comes on a word other than the 97th is dropped and
counted in the dropped-set count. Words after the 97th, up to ``pe_last``, are
ignored. The word after any ``pe_last`` starts a new set.

After a core reset, the north port discards every word up to and including the
first ``pe_last``, because the channel estimator may have been stopped in the
middle of a set. The reset at power-on is a core reset like any other, so the
channel estimator sends one word with ``pe_last`` (or a whole set, which is
then discarded) before its first set. A set discarded so is not counted as
dropped.

5.2 Tap update
--------------

The handshake of the 97th word, with ``pe_last``, starts a tap update. Let it
take place in cycle *h*. The decision delay is taken from the core's
configuration in that cycle and holds for the whole update. The last tap of
the update is written to the shadow half of the tap store in cycle *h* + *U*,
and the register UPDATE_CLOCKS then reads *U*. *U* is at most 20,000.
``pe_ready`` is low from cycle *h* + 1 until the set is swapped in, and high
again in the cycle after its swap (section 5.3). Only one set is in flight at a
time, so a set arriving during an update, or while a complete set waits for
its slot boundary, waits on ``pe_ready``.

The taps of an update are those that the document "kiruna-ceq equalizer: tap
arithmetic" gives for the set and the decision delay. They are written as 24
words, one for each lag and stream. The tap store takes a word in any cycle up
to and including *c*\ :sub:`0` + 1, and after that only in cycles
*c*\ :sub:`0` + 30\ *k* + 13 to *c*\ :sub:`0` + 30\ *k* + 18. The first word
of an update is offered in cycle *h* + 16,356, and each later word 8 cycles
after the one before it was taken. The last word sets the shadow-complete flag
from the cycle after the one in which it is taken.

5.3 Slot boundary and swap
--------------------------

The output of position *k* is an output slot boundary when its source position
*s* started a slot, or when a position skipped since the previous output's
source position started a slot (a buffer delay that falls skips positions). A
source position below 0 starts no slot.

At an output slot boundary the tap store swaps its halves if the shadow-complete
flag is set in cycle *c*\ :sub:`0` + 30\ *k* + 15, which means that the last
tap of the update was written in an earlier cycle. The swap makes the shadow
taps active for this output and the following ones, clears the shadow-complete
flag, and sets the taps-active status bit. ``pe_ready`` rises in cycle
*c*\ :sub:`0` + 30\ *k* + 16, unless the core is in reset or fetching its
configuration. A boundary with the flag clear keeps the current taps.

A set whose last tap misses the boundary waits for the next one. No new set is
taken while it waits, so every complete set is swapped in at the first
boundary after it completes, and the active taps never mix two sets. No tap
word is taken while the flag is set, and so none in the cycle of a swap.

After a core reset the taps are not active until the first swap, and the tap
store holds whatever the macro held.

6 Resets
========

6.1 Core reset
--------------

``rst_n`` low resets every ``clk`` register at once. Its release is synchronized
by two ``clk`` stages. While the core is in reset, and until it has fetched the
configuration, the west port is closed (beats are ignored), ``pe_ready`` is low,
``chp_valid`` is low and the chip ports are zero.

After the release the core fetches the APB configuration (section 7.3). The
fetch takes at most 8 ``pclk`` cycles plus 8 ``clk`` cycles after the
synchronized release, or after the APB side's own release if that comes later.
When the fetch is complete, the west port opens and ``pe_ready`` rises in the same
cycle. The chip schedule of section 3.2 then starts anew with the first complete
chip, so both beats of that chip must arrive after the opening. A core reset
clears the core's copy of the configuration, the chip schedule, the slot count,
the shadow-complete flag, the taps-active bit, the update in progress, the
event counts of the EVENTS register and the update clock count of
UPDATE_CLOCKS. It does not change the APB registers.

6.2 APB reset
-------------

``presetn`` low resets every ``pclk`` register at once. Its release is
synchronized by two ``pclk`` stages. ``apb_pready`` is low while the APB side is
in reset and for one more ``pclk`` cycle after the synchronized release. An
access started in that time waits and then completes as a normal access, with
its read data and error taken in the cycles while it waits. An APB reset alone
returns the registers to their reset values, and these are then transferred to
the core like a write. The core keeps running with its old configuration until
that transfer completes. The reset values are in force in the core no later
than 16 ``pclk`` cycles plus 16 ``clk`` cycles after ``presetn`` rises, and a
write whose transfer has not completed when ``presetn`` falls may never take
effect.

7 Registers
===========

7.1 Access
----------

The register file is an APB3 slave with no wait states once out of reset. Its
setup phase decodes the address and write data, and ``apb_prdata`` and
``apb_pslverr`` are valid in the access phase. A write takes effect at the edge
that completes the access, so a read in the next access returns the new value.

``apb_pslverr`` is high, and nothing changes, for an address that is not in the
table below or not a multiple of 4, a write to a read-only register, and a write
of a value outside the field's legal range. A read with an error returns zero.

7.2 Register map
----------------

The registers are listed below. Byte addresses are on ``apb_paddr``.

=======  ==============  ======  ==========  =========================================
Address  Name            Access  Reset       Contents
=======  ==============  ======  ==========  =========================================
0x00     ID              RO      0x43455101  block identification
0x04     BUF_DELAY       RW      64          buffer delay *D* in chips, legal 1 to 1,012
0x08     DEC_DELAY       RW      11          decision delay in chips, legal 0 to 22
0x0C     SCALE           RW      8           output scaling *S*, legal 0 to 13
0x10     STATUS          RO      0           bit 0 taps active, bit 1 shadow complete,
                                             bit 2 update busy, bit 3 west port open
0x14     EVENTS          RO      0           bits 7 to 0 completed updates (wrapping),
                                             15 to 8 dropped sets, 23 to 16 sample
                                             overruns, 31 to 24 sample underruns
                                             (each saturating at 255)
0x18     UPDATE_CLOCKS   RO      0           *U* of the last completed update,
                                             saturating at 65,535
=======  ==============  ======  ==========  =========================================

Bits that the table does not name read zero.

A write to BUF_DELAY, DEC_DELAY or SCALE is legal only when the whole 32-bit
value lies in the legal range. The buffer-delay range keeps all twelve lag reads
within the 1,024 chips held and behind the write. A legal write that repeats the
current value is still transferred.

7.3 Configuration and status transfer
-------------------------------------

BUF_DELAY, DEC_DELAY and SCALE cross to ``clk`` by a four-phase handshake that
the core starts, after its own reset and whenever a write or an APB reset has
left a transfer pending. A write is in force in the core no later than 16
``pclk`` cycles plus 16 ``clk`` cycles after its access completes, and never
before. A new buffer delay or scale takes effect only at a position, for all of
that position's output: position *k* uses the values that the core holds in
cycle *c*\ :sub:`0` + 30\ *k* + 14. A new decision delay takes effect at the next update
that starts (section 5.2). Writes that follow each other faster than the
transfer are all transferred in order or merged, and the last one written is
the one in force at the end.

STATUS, EVENTS and UPDATE_CLOCKS are copied from the core by a second
four-phase handshake, which the APB side repeats without pause. The APB side
raises its request when it sees the core's acknowledge low. At the first
``clk`` edge at which the core sees the request high while its acknowledge is
low, it loads one set of the three values into a transfer register and raises
the acknowledge. The APB side takes the transfer register into the three
registers at the first ``pclk`` edge at which it sees the acknowledge high, and
drops its request at the same edge. The core drops the acknowledge when it sees
the request low. The transfer register does not change while the request and
the acknowledge are both high, so every read returns one set of values that the
core held in one ``clk`` cycle, never a mix of old and new bits. A read returns
the core's values of at most 24 ``pclk`` cycles earlier, where only the time in
which the core is out of reset is counted. The ``clk`` cycle in which a STATUS
bit or a count of EVENTS or UPDATE_CLOCKS follows its event is free within
three cycles.

The core's request synchronizer and acknowledge have no reset, and neither has
the transfer register. While the core is in reset it never loads the transfer
register, and its acknowledge can fall but not rise, so a request raised then
waits. The acknowledge rises at the first ``clk`` edge after the core's release
at which the core sees the request, and that edge also loads the register. A
read during a core reset, and after its release until that transfer, returns
the values that the APB side took last, which are zero after power-up or an
APB reset. After power-up, with both resets asserted and ``clk`` running, the
core's synchronizer and acknowledge follow the APB side's low request within
three ``clk`` cycles. The APB side's request resets low and its acknowledge
synchronizer resets to busy, so after an APB reset the APB side raises a
request only once it sees the acknowledge low. An APB reset sets the three
registers to zero, and they read zero for at most 24 ``pclk`` cycles after its
release, counted the same way.

The handshake's phases are request rising (request high and not yet answered),
acknowledge seen (acknowledge high and the register not yet taken), capture
(the ``pclk`` edge that takes it), return to zero (request low and acknowledge
still high) and idle (acknowledge low and no new request yet). The outcome of a
reset of one side alone in each phase is given below.

================  ======================================  ======================================
Phase             Core reset alone                        APB reset alone
================  ======================================  ======================================
Request rising    The acknowledge stays low until the     The request falls and the registers
                  core's release. The edge that raises    read zero. A load that the core makes
                  it loads the register, and the APB      for the request is not taken, because
                  side takes the new values.              the APB side first waits for the
                                                          acknowledge low.
Acknowledge seen  The acknowledge stays high and the      The transfer is abandoned and the
                  transfer register keeps the values      registers read zero. The core drops
                  just loaded, which the APB side takes.  the acknowledge when it sees the
                                                          request low.
Capture           The transfer register does not change,  Before the capture edge the outcome is
                  so the capture edge takes it whole.     that of acknowledge seen. After it the
                                                          registers read zero.
Return to zero    The core drops the acknowledge when it  The registers read zero. The next
                  sees the request low, in reset or not,  request is raised once the APB side
                  and no load is made.                    sees the acknowledge low.
Idle              The next request waits for the core's   The outcome is that of return to zero.
                  release, as in request rising.
================  ======================================  ======================================

The core reset is asserted asynchronously. A core reset that starts within the
setup time of the ``clk`` edge of a load can leave the transfer register with
part of the new values. If the acknowledge still rises at that edge, the APB
side takes them. Otherwise the register is loaded again, whole, at the first
edge after the release. This is the one case in which a read can return a mix,
and it is not covered by a test.

The top should run ``clk`` while the core is in reset, with at least three
``clk`` edges while ``presetn`` is still asserted. The block itself works with
``clk`` stopped, since the APB side then waits for the acknowledge and reads
return zero. A four-state simulation of the top, however, starts the core's
synchronizer and acknowledge unknown. An RTL simulation still reads zero, but
at gate level the unknown acknowledge makes the APB side's request and the three
registers unknown. With no ``clk`` edge while ``presetn`` is asserted, the
unknown value goes round the handshake and stays until the next APB reset. With
one or two edges, the reads are unknown until the first transfer after the
core's release.

8 Scan
======

In mode ``shift`` ``scan_en`` and ``scan_mode`` are high, and both clocks run at
40 ns. Chains 0 to 6 are clocked by ``clk`` and chain 7 by ``pclk``, from
``scan_in[i]`` to ``scan_out[i]``. ``scan_mode`` high passes both reset ports
straight to the flip-flops, and ``scan_en`` high makes every clock gate
transparent. In mode ``func`` both are held low and ``scan_out`` has no
function.
