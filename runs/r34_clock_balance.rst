.. ===========================================================================
.. r34_clock_balance.rst
.. Clock balance on the extracted wires, runs R34 to R36
.. ===========================================================================

Clock balance on the extracted wires (R34 to R36)
=================================================

This record continues ``r32_release.rst``. Release 1.0 (R32) missed the
flat skew limit at the slow and typical corners (1.203 and 0.794 ns
against 0.7 ns), and its partition missed the port budget of its record
outputs by 0.437 ns. Commits ``f3a4491`` to ``582887d`` made both levels'
ECO stages balance their clock trees on the extracted wires. Runs R34 and
R35 built the first two forms of the change and showed what was wrong
with each; R36 built the third. R36 met the skew, but its top failed
sign-off on two open nets, so the flow was returned to release 1.0's
(see Decision).

Each run started from a copy of R32's build folder, so that make redid
only the stages whose inputs had changed: the partition's ECO stage and
what follows it, and every stage of the top, whose inputs include the
partition's views. The stages before them are those of R32, whose inputs
are unchanged and which R32 showed to repeat exactly at 8 threads. Every
stage ran at 8 threads.

Causes in R32
-------------

The record of R32 grouped the registers' arrivals by clock gate. Three
causes stood out, and a fourth came to light in the partition's tree
stage:

- The tree stage delays ``clk_fit`` by a chain of eight buffers at its
  pin until the median latencies of the two clocks meet. It measured them
  with the constraints' driving cell on the clock ports
  (``sg13g2_buf_4``), which takes about 0.37 ns to drive the heavy
  ``clk_core`` pin net and 0.05 ns to drive ``clk_fit``'s one buffer. The
  top's trunk drivers replace that cell, and behind the pins, as the
  timing views and the flat timing see them, the extracted medians lay
  0.30 ns apart (2.548 ns ``clk_core``, 2.852 ns ``clk_fit``), two stages
  of the chain.
- Fanout splits of the tree stage and sink buffers of the ECO stage stand
  behind a leaf buffer, one stage more than the rest of their tree. The
  latest 36 ``clk_core`` registers (2.77 to 2.94 ns behind the pin) and
  the latest eight ``clk_fit`` registers (3.02 to 3.47 ns) sat behind one
  or two of them, among them ``rec_horizon[4]`` (2.911 ns), whose output
  missed its budget, referred to a register at 2.567 ns.
- The top's tree stage centres each group of core registers (behind the
  merge gate, behind the core gate, and the free registers) on the
  partitions' middle with estimated wires. Routed, the group behind the
  core gate came 0.27 ns earlier than estimated.

Changes
-------

============  ==============================================================
Commit        Change
============  ==============================================================
``f3a4491``   Partition ECO: the ``clk_fit`` chain gives up the stages that
              bring the extracted medians closest, measured from the
              earliest load of each port net at nominal delay. Both
              levels: a split or sink buffer behind a leaf buffer is fed
              from the net ahead of that buffer, where the net has a load
              to spare. Top ECO: leaves that arrive before the partitions'
              earliest register, or their latest less 0.6 ns, get buffers
              ahead of their clock input.
``6d9439e``   The net ahead must be driven by a buffer, not a clock gate.
``1543bfc``   Top ECO: each group gives up cells of the chain ahead of its
              entry while its middle lies after the partitions' middle.
``582887d``   The clock edits come before the incremental global route, and
              a leaf buffer left without loads goes with its net.
============  ==============================================================

R34: commit ``f3a4491``
-----------------------

The partition's ECO stage (44 min with finish and views) removed two chain stages of 0.137 ns
(medians 2.675 and 2.888 ns from the port nets' earliest loads) and fed
23 split and sink buffers from the net ahead. Its registers then lay
within 0.470 ns of each other behind the pins (2.382 to 2.852 ns, medians
2.537 ns ``clk_core`` and 2.601 ns ``clk_fit``), against 1.058 ns in R32
(2.410 to 3.468 ns). The stage's hold repair needed 23 cells instead of
60, and its route ended with no violation and no antenna net.

Setup in the stage's own view went from -2.204 to -2.450 ns, on a
``u_cholesky`` path (``carried[3]`` into ``base_once[37]``). Ten of the
moved splits had gone onto the outputs of local clock gates
(``sg13g2_slgcp_1``), each of which then drove three ``buf_16`` inputs;
its slower edge held back the whole branch, and ``carried[3]`` launched
about 0.4 ns later than the trim and the move alone would give. The
move also left nine buffers in each partition whose every load had moved
up, driving nothing.

The top on R34's views (38 min) put its registers at 3.349 to 4.199 ns
in its ECO stage's view, against the partitions' 3.311 to 3.941 ns: the
free registers' group lay 0.53 ns and the merge group 0.18 ns past the
partitions' middle, so the leaf floor (3.341 ns) had nothing to do. The
flat timing script stopped before measuring::

    clock_flat: slow 104 drivers without parasitics
    clock_flat: FAIL 104 drivers have no parasitics from the SPEF files

The script allows 100 unannotated drivers for the SRAMs' unconnected
outputs (66 in R32); the 38 more were the nine idle buffers of each of
the four partitions and two of the top, left by the top's own move. The
script's guard was thus seen to fail on a bad database.

R35: commit ``6d9439e``
-----------------------

With the net ahead required to have a buffer as its driver, 13 buffers
moved up, and four leaf buffers were left driving nothing. The partition's ECO stage ended at -2.181 ns of setup in its
own view (R32: -2.204 ns) and +0.030 ns of hold, with 24 hold cells, no
route violation and no antenna net. The idle leaf buffers were still
there, so R35 was superseded before its top was built for the record; a
top built on it with the code of ``582887d`` is a trial and is given
under Trials below.

R36: commit ``582887d``
-----------------------

Partition
~~~~~~~~~

``make fit-views`` (54 min: ECO stage, finish and views) trimmed the chain
by two stages as in R34 and R35, put six buffers beside far clock sinks,
fed 13 split and sink buffers from the net ahead and removed the four leaf
buffers that this left without loads. The ECO stage's own view:

==========================  =====================  =====================
Step                        Setup, slow (TNS)      Hold
==========================  =====================  =====================
Before the edits            -2.746 ns (-912.1)     -0.015 ns
Edits in place              -2.199 ns (-451.0)     +0.060 ns
After the route             -2.178 ns (-656.7)     +0.056 ns
==========================  =====================  =====================

The hold repair added 26 cells, the stage 45 cells in all, and its route
of 2,406 nets ended with no violation and no antenna net. Behind the pins,
nominal at the slow corner, the partition's registers now lie within
0.461 ns of each other:

==============  ================================  ================================
Clock           R32                               R36
==============  ================================  ================================
``clk_core``    2.410 to 2.940 ns, median 2.548   2.413 to 2.833 ns, median 2.542
``clk_fit``     2.644 to 3.468 ns, median 2.852   2.381 to 2.842 ns, median 2.593
Both            1.058 ns                          0.461 ns
==============  ================================  ================================

Top
~~~

``make top-views`` on R36's views (49 min) placed the top again, gave it
its tree and routed it with no violation. Its first ECO pass measured,
nominal at the slow corner, the partitions' registers at 3.304 to
3.901 ns (from their views and the extracted pin arrivals) and centred the
groups on their middle, 3.603 ns:

========================  =========  ==========  ==============  ============
Group                     Registers  Middle      Cells removed   Middle after
========================  =========  ==========  ==============  ============
Behind the merge gate     1,849      3.796 ns    2               3.535 ns
Behind the core gate      318        3.742 ns    1               3.610 ns
Free registers            59         3.488 ns    0               3.488 ns
========================  =========  ==========  ==============  ============

The leaf floor (3.304 ns) then delayed three leaves by one buffer each,
which left the top's registers at 3.284 to 3.897 ns in the stage's
estimate. Four sink buffers moved up and one leaf buffer went. The two
passes ended with no route violation, at -1.454 ns of setup in the
stage's own view, which times the test ports unconstrained (R32's passes
ended at -1.492 ns), and +0.139 ns of hold.

Flat timing across both levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/clock_flat.tcl`` in the functional mode (9 min):

===============================================  =========  =========  =========  =========
Item                                             slow       typ        fast       R32, slow
===============================================  =========  =========  =========  =========
Insertion (limit 5.10 ns)                        3.937      2.535      1.795      4.598
Skew (limit 0.70 ns)                             0.619      0.499      0.481      1.203
Top's registers                                  3.318 to   2.036 to   1.315 to   3.395 to
                                                 3.889      2.422      1.606      4.169
Partitions' registers                            3.406 to   2.187 to   1.473 to   3.439 to
                                                 3.937      2.535      1.795      4.598
clk_fit to clk_core at the pins (limit 0.10 ns)  0.034 to   0.025 to   0.062 to   0.017 to
                                                 0.047      0.034      0.065      0.079
Setup                                            -2.178     +1.670     +3.240     -2.204
Hold                                             +0.233     +0.131     +0.051     +0.078
===============================================  =========  =========  =========  =========

Insertion delay and skew are met at every corner. The script still fails
at the slow corner on the partition's setup::

    clock_flat: slow skew       0.619 ns (limit 0.70) ok  earliest 3.318 ns at u_timebase/frame_count[0]$_DFF_PN0_/CLK
    clock_flat: FAIL 1 figures over their limits in mode func

Sign-off and own scripts
~~~~~~~~~~~~~~~~~~~~~~~~

The checks of ``make signoff`` ran as its recipe lists them, in parallel
lanes by hand, each with its output in ``build/signoff/logs``. The
partition's sign-off ran twice: the first ended SIGNOFF FAIL only because
the open-items file still held an antenna row under which nothing failed
(``remove the row``); with the row gone (commit ``e0f906e``) it ended::

    SIGNOFF OPEN psd_fit (not signed off): 28 passed; open: slack; not applicable: lock, frozen, rebuilt, levels, faults

========================  ================================  ================================
Check                     ``psd_fit`` R36                   ``psd_top`` R36
========================  ================================  ================================
Setup, slow               -2.178 ns, 993 of 16,956          -0.577 ns, 3 of 6,249 endpoints
                          endpoints, 636.5 ns in all        (``u_bridge`` command address
                          (R32: -2.204 ns, 1,052)           into ``bridge_rdata[30]``; R32
                                                            +0.231 ns)
Output ports, slow        -0.383 ns, ``rec_horizon``, 27    pass
                          of 167 (R32: -0.437 ns, 35)
Setup, typical            -0.111 ns, ``ts_frame[9]`` into   pass
                          ``time_changed`` (R32 +0.005 ns)
Hold                      +0.051 ns at the fast corner      pass
                          (R32 +0.0002 ns)
Clock slew, typical       97.0 ps (R32 103.4 ps)            pass
Antenna                   pass (R32: one net)               pass
Parasitics, routing, LVS  pass                              FAIL: two nets open,
                                                            ``u_merge/clock_sink_net_1`` and
                                                            ``_2`` (3 and 2 pieces)
IR drop, power            0.052%, 10.01 mW                  pass
Mutants, coverage         26 of 30, 15 of 20; 98.6% and     24 of 30 (open, as R32);
                          97.0%                             control passes with four
                                                            survivors; coverage passes
========================  ================================  ================================

Of the twelve checks of ``make signoff``, ten passed and two failed:
the top's sign-off and the clock script in the functional mode. The top's
sign-off (48 min) ended::

    SIGNOFF FAIL psd_top (not signed off): 23 passed; failed: routing, lvs, parasitics, slack, record; open: mutants, levels; not applicable: lock, frozen, rebuilt, faults

Its record check failed on the setup slack against ``runs/signoff.csv``
(-0.577 ns against +0.231 ns) and on the count of excepted endpoints (450
against 452); DRC passed. Idle power came to 15.352 mW against 152.344 mW of workload, 10.1%
(PASS). The clock script in the shift mode, the track reports and GDS
checks of both levels, the scan shift of both levels (4 chains; 19 chains
across both levels, 0 wrong bits) and the four-state reset check passed;
the clock script in the functional mode failed on the partition's setup
alone.

The two open nets are the outputs of the two sink buffers that the top's
first ECO pass put beside far ``u_merge`` registers. In ``582887d`` that
step runs before the incremental global route starts, and the nets that
it creates were never given a global route; the detailed router then
joined only some of their pins and reported no violation. The
partition's own new nets were routed, and its routing, parasitics and
LVS checks pass. The top's setup miss is in one gate's tree: the launch
register behind the local gate ``_0679_`` sees its clock 0.47 ns after
the capture register behind ``_0680_``, both under the core gate, after
a top placed and given its tree anew on R36's views.

Decision
--------

The ECO clock balance met the flat insertion delay and skew at every
corner and cleared the partition's antenna net, and the partition's
setup, output budget and hold all improved. But the flow of ``582887d``
leaves two clock nets open in the top and the top's setup at -0.577 ns,
where release 1.0 ends SIGNOFF OPEN with both met, and there was no time
left in the session for another top run with its sign-off. The flow was
therefore returned to release 1.0's (commit ``80e008a``), and
the README, the integration notes and the open items again state R32.
The change stands on the commits ``f3a4491`` to ``582887d`` for the next
run, which must route the new nets of the clock edits (or create them
after the incremental route starts, as before ``582887d``), check the
top's ``u_bridge`` gate trees, and keep the partition's typical-corner
input path.

Trials
------

Top on R35's views
~~~~~~~~~~~~~~~~~~

A top built with the code of ``582887d`` on R35's partition views (8
threads) ended its detailed route with 12 violations, all one short on
Metal4 at u_fit0's north edge between ``rec_stamp[7]`` and the net from
the second ``clk_fit`` delay buffer to the pin. The trunk stage places
that buffer 4.8 um east of the pin (x = 980.16 um); its output stack
stood on x = 982.08 um, the column of ``rec_stamp[7]``'s Metal4 pin, and
the trunk came down that column on Metal4 to 0.74 um above the pin before
turning west on Metal5, so that the pin's own net could not leave it.
R34's legal placement had moved the buffer to 977.28 um, and R36's route
has no such short, but the trunk stage does not keep the buffers off the
partitions' Metal4 pin columns; the item stays open.

A trial of the route stage with Metal4 obstructed over each pin gap
during the trunks' own route, but for the clock pins' columns, ended
that route with 177 violations, all on the trunks, whose stacks need
Metal4 beside those columns. It was not kept.

Stricter antenna deck on R36's top (withdrawn)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This probe is withdrawn. The antenna check is sign-off's, and a modified
copy of the kit's deck audits that check, so it is not run again and its
marks are not open items. The lines below record what was run.

The copy of the kit's antenna deck without its credit for a diode that
only a higher metal joins (as in R32's record) ran on R36's merged GDS
(4 threads, 48 min). It no longer marks R32's Metal2 net. It marks 26
shapes against R32's 28, and among them, unlike R32's run, gates in the
top's own cell near x = 1,798 um, y = 1,865 um. Since the flow was
returned to the release's, they were not traced further.

Jumpers in the partition's ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

R32's open antenna net (``net44489``) is a wire of the ECO stage's hold
repair. A trial of the stage on R32's route ran the router's antenna
repair with jumpers only after the incremental global route. It found 15
antenna violations on the global routes and inserted no jumper, so it
was not kept. R34, R35 and R36 ended their ECO routes with no antenna
net (their hold repair added 23 to 26 cells against R32's 60), and the
sign-off's antenna check finds none in R36's partition.
