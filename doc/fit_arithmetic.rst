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
contended. Each cycle in which the fit holds the template port while the
correlator asks for it delays the correlation by one cycle, so with fits of F
cycles, shorter than the correlation, a saturated partition starts a fit at
most every F + 283 cycles plus the window's load. The engine holds two b sets
in the factor memory (section 4.5), one for the window being fitted and one
for the next window. The correlator writes each b value into its set in a
cycle in which the fit does not use the factor memory, which is always within
a few cycles.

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
and z of -32768 to 0. It returns 0 when x is 0, whatever z, and 32767 when z
is 0 and x is not. A radix-4 recurrence gives alpha in ten cycles. Two
dividers take the candidate columns in pairs, the lower positions first, and
the smaller alpha wins, the lower position on a tie.

4.7 Schedule and cycle count
----------------------------

The fit's cycle count runs from the cycle in which the fit takes a correlated
window to the cycle in which ``res_valid`` rises, and ``fit_cycles`` reports
exactly this figure. The load and the correlation of the window are not in
it, because they run while the previous fit holds the lanes. The target is
900 cycles at two lanes for every fit that converges with up to three pulses.

The engine pipeline sets the latencies in the table below. The reference
model keeps each as a named constant, and every formula of this section is
written with them.

================  =======  ====================================================
Constant          Value    Use
================  =======  ====================================================
RSQRT_CYCLES      15       Cycles from the start of a reciprocal square root
                           to its mantissa (the radix-2 unit of section 4.6).
                           Charged once per add and once per refactor step.
OPERAND_STAGE     1        Register after the lane operand select. Every product
                           other than the loop's two multiplies enters the
                           multiplier this many cycles after its operands.
DIVIDE_CYCLES     10       Cycles of one interpolation divide.
DECISION_CYCLES   1        Cycle that ends a phase on a data decision.
================  =======  ====================================================

The loop's two multiplies, by the newest coefficient and by the reciprocal,
take their operands from the subtraction and result registers, which serve as
the multiplier's operand registers. They do not pass the operand stage, so a
loop row keeps its six cycles.

The phases at two lanes are given in the table below for k active columns, a
new row n and c negative amplitudes in a drop. The loop period of a new row is
P(n) = max(6, n - 1), since lane 1 forms the n - 1 terms of the next loop
row's partial sum within the row, and that of a solve is S(k) = max(6, k - 1),
which is set by the factor reads of its column buffers.

===========================  ===================================================
Phase                        Cycles
===========================  ===================================================
start                        1
gradient, k = 0 or 16        2
gradient after a solve of k  the tail of section 4.8, at most 14, 17, 22, 26,
                             31, 36, 41, 42, 40, 38, 33, 28, 20, 18 and 15 for
                             k = 1 to 15
add (row n)                  p(n) + RSQRT_CYCLES + OPERAND_STAGE + 3, with
                             p(0) = 3 + OPERAND_STAGE and p(n) = 5 + n P(n)
solve                        Z(k - 1) + 1, with Z of section 4.8
interpolate                  10 ceil(c / 2) + ceil(k / 2) + 5 + OPERAND_STAGE
refactor                     sum of its rows, each as an add, except that a row
                             n >= 1 followed by a row n + 1 with P(n + 1) = 6
                             takes 6 + n P(n) +
                             max(0, RSQRT_CYCLES + 3 - 6 (n + 1)) (section 4.9)
output                       k + 2, with k the active columns after the last
                             change (a last add's column counted), when the fit
                             ends on the change limit, else 0
===========================  ===================================================

A drop that empties the active set is followed by a refactor of no rows
(0 cycles) and a solve of no columns (2 cycles).

The control of each cycle is decoded a cycle ahead and registered, so every
operand select, slot index and write enable of the data path starts at a
register. A phase that ends on a decision about data therefore waits one
cycle for the data path, which is the last cycle of the gradient (the choice
of column) and of the solve (the test for negative amplitudes).

An add reads one Gram entry for each loop row. Lane 1 forms the partial sums
one loop row ahead, lane 0 squares the new entries for the pivot in a free
cycle, and the reciprocal square root starts in the cycle p(n) in which the
pivot is ready. Rows n >= 1 keep their pivot time, because their squares are
selected a cycle earlier and the first loop row takes its sum from lane 1's
initial value register one cycle before the accumulator holds it. The z'
entry is multiplied by the new mantissa OPERAND_STAGE cycles after the
mantissa, and the solve follows.

The gradient terms of each z are formed in the lanes' free cycles of the
solve as soon as that z is solved, into a bank of 16 column sums, and only
for the columns that are not active (section 4.8). What is left after the
solve is the tail of the last z. Each z is also written to the result
registers as an amplitude when it is solved, so when the gradient ends the
fit, its last cycle offers the result. A fit that ends on the change limit
writes the amplitudes of x in an output phase of its own, one slot a cycle.

The reference model also holds two further changes that the RTL does not
have. They are selected with ``--refactor wavefront`` and are described in
section 4.9:

1. The rows after a drop are rebuilt as a wavefront over the positions, in
   which one reciprocal square root serves the next entry of every remaining
   row, and the entries before the dropped position are copied.
2. The update of x after the interpolation divides runs on lane 0 during the
   refactor's first cycles, so the interpolation ends with its last divide
   (10 ceil(c / 2) + 2 cycles) when rows are rebuilt after it.

The case to budget is a fit that ends with three pulses after seven adds and
one drop. Its longest order adds seven columns and then drops position 0, so
six rows are rebuilt. Its phases with one or two negative amplitudes in the
drop are listed below (``python3 model/fit.py --worst-case``).

===============================================  ======
Phase                                            Cycles
===============================================  ======
start                                            1
seven passes (gradient, add, solve, k = 0 to 6)  609
interpolate, k = 7                               20
refactor from position 0, six rows               167
solve, six columns                               36
last gradient (k = 6)                            36
total                                            869
===============================================  ======

The bounds that the model holds to 900 cycles are listed in the next table,
with the figures of the wavefront refactor for comparison. Each takes the
gradient tails with all 16 products, which no fit exceeds.

=============================================  ======  =========
Bound                                          RTL     Wavefront
=============================================  ======  =========
Seven adds and one drop, 1 or 2 negatives      869     832
Seven adds and one drop, 3 or 4 negatives      879     842
Seven adds and one drop, 5 or 6 negatives      889     852
Eight adds without a drop                      813     813
=============================================  ======  =========

``CHANGE_LIMIT`` resets to 16, which is the smallest value of at least 8 at
which every fit of the random three-pulse set below converges. The most
changes made by a fit of that set are 15, and a fit whose last change falls
on the limit ends flagged without its last gradient, so 16 is needed. The
register accepts 1 to 31 (0 acts as 1), and 16 lets the active set fill all
16 slots.

The random three-pulse set of the model (``three_pulse_set``) holds 4,096
windows drawn from seed 1 in the way of the engine bench's random window, with
the pulse count fixed at three. Each pulse starts on a template position (0
to 7) or, with the same chance, at a uniform offset of -0.5 to 7.5 samples
rounded to 0.01. Its amplitude is uniform in 20 to 300 or in 300 to 3,500
counts, each range with the same chance, and its fast fraction is uniform in
0.05 to 0.95, rounded to 0.01. The pedestal is uniform in 0 to 599 counts and
the noise is 0, 1, 2 or 4 counts rms. Every window is fitted with the default
templates, the reset ``MIN_GRADIENT`` and the reset ``CHANGE_LIMIT``, and
every fit converges. Its cycles and changes are given in the table below, for
the RTL's schedule and for the wavefront refactor.

==================  ======  ======  ======  ======  ======  ======  ========
Figure              p50     p90     p99     p99.9   max     mean    over 900
==================  ======  ======  ======  ======  ======  ======  ========
cycles, RTL         363     635     1,011   1,350   1,902   395     92
cycles, wavefront   363     624     962     1,249   1,749   390     74
changes             5       7       10      12      15      5.1
==================  ======  ======  ======  ======  ======  ======  ========

The target is missed by 92 of the 4,096 fits (2.25%), and by 74 (1.81%) with
the wavefront refactor, each of which makes 9 to 15 changes. An add and its
solve are chains of six-cycle loop rows with a reciprocal square root between
them, and the adds and solves of ten passes alone take 909 cycles, so a fit
that adds ten columns cannot end within 900 cycles. This remains a listed
miss, and ``python3 model/fit.py --worst-case`` fails on it.

At one lane the gradient reads at half rate after the solve (16k + 8 +
OPERAND_STAGE cycles), each substitution row takes max(6, j + 2 +
OPERAND_STAGE) cycles for row j, and a refactor rebuilds its rows one after
the other. At three or four lanes the count stays at its two-lane value,
because the gradient and the correlation are both limited by the single
template memory port at two entries a cycle. The targets of 600 and 450
cycles are then missed until a second Gram read path is added, and the RTL is
built for two lanes only.

4.8 Gradient during the solve
-----------------------------

The gradient w(c) = b(c) 2\ :sup:`12` - sum over P of G(c, i) z(i) is
formed while z is solved. A bank of 16 column sums is kept beside the lanes,
in two halves of eight for the even and the odd columns, each half with an
adder of its own. A gradient product on either lane is subtracted from the sum
of its column by the adder of its half, and the lane's own accumulator keeps
its value. The sums start from zero with the products of z(k - 1). A sum holds
at most 15 products, each of at most 2\ :sup:`30` in magnitude, so 35 bits
hold it exactly. The product of z(0) is the last of its column, and its sum is
kept as it leaves the adder, to which b(c) 2\ :sup:`12` is added in the next
cycle. Sums wrap modulo 2\ :sup:`40` in the model, so the order of the terms
does not change w. When the solve finds a negative amplitude the products
still to be issued are dropped, and the next solve starts the sums again.

Solve cycles are counted from 0. The value z(k - 1 - j) is in the result
register from cycle Z(j), with Z(0) = 4 + OPERAND_STAGE and
Z(j) = Z(0) + 6 + (j - 1) S(k), since the first loop row follows z(k - 1) by
six cycles. The solve ends with the decision on the last z in cycle Z(k - 1).
The solve's own products take the lane cycles listed below, and every other
lane cycle of the solve and of the gradient tail is free.

==========  ===================================================================
Lane        Cycles taken by the solve
==========  ===================================================================
lane 0      1 + OPERAND_STAGE (z'(k - 1) M), and Z(j) - 6 and Z(j) - 3 for
            j = 1 to k - 1 (the loop's two multiplies)
lane 1      1 + OPERAND_STAGE (the initial value z'(k - 2)), and
            Z(j) - 6 + OPERAND_STAGE to Z(j) - 7 + OPERAND_STAGE + j for
            j = 1 to k - 2 (the j terms of the next loop row's partial sum)
==========  ===================================================================

The products of z(i) are taken word by word, in the order in which the z are
solved and then by Gram word m = 0 to 7 (word 0x80 + 8 P(i) + m, columns 2m
and 2m + 1). A word holds the products of its columns that are not active, and
a word with none is skipped. From cycle Z + OPERAND_STAGE of its z, the oldest
word with products left is served in each cycle:

* When both lanes are free, lane 0 takes the first of its products and lane 1
  the second.
* When one lane is free, or one product is left, that lane takes the first
  product left, lane 0 if both are free.

The word is read from the template memory 2 + OPERAND_STAGE cycles before the
cycle in which its products enter the lanes, once for each such cycle, so a
word that is served in two cycles is read twice. For the products of z(0)
the b pair of the word is read from the factor memory in the cycle after the
products enter the lanes.

A product that enters a lane in cycle t leaves the bank's adder in t + 2. For
a product of z(0) the column's sum is held from t + 3 and the sum with b from
t + 4. The pair is compared in t + 4, with a column that did not end in that
cycle left out, and with the best column so far in t + 5. The columns end in
the order of the words and, within a word, the even column first, so the lower
column wins a tie, as in section 4.4. The last product enters a lane in cycle
T, and the column is chosen in T + 6. The gradient phase therefore takes
T + 6 - Z(k - 1) cycles after the solve. The tail with all 16 products is
listed in section 4.7, and a fit's own tail is never longer, because its
active columns only drop products (the model checks this for every tail it
uses). ``python3 model/fit.py --plan solve K`` prints the solve and its
gradient products cycle by cycle. The RTL chooses the products by the same
rules, and the engine bench compares each fit's cycle count with the model.

4.9 Refactor after a drop
-------------------------

A drop of position r leaves k columns, and rows r to k - 1 are rebuilt with
the values of section 4.5. The RTL rebuilds them one after the other, each by
the forward substitution of an add. Each row hands the loop to the next once
its pivot is ready, so the next row's products start while the reciprocal of
the row before is still being formed. The next row n first uses that
reciprocal in the subtraction stage of its last loop row, 6n - 2 cycles after
the row starts, and the reciprocal starts with the row and takes
RSQRT_CYCLES. For n = 2 it would be six cycles late, so row 1 waits six cycles
after its pivot before it hands over, and later rows hand over at once. The
reciprocal and the z' entry of the row before are finished in free cycles of
the next row: its z' difference is held in a register, its z' operands are
loaded in the third cycle of a loop row and its result is formed in the sixth.
The first row of a refactor is not overlapped when it is row 0, and a row
whose next row is longer than six cycles is not overlapped.

The model's wavefront refactor (``--refactor wavefront``) is not built. Its
order of the work is a wavefront
over the positions: step s (s = r to k - 1) takes the reciprocal square root
of the pivot of row s and then forms entry s of every later row and z'(s),
which depend on row s and on entries before s only. The entries of a rebuilt
row before position r equal those they replace, so they are read from the
row's old words and written to its new words two cycles later with a masked
write. The step's targets are rows s + 1 to k - 1 and then z'. Each target
keeps its partial sum in a bank entry (section 4.8), two coefficient buffers
hold the entries of row s + 1 for alternate steps, and the row buffers of
lanes 0 and 1 hold the words of the targets that each lane serves.

Refactor cycles are counted from 0, and p(s) is the cycle in which the pivot
of row s is ready. Step s uses the resources listed below, for target
t = 0 to k - 1 - s and R = RSQRT_CYCLES.

======================  ========================================================
Resource                Cycles of step s
======================  ========================================================
reciprocal square root  p(s) to p(s) + R - 1
subtraction stage       p(s) + R + OPERAND_STAGE - 1 + t, the partial sum of
                        target t from its bank entry
lane 0                  p(s) + R + OPERAND_STAGE + t, the reciprocal multiply
                        of target t
result stage            p(s) + R + OPERAND_STAGE + 2 + t
factor memory           write of entry s of row s + 1 + t in the cycle after
                        its result
lane 1                  the squares of entries 0 to s - 1 of row s + 1 from
                        p(s) + 3 + OPERAND_STAGE (its words read from p(s)),
                        then the square of its entry s in
                        p(s) + R + 3 + 2 OPERAND_STAGE, so that
                        p(s + 1) = p(s) + R + 6 + 2 OPERAND_STAGE
both lanes              the s + 1 terms L(s + 1, i) x(i) of the partial sum of
                        each later target for step s + 1, the first target on
                        lane 0 and the next ones alternately, terms in order
                        of i with entry s taken from the result register. The
                        first term carries the Gram entry (b for z') as its
                        initial value and starts no earlier than one cycle
                        before the target's own subtraction, so that it
                        reaches the bank after the subtraction has read it.
======================  ========================================================

Before the first step the pivot of row r is formed from its Gram diagonal
alone when r = 0, ready in cycle 3 + OPERAND_STAGE, and the Gram entries or b
of the first step's targets are loaded into their bank entries. When r > 0 the
r copied entries of row r are squared on lane 1 and the pivot is ready in
cycle 5 + OPERAND_STAGE + r, while the copied entries of the other rows give
the first step's partial sums, each target on the lane that is free first. The
update of x after the interpolation issues one column a cycle on lane 0 from
cycle 1 + OPERAND_STAGE, each stored three cycles later. The refactor ends
with the result of z'(k - 1), and its length is

  p(r) + (k - 1 - r)(R + 6 + 2 OPERAND_STAGE) + R + OPERAND_STAGE + 3

while the partial sums fit in the lanes' free cycles of each step, which holds
for k up to 10. With more columns a step waits for its partial sums, and
``python3 model/fit.py --plan refactor R K`` gives the exact cycles of any
case. The budget case rebuilds six rows from position 0 in 138 cycles.
