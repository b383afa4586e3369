.. ===========================================================================
.. r06_top_route.rst
.. Top clock tree, routing and GDS on stand-in partition views
.. ===========================================================================

R06 Top routing trial
=====================

The top's clock tree, routing, finishing and view stages
(``flow/psd_top/cts.tcl``, ``route.tcl``, ``finish.tcl`` and ``views.tcl``)
were first run while the partition was still being placed again with its
fences, so they ran on stand-in partition views: the placed abstract, and
timing views written from the partition's clock-tree database of run R03.
The placed database's own timing view gives each clock pin 1 pF and no
internal latency, which leaves nothing to balance against, so it was not
used. The GDS of this trial merges a stand-in partition GDS and proves only
the merge. No figure here is a sign-off figure.

==========  ===================================================================  ==========
Stage       Result                                                               Wall time
==========  ===================================================================  ==========
Tree        41 own clock nets, 722 to 830 hold buffers, WNS -0.68 ns, hold       3 min
            +0.040 ns (estimates)
Route       No global-route overflow; 0 violations after 14 detailed passes;     2 h 8 min
            22, then 6, then 0 antenna nets
Finish      108,051 fill cells, no TopMetal2                                     14 s
Views       SPEF at three corners, ``final.v`` with the four partitions as       1 min each
            instances
==========  ===================================================================  ==========

The detailed route was slow near the four pin gaps of the partitions, where
the north pins stand on every Metal2 track. It first stalled at about 1,100
shorts, all within 100 um of a gap. A cell keep-out of four rows above each
gap took it to zero.

With extracted parasitics, setup is -0.988 ns at the slow corner (18
endpoints: ``u_bridge`` address to ``core_idle``, where an a22oi_1 drives
0.196 pF, and ``scan_en`` into the partitions), and hold is -0.210 ns at the
slow corner on 135 endpoints, from the partitions' record outputs into the
merge registers, whose tree runs late. Own registers reach a mean clock
arrival of 3.81 ns with a skew of 0.555 ns at the slow corner. Five tree
buffers drive 16 loads. The tree stage now splits every own clock net above
eight loads, and repair keeps 20% slew and capacitance margins; both are
untested by a route.

The track report on this database finds no shape on a reserved track and no
trunk segment below double spacing, but 147 trunk segments off Metal4 and
Metal5: the nets from the trunk's last buffers to the partitions' clock pins
got global-route guides on Metal1 to Metal3 only, since the router holds
only inner clock nets to the clock layers. This needs a layer range of its
own for those nets in ``route.tcl``.

Run on the routed partition's views
------------------------------------

``make top-views`` was then started on the views of run R05 (its abstract and
one timing view per corner), from the floorplan on. The tree gave WNS
-0.820 ns and hold +0.046 ns (estimates). The global route had no overflow,
with WNS -0.266 ns, TNS -1.32 ns and hold +0.092 ns after its repair. The
first detailed route reached 0 violations in seven passes. Antenna repair
then added 44 diodes, and the second detailed route went from 1,351 to 74
violations in three passes, after which one thread worked alone on the
last tenth of its fourth pass for more than half an hour. That run had not
ended when this record was written, so the top has no GDS on the routed
partition, and its track report, flat clock script and sign-off are open.
