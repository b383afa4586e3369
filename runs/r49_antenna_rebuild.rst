.. ===========================================================================
.. r49_antenna_rebuild.rst
.. Record of run R49: partition rebuilt, antenna diodes and the strict check
.. ===========================================================================

Partition rebuilt, antenna diodes and the strict antenna check (R49)
====================================================================

R49 rebuilt the partition from an empty build folder on 8 threads
(``make fit-views``, the default ``NUM_CORES``), on the RTL of ``cad3480``
and the flow of commit ``c864d91`` through its third ECO pass; the finish
stage and the views came from commit ``3e261a3``, whose finish stage adds
the antenna diode step of ``flow/antenna_fix.tcl``. The partition stages up
to the third ECO pass have the same inputs in ``3e261a3`` and in this
record's commit. The top, R49t, ran from its synthesis on the routed
partition's views (``FIT_VIEWS=final``) on 8 threads.

Partition
---------

Synthesis gave 58,921 cells, as in R47 and R48. The partition's figures at
the slow corner, in ns (flow reports; placed and tree figures on estimates,
the ECO passes on extracted wires):

=================================  ========  ==========  ========
Stage                              Setup     TNS         Hold
=================================  ========  ==========  ========
Placed (estimates)                 -0.162    -5.049      --
Tree, leaf-balanced                -0.377    -9.192      +0.002
Global route, stage's end          -0.509    -16.661     +0.064
Routed, extracted (ECO's start)    -0.315    -2.582      -0.023
First ECO pass, extracted          -0.165    -0.916      +0.027
Second ECO pass, extracted         -0.159    -1.151      +0.007
Third ECO pass, extracted          -0.096    -0.675      +0.025
=================================  ========  ==========  ========

The detailed route and each ECO pass ended without route violations. The
third pass's antenna rounds left one net above the rule,
``u_engine/factor_wdata[5]`` at ``u_engine/hold56831/A``, 259.27 on Metal2
against 200. The finish stage put one diode beside that pin, routed the net
again with every other cell held, and ended with 0 route violations and 0
antenna nets. The views, one corner a session, read setup -0.096, +0.828
and +1.314 ns and hold +0.133, +0.066 and +0.016 ns at slow, typical and
fast.

R48 and R49 ran the same inputs through the route stage on 8 threads, yet
their placed figures already differ (R48: -0.155 and -0.856 ns placed,
-0.256 ns at the end of the global route; R49: -0.162, -0.509). The flow
does not repeat from one session to the next at a fixed thread count; the
first stage that differs was not found in this run, and whether the tools'
builds differed between the two sessions was not recorded.

Sign-off of the partition
-------------------------

``signoff run signoff/psd_fit.toml --record`` ran whole on R49's final
database (``r49_psd_fit_signoff.txt``) and ended in SIGNOFF OPEN with 27
checks passed, antenna, DRC, LVS, equivalence with synthesis (9,817 of
9,817 registers), gate-level simulation and mutants among them. The open
checks are those of the pending list: slack (-0.096 ns at slow,
``u_engine/u_active_set/order[5][1]`` into ``result_shift[3]``, 13 of
20,252 endpoints, -0.675 ns in all) and rtl (161 of 9,761 registers,
``final_token``'s one-based range). The record check wrote the partition's
rows of ``signoff.csv`` and compared none; against R47's rows, R49 has
1.4295e6 um2 of cells (R47 1.4176e6, +0.8%) and 14.388 mW (R47 13.997,
+2.8%).

The strict antenna check (``scripts/antenna_strict.py``, the kit's deck
with a diode counted only from the layer that joins it) on R49's final
partition stream passes: 2 gates above 200, both at 202 on Metal3 next
to each other near the south edge, within the 220 that may stand. Run on the stream before the finish
stage's diode step, it listed the same two gates and the two gates of
``factor_wdata[5]`` at 263.

Top
---

R49t synthesized to 9,695 cells. Functional setup and hold at the slow
corner, in ns, from the stage reports:

=================================  ========  ==========  ========
Stage                              Setup     TNS         Hold
=================================  ========  ==========  ========
Placed (estimates)                 -0.008    -0.008      --
Tree                               +0.047    0.000       +0.026
Global route, stage's end          -0.207    -1.096      +0.012
=================================  ========  ==========  ========

The global route put 2,363 diodes at the partition edges before routing
and, after its repairs, 202 more where a pin's net had none near (130
beside partition and SRAM inputs, 72 beside cells that partition outputs
drive); overflow 0. The route stage ended with 0 violations and 0 antenna
nets. The ECO stage added 81 diodes (28 and 53), routed its 361 touched
nets with 0 violations and took in no trunk. Its first try stopped in
repair_design (RSZ-3006) at a delay cell held at its size on ts_frame[19]
(u_timebase/hold12137); the second, with the held cells released while
repair_design runs, is the one recorded here.

``signoff run signoff/psd_top.toml --only slack,electrical,clocks`` on
R49t's final database: setup -0.084 ns at slow on 4 of 6,243 endpoints
(u_merge's ``g_receive[3].read_pointer[0]`` into ``pick_data[14]``),
hold +0.049 ns, every electrical item met, and clk_link's port registers
1.113 ns apart at slow against 0.75 ns (clk_core 0.423 ns against 0.5).
The top's whole sign-off did not run on R49t. Its track report passes (0
trunk segments below double spacing) and so does the TopMetal2 check.
``r49_psd_top_route.png`` was drawn by ``make top-picture`` from R49t's
GDS.

The strict antenna check on R49t's final stream, the four partitions in
it (``python3 scripts/antenna_strict.py build/flow/psd_top/final.gds
psd_top``, 7 threads, 24 minutes), passes: it lists the partition's same
two gates at 202 on Metal3, in the partition cell's coordinates, and no
gate on a net of the top. The four nets that the strict deck had shown on
a rebuild of the flow before this change (u_fit2 ``ts_frame[5]`` at 741
and ``cfg_wdata[30]`` at 493 on Metal3, the FIFO SRAM's ``A_ADDR[7]`` at
283, u_fit1 ``ts_frame[29]`` at 232) are not among them.
