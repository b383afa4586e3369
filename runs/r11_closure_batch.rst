.. ===========================================================================
.. r11_closure_batch.rst
.. RTL batch after the first full pass and the runs around it
.. ===========================================================================

R11 Changes after the first full pass
=====================================

The first whole sign-off of both levels (R05 and R10) ended SIGNOFF OPEN
with five causes in the RTL and synthesis, which were changed in one batch
(the design review, section 5): register-to-register crossings in the
partition, a registered room flag in the merge, the factor for 16 active
columns, root clock gates for idle power, and synthesis that keeps registers
as written. The flow changed with it: the partition takes its frozen outline
as fixed figures, and the tree, hold repair, scan order, pins and an ECO stage
were reworked. This record gives the runs that decided those changes.

Netlist against RTL
-------------------

Sign-off ``rtl`` on the partition of R05 found 136 of 6,570 registers whose
next states differ from the RTL, with 9 points undecided. It prints no trace,
so register names were compared between the netlist and the RTL. Yosys had
recoded the divider's two-bit ``special`` register as one-hot flops
(``\special[1]$_DFF_P_`` and ``\special[2]$_DFFE_PP_``), and merged registers
that always hold the same value (lane selects such as ``select_b0[0,3,5,6]``
and slot registers such as ``entry0_slot``). The check pairs registers by
name, so the lane operands differed and with them every bit of the
carry-save pairs. Synthesis now runs with ``-nofsm`` and a keep attribute on
every register.

The table below gives the check on the partition's netlists.

=========================================  ===================================================
Netlist                                    Sign-off ``rtl``
=========================================  ===================================================
R05, routed                                136 of 6,570 differ, 9 undecided (711 s)
resynthesized, ``-nofsm``                  118 of 6,571 differ (the carry-save bits), 9
                                           undecided (403 s)
resynthesized, ``-nofsm`` and keep         6,570 of 6,570 proved, none undecided (97 s)
=========================================  ===================================================

These runs used the RTL before the batch. The batch's own netlist is judged
by the partition's next sign-off run.

Idle power by unit
------------------

``scripts/idle_power_report.tcl`` now sums the power of each cell by level,
unit, class and clock (``POWER_BREAKDOWN``). On the activity of the R05 and
R10 run it reproduces the script's totals exactly: idle 35.556 mW, workload
134.796 mW, 26.4%. The table below gives the branches of the idle figure
(four partitions together, typical corner, extracted wires).

+------------------------------------------------+---------+----------+
| Branch                                         | Idle mW | Workload |
+================================================+=========+==========+
| Partition ``clk_core``, free: root tree 11.56, | 31.86   | 32.25    |
| ingest 13.72, queue 4.73, control port 1.80    |         |          |
+------------------------------------------------+---------+----------+
| Partition ``u_output`` port stage              | 0.87    | 2.00     |
+------------------------------------------------+---------+----------+
| Top ``clk_core``, free: trunk 1.50, time base, | 2.16    | 2.24     |
| bridge, FIFO write side, clock control         |         |          |
+------------------------------------------------+---------+----------+
| Top flow cells (ADC port buffers)              | 0.40    | 0.78     |
+------------------------------------------------+---------+----------+
| ``clk_fit``, merge, link and APB branches      | 0.13    | 97.2     |
+------------------------------------------------+---------+----------+

Nine tenths of the idle figure came from the partitions' free ``clk_core``
branch, so the gates went to its root (the specification, section 6). In
RTL simulation of the idle window (9,585 cycles) the frame gate and the
ingest gate pass one edge per frame, the queue gate three and the top's
core gate one, and ``clk_fit``, the merge and the link none. The idle figure
on routed netlists is for the next routed run of both levels.

Partition placement at the frozen outline
-----------------------------------------

With the batch the partition synthesized to 50,060 cells and 1,016,343 um2
(850,083 um2 before), most of the growth in ``fit_active_set`` (187k to 304k
um2) and ``fit_ingest`` (88k to 106k um2). In the frozen outline of 1,044 x
1,769.04 um the starting utilization is 62.2% against the 52% of the plan
(51.6% before the batch), and 67% after placement.

A trial global route of the first placement gave 4,167 congested GCells
and 8,006 overflow, 3,867 of them over the window SRAMs, where there is no
vertical capacity. The control port had been fenced with the engine and came
to rest over the window SRAMs, so its pedestal and threshold bus (384 nets)
and their repeaters ran straight across them into the ingest band. The
crossing copy registers and their ties were in no fence and went to the
ingest band too. The table below counts the driver-to-load pairs whose
straight line crosses an SRAM.

==============================================  ==========================  =====================
Placement                                       Pairs across an SRAM        Trial global route
==============================================  ==========================  =====================
R05, before the batch                           181                         0 overflow
batch, first placement                          1,107 (windows), 62         4,167 GCells, 8,006
                                                (template)                  overflow
control port beside the windows, copies fenced  75                          0 overflow
==============================================  ==========================  =====================

The tree stage of a run on the first placement (8 threads) ended at setup
-7.751 ns, on ``u_cholesky`` paths of weak gates strung across the spread
placement, and was stopped before global route.

ECO stage on the routed partition
---------------------------------

``flow/psd_fit/eco.tcl`` repairs the routed database with the sign-off's
parasitics (extracted in a session of its own, ``extract.tcl``), sizing and
buffering with an incremental route and no new placement. Run on the routed
database of R05 (2 threads, 54 minutes) it gave the results below. The
figures before come from the stage's own extraction, and the sign-off read
-43.6 ns of TNS and -0.004 ns of hold on the same database.

====================  =====================  =====================
Item                  R05 routed             After the ECO
====================  =====================  =====================
Setup WNS, TNS        -1.208 ns, -44.68 ns   -0.414 ns, -18.38 ns
Hold WNS              -0.014 ns              -0.011 ns
Detailed route        0 violations           0 violations after one
                                             antenna round
SRAM read pins        13 over 64 fF          10 over, worst 80 fF
====================  =====================  =====================

An earlier ECO attempt had stopped with DRT-1010: extraction in the same
session rewrites the routed wires, which the router then cannot read back.

Top tree and trunks on the routed partition of R05
--------------------------------------------------

The partition's timing views now carry its real register latency per clock
pin (slow: 1.406 to 1.817 ns for ``clk_core``, 1.352 to 1.654 ns for
``clk_fit``), and the top's tree balances its registers to the middle of
that range. Its trunk estimate uses Metal5 wires, its own tree Metal4, since
the old estimate put the partition pins 0.27 ns late against R10's
extraction. The trunks are routed first and alone, with Metal2 and Metal3
closed except at the via stacks, and the rest in a session of its own. The
top was rerouted from the tree on the database and views of R10 (by hand,
without the batch's top RTL); the table below gives the flat figures of
``scripts/clock_flat.tcl``.

=====================================  =====================  =====================
Item                                   R10                    Rerouted
=====================================  =====================  =====================
Skew, slow, typ, fast                  0.945, 0.546, 0.321    0.629, 0.469, 0.419
Insertion, slow, typ, fast             3.230, 2.048, 1.366    2.893, 1.904, 1.380
Clock pin difference, slow             0.086                  0.102 (``u_fit2``)
Trunk segments off Metal4/Metal5       66 (122 as now         76
                                       counted)
=====================================  =====================  =====================

The track report now also reads the router's minimum-area patches, so R10
counts 122. The trunk-only route left four violations where the partitions'
``clk_core`` and ``clk_fit`` pins stood on neighbouring Metal2 tracks: both
trunks cannot drop there at double spacing, so one steps aside on Metal3.
The partition's pins now stand four places apart. The remaining off-layer
segments are one-track Metal3 steps at nine cell pins before the trunk
rises.

Partition run on the batch (R11)
--------------------------------

The partition was run from synthesis with the fence fix above (``make
fit-views``, 8 threads). The table below gives its stages until it was
stopped in global route.

=================  ==============================================================  ==========
Stage              Result                                                          Wall time
=================  ==============================================================  ==========
Floorplan          frozen outline, starting utilization 62.2%; 257 north pins      1 min
                   0.928 um apart on Metal2 and Metal4 in turn
Placement          67%; setup WNS -1.346 ns, TNS -138.3 ns (estimates), engine     19 min
                   lane and ``u_cholesky`` paths and ``ts_frame`` into
                   ``time_changed``
Tree               setup -0.607 ns after setup repair; 854 hold endpoints, worst   21 min
                   -1.074 ns on ``u_output``'s record copies; 1,322 hold buffers;
                   legalized with cells moved up to 262 um, after which setup
                   was -4.394 ns (TNS -500.4 ns), 74%
Global route       no convergence after 26 extra iterations; stopped               10 min
=================  ==============================================================  ==========

The tree report gives the cause of the hold misses. ``clk_core`` registers
arrive from 1.9 to 3.2 ns and ``clk_fit`` registers from 1.06 to 2.12 ns
(slow corner, placement wires), because ``clk_core`` now passes the root
gates at its pin in the north and runs to the ingest band along the south
edge, while ``clk_fit`` serves only the engine. Every copy between the two
clocks then missed hold by up to the difference, and the hold buffers, in
fences at 74%, pushed the placement apart. The two trees must be balanced
inside the partition before repair, and no routed database of the batch
exists yet.

The tree stage was run again on the same placement with the two trees
balanced (R11c, 5 threads, 13 minutes): a chain of seven ``sg13g2_buf_4``
ahead of the ``clk_fit`` tree brought the median register latencies from
2.862 and 1.957 ns to 2.862 and 2.853 ns. The table below compares it with
R11.

===========================================  =====================  =====================
Item                                         R11                    R11c, balanced
===========================================  =====================  =====================
Hold endpoints, worst, total before repair   854, -1.074, -213.8    1,071, -0.346, -109.9
Hold buffers                                 1,322                  1,303
Setup after setup repair                     -0.607, -75.6          -0.591, -75.1
Legalization, largest move                   262 um                 220 um
Setup after legalization                     -4.394, -500.4         -4.836, -416.5
Hold after legalization                      +0.080                 -0.040
===========================================  =====================  =====================

Balancing halved the hold shortfall but not the number of endpoints. A copy
between the two clocks has almost no logic, and every one carries the
0.30 ns allowance between the clock pins (0.35 ns of hold uncertainty in
all) and the 0.10 ns repair margin, in both directions, so no offset
between the trees clears both. The collapse after legalization is the
placement's: some 1,300 hold buffers added to fences at 74% spread the
engine's cells (wire length up 17%), and its worst path became a counter
carry (``u_active_set/phase[2]`` to ``fit_cycles[14]``, -4.854 ns) that was
near -0.59 ns before. A second repair and legalization did not converge
(-1.286 ns, then -2.515 ns). What follows is to derive the allowance between
the two clock pins from the trunks' measured delays (the flat script
measured them within 0.102 ns), to reserve room for the hold cells beside
the copies, and to legalize them locally.

Top on the batch's RTL and the placed partition (R12)
-----------------------------------------------------

The top was run on the batch's top RTL with the partition's placed views of
R11 (by hand, 3 threads, the stages of ``flow/psd_top``), to judge the merge
path, the tree groups and the trunks before the partition is routed. The
table below gives its stages.

=================  ==============================================================
Stage              Result
=================  ==============================================================
Floorplan          4,384.80 x 2,192.40 um, seven root gates
Trunk              worst ``clk_fit`` less ``clk_core`` pin arrival 0.064 ns
Tree               318 registers behind the new core gate, 1,849 behind the merge
                   gate, 59 on the free clock; functional setup +0.181 ns, hold
                   +0.044 ns (estimates)
Global route       no overflow; functional setup -0.054 ns on ``u_merge`` order
                   and pick registers (the R10 path through the FIFO level is
                   gone), hold +0.086 ns at fast (estimates)
Trunk route        20, then 4, then 0 violations
Detailed route     9,431 violations in the first pass (R10: 8,109), stopped in
                   the second for time
=================  ==============================================================

Three faults of the top flow showed on the way and were fixed. The placed
view carries the partition's unbuffered clock nets (4.9 pF on ``clk_fit``),
so the trunk to ``clk_fit`` arrived 5.4 ns late; placed views now take their
clock pin loads from the routed view. The new core gate sat under the buffer
of the free core registers, which put its registers 1.2 ns behind them and
missed its enable by 0.29 ns; it now takes the leaf net as a group of its
own. The four trunk violations of R11b were the ``clk_core`` stub ending on
the first Metal3 track, 0.275 um from the partition's Metal4 obstruction;
the stubs now end on the first track at trunk spacing, and the flow stops if
the two clock pins stand too close for that.

The track report on the trunks alone counts 104 segments off Metal4 and
Metal5, Metal3 jogs of 0.48 um inside the via stacks at the root gates, the
branch buffers and the partition stubs. The placed view's reset pin carries
setup arcs of 6.4 ns (0.17 ns in the routed view), so ``rst_core_n`` into
the partitions reads -2.54 ns on it; no figure of this run is a sign-off
figure.
