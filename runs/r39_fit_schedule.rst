.. ===========================================================================
.. r39_fit_schedule.rst
.. Fit-cycle schedule with the engine pipeline, run R39
.. ===========================================================================

Fit-cycle schedule with the engine pipeline (R39)
=================================================

The engine pipeline planned for partition closure adds an operand register
after every lane select except the substitution loop's own, and makes the reciprocal square root a multi-cycle unit whose latency is
set once the RTL is timed. The reference model now keeps both latencies as
named constants (``OPERAND_STAGE`` = 1, ``RSQRT_CYCLES`` = 9) in the places
of the cycle formulas where they act. With the present schedule they put the
budget case of seven adds and one drop at 922 to 942 cycles against the
target of 900, and 223 of the model's 4,096 random three-pulse fits above
900. The 900 cycles apply to every fit that converges with up to three
pulses, so the schedule had to take the cycles out, and the reset change
limit could not be lowered to cut long fits short.

Every figure below comes from ``python3 model/fit.py --worst-case
--rsqrt-cycles N`` at N = 9, 13 and 17, run with plain python3. The figures of
earlier commits are those of each commit's model on the same 4,096 windows
(``three_pulse_set``, seed 1, specification section 4.7). No RTL was
changed, and no simulation was run.

Changes
-------

Three changes to the schedule were made. Each keeps the fit's arithmetic, and
the amplitudes, flags and changes of 2,000 windows of the set were compared
with the model before the changes and found equal.

1. **Gradient during the solve.** The gradient phase read two Gram entries a
   cycle after the solve and took 8k + 9 cycles at k columns. The products of
   each z now enter the lanes in the solve's free cycles as soon as that z is
   in the result register, into a bank of 16 column sums, and b is added in
   one stage before the pair compare. Only the products of columns that are
   not active are formed, since the choice masks the active ones. What is left
   after the solve is the tail of the last z, 14 to 40 cycles with all 16
   products (commits ``6c3178d`` and ``8377be4``).
2. **Wavefront refactor.** The refactor rebuilt one row after the other, each
   by its full forward substitution, and took 153 cycles for the budget case.
   The rows now advance together, one position a step, so each reciprocal
   square root is followed by one loop pass for every later row and for z',
   and the entries before the dropped position are copied instead of
   recomputed. A step takes RSQRT_CYCLES + 6 + 2 OPERAND_STAGE cycles while the
   partial sums fit in the lanes' free cycles (commit ``10934ff``).
3. **Update of x in the refactor.** The interpolation formed the updated x on
   both lanes after its divides. It now runs on lane 0 in the refactor's first
   cycles, which wait for the first reciprocal square root, so the
   interpolation ends with its last divide when rows are rebuilt after it
   (commit ``49d40cb``).

``python3 model/fit.py --plan solve K`` and ``--plan refactor R K`` print the
use of every resource in every cycle of a solve with its gradient products and
of a refactor. The model raises an error when two uses of one resource fall in
one cycle, and all plans for K up to 16, RSQRT_CYCLES of 9, 13 and 17 and
OPERAND_STAGE of 0 and 1 were built without one.

Results
-------

The budget case of seven adds and one drop, with one to six negative
amplitudes in the drop, takes the cycles below at each step of the work and
for each RSQRT_CYCLES.

========================  ===========  =============  =============  =============
Schedule                  Commit       9              13             17
========================  ===========  =============  =============  =============
Present, no pipeline      ``d5d36e7``  886-906        922-942        958-978
Present, pipeline         ``bd871da``  922-942        962-982        1,004-1,024
Gradient in the solve     ``6c3178d``  820-840        860-880        902-922
Wavefront refactor        ``10934ff``  768-788        820-840        872-892
Inactive columns only     ``8377be4``  768-788        820-840        872-892
Update in the refactor    ``49d40cb``  760-780        812-832        864-884
========================  ===========  =============  =============  =============

Eight adds without a drop take the cycles below.

========================  ===========  =============  =============  =============
Schedule                  Commit       9              13             17
========================  ===========  =============  =============  =============
Present, no pipeline      ``d5d36e7``  879            911            943
Present, pipeline         ``bd871da``  917            949            981
Gradient in the solve     ``6c3178d``  779            811            843
Wavefront refactor        ``10934ff``  779            811            843
Inactive columns only     ``8377be4``  779            811            843
Update in the refactor    ``49d40cb``  779            811            843
========================  ===========  =============  =============  =============

The fits of the random three-pulse set that take more than 900 cycles, of
4,096, are counted below with the longest fit in parentheses.

========================  ===========  =============  =============  =============
Schedule                  Commit       9              13             17
========================  ===========  =============  =============  =============
Present, no pipeline      ``d5d36e7``  121 (2,009)    223 (2,077)    239 (2,145)
Present, pipeline         ``bd871da``  223 (2,097)    241 (2,177)    273 (2,263)
Gradient in the solve     ``6c3178d``  90 (1,907)     101 (1,987)    137 (2,073)
Wavefront refactor        ``10934ff``  73 (1,707)     94 (1,827)     114 (1,947)
Inactive columns only     ``8377be4``  42 (1,628)     75 (1,748)     98 (1,868)
Update in the refactor    ``49d40cb``  38 (1,598)     71 (1,718)     94 (1,838)
========================  ===========  =============  =============  =============

The final report at RSQRT_CYCLES of 9 ends as follows::

    Random three-pulse set: 4096 windows, seed 1
    Reset change limit: 16 (smallest of 8 or more at which every fit of the set converges)
                  p50    p90    p99  p99.9    max   mean   over 900
      cycles      337    578    896   1151   1598    361         38
      changes       5      7     10     12     15    5.1
      converged 4096, flagged 0

    MISS random three-pulse set: 38 of 4096 fits flagged or over 900 cycles (0.93%), longest 1598
    worst case FAIL

The budget case with one to six negative amplitudes and eight adds without a
drop are within 900 cycles at all three latencies. Every fit of the set
converges at the reset change limit of 16, the smallest of at least 8 that
allows it, because the longest fit makes 15 changes and a last change on the
limit ends the fit flagged.

Open
----

- 38 of the 4,096 three-pulse fits (0.93%) take more than 900 cycles at
  RSQRT_CYCLES of 9, 71 at 13 and 94 at 17. They make 9 to 15 changes, and
  the adds and solves of ten passes alone take 896 cycles at 9. This is a
  listed miss, and the worst-case report exits with an error on it.
- The RTL still runs the previous schedule. The engine regression compares
  ``fit_cycles`` with this model window by window, so it will report
  differences until the RTL carries the new schedule, and it was not run.
- Sections 4.5 and 2.5 of the specification describe
  the previous refactor order and the loop period max(6, n - 1). The values
  they give for the factor still hold, while the order and the period are now
  those of sections 4.7 and 4.9.
- The template port share of the correlator was counted only for the budget
  case (339 reads of the fit's own in 760 cycles). The correlation time under
  the new schedule was not measured.
