.. ===========================================================================
.. r48_rebuild_idle_power.rst
.. Record of run R48: both levels rebuilt, idle power measured
.. ===========================================================================

Both levels rebuilt and idle power measured (R48)
=================================================

R48 rebuilt both levels from an empty build folder on the RTL of
``cad3480`` and the flow of commit ``e1d18cd``, so that the idle power
script could run on routed netlists of that RTL. It is the first run in
which every partition stage, the SRAM clock move at the tree stage
included, comes from one commit. The partition ran on 8 threads; the top
ran on 6 (floorplan to route) and 8 (ECO) on the partition's views of its
global route (``FIT_VIEWS=early``), as R47t did.

Partition
---------

Synthesis gave 58,921 cells, as in R47. The partition's figures at the
slow corner, in ns:

=================================  ========  ==========  ========  =========
Stage                              Setup     TNS         Hold      Overflow
=================================  ========  ==========  ========  =========
Placed (estimates)                 -0.155    -0.856      --        --
Tree, leaf-balanced                -0.365    -6.156      -0.146    --
Global route, stage's end          -0.256    -4.881      +0.025    0
Routed, extracted (ECO's start)    -0.138    -0.352      +0.014    --
First ECO pass, extracted          -0.108    -0.322      +0.037    --
Second ECO pass, extracted         -0.051    -0.089      +0.041    --
Third ECO pass, extracted          -0.038    -0.047      +0.026    --
=================================  ========  ==========  ========  =========

The detailed route and each ECO pass ended without violations. The views
of the third pass, one corner a session, read setup -0.038, +0.849 and
+1.287 ns and hold +0.144, +0.105 and +0.055 ns at slow, typical and fast.
With the SRAM clocks moved off the wrapper gates at the tree stage, the
routed and extracted partition started its ECO 0.112 ns better than R47's.

Register and SRAM clocks by gate group (``make fit-clock-groups``,
extracted, without derate; ``r48_clock_groups_slow.txt``, ``_typ`` and
``_fast``):

======  ==================  ========  =======
Corner  Arrivals            Spread    Window
======  ==================  ========  =======
slow    3.271 to 3.762      0.491     miss
typ     2.052 to 2.361      0.310     miss
fast    1.336 to 1.621      0.285     met
======  ==================  ========  =======

``signoff run signoff/psd_fit.toml`` ran whole on the third pass's database
(``r48_psd_fit_signoff.txt``) and ended in SIGNOFF OPEN with 28 checks
passed, record included. The two open checks are those of the pending
list: slack (-0.038 ns at slow, ``u_ingest/select_ahead[11]`` into
``slot_above``, 2 of 20,252 endpoints) and rtl (161 of 9,761 registers,
``final_token``'s one-based range).

Top
---

The top synthesized to 9,695 cells. On the partition's early views, in the
functional mode at slow:

=================================  ========  ==========  ========  =========
Stage                              Setup     TNS         Hold      Overflow
=================================  ========  ==========  ========  =========
Placed (estimates)                 -0.027    -0.027      --        --
Tree                               -0.055    -0.067      +0.045    --
Global route, stage's end          -0.170    -0.552      +0.085    0
=================================  ========  ==========  ========  =========

The detailed route ended without violations, with one antenna net left
after its antenna rounds. R47t's 12 spacing violations at ``u_fit3``'s pin
gap did not recur. ``scripts/track_report.tcl`` on the routed top, streamed
by the finish stage, reads 0 block shapes within spacing of a reserved
track, 18 trunk nets routed to the 8 partition clock pins, 0 trunk
segments off Metal4 and Metal5 and 0 below double spacing (PASS).

The ECO stage crashed twice in ``hold_trunk``, which walks a trunk's wire
(``Signal 11`` in ``odb::dbWirePathItr::begin``). Five trunk nets had lost
their wires in the ECO's incremental global route, which took them in and
warned ``GRT-0273 Disabled NDR (to reduce congestion)`` for each. The stage
now routes such trunks with the ECO's nets under their own rule and holds
only the trunks that keep their wires.

Before that cause was found, the crash was taken for one in the handling
of the 27 nets that the incremental global route left without a guide,
which the stage made anew inside a second incremental route. A pass that
instead joined one pin of each net again there left all 27 without a
guide, so each such net now gets guides on Metal1 to Metal3 over the
routing cells of its pins. The partition's ECO passes of R48 ran before
this change; rebuilt from this commit, they give the nets that they leave
unguided (386 and 207 in the first two passes) guides in the same way.

With both changes the stage passed that point, but its detailed route of
the 823 touched nets, the five trunks among them, did not converge:

=========  ===========  ============================================
Pass       Violations   Largest classes
=========  ===========  ============================================
First      23,308       shorts on Metal3 (8,658), Metal5 and Metal2
Second     5,120        shorts on Metal2 (2,109) and Metal3 (1,601)
Seventh    2,105        shorts on Metal2 (706) and Metal3 (696)
=========  ===========  ============================================

The pass times grew to 11 minutes, so the stage was stopped after the
seventh pass, and the flow's routed top of R48t (``eco.odb``) was not
written. The incremental global route's congestion report names three of
the five trunks among the nets of horizontally congested routing cells,
so the trunks were most likely taken in for congestion. Where the shorts
lie was not traced. The report came out under a garbled file name in the
working folder instead of the name given to ``-congestion_report_file``.
R47t's ECO, with every trunk held, ended its route in 23 minutes with the
route stage's 12 violations.

Idle power
----------

``scripts/idle_power.tcl`` ran on R48's partition after its third ECO pass
and on R48t's top after its route stage. The top's finish and view stages
ran by hand on a copy of the routed database, since its ECO stage had not
ended, with the routed partition's views (``FIT_VIEWS=final``). The
netlists replayed the RTL's ports with every output change equal to the
RTL's (269 in the idle window, 3,438 in the workload's), and power came
from the typical corner with extracted wires (``r48_idle_power.txt``):

==================  ============  ==============  =======
Run                 Idle (mW)     Workload (mW)   Ratio
==================  ============  ==============  =======
R18                 15.35         152.57          10.1%
R48, R48t           24.55         226.67          10.8%
==================  ============  ==============  =======

Against R18's breakdown (``r18_idle_power.txt``), idle power rose by 9.2
mW and workload power by 74.1 mW, mostly in the clock trees: under the
partition's trunk, where the breakdown counts the leaf-balance chains
(0.49 to 1.64 mW idle, 0.93 to 21.48 mW under workload, 68 to 18,660 cells
in the four partitions), and in the ``clk_queue`` tree (1.91 to 4.15 mW
idle, 9.94 to 21.58 mW under workload). The ratio rose from 10.1% to
10.8%, within the specification's 15%.

Not run or unmet
----------------

- The top's sign-off, its flat clock figures, its scan shift and clock
  slew did not run on R48t; the latest top sign-off is R47t's.
- ``make signoff`` from a clean checkout and ``make handoff`` did not run.
- ``scripts/clock_slew.tcl`` on R48's partition fails: 1,264.3 ps at slow
  at ``clkbuf_0_clk_queue/A``, 111 of 25,876 clock-tree pins over 150 ps,
  and one net without parasitics at every corner, the output of
  ``clock_split_649533``, a buffer of the third pass's fanout split that
  drives no load.
- ``scripts/utilization.tcl``: starting utilization 52.1% against 52%, as
  in R47.
