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

![psd_top after its ECO on the routed partition, partitions drawn with their cells and wires, run R23](runs/r23_psd_top_route.png)

## Status

**Not signed off, and release 1.0 is not cut.** Neither level has ended
SIGNOFF PASS on one commit, so `signoff run --release` was not run.

RTL freeze was first declared at commit `5f27ec4`, and one change came after
it at `923f3eb` (the root clock gates stand open during reset, with the
partition's gate-level report as its reason). After the first full pass
(R05 and R10) the following changes were made in one batch, each with a
report as its reason, and freeze was declared again on the RTL of commit
`1e8e6c3`, which has not changed since:

- Partition crossings (partition sign-off slack -1.208 ns through hold
  delay cells on a shared path): every signal between `clk_fit` and
  `clk_core` goes from a register into a plain register of the other clock,
  and the record and its parity are formed on `clk_fit`.
- Merge room flag (top sign-off slack -0.568 ns through the FIFO level
  compare): the room is a register with one entry of headroom.
- Factor capacity (the requirements' 16 active columns, review finding 5):
  one packed row-ordered triangle in the factor SRAM and `CHANGE_LIMIT`
  resetting to 16.
- Idle power (26.4% of the workload against 15%): root clock gates at each
  partition's `clk_core` pin and in the top, opened only for work.
- Netlist against RTL (sign-off `rtl`, 136 registers differed): synthesis
  keeps registers as written, without FSM recoding or register merging.

What exists of the batch:

- `psd_fit` is placed, given its tree and routed (run R13, flow of commit
  `ab0d5a4`), and its ECO stage (`flow/psd_fit/eco.tcl` with the shared
  `flow/eco.tcl`) sizes in place, buffers the SRAM read pins and far clock
  sinks, and routes the touched nets again (run R20b, flow of commit
  `2f4eded`). Its sign-off on R20b (`signoff run signoff/psd_fit.toml
  --record`) was stopped by the machine's memory after 22 of its checks,
  when three sign-offs ran at once; all of them pass but two that are open,
  and DRC, IR drop, gate-level simulation, netlist against RTL and mutants
  pass on R20, the same stage's first run. Open are setup, -2.204 ns at the
  slow corner (R13: -2.746 ns), the record outputs, 0.437 ns short of their
  port budget, and one antenna net that the ECO's hold buffer leaves on
  Metal2. Clock slew, the SRAM pin load and hold, open on R13 or on the
  earlier ECO R13f, pass.
- `psd_top` is routed on the routed partition's views with 0 violations,
  0 antenna nets and the trunk rule met (run R18, flow of commit
  `9da011e`), and its new ECO stage (`flow/psd_top/eco.tcl`) took setup
  from -0.425 ns to +0.092 ns and hold from -0.002 ns to +0.023 ns, with
  clock slew and every electrical limit met (ECO run R22, commit `2f4eded`,
  finished with the partition R20b as R23). Its sign-off on R23
  (`signoff run signoff/psd_top.toml --record`, second checkout) passed
  23 checks, among them slack, clocks, electrical, antenna, routing,
  equivalence, netlist against RTL, crossings, IR drop (0.21%) and power,
  and was then stopped with its DRC, LVS, gate-level simulation and
  mutants unfinished, so that the machine's memory served the CI run; its
  levels check cannot pass while the partition has no verdict.
- Flat timing across both levels (`scripts/clock_flat.tcl`) meets the
  insertion delay and hold at every corner but misses the skew limit
  (1.281 ns at slow on R23). Each level's registers span more than the
  limit on their own at slow: the top's 1.01 ns, the partition's 1.23 ns,
  where two `u_output` registers behind the buffer that the ECO put beside
  them for clock slew arrive 0.29 ns after the rest (R13: 0.90 ns).

The figures of R05 and R10 come from the flows of commits `f788ad6` and
`f31f795` and the RTL before the batch. Each figure below names its run.

## Targets and results

The table gives the last measured figure for each target, with its run and
the commit of the flow that made it. Rows that name R05, R10 or R11b
measure the RTL before the batch.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner 1.08 V 125 C, 5% OCV, 0.22 ns | 7.5 ns, WNS >= 0 at sign-off | `psd_fit` -2.204 ns at sign-off, 1,052 endpoints (the engine's operand select into a lane's carry-save pair, the square-root step), -2.746 ns before its ECO (R13). `psd_top` +0.092 ns at sign-off (-0.425 ns before its ECO, R18) | R20b `2f4eded`; R23 `2f4eded` |
| Partition output ports | 30% of the period | `rec_horizon` outputs -0.437 ns, 35 of 167 endpoints; their registers stand about 1 mm from the pins | R20b sign-off |
| Hold, every corner | >= 0 | `psd_fit` +0.0002 ns at the fast corner (R20b); `psd_top` +0.023 ns (R23); flat across both levels +0.050, +0.047 and +0.013 ns at slow, typ and fast (R23) | sign-off; `scripts/clock_flat.tcl` |
| Fit time, two lanes | <= 900 cycles | 897 cycles per fit at saturation (bench); the named worst case 896 with up to four negative amplitudes in its drop, 906 with five or six; fits of more than eight changes up to 1,316 (a miss, listed) | bench `test=workload`; `python3 model/fit.py --worst-case` |
| Active columns in the factor | 16 | 16 (engine regression, windows to 16 columns; bench `wide` fills 16) | `tests/engine/regress.sh`, bench `test=wide` |
| Cells per partition | 18,000 planned, 54,000 sign-off bar | 50,060 cells in synthesis, SRAMs included | synthesis of the batch, sign-off `size` R13 |
| Top's own cells | 10,000 planned | 9,661 cells in synthesis | synthesis of the batch |
| Partition outline | 1,044 x 1,769.04 um, frozen | 1,044 x 1,769.04 um; starting utilization 62.2%, 67% placed, 74% routed | R13 `ab0d5a4` |
| Top outline, channels | 4,384.80 x 2,192.40 um, 2:1; channels <= 40 um | as specified; 36 um channels | `make top-floorplan`, R15 |
| Insertion delay to any flop, both levels flat | <= 5.1 ns | 4.673, 2.949 and 1.990 ns at slow, typ and fast | `scripts/clock_flat.tcl`, R23 |
| Skew, both levels flat | <= 0.7 ns | 1.281, 0.847 and 0.614 ns at slow, typ and fast (a miss; 1.010 ns at slow on R18). At slow the top's own registers span 1.01 ns and the partition's 1.23 ns, two of them 0.29 ns late behind the ECO's clock sink buffer | same, R23 and R18 |
| clk_fit to clk_core pin arrival, per partition | <= 0.10 ns | at most 0.094, 0.051 and 0.078 ns at slow, typ and fast (R19, `9c5902d`); R23, whose top has R18's trunks, 0.149 ns at `u_fit2` at slow | same, R19 and R23 |
| Clock pin slew | <= 150 ps | `psd_fit` met (R20b; 103.6 ps on R20, 256 ps on R13); `psd_top` 86.5 ps (R22; 179.7 ps on R18), at the typical corner | sign-off |
| Electrical limits | Liberty limits | every limit met at both levels (R20b, R23); before the ECO one SRAM read pin at 67.5 fF (R13) and two `u_bridge` pins at 2.529 ns slew (R18) | sign-off |
| Trunk rule and reserved tracks | 0 shapes, 0 faults | partition 0 and 0 (R20b); top 0 and 0 with 28 trunk nets (R23) | `scripts/track_report.tcl` |
| Reserved tracks in the hand-off abstracts | every track open | `psd_fit` 0 of 1,054 tracks covered (R13); `psd_top` 0 of 1,306 (R18) | steps of `make handoff` (`flow/abstract_check.tcl`), `runs/handoff_listing.txt` |
| TopMetal2 in the GDS | none | none at either level | `scripts/gds_check.py`, R20b and R23 |
| Scan chains flushed | every chain | partition: 4 chains, 8,150 flops, 0 wrong bits (R20b); top: 19 chains, 35,097 scan flops across both levels, 0 wrong bits (R23) | `scripts/scan_shift.tcl` |
| Idle power | <= 15% of workload | 10.1%: 15.35 mW idle against 152.60 mW of workload in the standard cells (26.4% before the batch) | `scripts/idle_power.tcl`, R21 (R23's run was stopped for memory) |
| Static IR drop | 2.0% partition, 1.0% top | partition 0.053% (R20); top 0.21% (R23) | sign-off `ir` |
| Testbench | every run passes | 12 runs at each level pass on the batch's RTL; RTL probes (`make ci-probes`) pass; gate-level 24 of 24 on the partition after its ECO stage (R20) and on the routed top before its ECO (R18); the sign-offs of R20b and R23 stopped before their gate-level runs | sign-off `bench`, `gatesim` |
| Coverage | 90% of lines and branches | `psd_fit` 98.6% of lines and 97.0% of branches (R20b); `psd_top` passes (R23; 98.8% and 97.5% on R18) | sign-off `coverage`, `make ci` |
| Mutants | 85% of 30, 70% of 20 | `psd_fit` 26 of 30 and 15 of 20 (R20); `psd_top` 24 of 30 (a miss, listed) and 16 of 20 (R18) | sign-off `mutants`, `make ci-bench` |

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
| `make probe-abstract`, `make probe-rules`, `make probe-tracks` | The project's own checks, each seen to fail on a database or abstract that breaks its rule |

The documents are in `doc/`: the specification (`specification.rst`), the
interface (`interface.rst`), the design review (`design_review.rst`) and the
integration notes (`integration.rst`). Run records are in `runs/`.

## Open items

Open items with their figures are listed in `signoff/pending`. The main
ones are:

- Partition setup, -2.204 ns at sign-off after the ECO stage (R20b;
  -2.746 ns before it, R13). The engine fence is filled to 92% of its free
  area by global placement, padding included, the worst paths are deep
  logic inside the engine (the lane operand select into the multiplier,
  the square-root step of the factor update), and routes detour at the
  engine's east corner, where the control port's bus drops beside the
  window SRAMs. The ECO stage keeps only the sizes that fit in place, about
  530 of 1,030 (records `runs/r17_batch_closure.rst` and
  `runs/r20_eco_both_levels.rst`).
- The partition's record outputs miss their 30% share of the period by
  0.437 ns (their registers stand near the queue, about 1 mm from the
  pins), and `ts_frame` reaches the idle gate's compare 1.1 mm from its
  pins.
- One antenna net in the partition after its ECO stage: a hold buffer that
  the stage adds drives a crossing hold cell 130 um away on Metal2, and no
  diode fits beside the gate in the full rows there.
- The partition's sign-off on R20b stopped for want of memory after 22
  checks; DRC, IR drop, gate-level simulation, netlist against RTL and
  mutants were run on R20 only.
- Flat skew, 1.281 ns at slow (R23; 1.010 ns on R18). The top's own
  registers span 1.01 ns at slow and the partition's 1.23 ns, two
  `u_output` registers arriving last behind the clock buffer that the ECO
  put beside them; both trees were balanced on placement estimates. R23
  keeps R18's trunks, so two partitions also miss the pin difference at
  slow (0.149 ns), which R19's trunk delay met.
- `psd_top` mutants, 24 of 30 against 26. The six survivors reach no port:
  gate enables that change only power, which the bench may not watch (the
  RTL probes of `make ci-probes` catch them), and registers that no input
  can make visible.
- Fit time: a three-pulse fit that makes more than eight changes can take
  up to 1,316 cycles at the reset `CHANGE_LIMIT` of 16, and the named worst
  case takes 906 cycles with five or six negative amplitudes in its drop.
- The partition is about three times the planned 18,000 cells, and its
  starting utilization is 62.2% against the planned 52% in the frozen
  outline.
- A pulse that starts between two template positions is shared between
  them and can give two records.
