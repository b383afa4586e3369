.. ===========================================================================
.. r38_engine_pipeline.rst
.. Engine pipeline and zero-wire timing of the synthesized partition
.. ===========================================================================

Engine pipeline for the 4.5 ns engine budget (R38)
==================================================

The partition missed setup by 2.178 ns at sign-off in R36, in the engine.
Run R38 checks the engine pipeline of the architecture, section 13, item 1,
on the synthesized netlist without wires. The lanes take their operands
from registers behind the select, the substitution loop keeps its six
registers, the reciprocal square root is a radix-2 unit of 15 cycles, and
the wide adders of the engine are carry-select adders over block adders that
synthesis keeps as modules of their own. Every engine register-to-register
path now fits in 4.5 ns at the slow corner without wires, against 5.753 ns
before. The model's latencies were set first, and the engine bench matches
the model bit for bit and cycle for cycle. The fit takes longer, and the
named worst case is now above the 900-cycle fit time.

Both netlists were made by ``make fit-synth`` at 4 threads, the one before
from commit ``d5d36e7`` and the one after from commit ``92db1eb``. Both were
timed by ``make fit-zero-wire`` (``flow/zero_wire.tcl``, OpenSTA), which reads
the slow Liberty views of the cells and the SRAMs, the partition SDC and no
parasitics or wire load. Clock uncertainty and derates are taken out, because
they belong to the 40% of the period that is left for wires, and the reset
net is left out, because the flow builds its buffer tree. A register path is
held to 4.5 ns with setup, a path from an SRAM's data outputs to the wrapper
register beside the macro to the 7.5 ns period, and the ports to the SDC's
budgets.

Timing by unit and class
------------------------

The table below gives the worst path of each engine unit at the slow corner
without wires, as data arrival plus setup, with the number of endpoints over
4.5 ns in parentheses. The lane row gives the worse lane's path and the
endpoints of both lanes.

========================  ===============  ===============  ===================================
Unit, class               Before           After            Worst path after
========================  ===============  ===============  ===================================
u_cholesky, register      5.753 ns (102)   4.197 ns (0)     ``normal`` to ``minus_trial``
lanes, register           5.018 ns (49)    4.225 ns (0)     lane 0 ``product`` to ``operand_a``
                                                            through the loop's subtraction
u_active_set, register    4.410 ns (0)     4.174 ns (0)     ``active`` to ``result_shift``
u_solve, register         3.808 ns (0)     3.908 ns (0)     lane 0 ``product`` to ``difference``
u_correlator, register    3.380 ns (0)     3.582 ns (0)     ``multiply_first`` to
                                                            ``accumulator``
u_engine, register        2.446 ns (0)     2.639 ns (0)     ``active`` to ``res_valid``
SRAM read, factor         5.355 ns (0)     5.355 ns (0)     ``A_DOUT`` to ``u_factor/rdata``
SRAM read, template       5.328 ns (0)     5.328 ns (0)     ``A_DOUT`` to ``u_template/rdata``
SRAM input, factor        1.470 ns (0)     1.470 ns (0)     ``factor_enable`` to ``A_MEN``
SRAM input, template      1.725 ns (0)     1.686 ns (0)     ``template_addr`` to ``A_MEN``
========================  ===============  ===============  ===================================

The worst paths of the routed partition (R13 to R36) ran from the operand
selects of ``u_active_set`` into a lane's carry-save pair, from
``u_active_set/active`` into ``result_shift``, and through the square-root
step of ``u_cholesky``. Without wires, the operand select into a lane's
carry-save pair took 4.677 ns, from
``u_active_set/forward_slot`` to ``g_lane[1].u_mac/partial_sum``. The select
now ends at the operand registers, and the multiply's first stage takes
2.846 ns from ``operand_b`` to ``partial_sum``. The path from
``u_active_set/active`` into ``result_shift`` went from 4.271 ns to 4.174 ns.
The square-root step from ``carried`` into ``base_once_next`` (41 cells,
5.753 ns) is replaced by the radix-2 step, whose worst path is the setup
cycle at 4.197 ns (24 cells).

Every SRAM read ends at its wrapper register with at least 2.0 ns of slack
in the period. The partition's ports are unchanged by this run: the worst input is
``adc_valid`` into the frame gate (0.944 ns of slack against its budget) and
the worst output ``rec_valid`` (1.804 ns).

Select registers and size
-------------------------

The operand selects are one-hot registers in two copies, one for each byte
of the operand, and each copy drives eight gates. The source selects of the
two lanes hold 19 bits in 38 registers. The register-file selects of
solution, reciprocal, z', entry, row buffer and coefficient hold 128 bits in
254 registers, because the two copies of the entry select's bit 15 are never
set and synthesis removes them. The interpolation step's three slot selects
hold 48 bits, one copy for each register file read, and drive 15 or 16 gates.
In the synthesized netlist at most two buffers or inverters stand between a
select register and its gates, against four on ``buffer_bank`` (38 loads)
before. The table below compares the netlists.

===========================================  ==========  ==========
Figure                                       Before      After
===========================================  ==========  ==========
Cells, partition                             50,060      52,274
Cells, engine                                37,636      39,846
Flops, partition                             8,150       8,517
Standard-cell area, plain flops (um2)        774,665     819,235
Select registers of the lanes and the step   54          340
Engine register paths over 4.5 ns            151         0
Worst case of the model (cycles)             886         966
``FIGURE fit_cycles`` of the bench           897         979
===========================================  ==========  ==========

Cycle count
-----------

The operand stage adds one cycle to the gradient, to the pivot of row 0, to
the solve of one column, to the interpolation step's update and to the z'
entry of each row, and the reciprocal square root takes 15 cycles instead of
9. The loop rows and the pivots of rows n >= 1 keep their times. In a
refactor the row after position 1 waits six cycles for the reciprocal of the
row before. Seven adds and a drop of position 0 take 966 cycles, 80 more
than before, and miss the 900-cycle fit time by 66. Eight adds take 945
cycles. With ``CHANGE_LIMIT`` at 8 every fit still ends within 882 cycles.
The schedule changes of the architecture, section 13, item 2 are not part
of this run.

Tool output
-----------

``python3 model/fit.py --worst-case``, some of its lines. It exits with 1
on the miss::

    Analytic schedule, seven adds, then a drop of position 0 with one negative amplitude
      total           966   budget 900
    Longest seven adds and one drop, 3 negative amplitudes:  976 cycles, above target  (add add add add add add add drop0)
    Longest fit at a change limit of 8, up to four negative amplitudes a drop: 882 cycles, within target
    worst case FAIL

``sh tests/engine/regress.sh`` (Verilator 5.046), its second run and its
last lines. All 15 runs end with ``ENGINE PASS``::

    count 600 seed 2 min_gradient 0 isolated 1 gap 0 ready 100 change_limit 16 templates default:
      600 windows, longest fit 3331 cycles, 450 limited, 540 with a drop, 43 saturated, 0 times at 16 columns, 0 drops at 16 columns
      windows 600, results 600, amplitude errors 0, cycle errors 0, longest fit 3331, cycles 1196933, correlation 283, six-cycle rows 45948: ENGINE PASS
    rsqrt errors 0, multiply errors 0
    UNITS PASS
    failures 0

``make fit-zero-wire`` after (OpenSTA 3.1.0 on the netlist of Yosys 0.69),
three of its unit lines (class, unit, endpoints, over, delay, slack, cells,
worst path) and its verdict::

    register     u_engine/g_lane[0].u_mac         203        0    4.225    3.275     33  u_engine/g_lane[0].u_mac/product[4]$_DFF_P_/Q -> u_engine/g_lane[0].u_mac/operand_a[10]$_DFFE_PP_/D
    register     u_engine/u_active_set           3509        0    4.174    3.326     31  u_engine/u_active_set/active[0]$_DFFE_PN0P_/Q -> u_engine/u_active_set/result_shift[3]$_DFF_P_/D
    register     u_engine/u_cholesky              173        0    4.197    3.303     24  u_engine/u_cholesky/normal[2]$_DFFE_PP_/Q -> u_engine/u_cholesky/minus_trial[29]$_DFFE_PP_/D
    engine register paths over 4.5 ns: 0
    SRAM reads short of the wrapper register or the period: 0
    ZERO WIRE PASS

The same script on the netlist before ends with ``engine register paths
over 4.5 ns: 151`` and ``ZERO WIRE FAIL``.

``signoff run signoff/psd_fit.toml --only bench -j 4``, with the
testbench cases made again by ``tests/gen_cases.py`` from the model::

    PASS  bench        16 of 16 items passed, 90 s
    figures: bench_mac_lanes=2 bench_workload_start_ns=5.7085e+05 bench_workload_end_ns=7.4906e+05 bench_fit_cycles=979 bench_idle_start_ns=59329 bench_idle_end_ns=1.3122e+05

Open items
----------

- The named worst case takes 966 cycles and the bench's ``FIGURE
  fit_cycles`` is 979, both above the 900-cycle fit time, until the
  schedule takes the cycles out.
- The select registers' fanout and buffer levels after placement, and the
  placed slack of the SRAM reads at their wrapper registers, are counted
  when the partition is next placed.
