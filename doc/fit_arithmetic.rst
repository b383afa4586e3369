.. ===========================================================================
.. fit_arithmetic.rst
.. Fit number formats, algorithm and cycle count
.. ===========================================================================

The fit engine resolves each window with a Lawson-Hanson non-negative least
squares fit against 16 template columns. Every operation is an exact integer
operation, and the reference model (``model/fit.py``) computes the same bits
and the same cycle count as the RTL. Operands of the multiply-accumulate lanes
are 16 bits, products 32 bits and accumulators 40 bits.

4.1 Number formats
------------------

Each window is fitted in a scale of its own. The scale ``sh`` (0 to 12) is
12 less the bit length of the largest sample magnitude of the window, so a
window whose largest magnitude lies between 2048 and 4095 counts has
``sh`` = 0 and a quiet window gains up to 12 bits of resolution. The formats
are listed in the table below. A value written Q\ *m*.\ *n* is a signed
integer of *m* + *n* bits that stands for the integer divided by 2\ :sup:`n`.
"x units" are 2\ :sup:`-sh` ADC counts.

====================  ======  =================================================
Quantity              Bits    Format
====================  ======  =================================================
Sample y = raw - ped  13      ADC counts, signed
Template A            16      Q2.14, peak 1.0 = 16384
Gram G                16      Q4.12
b = A'y               18      x units (G x = b)
Amplitude x, z'       16      x units, signed
Factor entry L(i,j)   16      Q4.12
Reciprocal 1/L(i,i)   16 + 5  mantissa M (16384 to 32767) and shift t (9 to 18),
                              value M / 2\ :sup:`t`
Accumulator           40      x units x 2\ :sup:`12` (gradient, solves),
                              Q16.24 (pivot), x units x 2\ :sup:`15` (step)
Step alpha            16      Q1.15, 0 to 32767
Amplitude output      16      unsigned, 1/16 ADC count, 0 to 65535
====================  ======  =================================================

The output amplitude of a column is its feasible x shifted left by 4 - ``sh``
(or right by ``sh`` - 4, with the floor). A value above 65535 is clipped to
65535 and sets the saturation flag. A column that is not active reads 0.

Every product that feeds the substitution loop is reduced to 16 bits by one
of two rules:

* The loop input is the accumulator divided by 2\ :sup:`12` with the floor.
  Accumulators that feed it are started with 2\ :sup:`11` added, so the
  division rounds half up.
* The loop output is the product of that input and M, divided by
  2\ :sup:`t` with the floor.

Both rules saturate to the signed 16-bit range.

4.2 Memory image
----------------

The template and Gram memory holds two 16-bit entries a word, the first in
bits 15:0 and the second in bits 31:16. Its layout is given in the table
below, for column c (0 to 15), sample pair h and row pair m (0 to 7).

===============  ======================  ======================
Word             Bits 15:0               Bits 31:16
===============  ======================  ======================
8c + h           A(2h, c)                A(2h + 1, c)
0x80 + 8c + m    G(2m, c)                G(2m + 1, c)
===============  ======================  ======================

Column c = 2p + s holds the fast (s = 0) or slow (s = 1) template of position
p. The default templates are (1 - exp(-t/0.5)) exp(-t/tau), with tau 1.5
samples for the fast and 5.0 samples for the slow component, each scaled to a
peak of 1.0. Position p starts at sample 2.5 + p, so position 1 first shows in
the trigger sample (sample 4) and positions up to 7 cover pulses that start up
to six samples later. The Gram entries are
G(i, j) = floor((sum of A(k, i) A(k, j) + 2\ :sup:`15`) / 2\ :sup:`16`),
saturated to 16 bits. The engine uses the Gram entries as they are stored and
never derives them from the templates.

4.3 Correlation and scale
-------------------------

The correlator subtracts the pedestal of the window from each raw sample,
finds the scale ``sh`` and forms

  b(c) = floor(sum over k of A(k, c) y(k) / 2\ :sup:`14 - sh`)

saturated to 18 bits, for the 16 columns. It has a 13 x 16 multiplier of its
own, so the next window is correlated while the fit keeps both lanes. It reads
the template memory only in cycles that the fit leaves free, one word every two
cycles, and takes 283 cycles from the window's third beat when neither port is
contended. The engine holds two b sets in the factor memory (section 4.5), one
for the window being fitted and one for the next window. The correlator writes
each b value into its set in a cycle in which the fit does not use the factor
memory, which is always within a few cycles.

4.4 Active set
--------------

The fit keeps an active set P of at most eight columns in the order in which
they were added, a feasible amplitude vector x (every entry non-negative) and
the solution z of the unconstrained least squares problem on P. Each pass
does the following:

1. The gradient w(c) = b(c) x 2\ :sup:`12` - sum over P of G(c, i) x(i) is
   formed for all 16 columns.
2. The inactive column with the largest w is chosen, the lower column number
   on a tie. It is added when w is positive and at least
   ``MIN_GRADIENT`` x 2\ :sup:`8 + sh`; otherwise the fit ends.
3. The factor gains a row for the new column (section 4.5) and z is solved.
4. While some z(i) is zero or negative, the step
   alpha = min over those i of x(i) / (x(i) - z(i)) is taken (section 4.6),
   the first column of P with the smallest alpha is dropped with its x set to
   0, every other x(i) becomes max(0, floor(x(i) + alpha d(i) / 2\ :sup:`15`))
   with d(i) = z(i) - x(i) saturated to 16 bits, the factor rows after the
   dropped one are rebuilt and z is solved again.
5. Once every z(i) is positive, x = z.

``MIN_GRADIENT`` (control port 0x020) is in 1/16 ADC count of the gradient
A'(y - Ax) and resets to 320 (20 counts). With that value a window of noise
alone (sigma 2 counts) adds no column. ``MIN_AMPLITUDE`` (0x021, reset 16) is
applied by ``fit_output`` to the amplitudes of section 4.1.

Every add and every drop is a column change. The fit stops when it has made
eight changes, and then the iteration limit flag is set. It returns its last
feasible point x, so a drop that is the eighth change is not followed by a
refactor or a solve, and an eighth add whose z has a non-positive entry
returns the previous x with the new column at 0.

4.5 Factor and substitution
---------------------------

The factor L of the Gram submatrix of P (G_PP = L L') is kept in the factor
memory in slots: each active column owns one of eight slots, and an order
table gives the slot of each position of P. The limit of eight changes keeps
P at eight columns at most, so eight slots hold every fit. A drop removes the
position from the order table and moves its slot to the end, so no factor
entry moves. The table below gives the word layout for row slot r, column
slot s, q = 0 or 1, column pair p (0 to 7) and b set k. In the factor words,
lane e (bits 16e + 15 to 16e) holds slot 4q + e.

================  ===================================================
Word              Contents
================  ===================================================
4r + q            Row copy: L(row of slot r, column of slot 4q + e)
4p + 2 + k        b(2p) in bits 17:0 and b(2p + 1) in bits 35:18 of set k
32 + 4s + q       Column copy: L(row of slot 4q + e, column of slot s)
================  ===================================================

The reciprocal diagonals, z' and the amplitudes are kept in registers by slot.

A new row n for column c is the forward substitution of the column g(i) =
G(P(i), c): l(i) = (g(i) - sum over j < i of L(i, j) l(j)) / L(i, i). Its
pivot is G(c, c) x 2\ :sup:`12` - sum of l(i)\ :sup:`2`, and its reciprocal
square root gives the new diagonal. The forward solution z' of L z' = b is
extended by one entry with the same loop. The solve is the back substitution
of L' z = z'. A drop of position r rebuilds rows r onward one at a time; the
entries of each row before position r are kept.

Each row of a substitution passes through a loop of six registers: the
multiply by L(i, i - 1) in two stages, the subtraction, the multiply by the
reciprocal in two stages and the result register. A solved element therefore
reaches the next row's multiplier six cycles after the previous one, and a row
takes six cycles. Lane 0 carries both loop multiplies. Lane 1 forms the rest of
each row's sum during the row before it, at most six terms for eight columns,
so only the newest term is in the loop. Lane 0 squares the new entries for the
pivot in a free cycle of the same rows.

4.6 Iterative units
-------------------

The reciprocal square root takes the pivot accumulator p, clamps it to
2\ :sup:`12` to 2\ :sup:`32` - 1, finds the even shift 2u (u = 0 to 9) that
brings p 4\ :sup:`u` into 2\ :sup:`30` to 2\ :sup:`32` - 1, and forms
dn = floor(p 4\ :sup:`u` / 2\ :sup:`14`). The mantissa M is the largest
integer up to 32767 with M\ :sup:`2` dn no greater than 2\ :sup:`46`, and
t = 18 - u. A radix-4 digit recurrence gives M in nine cycles from the pivot.
Each step forms the three trial remainders for the digits 1 to 3 at once.
The part of the trials that depends on the digit of the step before is held
as a registered multiple of dn, so the digit of a step only selects results
and never feeds an adder in the same cycle.

The divider forms alpha = floor(x 2\ :sup:`15` / (x - z)) for x of 0 to 32767
and z of -32768 to 0. It returns 0 when x is 0 and 32767 when z is 0. A
radix-4 recurrence gives alpha in ten cycles for each candidate column.

4.7 Schedule and cycle count
----------------------------

The fit's cycle count runs from the cycle in which the fit takes a correlated
window to the cycle in which ``res_valid`` rises, and ``fit_cycles`` reports
exactly this figure. The load and the correlation of the window are not in it,
because they run while the previous fit holds the lanes. The phases of a fit
at two lanes are given in the table below, for k active columns, a new row n
rebuilt from position r, and c negative amplitudes in a drop.

==============  ========================================================
Phase           Cycles
==============  ========================================================
start           1
gradient        13 for k = 0, else 8k + 8
add (row n)     15 for n = 0, else 6n + 17
solve           5 for one column, else 6k + 2
interpolate     10c + ceil(k / 2) + 5
refactor        sum of the rows: 6n + 17 (r = 0, n > 0), 15 (n = 0),
                r + 18 (n = r > 0), 6(n - r) + 28 (n > r > 0)
output          k + 2
==============  ========================================================

The control of each cycle is decoded a cycle ahead and registered, so every
operand select, slot index and write enable of the data path starts at a
register. A phase that ends on a decision about data therefore waits one
cycle for the data path, which is the last cycle of the gradient (the choice
of column) and of the solve (the test for negative amplitudes).

The gradient reads two Gram rows a cycle, and its largest value is taken as
the terms leave the lanes. With no active column the gradient is b itself,
read from the factor memory one pair a cycle, which takes two cycles more.
A new row fetches the b of its column once, in a cycle with no other factor
traffic. The reciprocal square root starts in the cycle in
which the pivot is ready, and lane 1 forms the last sum of the new z' entry
while it runs.

The case of the design review, seven adds and one drop ending with six active
columns, is given by the model for a window of three pulses
(``python3 model/fit.py --worst-case``). Its phases are listed below.

==========================  ======
Phase                       Cycles
==========================  ======
start                       1
six passes (gradient, add,  498
solve, k = 0 to 5)
interpolate, two negative   28
amplitudes
refactor from position 0,   143
five rows
solve, five columns         32
seventh pass (k = 5)        133
output, six columns         8
total                       843
==========================  ======

The longest sequence of eight changes with one negative amplitude in each drop
is eight adds, 835 cycles. Each further negative amplitude in a drop adds 10
cycles. Over 4,200 random windows of the unit testbench, with ``MIN_GRADIENT``
from 0 to 2000, the longest fit took 863 cycles.

At one lane the gradient reads at half rate and each substitution row takes
max(6, j + 2) cycles for row j, and the same case takes 1067 cycles against a
target of 1800. At three or four lanes the count stays at its two-lane value,
because the gradient and the correlation are both limited by the single
template memory port at two entries a cycle. The targets of 600 and 450 cycles
are then missed until a second Gram read path is added, and the RTL is built
for two lanes only.
