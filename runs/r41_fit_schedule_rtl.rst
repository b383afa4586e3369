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
R38's netlist after). The figures after come from commit ``f4f5a4a`` with the
test cases of commit ``49b4a77``. Both netlists were made by ``make
fit-synth NUM_CORES=4`` and timed by ``make fit-zero-wire``.

Changes
-------

The merged model times the adds and the solve as the RTL does, where the R39
model was one cycle off in places. The first loop row of a solve follows
z(k - 1) by six cycles, and the solve now ends on the decision about its last
z, so a solve of k >= 8 columns is S(k) - 6 cycles shorter than before.

The RTL change has four parts:

1. A gradient bank (``fit_engine_bank``) holds 16 column sums of 40 bits. A
   gradient term on either lane is subtracted from its column's sum through
   the lane's adder, and the lane's accumulator keeps its value.
2. The active-set controller chooses the terms four cycles ahead, with the
   template read, in the order of the model's ``gradient_issue``. The solve's
   own use of the lanes is decoded from its window and step three cycles ahead
   and registered. Either template half goes to either lane, and the terms
   read z through a solution register file port of their own.
3. The term of z(0) is the last of its column. Its sum is kept as it leaves
   the lane's adder, b of the column is read three cycles after the term's
   choice, and the columns that end in one cycle are compared two cycles
   after they leave the adder. The column is chosen six cycles after the last
   term enters a lane.
4. Each z is written to the amplitude registers as it is solved, because the
   gradient after the solve can be shorter than the one slot a cycle that the
   old output took. In back-substitution rows longer than six cycles, z is
   taken again from ``u_solve/result`` with the newest coefficient, so that
   lane 0 is free for gradient terms in between.

A first netlist had 41 engine paths over 4.5 ns, up to 4.511 ns, from the
lane's mode register through the adder into the bank and from the solve's
step into the choice of terms. The lane's accumulate controls are now
decoded as they enter the stage and the solve's lane use is registered. The
bank's pair read port of the first version was replaced by the kept sums,
which saved 1,013 cells.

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
u_active_set              4.174 ns (0)     4.203 ns (0)     ``candidates`` to
                                                            ``delta1_pick_feasible``
lanes                     4.225 ns (0)     4.196 ns (0)     lane 0 ``product`` to
                                                            ``operand_a``
u_bank                    --               4.128 ns (0)     lane 1 ``subtract`` to
                                                            ``column_sum``
u_cholesky                4.197 ns (0)     4.197 ns (0)     ``normal`` to ``minus_trial``
u_solve                   3.908 ns (0)     3.879 ns (0)     lane 0 ``product`` to
                                                            ``difference``
u_correlator              3.582 ns (0)     3.531 ns (0)     ``sample_index`` to
                                                            ``operand_y``
========================  ===============  ===============  =================================

The netlists compare as below. The bank's 16 entries are gated by
synthesis's clock gating, as other enabled registers are, so it adds 16
``sg13g2_slgcp_1`` cells and no latch of its own.

===========================================  ==========  ==========
Figure                                       Before      After
===========================================  ==========  ==========
Cells, partition                             52,274      61,444
Cells, ``fit_active_set``                    21,231      23,177
Cells, ``fit_engine_bank``                   --          5,616
Flops, partition                             8,517       9,699
Engine register paths over 4.5 ns            0           0
Worst engine register path                   4.225 ns    4.203 ns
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

    register     u_engine/u_bank                  848        0    4.128    3.372     30  u_engine/g_lane[1].u_mac/subtract$_DFF_P_/Q -> u_engine/u_bank/column_sum[0][36]$_DFFE_PP_/D
    engine register paths over 4.5 ns: 0
    SRAM reads short of the wrapper register or the period: 0
    ZERO WIRE PASS

``signoff run signoff/psd_fit.toml --only design,bench`` and the same for
``psd_top.toml``, with the cases made again by ``tests/gen_cases.py``::

    PASS  bench        16 of 16 items passed, 73 s
    figures: bench_mac_lanes=2 bench_workload_start_ns=5.7085e+05 bench_workload_end_ns=7.2506e+05 bench_fit_cycles=846 bench_idle_start_ns=59329 bench_idle_end_ns=1.3122e+05
    PASS  bench        17 of 17 items passed, 86 s

The engine bench was seen to fail on two faults put into the new logic for
one run each (400 windows of seed 1 cut to 100) and then taken out. With the
column chosen one cycle early it reports 95 cycle errors and 48 amplitude
errors, and with lane 1 never taking the second half of a word while lane 0
is free it reports 95 cycle errors.

Open items
----------

- 92 of the model's 4,096 random three-pulse fits take more than 900 cycles,
  a listed miss.
- The wavefront refactor and the update of x in the refactor are not built.
  They would take the named case to 832 to 852 cycles and the random set's
  misses to 74. Their cycle plan (``--plan refactor``) is the model's own and
  has not been checked against an RTL.
- The partition grows by 9,170 cells, which the outline computed at the RTL
  freeze must take. The bank's fanout and the placed slack of its paths are
  counted when the partition is next placed.
- The correlation of the next window now shares the template port with the
  gradient terms during every solve. Its length under load was not measured.
