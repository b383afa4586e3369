# Oundle-PSD back end

The digital back end of a 64-channel crystal calorimeter readout chip on IHP
SG13G2 at 133 MHz. It takes 12-bit ADC frames from the converter array,
finds pulses with a self-trigger, resolves piled-up pulses with a
non-negative least-squares fit against fast and slow templates, forms a
pulse-shape discriminant, and sends time-ordered 64-bit hit records over a
32-bit valid/ready link. It is built as one fit partition (`psd_fit`, 16
channels, four SRAMs) hardened once and placed four times, and a top
(`psd_top`) with the merge, the dual-clock readout FIFO (two SRAMs), the
link and an APB3 register block.

![psd_fit of run R43c after placement, cells coloured by unit, SRAMs outlined](runs/r43c_psd_fit_units.png)

![psd_top of run R45c after placement, cells coloured by unit (merge yellow, FIFO green, link red, APB pink, time base blue), partitions and SRAMs outlined](runs/r45_psd_top_units.png)

## Status

**Not signed off.** The RTL was frozen again at the partition closure batch,
on the RTL of commit `ebe498c`, and the outline computed from that netlist.
The frozen design has been taken through global routing at both levels,
the partition in run R43c and the top in run R45c, on the flow of the
commit that holds this README (records `runs/r42_partition_floorplan.rst`,
`runs/r45_top_strip.rst`, `runs/r38_engine_pipeline.rst`,
`runs/r41_fit_schedule_rtl.rst` and `runs/r40_port_registers.rst`). The
partition was then routed in detail, repaired by its ECO stage and timed
by sign-off's timing and layout checks (run R46, record
`runs/r46_partition_route.rst`): every check that ran passed but slack
(setup -0.526 ns at slow, hold -0.003 ns at fast). The top was taken
through global routing again on the routed partition's views, and routed
in detail without violations (R46t). The top's ECO, extraction and
sign-off, the top's decks, the logic and function
checks on the routed netlists, and the hand-off follow. The partition's DRC
and LVS pass. The routed and signed-off figures
of the previous RTL (`1e8e6c3`, run R37, record `runs/r37_eco_routes.rst`)
are kept in the integration notes, section 11; release 1.0 remains commit
`10c1e6e` (run R32).

The closure batch, each change with the run that gave its reason:

- Engine pipeline (R37 sign-off setup -2.178 ns in the engine, +1.20 ns at
  zero wire): lane operands from the SRAMs and other units are registered
  after their select, the select registers are copied in kept one-hot
  copies of eight loads, the substitution loop stays at six cycles a row,
  the reciprocal square root takes 15 cycles, and wide adders are
  carry-select. Every register-to-register path of the partition is within
  4.5 ns at the slow corner with no wire (worst 4.295 ns, R43,
  `runs/r43_zero_wire.txt`).
- Fit schedule (the named worst case at 906 cycles and 37 random
  three-pulse fits over 900): the gradient terms of each amplitude are
  formed in the lanes' free cycles during the solve, into a bank of 16
  column sums. The named case takes 869 to 889 cycles with one to six
  negative amplitudes in its drop, and eight adds 813 (model, as the RTL
  does cycle for cycle).
- Port registers (R37 record outputs -0.383 ns, `ts_frame` into
  `time_changed` -0.111 ns at typ): every north port has its register
  beside its pin in the pin gap, and meets the rest of the partition
  through a plain register at the far end; the control port's bus to the
  ingest passes one register stage.
- `CHANGE_LIMIT` keeps its reset value of 16, the smallest with which every
  fit of the model's random three-pulse set converges; a write above 16
  stores 16.
- Outline (starting utilization 62.2% in the first freeze's outline): the
  partition is 1,188 x 2,177.28 um (2,586,609 um2) at 51.7% starting
  utilization, and the top 4,989.60 x 2,494.80 um (12,448,054 um2), with
  36 um channels. Bands are sized from each unit's synthesized area, the
  correlator and the control port sit in the column beside the window
  SRAMs, and the north ports' registers in the pin gap.
- Top strip (R44's global route did not end): the readout SRAMs moved
  from the strip's middle, where they covered both inner pin gaps and left
  the merge a 134 um band, to the strip's west end and between the pin
  gaps of `u_fit2` and `u_fit3`. The top then routes globally without
  overflow (R45c).
- The partition's ECO stage was to time the nets that its repairs make on
  their placement estimates, as the top's does. With them it stopped twice
  in its setup repair (R46), so it times them without wires again.

The floorplan gates of the partition, all met by R43c (8 threads):

| Gate | Limit | R43c |
|---|---|---|
| Densest 60 um bin of the engine band after global placement | 75% | 73.2%, 0 of 446 bins over |
| Global-route overflow | 0 | 0 |
| Setup at the slow corner after placement, before the tree | -0.375 ns | -0.060 ns (12 endpoints below zero) |

RTL freeze was first declared at commit `5f27ec4`, with one change after it
at `923f3eb`, and again on the batch after the first full pass at
`1e8e6c3` (records `runs/r11_closure_batch.rst` and
`runs/r17_batch_closure.rst`). It is now declared a third time, on the
closure batch above, at `ebe498c`.

## Targets and results

The table gives each target against its latest figure and the run that
made it. Runs R38 to R46 belong to the closure batch, R43 to R46 to its
frozen RTL. The partition's routed figures come from R46; the top's
routed figures still come from run R37, which measures the previous RTL
(`1e8e6c3`) in the earlier outline.

| Target | Specification | Measured | Run | Check |
|---|---|---|---|---|
| Core clock, slow corner 1.08 V 125 C, 5% OCV, 0.22 ns | 7.5 ns, WNS >= 0 at sign-off | Frozen RTL: `psd_fit` routed, at sign-off -0.526 ns (141 of 20,009 endpoints, a miss; estimates -0.060 ns placed, -0.722 ns after the tree, -0.398 ns at the global route); `psd_top` estimated in the functional mode: on the partition's early views -0.383 ns at the global route (R45c), on its routed views +0.084 ns placed, -0.482 ns after the tree, -0.062 ns at the global route (R46t). Previous RTL routed: `psd_fit` -2.178 ns, `psd_top` +0.130 ns | R46, R43c, R45c, R46t; R37 | flow reports; sign-off `slack` |
| Register paths without wires, slow corner | 4.5 ns (60% of the period) | worst 4.295 ns (`u_output`), engine 4.271 ns; SRAM reads end at their wrapper registers with 2.040 ns or more | R43 | `make fit-zero-wire` |
| SRAM reads at their wrapper registers, placed, slow corner | slack >= 0 | 1.117 ns or more (queue, template, factor) | R43c | `make fit-placed-classes` |
| Core clock, typical corner | WNS >= 0 | `psd_fit` routed: met at sign-off; its typical view +0.834 ns. Previous RTL `psd_fit` -0.111 ns (a miss) | R46; R37 | sign-off `slack` |
| Partition output ports | 30% of the period | every north port register beside its pin (246 in the pin gap); not timed at sign-off yet; previous RTL `rec_horizon` -0.383 ns (a miss) | R43c; R37 | sign-off `slack` |
| Hold, every corner | >= 0 | Frozen RTL: `psd_fit` routed, at sign-off -0.003 ns at fast (two endpoints, a miss); `psd_top` estimated: -0.034 ns at the global route on early views (R45c), +0.155 ns on routed views (R46t). Previous RTL routed: +0.051 ns and +0.136 ns | R46, R45c, R46t; R37 | flow reports; sign-off `slack` |
| Fit time, two lanes | <= 900 cycles | 846 cycles per fit at saturation (bench); the named worst case 869 to 889 cycles; eight adds 813; 92 of 4,096 random three-pulse fits over 900, up to 1,902 (a miss, listed) | R41, bench | sign-off `goals` (bench `test=workload`); `python3 model/fit.py --worst-case` |
| Active columns in the factor | 16 | 16 (engine regression; bench `wide` writes 16 to `CHANGE_LIMIT` and fills 16) | R41 | `tests/engine/regress.sh`, bench `test=wide` |
| Cells per partition | 50,000 planned; ceiling 100,000, sign-off bar 150,000 | 58,523 in synthesis, 54,239 without buffers and ties (within the bar) | R43 | sign-off `size` |
| Top's own cells | 10,000 planned | 9,701 cells in synthesis | R44 | synthesis |
| Partition outline | 52% starting utilization | 1,188 x 2,177.28 um (2,586,609 um2), 51.7% | R43c | `make fit-floorplan`; `make ci-floorplan` |
| Top outline, channels | 2:1; channels <= 40 um | 4,989.60 x 2,494.80 um (12,448,054 um2); 36 um channels | R45c | `make top-floorplan`; `make top-check-floorplan` |
| Global-route overflow | 0 | `psd_fit` 0; `psd_top` 0 | R43c, R45c | flow reports |
| Insertion delay to any flop, both levels flat | <= 5.1 ns | estimated at slow from the top's tree: 4.327 ns on the partition's early views, 5.031 ns on its routed views; previous RTL routed 3.938 ns | R45c, R46t; R37 | `flow/psd_top/cts.tcl`; `scripts/clock_flat.tcl` |
| Skew, both levels flat | <= 0.7 ns | estimated at the top's tree, before its ECO stage balances it (a miss until then): 1.923 and 0.887 ns at slow and fast on early views, 1.140 and 0.575 ns on the routed partition's views; previous RTL routed 0.619, 0.499 and 0.481 ns at slow, typ and fast | R45c, R46t; R37 | `flow/psd_top/cts.tcl`; `scripts/clock_flat.tcl` |
| Clock pin slew, electrical limits, antenna, DRC, LVS, IR drop | as specified | `psd_fit` routed: clocks, electrical, antenna, routing, grid, power and IR drop pass at sign-off, and so do DRC (density not checked by it) and LVS (SRAMs as black boxes). Met at both levels on the previous RTL | R46; R37 | sign-off |
| Trunk rule and reserved tracks, TopMetal2, abstracts | 0 shapes, 0 faults; none; every track open | met on the previous RTL; not run on the frozen RTL | R37 | own scripts |
| Scan chains flushed | every chain | flushed on the previous RTL; not run on the frozen RTL | R37 | `scripts/scan_shift.tcl` |
| Idle power | <= 15% of workload | 10.1% on the previous RTL; not run on the frozen RTL | R37 | `scripts/idle_power.tcl` |
| Testbench | every run passes | 12 runs at each level pass on the frozen RTL, and on the synthesized partition netlist from three random starts and all ones; no routed netlist exists yet, and the top's netlists were not simulated | bench, R43 | sign-off `bench`, `gatesim` |
| Coverage | 90% of lines and branches | `psd_fit` 98.8% of lines and 97.5% of branches; `psd_top` 99.0% and 97.8% | bench | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 | `psd_fit` 28 of 30 and 16 of 20; `psd_top` 25 of 30 (a miss, listed) and 16 of 20 | bench | sign-off `mutants` |

"bench" is the testbench on the RTL of this README's commit.

## Building and testing

The test command is `make ci`. It needs these tools on the PATH: `signoff`
(the project's sign-off), OpenROAD with OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog and KLayout, and the IHP
SG13G2 kit under `$PDK_ROOT`. `.ci/run` checks them and runs `make ci`:
the testbench, coverage and mutants at both levels, the testbench with its
RTL probes (`make ci-probes`), the four-state reset check, the partition's
flow through detailed placement, the early sign-off checks of both levels'
constraints, and the floorplan check on the placed partition.

| Target | What it builds |
|---|---|
| `make ci` | The checks above, with a closing `ci: N passed, N failed` line |
| `make fit-views` | `psd_fit` to GDS (`final.gds`) through the ECO stage on the routed database, its abstract, netlists, SPEF and a timing view per corner |
| `make top-views` | `psd_top` to GDS through the ECO stage on the routed database, its abstract, netlists, SPEF and a timing view per corner, with `psd_fit` as a hardened block |
| `make handoff` | Both levels' hand-off views in `build/handoff`: GDS with the partitions merged, LVS and timing netlists, SPEF and Liberty at three corners, SDC by mode, abstracts with every reserved Metal5 track open, the rule script's outputs, the track reports and `listing.txt` |
| `make signoff` | Both levels' sign-off and every own script, each run even when another fails, ending with one summary line per check |
| `make fit-zero-wire`, `make fit-placed-classes`, `make fit-select-levels`, `make fit-unit-map`, `make top-unit-map`, `make top-check-floorplan` | Reports on the partition's netlist and placed databases, the unit pictures of both levels, and the floorplan check on the placed top |
| `make probe-abstract`, `make probe-rules`, `make probe-tracks` | The project's own checks, each seen to fail on a database or abstract that breaks its rule |

The documents are in `doc/`: the specification (`specification.rst`), the
interface (`interface.rst`), the design review (`design_review.rst`) and the
integration notes (`integration.rst`). Run records are in `runs/`.

## Open items

Open items with their figures are listed in `signoff/pending`. The main
ones are:

- The top of the frozen RTL has been routed (R46t, no violations) but not
  extracted, repaired or signed off. The partition is routed (R46). The
  top's ECO,
  the logic and function checks on routed netlists, the hand-off set and
  the own scripts (flat timing, scan shift, track reports, GDS checks,
  idle power) have not run on the frozen RTL.
- Partition timing at sign-off (R46): setup -0.526 ns at slow on 141
  endpoints. The ingest's slot counter into its trigger flags leads
  (-0.526 ns, about 30 gates, 0.43 ns lost to the clock). Next come the
  queue's root-gate enable (-0.383 ns), the active set's local clock-gate
  enables (-0.325 ns) and its order and count registers. Hold misses by
  0.003 ns at fast on two ingest paths. The partition's gated clock
  branches are not balanced against each other: on the routed wires its
  register clocks arrive from 3.373 to 3.850 ns at slow.
- The partition's ECO stage times its repairs' new nets without wires,
  because with placement estimates it stopped in the incremental global
  route (GRT-0703, R46; cause not traced). Its repair estimated -0.224 ns,
  and the extraction read -0.525 ns.
- The partition's netlist has 54,239 cells without buffers and ties,
  239 over the sign-off's bar of 54,000 (1.5 times the limits' planned
  36,000); the closure batch plans about 50,000 cells a partition.
- Fit time: 92 of the model's 4,096 random three-pulse fits converge in
  more than 900 cycles (up to 1,902) at the reset `CHANGE_LIMIT` of 16,
  the smallest with which every fit of the set converges. The model's
  wavefront refactor, which would leave 74 over, is not built.
- Top timing at the global route: on the partition's early views (R45c)
  setup -0.383 ns in the merge, from a receive slot's read pointer into the
  order registers, and hold -0.034 ns at the slow corner on one partition
  record path into the merge; on the routed partition's views (R46t) setup
  -0.062 ns and hold +0.155 ns.
- The flat skew estimate at the top's tree is 1.923 ns at slow on early
  partition views and 1.140 ns on the routed partition's views (latest
  register 5.031 ns, against the 5.1 ns limit), over the 0.7 ns limit
  until the top's ECO stage balances the trees. On the early views the
  partition's `clk_core` registers span 1.633 to 3.085 ns, and the merge's
  registers, spread over 3.5 mm of the strip, 3.050 to 4.327 ns.
- Mutants: `psd_top` catches 25 of its draw of 30 against 26 needed; the
  five survivors change nothing that the ports show (specification,
  section 11.2).
- A pulse that starts between two template positions is shared between
  them and can give two records.
