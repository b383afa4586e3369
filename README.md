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

![psd_fit after placement](runs/psd_fit_place.png)

**Status.** Not signed off. Both levels are placed on their designed
floorplans; neither is routed yet, so there is no GDS and no full sign-off
run. The testbench passes at both levels, with mutants in CI. The figures
below come from the RTL of commit `7857cca` and the flow, bench and
constraints of commit `8a4bc34`; each names the run that made it.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner 1.08 V 125 C, 5% OCV, 0.22 ns | 7.5 ns, WNS >= 0 at sign-off | `psd_fit` placed: WNS -0.266 ns, TNS -4.27 ns (goal at placement: -0.375 ns, met) | `make fit-place`, R02 |
| Top's own logic, slow corner | WNS >= 0 | placed: +0.153 ns (estimate, on placed partition views) | `make top-place` |
| Fit time, two lanes | <= 900 cycles | 690 cycles per fit at saturation (bench); review worst case 843 (model) | bench `test=workload`; `python3 model/fit.py --worst-case` |
| Cells per partition | 18,000 planned, 54,000 sign-off bar | 35,498 logic cells | `make fit-synth`, R01, R02 |
| Top's own cells | 10,000 planned | 8,962 logic cells | `make top-synth` |
| Partition starting utilization | 52% | 51.6% (outline 1,044 x 1,769.04 um) | `make ci-floorplan` |
| Channels between partitions | <= 40 um | 36 um | `make top-place` |
| Top outline | 2:1 | 4,384.80 x 2,192.40 um | `make top-floorplan` |
| Insertion delay to any flop | <= 5.1 ns | inside the partition 2.368 ns at slow (its share 2.6 ns); top's own tree not built | `make fit-cts`, R03 (estimate, placement parasitics) |
| Skew | <= 0.7 ns | partition registers 0.33 ns (clk_core), 0.26 ns (clk_fit); top not built | `make fit-cts`, R03 |
| Hold, fast corner | >= 0 | partition +0.070 ns after CTS repair (estimate) | `make fit-cts`, R03 |
| clk_fit to clk_core pin arrival, per partition | <= 0.10 ns | 0.079 ns on the trunks (estimate) | `make top-place` trunk stage |
| Reserved Metal5 tracks, trunk rule | 0 shapes, 0 faults | 0 and 0 on the placed partition; routed levels not run | `scripts/track_report.tcl` |
| Idle power | <= 15% of workload | not measured | `scripts/idle_power.tcl` |
| Static IR drop | 2.0% partition, 1.0% top | not measured | sign-off, not run |
| Testbench | every run passes | 11 of 11 at both levels | `make ci-bench` |
| Mutants | 85% of 30, 70% of 20 | pass at both levels; survivors listed below | `make ci-bench` |

## Building and testing

The test command is `make ci`. It needs these tools on the PATH: `signoff`
(the project's sign-off), OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys, Verilator, Icarus Verilog and KLayout, and the IHP SG13G2 kit under
`$PDK_ROOT`. `.ci/run` checks them and runs `make ci`, which runs the
testbench at both levels, the partition's flow through global placement,
the early sign-off checks of both levels' constraints, and the floorplan
check on the placed partition.

| Target | What it builds |
|---|---|
| `make ci` | The checks above, with a closing `ci: N passed, N failed` line |
| `make fit-place` | `psd_fit` through detailed placement (`build/flow/psd_fit/place.odb`) |
| `make top-place` | `psd_top` through placement, with `psd_fit` as a hardened block |
| `make signoff` | Both levels to GDS and the full sign-off, with the project's own scripts |

The documents are in `doc/`: the specification (`specification.rst`), the
interface (`interface.rst`), the design review (`design_review.rst`) and the
integration notes (`integration.rst`). Run records are in `runs/`.

## Open items

Open items with their figures are listed in `signoff/pending`. The main ones
are:

- Routing, GDS, views and the full sign-off of both levels. The partition's
  clock trees are built, but its global route overflows (1,442 GCells, run
  R04) because the placer spreads the queue and correlator across the window
  SRAMs; fencing each unit into its floorplan band is the next step.
- Setup at placement: 74 endpoints of the partition, in the square-root step
  of `u_cholesky`, lane 0's accumulator and one `u_ingest` path.
- Size: the partition is about twice the planned 18,000 cells. The outline
  follows the synthesized area at 52%, as the specification allows until RTL
  freeze. `MAC_LANES` stays 2 (run record R01).
- The factor memory holds the Cholesky factor for up to eight active columns,
  not sixteen; the eight-change limit bounds the active set to eight. This is
  an open deviation, listed in the design review.
- A pulse that starts between two template positions is shared between them
  and can give two records.
- The project's own scripts for idle power, flat insertion and skew, scan
  shift and the GDS check exist but have no routed database to judge yet.
- Mutant survivors have no better test yet: at `psd_top` six in control
  logic (96, 98, 101, 103, 111, 112) and at `psd_fit` four (91, 94, 100, 104)
  and three over all modules. Mutant 98 (the bridge's core-idle flag) is not
  reachable with the present timing, because a partition access always ends
  before the APB side leaves its minimum-length reset.
- The idle power report does not yet fail when few pins get activity, and
  Verilator stops with an internal error when it traces the gate-level
  netlist, so no idle figure exists.
- RTL freeze and coverage in CI are not yet declared. The bench's own count
  reaches 97% of lines and branches; the coverage check was not run.
