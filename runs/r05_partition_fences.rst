.. ===========================================================================
.. r05_partition_fences.rst
.. Partition placement fenced by unit, clean global route
.. ===========================================================================

R05 Partition fences
====================

Run R04 showed that the placer spreads the queue, the ingest and the
correlator across the window SRAMs, so hundreds of nets must cross an SRAM
row where only Metal5 is free. This run fences each unit into its bands for
global placement (the specification, section 8.2) and repairs the timing
that the fences cost.

Fences
------

The placer honours a fence only as the group of a power domain with a single
box, and it counts every fixed instance of the die against each fence. A
fence of the ingest band alone (216,000 um2) was therefore already full and
got a negative target density, and a fence made of two boxes was read as its
bounding box. The working set has two fences: the engine side above the
upper window SRAM's halo, and the queue from the lower window SRAM's southern
halo to the upper one's northern halo. The ingest and the partition's glue
take the rest, the ingest band, which the floorplan now sizes at 50% for the
ingest. The fences are removed before ``repair_design``, so that repair and
clock buffers land beside their nets.

The table below counts each unit's cells in the four 200 um bands from the
south edge up to 800 um after global placement and repair, for a trial with
the engine fence alone and for this run. The lower window SRAM spans 234 to
353 um, the upper one 495 to 614 um.

==============  ===========================  ===========================
Unit            Engine fence only (trial)    Both fences (R05)
==============  ===========================  ===========================
u_ingest        1,519 / 1,496 / 937 / 0      3,681 / 194 / 293 / 103
u_queue         1,735 / 1,066 / 408 / 4      11 / 1,595 / 1,531 / 150
u_correlator    1 / 34 / 81 / 1,787          0 / 0 / 32 / 1,294
==============  ===========================  ===========================

Of the 554 ingest cells above the lower window SRAM, 388 are repair buffers
on the ingest's nets to other units, and most of the other 166 are the
pedestal and threshold multiplexers, which the placer pulls towards the
control port's registers in the engine band. They shorten the 384-bit
configuration bus to the 24 selected bits. Moving those registers into the ingest band instead was tried
and dropped: the 384 register outputs then ran up to the multiplexers over
the window SRAMs, and the global route overflowed 1,437 GCells after ten
iterations, all over the SRAM rows.

Timing repair
-------------

Placement inside the fences first gave -3.35 ns at the slow corner (883
endpoints), mostly long wires that the Liberty's slew limit lets a small gate
drive. Long wires are now buffered at 300 um in ``repair_design``, and setup
is repaired after detailed placement. Setup repair also strung rebuffer
cells into chains of up to 40 on the Cholesky square-root step (4.7 ns on one
path), then failed on them. Every rebuffer cell driven by another one is
removed after each setup repair (``flow/repair.tcl``): 470 after placement,
135 after the clock tree and 87 at global route. On the tree's database of
the first fenced run the removal alone took WNS from -1.977 to -0.697 ns.

Results
-------

Figures at the slow corner for setup and the fast corner for hold, from
placement parasitics up to the tree and global-route parasitics after it.
The global route of this table held back 0.30 of the Metal2 tracks; the one
that was routed in detail is given below.

==============================  ===============  ===============
Stage                           R02 to R04       R05
==============================  ===============  ===============
Placement WNS / TNS (ns)        -0.266 / -4.27   -0.366 / -5.75
Clock tree WNS / TNS (ns)       -0.241 / -1.63   -0.941 / -22.4
Hold after the tree (ns)        +0.070           +0.090
Global route overflow           1,442            0
Global route WNS / TNS (ns)     --               -0.943 / -83.4
Hold at global route (ns)       --               +0.082
Utilization                     60%              62%
==============================  ===============  ===============

The global route needed two extra iterations. Its layer usage is 56% on
Metal2, 42% on Metal3, 17% on Metal4 and 5% on Metal5. Insertion delay at
the slow corner is at most 2.14 ns on ``clk_core`` and 2.02 ns on
``clk_fit`` (the partition's share is 2.6 ns); the SRAM clock pins are
0.5 ns early on purpose. The tree inserted 1,134 hold buffers.

Detailed route
--------------

The first detailed route ran on a global route that held back 0.30 of the
Metal2 tracks. Its first pass ended with 28,228 violations, 12,185 of them
Metal2 shorts, and the second pass had removed only a quarter of them after
20 minutes, while the plan used 17% of Metal4 and 5% of Metal5. It was
stopped. The global route was run again with 0.60, 0.35 and 0.15 held back on
Metal2, Metal3 and Metal4 (no overflow, five extra iterations, WNS -1.064 ns
and TNS -74.6 ns, hold +0.076 ns), which moved the long runs to Metal4
(usage 68% on Metal2, 51% on Metal3, 37% on Metal4 and 9% on Metal5).

===================================  ==============  ==============
Detailed route                       Metal2 at 0.30  Metal2 at 0.60
===================================  ==============  ==============
Violations after pass 0 (8 threads)  28,228          13,128
Violations after pass 1              about 21,000    2,968
                                     (stopped)
Passes to zero                       --              5, and 4 after the antenna repair
Wall time                            --              35 min
===================================  ==============  ==============

The routed partition has 0 violations and 0 antenna nets, 3.17 m of wire and
364,908 vias. ``finish.tcl`` placed 72,954 fill cells. With parasitics
extracted at nominal RC, setup is +0.261 ns at the slow corner and hold is
-0.185 ns at the fast corner, on 94 endpoints, most of them data and mask
pins of the window and template SRAMs. The view sessions, which scale the
coupling and ground capacitance by 1.12 and 0.88, give hold +0.018 ns at the
fast corner and, with the flow's constraints, in which ``scan_mode`` is free,
-1.224 ns at the slow corner on recovery paths from ``scan_mode``, which the
functional mode holds at 0.

An ECO stage on the routed database (hold repair with the global route
restored from its guides, the touched nets' wires destroyed and routed
again) repaired hold to +0.056 ns at nominal RC, but the incremental global
route reported congestion that the routed database does not have, and with
that allowed, the detailed router stopped on non-orthogonal wires that the
restore had left on three port nets (DRT-1010). The stage was taken out of
the flow, so the hold misses stand as routed and are listed.

Not done in this run: the north pins still stand on every Metal2 track,
which slows the top's detailed route near the four pin gaps, and the scan
chains end at the south edge while their ports are at the north.
