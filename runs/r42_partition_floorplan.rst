.. ===========================================================================
.. r42_partition_floorplan.rst
.. Partition floorplan trials and the frozen outline
.. ===========================================================================

Partition floorplan at the new freeze (R42, R43)
================================================

The first freeze's outline (1,044 x 1,769.04 um) held the batch netlist at
62.2% starting utilization, and the engine band at 70% to 93% of its area
in nearly every 60 um bin, while the column beside the window SRAMs held 3%
to 8% (R24). The partition therefore gets a new outline from the frozen
netlist at 52% and bands sized from each unit's area. Every run here took
the partition through global placement, the tree and the global route on
8 threads (7 for R42d). The gates for a floorplan are: no 60 um bin of the
engine band above 75% after global placement, no global-route overflow,
and setup at the slow corner within 5% of the period (-0.375 ns) after
placement, before the tree. ``flow/psd_fit/unit_map.tcl`` measures the
bins on the database of a stage. A bin counts for the engine when its
centre lies in the engine band and rows cover at least half of it; a
sliver of two or three rows beside a halo reads high on the cells that
straddle its edge and is listed apart.

Trials (R42)
------------

The trials ran on the integrated RTL before the schedule's RTL landed: the
engine pipeline with the new port registers (957,316 um2 of cells, R42a and
R42b), and the same with the front end's far registers (980,240 um2, R42c
and R42d), in an outline of 1,188 x 1,965.60 um that the rule gave for the
first of them.

=====  ===============================================  ==========  ========  ======  ========
Run    Floorplan                                        Densest     Placed    Tree    Overflow
                                                        engine bin  setup     setup
=====  ===============================================  ==========  ========  ======  ========
R42a   Queue band sized with the window column          73.6%       -0.310    -1.112  14,689
       (41.6 um); halo rings as blockages
R42b   Queue band for the queue alone (90.7 um);        80.3%       -0.174    -0.616  855
       correlator in the engine's fence                 (6 over)
R42c   Correlator in the queue's fence beside the       74.1%       -0.024    -0.627  3,506
       window SRAMs (105.8 um band)
R42d   Window SRAMs covered whole by their blockages,   73.4%       -0.437    -0.396  0
       template and factor by their halo rings
=====  ===============================================  ==========  ========  ======  ========

R42a made the queue band only as high as the column east of the window
SRAMs left short for the queue and the control port. The 41.6 um band could
not carry the two rows of SRAM pins that face into it, and the global route
overflowed over both window SRAMs and the template, mostly on Metal2 and
Metal4 (5,397 and 5,781 of the 14,689). The queue band is sized for the queue
alone since R42b.

The congestion report of R42b puts 640 of the 855 overflowed GCells on
vertical edges of zero capacity over the lower window SRAM, at about 35 x
positions from y = 288 um to 403 um, every one a net of ``u_queue``. Global
placement had put queue cells over the SRAM, and legalization moved them to
both sides of it. The placer keeps a fence's cells off an SRAM inside the
fence only where a placement blockage covers it: in R42c, with halo rings
alone as blockages, 16,800 um2 of queue and correlator cells lay over the
upper window SRAM and 15,800 um2 over the lower one after global placement.
Covering every SRAM whole does not serve either, because the placer counts
the area of every blockage of the die against each fence: in a first trial
on the batch netlist of R37, the queue's fence then showed 180% utilization
and global placement stopped (GPL-0301). R42d covers the two
window SRAMs, which lie in the queue's fence, and gives the template and
factor SRAMs their rings, and its global route ends without overflow.

The engine band met the density gate once the correlator moved to the
column beside the window SRAMs (R42c): it reads the windows, and it left the
engine's fence at 51.6% instead of 57.0%. In R42b the engine's fence held
the correlator and six bins passed 75%, up to 80.3%.

R42d missed the placed gate on two endpoints only. Its worst path ran from
``u_active_set/active[1]`` into ``result_shift[3]`` (-0.437 ns), and the next
was -0.011 ns. After the tree setup was -0.396 ns and at the global route
-0.339 ns, with hold at +0.080 ns.

Frozen netlist (R43)
--------------------

R43 ran the floorplan of R42d on the netlist of the RTL freeze, which adds
the gradient bank of the new schedule (1,085,550 um2 of cells), in the
outline that the rule gives for it, 1,188 x 2,177.28 um (specification,
section 8.1). The floorplan's bands were 263.5 um for the ingest and
105.8 um for the queue, and it put the queue's fence at 60.6% and the engine
band at 44.8% at the start.

Not checked
-----------

The trials were not routed in detail. Hold at the global route is on
estimated parasitics, and the partition's clocks are balanced only in the
ECO stage, which no run here reached.
