.. ===========================================================================
.. r47_closure.rst
.. Record of run R47: both levels on the RTL after the closure freeze
.. ===========================================================================

Both levels on the RTL after the closure freeze (R47)
=====================================================

R47 took the RTL after the closure freeze (merge ``cad3480``: clock-gate
enables from registers beside the gates, the ingest's slot compare a cycle
ahead, the raw reset on the synchronisers' stages alone) through both
levels, with the leaf balance of the clock trees, the wire RC fitted to
extraction (record ``r46_wire_rc.rst``) and the fenced merge. The partition
ran on 8 threads, the top on 4 (floorplan to global route) and 6 (route).
The top was placed, routed and repaired on the partition's views of its
global route (``FIT_VIEWS=early``), whose abstract equals the routed
partition's line for line, and its ECO read the routed partition's views.

RTL after the freeze
--------------------

Synthesis gives 58,921 cells (1,176,464 um2), against 58,527 before.
Without wires, at the slow corner, the worst register path is 4.383 ns in
``u_output`` (unchanged RTL), the engine's 4.271 ns and the active set's new
sign test 4.210 ns, every one within 4.5 ns (``make fit-zero-wire``). The
queue's root gate takes its enable 0.711 ns after the clock edge (3.144 ns
before), and the active set's local gates 0.432 ns. The regression, the
testbench with its new checks of the first edges after idle, reset and
credit, coverage and the partition's mutants pass. The top's draw of 30
catches 25, the same five survivors as before.

Partition
---------

The partition's figures at the slow corner, in ns:

=================================  ========  ==========  ========  =========
Stage                              Setup     TNS         Hold      Overflow
=================================  ========  ==========  ========  =========
Placed (estimates)                 -0.155    -0.856      --        --
Tree, leaf-balanced                -0.365    --          -0.035    --
Global route, before repair        -0.902    -254.9      --        0
Global route, stage's end          -0.292    -5.780      +0.080    0
Routed, extracted (ECO's start)    -0.250    -0.538      +0.018    --
First ECO pass, extracted          -0.136    -0.253      +0.026    --
Second ECO pass, extracted         -0.097    -0.130      -0.045    --
Third ECO pass, repaired           -0.003    --          --        --
Third ECO pass, extracted          -0.084    -0.131      -0.017    --
Views of the third pass            -0.084    -0.095      +0.023    --
=================================  ========  ==========  ========  =========

The R46 partition read -0.398 ns at its global route and -0.880 ns once
routed and extracted. The global route now reads pessimistic on the fitted
wire RC (short nets), and the routed partition meets its estimate within
0.05 ns. The detailed route ended without violations in 28 minutes, and
each ECO pass routed its nets without violations in 16 to 26 minutes.
The hold figures of the ECO rows are those of the stage's two-corner
session; the views, one corner a session, read hold +0.124, +0.095 and
+0.023 ns at slow, typical and fast.

The first pass left setup at -0.136 ns on ``rec_credit`` into the queue's
new enable register ``queue_need``, whose path kept a 0.721 ns hold cell
(``sg13g2_dlygate4sd3_1``) from the tree stage. The second pass
(``ECO_PASS=2``) takes out the hold cells on failing setup paths, seven
here, and moved the SRAM clocks (below). Its leaf balance added 1,796 more
chain buffers. The third pass repairs timing alone and keeps the tree. Its
repair reached -0.003 ns, and the route of the nets that it touched took
that to -0.084 ns on ``u_ingest/select_ahead[3]`` into ``slot_above`` and
``cfg_req`` into ``queue_need``. The typical and fast corners meet setup
(+0.792 and +1.261 ns).

Partition sign-off
------------------

``signoff run signoff/psd_fit.toml`` ran whole on the third pass's
database and ended in SIGNOFF FAIL with 27 checks passed: lock, design,
size, structure, placement, equiv, antenna, grid, parasitics, electrical,
corners, crossings, exceptions, clocks, sdc, constrained, routing, macros,
coverage, power, LVS, IR drop, gatesim, bench, mutants, DRC (the tool notes
that it did not check density) and goals. Three did not pass:

- slack (open): setup -0.084 ns at slow, ``u_ingest/select_ahead[3]`` into
  ``slot_above``, 4 of 20,252 endpoints, 0.130 ns in all;
- rtl: ``161 of 9761 registers' next states differ from the RTL``, with
  ``u_engine.u_active_set.final_token[0]`` of the netlist without a
  partner. The RTL declares ``final_token`` as ``[10:1]``, synthesis names
  its bits from 0, and the registers that read it then differ;
- record: the figures of R37 in ``signoff.csv``, now recorded anew from
  R47 by ``signoff run --record`` on the bench, size, timing and layout
  checks.

Clock balance
-------------

The tree builder balances neither gated branches against each other nor
the registers it hangs on inner branch nets. The leaf balance
(``flow/clock_groups.tcl``) was developed on R43c's placed netlist:

=====================================  ================  ================
Register and SRAM clocks, placed       Slow              Fast
=====================================  ================  ================
R43c's tree                            3.001 to 3.987    1.333 to 1.872
Leaf balance, lifts and branches       3.177 to 3.386    1.345 to 1.613
=====================================  ================  ================

On R47 the tree stage read 3.118 to 3.471 ns at slow (spread 0.352 ns) and
1.319 to 1.551 ns at fast (0.232 ns), the latest within the 3.9 ns budget.
Extracted at the first ECO pass, the spread was 0.429 ns at slow and 0.260
ns at fast, and the pass added 1,810 chain buffers for it. Those chains were
timed without wires, and the routed partition's register clocks, read by
``make fit-clock-groups`` one corner a session without derate, were:

======  ==================  ========  =======
Corner  Arrivals            Spread    Window
======  ==================  ========  =======
slow    3.330 to 3.813      0.483     miss
typ     (latest 2.384)      0.299     met
fast    1.303 to 1.620      0.317     miss
======  ==================  ========  =======

The latest leaves at slow lie behind the first pass's chains
(``clkbuf_leaf_2_clk_fit_regs`` at 3.813 ns), and the earliest are the
SRAMs, 0.10 ns ahead of the window by design. After the second pass's
balance and the third pass, the routed partition reads
(``r47_clock_groups_slow.txt``, ``_typ`` and ``_fast`` hold the table by
gate group):

======  ==================  ========  =======
Corner  Arrivals            Spread    Window
======  ==================  ========  =======
slow    3.208 to 3.742      0.534     miss
typ     2.040 to 2.374      0.333     miss
fast    1.305 to 1.588      0.283     met
======  ==================  ========  =======

At slow the SRAMs lie from 3.365 to 3.440 ns, the free ``clk_fit``
registers from 3.302 to 3.596 ns and the ``clk_core`` ones from 3.475 to
3.611 ns. The earliest leaf is one of ``u_output``'s gates (3.208 ns) and
the latest the ingest's history gate (``u_ingest/_9450_``, 3.742 ns).
Each pass's balance was measured on extracted wires but built its chains
timed without wires, so the leaves that it moved came out later once
routed. A balance that times its chains on wires, or a last pass that
only trims, is the next step.

SRAM clocks
-----------

Sign-off's equivalence check on the first pass's netlist failed on the
four SRAM clock pins (``fail macros: 4 of 868 macro inputs differ from the
synthesised netlist``). Each SRAM was tapped from the branch of its read
register, and that branch runs behind the clock gate that synthesis infers
for the wrapper's read registers, so the SRAM's clock was gated where the
RTL has it free. The tree and ECO stages now move each SRAM's clock pin
past that gate onto the wrapper's own clock (``move_sram_clocks``), and the
leaf balance then delays it.

Top (R47t)
----------

The merge's cells and the root clocks' cells were fenced about the clock
root at half density (1,327 x 274 um, 8,605 cells). With the fence, the
timing-driven placement stopped on the top's synchronised reset
(RSZ-2008), so nets of 200 loads or more are held through it. On R46's
views the fence and the group and leaf balance took the merge's register
clocks from 3.730 to 5.336 ns to 4.658 to 5.120 ns at the tree, and the
functional setup from -1.775 to -0.010 ns.

On R47's early views, at the slow corner in the functional mode:

=================================  ========  ========  =========
Stage                              Setup     Hold      Overflow
=================================  ========  ========  =========
Tree                               +0.077    +0.039    --
Global route                       -0.048    +0.147    0
=================================  ========  ========  =========

The route ended after 28 minutes with 12 violations, all Metal4 spacing
between the trunk branch ``trunk_core_branch_east_out`` and the signal net
``net9641`` at ``u_fit3``'s pin gap. The ECO stage now routes the nets
that the route stage's report names again.
The top's ECO read the views of the partition's first ECO pass (the
partition's later passes came after it). It routed ``net9641`` again and
left the same 12 violations, and its leaf floor added 700 chain buffers
to the top's own registers. Sign-off's timing and layout checks of the
top (``r47t_signoff.txt``) pass placement, antenna, grid, parasitics,
corners, routing, macros, power, IR drop, constrained, exceptions and
constraints, and fail:

- slack: setup -1.664 ns at slow (``u_timebase/frame_seen`` into
  ``offset[31]``, 28 endpoints), hold -0.946 ns (the FIFO's read pointer
  synchroniser into ``read_count_core[8]``) and removal -0.554 ns;
- clocks: port skew of the ``clk_core`` port registers 1.570 ns at slow,
  ``frame_seen`` clocked at 5.75 ns against a mean of 4.18 ns;
- electrical: the readout FIFO SRAM's ``B_CLK`` slew 0.899 ns at slow
  against 0.595 ns, and two more pins.

The top's own registers run late because both its tree stage (chains to
the partitions' latest) and its ECO (a floor at the partitions' earliest,
with chains timed on placement estimates) delay them; one balance on the
extracted wires, against the final partition's views, is the next step.
The top's decks, its logic and function checks on the routed netlist, the
flat clock script and the hand-off did not run on R47t.

Not run or unmet
----------------

- The top's decks, its logic and function checks on the routed netlist,
  the flat clock script, the top's scan shift, clock slew and idle power,
  ``make signoff`` from a clean checkout and ``make handoff`` did not run.
- The partition was not rebuilt from its tree with the SRAM clock fix at
  the tree stage; the fix was applied by the second ECO pass.
- The top was not routed again after the partition's second and third
  passes; the partition's abstract did not change.
