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

![psd_top after routing on the routed partition, partitions drawn with their cells and wires, run R18](runs/r18_psd_top_route.png)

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

- `psd_fit` is placed, given its tree and routed with 0 violations and 0
  antenna nets (run R13, flow of commit `ab0d5a4`). Its sign-off on that
  routed database, without the ECO stage (`signoff run signoff/psd_fit.toml
  --record`), ended SIGNOFF OPEN with 26 checks passed, among them DRC,
  LVS, equivalence, netlist against RTL, crossings, gate-level simulation,
  IR drop, coverage and mutants. Open are slack (-2.746 ns), clock slew and
  one SRAM pin's capacitance (listed in `signoff/pending`).
- Three ECO stages on R13 have not given a much better routed partition: the
  first (commit `1b762b1`) sized setup to -0.862 ns in its own view but
  legalized the resized cells far from their nets, and its route of the
  touched nets had 73,580 violations after one pass; the second (R13e,
  `2094b64`) legalized with neighbours free and routed the whole database,
  which left 227 overflowing tracks at the engine's east corner and stalled
  at 581 violations; the third (R13f, `595fc0e`) sizes only where the
  new width fits in place and routed clean, but only 304 of 1,031 resized
  cells fit: its sign-off (SIGNOFF OPEN, 26 checks passed, DRC among them)
  reads setup -2.611 ns and output ports -0.595 ns,
  but also a new hold miss (-0.056 ns) and clock slew of 308.6 ps, so R13
  stays the partition of record. See the record
  `runs/r17_batch_closure.rst`.
- `psd_top` is routed on the routed partition's views with 0 violations,
  0 antenna nets and the trunk rule met (run R18, flow of commit `9da011e`).
  Its sign-off (`signoff run signoff/psd_top.toml --record`, from commit
  `00a7f58`) ended SIGNOFF FAIL with 25 checks passed, among them
  DRC, LVS, equivalence, netlist against RTL, crossings, gate-level
  simulation, IR drop (0.206%), power and coverage. It fails on clock slew
  (179.7 ps at five `u_merge` pins) and on two slew figures in `u_bridge`,
  and is open on setup (-0.425 ns, five endpoints in `u_bridge`), hold
  (-0.002 ns), mutants (24 of 30) and the partition's verdict. Idle power
  passes on it: 10.1% of the workload (limit 15%). Flat timing across both
  levels misses the skew limit (1.010 ns at slow), and R18 also missed the
  `clk_fit` to `clk_core` pin difference at two partitions; R19, with the
  trunk delay aimed lower, meets the pin difference at every corner but
  has more skew (1.210 ns) and a flat hold miss.

The figures of R05 and R10 come from the flows of commits `f788ad6` and
`f31f795` and the RTL before the batch. Each figure below names its run.

## Targets and results

The table gives the last measured figure for each target, with its run and
the commit of the flow that made it. Rows that name R05, R10 or R11b
measure the RTL before the batch.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner 1.08 V 125 C, 5% OCV, 0.22 ns | 7.5 ns, WNS >= 0 at sign-off | `psd_fit` -2.746 ns at sign-off, 1,243 endpoints (engine operand select into the lane's carry-save pair; routes detour at the engine's east corner). `psd_top` -0.425 ns at sign-off, 5 endpoints (`u_bridge/command_address` into `bridge_rdata` through an `a21oi_1` driving 198 fF) | R13 `ab0d5a4`; R18 `9da011e` |
| Partition output ports | 30% of the period | `rec_horizon` outputs -0.632 ns, 41 of 167 endpoints; 23 of their 32 registers stand about 1 mm from the pins | R13 sign-off |
| Hold, every corner | >= 0 | `psd_fit` +0.009 ns at the fast corner, every mode (R13); `psd_top` -0.002 ns at the fast corner, 2 endpoints (R18); flat across both levels +0.005 ns (R18) | sign-off; `scripts/clock_flat.tcl` |
| Fit time, two lanes | <= 900 cycles | 897 cycles per fit at saturation (bench); the named worst case 896 with up to four negative amplitudes in its drop, 906 with five or six; fits of more than eight changes up to 1,316 (a miss, listed) | bench `test=workload`; `python3 model/fit.py --worst-case` |
| Active columns in the factor | 16 | 16 (engine regression, windows to 16 columns; bench `wide` fills 16) | `tests/engine/regress.sh`, bench `test=wide` |
| Cells per partition | 18,000 planned, 54,000 sign-off bar | 50,060 cells in synthesis, SRAMs included | synthesis of the batch, sign-off `size` R13 |
| Top's own cells | 10,000 planned | 9,661 cells in synthesis | synthesis of the batch |
| Partition outline | 1,044 x 1,769.04 um, frozen | 1,044 x 1,769.04 um; starting utilization 62.2%, 67% placed, 74% routed | R13 `ab0d5a4` |
| Top outline, channels | 4,384.80 x 2,192.40 um, 2:1; channels <= 40 um | as specified; 36 um channels | `make top-floorplan`, R15 |
| Insertion delay to any flop, both levels flat | <= 5.1 ns | 4.402, 2.814 and 1.923 ns at slow, typ and fast | `scripts/clock_flat.tcl`, R18 |
| Skew, both levels flat | <= 0.7 ns | 1.010, 0.712 and 0.547 ns at slow, typ and fast (a miss); the partition's registers alone span 0.90 ns at slow once its two clocks meet at the pins | same, R18 and R19 |
| clk_fit to clk_core pin arrival, per partition | <= 0.10 ns | at most 0.094, 0.051 and 0.078 ns at slow, typ and fast (R19, `9c5902d`); 0.144 ns at `u_fit2` in R18 | same, R19 and R18 |
| Clock pin slew | <= 150 ps | `psd_fit` 256 ps at three pins of `u_output` (R13); `psd_top` 179.7 ps at five pins of `u_merge` (R18), both at the typical corner | sign-off |
| Electrical limits | Liberty limits | `psd_fit` one SRAM read data pin at 67.5 fF (limit 64 fF) (R13); `psd_top` two `u_bridge` pins at 2.529 ns slew (limit 2.507 ns) (R18) | sign-off |
| Trunk rule and reserved tracks | 0 shapes, 0 faults | partition 0 and 0 (R13); top 0 and 0 with 28 trunk nets (R18) | `scripts/track_report.tcl` |
| Reserved tracks in the hand-off abstracts | every track open | `psd_fit` 0 of 1,054 tracks covered (R13); `psd_top` 0 of 1,306 (R18) | steps of `make handoff` (`flow/abstract_check.tcl`), `runs/handoff_listing.txt` |
| TopMetal2 in the GDS | none | none at either level | `scripts/gds_check.py`, R13 and R18 |
| Scan chains flushed | every chain | partition: 4 chains, 8,150 flops, 0 wrong bits (R13); top: 19 chains, 35,097 scan flops across both levels, 0 wrong bits (R18) | `scripts/scan_shift.tcl` |
| Idle power | <= 15% of workload | 10.1%: 15.35 mW idle against 152.57 mW of workload in the standard cells (26.4% before the batch) | `scripts/idle_power.tcl`, R18; `runs/r18_idle_power.txt` |
| Static IR drop | 2.0% partition, 1.0% top | partition 0.052% (R13); top 0.206% (R18) | sign-off `ir` |
| Testbench | every run passes | 12 runs at each level pass on the batch's RTL; RTL probes (`make ci-probes`) pass; gate-level 24 of 24 on the routed partition (R13) and on the routed top (R18) | sign-off `bench`, `gatesim` |
| Coverage | 90% of lines and branches | `psd_fit` 98.6% of lines and 97.0% of branches (R13); `psd_top` 98.8% and 97.5% | sign-off `coverage`, `make ci` |
| Mutants | 85% of 30, 70% of 20 | `psd_fit` 26 of 30 and 15 of 20 (R13); `psd_top` 24 of 30 (a miss, listed) and 16 of 20 | sign-off `mutants`, `make ci-bench` |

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
| `make top-views` | `psd_top` to GDS, its abstract, netlists, SPEF and a timing view per corner, with `psd_fit` as a hardened block |
| `make handoff` | Both levels' hand-off views in `build/handoff`: GDS with the partitions merged, LVS and timing netlists, SPEF and Liberty at three corners, SDC by mode, abstracts with every reserved Metal5 track open, the rule script's outputs, the track reports and `listing.txt` |
| `make signoff` | Both levels' sign-off and every own script, each run even when another fails, ending with one summary line per check |
| `make probe-abstract`, `make probe-rules`, `make probe-tracks` | The project's own checks, each seen to fail on a database or abstract that breaks its rule |

The documents are in `doc/`: the specification (`specification.rst`), the
interface (`interface.rst`), the design review (`design_review.rst`) and the
integration notes (`integration.rst`). Run records are in `runs/`.

## Open items

Open items with their figures are listed in `signoff/pending`. The main
ones are:

- Partition setup, -2.746 ns at sign-off (R13). The engine fence is filled
  to 92% of its free area by global placement, padding included, and the
  worst paths are deep logic inside the engine (the lane operand select
  into the multiplier, the square-root step of the factor update). The
  slack lost between global route and extraction is detours: at the
  engine's east corner, where the control port's bus drops beside the
  window SRAMs, a two-pin net of 130 um routes 506 um. Three ECO stages on
  R13 have not given a better routed database (record
  `runs/r17_batch_closure.rst`).
- The partition's record outputs miss their 30% share of the period by
  0.632 ns (their registers stand near the queue, about 1 mm from the
  pins), and `ts_frame` reaches the idle gate's compare 1.1 mm from its
  pins, 0.116 ns short at the typical corner.
- The top (R18): setup -0.425 ns and two slew figures in `u_bridge`, hold
  -0.002 ns, clock slew 179.7 ps at five `u_merge` pins; its sign-off also
  waits for the partition's.
- Flat skew, 1.010 ns at slow (R18). With both clocks meeting at the
  partition pins (R19), the partition's own registers span 0.90 ns at
  slow, its `clk_fit` registers the latest, so both limits need a
  partition whose two trees are of equal length.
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
