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

![psd_top of run R49t after its ECO stage, drawn from its GDS with the four routed partitions](runs/r49_psd_top_route.png)

![psd_fit of run R50 after its finish stage](runs/r50_psd_fit_final.png)

## Status

**Not signed off.** Release 1.0 remains commit `10c1e6e` (run R32).

The RTL is frozen at commit `cad3480`, the RTL changes after the closure
freeze of `ebe498c`, with run R46 as their reason: every clock gate's enable comes
from a register beside the gate with its logic one cycle ahead, the ingest's
slot compare is decoded a cycle ahead into a registered flag, and the raw
`rst_core_n` drives only the synchroniser's stages, with `scan_mode` holding
the synchronised reset inactive. No edge that a port shows moved, and the
testbench checks the first window after idle, the first access after each
reset, the first frames after a reset and the first record after a credit.
The outline is unchanged.

Run R50 (record `runs/r50_clean_rebuild.rst`) built the partition from a
clean clone with the Makefile's defaults (8 threads), on the flow of commit
`bfbabe6`, whose layout stages are those of this README's commit. Its
figures for the partition are the latest below. Its top, R50t, did not
finish (below); the last top layout that finished is R49t, on R49's
partition and the flow of commit `b44a93b`.

- The partition's sign-off (`signoff run signoff/psd_fit.toml --record`)
  ends in SIGNOFF OPEN with 26 checks passed, antenna, DRC, LVS,
  equivalence with synthesis, gate-level simulation, mutants, electrical,
  clocks and IR drop among them, and the lock check passes on the same
  build (`runs/r50_psd_fit_signoff.txt`). Open and listed: setup at slow
  misses by 0.013 ns on 2 of 20,252 endpoints and hold at fast by 0.026 ns
  on 3 (the input `cfg_req` into `queue_open`) (`psd_fit:slack`), and the
  RTL check's register names (`psd_fit:rtl`). Its record rows in
  `runs/signoff.csv` come from this run.
- Repeatability: every layout stage runs in a mount namespace in which the
  checkout sits at one fixed path (`flow/fixed_env.sh`, which needs `unshare`
  and root or user namespaces), with the flow's own variables only, and the
  synthesised netlists name their RTL relative to the checkout. Two clones
  in folders whose names differ by 57 characters, one with an extra
  variable of 700 characters, gave byte-identical netlists and databases
  from synthesis through global placement. The stages after global
  placement were built once only, so a whole rebuild within the record's
  2% is expected but not shown. The thread count changes the layout: the
  record is made with the default `NUM_CORES` of 8.
- Antennas: the partition places each input port's diode on a site whose
  pin takes the port's track (`flow/diodes.tcl`), and its finish stage
  checks that each input port shares its wire on the pin's layer or below
  with a diode and mends it the same way (`flow/diode_join.tcl`). On R50
  no port failed: 0 of 281 after the route, 0 at the finish stage. The
  strict check (`scripts/antenna_strict.py`, the kit's deck with a diode
  counted only from the layer that joins it) passes on R50's partition
  stream: two gates at 204 on Metal3, within the 220 that may stand.
  `make probe-antenna`, `make probe-diode-join` and `make probe-diode-mend`
  (in `make ci`) see the check, the join check and the mend fail on layouts
  that break them.
- Netlist screen: `make fit-netlist-support` compares the support of every
  register input and output port (the registers and input ports of its
  fan-in cone) in each stage's database with the floorplan's. All 9,979
  kept it at every stage of R50. It screens for a pin joined to another
  signal and is no proof; `make probe-netlist-support` sees it fail.
  A customer's rebuild of an earlier flow read 5 registers (four
  `u_ctrl.wdata_port` bits and `u_output.rec_horizon[18]`) whose next
  states differed from its synthesis; R48, R49 and R50 pass that check,
  and the cause was not found.
- Clock pins: each ECO pass at both levels stops when a register, clock
  gate or SRAM clock pin is over its Liberty maximum transition
  (`flow/clock_pin_limits.tcl`), and the top's clock load split keeps each
  group within 300 um (`make probe-clock-pins`). R50's partition passes
  read 0 of 9,820 clock pins over their limit.
- The top, R50t, ran from its synthesis on R50's views and routed, and
  stopped in its ECO stage: the diode join mend found 136 cell inputs that
  partition outputs drive without a diode joined on Metal2, added 136
  diodes and legalized them, and the placement check that follows
  (`legalize_diodes_and_unroute` in `flow/diodes.tcl`) failed on faults
  that the top's trunk and clock gate cells and three registers already
  had before the ECO's edits, which the ECO stage itself tolerates. So no
  top from a clean build shows the SRAM clock pins within their limit or
  the strict antenna check on the top's stream; R49t's figures below stand
  for the top.

## Targets and results

The table gives each target against its latest figure and the run that
made it. R47 to R50 (with R49t) measure the RTL of `cad3480` at both levels; "bench" is the
testbench on the RTL of this README's commit.

| Target | Specification | Measured | Run | Check |
|---|---|---|---|---|
| Core clock, slow corner 1.08 V 125 C, 5% OCV, 0.22 ns | 7.5 ns, WNS >= 0 at sign-off | `psd_fit`: -0.013 ns at sign-off after its third ECO pass, 2 of 20,252 endpoints (a miss, listed); estimates -0.162 ns placed, -0.377 ns after the tree, -0.529 ns at the end of the global route, -0.324 ns routed and extracted. `psd_top`: -0.084 ns at sign-off's timing checks, 4 of 6,243 endpoints (R49t, a miss); functional estimates +0.047 ns after the tree and -0.207 ns at the global route on the routed partition's views | R50, R49t | flow reports; sign-off `slack` |
| Core clock, typical corner | WNS >= 0 | `psd_fit` +0.810 ns | R50 | sign-off `slack` |
| Hold, every corner | >= 0 | `psd_fit` -0.026 ns at fast on 3 endpoints (a miss, listed; R50); `psd_top` +0.049 ns at sign-off's timing checks | R50, R49t | sign-off `slack` |
| Register paths without wires, slow corner | 4.5 ns | worst 4.383 ns (`u_output`), engine 4.271 ns | bench RTL | `make fit-zero-wire` |
| Partition clock window, every register and SRAM | within 0.30 ns at each corner, latest <= 3.9 ns at slow | 0.491, 0.310 and 0.285 ns at slow, typ and fast (two misses); latest 3.762 ns | R48 | `make fit-clock-groups` |
| Insertion delay, both levels flat | <= 5.1 ns | top registers up to 5.75 ns at slow (a miss) | R47t | sign-off `clocks`; `scripts/clock_flat.tcl` |
| Skew, both levels flat | <= 0.7 ns | not measured flat on R49t; the top's clk_link port registers spread 1.113 ns at slow (sign-off `port_skew`, a miss), clk_core's 0.423 ns | R49t | `scripts/clock_flat.tcl` |
| Global-route overflow | 0 | `psd_fit` 0; `psd_top` 0 | R50, R49t | flow reports |
| Detailed route | 0 violations | `psd_fit` 0 after the route and each ECO pass (R50); `psd_top` 0 after its route stage and its ECO stage (R49t; R50t stopped in its ECO stage) | R50, R49t | flow reports |
| Fit time, two lanes | <= 900 cycles | 846 cycles per fit at saturation (bench); named worst case 869 to 889 cycles; 92 of 4,096 random three-pulse fits over 900, up to 1,902 (a miss, listed) | R41, bench | sign-off `goals`; `python3 model/fit.py --worst-case` |
| Cells per partition | 50,000 planned; ceiling 100,000, bar 150,000 | 58,921 in synthesis | R48 | sign-off `size` |
| Partition outline | 52% starting utilization | 1,188 x 2,177.28 um (2,586,608.64 um2); 52.1% on the RTL of `cad3480` (a miss by 0.1 point, outline held at the closure freeze) | R48 | `scripts/utilization.tcl` |
| Top outline, channels | 2:1; channels <= 40 um | 4,989.60 x 2,494.80 um (12,448,054 um2); 36 um channels | R47t | sign-off `goals` |
| Strict antenna ratio, layout stream | at most 200 (220 may stand) | `psd_fit` passes: 2 gates at 204 (R50); `psd_top` passes with R49's partitions: 2 gates at 202, no top net (R49t) | R50, R49t | `scripts/antenna_strict.py` |
| Own checks on the routed partition | every check passes | reserved tracks, TopMetal2 and scan shift (4 chains, 0 wrong bits) pass; clock window (slow, typ), clock slew (1,264.3 ps at slow at the input of the buffer behind the queue's root gate, and one split buffer without a load) and starting utilization (52.1%) fail | R48 | `scripts/track_report.tcl`, `gds_check.py`, `scan_shift.tcl`, `clock_flat.tcl`, `clock_slew.tcl`, `utilization.tcl` |
| Own checks on the routed top | every check passes | the track report (0 shapes near a reserved track, 0 trunk segments off Metal4 and Metal5 or below double spacing) and TopMetal2 pass on the routed top of R49t; idle power passes (10.8%, R48 with R48t); scan shift, flat clock and clock slew not run on R49t | R48t | own scripts |
| Idle standard-cell power, frames below threshold | at most 15% of the sustained workload's | 10.8% (24.55 of 226.67 mW, typical corner), on the partition after its third ECO pass and the top after its route stage | R48, R48t | `scripts/idle_power.tcl` |
| Four-state reset check | every signal known | 16 signals known | bench RTL | `scripts/reset_xcheck.tcl` |
| Sign-off checks of the routed partition | SIGNOFF PASS | SIGNOFF OPEN: 26 pass (antenna, DRC with density left out by the tool, LVS, equiv, gatesim, mutants, coverage, electrical, clocks, IR drop, power, crossings, structure, goals and the rest), lock passes on its own; slack and rtl open, both listed; record written by this run, so not compared (R48: 28 pass, record among them) | R50 | `signoff run signoff/psd_fit.toml` |
| Testbench | every run passes | 12 runs at each level pass, and at the partition's level on its final netlist from three random starts and all ones | bench, R48 | sign-off `bench`, `gatesim` |
| Coverage | 90% of lines and branches | `psd_fit` 98.86% and 97.83%; `psd_top` 99.03% and 98.18% | bench | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 | `psd_fit` passes; `psd_top` 25 of 30 (a miss, listed) and 16 of 20 | bench | sign-off `mutants` |

## Building and testing

The test command is `make ci`. It needs these tools on the PATH: `signoff`
(the project's sign-off), OpenROAD with OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog and KLayout, and the IHP
SG13G2 kit under `$PDK_ROOT`. `.ci/run` checks them and runs `make ci`:
the testbench, coverage and mutants at both levels, the testbench with its
RTL probes (`make ci-probes`), the four-state reset check, the strict
antenna check's probe (`make probe-antenna`), the probes of the clock pin
limit check, the diode join check and mend and the netlist support screen
(`make probe-clock-pins`, `probe-diode-join`, `probe-diode-mend`,
`probe-netlist-support`), the partition's
flow through detailed placement, the early sign-off checks of both levels'
constraints, and the floorplan check on the placed partition.

| Target | What it builds |
|---|---|
| `make ci` | The checks above, with a closing `ci: N passed, N failed` line |
| `make fit-views` | `psd_fit` to GDS (`final.gds`) through three ECO passes on the routed database, its abstract, netlists, SPEF and a timing view per corner |
| `make top-views` | `psd_top` to GDS through the ECO stage on the routed database, its abstract, netlists, SPEF and a timing view per corner, with `psd_fit` as a hardened block |
| `make handoff` | Both levels' hand-off views in `build/handoff`: GDS with the partitions merged, LVS and timing netlists, SPEF and Liberty at three corners, SDC by mode, abstracts with every reserved Metal5 track open, the rule script's outputs, the track reports and `listing.txt` |
| `make fit-netlist-support` | The support of every register input and output port in each partition stage's database, compared with the floorplan's |
| `make signoff` | Both levels' sign-off and every own script, each run even when another fails, ending with one summary line per check |
| `make fit-zero-wire`, `make fit-placed-classes`, `make fit-select-levels`, `make fit-unit-map`, `make top-unit-map`, `make top-check-floorplan`, `make fit-clock-groups` | Reports on the partition's netlist and placed databases, the unit pictures of both levels, the floorplan check on the placed top, and the routed partition's register clocks by gate group at each corner |
| `make wire-rc`, `make wire-rc-compare` | The wire RC of every stage's estimates fitted to a routed partition's extraction (`flow/wire_rc.tcl`), and its comparison net by net with the global route's estimates |
| `make probe-abstract`, `make probe-rules`, `make probe-tracks`, `make probe-antenna`, `make probe-clock-pins`, `make probe-diode-join`, `make probe-diode-mend`, `make probe-netlist-support` | The project's own checks, each seen to fail on a database, abstract or stream that breaks its rule |

The documents are in `doc/`: the specification (`specification.rst`), the
interface (`interface.rst`), the design review (`design_review.rst`) and the
integration notes (`integration.rst`). Run records are in `runs/`.

## Open items

Open items with their figures are listed in `signoff/pending`. The main
ones are:

- The partition's RTL check fails on register names: the RTL declares
  `final_token` as `[10:1]` and synthesis names its bits from 0.
- The partition misses setup at slow by 0.013 ns on 2 endpoints and hold
  at fast by 0.026 ns on 3 after three ECO passes (R50).
- The top from a clean build (R50t) stopped in its ECO stage: the
  placement check after its diode join mend fails on placement faults that
  were there before the ECO's edits. Until it runs through, no top of the
  current flow shows its SRAM clock pins within their Liberty limit or
  passes the strict antenna check, and the record rows of the top are
  R49t's.
- Only global placement has been shown to repeat between checkouts; a
  whole rebuild within the record's 2% is not shown. The 5 registers that
  a customer's rebuild of an earlier flow found unequal to synthesis have
  no known cause.
- The partition's register clocks spread 0.491 ns at slow and 0.310 ns at
  typ. Each ECO pass's leaf balance builds its chains timed without wires,
  and their routed wires put the latest leaves behind them.
- The top (R49t): setup misses by 0.084 ns on 4 endpoints and clk_link's
  port registers spread 1.113 ns at slow, in its timing checks alone. Its
  whole sign-off, decks, logic and function checks on the routed netlist
  included, and the hand-off have not run on it.
- Own scripts: the clock slew at the tree's inner pins (a root gate of
  drive 1 into a 16-drive buffer reads over a nanosecond at slow), the
  partition's starting utilization of 52.1% and the flat clock across both
  levels are misses or not run on R48; each is listed in pending.
- Mutants: `psd_top` catches 25 of 30; the five survivors change nothing
  that the ports show (specification, section 11.2).
- Fit time: 92 of 4,096 random three-pulse fits take more than 900 cycles.
