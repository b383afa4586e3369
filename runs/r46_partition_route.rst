.. ===========================================================================
.. r46_partition_route.rst
.. Record of run R46: the frozen partition routed, its ECO pass and sign-off
.. ===========================================================================

The frozen partition routed (R46)
=================================

R46 took R43c's partition of the frozen RTL (commit ``ebe498c``) from its
global route through detailed routing, the ECO stage, the finish and the
timing views of each corner. It then ran the partition's sign-off on its
timing and layout checks and its decks, and the top again through global routing on the
routed partition's views (R46t). The detailed route ran on 7 threads, the
ECO stage, the finish and the top's stages on 8, 8 and 6, and the views on
4 each, one session a corner.

Detailed route
--------------

The detailed route of R43c's global route ended with no violation after
26 minutes. Its violations fell from 24,250 in the first pass to 6,954,
6,001, 155 and then to 0. The standard cells take 1,600,295 um2 (62% of the
core).

ECO stage
---------

The ECO stage stopped twice in its setup repair when it timed the nets
that the repairs make on their placement estimates (``estimate_new_nets``,
which section 6 of the closure batch had asked for). The incremental global
route raised GRT-0703 ("no segment was found in the routing that connects
to the pin position") after 40 repair iterations. A second attempt without
pin swaps raised it after 30. The cause was not traced. The partition
therefore times these nets without wires again, as R37's ECO did, and
the top keeps its estimates.

The stage then ran through. All times are in ns, at slow for setup and fast
for hold:

====================================  ============  =================  ============  ==============
Step                                  Setup         TNS                Hold          Wires
====================================  ============  =================  ============  ==============
Before, on the routed wires           -0.880        -428.514           -0.030        extracted
After the first round of sizing       -0.160        -0.371             -0.030        extracted, new
                                                                                     nets without
After the second round                -0.224        -0.285             -0.030        "
With hold repaired, cells in place    -0.224        -18.461            +0.061        "
Routed again (201 violations)         -0.525        -31.906            -0.095        extracted
====================================  ============  =================  ============  ==============

The repair saw 1,430 endpoints below zero on the extracted wires. Its own
estimate, with new nets timed without wires, read -0.224 ns, and the
extraction after routing read -0.525 ns.

The stage's detailed route left 201 violations after 64 iterations and
three rounds of antenna repair. All were shorts of two clock nets that the
clock edits had rebuilt, ``clknet_4_2_0_clk_queue_regs`` and
``clknet_3_1_0_u_ingest/_4581_``. Their shorts were against VSS and the
reserved tracks on Metal5, over the upper window SRAM (x = 200 to 230 um,
y = 347 to 410 um). Metal4 there belongs to the SRAM, and Metal5 carries
the SRAM grid's straps and the reserved tracks, which the global router
counts only in part.

Those nets are now routed anew: the violations report names them, and an
incremental global route rebuilds them with Metal5 offered at 40% over the
SRAMs. Rerouted in the stage's own session, after its earlier detailed
routes, the router crashed (signal 11). In a session of its own
(``flow/psd_fit/eco_reroute.tcl``) the two nets routed clean: 42
violations after the first pass, none after the antenna round.

The stage with the reroute written in was not run from the start. Its
first part repeated the earlier run's figures line for line up to the crash.
The reroute session then ran on that run's database, which the stage
writes before it stops.

Finish and views
----------------

The finish wrote the GDS (108,035 fillers). The views, one session a
corner, read setup -0.526, +0.834 and +1.286 ns at slow, typ and fast, and
hold +0.114, +0.069 and -0.003 ns. ``r46_psd_fit_route.png`` is the finish's
picture of the routed partition.

Sign-off
--------

``signoff run signoff/psd_fit.toml --only timing,layout`` on the routed
partition ran placement, antenna, grid, macros, parasitics, corners,
electrical, slack, constrained, clocks, exceptions, sdc, routing, power
and ir. Every check passed except slack, which is open on its pending row:

- setup at slow in the functional mode: -0.526 ns, 141 of 20,009
  endpoints, 16.88 ns in all. The worst path runs from
  ``u_ingest/slot[1]`` to ``slots_triggered``;
- hold at fast in the functional and shift modes: -0.003 ns, two
  endpoints, from ``ingest_bus_data[4]`` into ``u_ingest/slot_pedestal[4]``.

The typical corner meets setup. Sign-off's figures of the run: 78,256
placed cells with 1,360,936 um2 of cells and 241,677 um2 of SRAMs (62.4%
of the core), 5.18 m of wire and 558,820 vias, clock latency 3.502 ns and
skew 0.599 ns at slow, clock slew 114.7 ps, 12.69 mW on the workload
(7.45 mW of it in the clock), and a static drop of 0.082% (0.98 mV). The
logic and function checks were not run on this database. ``signoff run
signoff/psd_fit.toml --only drc,lvs`` then passed both: DRC in 24 minutes
(the tool notes that it did not check density), and LVS with the kit's
SRAMs as black boxes.

Leading setup paths after the ECO stage:

===========================================================  ==========================================  =======
Start                                                        End                                         Slack
===========================================================  ==========================================  =======
``u_ingest/slot[1]``                                         ``u_ingest/slots_triggered``, ``running``   -0.525
``u_queue/g_channel[13].open``                               ``u_gate_queue/u_gate`` (enable)            -0.383
``u_engine/u_active_set/solution[2][5]``                     local clock-gate enables                    -0.325
``u_engine/u_active_set/order[15][1]``                       ``used[10]``                                -0.297
``u_engine/u_active_set/count[1]``                           ``output_target[5]``                        -0.252
``rst_core_n``                                               ``u_ingest`` registers (path delay)         -0.119
===========================================================  ==========================================  =======

The ingest's path has about 30 gates, a counter's compare across the slot
flags, and it loses 0.43 ns to the clock: its start's clock arrives at
3.618 ns and its end's at 3.185 ns before the ECO. On the routed wires the
register clocks, grouped by the clock gate or port that drives them, arrive
from 3.373 ns (local gates of the active set) to 3.850 ns (the lower window
SRAM's wrapper) at slow. The ingest's gates lie from 3.737 to 3.827 ns.
The tree builder does not balance gated branches against each other, and
the ECO's balance moves only ``clk_fit`` against ``clk_core``.

Top on the routed partition's views (R46t)
------------------------------------------

R46t took the top of R45c's flow through global routing on R46's views
(``FIT_VIEWS=final``):

=============================================================  ==============
Figure                                                         R46t
=============================================================  ==============
Setup after placement, slow, functional                        +0.084
Setup after the tree, slow, functional                         -0.482
Hold after the tree                                            +0.049
Global-route overflow                                          0
Setup at the global route, slow, functional (TNS)              -0.062 (-0.210)
Hold at the global route                                       +0.155
Latest register clock arrival across both levels, slow         5.031
Skew across both levels, slow and fast (estimate)              1.140, 0.575
=============================================================  ==============

The routed views put the partition's registers from 3.964 to 4.567 ns at
slow. The tree stage delayed the top's groups to meet them with 35 clock
cells. The merge's registers still span 3.891 to 5.031 ns.

R46t's route stage (``make top-route``'s stage, 6 threads) then routed the
top in detail from that global route in 53 minutes: the trunks first, with
no violation, then the rest, from 10,026 violations in the first pass to
none, with no antenna net. The top's ECO stage did not run on it.

Not checked
-----------

The logic and function checks (gatesim, equiv, rtl, structure,
crossings, frozen) and the project's own scripts did not run on R46. The
top's routed database was not extracted, repaired by its ECO stage or
signed off. The partition misses setup at slow by 0.526 ns and hold at
fast by 0.003 ns, and both are open on the pending row ``psd_fit:slack``.
