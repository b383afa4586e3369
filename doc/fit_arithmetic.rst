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

The fit keeps an active set P of at most 16 columns in the order in which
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
   with d(i) = z(i) - x(i) saturated to 16 bits, the factor rows from the
   dropped position on are rebuilt and z is solved again.
5. Once every z(i) is positive, x = z.

``MIN_GRADIENT`` (control port 0x020) is in 1/16 ADC count of the gradient
A'(y - Ax) and resets to 320 (20 counts). With that value a window of noise
alone (sigma 2 counts) adds no column. ``MIN_AMPLITUDE`` (0x021, reset 16) is
applied by ``fit_output`` to the amplitudes of section 4.1.

Every add and every drop is a column change. The fit stops when it has made
``CHANGE_LIMIT`` changes (control port 0x023), and then the iteration limit
flag is set. The register resets to 16, so that 16 adds can fill the active
set, and a value of 0 acts as 1. Each fit uses the value that stands when it
starts. The fit returns its last feasible point x, so a drop that is the last
allowed change is not followed by a refactor or a solve, and a last add whose
z has a non-positive entry returns the previous x with the new column at 0.

4.5 Factor and substitution
---------------------------

The factor L of the Gram submatrix of P (G_PP = L L') is kept in the factor
memory as one copy of the lower triangle, packed by rows in the order of P.
Row i holds the i + 1 entries L(i, 0) to L(i, i), four to a word, and starts
on a new word, so it takes ceil((i + 1) / 4) words. The rows of positions 0
to 15 take 40 words, and row i = 4g + h (g and h from 0 to 3) starts at word
base(i) = (g + 1)(2g + h). The table below gives the word layout for
position i, entry j (0 to i), column pair p (0 to 7) and b set k.

================  ===================================================
Word              Contents
================  ===================================================
base(i) + j / 4   L(i, j) in bits 16(j mod 4) + 15 to 16(j mod 4),
                  j / 4 rounded down
40 to 47          Not used
48 + 2p + k       b(2p) in bits 17:0 and b(2p + 1) in bits 35:18 of set k
================  ===================================================

The lane of the diagonal entry L(i, i) is never written or read, because
only its reciprocal is used. The reciprocal diagonals, z' and the amplitudes
are kept in registers by slot: each active column owns one of 16 slots, and
an order table gives the slot of each position of P. A drop removes the
position from the order table and moves its slot to the end.

A new row n for column c is the forward substitution of the column g(i) =
G(P(i), c): l(i) = (g(i) - sum over j < i of L(i, j) l(j)) / L(i, i). Its
pivot is G(c, c) x 2\ :sup:`12` - sum of l(i)\ :sup:`2`, and its reciprocal
square root gives the new diagonal. The forward solution z' of L z' = b is
extended by one entry with the same loop. Each entry is written into its lane
as it leaves the loop, one masked write for each entry. A drop of position r
moves every later position up by one and rebuilds rows r to k - 1 of the
remaining k columns in turn, each from position 0 by the same forward
substitution as an add. No entry is copied from one word to another, and the
entries of a rebuilt row before position r come out equal to those they
replace.

The solve is the back substitution of L' z = z', row by row from position
k - 1 down to 0: z(i) = (z'(i) - sum over m > i of L(m, i) z(m)) / L(i, i).
Its terms L(m, i) lie in the words of rows m > i, one term in each word, so
the solve reads them one a cycle, one read for each term, into two column
buffers of 16 entries, one filled while the other is used. Both solves thus
use the rows of the one copy.

Each row of a substitution passes through a loop of six registers: lane 0's
operand register, loaded by the result stage, the multiply by the newest
coefficient in two stages, the operand register again, loaded by the
subtraction, and the multiply by the reciprocal in two stages. A solved
element therefore reaches the next row's multiplier six cycles after the
previous one. Lane 0 carries both loop multiplies. Lane 1 forms the rest of
each row's sum during the row before it, so only the newest term is in the
loop. Lane 0 squares the new entries for the pivot in a free cycle of the
same rows, on top of the diagonal G(c, c), which it reads from the memory
in a free cycle of the first loop row.

Every other operand of a lane, from the memories or from the registers of
the controller, passes a select into the operand register first, so such
work reaches the multiplier one cycle after its select. The loop's own
operands are selected in the subtraction and result stages, whose values
enter the operand register directly.

A loop row takes a period of P cycles, six while the work of lane 1 and the
factor reads of the row fit in six cycles, and longer when they do not. For a
new row n, lane 1 forms at most n - 2 terms in a loop row and the dot
product with z' needs n - 1 terms in the last one, so the period is
max(6, n - 1). For a solve of k columns, the column buffer for the row after
next takes up to k - 1 reads, so the period is max(6, k - 1). The loop's
six registers run in the first six cycles of each period and lane 1 uses the
whole period. Fits of up to seven columns thus keep the six-cycle rows.

4.6 Iterative units
-------------------

The reciprocal square root takes the pivot accumulator p, clamps it to
2\ :sup:`12` to 2\ :sup:`32` - 1, finds the even shift 2u (u = 0 to 9) that
brings p 4\ :sup:`u` into 2\ :sup:`30` to 2\ :sup:`32` - 1, and forms
dn = floor(p 4\ :sup:`u` / 2\ :sup:`14`). The mantissa M is the largest
integer up to 32767 with M\ :sup:`2` dn no greater than 2\ :sup:`46`, and
t = 18 - u. A radix-2 recurrence gives M 15 cycles after its start. The
first cycle normalises the pivot. The second sets bit 14, finds bit 13, which
is one exactly when 9 dn is at most 2\ :sup:`20`, and forms the remainder and
the trial of bit 12. Each of the following 13 cycles finds one bit, from
bit 12 down to bit 0: with m the bits found so far, bit k is one when
(2\ :sup:`46` - M'\ :sup:`2` dn) / 4\ :sup:`k` is at least (4m + 1) dn. Both
trials of the next step are formed while the bit is decided, so the bit only
selects results.

The divider forms alpha = floor(x 2\ :sup:`15` / (x - z)) for x of 0 to 32767
and z of -32768 to 0. It returns 0 when x is 0 and 32767 when z is 0. A
radix-4 recurrence gives alpha in ten cycles. Two dividers take the candidate
columns in pairs, the lower positions first, and the smaller alpha wins, the
lower position on a tie.

4.7 Schedule and cycle count
----------------------------

The fit's cycle count runs from the cycle in which the fit takes a correlated
window to the cycle in which ``res_valid`` rises, and ``fit_cycles`` reports
exactly this figure. The load and the correlation of the window are not in it,
because they run while the previous fit holds the lanes. The phases of a fit
at two lanes are given in the table below, for k active columns, a new row n,
c negative amplitudes in a drop and the loop periods of section 4.5,
P(n) = max(6, n - 1) for a row and S(k) = max(6, k - 1) for a solve.

==============  ========================================================
Phase           Cycles
==============  ========================================================
start           1
gradient        2 for k = 0, else 8k + 9
add (row n)     23 for n = 0, else n P(n) + 24
solve           6 for one column, else (k - 1) S(k) + 6
interpolate     10 ceil(c / 2) + ceil(k / 2) + 6
refactor        sum of its rows, each as an add, except that a row
                n >= 1 followed by a row n + 1 with P(n + 1) = 6 takes
                6n + 6, and 6n + 12 for n = 1
output          k + 2 when the fit ends on the change limit, else 0
==============  ========================================================

The control of each cycle is decoded a cycle ahead and registered, so every
operand select, slot index and write enable of the data path starts at a
register. A phase that ends on a decision about data therefore waits one
cycle for the data path, which is the last cycle of the gradient (the choice
of column) and of the solve (the test for negative amplitudes).

The operand stage of section 4.5 adds one cycle where a phase waits for a
lane's result: the gradient's last pair, the pivot of row 0, the solve of one
column, the update of the interpolation step and the z' entry of a row. Rows
n >= 1 keep their pivot time, because their squares are selected a cycle
earlier, the first loop row takes its sum from lane 1's initial value
register one cycle before the accumulator holds it, and from seven columns
on the dot product with z' starts in the first cycle of the last loop row.
The solve of two or more columns keeps its length, because the first
element's result stage is the first cycle of the second row.

The gradient reads two Gram rows a cycle, and its largest value is taken as
the terms leave the lanes. With no active column the gradient is b itself,
and the correlator keeps the largest b of each set, the lower column on a
tie, as it writes the set. That gradient therefore only compares the kept
value with the threshold. A new row fetches the b of its column once, in a
cycle with no other factor traffic. The reciprocal square root starts in the
cycle after the pivot is ready and takes 15 cycles. Lane 1 forms the last sum
of the new z' entry before it, and the z' multiply takes the reciprocal in
the cycle in which it is ready.

In a refactor the next row starts in the cycle after the pivot of the row
before is ready, because its loop rows up to the last need nothing of that
row, so its products start while the reciprocal of the row before is formed.
The next row n first uses that reciprocal in the subtraction stage of its
last loop row, 6n - 2 cycles after the row starts, and the reciprocal starts
with the row and takes 15 cycles. For n = 2 it would be six cycles late, so
row 1 waits six cycles after its pivot before it hands over, and later rows
hand over at once. The reciprocal and the z' entry of the row
before are finished in free cycles of the next row: its z' difference is held
in a register, its z' operands are loaded in the third cycle of a loop row,
in the cycle in which the reciprocal is ready, and its result is formed in
the sixth. The next row uses that z' entry in its dot product, later. The
first row of a refactor is not overlapped when it is row 0, and the last row
is followed by the solve.

The solve's first window, which solves z(k - 1) from z' alone, takes four
cycles, the shortest that brings the first column buffer entry and the
newest coefficient from the factor memory in time for the second.

The output of the amplitudes, one slot a cycle, runs during every gradient.
When the gradient ends the fit, its last cycle offers the result. A fit that
ends on the change limit writes the amplitudes in an output phase of its own.

The case to budget is a fit that ends with three pulses, seven adds and one
drop ending with six active columns. The longest order of these changes adds
seven columns and then drops position 0, so six rows are rebuilt. Its phases,
with one or two negative amplitudes in the drop, are listed below
(``python3 model/fit.py --worst-case``).

==========================  ======
Phase                       Cycles
==========================  ======
start                       1
seven passes (gradient,     685
add, solve, k = 0 to 6)
interpolate, one or two     20
negative amplitudes, k = 7
refactor from position 0,   167
six rows
solve, six columns          36
last gradient (k = 6)       57
total                       966
==========================  ======

The named case misses the fit time of section 1.2 by 66 cycles. Three or four
negative amplitudes in the drop give 976 cycles, and five or six give 986.
The order of the design review, six adds, a drop and a seventh add, takes 903
cycles with two negative amplitudes, also above the target.

At the reset value of ``CHANGE_LIMIT`` a fit that ends with three pulses can
make more changes, for example 9 adds and 4 drops in 1,450 cycles, and the
schedule allows up to 3,270 cycles for a fit that ends with six columns or
fewer. Such fits are not held to the target. With ``CHANGE_LIMIT`` set to 8 every fit ends within 882 cycles for up
to four negative amplitudes in a drop, and the same windows end flagged
within 747 cycles. A fit of eight adds ends with four pulses and takes 945
cycles. The 16 adds that fill the active set take 4,046 cycles.

At one lane the gradient reads at half rate and each substitution row takes
max(6, j + 2) cycles for row j. At three or four lanes the count stays at its
two-lane value, because the gradient and the correlation are both limited by
the single template memory port at two entries a cycle. The targets of 600
and 450 cycles are then missed until a second Gram read path is added, and
the RTL is built for two lanes only.
