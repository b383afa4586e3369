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

Run R49 (record `runs/r49_antenna_rebuild.rst`) rebuilt the partition
from an empty build folder on 8 threads, and the top on its views. Its
figures for the partition are the latest below.

- The partition's sign-off (`signoff run signoff/psd_fit.toml --record`)
  ends in SIGNOFF OPEN with 27 checks passed, antenna, DRC, LVS, equivalence
  with synthesis (9,817 of 9,817 registers), gate-level simulation and
  mutants among them (`runs/r49_psd_fit_signoff.txt`). Open and listed:
  setup at slow misses by 0.096 ns on 13 of 20,252 endpoints
  (`psd_fit:slack`), and the RTL check's register names (`psd_fit:rtl`).
  Its record rows in `runs/signoff.csv` come from this run.
- Antennas: the kit's deck, and the router's check, count a net as
  protected once any diode or driver joins it, even through a higher metal
  only. `scripts/antenna_strict.py` runs the kit's deck with a diode counted
  only from the layer that joins it, and fails above a ratio of 220 (200 is
  the rule; up to 220 may stand); `make signoff` runs it on both levels'
  streams, and `make probe-antenna` (in `make ci`) sees it fail. The top
  now puts a diode beside each partition and SRAM input and each cell that
  a partition output drives, after its global route's repairs and again
  in its ECO (`flow/diodes.tcl`), and the partition's finish stage gives a
  diode to each gate that its last ECO pass left above the rule
  (`flow/antenna_fix.tcl`; one net in R49, 259.27 on Metal2, cleared). The
  strict check passes on R49's partition stream and on R49t's top stream
  with the four partitions in it: two gates above 200, both at 202 on
  Metal3 inside the partition, within the 220 that may stand, and none of
  the top's nets.
- The flow does not repeat from one session to the next at a fixed
  thread count: R48 and R49 ran the same inputs on 8 threads and differ
  from placement on (setup -0.155 against -0.162 ns placed, -0.038
  against -0.096 ns at sign-off). Another rebuild of the same flow
  reported cells of 1.4565e6 um2 and 14.689 mW, 1.9% and 2.1% over R49's,
  and 5 registers (the four `u_ctrl.wdata_port` registers behind their
  port hold cells and `u_output.rec_horizon[18]`) whose next states
  differed from its synthesis. R49 passes that check, and each of the five
  registers' data, scan enable, reset and clock inputs trace to the same
  ports and cells in every stage's database from placement to the third
  ECO pass, so the cause could not be looked at here. Both are listed
  under open items: the record's 2% can fail on a rebuild elsewhere.
- The top, R49t, ran from its synthesis on R49's routed partition views,
  on 8 threads. It routed without violations, and its ECO stage, which
  no longer stops in repair_design at a held delay cell, routed its nets
  with 0 violations and took in no trunk. Its global route added 202
  diodes after the repairs (130 beside partition and SRAM inputs, 72 beside
  cells that partition outputs drive) and its ECO 81 more. Its timing
  checks alone (`signoff run signoff/psd_top.toml --only
  slack,electrical,clocks`) read setup -0.084 ns on 4 of 6,243 endpoints
  and hold +0.049 ns at sign-off, electrical met on every item, and
  clk_link's port registers 1.113 ns apart against 0.75 ns; the whole
  sign-off of the top, its decks, logic and function checks, did not run
  on R49t. Its track report and TopMetal2 check pass.

Run R48 (record `runs/r48_rebuild_idle_power.rst`) rebuilt both levels
from an empty build folder, the partition on the flow of commit `e1d18cd`
and the top on that of `d59ddfe`, whose flow differs from this README's
commit only in comments. The two differ in the ECO stage alone: the
partition's passes made the nets that the incremental global route left
without a guide anew, and a rebuild from this commit gives them guides
over their pins instead.

- The partition routed without violations and took three ECO passes. Its
  whole sign-off then (`signoff run signoff/psd_fit.toml`) ends in SIGNOFF OPEN
  with 28 checks passed, DRC, LVS, equivalence with synthesis, gate-level
  simulation of the final netlist, mutants, electrical, clocks, IR drop and
  record among them (`runs/r48_psd_fit_signoff.txt`). The two open checks
  are listed: setup at slow misses by 0.038 ns on 2 of 20,252 endpoints
  (`psd_fit:slack`), and the RTL's `final_token[10:1]` and the netlist's
  bits from 0 do not pair by name (`psd_fit:rtl`). Hold is met at every
  corner, and the typical and fast corners meet setup. Its register and
  SRAM clocks lie within 0.285 ns at fast but 0.310 ns at typ and 0.491 ns
  at slow, against the 0.30 ns window of specification 6.4. The latest
  arrives at 3.762 ns, within 3.9 ns.
- The top routed without violations (one antenna net left), and its track
  report passes, with no trunk segment off Metal4 and Metal5 or below
  double spacing. Its ECO stage did not finish in the run: its detailed
  route was stopped at 2,105 violations after seven passes (23,308 after the first). The
  top's sign-off did not run on R48t; R47t's (`runs/r47t_signoff.txt`)
  read setup -1.664 ns and hold -0.946 ns.
- Idle standard-cell power is 10.8% of the workload's (24.55 of 226.67 mW
  at typ), within 15% (`runs/r48_idle_power.txt`). It was measured on
  R48's partition and R48t's top after its route stage.
- The wire RC of every stage's estimates now comes from the extraction of
  a routed partition (record `runs/r46_wire_rc.rst`). Net by net on the
  worst 1,000 nets, the capacitance's median error fell from 17.7% to 8.1%
  and its bias from -16.2% to +0.2%. The routed partition of R48 met its
  global route estimate within 0.12 ns (R46: 0.48 ns apart), with the
  global route on the pessimistic side.

## Targets and results

The table gives each target against its latest figure and the run that
made it. R47, R48 and R49 (with R49t) measure the RTL of `cad3480` at both levels; "bench" is the
testbench on the RTL of this README's commit.

| Target | Specification | Measured | Run | Check |
|---|---|---|---|---|
| Core clock, slow corner 1.08 V 125 C, 5% OCV, 0.22 ns | 7.5 ns, WNS >= 0 at sign-off | `psd_fit`: -0.096 ns at sign-off after its third ECO pass, 13 of 20,252 endpoints (a miss, listed); estimates -0.162 ns placed, -0.377 ns after the tree, -0.509 ns at the end of the global route, -0.315 ns routed and extracted (R48, the same inputs: -0.038 ns at sign-off). `psd_top`: -0.084 ns at sign-off's timing checks, 4 of 6,243 endpoints (R49t, a miss); functional estimates +0.047 ns after the tree and -0.207 ns at the global route on the routed partition's views | R49, R48, R49t | flow reports; sign-off `slack` |
| Core clock, typical corner | WNS >= 0 | `psd_fit` +0.815 ns | R49 | sign-off `slack` |
| Hold, every corner | >= 0 | `psd_fit` +0.016 ns at fast (R49); `psd_top` +0.049 ns at sign-off's timing checks | R49, R49t | sign-off `slack` |
| Register paths without wires, slow corner | 4.5 ns | worst 4.383 ns (`u_output`), engine 4.271 ns | bench RTL | `make fit-zero-wire` |
| Partition clock window, every register and SRAM | within 0.30 ns at each corner, latest <= 3.9 ns at slow | 0.491, 0.310 and 0.285 ns at slow, typ and fast (two misses); latest 3.762 ns | R48 | `make fit-clock-groups` |
| Insertion delay, both levels flat | <= 5.1 ns | top registers up to 5.75 ns at slow (a miss) | R47t | sign-off `clocks`; `scripts/clock_flat.tcl` |
| Skew, both levels flat | <= 0.7 ns | not measured flat on R49t; the top's clk_link port registers spread 1.113 ns at slow (sign-off `port_skew`, a miss), clk_core's 0.423 ns | R49t | `scripts/clock_flat.tcl` |
| Global-route overflow | 0 | `psd_fit` 0; `psd_top` 0 | R49, R49t | flow reports |
| Detailed route | 0 violations | `psd_fit` 0 after the route, each ECO pass and the finish stage's antenna diode (R49); `psd_top` 0 after its route stage and its ECO stage | R49, R49t | flow reports |
| Fit time, two lanes | <= 900 cycles | 846 cycles per fit at saturation (bench); named worst case 869 to 889 cycles; 92 of 4,096 random three-pulse fits over 900, up to 1,902 (a miss, listed) | R41, bench | sign-off `goals`; `python3 model/fit.py --worst-case` |
| Cells per partition | 50,000 planned; ceiling 100,000, bar 150,000 | 58,921 in synthesis | R48 | sign-off `size` |
| Partition outline | 52% starting utilization | 1,188 x 2,177.28 um (2,586,608.64 um2); 52.1% on the RTL of `cad3480` (a miss by 0.1 point, outline held at the closure freeze) | R48 | `scripts/utilization.tcl` |
| Top outline, channels | 2:1; channels <= 40 um | 4,989.60 x 2,494.80 um (12,448,054 um2); 36 um channels | R47t | sign-off `goals` |
| Strict antenna ratio, layout stream | at most 200 (220 may stand) | `psd_fit` passes: 2 gates at 202 (R49); `psd_top` passes with its partitions: the same 2 gates, no top net (R49t) | R49, R49t | `scripts/antenna_strict.py` |
| Own checks on the routed partition | every check passes | reserved tracks, TopMetal2 and scan shift (4 chains, 0 wrong bits) pass; clock window (slow, typ), clock slew (1,264.3 ps at slow at the input of the buffer behind the queue's root gate, and one split buffer without a load) and starting utilization (52.1%) fail | R48 | `scripts/track_report.tcl`, `gds_check.py`, `scan_shift.tcl`, `clock_flat.tcl`, `clock_slew.tcl`, `utilization.tcl` |
| Own checks on the routed top | every check passes | the track report (0 shapes near a reserved track, 0 trunk segments off Metal4 and Metal5 or below double spacing) and TopMetal2 pass on the routed top of R49t; idle power passes (10.8%, R48 with R48t); scan shift, flat clock and clock slew not run on R49t | R48t | own scripts |
| Idle standard-cell power, frames below threshold | at most 15% of the sustained workload's | 10.8% (24.55 of 226.67 mW, typical corner), on the partition after its third ECO pass and the top after its route stage | R48, R48t | `scripts/idle_power.tcl` |
| Four-state reset check | every signal known | 16 signals known | bench RTL | `scripts/reset_xcheck.tcl` |
| Sign-off checks of the routed partition | SIGNOFF PASS | SIGNOFF OPEN: 27 pass (antenna, DRC with density left out by the tool, LVS, equiv, gatesim, mutants, coverage, electrical, clocks, IR drop, power, crossings, structure, goals and the rest); slack and rtl open, both listed; record written by this run, so not compared (R48: 28 pass, record among them) | R49 | `signoff run signoff/psd_fit.toml` |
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
antenna check's probe (`make probe-antenna`), the partition's
flow through detailed placement, the early sign-off checks of both levels'
constraints, and the floorplan check on the placed partition.

| Target | What it builds |
|---|---|
| `make ci` | The checks above, with a closing `ci: N passed, N failed` line |
| `make fit-views` | `psd_fit` to GDS (`final.gds`) through three ECO passes on the routed database, its abstract, netlists, SPEF and a timing view per corner |
| `make top-views` | `psd_top` to GDS through the ECO stage on the routed database, its abstract, netlists, SPEF and a timing view per corner, with `psd_fit` as a hardened block |
| `make handoff` | Both levels' hand-off views in `build/handoff`: GDS with the partitions merged, LVS and timing netlists, SPEF and Liberty at three corners, SDC by mode, abstracts with every reserved Metal5 track open, the rule script's outputs, the track reports and `listing.txt` |
| `make signoff` | Both levels' sign-off and every own script, each run even when another fails, ending with one summary line per check |
| `make fit-zero-wire`, `make fit-placed-classes`, `make fit-select-levels`, `make fit-unit-map`, `make top-unit-map`, `make top-check-floorplan`, `make fit-clock-groups` | Reports on the partition's netlist and placed databases, the unit pictures of both levels, the floorplan check on the placed top, and the routed partition's register clocks by gate group at each corner |
| `make wire-rc`, `make wire-rc-compare` | The wire RC of every stage's estimates fitted to a routed partition's extraction (`flow/wire_rc.tcl`), and its comparison net by net with the global route's estimates |
| `make probe-abstract`, `make probe-rules`, `make probe-tracks`, `make probe-antenna` | The project's own checks, each seen to fail on a database, abstract or stream that breaks its rule |

The documents are in `doc/`: the specification (`specification.rst`), the
interface (`interface.rst`), the design review (`design_review.rst`) and the
integration notes (`integration.rst`). Run records are in `runs/`.

## Open items

Open items with their figures are listed in `signoff/pending`. The main
ones are:

- The partition's RTL check fails on register names: the RTL declares
  `final_token` as `[10:1]` and synthesis names its bits from 0.
- The partition misses setup at slow by 0.096 ns on 13 endpoints after
  three ECO passes (R49; R48, the same inputs, 0.038 ns on 2).
- The flow does not repeat between sessions at a fixed thread count, so a
  rebuild elsewhere can fall outside the record's 2% (one reported 1.9%
  more cell area and 2.1% more power than R49). The same rebuild reported
  5 registers whose next states differed from its synthesis; R49 and R48
  pass that check, and the cause was not found.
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
