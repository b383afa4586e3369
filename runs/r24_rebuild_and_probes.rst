.. ===========================================================================
.. r24_rebuild_and_probes.rst
.. Both levels rebuilt from an empty build folder, three probes on the
.. partition's setup, and a second ECO pass at the top
.. ===========================================================================

Rebuild, setup probes and the top's closure (R24 to R31)
========================================================

This record continues ``r20_eco_both_levels.rst``. The build folder was
empty at the start, so both levels were built again by ``make`` from the
committed files. Figures come from the stage logs and from sign-off; the
commit named is that of the flow that ran.

Partition rebuilt (R24)
-----------------------

``make fit-views`` (flow of commit ``e868886``, 8 threads) rebuilt the
partition from synthesis, about 2 h 20 min from the empty folder to the
timing views, of which 55 min in the detailed route and 60 min in the ECO
stage. Every stage repeated the figures of R13 and, for the ECO, of R20b:

====================  ===========  ===========  =========  =========================
Stage                 WNS (ns)     TNS (ns)     Hold (ns)  Note
====================  ===========  ===========  =========  =========================
Synthesis             --           --           --         50,060 cells, as R13
Detailed placement    -1.098       -285.2       --         67%
Tree, legalized       -2.059       -277.6       +0.072
Global route          -1.472       -260.6       +0.080     0 overflow
Detailed route        -2.746       -912.1       -0.015     0 violations (passes
                                                           26,212, 10,314, 9,517,
                                                           ... 41, 0)
ECO stage             -2.204       -669.1       -0.028     81 new cells, 2,505 nets
                                                           routed, 0 violations,
                                                           1 antenna net
====================  ===========  ===========  =========  =========================

``signoff run signoff/psd_fit.toml --record`` on R24 (main checkout, 6
jobs, 37 minutes) gave the partition's first full sign-off since the ECO
stage, and ``runs/signoff.csv`` now holds its figures:

::

    SIGNOFF OPEN psd_fit (not signed off): 27 passed; open: antenna, slack; not applicable: frozen, rebuilt, levels, faults, record

=====================  ==================================================
Check                  R24
=====================  ==================================================
Setup, slow            -2.204 ns, 1,052 of 16,956 endpoints, 630.2 ns in
                       all (open), ``forward_slot[0]`` into lane 1's
                       ``partial_sum[20]``
Output ports           -0.437 ns, ``rec_horizon``, 35 of 167 (open)
Setup, typical         +0.005 ns, ``ts_frame[9]`` into ``time_changed``
Hold                   +0.0002 ns at the fast corner, ``scan_in[3]``
Clock slew, typical    103.4 ps, 0 of 8,150 pins over
Electrical             pass (SRAM address pin 0.489 ns against 0.595 ns,
                       SRAM read pin 57.6 fF against 64 fF)
Antenna                1 net, ``net44489``, Metal2 ratio 357.4 against
                       200 (open)
IR drop                0.053% (VDD), 0.050% (VSS)
Power, workload        10.04 mW at the typical corner
Coverage               98.6% of lines, 97.0% of branches
Mutants                26 of 30, 15 of 20
DRC, LVS, gate-level   pass (0 DRC, 24 of 24 gate-level runs)
Netlist against RTL    pass, 7 of 7
=====================  ==================================================

The scan shift script flushed the four chains (PASS), the track report
counts 0 and 0 (PASS), and the GDS check finds no TopMetal2 (PASS).

Top rebuilt on R24 (R25)
------------------------

``make top-views`` (flow of commit ``e868886``, 8 threads) built the top
from its synthesis on R24's views in 35 minutes, its ECO stage included.
Until now the top of record had been routed on older partition views and
only its ECO run on the newer ones (R18, R22, R23). Its ECO stage went
from setup -1.495 ns to -1.578 ns in its own view (which times the test
ports without their case), with 67 new cells and 122 nets routed, 0
violations and no antenna net. ``signoff run signoff/psd_top.toml
--record`` (6 jobs, 30 minutes) ended::

    SIGNOFF FAIL psd_top (not signed off): 26 passed; failed: slack, electrical; open: mutants, levels; not applicable: frozen, rebuilt, faults, record

=====================  ==================================================
Check                  R25
=====================  ==================================================
Setup, slow            -0.084 ns, 1 of 6,250 endpoints: ``u_merge``
                       ``read_pointer[1]`` of receive slot 2 into
                       ``order[14]``
Hold                   +0.031 ns at the fast corner
Electrical             ``fanout12177/X`` 339.6 fF at slow and 306.4 fF at
                       typical against 300 fF; SRAM pin
                       ``u_fifo/u_ram_high/u_macro/A_ADDR[4]`` 0.5968 ns
                       of slew against 0.5952 ns
Clock slew             101.7 ps
IR drop                0.17%
Mutants                24 of 30 (open), control passes
Levels                 open: the partition's verdict is OPEN
Other checks           DRC, LVS, gate-level simulation, antenna,
                       equivalence, netlist against RTL, routing and 17
                       more pass
=====================  ==================================================

Three causes show in the reports:

- The setup path starts with a hold delay cell, ``u_merge/hold12080``
  (``dlygate4sd3_1``, 0.737 ns), that the route stage's hold repair put
  on the launching register's output, shared by its setup path; the path
  then runs through an ``a21oi_1`` that drives 69.8 fF at 0.92 ns of slew.
  The ECO sized the gates on it to +0.093 ns in its view, but two of
  four sizes found no room and went back.
- ``fanout12177`` is a ``buf_1`` at ``u_bridge`` that drives the
  configuration bus 1.2 mm east to the partitions. The ECO's own route of
  the nets that it touched lengthened it: 340 fF in the stage's view
  after the route, none over the limit before. Sign-off also times the
  slow corner with the extraction's capacitance times 1.12, which the
  stage's margin of a tenth did not cover.
- The SRAM address pin's driver, ``place9116`` (``buf_1``, 150 um away),
  had no room to grow, and the resizer did not buffer the net
  (``RSZ-0075``).

Trials of the ECO on R25's route (R26a to R26c)
-----------------------------------------------

Each trial ran the ECO stage on R25's routed database, in a folder of its
own, and is judged by the stage's own view after its route.

+---------------------------------------+-------------------------------------------+
| Trial                                 | Electrical limits after the ECO's route   |
+=======================================+===========================================+
| R26a: a fifth of each limit in hand   | fanout buffers at 0.40 and 0.33 pF (new   |
| (one pass)                            | buffers of the repair, lengthened by the  |
|                                       | route), one buffer input at its 2.51 ns   |
|                                       | slew limit, the SRAM pin at its limit     |
+---------------------------------------+-------------------------------------------+
| R26b: a second pass on R26a; and on   | capacitance met; the SRAM pin at its      |
| R25's own ECO result, a tenth in hand | limit in both                             |
+---------------------------------------+-------------------------------------------+
| R26c: a fifth in hand, SRAM input     | met after the second pass; the first left |
| buffers, two passes                   | two fanout buffers at 0.38 and 0.33 pF    |
+---------------------------------------+-------------------------------------------+

The ECO stage now has an ``electrical_margin`` per level (a fifth at the
top, a tenth in the partition, whose electrical limits pass at sign-off
with it), a buffer beside each SRAM input pin whose slew comes within
that margin of the SRAMs' 0.5952 ns, and at the top a second pass on the
first pass's extracted result (``make top-eco`` runs both; commit
``21e1f82``). The partition's SRAM input pins reach 0.489 ns at most in
R24's routed database, under the 0.536 ns at which the partition would
buffer one, so the new step adds no cell there; the partition's ECO was
not run again under ``21e1f82``.

Top with two ECO passes (R26) and hold cells out of setup paths (R30)
---------------------------------------------------------------------

R26 is R25's routed database through the ECO stage of commit ``21e1f82``
(two passes, 8 threads), finished and given its views with the
Makefile's commands: the first pass buffered the two FIFO SRAM address
pins at 0.597 and 0.495 ns and routed 146 nets; the second routed 19 and
left every electrical limit met in its view. Its sign-off (8 jobs) ended::

    SIGNOFF FAIL psd_top (not signed off): 27 passed; failed: slack; open: mutants, levels; not applicable: frozen, rebuilt, faults, record

with the electrical limits met and the same path as R25 at -0.117 ns.
Its launching register's output runs through the route stage's hold
cell ``u_merge/hold12080`` (0.74 ns): ``flow/psd_top/route.tcl`` repairs
hold with ``-allow_setup_violations``, because the test ports' 4 mm
wires miss the core period in the functional constraints and would
otherwise block the repair. The ECO stage now takes such cells out
(commit ``3ef928d``): each resizer hold cell on a path that misses setup,
timed with the test ports held at 0, is removed before the edits, the
nets that it joined are routed anew, and the hold repair after the sizes
puts back what the endpoints need with setup kept. On R25's route it took
out ``hold12080``; the first pass kept 2 of 4 sizes and 1 of 1, added 12
hold buffers and routed 128 nets; the second pass routed 10 nets, with 0
violations and no antenna net, and the stage's view after it reads hold
+0.053 ns with every electrical limit met. The same stage run again in a
second folder at the same thread count repeated every figure. The
result, finished and given its views, is R30.

``signoff run signoff/psd_top.toml --record`` on R30 (8 jobs, 33
minutes) ended::

    SIGNOFF OPEN psd_top (not signed off): 28 passed; open: mutants, levels; not applicable: frozen, rebuilt, faults, record

=====================  ==================================================
Check                  R30
=====================  ==================================================
Setup, slow            +0.231 ns (``u_bridge`` command address into
                       ``bridge_rdata[26]``); ``order[14]`` now passes
Hold                   +0.034 ns at the fast corner, both modes
Electrical             every limit met
Clock slew, typical    101.5 ps
Antenna, routing, DRC  pass (0 DRC)
IR drop                0.173% (VSS), 0.115% (VDD)
Gate-level simulation  24 of 24
Power, workload        44.67 mW at the typical corner, SRAMs included
Mutants                24 of 30 (open), control 17 of 20
Levels                 open: the partition's verdict is OPEN (R24)
=====================  ==================================================

``runs/signoff.csv`` now holds R30's figures for the top.

Own scripts on R30: track report 0 and 0 (PASS), GDS check (PASS),
scan shift of 19 chains and 35,097 scan flops (PASS), flat timing in the
shift mode (PASS at every corner), and idle power 15.428 mW against
152.494 mW of workload in the standard cells, 10.1% (PASS).

Flat timing across both levels (``scripts/clock_flat.tcl``, functional
mode, R30 with R24):

===============================================  =========  =========  =========
Item                                             slow       typ        fast
===============================================  =========  =========  =========
Insertion (limit 5.10 ns)                        4.598      2.904      1.958
Skew (limit 0.70 ns)                             1.203      0.794      0.577
clk_fit to clk_core at the pins (limit 0.10 ns)  0.017 to   0.002 to   0.041 to
                                                 0.079      0.043      0.074
Hold WNS                                         +0.078     +0.047     +0.013
Setup WNS                                        -2.204     +1.660     +3.292
===============================================  =========  =========  =========

The top's own registers span 3.395 to 4.169 ns at slow and the
partitions' 3.439 to 4.598 ns; the latest are ``u_output/fields[53]``
and ``fields[57]``, behind the clock buffer that the partition's ECO puts
beside them for clock slew. The pin difference, missed on R23 with R18's
trunks (0.149 ns), is met at every corner.

Partition ECO with clock sinks fed from above (R31)
---------------------------------------------------

A trial of the partition's ECO stage on R24's route (3 threads) gave
each buffer that it puts beside far clock sinks the input of the
branch buffer that drove them, where that driver is a plain buffer, so
that those registers see one buffer stage as their neighbours do. All 6
of its clock sink buffers were so fed. Setup in the stage's view after
its route read -2.250 ns against R24's -2.204 ns and hold -0.019 ns
against -0.028 ns, with one antenna net as in R24. At slow, behind the
partition's pins, ``clk_fit``'s latest register came at 3.301 ns
(``fields[54]``) against 3.700 ns (``fields[53]``) in R24, and
``clk_core``'s at 3.507 ns against 3.478 ns. The change would take the
partition's latest flat arrival about 0.4 ns earlier, to near the
partitions' other registers; it is not yet part of the flow, since the
partition, its views and the top would all have to be run again.

Probes on the partition's setup
-------------------------------

The partition misses setup by 2.2 ns in the engine. Four probes looked for
a cause that the flow could remove; none gives a better routed result.

Mapping for speed (R27)
~~~~~~~~~~~~~~~~~~~~~~~

The synthesis maps with Yosys's area script (``ABC_AREA = 1``). The same
RTL mapped with the speed script gave 49,565 cells against 50,060 and
1,087,964 um2 of cell area against 1,016,343 um2. Both netlists were
timed at the slow corner with every cell at one point (no wire) after
``repair_design``: the worst ``clk_fit`` path has +1.20 ns with the area
mapping (the square-root step) and -0.35 ns with the speed mapping (lane
1's accumulator). The area mapping stays.

Port registers beside their pins (R28)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the last global placement, the 160 registers that drive an output
port alone (through its port buffer and, for ``rec_horizon``, an
inverter) and the ``time_changed`` register with the 95 gates of its
``ts_frame`` compare were moved beside their pins in the north gap.
Detailed placement then moved cells up to 233 um in that corner, which is
full, and the ``ts_frame`` path placed at -1.082 ns against R24's
-0.810 ns. The change was not kept.

Setup repair without buffers (R29)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In R24's placement the setup repair strings ``buf_1`` rebuffer cells;
on R28's placed database a second repair pass reached -0.715 ns in its
own view and -6.317 ns after legalization, one path arriving at 13.2 ns
through such a string, and stripping the strings afterwards leaves their
gates driving the long wires alone. The repair at placement, tree and
global route was run with ``-skip_buffering`` on R24's global placement
(6 threads):

====================  ======================  ======================
Stage                 R24                     R29
====================  ======================  ======================
Detailed placement    -1.098 ns, TNS -285.2   -1.437 ns, TNS -127.3
                      (703 endpoints)         (216 endpoints)
Tree, legalized       -2.059 ns, -277.6       -1.716 ns, -284.6
Global route          -1.472 ns, -260.6       -2.431 ns, -361.0
Detailed route        -2.746 ns, -912.1       -5.058 ns, -1,180.2
====================  ======================  ======================

Without buffering the long nets between the fences keep their weak
drivers after the route; the change was not kept.

What limits the engine
~~~~~~~~~~~~~~~~~~~~~~

Cell area in 60 um bins of R24's placement: the engine band, from the
window SRAMs' top to the factor SRAM, holds 70% to 93% in nearly every
bin across the die's width, while the band between the two window SRAMs
west of x = 600 um holds 3% to 8% and the ingest band 45% to 78%. The
worst placed paths are 40 to 46 gates deep, with ``buf_1`` fanout
strings built for the kit's fanout limit of 8 (four of them in series,
1.5 ns, on ``init0_index[2]`` into lane 0). Sizing that the ECO needs
finds no room in rows this full (R24: 305 of 1,028 sizes kept in its
first round), and each added cell is legalized away from its net. With
the frozen outline the remedy lies in the RTL: a pipeline stage in the
lane operand select and in the square-root step, which the freeze does
not allow.
