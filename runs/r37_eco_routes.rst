.. ===========================================================================
.. r37_eco_routes.rst
.. Routes and timing of the ECO's new nets, run R37
.. ===========================================================================

Routes and timing of the ECO's new nets (R37)
=============================================

This record continues ``r34_clock_balance.rst``. Run R36 met the flat
skew with the ECO clock balance of commits ``f3a4491`` to ``582887d``, but
its top failed sign-off on two open clock nets and on setup, and the flow
was returned to release 1.0's. R37 brings the clock balance back with the
causes of both failures mended, and the top's ECO in one pass.

R37 started from a copy of R36's build folder. The flow of every stage
before the ECO stages is the same at both commits, so make redid only the
ECO stages and what follows them. The partition's ECO stage wrote a
database identical byte for byte to R36's (same checksum of
``eco.odb``), so its finish, views and sign-off rest on R36's files. The
top's ECO ran on R36's routed top and R36's partition views. Every stage
ran at 8 threads.

Causes in R36
-------------

**Open nets.** The clock edits of the ECO stage come before its
incremental global route, because that route cannot join two routed
nets. Two small scripts on R36's routed top showed how the incremental
route treats nets edited before its start:

- A net made before the start had no guide at the end, also when one of
  its loads was taken off and put back after the start.
- A net that lost a load before the start kept its old guides (27 before,
  27 after), also when a load was reconnected after the start.
- A net made before the start, then destroyed and made again with the
  same pins after the start, had nine guides at the end.

The two ``u_merge`` clock sink nets of R36 were of the first kind. The
detailed route left them open without a report, and sign-off's routing,
parasitics and LVS checks failed on them::

    fail opens: 2 of 19080 signal nets open: u_merge/clock_sink_net_112570 ...

**Setup.** The top's repair met the ``u_bridge`` read path
``command_address[12]`` to ``bridge_rdata[30]`` at -1.011 ns. It chose
seven sizes, of which four found no room in place and went back, and
sign-off found -0.577 ns. A fanout repair also put a ``sg13g2_buf_1`` on
the path, on a net of nine loads. The repair timed that buffer's new net
without any wire, since new nets have no extracted parasitics, and once
routed it drove 163 fF at 0.83 ns of slew.

Changes
-------

============  ==============================================================
Commit        Change
============  ==============================================================
``98b2dc5``   The clock balance of ``582887d`` again. After the incremental
              global route, each net with pins and no guide is destroyed
              and made again inside a second incremental route. In the top,
              a resized data cell that finds no room in place keeps its
              size and is moved by the detailed placement.
``83640ab``   Top ECO: parasitics are estimated from the placement before
              the extraction is read, so that a net that the repairs make
              or change is timed on its estimate.
``4e65e48``   Top ECO in one pass (see Trials).
============  ==============================================================

Trials
------

Each trial ran the top's ECO on R36's routed top. The repair's figures
are its worst endpoint at the start and at the end, the others those of
the ``u_bridge`` path, all in the stage's own timing at the slow corner.
The repair aims at a margin of 0.15 ns.

=========  =======================  ====================  ===========================
Code       First pass: repair       First pass: routed    Second pass
=========  =======================  ====================  ===========================
98b2dc5    -0.989 to -0.069 ns      -0.800 ns             -0.195 ns once routed
83640ab    -1.355 to +0.211 ns      +0.139 ns             stopped in its repair
                                                          (RSZ-0074)
98c86e8    as 83640ab               as 83640ab            stopped (RSZ-0074)
=========  =======================  ====================  ===========================

In the first trial the repair saw the path at -0.069 ns, with the new
buffer's net timed without wire, and the route showed -0.800 ns. With the
estimates the repair saw the path as it came out of the route and took it
to +0.139 ns. Both first passes ended with no route violation and no
guide-less net left (two made anew each time).

The second pass stopped in its first repair of the second round::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_timebase/_1167_/Y'
      and net 'u_timebase/_0557_' at grid (1897200, 1846800): found route to 1 pins, expected 3

It stopped the same way with the estimates made after the incremental
route's start, and with neither the estimates nor the moves. The net and
its cells were as R36's route had left them, with their guides, and the
cause was not traced further. The second pass had been added after run
R25, whose first pass left a fanout buffer at 339.6 fF against 300 fF
after its own route, a net that it had timed without wire. With the
estimates, the first pass's result had no electrical violation in the
stage's own view, and sign-off then met setup and hold on it (see Top),
so the ECO now runs once. Commit ``4e65e48``'s one pass wrote a database
identical to the first pass of ``83640ab`` (same checksum).

Results
-------

Partition
~~~~~~~~~

``signoff run signoff/psd_fit.toml --record``: SIGNOFF OPEN, 27 checks
passed, slack open, as R36:

==============================  ====================  ====================
Item                            R32 (release)         R37
==============================  ====================  ====================
Setup, slow                     -2.204 ns, 1,052      -2.178 ns, 993
Record outputs, slow            -0.437 ns             -0.383 ns
Setup, typical                  met                   -0.111 ns (1 path)
Hold, fast                      +0.0002 ns            +0.051 ns
Antenna                         1 net                 none
Clock pin slew                  103.4 ps              97.0 ps
Registers behind the pins       1.058 ns apart        0.461 ns apart
==============================  ====================  ====================

The typical corner's miss is ``ts_frame[9]`` into ``time_changed``, whose
clock had come 0.14 ns later through a sink buffer behind a leaf buffer
before the clock balance.

Top
~~~

``make top-views``'s recipes from the ECO stage on (the ECO stage 13 min)
balanced the top's tree as R36 did: two and one cells left the chains
ahead of the merge and core gates, three early leaves got a buffer, four
sink buffers were fed from the net ahead and one leaf buffer went. The
first repair round resized eight cells, four in place and four moved by
the placer (30.5 um at most), and the second one more, with three
buffers. The route took 129 nets, two of them made anew, and ended with
no violation.

``signoff run signoff/psd_top.toml --record``: SIGNOFF OPEN, 28 checks
passed, levels open.

=============================  ==============  ==============  ==============
Item                           R32 (release)   R36             R37
=============================  ==============  ==============  ==============
Verdict                        OPEN, 28        FAIL, 23        OPEN, 28
Setup, slow                    +0.231 ns       -0.577 ns       +0.130 ns
Hold, fast                     +0.034 ns       +0.138 ns       +0.136 ns
Open nets                      0               2               0
Mutants caught                 24 of 30        24 of 30        26 of 30
Clock pin slew                 101.5 ps        --              115.0 ps
IR drop                        0.173%          --              0.120%
=============================  ==============  ==============  ==============

The worst setup path, in sign-off as in the stage's own view, is
``u_merge``'s ``read_pointer[1]`` into ``order[8]``, and the ``u_bridge``
path of R36 now has +0.146 ns.

Flat timing across both levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/clock_flat.tcl`` in the functional mode:

===============================================  =========  =========  =========  =========
Item                                             slow       typ        fast       R32, slow
===============================================  =========  =========  =========  =========
Insertion (limit 5.10 ns)                        3.938      2.535      1.796      4.598
Skew (limit 0.70 ns)                             0.619      0.499      0.481      1.203
clk_fit to clk_core at the pins (limit 0.10 ns)  0.034 to   0.026 to   0.062 to   0.017 to
                                                 0.047      0.034      0.065      0.079
Setup                                            -2.178     +1.670     +3.234     -2.204
Hold                                             +0.233     +0.131     +0.051     +0.078
===============================================  =========  =========  =========  =========

The script fails at the slow corner on the partition's setup alone::

    clock_flat: timing func  slow setup WNS   -2.178 ns, hold WNS    0.233 ns NEGATIVE
    clock_flat: FAIL corners slow failed

Own scripts
~~~~~~~~~~~

The other scripts of ``make signoff`` pass: track reports and GDS checks
at both levels, scan shift (4 chains of the partition, 19 chains and
35,097 scan flops across both levels, no wrong bit), flat timing in the
shift mode, the four-state reset check and idle power (10.1%, 15.35 mW
against 152.35 mW).

Bench
~~~~~

The top's bench catches two more of the 30 drawn mutants, 26 in all, with
two checks at the ports in run ``idle``: an access to each idle partition
takes the same time in all four, and a record that meets the idle link
starts one ``clk_link`` cycle later than one that finds the link's branch
running. The first catches the queue gate of partition 2 stuck open,
whose template reads then take 425 ns instead of 475 ns. The second
catches the link gate's need inverted. The other four survivors change no
port in any of the twelve runs, which was seen with each applied to a
copy of the RTL.

Stricter antenna deck (withdrawn)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This probe is withdrawn. The antenna check is sign-off's, and a modified
copy of the kit's deck audits that check, so it is not run again and its
marks are not open items. The lines below record what was run.

The stricter copy of the kit's antenna deck (the one of
``r32_release.rst``, without the kit's credit for a diode that only a
higher metal joins) ran on R37's top GDS, partitions included, in 32 min.
It marks what it marked on R36's: in each partition two gates near
(386, 1712) to (387, 1726) um from Metal4 up, and in the top's own cell
two gates of ``u_timebase/offset[19]`` (a scan flop whose scan input is
on ``ts_frame[8]``) from Metal3 up, 26 marks in all. R32's Metal2 net
in the partition is no longer marked. The marks were not traced to their
nets' ratios.

Not checked
-----------

The partition's ECO stage of R37 stopped after writing its database, on
a script file that was edited while the stage was reading it. Its
database matched R36's, so its finish and views were not run again, and
the partition's sign-off ran on R36's, which rest on the same database.
No clean-checkout run of R37's commit was made. Its hand-off set was
made by the commands of ``make handoff``'s recipes on R37's build folder,
since make would have redone the partition's ECO stage, whose stamp
named the earlier script; its abstracts leave every reserved track open
(0 of 1,054 and 0 of 1,306 covered), and its track reports and GDS checks
pass. The top's second ECO pass stopped on RSZ-0074 for a cause
that was not found; the one-pass stage can meet the same stop on another
layout.
