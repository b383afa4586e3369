.. ===========================================================================
.. r20_eco_both_levels.rst
.. ECO stage at both levels on the routed databases
.. ===========================================================================

ECO stage at both levels (R20, R21, R22)
========================================

This record continues ``r17_batch_closure.rst``. The ECO stage is now one
sequence in ``flow/eco.tcl``, run by ``flow/psd_fit/eco.tcl`` on the routed
partition and by the new ``flow/psd_top/eco.tcl`` on the routed top, between
route and finish. Figures come from the stage logs and from sign-off; the
commit named is that of the flow that ran.

Changes to the stage
--------------------

Each change answers a figure of R13f or R18.

+---------------------------------------+----------------------------------------------------+
| Change                                | Reason                                             |
+=======================================+====================================================+
| A buffer beside each SRAM read pin    | The resizer leaves a macro's pins alone, so        |
| whose wire exceeds 58 fF              | ``A_DOUT[23]`` stayed at 67.46 fF through R13f.    |
+---------------------------------------+----------------------------------------------------+
| A buffer beside each register that    | R13f's ``credit_seen``: four copy registers on one |
| lies over 150 um from its clock       | ``buf_8``, 1.3 mm apart, 308.6 ps of slew at the   |
| driver, on leaf nets over 150 ps      | farthest. R18's five ``u_merge`` pins: one         |
|                                       | ``buf_16`` drove six registers up to 1 mm away.    |
+---------------------------------------+----------------------------------------------------+
| Clock cells take their room first     | A clock driver sized for slew was turned back as   |
| in the in-place sizing                | often as a data gate.                              |
+---------------------------------------+----------------------------------------------------+
| A size that finds no room is held at  | In R13f 727 of 1,031 sizes went back, and their    |
| its old size for a second round of    | paths kept their slack.                            |
| repair, which then buffers or sizes   |                                                    |
| neighbours                            |                                                    |
+---------------------------------------+----------------------------------------------------+
| Hold repaired after the sizes settle  | R13f's hold miss (-0.056 ns at ``scan_in[3]``)     |
|                                       | came from sizes turned back after hold repair.     |
+---------------------------------------+----------------------------------------------------+
| Cells that fail the placement check   | The routed top R18 held eleven cells inside their  |
| before the edits are legalized with   | neighbours' padding, which stopped the stage's     |
| the new ones                          | own placement check.                               |
+---------------------------------------+----------------------------------------------------+
| Setup margin by level, 0.15 ns at the | R21 left one ``u_bridge`` read path at +0.015 ns   |
| top                                   | in the stage's view and -0.062 ns at sign-off.     |
+---------------------------------------+----------------------------------------------------+

Top on R18 (R21, R21b)
----------------------

The top's ECO ran on R18's routed database with the views of the routed
partition R13 (4 threads, 17 minutes each).

=======================================  ==================  ==================
Item                                     R21 (``39b1cfa``)   R21b (``8c761d6``)
=======================================  ==================  ==================
Setup margin                             0.02 ns             0.15 ns
Cells failing the placement check        11 (padding)        11 (padding)
Clock sink buffers                       3 (``u_merge``)     3 (``u_merge``)
Sizes kept, round 1 / round 2            2 of 4 / 2 of 2     6 of 10 / 3 of 3
Slew buffers, round 2                    2                   2
Hold buffers (margin 0.05 ns)            62                  62
New cells, nets routed                   115, 179            115, 190
Detailed route                           0 violations,       0 violations,
                                         0 antenna nets      0 antenna nets
Sign-off setup, slow                     -0.062 ns, 1 ep.    +0.233 ns
Sign-off hold                            passes              +0.029 ns
Sign-off clock slew, electrical          pass                pass
=======================================  ==================  ==================

The sign-off figures are from ``signoff run signoff/psd_top.toml --only
slack,clocks,electrical``, which then fails each of the three only on a
``signoff/pending`` row that no longer matches a miss. On R21 the own
scripts give: track report 0 and 0 (PASS), GDS check (PASS), scan shift of
19 chains and 35,097 flops (PASS), idle power 15.349 mW against 152.595 mW,
10.1% (PASS), and flat timing across both levels with hold +0.068,
+0.064 and +0.028 ns at slow, typical and fast, but skew 1.010, 0.712
and 0.547 ns as in R18, since the ECO leaves the trees.

Partition on R13 (R20)
----------------------

The partition's ECO ran on R13's routed database (flow of commit
``39b1cfa``, 8 threads, 93 minutes, 60 of them in detailed route).

=======================================  ==================================
Item                                     R20
=======================================  ==================================
SRAM read pin buffers                    7 (59 to 67.5 fF)
Clock sink buffers                       6, and 1 split buffer
Setup in the stage's view, before        -2.746 ns
Sizes kept, round 1                      308 of 1,030 (-0.856 ns with all)
Sizes kept, round 2                      220 of 656 (-2.160 ns after)
Hold buffers, delay cells at capture     60, 2 (one endpoint left)
New cells, nets routed                   81, 2,513
Detailed route                           13,975, 2,588, 2,115, 523, 288,
                                         134, 80, 50, 3, 3, 3, 0
Antenna rounds                           4 nets, then 1, 1 and 1 left
Setup, hold in the stage's view, after   -2.225 ns (TNS -679.1 ns),
                                         -0.080 ns
=======================================  ==================================

``signoff run signoff/psd_fit.toml`` on R20 (second checkout, 5 jobs) gave,
against R13 and R13f:

=====================  ===================  ===================  ===================
Check                  R13                  R13f                 R20
=====================  ===================  ===================  ===================
Setup, slow            -2.746 ns, 1,243     -2.611 ns, 1,162     -2.225 ns, 1,041
                       endpoints            endpoints            endpoints
Output ports           -0.632 ns, 41 of     -0.595 ns, 32 of     -0.437 ns, 35 of
                       167                  167                  167
Hold, fast             +0.009 ns            -0.056 ns            -0.053 ns
                                                                 (``scan_in[3]``)
Clock pin slew, typ    256 ps at 3 pins     308.6 ps at 5 pins   passes
SRAM pin capacitance   67.46 fF             67.46 fF             passes
Antenna                passes               passes               1 net, ratio 357
                                                                 against 200
=====================  ===================  ===================  ===================

The hold miss is the same endpoint as R13f's. The first flop of chain 3
is a ``clk_fit`` flop, so ``scan_in[3]`` (timed against ``clk_core``) meets
it with the 0.35 ns between the clocks, behind two crossing hold cells.
The scan input's functional budget (70% of the period, as for every port)
makes the same path miss setup, and the setup repair turned the second
hold cell into a ``buf_2``. Delay cells now keep their size through setup
repair (commit ``2f4eded``). The antenna net runs 130 um on Metal2 from
a hold buffer that the ECO added to a crossing hold cell; its three
diodes were legalized 65 to 80 um from the gate, in rows that were full
beside it.

Top on R20's views (R22)
------------------------

The top's ECO ran again on R18's routed database, now with the timing
views of R20 (flow of commit ``2f4eded``, 4 threads, 25 minutes). It
buffered the same three ``u_merge`` registers, kept 5 of 9 sizes in the
first round and 3 of 3 in the second, added 112 hold buffers (the views of
R20 put more partition outputs within the 0.05 ns margin), and routed the
276 nets of its 165 new cells with 1,920, 237, 204 and 0 violations, then
385, 39, 26 and 0 in an antenna round, and no antenna net left. The timing
checks of sign-off (``--only slack,clocks,electrical``) gave setup
+0.092 ns and hold +0.023 ns, with clock slew and the electrical limits
met.

Flat timing across both levels (``scripts/clock_flat.tcl``, functional
mode, R22 with R20) is set against R18 below.

====================================  ======================  ======================
Item                                  R18 with R13            R22 with R20
====================================  ======================  ======================
Insertion, slow (limit 5.10)          4.402 ns                4.674 ns
Skew, slow / typ / fast (limit 0.70)  1.010 / 0.712 /         1.282 / 0.860 /
                                      0.547 ns                0.629 ns
Pin difference, slow (limit 0.10)     0.091, 0.060, 0.144,    0.096, 0.064, 0.149,
                                      0.137 ns                0.142 ns
Hold WNS, slow / typ / fast           +0.023 / +0.030 /       +0.051 / +0.051 /
                                      +0.005 ns               +0.016 ns
====================================  ======================  ======================

The skew grew by the two registers that the partition's ECO buffered in
``u_output``: ``fields[53]`` and ``fields[57]`` now arrive 3.643 ns behind
the partition's pin at slow (3.357 ns before), the rest of ``clk_fit``
by 3.153 ns at most. Their new buffer adds a stage to their branch; a
buffer taking its input one level up the tree, where the branch is not
gated, would keep their arrival. Without them the skew would be that of
the top's own registers, 3.392 to 4.401 ns at slow (1.01 ns), which neither
ECO changes.

Partition with delay cells held (R20b)
--------------------------------------

R20's stage ran again on R13's routed database with delay cells held at
their size through setup repair (flow of commit ``2f4eded``, 7 threads,
about 95 minutes). Its edits nearly repeat R20's: 7 SRAM read pin
buffers, 6 clock sink buffers, 305 of 1,028 sizes kept in the first
round and 219 of 657 in the second, 60 hold buffers and 2 delay cells at
capture, 81 new cells and 2,505 nets routed. The detailed route went
13,966, 2,585, 2,111, 532, 332, 140, 93, 48, 47, 47, 17, 10, 10 and 0
violations; the antenna rounds found 4 nets, then 1, 1 and 1. The stage's
own view after the route reads setup -2.204 ns and hold -0.028 ns.

The ``scan_in[3]`` path keeps its two delay cells, but the hold repair
cannot lengthen it: the endpoint's setup slack in the functional mode is
smaller than the one delay cell that the capture-side repair inserts
(0.45 ns at slow), so it stays at the slack that routing gives it. The
antenna net is R20's again: a hold buffer that the ECO adds drives the
crossing hold cell ``crossing_hold5786`` 130 um away on Metal2, and each
diode that the antenna rounds add is legalized 65 to 80 um from the gate,
where the rows beside it are full.

Sign-off of R20b and R23
------------------------

R20b went into the build folder as the partition of record, and the top's
ECO database of R22 was finished again with R20b's layout and views as
R23 (flow of commit ``2f4eded``). Both sign-offs were started with
``--record``, the partition's from the main checkout (8 jobs) and the
top's from a second checkout (4 jobs), while the own scripts ran on R23
and a second sign-off of R22 was still in its DRC. The machine ran out of
memory: the kernel stopped five KLayout DRC processes and a Verilator
build, and the partition's sign-off ended after 22 of its checks without
a verdict or a record. The sign-off of R22 and the idle power run on R23
were then stopped to give the top's sign-off the memory.

The partition's 22 checks on R20b all pass but two, which are open:

=====================  ==================================================
Check                  R20b
=====================  ==================================================
Setup, slow            -2.204 ns, 1,052 of 16,956 endpoints (open)
Output ports           -0.437 ns, ``rec_horizon``, 35 of 167 (open)
Hold                   +0.0002 ns at the fast corner (worst of the
                       sign-off's hold reports), every mode
Clock and electrical   pass
Antenna                1 net, ratio 357 against 200 (open)
Other checks           design, size, structure, placement, crossings,
                       bench, equivalence, grid, parasitics, corners,
                       coverage, exceptions, constraints, SDC, routing,
                       macros, power and LVS pass
Not run                DRC, IR drop, gate-level simulation, netlist
                       against RTL, mutants (all pass on R20)
=====================  ==================================================

``runs/signoff.csv`` therefore keeps the partition's rows of R13.

The top's sign-off on R23 (second checkout, 4 jobs) passed 23 checks and
was stopped after 66 minutes in its DRC, with LVS, gate-level simulation
and mutants still waiting, so that the machine's memory served the CI run:

=====================  ==================================================
Check                  R23
=====================  ==================================================
Setup                  +0.092 ns at slow (functional), +3.910 ns in shift
Hold                   +0.023 ns at fast, both modes
Clock and electrical   pass (86.5 ps at the typical corner on R22)
IR drop                0.21% (VSS, 2.48 mV), 0.19% (VDD)
Other checks           size, design, structure, placement, antenna,
                       equivalence, crossings, parasitics, corners,
                       routing, grid, netlist against RTL, bench, clocks,
                       constraints, exceptions, SDC, coverage, power and
                       macros pass
=====================  ==================================================

Its levels check reads the partition's sign-off report, which the stopped
run did not write, so the top cannot pass it. The own scripts on R23 give:
track report 0 and 0 with 28 trunk nets (PASS), GDS check (PASS), scan
shift of 19 chains and 35,097 flops (PASS), and flat timing with insertion
4.673, 2.949 and 1.990 ns, hold +0.050, +0.047 and +0.013 ns, skew 1.281,
0.847 and 0.614 ns and a pin difference of 0.149 ns at ``u_fit2`` at slow
(FAIL on skew and pin difference). The idle power run on R23 was stopped
for memory; R21 gave 10.1%.
