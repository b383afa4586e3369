.. ===========================================================================
.. r32_release.rst
.. Release 1.0 run from a clean checkout, and three probes
.. ===========================================================================

Release 1.0 run from a clean checkout (R32)
===========================================

This record continues ``r24_rebuild_and_probes.rst``. Run R32 is the run
of release 1.0. A fresh clone of commit ``10c1e6e``, with an empty build
folder, ran ``make -k signoff handoff NUM_CORES=8``: both levels to GDS
with their ECO stages, both sign-offs and every own script through
``make signoff``, then the hand-off views through ``make handoff``. The
``-k`` lets the hand-off follow the sign-off's failing exit. Figures come
from the stage logs, the sign-off reports and the scripts' output.

Build
-----

The stages ran at 8 threads, one after the other, as the table shows.

=====================================  ==========  ==================================
Step                                   Time        Result
=====================================  ==========  ==================================
``psd_fit`` synthesis to tree          12 min      50,060 cells in synthesis
``psd_fit`` global and detailed route  62 min      setup -2.746 ns, hold -0.015 ns,
                                                   0 violations
``psd_fit`` ECO stage                  71 min      81 new cells, 2,505 nets routed,
                                                   0 violations, 1 antenna net; setup
                                                   -2.204 ns in its view
``psd_fit`` finish and views           5 min       views at three corners
``psd_top`` synthesis to views         37 min      two ECO passes
``psd_fit`` sign-off                   33 min      SIGNOFF OPEN, 27 passed
``psd_top`` sign-off                   35 min      SIGNOFF OPEN, 28 passed
Own scripts                            49 min      11 passed, 1 failed
Hand-off                               9 min       38 files, every check PASS
In all                                 5 h 14 min
=====================================  ==========  ==================================

The partition repeats R24 byte for byte: its netlist and its three
timing views are identical to R24's files. The top repeats R30: its
netlist is identical, its parasitics differ only in their date line, and
its timing views only in the order of two arcs. The layout picture
``r32_psd_top_route.png``, drawn by ``flow/picture_gds.py`` from R32's
GDS, is identical to R30's.

Sign-off
--------

``make signoff`` ran ``signoff run signoff/psd_fit.toml`` and
``signoff run signoff/psd_top.toml`` without ``--record``. Both ended
SIGNOFF OPEN, so ``--release`` was not run. The lock check is not
applicable in a clone that stands outside the project's workplace, where
no locked copy lies beside it; CI runs it on every landing.

::

    SIGNOFF OPEN psd_fit (not signed off): 27 passed; open: antenna, slack; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF OPEN psd_top (not signed off): 28 passed; open: mutants, levels; not applicable: lock, frozen, rebuilt, faults

The table below gives the main figures, equal to R24's and R30's.

=====================  ===========================  ===========================
Check                  ``psd_fit``                  ``psd_top``
=====================  ===========================  ===========================
Setup, slow            -2.204 ns, 1,052 of 16,956   +0.231 ns (``u_bridge``
                       endpoints, 630.2 ns in all   command address into
                       (open)                       ``bridge_rdata[26]``)
Output ports, slow     -0.437 ns, ``rec_horizon``,  +1.622 ns
                       35 of 167 (open)
Setup, typical         +0.005 ns                    pass
Hold                   +0.0002 ns at the fast       +0.034 ns
                       corner, ``scan_in[3]``
Clock slew, typical    103.4 ps                     101.5 ps
Electrical             pass                         pass
Antenna                1 net, ``net44489``, Metal2  pass
                       357.4 against 200 (open)
IR drop                0.053%                       0.173%
Power, workload        10.04 mW                     44.67 mW
Coverage               98.6% of lines, 97.0% of     98.8%, 97.5%
                       branches
Mutants                26 of 30, 15 of 20           24 of 30 (open), 16 of 20
DRC, LVS, gate-level   pass                         pass
Netlist against RTL    pass                         pass
Record                 pass                         pass
Levels                 --                           open: the partition is
                                                    OPEN
=====================  ===========================  ===========================

The top's control mutants came to 16 of 20 against 17 on R30: R30's run
proved mutant 110 (``updating`` stuck at 1 in ``u_active_set``)
equivalent and R32's did not, so it counts as a survivor. The bar of 70%
is met either way. The record check found every main figure within 2%
of ``runs/signoff.csv``, so the file was not written again.

Own scripts
-----------

``make signoff`` ended with its summary, and make's exit was 1 because
one check failed::

    signoff summary:
      psd_fit          pass  SIGNOFF OPEN psd_fit (not signed off): 27 passed; open: antenna, slack; ...
      psd_top          pass  SIGNOFF OPEN psd_top (not signed off): 28 passed; open: mutants, levels; ...
      tracks_fit       pass  track_report: PASS
      tracks_top       pass  track_report: PASS
      scan_fit         pass  scan_shift: PASS, 4 chains of psd_fit
      scan_top         pass  scan_shift: PASS, 19 chains of psd_top
      clock_func       FAIL  clock_flat: FAIL corners slow, typ failed
      clock_shift      pass  clock_flat: PASS at every corner
      gds_fit          pass  gds_check: PASS
      gds_top          pass  gds_check: PASS
      reset_xcheck     pass  reset_xcheck: PASS
      idle_power       pass  idle_power: PASS
    signoff: 11 passed, 1 failed

The scan shift flushed 4 chains of 8,150 flops in the partition and 19
chains of 35,097 scan flops across both levels with 0 wrong bits. Idle
power came to 15.428 mW against 152.494 mW of workload in the standard
cells, 10.1% against 15%. The flat timing in the functional mode fails
as on R30:

===============================================  =========  =========  =========
Item                                             slow       typ        fast
===============================================  =========  =========  =========
Insertion (limit 5.10 ns)                        4.598      2.904      1.958
Skew (limit 0.70 ns)                             1.203      0.794      0.577
clk_fit to clk_core at the pins (limit 0.10 ns)  0.017 to   0.002 to   0.041 to
                                                 0.079      0.043      0.074
===============================================  =========  =========  =========

Setup at slow fails there too, on the partition's -2.204 ns path.

Hand-off
--------

``make handoff`` wrote 38 files (512 MB) into ``build/handoff``: for each
level the GDS (the top's with the partitions merged in), both netlists,
SPEF and Liberty at three corners, the SDC of each mode with the common
file, the abstract with every reserved Metal5 track open (0 of 1,054
and 0 of 1,306 covered), its track report and its GDS check, and the
rule script's outputs. Each of its six checks passed. The listing, with
the sizes and the summary lines, is ``runs/handoff_listing.txt``.

Probes
------

Stricter antenna deck on the top's GDS (withdrawn)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This probe is withdrawn. The antenna check is sign-off's, and a modified
copy of the kit's deck audits that check, so it is not run again and its
marks are not open items. The lines below record what was run.

Sign-off reads the top with the partitions as abstracts, which carry no
antenna figures, and the kit's antenna deck counts a gate as protected
when any diode shares its net, even one that only a higher metal joins.
A copy of the kit's deck without that credit, made at run time outside
the repository, was run on the merged GDS of R32 (4 threads, 26 min).
It marks six gates, all inside ``psd_fit`` and so in each of the four
copies:

=======================================  ==========================  =====================
Net                                      Ratio against 200           Note
=======================================  ==========================  =====================
``net44489`` into ``crossing_hold5786``  Metal2 357.4                open at sign-off
Factor SRAM input, two gates             cumulative 210.2 to Metal4  the kit's deck passes
Factor SRAM input, two gates             cumulative 202.4 to Metal4  the kit's deck passes
=======================================  ==========================  =====================

Nothing is marked in the top's own cell, so the diodes that the top's
route stage puts beside the partitions' pins cover every net that
crosses a partition's edge. The same run on R30's GDS marked the same six
gates. The two SRAM input nets stay listed with the partition's antenna
item.

Clock arrivals behind each gate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flat skew misses its limit at slow (1.203 ns). The registers'
nominal arrivals at slow were grouped by the clock gates above them, on
R24 behind the partition's pins and on R30 flat from the top's port:

=======================================  =====  ==============
Registers                                Count  Arrival (ns)
=======================================  =====  ==============
Partition, ``clk_core``, no gate         8      2.410 to 2.901
Partition, ``clk_core``, queue gate      1,589  2.444 to 2.940
Partition, ``clk_core``, ingest gate     1,252  2.483 to 2.586
Partition, ``clk_core``, frame gate      192    2.534 to 2.559
Partition, ``clk_fit``, no local gate    1,424  2.706 to 2.954
Partition, ``clk_fit``, local gates      3,685  2.644 to 3.468
Partition, ``u_output`` gate ``_2554_``  8      3.024 to 3.468
Top, core gate alone                     43     3.395 to 3.406
Top, core gate and a local gate          275    3.738 to 3.926
Top, merge gate alone                    184    3.701 to 3.796
Top, merge gate and a local gate         1,665  3.851 to 4.169
Top, free registers                      59     3.737 to 3.807
=======================================  =====  ==============

Three causes add up. Inside the partition, the eight registers behind
``u_output``'s gate ``_2554_`` lie far from it, and four of them pass a
split buffer of the tree stage (3.228 ns) and two also a clock sink
buffer of the ECO stage (3.455 and 3.468 ns), where every other
``clk_fit`` register arrives by 3.003 ns. The medians of ``clk_core`` and ``clk_fit`` were
made equal on placement estimates by a chain of eight buffers at the
``clk_fit`` pin, but lie 0.3 ns apart once routed. In the top, the
registers straight behind a root gate arrive up to 0.35 ns before those
behind a local gate under the same root gate, since the tree builder
balances each gated net on its own. With the partition's registers over
0.59 ns at best and the top's own over 0.77 ns, the limit of 0.7 ns
needs both trees balanced on routed parasitics, not only the outliers.

Top leaf balance (R33)
~~~~~~~~~~~~~~~~~~~~~~

A trial of the top's tree stage on R30's trunk database delayed every
leaf whose latest register lay more than 0.30 ns under the top's latest
register by ``buf_2`` cells at its driver's clock input (101 cells on 41
leaves). The stage's estimate of the top's registers at slow went from
3.674 to 4.242 ns to 3.937 to 4.242 ns, with setup after the stage's
repair at -1.835 ns against -1.806 ns. The partitions' registers still
span 3.448 to 4.472 ns in that estimate, so the flat skew would not
change without the partition's balance; the trial was not routed and is
not part of the flow. Its window must also be centred on the partitions'
middle, not hung under the top's latest register.

Not run
-------

``signoff run --release`` needs both levels to pass and was not run.
The partition's setup, record outputs and antenna net, the flat skew,
the top's mutants and the top's levels check stay open in
``signoff/pending``.
