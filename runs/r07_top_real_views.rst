.. ===========================================================================
.. r07_top_real_views.rst
.. Top routed to GDS on the routed partition's views, first sign-off run
.. ===========================================================================

R07 Top on the routed partition's views
=======================================

The top was run from synthesis to GDS (``make top-views``) on the views of
run R05 (the partition's abstract and one timing view per corner), after
the root clock gates were changed to stand open during reset (commit
``923f3eb``) and with two changes to ``flow/psd_top/route.tcl``: the trunk
guides are lifted to Metal4 and Metal5 before detailed routing, and the
database is written after the first detailed route. ``To tree`` covers
synthesis, floorplan, scan, power grid, placement, trunks and tree. The
partition itself was not rerun; its finishing stage ran again because the
GDS stream script had changed, and gave the same database (its views, which
hash it, were not remade).

==========  ===================================================================  ==========
Stage       Result                                                               Wall time
==========  ===================================================================  ==========
To tree     tree WNS -0.970 ns, hold +0.048 ns (estimates), all misses on        14 min
            ``scan_en``, ``scan_mode`` and ``rst_core_n`` into the partitions,
            which the functional mode holds or does not time
Route       no overflow; WNS -0.311 ns, TNS -1.11 ns, hold +0.100 ns at global   24 min
            route (estimate); 2,949 partition-edge diodes; first detailed route
            0 violations and 1 antenna net, second 0 and 0
Finish      108,368 fill cells; GDS with no TopMetal2                            1 min
Views       SPEF at three corners; slow WNS -1.259 ns, TNS -10.2 ns; hold        1 min each
            +0.035 ns at the fast corner
==========  ===================================================================  ==========

The second detailed route of the previous attempt (R06, last section) sat on
one thread for over an hour after antenna repair on 32 nets. Rerun on that
database with six threads in place of eight, it stopped at the same point,
so the stall does not follow the thread count. In this run the first
detailed route left a single antenna net and the second route ended in four
passes.

Sign-off
--------

``signoff run signoff/psd_top.toml`` on this database: setup at the slow
corner in the functional mode is -1.259 ns on 9 of 6,236 endpoints (TNS
-3.13 ns), the worst in ``u_bridge``'s read multiplexer, where an a22oi_1
drives 0.205 pF, and among the others the raw reset's paths into the
partitions at -0.43 ns (the cause is under R09); hold passes at every
corner in both modes. Electrical: 7 pins over
the slew limit (2.651 ns against 2.507, ``u_bridge``) and 16 over the
capacitance limit (712 fF against 600, buffers that drive the partitions'
shared inputs and their edge diodes). The structure check named
``apb_paddr[1:0]``, which the slave ignores by design; they are now listed.

The global route had estimated this path at +0.409 ns. Every seventh net of
the routed top was compared between the global route's estimate and the
slow-corner extraction (2,405 nets): nets over 20 fF came out 1.43 times
heavier, the worst 2.7 times, and almost all of the difference lies on
Metal5, for which the platform gives 0.086 fF/um. With Metal5 at 0.170
fF/um the ratio falls to 1.14, and the slow corner's factor of 1.12 covers
the rest. ``route.tcl`` now estimates with those values (run R08).

Own scripts on this database: the track report finds no shape on a
reserved track and no trunk segment below double spacing, but 88 trunk
segments off Metal4 and Metal5 (147 in R06), all short hops on Metal2 and
Metal3 between the pins of the root gates and buffers on ``clk_core`` and
``clk_fit[1]``, within a GCell of the pins; GDS check passes. The scan
shift script failed to compile the two levels' netlists, because both are
named ``final.v`` and the second copy overwrote the first; the copies now
carry an index.

R08 Calibrated estimates
========================

Only the route stage ran again, with the calibrated wire capacitance at
every corner. The global route saw the bridge's read path and repaired it:
WNS -0.842 ns and TNS -12.4 ns at global route, every miss on ``scan_en``,
``scan_mode`` or ``rst_core_n``. Detailed routing ended at 0 violations and
0 antenna nets. A sign-off run of slack, electrical and clocks on it gave:
setup -0.396 ns on the raw reset's path into ``u_fit0`` (4 endpoints), hold
-0.045 ns at the fast corner on three scan paths from ``u_fifo`` into
``u_merge``, one buffer at 307 fF against its 300 fF limit, clocks passing.
The bridge's path and 22 of the 23 electrical misses were gone.

The hold misses were put down to the calibration, which gave the fast
corner the slow corner's loads, so that hold repair counted on delay that
the fast corner does not have. With a factor for each corner (R09) they
shrank to -0.026 ns, and with 0.18 ns of margin (R10) they closed.

R09 Per-corner estimates, functional setup repair
=================================================

``route.tcl`` then gave each corner its own factor (1.12 at slow, 0.88 at
fast), repaired setup with ``scan_en`` and ``scan_mode`` held at 0, as the
functional mode times them, and kept 30% capacitance margin. Detailed
routing ended at 0 violations and 0 antenna nets after two rounds of
antenna repair (39 nets after the first route, 1 after the second).
Sign-off of slack and electrical: electrical passes (19 of 19); setup
-0.430 ns on the raw reset into the partitions (5 endpoints, TNS -1.40 ns);
hold -0.026 ns at the fast corner on two of the same scan paths.

The raw reset's miss was the partition's view: it asked for 4.0 ns of
setup at ``rst_core_n``, because the views were written with ``scan_mode``
free, so the arc ran through the reset synchroniser's scan bypass into the
whole reset tree (recovery at ``u_ctrl``, 6.9 ns from the pin). With
``scan_mode`` at 0, the functional path ends at the synchroniser's first
stage with 3.96 ns to spare inside, and the view asks 0.17 ns. The views
stage now sets that case (run R10), and the top keeps 0.18 ns of hold
margin and 0.10 ns of setup margin on the global route's estimate.

R10 Functional partition views
==============================

The partition's views were written again with ``scan_mode`` at 0 (its
``rst_core_n`` setup fell from 4.0 ns to 0.17 ns at the slow corner), and
the top ran from its floorplan on those views with 0.18 ns of hold margin
and 0.10 ns of setup margin (``make top-views``, 28 min from floorplan to
views with 8 threads): no global-route overflow, WNS -1.674 ns with
``scan_en`` and ``scan_mode`` free, hold +0.177 ns at global route, and
with them aside -0.328 ns on the merge path below; 0 violations
and 0 antenna nets after one round of antenna repair (1 net); 106,407 fill
cells. This is the database that is signed off below.

Sign-off of slack and electrical on it: electrical passes (19 of 19), hold
passes at every corner in both modes (worst +0.098 ns), and setup misses
by -0.568 ns at the slow corner on 11 endpoints (TNS -3.82 ns), from the
FIFO's write count through the merge's room and pop logic into the receive
FIFOs' fill counters; on that path two buffers in ``u_merge`` drive 342 fF
and 275 fF, the second with a 1.73 ns slew. Setup repair on the global
route left it at -0.328 ns: it runs from the FIFO's write count through the
level subtraction, the merge's room compare and its grant and pop logic to
the fill counters of all four receive FIFOs, spread along the strip.
Registering the room flag, with one entry of headroom, would take the
subtraction and the compare off it (an RTL change).

The whole sign-off run on R10 (``signoff run signoff/psd_top.toml
--record``, 12 cores, 50 min, nearly all of it DRC) ends SIGNOFF OPEN: 28 checks
pass, among them DRC (862 rules, 0 markers), LVS against the partition's
signed-off GDS (126,202 instances, 0 opens, 0 shorts), IR drop 0.136%,
power 45.3 mW on the workload at the typical corner, gatesim 22 of 22,
coverage and mutants (26 of 30, 16 of 20); slack is open on its pending
row, and levels follows the partition's OPEN verdict. The top's figures
are in ``runs/signoff.csv``.

The views stage later also wrote the top's abstract, its netlist with
supplies and a timing view per corner (``make top-views``, 2 min for the
three sessions); the databases and GDS that were signed off did not change.

Own scripts on R10:

- Track report: no shape on a reserved track, no trunk segment below double
  spacing, 66 trunk segments off Metal4 and Metal5 (FAIL), all short hops
  between the pins of the root gates and trunk buffers.
- GDS check: no TopMetal2 or TopVia2 (PASS).
- Scan shift: 19 chains, 28,529 scan flops of both levels' routed netlists,
  every bit through (PASS, 21 min in Icarus).
- Flat clock, one corner a session with both levels' extracted wires:
  insertion 3.230, 2.048 and 1.366 ns at slow, typ and fast; skew 0.945 ns
  at slow (FAIL against 0.7), 0.546 and 0.321 ns; the partitions' two clock
  pins within 0.022 to 0.086 ns of each other at slow; flat setup -1.028 ns
  at slow (the partition's ``u_output`` path) and hold +0.138, +0.104 and
  +0.053 ns. Shift mode passes at every corner.
