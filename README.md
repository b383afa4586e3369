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

![psd_fit after routing](runs/psd_fit_route.png)

**Status.** Not signed off. The partition is routed to GDS with no router
violations and no antenna nets, and its whole sign-off has run twice (run
R05, the second with `--record`, which wrote `runs/signoff.csv`). It passes
23 checks, among them DRC, LVS, routing, antenna, equivalence, crossings, IR
drop, power, coverage and mutants. It misses the gate-level runs, the
netlist-to-RTL comparison, electrical limits, one clock slew, setup and
hold, each listed below and in `signoff/pending`. The second run ended
SIGNOFF FAIL only on the pending row for the then missing record, which is
now removed; no run has been made with the present pending list. The top is routed to GDS only against stand-in partition
views (run R06). On the routed partition's views it reached the second
detailed route with no global-route overflow and -0.266 ns of setup at
global route, but that route had not ended at this commit, so the top has
no GDS, views or sign-off on the real partition. RTL freeze is declared at commit `5f27ec4`, the last change to `rtl/`,
and the outline of both levels is computed from that synthesis (the
specification, sections 8.1 and 8.4). Figures below come from the flow of
commit `f788ad6` on that RTL; each names the run that made it.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner 1.08 V 125 C, 5% OCV, 0.22 ns | 7.5 ns, WNS >= 0 at sign-off | `psd_fit` routed: setup -1.208 ns, 226 endpoints (u_output record formatting); hold -0.004 ns on 1 endpoint; scan outputs -0.114 ns | `signoff run signoff/psd_fit.toml`, R05 |
| Top's own logic, slow corner | WNS >= 0 | -0.266 ns, TNS -1.32 ns at global route on the routed partition's views (estimate); routed trial on stand-in views -0.988 ns | `make top-views`, R06 |
| Fit time, two lanes | <= 900 cycles | 690 cycles per fit at saturation (bench); review worst case 843 (model) | bench `test=workload`; `python3 model/fit.py --worst-case` |
| Cells per partition | 18,000 planned, 54,000 sign-off bar | 35,498 logic cells (sign-off `size` passes) | `make fit-synth`, R01, R02 |
| Top's own cells | 10,000 planned | 8,962 logic cells | `make top-synth` |
| Partition starting utilization | 52% | 51.6% (outline 1,044 x 1,769.04 um); 62% after the tree and repair | `make ci-floorplan`, R05 |
| Channels between partitions | <= 40 um | 36 um | `make top-floorplan` |
| Top outline | 2:1 | 4,384.80 x 2,192.40 um | `make top-floorplan` |
| Insertion delay to any flop | <= 5.1 ns | inside the partition 2.084 ns at slow (its share 2.6 ns) | `scripts/clock_flat.tcl` on the routed partition (estimated parasitics), R05 |
| Skew | <= 0.7 ns | partition registers 0.410 ns at slow | same |
| Hold, fast corner | >= 0 | partition -0.004 ns on one endpoint | sign-off, R05 |
| clk_fit to clk_core pin arrival, per partition | <= 0.10 ns | 0.079 ns on the placed trunks (estimate) | `make top-trunk` |
| Reserved Metal5 tracks, trunk rule | 0 shapes, 0 faults | partition routed: 0 and 0 (PASS) | `scripts/track_report.tcl`, R05 |
| TopMetal2 in the GDS | none | partition: none (PASS) | `scripts/gds_check.py`, R05 |
| Scan chains flushed | every chain | partition routed: 4 chains, 6,510 flops (PASS) | `scripts/scan_shift.tcl`, R05 |
| Idle power | <= 15% of workload | 26.5% (35.8 of 135.4 mW), estimate on unrouted views: a miss | `scripts/idle_power.tcl` |
| Static IR drop | 2.0% partition, 1.0% top | see `signoff/pending` | sign-off, R05 |
| Testbench | every run passes | 11 of 11 at both levels | `make ci-bench` |
| Coverage | 90% of lines and branches | 98.5% of lines, 97.3% of branches | `make ci-bench` |
| Mutants | 85% of 30, 70% of 20 | `psd_fit` 29 of 30 and 18 of 20; `psd_top` 26 of 30 and 15 of 20 | `make ci-bench` |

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
| `make top-views` | `psd_top` to GDS and SPEF, with `psd_fit` as a hardened block |
| `make signoff` | Both levels' sign-off and the project's own scripts |

The documents are in `doc/`: the specification (`specification.rst`), the
interface (`interface.rst`), the design review (`design_review.rst`) and the
integration notes (`integration.rst`). Run records are in `runs/`.

## Open items

Open items with their figures are listed in `signoff/pending`. The main ones
are:

- The top against the routed partition's views: routing, GDS, views, the
  track report, the flat clock script and its sign-off. The top's routed
  trial on stand-in views left 147 trunk segments on Metal1 to Metal3,
  because the router holds only the trunk's inner nets to Metal4 and Metal5.
- Partition gate-level runs: from random and all-ones starts every run sees
  records at the link 664 ns into the run, after reset, with none expected.
  The RTL bench fails the same way with Verilator's random initial values,
  and no partition raises `rec_valid` before them, so they come from the
  top's readout path (FIFO flush or link) keeping its power-up state through
  reset. The register is not found yet; RTL freeze allows the fix with this
  report as its reason.
- Netlist against RTL: 136 registers' next states differ, the carry-save
  pairs of both lanes and three `u_active_set` registers, although the
  synthesized and routed netlists are proved equal to each other.
- Partition setup at the slow corner (-1.208 ns, the record formatting in
  `u_output`) and one hold endpoint (-0.004 ns). An ECO stage on the routed
  database was tried and dropped (run record R05).
- Partition electrical limits: SRAM read-data pins over 64 fF, three SRAM
  inputs over the slew limit, and six clock buffers with a fanout of 16.
- Partition north pins stand on every Metal2 track, which slows the top's
  detailed route near the pin gaps; scan chains end at the south edge, far
  from their ports.
- Idle power is 26.5% of the workload's, against 15%: the clock tree, ingest
  and queue of each partition run on `clk_core` between frames. This needs an
  RTL change, which RTL freeze allows only with this report as its reason.
- Size: the partition is about twice the planned 18,000 cells. `MAC_LANES`
  stays 2 (run record R01).
- The factor memory holds the Cholesky factor for up to eight active columns,
  not sixteen; the eight-change limit bounds the active set to eight. This is
  an open deviation, listed in the design review.
- A pulse that starts between two template positions is shared between them
  and can give two records.
- Mutant survivors that no input reaches are argued in the bench's notes:
  `psd_top` 20, 22, 23, 24, 96, 101, 103, 111 and 112, `psd_fit` 20, 94 and
  100. Mutant 98 is caught, on 3 of 160 reads, so a few cycles' change in the
  design could lose it.
