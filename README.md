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

![psd_top of run R51t, drawn from the GDS that its finish stage wrote from its stopped ECO stage's database, with the four routed partitions](runs/r51_psd_top_eco.png)

![psd_fit of run R51 after its finish stage](runs/r51_psd_fit_final.png)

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

Run R51 (record `runs/r51_clean_rebuild.rst`) built both levels from a
clean clone with the Makefile's defaults (8 threads), every stage on the
files of commit `1e6f5c3`, whose layout stages are those of this README's
commit. Its partition finished and is the latest below. Its top routed
with 0 violations and its ECO stage stopped (below); the last top whose
flow ran through is R49t, on R49's partition and the flow of commit
`b44a93b`.

- The partition's sign-off (`signoff run signoff/psd_fit.toml --record`)
  ends in SIGNOFF OPEN with 27 checks passed, lock, antenna, DRC, LVS,
  equivalence with synthesis (6 of 6), gate-level simulation, mutants,
  electrical, clocks and IR drop among them (`runs/r51_psd_fit_signoff.txt`).
  Open and listed (`psd_fit:slack`): setup at slow misses by 0.011 ns on 2
  of 20,252 endpoints, and hold at fast by 0.009 ns on 1 (`u_engine/tpl_ack`
  of `clk_fit` into `tpl_ack_core` of `clk_core`); R50's hold miss, the
  input `cfg_req` into `queue_open`, is met. Also open: the RTL check's
  register names (`psd_fit:rtl`). Its record rows in `runs/signoff.csv`
  come from this run.
- Equivalence: the leaf balance's branch from the clock port to late, far
  registers (`branch_far_clock_pins` in `flow/clock_groups.tcl`) grouped
  registers by place and walked to the port from a group's first register
  only, so that a register behind a clock gate, or of the other clock,
  that stood beside a free-running one could be moved onto that one's
  branch, its clock gate's enable, or its clock, then missing from its
  next state. This is the likely cause of the five registers that a
  customer's rebuild of an earlier flow found unequal to synthesis (four
  `u_ctrl.wdata_port` bits and `u_output.rec_horizon[18]`, which stand by
  the north pins, where the branch step works); no layout here showed them,
  so it is not shown to be theirs. A branch now takes only registers that
  their port clocks through buffers, one port a branch. The netlist screen
  (`make fit-netlist-support`, `flow/netlist_support.tcl`) compares the
  support of every register input and output port and now also each clock
  pin's source, the gate or port behind it and its polarity, with the
  floorplan's: R51 keeps all 20,111 lines at every stage. It is a screen,
  not a proof. `make probe-clock-branch` fails with the former branch step
  and `make probe-netlist-support` with a rejoined input.
- Antennas: the partition places each input port's diode on a site whose
  pin takes the port's track; the top places the diode of each gate that a
  partition output drives, and the join mend its diodes for cell and SRAM
  inputs, on a site in the three rows either side whose pin takes the gate
  pin's Metal2 track (`pin_diode_place` in `flow/diodes.tcl`), and the
  mend's and antenna fix's placement checks fail only on cells that did not
  fail before their diodes. The strict check (`scripts/antenna_strict.py`)
  passes on R51's partition stream and on R51t's top stream with its
  partitions: two gates at 204 on Metal3, within the 220 that may stand,
  and none over it; the 4 top gate inputs that the join check counts
  unjoined (below) stay within the rule.
  `make probe-antenna`, `probe-diode-join`, `probe-diode-mend` and
  `probe-diode-mend-cell` (in `make ci`) see the check, the join check and
  the mends fail on layouts that break them.
- Repeatability: every layout stage runs in a mount namespace in which the
  checkout sits at one fixed path (`flow/fixed_env.sh`, which needs
  `unshare` and root or user namespaces), and the synthesised netlists
  name their RTL relative to the checkout. R51's partition repeats R50's
  figures at every stage through the route. The thread count
  changes the layout: the record is made with the default `NUM_CORES` of 8.
- Clock pins: each ECO pass at both levels stops when a register, clock
  gate or SRAM clock pin is over its Liberty maximum transition
  (`flow/clock_pin_limits.tcl`). R51's partition passes read 0 of 9,820
  over their limit, and R51's top ECO stage 0 of 2,505, the readout FIFO
  SRAM's `A_CLK` and `B_CLK` among them.
- The top, R51t: the tree read functional setup +0.054 ns and hold
  +0.033 ns, the global route -0.431 ns and -0.184 ns, and the route ended
  with 0 violations and no antenna net. The ECO stage routed with 0
  violations and stopped: after two rounds of its diode join mend, 4 gate
  inputs (one SRAM data input, one `u_bridge` buffer and two `u_merge`
  receive registers) had no diode joined on Metal2 or below, since no site
  in line with them was free. The stage had written
  its database, and make run again took it as built, so the finish stage
  wrote the top's GDS and views from the database of a stopped stage; the
  top's figures below come from it (`signoff/pending`, `top_rebuild`).
  Its whole sign-off (`signoff run signoff/psd_top.toml`, not recorded)
  ends in SIGNOFF FAIL with 25 checks passed, DRC, LVS, equivalence with
  synthesis, the RTL check, crossings, gate-level simulation, IR drop and
  every slew limit among them, the readout FIFO SRAM's clock pins too.
  Open: slack, clocks (port skew), electrical (one capacitance), mutants
  (25 of 30) and levels; failed: record, whose top rows are R37's and
  are now listed as open (`psd_top:record`)
  (`runs/r51_psd_top_signoff.txt`).

## Targets and results

The table gives each target against its latest figure and the run that
made it. R47 to R51 (with R49t and R51t) measure the RTL of `cad3480` at both levels; "bench" is the
testbench on the RTL of this README's commit.

| Target | Specification | Measured | Run | Check |
|---|---|---|---|---|
| Core clock, slow corner 1.08 V 125 C, 5% OCV, 0.22 ns | 7.5 ns, WNS >= 0 at sign-off | `psd_fit`: -0.011 ns at sign-off after its third ECO pass, 2 of 20,252 endpoints (a miss, listed); estimates -0.162 ns placed, -0.377 ns after the tree, -0.529 ns at the end of the global route, -0.324 ns routed and extracted. `psd_top`: -0.286 ns at sign-off, 7 of 6,246 endpoints, on the database of its stopped ECO stage (R51t, a miss, listed); functional estimates +0.054 ns after the tree and -0.431 ns at the global route on the routed partition's views (R51t) | R51, R51t | flow reports; sign-off `slack` |
| Core clock, typical corner | WNS >= 0 | `psd_fit` +0.810 ns | R51 | sign-off `slack` |
| Hold, every corner | >= 0 | `psd_fit` -0.009 ns at fast on 1 endpoint (a miss, listed); `psd_top` -0.136, -0.238 and -0.190 ns at slow, typ and fast on the same database (a miss, listed; R49t met it) | R51, R51t | sign-off `slack` |
| Register paths without wires, slow corner | 4.5 ns | worst 4.383 ns (`u_output`), engine 4.271 ns | bench RTL | `make fit-zero-wire` |
| Partition clock window, every register and SRAM | within 0.30 ns at each corner, latest <= 3.9 ns at slow | 0.491, 0.310 and 0.285 ns at slow, typ and fast (two misses); latest 3.762 ns | R48 | `make fit-clock-groups` |
| Insertion delay, both levels flat | <= 5.1 ns | top registers up to 5.75 ns at slow (a miss) | R47t | sign-off `clocks`; `scripts/clock_flat.tcl` |
| Skew, both levels flat | <= 0.7 ns | not measured flat on R49t; the top's clk_link port registers spread 1.113 ns at slow (sign-off `port_skew`, a miss), clk_core's 0.423 ns | R49t | `scripts/clock_flat.tcl` |
| Global-route overflow | 0 | `psd_fit` 0; `psd_top` 0 | R51, R51t | flow reports |
| Detailed route | 0 violations | `psd_fit` 0 after the route and each ECO pass; `psd_top` 0 after its route stage and its ECO stage's route (its stage stopped on 4 gate inputs without a joined diode) | R51, R51t | flow reports |
| Fit time, two lanes | <= 900 cycles | 846 cycles per fit at saturation (bench); named worst case 869 to 889 cycles; 92 of 4,096 random three-pulse fits over 900, up to 1,902 (a miss, listed) | R41, bench | sign-off `goals`; `python3 model/fit.py --worst-case` |
| Cells per partition | 50,000 planned; ceiling 100,000, bar 150,000 | 58,921 in synthesis | R48 | sign-off `size` |
| Partition outline | 52% starting utilization | 1,188 x 2,177.28 um (2,586,608.64 um2); 52.1% on the RTL of `cad3480` (a miss by 0.1 point, outline held at the closure freeze) | R48 | `scripts/utilization.tcl` |
| Top outline, channels | 2:1; channels <= 40 um | 4,989.60 x 2,494.80 um (12,448,054 um2); 36 um channels | R47t | sign-off `goals` |
| Strict antenna ratio, layout stream | at most 200 (220 may stand) | `psd_fit` passes: 2 gates above 200, both within 220 (R51); `psd_top` passes on R51t's stream (the database of its stopped ECO stage, partitions merged): 2 gates at 204 on Metal3, at the place and ratio of the partition stream's two, and none over 220 | R51, R51t | `scripts/antenna_strict.py` |
| Own checks on the routed partition | every check passes | reserved tracks, TopMetal2 and scan shift (4 chains, 0 wrong bits) pass; clock window (slow, typ), clock slew (1,264.3 ps at slow at the input of the buffer behind the queue's root gate, and one split buffer without a load) and starting utilization (52.1%) fail | R48 | `scripts/track_report.tcl`, `gds_check.py`, `scan_shift.tcl`, `clock_flat.tcl`, `clock_slew.tcl`, `utilization.tcl` |
| Own checks on the routed top | every check passes | the track report (0 shapes near a reserved track, 0 trunk segments off Metal4 and Metal5 or below double spacing) and TopMetal2 pass on the routed top of R49t; idle power passes (10.8%, R48 with R48t); scan shift, flat clock and clock slew not run on R49t | R48t | own scripts |
| Idle standard-cell power, frames below threshold | at most 15% of the sustained workload's | 10.8% (24.55 of 226.67 mW, typical corner), on the partition after its third ECO pass and the top after its route stage | R48, R48t | `scripts/idle_power.tcl` |
| Four-state reset check | every signal known | 16 signals known | bench RTL | `scripts/reset_xcheck.tcl` |
| Sign-off checks of the routed partition | SIGNOFF PASS | SIGNOFF OPEN: 27 pass (lock, antenna, DRC with density left out by the tool, LVS, equiv, gatesim, mutants, coverage, electrical, clocks, IR drop, power, crossings, structure, goals and the rest); slack and rtl open, both listed; record written by this run, so not compared (R48: 28 pass, record among them) | R51 | `signoff run signoff/psd_fit.toml` |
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
limit check, the diode join check and both mends, the netlist screen and
the clock branch step (`make probe-clock-pins`, `probe-diode-join`,
`probe-diode-mend`, `probe-diode-mend-cell`, `probe-netlist-support`,
`probe-clock-branch`), the partition's
flow through detailed placement, the early sign-off checks of both levels'
constraints, and the floorplan check on the placed partition.

| Target | What it builds |
|---|---|
| `make ci` | The checks above, with a closing `ci: N passed, N failed` line |
| `make fit-views` | `psd_fit` to GDS (`final.gds`) through three ECO passes on the routed database, its abstract, netlists, SPEF and a timing view per corner |
| `make top-views` | `psd_top` to GDS through the ECO stage on the routed database, its abstract, netlists, SPEF and a timing view per corner, with `psd_fit` as a hardened block |
| `make handoff` | Both levels' hand-off views in `build/handoff`: GDS with the partitions merged, LVS and timing netlists, SPEF and Liberty at three corners, SDC by mode, abstracts with every reserved Metal5 track open, the rule script's outputs, the track reports and `listing.txt` |
| `make fit-netlist-support` | The support of every register input and output port, and the source of every clock pin, in each partition stage's database, compared with the floorplan's |
| `make signoff` | Both levels' sign-off and every own script, each run even when another fails, ending with one summary line per check |
| `make fit-zero-wire`, `make fit-placed-classes`, `make fit-select-levels`, `make fit-unit-map`, `make top-unit-map`, `make top-check-floorplan`, `make fit-clock-groups` | Reports on the partition's netlist and placed databases, the unit pictures of both levels, the floorplan check on the placed top, and the routed partition's register clocks by gate group at each corner |
| `make wire-rc`, `make wire-rc-compare` | The wire RC of every stage's estimates fitted to a routed partition's extraction (`flow/wire_rc.tcl`), and its comparison net by net with the global route's estimates |
| `make probe-abstract`, `make probe-rules`, `make probe-tracks`, `make probe-antenna`, `make probe-clock-pins`, `make probe-diode-join`, `make probe-diode-mend`, `make probe-diode-mend-cell`, `make probe-netlist-support`, `make probe-clock-branch` | The project's own checks, each seen to fail on a database, abstract or stream that breaks its rule |

The documents are in `doc/`: the specification (`specification.rst`), the
interface (`interface.rst`), the design review (`design_review.rst`) and the
integration notes (`integration.rst`). Run records are in `runs/`.

## Open items

Open items with their figures are listed in `signoff/pending`. The main
ones are:

- The partition's RTL check fails on register names: the RTL declares
  `final_token` as `[10:1]` and synthesis names its bits from 0.
- The partition misses setup at slow by 0.011 ns on 2 endpoints and hold
  at fast by 0.009 ns on 1 (a crossing from `clk_fit` into `clk_core`)
  after three ECO passes (R51), whose session with both corners read hold
  +0.020 ns.
- The top of R51 stopped in its ECO stage with 4 gate inputs whose diode
  is not joined on Metal2 or below (no free site in line with them after
  two mend rounds). The finish stage ran on the database that
  the stopped stage wrote; on it the top misses setup by 0.286 ns, hold
  by up to 0.238 ns (typ), `clk_link`'s port skew (1.303 ns at slow) and
  one output buffer's capacitance (305.4 fF against 300 fF).
- The layout stages' Makefile writes a stage's database before the stage
  fails on its own checks (the ECO stages' violations, clock pins and
  diode joins), and make then takes that database as built when run
  again; the stop shows in the stage's log and make's status only.
- Whole rebuilds are shown to repeat through the route (R50 and R51);
  the ECO stages changed between the two.
- The partition's register clocks spread 0.491 ns at slow and 0.310 ns at
  typ. Each ECO pass's leaf balance builds its chains timed without wires,
  and their routed wires put the latest leaves behind them.
- The hand-off (`make handoff`) has not run on R51.
- Own scripts: the clock slew at the tree's inner pins (a root gate of
  drive 1 into a 16-drive buffer reads over a nanosecond at slow), the
  partition's starting utilization of 52.1% and the flat clock across both
  levels are misses or not run on R48; each is listed in pending.
- Mutants: `psd_top` catches 25 of 30; the five survivors change nothing
  that the ports show (specification, section 11.2).
- Fit time: 92 of 4,096 random three-pulse fits take more than 900 cycles.
