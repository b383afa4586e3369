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

![psd_top after routing, run R10](runs/r10_psd_top_route.png)

**Status.** Not signed off. Both levels are routed to GDS and have had a
whole sign-off run in both modes at every corner.

- `psd_fit` (database of run R05, `signoff run signoff/psd_fit.toml --record`,
  which wrote `runs/signoff.csv`) ends SIGNOFF OPEN: 24 checks pass, among
  them DRC, LVS, gate-level simulation, equivalence, crossings, IR drop,
  power, coverage and mutants; what fails (the netlist-to-RTL comparison,
  slack, one clock slew and electrical limits) is all in `signoff/pending`
  with its figure.
- `psd_top` (run R10, routed on the partition's views, `signoff run
  signoff/psd_top.toml --record`) ends SIGNOFF OPEN: 28 checks pass, among
  them DRC (862 rules, 50 min), LVS against the partition's signed-off GDS,
  hold at every corner in both modes, electrical limits, gate-level
  simulation, equivalence, crossings, IR drop, power, coverage and mutants;
  open are slack (setup -0.568 ns, pending) and levels, which follows the
  partition's OPEN verdict. Run record R07 to R10 tells how it got there.

RTL freeze was declared at commit `5f27ec4`. One change came after it, at
`923f3eb`, with the partition's gate-level report as its reason: the root
clock gates stand open during reset. The outline of both levels is computed
from the frozen synthesis (the specification, sections 8.1 and 8.4).
Partition figures come from the flow of commit `f788ad6` (its views from
`f31f795`), top figures from the flow of commit `f31f795`; each names the run
that made it.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner 1.08 V 125 C, 5% OCV, 0.22 ns | 7.5 ns, WNS >= 0 at sign-off | `psd_fit`: setup -1.208 ns, 226 endpoints (u_output record formatting); scan outputs -0.114 ns. `psd_top`: setup -0.568 ns, 11 endpoints (FIFO level into the merge's fill counters) | sign-off, R05 and R10 |
| Hold, every corner | >= 0 | `psd_fit` -0.004 ns on one endpoint at fast; `psd_top` passes (worst +0.098 ns) | sign-off, R05 and R10 |
| Fit time, two lanes | <= 900 cycles | 690 cycles per fit at saturation (bench); review worst case 843 (model) | bench `test=workload`; `python3 model/fit.py --worst-case` |
| Cells per partition | 18,000 planned, 54,000 sign-off bar | 35,501 logic cells (sign-off `size` passes) | sign-off, R05 |
| Top's own cells | 10,000 planned | 8,994 logic cells (sign-off `size` passes) | sign-off, R10 |
| Partition starting utilization | 52% | 51.6% (outline 1,044 x 1,769.04 um); 62% after the tree and repair | `make ci-floorplan`, R05 |
| Channels between partitions | <= 40 um | 36 um | `make top-floorplan` |
| Top outline | 2:1 | 4,384.80 x 2,192.40 um | `make top-floorplan` |
| Insertion delay to any flop, both levels flat | <= 5.1 ns | 3.230 ns at slow, 2.048 ns at typ, 1.366 ns at fast | `scripts/clock_flat.tcl`, extracted, R10 |
| Skew, both levels flat | <= 0.7 ns | 0.945 ns at slow (a miss), 0.546 ns at typ, 0.321 ns at fast | same |
| clk_fit to clk_core pin arrival, per partition | <= 0.10 ns | 0.022 to 0.086 ns at slow | same |
| Reserved Metal5 tracks, trunk rule | 0 shapes, 0 faults | partition: 0 and 0 (PASS, R05); top: 0 shapes, 0 segments below double spacing, 66 trunk segments off Metal4/Metal5 (a miss) | `scripts/track_report.tcl`, R05 and R10 |
| TopMetal2 in the GDS | none | none at either level (PASS) | `scripts/gds_check.py`, R05 and R10 |
| Scan chains flushed | every chain | partition: 4 chains, 6,510 flops (PASS, R05); top: 19 chains, 28,529 scan flops across both levels (PASS, R10) | `scripts/scan_shift.tcl` |
| Idle power | <= 15% of workload | 26.4% (idle 35.6 of 134.8 mW of standard cells), routed netlists with extracted wires at the typical corner: a miss | `scripts/idle_power.tcl`, R05 and R10 |
| Static IR drop | 2.0% partition, 1.0% top | partition 0.117%, top 0.136% (PASS) | sign-off, R05 and R10 |
| Testbench, gate-level runs | every run passes | 11 bench runs at both levels; gate-level 22 of 22 runs at each level, on the synthesized and the routed netlists | sign-off `bench`, `gatesim` |
| Coverage | 90% of lines and branches | 98.3% of lines, 97.0% of branches | sign-off `coverage`, `make ci-bench` |
| Mutants | 85% of 30, 70% of 20 | `psd_fit` 29 of 30 and 18 of 20; `psd_top` 26 of 30 and 16 of 20 | sign-off `mutants`, `make ci-bench` |

## Building and testing

The test command is `make ci`. It needs these tools on the PATH: `signoff`
(the project's sign-off), OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys, Verilator, Icarus Verilog and KLayout, and the IHP SG13G2 kit under
`$PDK_ROOT`. `.ci/run` checks them and runs `make ci`, which runs the
testbench, coverage and mutants at both levels, the four-state reset check,
the partition's flow through detailed placement, the early sign-off checks of
both levels' constraints, and the floorplan check on the placed partition.

| Target | What it builds |
|---|---|
| `make ci` | The checks above, with a closing `ci: N passed, N failed` line |
| `make fit-views` | `psd_fit` to GDS (`final.gds`), its abstract, netlists, SPEF and a timing view per corner |
| `make top-views` | `psd_top` to GDS, its abstract, netlists, SPEF and a timing view per corner, with `psd_fit` as a hardened block |
| `make signoff` | Both levels' sign-off and the project's own scripts |

The documents are in `doc/`: the specification (`specification.rst`), the
interface (`interface.rst`), the design review (`design_review.rst`) and the
integration notes (`integration.rst`). Run records are in `runs/`.

## Open items

Open items with their figures are listed in `signoff/pending`. The main ones
are:

- Top setup at the slow corner, -0.568 ns on 11 endpoints (run R10): from
  the FIFO's write count through the merge's room and pop logic into the
  receive FIFOs' fill counters, with two `u_merge` buffers driving 342 fF
  and 275 fF. Repair on the global route left it at -0.328 ns: it runs
  through the level subtraction, the room compare, grant and pop to all
  four receive FIFOs along the strip; registering the room flag, with one
  entry of headroom, would take the subtraction and the compare off it (an
  RTL change). No ECO stage on a routed database exists yet; one
  tried on the partition was dropped (run R05).
- Skew across both levels is 0.945 ns at the slow corner against 0.7 ns
  (flat script, run R10; typical and fast pass at 0.546 and 0.321 ns). The
  partitions' registers arrive from 2.285 to 2.832 ns (median 2.561 ns),
  the top's from 2.669 to 3.230 ns (median 3.120 ns): the top's tree is
  balanced to the partitions' mean latency as their views give it (2.896 ns
  at the tree stage), which lies above their extracted median, and the nine
  clock buffers that the tree stage adds ahead of the top's registers put
  them there.
- Top track report: 66 trunk segments off Metal4 and Metal5, short hops on
  Metal2 and Metal3 between the pins of the root gates and trunk buffers,
  within a GCell of them. The trunk guides are lifted to Metal4 and Metal5
  everywhere else (147 segments on the stand-in views of R06).
- Partition setup at the slow corner (-1.208 ns, 226 endpoints, run R05):
  the worst path, from `u_output`'s fields on `clk_fit` to `rec_data` on
  `clk_core`, carries five hold delay cells (3.2 ns). Hold repair put them
  at the launching register's output, shared with the long parity path,
  against the 0.35 ns hold uncertainty between the two clocks, with setup
  violations allowed. The flat script measures the two clock pins within
  0.086 ns of each other (run R10), so the partition's 0.30 ns allowance
  and the hold repair are the next things to change. Also open: scan
  outputs (-0.114 ns, chains end at the south edge) and one hold endpoint
  (-0.004 ns).
- Partition electrical limits: SRAM read-data pins over 64 fF, three SRAM
  inputs over the slew limit, and six clock buffers with a fanout of 16;
  one clock pin at 159 ps slew at the typical corner.
- Netlist against RTL: 136 registers' next states differ, the carry-save
  pairs of both lanes and three `u_active_set` registers, although the
  synthesized and routed netlists are proved equal to each other.
- Idle power is over 15% of the workload's: the clock tree, ingest and
  queue of each partition run on `clk_core` between frames. This needs an
  RTL change, which RTL freeze allows with this report as its reason.
- The top's timing views count the driving cell that the flow's
  constraints put on its clock inputs into every arc, so hold seen through
  them is optimistic by that cell's delay; the partition's views leave it
  out. Leaving it out at the top needs the same switch in the top's
  constraints, which every top stage reads.
- Partition north pins stand on every Metal2 track, which slows the top's
  detailed route near the pin gaps.
- Size: the partition is about twice the planned 18,000 cells. `MAC_LANES`
  stays 2 (run record R01).
- The factor memory holds the Cholesky factor for up to eight active columns,
  not sixteen; the eight-change limit bounds the active set to eight. This is
  an open deviation, listed in the design review.
- A pulse that starts between two template positions is shared between them
  and can give two records.
- Mutant survivors that no input reaches are argued in the bench's notes:
  `psd_top` 20, 22, 23, 24, 96, 101, 103 and 112, `psd_fit` 20, 94 and
  100. Mutant 98 is caught, on 3 of 160 reads, so a few cycles' change in the
  design could lose it.
- The flat clock script read the wires of only one partition copy while
  three corners shared a session, so its figures on the top before run R10
  (hold -0.184 ns, skew 0.596 ns at slow) are void. It now runs one corner
  a session and fails when wires are missing. The partition's own figures
  of R05 (insertion 2.084 ns, skew 0.410 ns) came from placement estimates.
