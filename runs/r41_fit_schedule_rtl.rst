.. ===========================================================================
.. r41_fit_schedule_rtl.rst
.. Gradient during the solve in the engine RTL, run R41
.. ===========================================================================

Gradient during the solve in the engine RTL (R41)
=================================================

After the engine pipeline of R38 the named worst case of seven adds and one
drop took 966 cycles, above the 900-cycle fit time, and most of the loss was
in the gradient, which read two Gram entries a cycle after each solve (8k + 9
cycles at k columns). The model's new schedule (R39) forms the gradient terms
in the lanes' free cycles of the solve, rebuilds the rows after a drop as a
wavefront and moves the update of x into the refactor. Run R41 carries the
first of these into the RTL. The model was merged first with the pipelined
engine's latencies (``RSQRT_CYCLES`` = 15, ``OPERAND_STAGE`` = 1), and the
RTL now matches it bit for bit and cycle for cycle. The named case takes 869
to 889 cycles and is within the fit time. The other two changes are not
built, and the model keeps them as ``--refactor wavefront``.

The figures before are those of R38 (commit ``de73277``, whose RTL is that of
R38's netlist after). The figures after come from commit ``c014c4d`` with the
test cases of commit ``49b4a77``. Both netlists were made by ``make
fit-synth NUM_CORES=4`` and timed by ``make fit-zero-wire``.

Changes
-------

The merged model times the adds and the solve as the RTL does, where the R39
model was one cycle off in places. The first loop row of a solve follows
z(k - 1) by six cycles, and the solve now ends on the decision about its last
z, so a solve of k >= 8 columns is S(k) - 6 cycles shorter than before.

The RTL change has four parts:

1. A gradient bank (``fit_engine_bank``) holds the 16 column sums in two
   halves of eight, the even and the odd columns, each with a 35-bit adder
   that takes its term from the product register of either lane. The lanes
   only multiply for the gradient and keep their accumulators.
2. The active-set controller chooses the terms four cycles ahead, with the
   template read, in the order of the model's ``gradient_issue``. The solve's
   own use of the lanes is decoded from its window and step three cycles ahead
   and registered. Either template half goes to either lane, and the terms
   read z through a solution register file port of their own.
3. The term of z(0) is the last of its column. Its sum is kept as it leaves
   the bank's adder, b of the pair is read from the factor SRAM and added in
   the next cycle, and the pair is compared in the cycle after. The column is
   chosen six cycles after the last term enters a lane.
4. Each z is written to the amplitude registers as it is solved, because the
   gradient after the solve can be shorter than the one slot a cycle that the
   old output took. In back-substitution rows longer than six cycles, z is
   taken again from ``u_solve/result`` with the newest coefficient, so that
   lane 0 is free for gradient terms in between.

The first version summed the terms through the lanes' own adders into a bank
with a read port for each lane. It met the 4.5 ns rule only after the lane's
accumulate controls were decoded a stage earlier, and at 61,444 cells it
failed the sign-off size check (56,849 cells without buffers against at most
54,000). The bank with an adder for each half needs no 16-way read or write
selects, and the partition came down to 57,760 cells.

Results
-------

The model's bounds and the random three-pulse set (4,096 windows, seed 1, at
the reset ``CHANGE_LIMIT`` of 16) are compared below. The column "wavefront"
gives the model with the two changes that are not built.

=============================================  ==========  ==========  ==========
Figure                                         Before      After       Wavefront
=============================================  ==========  ==========  ==========
Seven adds and a drop, 1 or 2 negatives        966         869         832
Seven adds and a drop, 3 or 4 negatives        976         879         842
Seven adds and a drop, 5 or 6 negatives        986         889         852
Eight adds without a drop                      945         813         813
Random set, p50 / p90 / p99 (cycles)           437 / 751   363 / 635   363 / 624
                                               / 1,185     / 1,011     / 962
Random set, longest fit (cycles)               2,165       1,902       1,749
Random set, fits over 900 cycles               252         92          74
``FIGURE fit_cycles`` of the bench             979         846         --
=============================================  ==========  ==========  ==========

The named case is within the fit time. 92 of the 4,096 random three-pulse
fits (2.25%) still take more than 900 cycles, and each makes 9 to 15
changes. This is a listed miss, and ``python3 model/fit.py --worst-case``
exits with 1 on it.

The worst register path of each engine unit at the slow corner without
wires is given below, with the endpoints over 4.5 ns in parentheses. The
SRAM reads end at their wrapper registers with 2.145 ns (factor) and
2.172 ns (template) of slack in the period, as before.

========================  ===============  ===============  =================================
Unit                      Before           After            Worst path after
========================  ===============  ===============  =================================
u_active_set              4.174 ns (0)     4.340 ns (0)     ``active`` to ``result_shift``
lanes                     4.225 ns (0)     4.271 ns (0)     lane 0 ``product`` to
                                                            ``operand_a``
u_bank                    --               3.275 ns (0)     ``low_pick`` to ``low_sum``
u_cholesky                4.197 ns (0)     4.197 ns (0)     ``normal`` to ``minus_trial``
u_solve                   3.908 ns (0)     3.954 ns (0)     lane 0 ``product`` to
                                                            ``difference``
u_correlator              3.582 ns (0)     3.458 ns (0)     ``multiply_first`` to
                                                            ``accumulator``
========================  ===============  ===============  =================================

The lane and ``active`` paths are those of R38 in logic, and their delays
move by a few tens of picoseconds from one synthesis to the next. The
netlists compare as below. The bank's 16 entries are gated by synthesis's
clock gating, as other enabled registers are, so it adds 16
``sg13g2_slgcp_1`` cells and no latch of its own.

===========================================  ==========  ==========
Figure                                       Before      After
===========================================  ==========  ==========
Cells, partition                             52,274      57,760
Cells without buffers (sign-off size check)  --          53,612
Cells, ``fit_active_set``                    21,231      22,303
Cells, ``fit_engine_bank``                   --          1,938
Flops, partition                             8,517       9,360
Engine register paths over 4.5 ns            0           0
Worst engine register path                   4.225 ns    4.340 ns
===========================================  ==========  ==========

A reciprocal square root of fewer cycles was looked at and is not within
reach. Each cycle less would save about 10 cycles of the named case (849 at
13 cycles, 809 at 9). The recurrence step of the radix-2 unit takes 3.830 ns
from ``minus_trial`` to ``remainder``, so a step that finds two bits in one
cycle would chain two such adds, and the setup cycle (4.197 ns) cannot take
the normalising shift as well.

Tool output
-----------

``python3 model/fit.py --worst-case``, some of its lines::

    Schedule at 2 lanes: RSQRT_CYCLES 15, OPERAND_STAGE 1, DIVIDE_CYCLES 10, rows refactor, budget 900 cycles
    Longest seven adds and one drop, 1 negative amplitudes:  869 cycles, within  (add add add add add add add drop0)
    Longest seven adds and one drop, 6 negative amplitudes:  889 cycles, within  (add add add add add add add drop0)
    Eight adds without a drop: 813 cycles, within
                  p50    p90    p99  p99.9    max   mean   over 900
      cycles      363    635   1011   1350   1902    395         92
    MISS random three-pulse set: 92 of 4096 fits flagged or over 900 cycles (2.25%), longest 1902
    worst case FAIL

``sh tests/engine/regress.sh`` (Verilator 5.046), its second run and its
last lines. All 15 runs end with ``ENGINE PASS``::

    count 600 seed 2 min_gradient 0 isolated 1 gap 0 ready 100 change_limit 16 templates default:
      600 windows, longest fit 2823 cycles, 450 limited, 540 with a drop, 43 saturated, 0 times at 16 columns, 0 drops at 16 columns
      windows 600, results 600, amplitude errors 0, cycle errors 0, longest fit 2823, cycles 1045995, correlation 283, six-cycle rows 40311: ENGINE PASS
    rsqrt errors 0, multiply errors 0
    UNITS PASS
    failures 0

``make fit-zero-wire``, the new unit's line and the verdict::

    register     u_engine/u_bank                  611        0    3.275    4.225     27  u_engine/u_bank/low_pick[7]$_DFF_P_/Q -> u_engine/u_bank/low_sum[0][27]$_DFFE_PP_/D
    engine register paths over 4.5 ns: 0
    SRAM reads short of the wrapper register or the period: 0
    ZERO WIRE PASS

``signoff run signoff/psd_fit.toml --only size``::

    PASS  size         2 of 2 items passed, 11 s
    figures: synth_cells=57756

``signoff run signoff/psd_fit.toml --only design,bench`` and the same for
``psd_top.toml``, with the cases made again by ``tests/gen_cases.py``::

    PASS  bench        16 of 16 items passed, 72 s
    figures: bench_mac_lanes=2 bench_workload_start_ns=5.7085e+05 bench_workload_end_ns=7.2506e+05 bench_fit_cycles=846 bench_idle_start_ns=59329 bench_idle_end_ns=1.3122e+05
    PASS  bench        17 of 17 items passed, 83 s

The engine bench was seen to fail on three faults put into the new logic for
one run each (400 windows of seed 1 cut to 100) and then taken out. With the
column chosen one cycle early it reports 95 cycle errors and 48 amplitude
errors, with lane 1 never taking the second half of a word while lane 0 is
free 95 cycle errors, and with the even columns' sums not started again by a
solve 89 cycle errors and 90 amplitude errors. On the RTL of ``cd749f7`` the
sign-off's ``mutants`` and ``coverage`` checks pass for ``psd_fit``, and none
of the surviving mutants lies in the new logic.

Open items
----------

- 92 of the model's 4,096 random three-pulse fits take more than 900 cycles,
  a listed miss.
- The wavefront refactor and the update of x in the refactor are not built.
  They would take the named case to 832 to 852 cycles and the random set's
  misses to 74. Their cycle plan (``--plan refactor``) is the model's own and
  has not been checked against an RTL.
- The partition grows by 5,486 cells, which the outline computed at the RTL
  freeze must take. In the outline of the last freeze the starting
  utilization is 71.2% (65.6% for R38), and ``make ci-flow`` stops in the
  first global placement at 114.5% in the engine's fence, where the netlist
  of R38 stops in the second one at 100.4%.
- The correlation of the next window now shares the template port with the
  gradient terms during every solve. Its length under load was not measured.
