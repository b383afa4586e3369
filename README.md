# Oundle-PSD back end

The digital back end of a 64-channel crystal calorimeter readout chip on IHP
SG13G2 at 133 MHz. It takes 12-bit ADC frames from the converter array, finds
pulses with a self-trigger, resolves piled-up pulses with a non-negative
least-squares fit against fast and slow templates, forms a pulse-shape
discriminant, and sends time-ordered 64-bit hit records over a 32-bit
valid/ready link. It is built as one fit partition (`psd_fit`, 16 channels,
four SRAMs) hardened once and placed four times, and a top (`psd_top`) with
the merge, the dual-clock readout FIFO (two SRAMs), the link and an APB3
register block.

![psd_top after routing with its partitions drawn, run R11b (RTL before the batch)](runs/r11b_psd_top_route.png)

**Status.** Not signed off. A batch of RTL changes after the first full pass
(the design review, section 5) is in, and RTL freeze was declared again on
it. No routed database of the batch exists yet: its partition run (R11)
reached the tree stage and was stopped in global route. The routed databases
and sign-off runs that exist, R05 for `psd_fit` and R10 for `psd_top`, are of
the RTL before the batch.

- `psd_fit` on R05 (`signoff run signoff/psd_fit.toml --record`, which wrote
  `runs/signoff.csv`) ended SIGNOFF OPEN: 24 checks passed, among them DRC,
  LVS, gate-level simulation, equivalence, crossings, IR drop, power,
  coverage and mutants. Slack, one clock slew and electrical limits stay in
  `signoff/pending` with their figures.
- `psd_top` on R10 (`signoff run signoff/psd_top.toml --record`) ended
  SIGNOFF OPEN: 28 checks passed, among them DRC (862 rules), LVS against
  the partition's signed-off GDS, hold at every corner in both modes,
  electrical limits, gate-level simulation and IR drop. Open were slack
  (-0.568 ns) and levels, which follows the partition.
- On the batch's RTL, both levels' testbench (12 runs each), coverage and
  the RTL probes pass, and `psd_fit` passes mutants. `psd_top` catches 22 of
  30 mutants against 26, listed with the reasons in `signoff/pending`.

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

Figures of R05 and R10 come from the flows of commits `f788ad6` and
`f31f795`; those of R11 from the flow of commit `8c962c3`. Each figure names
its run.

## Targets and results

The table gives the last measured figure for each target and the run that
made it. Rows that name R05 or R10 measure the RTL before the batch.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner 1.08 V 125 C, 5% OCV, 0.22 ns | 7.5 ns, WNS >= 0 at sign-off | Batch: `psd_fit` -4.394 ns at the tree stage (estimate, after hold buffers were legalized; -0.607 ns before them); `psd_top` -0.054 ns at global route on the placed partition (estimate). Before the batch: `psd_fit` -1.208 ns, `psd_top` -0.568 ns | R11 and R12; sign-off R05 and R10 |
| Hold, every corner | >= 0 | Batch: +0.080 ns at the tree stage (estimate). Before: `psd_fit` -0.004 ns, `psd_top` +0.098 ns | R11; sign-off R05 and R10 |
| Fit time, two lanes | <= 900 cycles | 897 cycles per fit at saturation (bench); the named worst case 896 with up to four negative amplitudes in its drop, 906 with five or six; fits of more than eight changes up to 1,316 (a miss, listed) | bench `test=workload`; `python3 model/fit.py --worst-case` |
| Active columns in the factor | 16 | 16 (engine regression, windows to 16 columns) | `tests/engine/regress.sh`, bench `test=wide` |
| Cells per partition | 18,000 planned, 54,000 sign-off bar | 50,060 cells in synthesis, SRAMs included (35,498 logic cells before the batch) | synthesis of the batch; sign-off R05 |
| Top's own cells | 10,000 planned | 9,661 cells in synthesis (8,994 logic cells before the batch) | synthesis of the batch; sign-off R10 |
| Partition outline | 1,044 x 1,769.04 um, frozen | 1,044 x 1,769.04 um; starting utilization 62.2% (51.6% before the batch), 67% after placement | `make fit-floorplan`, R11 |
| Channels between partitions | <= 40 um | 36 um | `make top-floorplan` |
| Top outline | 4,384.80 x 2,192.40 um, 2:1 | 4,384.80 x 2,192.40 um | `make top-floorplan` |
| Insertion delay to any flop, both levels flat | <= 5.1 ns | 3.230 ns at slow (R10); 2.893 ns after the top's tree was balanced to the partition's real latency | `scripts/clock_flat.tcl`, R10 and R11b |
| Skew, both levels flat | <= 0.7 ns | 0.945 ns at slow (R10); 0.629, 0.469 and 0.419 ns at slow, typ and fast after that change | same |
| clk_fit to clk_core pin arrival, per partition | <= 0.10 ns | 0.086 ns (R10); 0.102 ns at `u_fit2` (R11b, a miss) | same |
| Trunk rule (Metal4/Metal5, double spacing, reserved tracks) | 0 shapes, 0 faults | partition: 0 and 0 (R05); top: 76 trunk segments off Metal4/Metal5 as now counted (R11b; 122 on R10), 104 on the batch's trunk-only route (R12) | `scripts/track_report.tcl` |
| TopMetal2 in the GDS | none | none at either level | `scripts/gds_check.py`, R05 and R10 |
| Scan chains flushed | every chain | partition: 4 chains, 6,510 flops; top: 19 chains, 28,529 scan flops across both levels | `scripts/scan_shift.tcl`, R05 and R10 |
| Idle power | <= 15% of workload | 26.4% before the batch (a miss); the batch's gates are estimated at about 10% from the measured breakdown, with no routed netlist yet | `scripts/idle_power.tcl`, R05 and R10; record R11 |
| Static IR drop | 2.0% partition, 1.0% top | partition 0.117%, top 0.136% | sign-off, R05 and R10 |
| Testbench | every run passes | 12 runs at each level pass on the batch's RTL; RTL probes (`make ci-probes`) pass; gate-level 22 of 22 before the batch | sign-off `bench`, `gatesim` (R05, R10) |
| Coverage | 90% of lines and branches | `psd_fit` 98.2% of lines and 96.2% of branches; `psd_top` 98.5% and 96.8% | sign-off `coverage`, `make ci-bench` |
| Mutants | 85% of 30, 70% of 20 | `psd_fit` 26 of 30 and 15 of 20; `psd_top` 22 of 30 (a miss, listed) and 14 of 20 | sign-off `mutants`, `make ci-bench` |

## Building and testing

The test command is `make ci`. It needs these tools on the PATH: `signoff`
(the project's sign-off), OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys, Verilator, Icarus Verilog and KLayout, and the IHP SG13G2 kit under
`$PDK_ROOT`. `.ci/run` checks them and runs `make ci`, which runs the
testbench, coverage and mutants at both levels, the testbench with its RTL
probes (`make ci-probes`), the four-state reset check,
the partition's flow through detailed placement, the early sign-off checks of
both levels' constraints, and the floorplan check on the placed partition.

| Target | What it builds |
|---|---|
| `make ci` | The checks above, with a closing `ci: N passed, N failed` line |
| `make fit-views` | `psd_fit` to GDS (`final.gds`) through the ECO stage on the routed database, its abstract, netlists, SPEF and a timing view per corner |
| `make top-views` | `psd_top` to GDS, its abstract, netlists, SPEF and a timing view per corner, with `psd_fit` as a hardened block |
| `make signoff` | Both levels' sign-off and every own script, each run even when another fails, ending with one summary line per check |

The documents are in `doc/`: the specification (`specification.rst`), the
interface (`interface.rst`), the design review (`design_review.rst`) and the
integration notes (`integration.rst`). Run records are in `runs/`.

## Open items

Open items with their figures are listed in `signoff/pending`. The main ones
are:

- No routed database of the batch. Its partition run (R11) placed inside the
  frozen outline at 67% once the control port and the crossing copies were
  fenced beside the window SRAMs (a trial global route went from 8,006
  overflow to none). At the tree stage every copy between `clk_fit` and
  `clk_core` missed hold: with no logic between the registers, each carries
  the 0.30 ns allowance between the two clock pins and the repair margin in
  both directions. Hold repair added about 1,300 buffers, and legalizing
  them in fences at 74% took setup from -0.6 ns to -4.4 ns. Balancing the
  two trees (R11c) did not change the count. The allowance is next to be
  derived from the trunks' measured delays, as the specification permits,
  with room for the hold cells beside the copies.
- Partition slack before the batch, -1.208 ns (R05), and the top's, -0.568
  ns (R10): the batch removes both paths by design, unproved until routed.
  The ECO stage (`flow/psd_fit/eco.tcl`) took R05 to -0.414 ns without a
  new placement.
- Idle power, 26.4% before the batch. The gates of the batch are estimated
  at about 10% from the measured breakdown, with no routed netlist.
- `psd_top` mutants, 22 of 30 against 26. The survivors are gate enables
  that change only power, which the bench may not watch (the RTL probes of
  `make ci-probes` catch them), registers that no input reaches and two
  active-set bits that need ten or more active columns in a drop pattern
  the model did not give in 50,000 windows.
- Fit time: a three-pulse fit that makes more than eight changes can take up
  to 1,316 cycles at the reset `CHANGE_LIMIT` of 16, and the named worst
  case takes 906 cycles with five or six negative amplitudes in its drop.
- The top's trunks: the trunk-only route is now clean (R12), but the track
  report counts 104 segments off Metal4 and Metal5, Metal3 jogs of 0.48 um
  inside the via stacks at the root gates, branch buffers and partition
  stubs. The batch's top was not routed in full. The flat clock pin difference reads 0.102 ns at
  `u_fit2` after the top's tree was balanced to the partition's latency.
- The partition is about three times the planned 18,000 cells, and its
  starting utilization is 62.2% against the planned 52% in the frozen
  outline.
- A pulse that starts between two template positions is shared between them
  and can give two records.
