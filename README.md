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

![psd_top of run R37 after its ECO stage, with the partitions drawn with their cells and wires](runs/r37_psd_top_route.png)

## Status

**Not signed off.** Every figure below comes from run R37 on the flow of
commit `4e65e48` (record `runs/r37_eco_routes.rst`) unless another run is
named. R37 built on the build folders of release 1.0 (run R32) and of
run R36 at 8 threads, and make redid only the stages whose inputs had
changed. The partition's ECO stage wrote a database identical byte for
byte to R36's, and the top, placed, given its tree and routed on those
views by R36 with the same flow, was repaired by R37's ECO stage. R37 was
not repeated from a clean checkout. Release 1.0 remains commit `10c1e6e`,
whose clean-checkout run R32 is recorded in `runs/r32_release.rst`.

- `psd_fit`: SIGNOFF OPEN, 27 checks passed. Open is slack alone: setup
  -2.178 ns at the slow corner in the engine, the record outputs
  0.383 ns short of their port budget, and one input path at the typical
  corner (-0.111 ns). Hold passes by +0.051 ns at the fast corner, and no
  antenna net is left.
- `psd_top`: SIGNOFF OPEN, 28 checks passed, setup (+0.130 ns), hold
  (+0.136 ns), clock slew, every electrical limit, antenna, DRC, LVS and
  its mutants (26 of 30) among them. Open is its levels check alone, which
  waits for the partition.
- Own scripts: 11 of 12 pass: track reports, GDS checks, scan shift
  at both levels, flat timing in the shift mode, the four-state reset
  check and idle power (10.1%). Flat timing in the functional mode fails
  on the partition's setup alone; its skew, insertion delay, pin
  difference and hold are met at every corner.

Since release 1.0 the flow has changed as follows:

- Both ECO stages balance their clock trees on the extracted wires. The
  flat skew came to 0.619, 0.499 and 0.481 ns at slow, typ and fast
  (R32: 1.203, 0.794 and 0.577 ns), and the partition's antenna net went.
- The ECO stages give a global route to every net that they made before
  their incremental global route. Run R36 had left two such clock nets
  open.
- The top's ECO stage runs once, times the nets that its repairs make on
  their placement estimates, and lets the placer move a resized cell that
  finds no room in place.
- Run `idle` of the top's testbench checks two timings at the ports that
  the clock gates decide, and the testbench catches 26 of the 30 mutants.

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

The figures of R05 and R10 come from the flows of commits `f788ad6` and
`f31f795` and the RTL before the batch.

## Targets and results

The table gives each target against the figure of run R37, with the check
or script that measured it. Figures that R37 did not measure again are
release 1.0's (R32) and say so.

| Target | Specification | Measured in R37 | Check |
|---|---|---|---|
| Core clock, slow corner 1.08 V 125 C, 5% OCV, 0.22 ns | 7.5 ns, WNS >= 0 at sign-off | `psd_fit` -2.178 ns, 993 of 16,956 endpoints (the engine's operand select into a lane's carry-save pair, the square-root step), -2.746 ns before its ECO stage (a miss). `psd_top` +0.130 ns (R32 +0.231 ns) | sign-off `slack` |
| Core clock, typical corner | WNS >= 0 | `psd_fit` -0.111 ns on `ts_frame[9]` into `time_changed` (a miss); `psd_top` +2.406 ns | sign-off `slack` |
| Partition output ports | 30% of the period | `rec_horizon` outputs -0.383 ns, 27 of 167 endpoints (a miss); their registers stand about 1 mm from the pins | sign-off `slack` |
| Hold, every corner | >= 0 | `psd_fit` +0.051 ns at the fast corner; `psd_top` +0.136 ns; flat across both levels +0.233, +0.131 and +0.051 ns at slow, typ and fast | sign-off `slack`; `scripts/clock_flat.tcl` |
| Fit time, two lanes | <= 900 cycles | 897 cycles per fit at saturation (bench); the named worst case 896 with up to four negative amplitudes in its drop, 906 with five or six; fits of more than eight changes up to 1,316 (a miss, listed) | sign-off `goals` (bench `test=workload`); `python3 model/fit.py --worst-case` |
| Active columns in the factor | 16 | 16 (engine regression, windows to 16 columns; bench `wide` fills 16) | `tests/engine/regress.sh`, bench `test=wide` |
| Cells per partition | 18,000 planned, 54,000 sign-off bar | 50,060 cells in synthesis, SRAMs included; 46,011 without buffers and ties | synthesis; sign-off `size` |
| Top's own cells | 10,000 planned | 9,661 cells in synthesis (R32) | synthesis |
| Partition outline | 1,044 x 1,769.04 um, frozen | 1,044 x 1,769.04 um; starting utilization 62.2% (R11), 73.8% routed | sign-off `goals` |
| Top outline, channels | 4,384.80 x 2,192.40 um, 2:1; channels <= 40 um | as specified; 36 um channels | sign-off `goals`; `make top-floorplan` |
| Insertion delay to any flop, both levels flat | <= 5.1 ns | 3.938, 2.535 and 1.796 ns at slow, typ and fast | `scripts/clock_flat.tcl` |
| Skew, both levels flat | <= 0.7 ns | 0.619, 0.499 and 0.481 ns at slow, typ and fast. At slow the top's own registers span 3.319 to 3.890 ns and the partitions' 3.406 to 3.938 ns | `scripts/clock_flat.tcl` |
| clk_fit to clk_core pin arrival, per partition | <= 0.10 ns | at most 0.047, 0.034 and 0.065 ns at slow, typ and fast | `scripts/clock_flat.tcl` |
| Clock pin slew | <= 150 ps | `psd_fit` 97.0 ps; `psd_top` 115.0 ps | sign-off `clocks` |
| Electrical limits | Liberty limits | every limit met at both levels | sign-off `electrical` |
| Antenna | kit's rule | none at either level | sign-off `antenna` |
| DRC, LVS | no error | none at either level | sign-off `drc`, `lvs` |
| Trunk rule and reserved tracks | 0 shapes, 0 faults | 0 and 0 at both levels | `scripts/track_report.tcl` |
| Reserved tracks in the hand-off abstracts | every track open | `psd_fit` 0 of 1,054 tracks covered; `psd_top` 0 of 1,306 | `make handoff` (`flow/abstract_check.tcl`), `runs/handoff_listing.txt` |
| TopMetal2 in the GDS | none | none at either level | `scripts/gds_check.py` |
| Scan chains flushed | every chain | partition: 4 chains, 8,150 flops, 0 wrong bits; top: 19 chains, 35,097 scan flops across both levels, 0 wrong bits | `scripts/scan_shift.tcl` |
| Idle power | <= 15% of workload | 10.1%: 15.35 mW idle against 152.35 mW of workload in the standard cells (26.4% before the batch) | `scripts/idle_power.tcl` |
| Static IR drop | 2.0% partition, 1.0% top | partition 0.052%; top 0.120% | sign-off `ir` |
| Testbench | every run passes | 12 runs at each level pass on RTL and, from three random starts and all ones, on both netlists of each level | sign-off `bench`, `gatesim` |
| Coverage | 90% of lines and branches | `psd_fit` 98.6% of lines and 97.0% of branches; `psd_top` 98.8% and 97.5% | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 | `psd_fit` 26 of 30 and 15 of 20; `psd_top` 26 of 30 and 16 of 20 | sign-off `mutants` |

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

- Partition setup, -2.178 ns at sign-off after the ECO stage (R37, as
  R36; release 1.0 -2.204 ns; -2.746 ns before the stage). The engine band
  holds 65% to 93% of cell area in nearly every 60 um bin after placement,
  the worst paths are 40 to 46 gates deep inside the engine (the lane
  operand select into the multiplier, the square-root step of the factor
  update), routes detour at the engine's east corner, and the ECO stage
  keeps only the sizes that fit in place (297 of 994 in its first round).
  Three probes of R24's flow (mapping for speed, port registers beside
  their pins, setup repair without buffers) gave no better result; a
  pipeline stage in the engine, beyond the RTL freeze, is what remains
  (records `runs/r17_batch_closure.rst`, `runs/r20_eco_both_levels.rst`
  and `runs/r24_rebuild_and_probes.rst`). Flat timing across both levels
  fails on this alone; its skew, insertion delay and hold are met.
- The partition's record outputs miss their 30% share of the period by
  0.383 ns (their registers stand near the queue, about 1 mm from the
  pins). At the typical corner `ts_frame[9]` misses its path into
  `time_changed` by 0.111 ns, since the clock balance took away the later
  clock that the register had behind a sink buffer.
- The top's levels check cannot pass while the partition is open.
- R37 was built on earlier build folders and not from a clean checkout.
  Its hand-off set was made by the commands of `make handoff`'s recipes
  on that build folder (listing `runs/handoff_listing.txt`). R37's
  partition ECO timed the nets that its repairs make without wires. The
  stage now times them on their placement estimates, as the top's does,
  and has not been run since that change.
- Fit time: a three-pulse fit that makes more than eight changes can take
  up to 1,316 cycles at the reset `CHANGE_LIMIT` of 16, and the named worst
  case takes 906 cycles with five or six negative amplitudes in its drop.
- The partition is about three times the planned 18,000 cells, and its
  starting utilization is 62.2% against the planned 52% in the frozen
  outline.
- A pulse that starts between two template positions is shared between
  them and can give two records.
