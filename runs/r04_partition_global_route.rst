.. ===========================================================================
.. r04_partition_global_route.rst
.. Partition global route, overflow over the window SRAMs
.. ===========================================================================

R04 Partition global route
==========================

Global routing of the partition after its clock trees (``make fit-route`` on
the database of run R03) did not converge. The router's own lines were::

    [INFO GRT-0096] ... Total 1449852 465476 32.11% 4 / 3 / 1442
    [ERROR GRT-0116] Global routing finished with congestion.

Of the 1,422 overflowed GCells, 1,277 are vertical edges of zero capacity over
the two window SRAMs. They carry 86 nets whose pins lie both south and north of
an SRAM: nets of ``u_queue`` and ``u_correlator``, the window beats, and clock
branches of gates whose registers sit on both sides. The placer spreads these
units across the SRAM stack, so 217 nets straddle the upper window SRAM and 90
the lower one with every pin west of their east edge. The plan routes such
traffic up the east column, and nothing in the placement holds it there.

The table below lists the global-route trials on the earlier placement and on
this one. Adjustments are the fraction of each layer's tracks withheld
(Metal2/Metal3/Metal4/Metal5).

+-----------------------------------+---------------------+-------------------------+
| Trial                             | Settings            | Overflow                |
+===================================+=====================+=========================+
| Stock adjustments, tree rule on   | 0.65/0.50/0.15/0.15 | stopped (GRT-0273 loop) |
+-----------------------------------+---------------------+-------------------------+
| Tree rule removed                 | 0.65/0.50/0.15/0.15 | 1,302                   |
+-----------------------------------+---------------------+-------------------------+
| Lower adjustments                 | 0.30/0.30/0.10/0.10 | 349                     |
+-----------------------------------+---------------------+-------------------------+
| Clocks on Metal4-Metal5, no macro | 0.30/0.15/0.10/0.00 | 45                      |
| extension (earlier placement)     |                     |                         |
+-----------------------------------+---------------------+-------------------------+
| Same settings, placement of R02   | 0.30/0.15/0.10/0.00 | 1,442                   |
+-----------------------------------+---------------------+-------------------------+
| East-column buffers on 391 nets   | same                | 1,561                   |
+-----------------------------------+---------------------+-------------------------+

The buffer trial failed because the router also treats the horizontal edges
over the SRAMs as zero capacity, so a detour buffer in the east column was
routed straight back over the SRAM. That capacity model is not yet
understood: it stays when the reserved-track obstructions, the Metal5 straps
or the placement blockages are removed. The next step is in the placement:
fence each unit into its band of the floorplan (ingest below the lower window
SRAM, queue between the two, engine above the template SRAM), so that no net
has to cross a window SRAM, and judge the result at global route before
detailed routing is started.
