.. ===========================================================================
.. r50_clean_rebuild.rst
.. Record of run R50: both levels from a clean checkout, fixed paths, in-line
.. port diodes
.. ===========================================================================

Both levels from a clean checkout with fixed paths and in-line port diodes (R50)
================================================================================

R50 built the partition from a clean clone of the repository, its build
folder a plain folder inside the clone, with the Makefile's defaults
(``make fit-views``, ``NUM_CORES`` 8). Synthesis through the tree ran at
commit ``6420910``; the global route stage stopped there (below) and the
stages from the global route on ran at ``bfbabe6``. Their inputs are the
same in this record's commit, whose later changes are tests, the netlist
support screen and documents. The top, R50t, ran from its synthesis on
R50's routed partition views (``make top-views``) in the same clone.

What the flow changed
---------------------

- Every layout stage runs in a mount namespace of its own in which the
  checkout is mounted at one fixed path and is the working folder
  (``flow/fixed_env.sh``), and the synthesised netlists name their RTL
  relative to the checkout. Before this, a checkout folder 57 characters
  longer moved the partition's global placement from the first iteration
  of its second placement on (HPWL 4,574,784,330 against 4,574,818,350).
- The partition's global route stage places each input port's diode on a
  site whose pin takes the port's track, in the two rows next to the edge,
  or else in line in the row nearest the edge with the cells there moved
  aside by the legalizer, and keeps it FIRM (``flow/diodes.tcl``,
  ``port_diode_place``). The finish stage's mend places its diodes the same
  way (``flow/diode_join.tcl``).

Repeatability
-------------

A second clone in a folder 57 characters longer, built at the same commit
with a variable of 700 characters added to the environment, ran synthesis
through global placement beside R50. Its netlist and its floorplan, scan,
power and place_global databases were byte for byte those of R50, and both
logs read an HPWL of 4,574,818,350 at the first iteration of the second
placement. Only global placement was compared; the stages after it were
not built twice.

Partition
---------

Synthesis gave 58,917 cells. The partition's figures at the slow corner,
in ns (flow reports; placed and tree figures on estimates, the ECO passes
on extracted wires):

=================================  ========  ==========  ========
Stage                              Setup     TNS         Hold
=================================  ========  ==========  ========
Placed (estimates)                 -0.162    -5.049      --
Tree, leaf-balanced                -0.377    -9.098      +0.075
Global route, stage's end          -0.529    -15.435     +0.073
Routed, extracted (ECO's start)    -0.324    -3.468      +0.002
First ECO pass, extracted          -0.303    -0.437      -0.021
Second ECO pass, extracted         -0.136    -0.333      -0.064
Third ECO pass, extracted          -0.013    -0.018      -0.050
=================================  ========  ==========  ========

The ECO passes' hold figure is the worst over both corners of one session.
The global route placed 283 input pin diodes, each in line with its pin;
``cfg_addr[2]``, whose track lies at the west end of the north gap's rows,
has its diode one site off. The detailed route and each ECO pass ended
with 0 route violations, and each ECO pass read 0 of 9,820 clock pins over
their Liberty maximum transition. On the routed database, before any ECO
pass, the join check found 0 of 281 input ports without a diode joined on
their pin's layer or below (the clean build of ``2abb7d6``: 154 after its
third ECO pass). The finish stage found no antenna net left and its join
mend's first round 0 ports, so it added nothing. The views, one corner a
session, read setup -0.013, +0.810 and +1.284 ns and hold +0.184, +0.097
and -0.018 ns at slow, typical and fast.

``make fit-netlist-support`` compared the support of all 9,979 register
inputs and output ports of each stage's database, scan to final, with the
floorplan's: every stage kept it.

Sign-off of the partition
-------------------------

``signoff run signoff/psd_fit.toml --record`` ran whole on R50's final
database (``r50_psd_fit_signoff.txt``) and ended in SIGNOFF OPEN with 26
checks passed, antenna, DRC, LVS, equivalence with synthesis (6 of 6
items), gate-level simulation, mutants, electrical, clocks and IR drop
among them. The clone has no sign-off limits beside it, so the lock check
was run on its own (``--only lock``) from a checkout that has them, on the
same build: it passes. Open, and listed in ``signoff/pending``:

- slack: setup at slow -0.013 ns on 2 of 20,252 endpoints
  (``ingest_bus_address[1]`` into ``u_ingest/slot_above``), and hold at
  fast -0.026 ns on 3 of 20,250 endpoints (the input ``cfg_req`` into
  ``queue_open``, in the functional and the shift mode). No fourth ECO pass
  was run.
- rtl: the RTL's ``final_token[10:1]`` against the netlist's bits from 0,
  as before.

The record rows of ``runs/signoff.csv`` for the partition were written by
this run: cells 1.42971e6 um2 and 14.446 mW (R49's: 1.42951e6 um2 and
14.388 mW).

The five registers that a customer's rebuild of ``c864d91`` found unequal
to synthesis (``u_ctrl.wdata_port[2]``, ``[28]``, ``[29]``, ``[30]`` and
``u_output.rec_horizon[18]``) are equal in R50, as in R48 and R49. The
stage that changed them on that layout was not found, since no layout
here shows the fault; the netlist support screen would name it for a pin
joined to another signal, but not for a change of function on the same
signals.

Top
---

R50t ran from its synthesis on R50's views in the same clone, on 8
threads. Its functional setup read +0.058 ns after the tree and -0.083 ns
at the end of the global route, and its route stage ended with 0
violations, none on the trunks, and 0 antenna nets. Its ECO stage
stopped: the diode join mend's first round found 136 cell inputs that
partition outputs drive (``u_merge``'s receive slots and ``u_bridge``'s
read-data buffers) without a diode joined on Metal2, added 136 diodes and
legalized them, and the placement check in
``legalize_diodes_and_unroute`` (``flow/diodes.tcl``) failed (DPL-0033)
on faults that the cells had before the ECO's edits: blocked layers at
the trunk and clock gate cells (18) and padding at three registers. The
ECO stage counts 23 such cells before its edits and goes on; the shared
procedure stops. No GDS, strict antenna result or sign-off of the top
came from R50, so the SRAM clock pins' Liberty limit is not shown on the
current flow. The last top that finished is R49t.
