.. ===========================================================================
.. r13_batch_layout.rst
.. First routed layouts of the batch's RTL
.. ===========================================================================

R13 Partition and top of the batch to route
===========================================

The batch's partition run (R11) collapsed at the tree stage, once some 1,300
hold buffers on the copies between ``clk_fit`` and ``clk_core`` were
legalized in fences at 74%. This record gives the runs that took the batch's
partition and top through detailed route.

Hold cells before placement (R13)
---------------------------------

Every copy between the two clocks is register to register, and its hold
check carries 0.35 ns of uncertainty (0.05 ns and the 0.30 ns allowance
between the clock pins). A timing query on the placed database of R11, with
ideal clocks at the fast corner, gave the endpoints between the two clocks
within the 0.10 ns repair margin, as listed below.

===================================================  =========
Endpoint                                             Count
===================================================  =========
Copy register data pin, ``clk_core`` to ``clk_fit``  180
Copy register data pin, ``clk_fit`` to ``clk_core``  149
Scan data pin, ``clk_core`` to ``clk_fit``           98
Scan data pin, ``clk_fit`` to ``clk_core``           95
Scan output port                                     3
===================================================  =========

Two changes in ``flow/psd_fit/place_global.tcl`` follow from it.

1. The scan chains walk each sector once for ``clk_core`` flops and once for
   ``clk_fit`` flops, southward and northward in turn, so that a chain changes
   clock three times, and each chain starts and ends on its two ``clk_core``
   flops nearest to the pin gap. The scan paths between the clocks fell from
   193 to the chains' few changes.
2. After the chains are stitched, each endpoint between the two clocks gets
   a delay cell (``sg13g2_dlygate4sd3_1``, then ``sg13g2_dlygate4sd1_1`` for
   what is left) in front of its own pin, in the fence of its register, and
   the last global placement places them with everything else. R13 took 323
   cells. A first trial with the short cell alone took 788.

Run R13 (flow of commit ``ab0d5a4``, 8 threads) gave the stages below.

=========================  ===========  ===========  =========  ==========================
Stage                      WNS (ns)     TNS (ns)     Hold (ns)  Note
=========================  ===========  ===========  =========  ==========================
Detailed placement         -1.098       -285.2       --         67% utilization
Tree, before legalization  -1.188       -142.1       --         557 hold buffers, 177 of
                                                                them at input ports
Tree, legalized            -2.059       -277.6       +0.072     73%, largest move 178 um
Global route               -1.472       -260.6       +0.080     0 overflow, 74%
Detailed route             -2.746       -912.1       -0.015     0 violations, extracted
                                                                wires (ECO's own
                                                                extraction)
=========================  ===========  ===========  =========  ==========================

Detailed route took 88 minutes. Its passes counted 26,212, 10,314, 9,517,
1,065, 194, 65, 11, 11 and 0 violations, against 13,128 in the first pass
of R05. The antenna check then found 14 nets, and after their diodes the
router went from 329 violations to 0 in four passes, with no antenna left.
The track report on the routed database counts 0 block shapes near the
1,054 reserved tracks (PASS). With extracted wires setup is 1.3 ns worse
than the estimate at global route: the worst paths are the same engine
paths, with longer detours through the engine's dense rows.

The tree stage no longer collapses (R11: -4.394 ns), but legalization still
costs 0.9 ns. The worst paths are logic inside the engine, the lane operand
select from ``u_active_set`` through the multiplier into the carry-save
pair of lane 1 (``partial_sum[19]``, 46 cells) and the square-root step of
``u_cholesky`` (``remainder``, 45 cells), whose cells lie in an engine fence
that global placement fills to 92% of its free area, padding included.

Sign-off of R13
---------------

With the ECO stopped, the routed database of R13 was finished (fill, GDS)
and signed off as it stood (``signoff run signoff/psd_fit.toml``, 5 jobs,
55 minutes). It ended as below; the lock check does not appear, because the
run was made from a second checkout.

::

    SIGNOFF FAIL psd_fit (not signed off): 25 passed; failed: record; open: slack, clocks, electrical

The failed ``record`` check compares the figures with those recorded on
R05 (``bench_fit_cycles`` 897 against 690, cell area 1,107,914 against
886,510 um2), so the run was repeated with ``--record`` from the main
checkout (8 jobs, 53 minutes), which wrote ``runs/signoff.csv``:

::

    SIGNOFF OPEN psd_fit (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

The table below gives the checks of the batch.

=====================  ===================================================
Check                  R13, before the ECO
=====================  ===================================================
Setup, slow corner     -2.746 ns, 1,243 of 16,956 endpoints (open)
Output ports           -0.632 ns, ``rec_horizon``, 41 of 167 (open)
Setup, typical corner  -0.116 ns, ``ts_frame`` into ``time_changed`` (open)
Hold                   +0.009 ns at the fast corner, every mode
Clock slew             256 ps at three pins of ``u_output``, typical (open)
Electrical             one SRAM read data pin at 67.46 fF (open)
Crossings              pass, with the batch's register-to-register copies
Netlist against RTL    pass, 7 of 7 (25 of 25,471 points on random cycles)
Equivalence, LVS, DRC  pass, 0 DRC
Gate-level bench       pass, 24 of 24
IR drop                0.052% (limit 2.0%)
Power, workload        10.01 mW, typical corner
Coverage               98.6% of lines, 97.0% of branches
Mutants                26 of 30 and 15 of 20
=====================  ===================================================

The scan shift script flushed the four chains of the new order (2,038,
2,038, 2,038 and 2,036 flops, 0 wrong bits), the track report on the routed
database counts 0 and 0, and the hand-off abstract written from it leaves
all 1,054 reserved tracks open (``flow/abstract_lef.tcl``, PASS).

ECO stage on R13
----------------

The ECO stage (``flow/psd_fit/eco.tcl``, commit ``1b762b1``, 8 threads)
repaired R13's routed database on its own extraction. Setup repair, now
allowed 1,000 moves with the total slack in view, resized 1,077 cells and
took setup from -2.746 ns (TNS -912.1 ns) to -0.862 ns (TNS -155.2 ns), the
worst path then being ``ts_frame`` into ``time_changed``. Hold repair added
15 cells. The 1,053 new and resized cells were legalized among the locked
others, and the wires of the 3,070 nets that they touch were routed again.
That route did not converge:

::

    eco: 1053 new or resized cells, 3070 nets to route
    [INFO DRT-0199]   Number of violations = 73580.

The first pass took 57 minutes and ended with 73,580 violations, against
26,212 in the first pass of the whole route, and the stage was stopped. On
R05 the same stage had resized far fewer cells in rows at 67%. At 74%, with
every row of the engine full, an upsized cell can only be legalized by
moving it away from its nets, so the kept wires and the moved pins collide.
What follows is to size in place only where the row has room, and to route
the whole database again after the ECO's placement rather than the touched
nets alone.

Control port in the ingest band (R13a)
--------------------------------------

To give the engine room, a trial left the control port out of the queue's
fence (so that it went to the ingest band beside its pedestal and threshold
bus) and lowered the queue fence's top by ten rows. The engine's fence fell
to 88% and the queue's to 79%, but at detailed placement setup was worse in
every group: -1.881 ns (``clk_fit``) and -1.866 ns (``clk_core``, the ingest
to queue paths) against -1.098 ns and -0.810 ns in R13. The trial was
stopped and the fences kept.

Top route on the placed partition (R14)
---------------------------------------

The route stage of the top was run again on the tree of R12 (placed
partition views, flow of commit ``569c37b``, 4 threads, 68 minutes). R12's
track report had counted 104 trunk shapes off Metal4 and Metal5, each a
one-track step inside a via stack, and its detailed route had been stopped
in its first pass at 9,431 violations.

* 20 of the 51 stacks stepped on Metal3, because the Metal3 window around a
  stack reached 0.93 um and the router put Via3 one track (0.48 um) away from
  Via2. The windows now reach 0.80 um, room for a landing's patch for
  minimum area (0.78 um) but not for a Via3 one track over (0.835 um).
* 8 of them were the partition-edge diodes on trunk nets, each with a
  Metal4 column of its own. Trunk nets now take no edge diode.
* One Metal2 step came from a stack point at the end of a pin finger, away
  from the router's access point. Stack points now prefer the middle of the
  pin.

The table below gives the route stage.

=======================================  ==================================
Item                                     R14
=======================================  ==================================
Global route                             0 overflow
Timing at global route (``clk_core``)    -0.117 ns (``u_fit3/cfg_addr[3]``),
                                         hold +0.082 ns
Trunk route                              20, 7, 2, 0 violations
Detailed route                           9,417, 2,784, 2,436, 144, 18, 17,
                                         17, 0 violations
Antenna rounds                           47, 5, 1 nets, then none
Track report                             0 and 0 (PASS)
=======================================  ==================================

The violations of the first passes lay in the north strip's dense rows
(mostly ``u_merge``, ``u_bridge`` and ``u_timebase`` nets on Metal2 and
Metal3), not at the trunks, and cleared on their own. The worst functional
figure at global route, -2.686 ns, is the reset arc of the placed partition
view, as in R12. The trunks' antennas are not checked, because the route
holds them as special nets while the other nets are routed.

Top on the batch's placed partition (R15)
-----------------------------------------

The whole top flow was then run on the placed views of R13 (flow of commit
``569c37b``, 4 threads). The tree stage added 629 hold buffers for 1,554
endpoints and ended with hold at +0.045 ns, and global route had no
overflow. The route stage's hold repair, which keeps 0.18 ns at the receive
FIFOs of the merge (runs R06 and R09), found 2,139 endpoints and had added
315 cells after about 50 minutes, when the run was stopped to free the
machine for the partition's ECO and the sign-off. The top is to be run
again on the routed partition's views.

Top on the batch's routed partition, to the tree (R16)
------------------------------------------------------

The top's stages from floorplan to the clock tree were run on the timing
views and abstract of R13's routed partition (flow of commit ``1b762b1``,
6 threads, 9 minutes). The tree balanced the top's register groups to the
partition's register latency, 3.719 ns at the slow corner:

::

    balance: gated registers 2.501 1.067 ns, target 3.719 1.686 ns; 2 delay cells and 0 buffers give 3.766 1.610 ns
    balance: rest registers 1.245 0.598 ns, target 3.766 1.610 ns; 0 delay cells and 21 buffers give 3.748 1.649 ns

Hold repair found 103 endpoints (1,554 on the placed views of R15) and
ended at +0.045 ns. The route stage was not run, because it takes over an
hour and ends with no time left for the top's finish and views, so the
top has no route, flat timing or sign-off of the batch.
