.. ===========================================================================
.. r42_partition_floorplan.rst
.. Partition floorplan trials and the frozen outline
.. ===========================================================================

Floorplans at the new freeze (R42 to R44)
=========================================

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

Frozen netlist (R43, R43c)
--------------------------

R43 ran the floorplan of R42d on the netlist of the RTL freeze, which adds
the gradient bank of the new schedule (1,085,550 um2 of cells, commit
``ebe498c``), in the outline that the rule gives for it, 1,188 x
2,177.28 um (specification, section 8.1). Its queue band was sized at 60%,
105.8 um. One 60 um bin of the active-set control reached 79.0% after
global placement, and the first global route stopped on 747 overflowed
GCells, at the queue band's east end, where its wires leave for the column
beside the window SRAMs (183 horizontal on the band's row at x = 360 to
600 um), and over the SRAMs, on nets of the queue, the slot interface
(``slot_samples``) and the window data to the correlator
(``win_beat_data``)::

  Metal2          261926        168608           64.37%             0 /  1 / 182
  Metal3          498310        262605           52.70%             2 /  1 / 109
  Metal4          558739        217935           39.00%             0 /  1 / 334
  Metal5          506409         68450           13.52%             2 /  0 / 122
  Total          1825384        717598           39.31%             4 /  3 / 747
  [ERROR GRT-0116] Global routing finished with congestion.

R43c sizes the queue band at 50% (128.5 um), which takes 22.7 um from the
engine band, and sets the global placement's target density to 0.55, the
engine fence's own 55.5% by the placer's count, so that the timing-driven
placement cannot pile one bin far above the rest. It meets the three
gates. The table below gives R43 and R43c, 8 threads each.

============================================  ================  ================
Figure                                        R43               R43c
============================================  ================  ================
Queue band; placement target density          105.8 um; 0.60    128.5 um; 0.55
Densest engine bin after global placement     79.0% (1 of 446)  73.2% (0 of 446)
Densest engine bin after legalization         --                71.0%
Setup after placement, slow                   -0.053 ns         -0.060 ns (12)
Setup after the tree                          -0.731 ns         -0.722 ns
Hold after the tree, fast                     +0.064 ns         +0.059 ns
Global-route overflow                         747 (stopped)     0
Setup at the global route                     --                -0.398 ns
TNS at the global route                       --                -6.469 ns
Hold at the global route                      --                +0.076 ns
Cell area at the global route                 --                1,600,229 um2
============================================  ================  ================

The paths below zero after R43c's tree are of two kinds. The engine's own
local clock gates take their enables from registers of the active-set
control (``u_active_set/solution[2][0]`` into a gate, -0.722 ns), and the
queue's root gate beside the ``clk_core`` pin takes its enable from the
channel flags in the queue band, about 1.7 mm away, against the earliest
clock of the partition (``u_queue/g_channel[14].open`` into
``u_gate_queue/u_gate``, -0.643 ns). At the global route the worst is the
factor address from the row count (-0.398 ns), then the ingest's slot count
into its trigger flags (-0.338 ns) and the queue gate's enable (-0.330 ns).
``runs/r43c_psd_fit_units.png`` shows R43c after placement, cells coloured
by unit: ingest blue, queue green, control port purple, correlator orange,
active-set control yellow, Cholesky teal, solve pink, output red, and the
engine's other cells (the lanes, the gradient bank and the SRAM wrappers)
and the partition's own cells grey; the SRAMs are outlined.
``runs/r43c_psd_fit_density.png`` is its density map after global
placement, in 60 um bins, the engine band's marked with an asterisk.

The partition's early views, written from R43c's global route
(``make fit-early-views``, which ``FIT_VIEWS=early`` gives the top), give a register clock
latency of 1.633 to 3.085 ns on ``clk_core`` and 2.328 to 2.700 ns on
``clk_fit`` at the slow corner. The port registers in the pin gap sit next
to the ``clk_core`` pin and take the earliest clock; the tree is balanced
only in the ECO stage, which follows detailed routing.

Top on the new outline (R44)
----------------------------

R44 took the top through floorplan, placement, trunks and tree on the
early views of R43c, and started its route stage (7 threads). The top's
floorplan follows the partition with no change of script: 4,989.60 x
2,494.80 um, partitions 1,224 um apart with 36 um channels, margins of
64.80 um, and a north strip of 297.36 um, against 403.20 um in the first
freeze's outline. The trunk root lies at x = 2,895.84 um, 401.04 um east of
the die centre, and the trunks reach the eight partition clock pins with
``clk_fit`` at most 0.073 ns ahead of ``clk_core`` at each partition.

==========================================================  ==================
Figure                                                      R44
==========================================================  ==================
Setup after placement, slow                                 -0.146 ns
Setup after the tree, slow                                  -0.479 ns
Hold after the tree, fast                                   +0.042 ns
Latest register clock arrival across both levels, slow      3.865 ns
Skew across both levels, slow and fast (estimate)           1.456, 0.643 ns
Partition registers' clock arrival, slow                    2.409 to 3.865 ns
Top's own registers' clock arrival, slow                    2.809 to 3.590 ns
==========================================================  ==================

The skew estimate is the tree stage's own, from the partition's register
latency in its early views: its ``clk_core`` registers span 1.633 to
3.085 ns behind the pin, because the port registers beside the pin take the
earliest clock, and the partition's tree is balanced only in its ECO stage.

The global route did not end. The routability-driven placement had already
stopped short of its target at an estimated overflow of about 300, and the
router then spent 50 minutes in its congestion iterations, taking the
double-spacing rule off the trunk nets one by one (GRT-0273 on
``trunk_fit1_root_out`` and ``trunk_core_west_out``), where the release's
top took three minutes. The run was stopped, and a diagnostic global route
of the same database with ten iterations behaved the same way. The north
strip, 106 um lower than before, holds the trunk root, its arms to the
eight pin gaps, the root gates, both readout SRAMs and the top's logic.
Section 5 of the work is therefore open at the top's global route.

Not checked
-----------

The trials were not routed in detail. Hold at the global route is on
estimated parasitics, and the partition's clocks are balanced only in the
ECO stage, which no run here reached. The top's global route of R44 did not
end, so the top has no setup, hold or overflow at the global route. Buffer
levels on the engine's select nets after placement were not counted. Both
were done afterwards, in the runs R45 (``r45_top_strip.rst``).
