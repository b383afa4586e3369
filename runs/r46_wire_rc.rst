.. ===========================================================================
.. r46_wire_rc.rst
.. Wire RC fitted to R46's extraction, and the ECO's GRT-0703
.. ===========================================================================

Wire RC from extraction and the ECO's GRT-0703 (R46)
====================================================

Until this record every stage took the resistance and capacitance of its
placement and global-route estimates from the platform's ``setRC.tcl``. At
R46 the partition read -0.398 ns at the global route and -0.880 ns on its
extracted wires before the ECO. The stages now take ``flow/wire_rc.tcl``,
fitted to the extraction of R46's ``route.odb``. The figures below come from
R46's databases, copied into a build folder of their own.

Fit
---

``make wire-rc RC_DB=.../route.odb`` runs ``flow/wire_rc_fit.tcl``. It
measures the routed length of every net on each layer and its cuts on each
cut layer from the database's wires, extracts the database with the kit's
nominal rules (as the typical view does), and fits per net

    C = sum of c(layer) x length(layer)
    R = sum of r(layer) x length(layer) + sum of r(cut) x cuts(cut)

by least squares, each net's equation weighted by the inverse of its
routed length. Signal nets (75,070, 4.71 m of wire) set the layers; clock
nets (3,183, 0.47 m) are fitted on their own for the clock estimate. The
5.18 m measured in all matches the length that sign-off measured on R46's
final database. Per net, the
capacitance model is within 12.5% of the extraction at the median and
31.0% at the 90th percentile, and the resistance model within 0.1% and 0.4%.

The fitted values and the platform's are given in the following table
(nominal, per um of wire or per cut).

===========  ====================  ====================  ====================
Layer        Platform R, C         Fitted R, C           Clock nets' C
===========  ====================  ====================  ====================
Metal1       8.55 ohm, 0.0001 fF   0.84 ohm, 0.069 fF    (LEF)
Metal2       2.54 ohm, 0.169 fF    0.443 ohm, 0.152 fF   0.134 fF
Metal3       1.54 ohm, 0.183 fF    0.442 ohm, 0.193 fF   0.208 fF
Metal4       0.63 ohm, 0.166 fF    0.436 ohm, 0.175 fF   0.155 fF
Metal5       0.68 ohm, 0.086 fF    0.438 ohm, 0.166 fF   0.160 fF
Via1 to 4    2.0 ohm               20.03 to 20.17 ohm
TopVia1, 2   0.40, 0.22 ohm        4.0, 2.2 ohm (LEF)
Signal wire  2.07 ohm, 0.173 fF    1.09 ohm, 0.175 fF
Clock wire   2.49 ohm, 0.145 fF    1.03 ohm, 0.167 fF
===========  ====================  ====================  ====================

Metal1, TopMetal1, TopMetal2 and the top cuts carry no routed signal wire,
so they take the tech LEF's figures, which the extraction also takes for
its cuts. At the slow and fast corners the capacitance is scaled by 1.12
and 0.88, as ``flow/extract.tcl`` scales the extraction. The wire values of
the placement estimates have no cuts. Spread evenly over the wire, the cuts
would give 2.63 ohm/um, which holds for nets of about 100 um only (9 ohm/um
under 20 um, 0.8 ohm/um over 1 mm). The resistance is therefore fitted with
each net weighted by its capacitance squared, so that each net's R times C
is matched and the long nets set it.

Estimates against extraction
----------------------------

``make wire-rc-compare`` estimates R46's ``global_route.odb`` on its global
routes, with the platform's table (before) and with the fitted file
(after), and compares them with the slow extraction of ``route.odb``.
The nets are the 1,000 signal nets with the most extracted wire among the
4,425 whose drivers have negative setup slack at slow (38 to 288 fF). The
report is ``runs/r46_wire_rc.txt``. Its main lines follow, errors as
estimate over extraction.

==================  ===========  ===========  ==========  ===========
Quantity            Median       p90          Worst       Bias
==================  ===========  ===========  ==========  ===========
C, before           17.7%        31.2%        -57.8%      -16.2%
C, after            8.1%         19.6%        +60.8%      +0.2%
R, before           23.3%        43.0%        +147.4%     -10.1%
R, after            12.8%        23.1%        +54.2%      +11.0%
Wire delay, before  35.3%        62.4%        +158.7%     -15.5%
Wire delay, after   19.2%        41.2%        -63.8%      -16.6%
==================  ===========  ===========  ==========  ===========

On these nets the fitted values halve the error and remove the bias in
capacitance. The slack does not follow:

===========  ========  =========
Parasitics   WNS, ns   TNS, ns
===========  ========  =========
Extracted    -0.880    -428.5
Before       -0.398    -6.5
After        -1.198    -1,670.6
===========  ========  =========

The global route overstates short nets. Over every net, the nets under 5 fF
of extracted wire (45,100 of 78,253) come out 65% heavier in capacitance
with the platform's table and 74% with the fitted one, and nets over 50 fF
come out 18 to 27% light with the platform's table but within 2% with the
fitted one. The two tables differ by 11% or less per micron on Metal2 to
Metal4, so the short nets are off by the router's lengths, not by the
values. With the platform's table the light long nets offset them. The
fitted table weighs the long nets right and adds the slow corner's 1.12 to
the short ones, so the many short stages of every path are slowed.

The next table gives the same estimate with copies of the file edited by
hand (not a target), the capacitance bias taken on the 1,000 nets.

==============================================  ========  =========  =======
Copy of the fitted file                         WNS, ns   TNS, ns    C bias
==============================================  ========  =========  =======
As generated                                    -1.198    -1,670.6   +0.2%
Nominal capacitance at every corner             -0.743    -376.4     -10.6%
Cuts at 2 ohm                                   -1.079    -1,219.2   +0.2%
Platform's resistance on Metal2 to Metal5       -1.329    -2,242.6   +0.2%
==============================================  ========  =========  =======

Dropping the slow factor brings the slack near the extraction's, but only
by trading the short nets' excess against long nets 11 to 14% light, the
kind of error that left R46's global route at -0.398 ns. The file keeps the
extraction's factors.

Use in the flow
---------------

Every stage of both levels, ``flow/eco.tcl`` and the estimated branch of
``scripts/clock_flat.tcl`` source ``flow/wire_rc.tcl`` where they sourced
``setRC.tcl``, and the stage inputs in the Makefile name it. The file sets
the nominal values on the database's layers as well, because
``set_wire_rc -clock -layer Metal4`` in the tree stages reads them there;
without it that command read the value that the previous stage had left in
the database. The partition's abstract and early views load one corner
without a name and take the nominal values, as they took the platform's.

The top's global route set its own Metal2 to Metal5 values at slow and fast
(run R07): the platform's resistance and capacitance, Metal5 raised to
0.170 fF/um, times 1.12 and 0.88. Its capacitance lies within 10% of the
fit, with the same factors, but its resistance is the platform's, 1.4 to
5.7 times the extracted, so the table was removed and the top takes the file.

GRT-0703 in the ECO
-------------------

With ``estimate_new_nets`` set to 1 in a copy of ``flow/psd_fit/eco.tcl``,
the stage on R46's ``route.odb`` stopped as in R46, after 40 setup repair
iterations (WNS -0.880 to -0.579 ns):

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The throw was caught in gdb. Its stack runs from the setup repair's
``UnbufferMove::removeBuffer`` through ``dbNet::mergeNet`` and
``GlobalRouter::mergeNetsRouting`` to ``connectRouting`` and
``findTopLayerOverPosition``. The buffer was ``u_ingest/fanout39316``
(``sg13g2_buf_1``), between ``u_ingest/_0294_`` (driven by
``u_ingest/_4648_/Y``) and ``u_ingest/net39312`` (three buffers), the first
buffer that the repair took out. The buffer had not been resized or moved,
one load of its output (``u_ingest/fanout39314``) had been sized up, and
both nets still had their wires and guides.
``global_route -start_incremental`` on a routed database holds no routes
(``loadGuidesFromDB`` was never called), so the merge of the two nets found
no segment at the buffer's pins. ``remove_buffers`` on the same buffer, or
on its neighbour ``u_ingest/fanout39314``, stops the same way inside an
incremental global route on ``route.odb`` and passes outside one. Timed
without wires, the repair had never taken a buffer out, which is why R46's
ECO of record ran through.

The ECO's setup repair now runs with ``-skip_buffer_removal``, and the
partition times its new nets on placement estimates again. The stage then
ran past the stop, through both rounds of sizing and the hold repair:

====================================  ========  ========  ========
Step (the stage on R46's route.odb)   Setup     TNS       Hold
====================================  ========  ========  ========
Before, on the routed wires           -0.880    -428.514  -0.030
After the first round of sizing       -0.665    -1.046    -0.030
After the second round                -0.606    -0.925    -0.030
With hold repaired, cells in place    -0.606    -1.008    +0.061
====================================  ========  ========  ========

Its detailed route did not end within the 40 minutes allowed to a run (4
threads): after 60 iterations 97 violations were left, and the first
antenna round was still routing when the run was stopped. The placed result
(``eco_place.odb``) was then routed once in a session of its own (60
iterations in 26 minutes, with no antenna round and no reroute of the
violating nets) and extracted for its timing only. The next table sets it beside R46's ECO,
whose new nets were timed without wires.

====================================  ===================  ====================
Figure                                R46, without wires   On estimates
====================================  ===================  ====================
Repair's own setup estimate           -0.224               -0.606
Extracted setup after routing         -0.525               -0.472
Extracted setup TNS                   -31.906              -45.714
Extracted hold                        -0.095               -0.034
Violations after the route            201, then rerouted   97, not rerouted
====================================  ===================  ====================

The repair's estimate now errs on the safe side, by 0.13 ns, and the worst
extracted setup gains 0.053 ns, while TNS loses 13.8 ns. The route behind
these figures is unfinished, so the comparison is indicative only. The
repair's worst endpoint was the queue's root-gate enable,
whose 1.8 mm net ``net38877`` it had touched and then estimated at a load
of 0.339 pF against 0.293 pF extracted. After routing, the leading paths were
``u_engine/u_active_set/init1_index[2][0]`` to
``u_engine/g_lane[1].u_mac/init_held[29]`` (-0.472 ns),
``u_ingest/slot[2]`` to ``slots_triggered`` (-0.422 ns) and the queue's
root-gate enable (-0.389 ns).

Not checked
-----------

The stages before the ECO were not run with the fitted file, so its effect
on placement, the tree and the global route of the partition, and on any
stage of the top, is not known. The fit comes from one routed partition;
the top's long strip wires were not extracted for it. The fast corner and
hold were not compared. The placement estimates were not compared with
extraction beyond the one ECO net named above.
