=====================================
kiruna-ceq equalizer: tap arithmetic
=====================================

1 Tap-update arithmetic
=======================

A tap update turns one path-estimate set into the 24 tap words of both
streams. It forms the 4x4 block-Toeplitz correlation of the received
elements, solves the LMMSE normal equations for the decision-delay column of
each stream by the block Levinson (Whittle) recursion, and writes one 16-bit
I/Q word per lag, stream and element to the tap store, which rounds it to
8 bits. Every step is exact integer arithmetic on 16-bit complex operands
with a 40-bit accumulator, and the rounding and saturation of each stored
value is fixed below, so the taps are bit-exact against the reference model.

1.1 Number formats
------------------

Every stored quantity is a complex pair of 16-bit two's complement parts.
Its scale is given by the number of fraction bits listed below.

==================================  =============  ===============================
Quantity                            Fraction bits  Unit of the integer value
==================================  =============  ===============================
Path estimate *g*                   0              1/256 sample LSB
Noise variance *v*                  0              1/4 sample LSB squared
Correlation lag *R*, error powers   0              2\ :sup:`14` path units squared
Mismatch *D*, residual *e*          0              as *R*, and as *g*
Predictor *A*, *B*, gains           12             dimensionless
Pivot-row entries of *R* units      13             dimensionless
Solution *f*                        12             path unit per *R* unit
==================================  =============  ===============================

With samples at 32 LSB RMS the diagonal of R[0] is near 5,000, which leaves
about 8 dB of headroom before saturation.

1.2 Primitive operations
------------------------

A product is the exact complex product of two 16-bit operands, either of which
may be conjugated. A conjugated operand is exact, and only a stored adjoint
saturates, so step 5 takes D\ :sup:`H` from D and not from the adjoint stored
for step 4. A value is stored through the narrowing rule

    narrow(*a*, *s*) = saturate\ :sub:`16`\ (floor((*a* + 2\ :sup:`s-1`) / 2\ :sup:`s`))

applied to the real and the imaginary part of an accumulator *a*, with the
rounding term omitted for *s* = 0. Every accumulation starts from a preload
shifted left by the same *s* (or from zero), adds or subtracts the products,
and is narrowed once. No intermediate sum exceeds 40 bits. A conjugate
transpose that is stored (the adjoint) saturates the negated imaginary part.

Release 2.0 accumulates in 38 bits. A sum has at most 44 products, each below
2\ :sup:`31` in magnitude, and the preload stays below 2\ :sup:`30` +
2\ :sup:`17`, so every partial sum fits in 38 bits and the narrowed values
are those of the 40-bit accumulator.

1.3 Correlation
---------------

Element *j* = 2\ *a* + *p* of chip lag *i* of stream *t* is the path estimate
of half-chip tap 2\ *i* + *p* of the pair (*t*, *a*), written
*g*\ :sub:`t`\ [*i*][*j*]. The correlation lags are

    R[*k*][*r*][*c*] = narrow(*v* 2\ :sup:`14` [*k* = 0, *r* = *c*] + sum over *t* and *i* = *k*..11 of *g*\ :sub:`t`\ [*i*][*r*] conj(*g*\ :sub:`t`\ [*i* - *k*][*c*]), 14)

for *k* = 0 to 11, which is 2,496 complex products. Block (*l*\ :sub:`1`,
*l*\ :sub:`2`) of the 48x48 matrix *T* is R[*l*\ :sub:`2` - *l*\ :sub:`1`], with
R[-*k*] = R[*k*]\ :sup:`H`.

1.4 Right-hand side and filter convention
-----------------------------------------

For decision delay *d* the 4x2 block *c*\ [*l*] of the right-hand side holds
*g*\ :sub:`t`\ [*d* - *l*][*j*] in row *j* and column *t* where 0 <= *d* - *l*
<= 11, and zero elsewhere. The recursion solves *T f* = *c*. The stored tap of
stream *t*, lag *l* and element *j* is *w* = conj(*f*\ [*l*][*j*][*t*]), with
the negated imaginary part saturated, so that the filter sum of the port
specification, taken without a conjugate, is the LMMSE estimate of stream
*t*'s chip *d* chips before the newest chip.

1.5 Block Levinson recursion
----------------------------

The recursion keeps forward predictors A[0..*n*] and backward predictors
B[0..*n*], with A[0] = B[0] = *I* (4,096 on the diagonal), the forward error
power *P* and the backward error power *Q*, both starting at R[0], and the
solution blocks f[0..*n* - 1]. Orders *n* = 0 to 11 each take the steps below,
and order 11 stops after step 3.

1. Mismatch, for *n* < 11: D = narrow(sum over *i* = 0..*n* of R[*n* + 1 - *i*]\ :sup:`H` A[*i*], 12).
2. Residual: *e* = narrow(*c*\ [*n*] 2\ :sup:`12` - sum over *i* = 0..*n* - 1 of R[*n* - *i*]\ :sup:`H` f[*i*], 12).
3. Backward elimination of *Q* against [*e* | D] (section 1.6) gives
   the step *u* = *Q*\ :sup:`-1` *e* and the gain *X*\ :sub:`a` = *Q*\ :sup:`-1` D.
   The solution becomes f[*i*] = narrow(f[*i*] 2\ :sup:`12` + B[*n* - *i*] *u*, 12)
   for *i* = 0..*n*, with f[*n*] = 0 before the step.
4. Forward elimination of *P* against D\ :sup:`H` gives *X*\ :sub:`b` = *P*\ :sup:`-1` D\ :sup:`H`.
5. Error powers: *P* = narrow(*P* 2\ :sup:`12` - D\ :sup:`H` *X*\ :sub:`a`, 12) and *Q* = narrow(*Q* 2\ :sup:`12` - D *X*\ :sub:`b`, 12).
6. Predictors, from the old blocks, for *i* = 1..*n* + 1 with A[*n* + 1] = B[*n* + 1] = 0:
   A[*i*] = narrow(A[*i*] 2\ :sup:`12` - B[*n* + 1 - *i*] *X*\ :sub:`a`, 12) and
   B[*i*] = narrow(B[*i*] 2\ :sup:`12` - A[*n* + 1 - *i*] *X*\ :sub:`b`, 12).

The solution after order 11 is the filter.

1.6 Elimination, pivot floor and reciprocal
-------------------------------------------

An elimination is Gauss-Jordan on the 4x4 matrix *M* (*P* or *Q*) with its
right-hand columns, pivots 0 to 3 in order and no exchange. The work array
holds the columns of *M* right of the current pivot and the right-hand
columns. An entry keeps the units of its column (*R* units, or those of D or
*e*) until its row has been pivoted, and then carries the column's fraction
bits: 13 for a column of *M*, 12 for D and for *e*.

For pivot *k* the real part of the diagonal entry is raised to the pivot floor
of 16 and normalized: *d* = max(Re *M*\ [*k*][*k*], 16), shifted left by the
exponent *x* (0 to 10) that brings it to 2\ :sup:`14` or above. The
reciprocal is the mantissa *m* = floor((2\ :sup:`29` - 1) / (*d* 2\ :sup:`x`)),
which lies in 16,384 to 32,767, so 1/*d* is *m* 2\ :sup:`x - 29` and the
reciprocal can never overflow. Each entry of the pivot row right of the pivot
becomes narrow(entry *m*, 29 - *x* - *F*), where *F* is the column's fraction
bits. Each other row *i* then becomes narrow(entry 2\ :sup:`s` - *M*\ [*i*][*k*]
*p*, *s*), where *p* is the new pivot-row entry of the column, *M*\ [*i*][*k*]
the row's entry in the pivot column before the step, and *s* is *F* for a row
not yet pivoted (*i* > *k*) and 13 for a pivoted one. An all-zero set with zero
noise variance meets the floor at every pivot and gives zero taps.

1.7 Tap words
-------------

Shadow word 2\ *l* + *t* carries conj(f[*l*][*j*][*t*]) for *j* = 0 to 3. The
tap store rounds each part with TAP_SHIFT = 7:

    tap = saturate\ :sub:`8`\ (floor((*x* + 64) / 128))

so an 8-bit tap is 32 times *f* in its natural unit. At 32 LSB RMS the peak
taps are about 20 to 55 at 10 dB SNR and up to about 85 at 20 dB, and they
saturate only for a single strong path above 20 dB.

1.8 Accuracy
------------

The fixed-point solution was compared with a double-precision solve of the
same integer set and noise variance, for one-, two- and four-path 2x2
channels with root-raised-cosine pulses, decision delays 6, 11 and 16 and
samples at 32 LSB RMS. The table gives the relative error of the 16-bit
solution, before the tap store's rounding.

=========  ======  =======
SNR (dB)   Median  Maximum
=========  ======  =======
10         1.1 %   1.5 %
15         3.2 %   4.6 %
20         14 %    18 %
=========  ======  =======

Rounding the correlation to 16 bits alone gives 0.4 %, 1.3 % and 4 % at these
points. Above 15 dB the 16-bit error powers and mismatches limit the
accuracy.

2 Update schedule
=================

The engine's one sequencer runs a fixed schedule that does not depend on the
data. Two complex MAC units share it, and each clock the sequencer issues one
product to each unit and one access to each of the five 256x32 memories. The
memories hold the following.

===============  =====================================================
Memory           Contents
===============  =====================================================
Path estimates   the set (words 0 to 96), the mismatch D (128 to 143)
Correlation      R[0..11] (0 to 191), *Q* (192 to 207)
Forward          A[1..11] (0 to 175), *P* (176 to 191)
Backward         B[1..11] (0 to 175)
Solution         f[0..11] (0 to 95)
===============  =====================================================

At the start of an update the set is copied into the solution and forward
memories, so that each operand of the correlation has a port of its own. The
two eliminations run in register arrays of 40 and 32 words, one on each MAC
unit, and the predictor pairs are read a row at a time into row buffers.

The steps and their clock counts are given below for order *n*.

=======================================  ===================================
Step                                     Clocks
=======================================  ===================================
Copy of the set                          107
Correlation (2,496 products)             1,258
Mismatch and residual                    64 (*n* + 1) + 10
Eliminations, both together              264
Error powers and solution                4 max(32, 8 (*n* + 1)) + 10
Predictor pairs                          64 (*n* + 1) + 10, plus 4 for *n* > 0
Order 11 (residual, elimination, step)   956
=======================================  ===================================

Word 0 of the taps is first offered in cycle *h* + 16,356, where *h* is the
cycle of the ``pe_last`` handshake, and each further word is offered 8 clocks
after the cycle in which the tap store took the one before. With the tap store
ready in every clock, *U* is therefore 16,540. A tap store that is ready in 6
of every 30 clocks adds at most 29 clocks of wait to each word, so *U* stays
below 17,240.
