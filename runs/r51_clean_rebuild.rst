.. ===========================================================================
.. r51_clean_rebuild.rst
.. Record of run R51: both levels from a clean checkout with the clock branch,
.. diode and hold mends
.. ===========================================================================

Both levels from a clean checkout with the clock branch, diode and hold mends (R51)
===================================================================================

R51 built the partition from a clean clone of the repository, its build
folder a plain folder inside the clone, with the Makefile's defaults
(``make fit-views``, ``NUM_CORES`` 8), and then the top on the partition's
views in the same clone (``make top-views``). The clone was started at
commit ``6bf8cc7``; each mend below was committed and pulled into the
clone before the first stage that reads it began, so every stage ran on
the files of commit ``1e6f5c3``. R51e is a rehearsal of the top on views of
R51's global route (``FIT_VIEWS=early``, 6 threads) in a second clone; it
found the two placement faults of the top's ECO stage described below and
was stopped in that stage's detailed route.

What the flow changed
---------------------

- Clock branches (``flow/clock_groups.tcl``, ``branch_far_clock_pins``):
  the leaf balance gives late registers far from their driver a branch of
  their own from the clock port. It grouped them by place alone and
  walked to the port from the first register of a group only, so that a
  register behind a clock gate, or one of the other clock, that stood
  within a third of the reach of a free-running register was moved onto
  that register's branch: its clock gate's enable, or its clock, left its
  next state. Only a register that its port clocks through buffers alone
  now takes a branch, and a group holds registers of one port. The
  netlist screen (``flow/netlist_support.tcl``) now also compares each
  clock pin's source, the clock gate or port behind it through buffers and
  inverters, with the floorplan's; ``make probe-clock-branch`` fails with
  the former branch step, which moved the gated register and the register
  of the second clock of its small layout onto the first port's branch.
- Diodes in line with gate pins (``flow/diodes.tcl``, ``pin_diode_place``):
  the top's diode beside a cell that a partition output drives, and the
  join mend's diode for a cell or SRAM input, go to a site in the three
  rows either side whose diode pin takes the gate pin's Metal2 track. At
  the global route the legalizer moves cells aside for them; in the ECO
  stage and the mend, whose legalization holds the placed cells, they
  take free sites only, and a diode inside a held cell's padding goes
  back to the legalizer (``release_padded_diodes``).
- Placement check of the diode steps (``placement_faults``,
  ``legalize_diodes_and_unroute``): the mend and the antenna fix fail only
  on a cell that did not fail the check before their diodes.
  ``make probe-diode-mend-cell`` routes a block output into a cell input
  among padded cells and fails with the former mend (DPL-0033) and
  without the padding release (a padded register's padding).
- Hold with little setup to spare (``flow/eco.tcl``,
  ``repair_hold_by_buffers``): an endpoint that misses hold after both hold
  repairs gets up to three ``sg13g2_buf_1`` in front of its pin, each taken
  out again where it costs the setup margin.

Partition
---------

Synthesis gave 58,917 cells. The figures at the slow corner, in ns (flow
reports; placed and tree figures on estimates, the ECO passes on
extracted wires, hold the worst over both corners of one session):

=================================  ========  ==========  ========
Stage                              Setup     TNS         Hold
=================================  ========  ==========  ========
Placed (estimates)                 -0.162    -5.049      --
Tree, leaf-balanced                -0.377    -9.098      +0.075
Global route, stage's end          -0.529    -15.435     +0.073
Routed, extracted (ECO's start)    -0.324    -3.468      +0.002
First ECO pass, extracted          -0.297    -0.411      +0.011
Second ECO pass, extracted         -0.132    -0.203      -0.064
Third ECO pass, extracted          -0.011    -0.014      +0.020
=================================  ========  ==========  ========

Through the global route every figure equals R50's: the clock branch
mend changed nothing on this layout, whose leaf balance left one gated
register after the window on its tree and gave one free-running register
a branch. The first ECO pass's new hold step took ``queue_open`` from
-0.047 to +0.027 ns (0.227 ns of setup left) and ``queue_need`` from -0.030
to +0.008 ns with three buffers; the later passes found no endpoint for
it. The route and each ECO pass ended with 0 route violations, and each
pass read 0 of 9,820 clock pins over their Liberty maximum transition.
The finish stage found no antenna net and no input port without a diode
joined on its pin's layer or below, and added nothing; design area
1,671,401 um2. The views, one corner a session, read setup -0.011, +0.810
and +1.284 ns and hold +0.184, +0.097 and +0.026 ns at slow, typical and
fast.

The first pass's log was overwritten: after the partition's stages had
run, a ``make top-views`` in the clone found the stamps of the three ECO
stages stale, since the Makefile that lists ``flow/diodes.tcl`` among
their inputs had been pulled after make had read the older list, and
began the first pass again. It was stopped before it wrote a database.
The stages had run on the committed contents (``flow/diodes.tcl`` is
unchanged since ``8acb387``, committed before the first pass began), so
the three stamps were rewritten with the listed inputs and their order of
dates kept; the first pass's figures above were read from its log before
then.

The netlist screen (``scripts/netlist_support.tcl``, each stage against
the floorplan, the recipe of ``make fit-netlist-support`` run stage by
stage) passes at every stage from scan to final: the support of every
register input and output port and the source of all 10,132 clock pins
are kept.

The strict antenna check on the partition's stream
(``scripts/antenna_strict.py``) passes: two gates at 204 on Metal3, both
within 220.

Sign-off of the partition
-------------------------

``signoff run signoff/psd_fit.toml --record`` ran whole on R51's final
database from a checkout with the sign-off limits beside it
(``r51_psd_fit_signoff.txt``) and ended in SIGNOFF OPEN with 27 checks
passed, lock, antenna, DRC (3,899 s), LVS, equivalence with synthesis (6
of 6 items), gate-level simulation, mutants, electrical, clocks and IR
drop among them. Open, and listed in ``signoff/pending``:

- slack: setup at slow -0.011 ns on 2 of 20,252 endpoints
  (``ingest_bus_address[1]`` into ``u_ingest/slot_above``, as in R50), and
  hold at fast -0.009 ns on 1 of 20,250 endpoints (``u_engine/tpl_ack`` of
  ``clk_fit`` into ``tpl_ack_core`` of ``clk_core``, behind its delay cell,
  in the functional and the shift mode). R50's three hold misses, the input
  ``cfg_req`` into ``queue_open``, are met. The third ECO pass, timed with
  both corners in one session, read hold +0.020 ns, and the fast view,
  one corner alone, +0.026 ns; what sign-off adds to the crossing was not
  traced, and no fourth pass was run.
- rtl: the RTL's ``final_token[10:1]`` against the netlist's bits from 0,
  as before.

The record rows of ``runs/signoff.csv`` for the partition were written by
this run: cells 1.42972e6 um2 and 14.4467 mW (R50's: 1.42971e6 um2 and
14.446 mW).

Top
---

R51t ran from its synthesis on R51's views in the same clone, on 8
threads. Functional setup and hold read +0.054 and +0.033 ns after the
tree and -0.431 and -0.184 ns at the end of the global route, which put
1,183 diodes in line with the pins of gates that partition outputs drive.
The route stage ended with 0 violations, none on the trunks, and no
antenna net.

The ECO stage counted 7 cells that failed the placement check before its
edits, added 1,491 cells, routed 469 nets again (no trunk net among them)
and ended its route with 0 violations; its clock pin check read 0 of
2,505 clock pins over their Liberty maximum transition, the readout FIFO
SRAM's ``A_CLK`` and ``B_CLK`` among them. Its diode join mend found 29
gate inputs without a diode joined on Metal2 or below, 10 after its first
round and 4 after its second (``u_fifo/u_ram_low/u_macro/A_DIN[12]``,
``u_bridge/place9981/A`` and two ``u_merge`` receive registers on
``rec_data[157]``). Each of them had no free site in line within three
rows, so its diode was legalized beside it; the placement checks of both
rounds failed on no cell but those that failed before. The stage stopped
on the 4 pins after writing its database. R51e, the rehearsal on early
views, had stopped in the same stage's placement check on six diodes put
on held cells and, once that was mended, on one diode inside a held
register's padding; both are mended in the commit of this run.

The stage's database was left by the stop, and ``make top-views`` run
again took it as built: the finish stage wrote the GDS, the picture
(``r51_psd_top_eco.png``) and the views from it. That run is no pass of
the flow; its figures are given as the top's latest and are listed in
``signoff/pending`` (``top_rebuild``). The views, one corner a session,
read setup -3.879, +0.582 and +3.010 ns with the test ports free and hold
-0.124, -0.231 and -0.186 ns at slow, typical and fast.

``signoff run signoff/psd_top.toml`` (not recorded) ran whole on that
database (``r51_psd_top_signoff.txt``) and ended in SIGNOFF FAIL with 25
checks passed: DRC (2,676 s), LVS, equivalence with synthesis (6 of 6
items), the RTL check, crossings, structure, gate-level simulation,
coverage, bench, power, IR drop, macros, grid, placement, antenna,
parasitics, corners, sdc, constrained and exceptions among them. Mutants
catch 25 of 30 (open, as before), levels follows the partition's OPEN,
and record fails: the top's rows of ``runs/signoff.csv`` are R37's, which
this run did not replace, since its database is that of a stopped stage;
``signoff/pending`` now lists it (``psd_top:record``). Electrical passes every slew item, the readout FIFO
SRAM's ``A_CLK`` and ``B_CLK`` among them, and misses one capacitance
(``output3288/X``, 305.4 fF against 300 fF, at slow). Slack misses setup
at slow by 0.286 ns on 7 of 6,246 endpoints (``u_timebase/frame_seen``
into ``offset[31]``) and hold at every corner, -0.136, -0.238 and -0.190 ns
at slow, typical and fast (``u_clocks/link_hold[2]`` into
``u_link/link_data[10]``'s scan input); clocks misses port skew
(``clk_link`` 1.303 ns at slow, ``clk_core`` 0.609 ns). The strict antenna check
(``scripts/antenna_strict.py``) on the top's stream, partitions merged,
passes: two gates at 204 on Metal3, at the place and with the ratio of the
partition stream's two, and none over 220, so the four gate inputs that
the join check counts unjoined stay within the rule on this route.
