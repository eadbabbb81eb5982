=============================================
kiruna-ceq equalizer: chip-buffer address map
=============================================

1 Map
=====

The chip buffer holds 1,024 chips of 64 bits. The earlier architecture kept
them in one 1024x64 macro at word *a*, the chip address. The memory release
has withdrawn that shape, so the buffer is now two 512x64 single-port macros,
and every chip address *a* (0 to 1,023) maps to one bank and one word:

==============  ==============================  ===========================
Old address     Bank                            Word in the bank
==============  ==============================  ===========================
*a*             *a* mod 2 (address bit 0)       floor(*a* / 2) (bits 9 to 1)
==============  ==============================  ===========================

Some addresses, as examples:

==============  ======  ======
Old address     Bank    Word
==============  ======  ======
0               0       0
1               1       0
2               0       1
3               1       1
511             1       255
512             0       256
1,022           0       511
1,023           1       511
==============  ======  ======

The chip address is the chip position ("kiruna-ceq equalizer: ports and
registers", section 3.2) modulo 1,024, so consecutive chips alternate between the banks. The word layout is
unchanged: element *j* in bits 16\ *j* + 15 to 16\ *j*, its in-phase sample in
the upper byte and its quadrature sample in the lower byte.

2 Access
========

The write of a chip and the twelve lag reads of a period address one bank at a
time, and only that bank is enabled. The twelve reads of one output walk the
chip addresses *s*, *s* - 1, ..., *s* - 11 and so alternate between the banks.
The read pipeline keeps the four clocks of the single macro after the read
address register. They are the macro access, a register at each bank's output
pins, the bank multiplexer with its register, and the lane operand register.
Bank select travels with the address and steers the multiplexer in the third
clock.
