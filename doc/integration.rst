.. ===========================================================================
.. integration.rst
.. Placement, supply, clocks, timing and hand-off for the chip
.. ===========================================================================

==============================
PSD back end: integration
==============================

1 Design
========

The PSD back end is the digital back end of a 64-channel crystal calorimeter
readout chip on IHP SG13G2 at 133 MHz. It is delivered to the chip as one
hardened macro, ``psd_top``. The macro holds four placed copies of the
hardened partition ``psd_fit`` (``u_fit0`` to ``u_fit3``, 16 channels each),
the time base, the time-ordered merge, the readout FIFO, the link and the APB3
register block. The chip places it between the converter array to its south
and the serializer and pads to its north. The ports, registers, records and
resets seen from outside are given in the interface, and the design in the
specification. This document gives what the chip needs to place, supply,
clock, time and check the block.

The RTL was frozen again with the batch of changes for partition closure
(the design review, section 6), on the RTL of commit ``ebe498c``: an engine
pipeline, a fit schedule that forms the gradient during the solve, registers
beside the partition's north pins, and a new outline computed from that
netlist. The frozen RTL has been taken through global routing at both levels
(runs R43c and R45c). Its partition was then routed, repaired by its ECO
stage and timed by sign-off (run R46), which it fails on setup by
0.526 ns and on hold by 0.003 ns; its top is not yet routed in detail, and
neither level is signed off or handed off.
Release 1.0 is the RTL, constraints and flow of commit ``10c1e6e``, built
from a clean checkout by run R32. Runs R32 to R37 are of the RTL before the
closure batch, in the earlier outline (4,384.80 x 2,192.40 um): R37's
partition was routed and repaired by an ECO stage and left setup and the
record outputs open, and its top met setup, hold, clock slew and every
electrical limit. The block is not signed off. Every figure measured on a
layout is given once, in section 11, with the run that gave it and the RTL
that it measures.

2 Outline and placement
=======================

``psd_top`` is a 2:1 rectangle whose outline was fixed at RTL freeze (the
specification, section 8.4). The chip places it R0, with the converters
abutting its south edge. The table below gives the outline and the parts
inside it, in um from the block's origin at its south-west corner.

=============================  ==============================================
Item                           Value
=============================  ==============================================
Outline                        4,989.60 x 2,494.80 um
Partitions                     Four of 1,188 x 2,177.28 um, all R0, in a row
                               with ``u_fit0`` at the west
Partition origins              x = 64.80 + 1,224p um, y = 20.16 um for
                               ``u_fitp``
Channels between partitions    36 um, free of cells
East and west margins          64.80 um
South band                     20.16 um, the ADC port buffers
North strip                    297.36 um, the two readout SRAMs, the merge,
                               FIFO and link logic in its middle, and the APB
                               block at the west end
Readout SRAMs                  At the north edge, R0, west edges at
                               x = 78.24 um (low word) and 3,768.48 um (high
                               word), y = 2,351.16 um, clear of every
                               partition's north pins
Trunk root                     Midway between the outermost partition clock
                               pins, 401.04 um east of the die centre, in the
                               strip's middle
=============================  ==============================================

The outline is that of the closure batch's freeze. Runs R32 to R37 used the
first freeze's outline of 4,384.80 x 2,192.40 um with partitions of
1,044 x 1,769.04 um.

The block's routing tracks start at its origin, 0.48 um apart in x on Metal2
and Metal4 and 0.42 um apart in y on Metal1, Metal3 and Metal5, as in the
kit's LEF. The chip places the origin on a multiple of 0.48 um in x and of
0.42 um in y from its own track origin, so that the pins and the reserved
Metal5 tracks of section 5 lie on the chip's tracks.

3 Pins
======

The signal pins are on the south, north and west edges, grouped by interface
as in the table below. The east edge has no pins. The exact pin shapes are
those of the abstract.

=============  ============================  =====  ==========  ==========================================
Interface      Ports                         Edge   Layer       Position
=============  ============================  =====  ==========  ==========================================
ADC frames     ``adc0_data`` to              south  Metal2      In line with the partition pin that each
               ``adc3_data``,                                   feeds. Partition p's 193 pins are spread
               ``adc0_valid`` to                                over its width in bit order, channel 0 at
               ``adc3_valid``                                   the west and the strobe in the middle
Core clock     ``clk_core``                  north  Metal4      On the trunk root, between the two
                                                                readout SRAMs
Readout link   ``link_*``, ``clk_link``,     north  Metal2 or   In the 60 um gap between the readout
               ``rst_link_n``                       Metal4      SRAMs, centred on the trunk root
Core reset     ``rst_core_n``                north  Metal2 or   In the same gap
                                                    Metal4
APB            ``apb_*``, ``clk_apb``,       west   Metal3      Beside the north strip, from 20 um above
               ``rst_apb_n``                                    the partitions to the north-west corner
Scan           ``scan_en``, ``scan_mode``,   west   Metal3      Beside the north strip, with the APB pins
               ``scan_in``, ``scan_out``
Supply         ``VDD``, ``VSS``              --     TopMetal1   Straps over the full height (section 4)
=============  ============================  =====  ==========  ==========================================

Each ADC pin lies under the converter channel that drives it, so the frame
bus runs straight north into its partition and crosses no other.

4 Supply
========

4.1 TopMetal1 straps
--------------------

The supply nets are ``VDD`` and ``VSS``. The block's supply pins are its
TopMetal1 straps, which run north-south over the full height of the outline.
The partitions stand a whole number of strap periods apart, so the top's
straps lie exactly over the partitions' own and every strap is a pin of the
top. The table below gives the straps.

=======================  =====================================================
Item                     Value
=======================  =====================================================
Layer and direction      TopMetal1, north-south, over the full height
Width                    2.20 um
VDD to VSS               36.00 um, the nets alternating
Period of each net       72.00 um
Phase                    First VDD strap centred 18.24 um east of each
                         partition's west edge
=======================  =====================================================

Inside the block, Metal4 straps under each TopMetal1 strap take the Metal1
rails up to Metal5 straps of 0.90 um, which lie in the free bands between the
reserved Metal5 tracks (the specification, section 9).

4.2 TopMetal2
-------------

TopMetal2 is left to the chip, and the GDS of neither level holds TopMetal2
(section 11, M24 and M25). The chip draws its TopMetal2 supply lines
east-west across the block and connects each of them to every TopMetal1 strap
of its net with TopVia2.

The chip's TopMetal2 follows the kit's rule TM2.bR. Where a TopMetal2 line is
wider than 5 um and runs beside another TopMetal2 line for more than 50 um,
the two are kept at least 5 um apart. The rule holds for power straps and
rings as for any other line. The block has no TopMetal2, so its own DRC does
not see the rule, and only the chip's DRC can check it.

4.3 Static IR drop
------------------

The specification allows a static drop of 3% of the supply on each rail and
divides the whole of it between the block's two levels, because their drops
add. The table below gives the shares of each rail.

=========================================  ==========
Part                                       Share
=========================================  ==========
Inside a partition                         2.0%
Top, outside the partitions                1.0%
Chip's own grid, up to the TopMetal1 pins  none
=========================================  ==========

No part of the 3% is left for the chip's grid. The block's drop is counted
from its TopMetal1 supply pins, so any drop in the chip's TopMetal2 and in the
chip's grid beyond it comes on top of the block's 3% at the block's cells. The
drops measured so far are M22 and M23 of section 11.

5 Reserved Metal5 tracks
========================

Every fourth Metal5 track of the block is reserved for the chip's converter
reference and bias lines. Metal5 runs east-west at a pitch of 0.42 um, so the
reserved tracks are 1.68 um apart, at y = 1.68n um from the block's origin.
Both levels lie on one grid. Each partition's origin is a multiple of 0.48 um
in x and of 1.68 um in y in the top, so every reserved track runs unbroken
across the whole width of the block, over partitions and channels alike.

Inside the block each reserved track is covered by a routing obstruction
across the whole width, 0.20 um tall, the minimum Metal5 width. Every block
shape on Metal5 keeps at least the kit's spacing from that obstruction,
supply straps and SRAM shapes included, and the track report checks this on
each routed level (section 10.2, and M26 and M27 of section 11). The hand-off
abstract leaves every reserved track open to the chip.

The chip routes each reference or bias line east-west along a reserved track,
centred on it and at the minimum Metal5 width of 0.20 um, which keeps the
kit's spacing to the block. A line changes layer only outside the outline. A
TopVia1 landing on Metal5 is 0.62 um tall (the specification, section 9.1)
and would not keep its spacing to the block's shapes beside the track. With
the block's origin on a multiple of 0.42 um in y from the chip's Metal5 track
origin (section 2), every reserved track lies on a track of the chip.

6 Clocks
========

6.1 Clock roots and root gates
------------------------------

The block has three clock inputs, asynchronous to each other, and every
crossing between them lies inside the block. The table below gives the root
of each clock and the root gates behind it.

============  ===========  =====================  ==========================================
Clock         Frequency    Root                   Root gates
============  ===========  =====================  ==========================================
``clk_core``  133 MHz      North pin on the       ``u_clocks/u_gate_fit0`` to
              (7.5 ns)     trunk root             ``u_gate_fit3`` (``clk_fit`` of each
                                                  partition), ``u_gate_core`` (the top's own
                                                  registers), ``u_gate_merge`` (the merge and
                                                  the FIFO's write side)
``clk_link``  40 MHz       North pin beside the   ``u_clocks/u_gate_link`` (the link and the
              (25 ns)      trunk root             FIFO's read side)
``clk_apb``   20 MHz       West pin               None
              (50 ns)
============  ===========  =====================  ==========================================

The seven root gates stand in one row on the trunk root, just south of the
readout SRAMs. Each is an ``sg13g2_slgcp_1`` gate with a registered enable,
opened only for work, so that an idle block sees few clock edges. From the
root, two H-trees of equal arms on Metal4 and Metal5 reach the eight partition
clock pins, one for ``clk_core`` and one for the gated ``clk_fit``. Inside
each partition two more gates at its ``clk_core`` pin and one in its ingest
band stop the partition's core clock between frames (the specification,
section 6.2).

Two properties of the gates concern the chip. ``scan_en`` opens every gate, so
every register shifts in test. Every gate stands open while its domain's reset
is low, and the clocks must therefore run while a reset is asserted
(section 7).

6.2 Insertion delay and skew
----------------------------

The specification limits the ``clk_core`` insertion delay, from the pin to any
register of either level, to 5.1 ns at the slow corner, and the skew between
any two registers of the block to 0.7 ns. The table below gives the budget of
the insertion delay (the specification, section 6.4).

=========================================  =======
Segment                                    Budget
=========================================  =======
Pin to the latest partition clock pin      0.72 ns
Partition, clock pin to any register       3.9 ns
Margin for the ECO stages' balance         0.48 ns
Total                                      5.1 ns
=========================================  =======

The skew is split between the levels. Every register and SRAM clock inside a
partition arrives within 0.30 ns of every other, the eight partition clock
pins within 0.10 ns of each other, and the top's own registers inside the
partitions' window. The top's registers are balanced to the partitions'
register latency, which each partition's timing view carries for each clock
pin.

The flat clock script (``scripts/clock_flat.tcl``) measures these figures
without the 5% derates, one corner at a time at slow, typical and fast, and
fails in ``func`` on any figure over its limit. The table below gives what it
reports.

================================  ==========================================  =======
Figure                            Measured on                                 Limit
================================  ==========================================  =======
Insertion delay, latest register  Both levels flat                            5.1 ns
Skew, any two registers           Both levels flat                            0.7 ns
Window of each partition          Registers and SRAMs, both levels flat and   0.30 ns
                                  the partition alone
Spread of partition clock pins    The eight pins, and each partition's two,   0.10 ns
                                  both levels flat
Insertion delay from the pins     The partition alone                         3.9 ns
Setup and hold                    Both levels flat                            >= 0
================================  ==========================================  =======

Flat, it reads both levels' netlists and SPEF at every corner, and a driver
that has loads but no parasitics stops it. The partition alone is read from
its routed database with its own SPEF. Earlier flat figures are M4 to M11
and M41 to M43 of section 11. On the batch
(runs R18 and R19) the insertion delay is met, the pin difference is met at
every corner once the trunk stage delays each ``clk_fit`` pin (R19), and the
skew is over its limit at the slow corner: with both clocks together at its
pins, the partition's own registers span 0.90 ns, its ``clk_fit``
registers the latest. Both ECO stages now balance their trees on the
extracted wires, and run R37 met the skew at every corner (M82).

The chip's source latency to the ``clk_core`` pin adds to the block's
insertion delay. The insertion delays of ``clk_link`` and ``clk_apb`` are not
measured flat, and the block's timing views carry them.

7 Resets
========

The block has three active-low resets. Each is an asynchronous input with no
timing relation to any clock, and they may be asserted alone or together in
any order. Each reset is asserted and released through a two-stage
synchroniser in every domain that it clears. The one exception is
``rst_link_n`` at the link itself, where it asserts at once and drops
``link_valid``. The table
below gives each reset's minimum length (the interface, section 9), at the
frequencies of section 6.1, and the clocks that must run while it is low.

==============  ======================  ===================================  ==========================
Reset           Minimum length          Clears                               Clocks running while low
==============  ======================  ===================================  ==========================
``rst_core_n``  30 ``clk_core`` cycles  The partitions, time base, merge,    ``clk_core``, ``clk_link``
                (225 ns)                bridge core side and readout FIFO    and ``clk_apb``
``rst_link_n``  4 ``clk_link`` cycles   The link and the readout FIFO        ``clk_link``, ``clk_core``
                (100 ns)
``rst_apb_n``   4 ``clk_apb`` cycles    The APB side of the register block   ``clk_apb``
                (200 ns)                and the bridge
==============  ======================  ===================================  ==========================

The readout FIFO is flushed through a handshake between its two sides, so
each of the first two resets needs both ``clk_core`` and ``clk_link``.
``rst_core_n`` also needs ``clk_apb`` at its rated period, because the APB
side sees the core reset only through a ``clk_apb`` synchroniser. In ``shift``
the chip holds all three resets high. ``scan_mode`` holds every synchronised
reset inactive, so the raw resets reach only the synchronisers' stages
(section 9). The testbench applies every reset at its minimum length, alone
and together with the others (M40).

8 Port timing
=============

The port budgets give the part of each clock period that the chip takes
outside the block (the specification, section 6.5). Each delay counts from the
edge of the port's own clock, referred to that clock's mean arrival at the
block's registers once the clock tree is built. In sign-off every input,
clocks and resets included, is driven by ``sg13g2_buf_4`` and every output
drives 20 fF. Every minimum input and output delay is 0 ns. The table below
gives the maximum delays in each mode.

==========================  ==============  ===================================  ===================
Ports                       Clock           ``func``                             ``shift``
==========================  ==============  ===================================  ===================
``adc*`` (inputs)           ``clk_core``    2.7 ns of 7.5 ns                     2.7 ns of 40 ns
``link_*``                  ``clk_link``    11 ns of 25 ns                       11 ns of 40 ns
``apb_*``                   ``clk_apb``     20 ns of 50 ns                       20 ns of 40 ns
``scan_in``, ``scan_out``   The chain's     10% of the period, 0.75 ns           20 ns of 40 ns
                            clock           (chains 0 to 16), 2.5 ns (17) and
                                            5.0 ns (18)
``scan_en``, ``scan_mode``  ``clk_core``    Held at 0                            20 ns of 40 ns
``rst_*``                   None            Asynchronous, no budget              Held at 1
==========================  ==============  ===================================  ===================

The ADC budget is small because the converters abut the block. In ``func``
the scan ports keep a tenth of the period outside, because the core chains
run from the west edge across the die to the partitions' pin gaps. Inside the
block each raw reset reaches only the first stages of its reset
synchronisers, and that path is bounded to 7.5 ns.

9 Scan
======

The block has 19 scan chains, ``scan_in[18:0]`` to ``scan_out[18:0]`` (the
specification, section 7). Chains 4p to 4p+3 are those of partition p on
``clk_core``. Chain 16 is the top's ``clk_core`` domain, chain 17 its
``clk_link`` domain and chain 18 its ``clk_apb`` domain. In ``shift`` the chip
holds ``scan_en``, ``scan_mode`` and the three resets at 1 and runs every
clock at 25 MHz. In functional use it holds ``scan_en`` and ``scan_mode`` at
0, and the block's timing views are written with ``scan_mode`` at 0. They keep
``scan_en`` free, so they hold the arcs of the scan ports. ``scan_mode``
holds every synchronised reset inactive, and the raw resets reach only the
synchronisers' stages in every mode. The scan shift simulation
(``scripts/scan_shift.tcl``) therefore drops ``rst_core_n`` and ``rst_apb_n``
halfway through its shift and still expects every bit back, while
``rst_link_n``, whose synchroniser asserts at once, stays high. The chain
lengths of the frozen RTL are not yet recorded. The scan flush measured on
earlier routed netlists is given as M34.

10 Hand-off views
=================

10.1 Views
----------

The block is handed over as one set of views for each level, ``psd_top`` and
``psd_fit``. The partition's views complete the top's, whose netlists and
parasitics hold the four partitions as instances of ``psd_fit``. Every view is
built by make from a clean checkout with the installed tools. ``make handoff``
collects the views of each level under ``build/handoff/<level>/`` and lists
every file of the set in ``build/handoff/listing.txt``. The table below gives
the views and the make targets that build them.

===============  ================================================  ======================
View             Content                                           Make target
===============  ================================================  ======================
GDS              The top's layout with the four partitions' GDS    ``top-finish``,
                 and the SRAMs merged in. No TopMetal2             ``fit-finish``
LVS netlist      ``final_pg.v``, with the supply connections       ``top-views``,
                 and without fill cells                            ``fit-views``
Timing netlist   ``final.v``, without supplies                     ``top-views``,
                                                                   ``fit-views``
Parasitics       SPEF at the slow, typical and fast corners. The   ``top-views``,
                 top's SPEF names the partition pins               ``fit-views``
                 ``u_fitN:PIN``, so each partition's SPEF is read
                 beside it
Abstract         LEF with the TopMetal1 supply pins, and           ``handoff``
                 obstructions that leave every reserved Metal5
                 track open
Timing views     Liberty at the three corners with the clock       ``top-views``,
                 latency of the routed trees, written with         ``fit-views``
                 ``scan_mode`` at 0. The top's clock inputs carry
                 no driving cell
Constraints      SDC for each mode, ``func`` and ``shift``, at     in the repository
                 each level
Rules            The rule script's output (section 10.2)           ``rules``
Track report     The report of each routed level (section 10.2)    ``signoff``
Listing          ``build/handoff/listing.txt``                     ``handoff``
===============  ================================================  ======================

The partition's timing view gives each of its clock pins the nominal range of
latency to the registers behind it, without the SRAMs, whose clocks are taken
early on purpose. The top's timing views leave the driving cell off the clock
inputs, because a driving cell there would be counted into every arc. The
abstracts that the views stages write obstruct the whole of Metal1 to Metal5,
the reserved tracks included, and are not hand-off views. The table below gives
the three corners of the timing views and parasitics.

======  ====================  ====================  ==================================
Corner  Standard cells        SRAMs                 Parasitics
======  ====================  ====================  ==================================
slow    1.08 V, 125 C         1.08 V, 125 C         Coupling and ground capacitance
                                                    x 1.12
typ     1.20 V, 25 C          1.20 V, 25 C          Nominal extraction
fast    1.32 V, -40 C         1.32 V, -55 C         Coupling and ground capacitance
                                                    x 0.88
======  ====================  ====================  ==================================

The SDC files take the procedure ``at_mean_arrival``, which refers the port
budgets to the clocks' mean arrival, from the installation of the sign-off
command named by ``SIGNOFF_SDC_TCL``. A chip flow that reads them supplies
that procedure.

The hand-off set recorded in ``runs/handoff_listing.txt`` was built by
``make handoff`` in the release run R32, from the routed databases of
release 1.0; neither level is signed off.

10.2 Rule script and track report
---------------------------------

The rule script writes the three manufacturability rules of the
specification, section 10, from the installed kit. Its output holds the track
grid, the reserved Metal5 tracks, the supply grid's positions against them,
the placement padding and the trunk rule. It runs from the repository's root::

   make rules

The track report reads a routed database. It fails unless every reserved
track has its obstruction, no block shape lies within the kit's spacing of a
reserved track, and no trunk segment lies off Metal4 and Metal5 or below twice
the minimum spacing. It runs on each level, and ``make signoff`` runs it on
both::

   openroad -no_init -exit -db build/flow/psd_fit/final.odb scripts/track_report.tcl
   openroad -no_init -exit -db build/flow/psd_top/final.odb scripts/track_report.tcl

Its counts so far are M26 to M31 of section 11.

10.3 Own checks
---------------

``make signoff`` runs the project's own checks after both levels' sign-off,
each even when another fails, and ends with one line for each. Each check
fails when an input is missing or cannot be read. The table below lists
them.

===============================  ================================================  =============================
Script                           Reports                                           Limit
===============================  ================================================  =============================
``track_report.tcl``             Block shapes near a reserved track, trunk         0 and 0
                                 segments off Metal4 and Metal5 or below
                                 double spacing, at each level
``scan_shift.tcl``               Every chain of each level's routed netlist        Every bit back
                                 shifted, with the resets dropped as in
                                 section 9
``clock_flat.tcl``               The clock figures of section 6.2                  Section 6.2
``clock_slew.tcl``               Slew at every pin of the clock tree (buffers,     150 ps
                                 gates, register and SRAM clock pins, partition
                                 clock pins) at each level, at slow, typical and
                                 fast in ``func`` and ``shift``
``utilization.tcl``              Cell and SRAM area over the core at the           Partition 52% at the start;
                                 floorplan and on the routed database, at each     none for the top
                                 level. The top counts its own cells and SRAMs
                                 over its core outside the partitions
``gds_check.py``                 TopMetal2 and TopVia2 shapes in each level's      No shape
                                 GDS
``reset_xcheck.tcl``             Control outputs unknown after each reset ends,    No unknown
                                 in a four-state simulation of the RTL
``idle_power.tcl``               Standard-cell power of the idle run against       15%
                                 the workload run on the routed netlists
===============================  ================================================  =============================

The clock tree is built and repaired to a 150 ps slew at the slow corner,
and the slew script holds every corner and mode to it. Sign-off reads the
slew only at register clock pins and at the typical corner. The starting
utilization is counted as the outline was sized (the specification, section
8.1), from the floorplan's database.

11 Measured figures
===================

The table below gives every figure measured on a layout or by the testbench,
with its limit and the run that gave it. Rows marked "before" come from runs
that predate the batch of the first full pass and measure the RTL before it.
Rows marked "batch" measure the RTL of that batch (``1e8e6c3``), at layout
stages short of routing where they are marked as estimates. Rows marked
"closure" measure the RTL frozen at the partition closure batch
(``ebe498c``), and rows marked "frozen" the RTL of ``cad3480`` that
followed it. Figures from layout stages short of routing are marked as
estimates. Timing is at the slow corner for setup and the fast
corner for hold unless stated.

====  ========================================  =================  ==========================================  ==========  ======
Key   Figure                                    Limit              Measured                                    Run         RTL
====  ========================================  =================  ==========================================  ==========  ======
M1    Top outline                               4,384.80 x         4,384.80 x 2,192.40 um                      R12         batch
                                                2,192.40 um
M2    Partition outline and starting            1,044 x 1,769.04   1,044 x 1,769.04 um, 62.2%                  R11         batch
      utilization                               um, 52% planned
M3    Partition cells in synthesis, SRAMs       54,000 at          50,060                                      R11         batch
      included                                  sign-off, 18,000
                                                planned
M4    ``clk_core`` insertion delay, flat,       5.1 ns at slow     3.230, 2.048, 1.366 ns                      R10         before
      slow, typ and fast
M5    Same, top's tree balanced to the          5.1 ns at slow     2.893, 1.904, 1.380 ns                      R11b        before
      partition's register latency
M6    ``clk_core`` skew, flat, slow, typ and    0.7 ns             0.945 ns (over), 0.546, 0.321 ns            R10         before
      fast
M7    Same, top's tree balanced                 0.7 ns             0.629, 0.469, 0.419 ns                      R11b        before
M8    ``clk_fit`` less ``clk_core`` pin         0.10 ns            0.022 to 0.086 ns                           R10         before
      arrival, each partition, slow
M9    Same, top's tree balanced                 0.10 ns            0.102 ns at ``u_fit2`` (over)               R11b        before
M10   Same, trunks on the placed partition's    0.10 ns            0.064 ns, worst partition                   R12         batch
      views (estimate)
M11   Register latency behind the partition's   --                 ``clk_core`` 1.406 to 1.817 ns,             R11b        before
      clock pins, slow, in its timing views                        ``clk_fit`` 1.352 to 1.654 ns (partition
                                                                   of R05)
M12   ``psd_top`` setup in ``func``, sign-off   >= 0               -0.568 ns, 11 endpoints, TNS -3.82 ns       R10         before
M13   ``psd_top`` setup at global route         >= 0               -0.054 ns                                   R12         batch
      (estimate)
M14   ``psd_fit`` setup, sign-off               >= 0               -2.746 ns, 1,243 endpoints (before the      R13         batch
                                                                   ECO); -1.208 ns on R05
M15   ``psd_fit`` setup after the ECO sized     >= 0               -2.611 ns, 1,162 endpoints (304 of 1,031    R13f        batch
      in place, sign-off                                           resized cells fit); it adds a hold miss
                                                                   of 0.056 ns and 308.6 ps of clock slew
M16   ``psd_top`` hold, worst of every corner   >= 0               +0.098 ns                                   R10         before
      and mode, sign-off
M17   ``psd_top`` hold at global route          >= 0               +0.086 ns                                   R12         batch
      (estimate)
M18   ``psd_fit`` hold, sign-off                >= 0               +0.009 ns at the fast corner                R13         batch
M19   ``psd_fit`` electrical, sign-off          64 fF, 0.595 ns,   one SRAM read data pin at 67.46 fF          R13         batch
                                                fanout 8
M20   ``psd_fit`` clock pin slew, typ           150 ps             256 ps at three pins of ``u_output``        R13         batch
M21   ``psd_top`` electrical, sign-off          Every limit        19 of 19 pass                               R10         before
M22   Static IR drop inside ``psd_fit``         2.0%               0.052%                                      R13         batch
M23   Static IR drop in ``psd_top``             1.0%               0.136%                                      R10         before
M24   TopMetal2 in the GDS of ``psd_fit``       None               None                                        R05         before
M25   TopMetal2 and TopVia2 in the GDS of       None               None                                        R10         before
      ``psd_top``
M26   ``psd_fit`` shapes near a reserved        0 and 0            0 and 0                                     R13         batch
      track, and trunk faults
M27   ``psd_top`` shapes near a reserved track  0                  0                                           R10         before
M28   ``psd_top`` trunk segments off Metal4     0                  122, as now counted                         R10         before
      and Metal5
M29   Same, with the trunks routed first        0                  76                                          R11b        before
M30   Same, routed on the placed                0                  0, and 0 below double spacing               R14         batch
      partition's views
M31   ``psd_top`` trunk segments below double   0                  0                                           R11b        before
      spacing
M32   ``psd_fit`` DRC, LVS, equivalence,        Pass               Pass, 0 DRC                                 R13         batch
      netlist against RTL, sign-off
M33   ``psd_top`` DRC, and LVS against the      No marker, no      0 markers over 862 rules, 0 opens and 0     R10         before
      partition's GDS                           open or short      shorts in 126,202 instances
M34   Scan flush, both levels                   Every chain        partition: 4 chains, 8,150 flops (R13,      R13, R10    both
                                                                   batch); 19 chains, 28,529 scan flops
                                                                   across both levels (R10)
M35   Workload power, typ, whole block          --                 134.8 mW                                    R05, R10    before
M36   Idle power against workload power         15%                26.4% (35.6 mW)                             R05, R10    before
M37   Same, root gates of the batch (estimate   15%                About 10%, no routed netlist                R11         batch
      from the breakdown of M36)
M38   Fit time at saturation, two lanes         900 cycles         897 cycles                                  bench       batch
M39   Fit time, worst cases of the model        900 cycles         896 for the named case with up to four      model       batch
                                                                   negative amplitudes in its drop, 906 with
                                                                   five or six, up to 1,316 for fits of more
                                                                   than eight changes
M40   Testbench with every reset at its         Every run passes   12 of 12 runs at each level                 bench       batch
      minimum length
M41   ``clk_core`` insertion delay, flat,       5.1 ns at slow     4.402, 2.814, 1.923 ns                      R18         batch
      slow, typ and fast
M42   ``clk_core`` skew, flat, slow, typ and    0.7 ns             1.010 (over), 0.712 (over), 0.547 ns;       R18, R19    batch
      fast                                                         1.210, 0.834, 0.618 ns on R19
M43   ``clk_fit`` less ``clk_core`` pin         0.10 ns            at most 0.094, 0.051, 0.078 ns at slow,     R19, R18    batch
      arrival, each partition                                      typ, fast (R19); 0.144 ns at slow (R18)
M44   ``psd_top`` setup, sign-off               >= 0               -0.425 ns, 5 endpoints in ``u_bridge``      R18         batch
M45   ``psd_top`` hold, sign-off                >= 0               -0.002 ns at the fast corner, 2 endpoints   R18         batch
M46   ``psd_top`` electrical, sign-off          Every limit        two ``u_bridge`` pins at 2.529 ns slew      R18         batch
                                                                   (limit 2.507 ns)
M47   ``psd_top`` clock pin slew, typ           150 ps             179.7 ps at five pins of ``u_merge``        R18         batch
M48   Static IR drop in ``psd_top``             1.0%               0.206%                                      R18         batch
M49   ``psd_top`` DRC, LVS, equivalence,        Pass               Pass                                        R18         batch
      netlist against RTL, gate-level
M50   ``psd_top`` shapes near a reserved        0 and 0            0 and 0, 28 trunk nets                      R18         batch
      track, and trunk faults
M51   TopMetal2 in the GDS of either level      None               None                                        R13, R18    batch
M52   Scan flush, top with both levels          Every chain        19 chains, 35,097 scan flops, 0 wrong bits  R18         batch
M53   Idle power against workload power         15%                10.1% (15.35 of 152.57 mW)                  R18         batch
M54   Flat hold across both levels, worst of    >= 0               +0.005 ns (fast)                            R18         batch
      every corner
M55   ``psd_fit`` setup after the ECO stage,    >= 0               -2.204 ns, 1,052 endpoints                  R20b        batch
      sign-off
M56   ``psd_fit`` record outputs, sign-off      30% of the period  -0.437 ns, 35 of 167 endpoints              R20b        batch
M57   ``psd_fit`` hold, sign-off                >= 0               +0.0002 ns at the fast corner               R20b        batch
M58   ``psd_fit`` clock pin slew, electrical    150 ps, Liberty    clock slew met; every limit met             R20b        batch
      limits, sign-off
M59   ``psd_fit`` antenna, sign-off             0 nets             1 net (Metal2 ratio 357 against 200)        R20b        batch
M60   ``psd_top`` setup and hold after the ECO  >= 0               +0.092 ns, +0.023 ns                        R23         batch
      stage, sign-off
M61   ``psd_top`` clock pin slew, electrical    150 ps, Liberty    86.5 ps (R22); every limit met              R23         batch
      limits, sign-off
M62   ``clk_core`` insertion delay, flat,       5.1 ns at slow     4.673, 2.949, 1.990 ns                      R23         batch
      slow, typ and fast
M63   ``clk_core`` skew, flat, slow, typ and    0.7 ns             1.281 (over), 0.847 (over), 0.614 ns        R23         batch
      fast
M64   Flat hold across both levels, slow, typ   >= 0               +0.050, +0.047, +0.013 ns                   R23         batch
      and fast
M65   Static IR drop, ``psd_fit`` and           2.0%, 1.0%         0.053% (R20), 0.21% (R23)                   R20, R23    batch
      ``psd_top``
M66   Idle power against workload power         15%                10.1% (15.35 of 152.60 mW)                  R21         batch
M67   Shapes near a reserved track and trunk    0 and 0            0 and 0 at both levels, 28 trunk nets       R20b, R23   batch
      faults; TopMetal2 in either GDS           none               none
M68   Scan flush                                Every chain        4 chains, 8,150 flops (partition); 19       R20b, R23   batch
                                                                   chains, 35,097 scan flops (top)
M69   ``psd_fit`` sign-off, rebuilt from an     Every check        27 passed; open: setup -2.204 ns, record    R24         batch
      empty build folder                                           outputs -0.437 ns, 1 antenna net
M70   ``psd_fit`` hold, clock slew, IR drop     >= 0; 150 ps; 2%   +0.0002 ns, 103.4 ps, 0.053%                R24         batch
M71   ``psd_top`` setup and hold after two ECO  >= 0               +0.231 ns, +0.034 ns                        R30         batch
      passes, sign-off
M72   ``psd_top`` clock pin slew, electrical    150 ps, Liberty    101.5 ps; every limit met                   R30         batch
      limits, sign-off
M73   ``clk_core`` insertion delay, flat,       5.1 ns at slow     4.598, 2.904, 1.958 ns                      R30         batch
      slow, typ and fast
M74   ``clk_core`` skew, flat, slow, typ and    0.7 ns             1.203 (over), 0.794 (over), 0.577 ns        R30         batch
      fast
M75   ``clk_fit`` to ``clk_core`` at the        0.10 ns            at most 0.079, 0.043, 0.074 ns              R30         batch
      partition pins, slow, typ and fast
M76   Flat hold across both levels, slow, typ   >= 0               +0.078, +0.047, +0.013 ns                   R30         batch
      and fast
M77   Static IR drop in ``psd_top``; idle       1.0%; 15%          0.173%; 10.1% (15.43 of 152.49 mW)          R30         batch
      power against workload power
M78   Shapes near a reserved track, trunk       0 and 0; every     0 and 0 at both levels; 4 chains            R24, R30    batch
      faults; scan flush                        chain              (partition), 19 chains and 35,097 scan
                                                                   flops (top)
M79   Release run from a clean checkout: both   SIGNOFF PASS       ``psd_fit`` OPEN, 27 passed; ``psd_top``    R32         batch
      sign-offs                                                    OPEN, 28 passed; every figure of M69 to
                                                                   M72 repeated
M80   Release run: own scripts                  Every script       11 of 12 pass; flat timing in the           R32         batch
                                                passes             functional mode fails (skew, partition
                                                                   setup)
M81   Withdrawn (a probe with a modified        --                 --                                          R32         batch
      copy of the kit's antenna deck)
M82   ``clk_core`` insertion delay and skew,    5.1 ns; 0.7 ns     3.938, 2.535, 1.796 ns; 0.619, 0.499,       R37         batch
      flat, slow, typ and fast                                     0.481 ns
M83   ``clk_fit`` to ``clk_core`` at the        0.10 ns; >= 0      at most 0.047, 0.034, 0.065 ns; +0.233,     R37         batch
      partition pins; flat hold, slow, typ                         +0.131, +0.051 ns
      and fast
M84   ``psd_fit`` sign-off after the ECO stage  Every check        27 passed; open: setup -2.178 ns, record     R37         batch
      with the clock balance                                       outputs -0.383 ns, typ -0.111 ns; hold
                                                                   +0.051 ns; no antenna net; 97.0 ps
M85   ``psd_top`` sign-off after its one ECO    Every check        28 passed, setup +0.130 ns, hold +0.136     R37         batch
      pass                                                         ns, clock slew 115.0 ps, IR drop 0.120%;
                                                                   open: levels
M86   Mutants caught, ``psd_top``               26 of 30; 14 of    26 of 30; 16 of 20                          R37         batch
                                                20
M87   Register paths without wires, slow        4.5 ns             worst 4.295 ns (``u_output``), engine       R43         closure
      corner                                                       4.271 ns; SRAM reads 2.040 ns or more
                                                                   short of the period at the wrapper
M88   Partition cells in synthesis; without     54,000 at          58,523; 54,239 (over)                       R43         closure
      buffers and ties                          sign-off
M89   Partition outline and starting            52%                1,188 x 2,177.28 um, 51.7%                  R43c        closure
      utilization
M90   Densest engine bin after global           75%                73.2%, 0 of 446 bins over                   R43c        closure
      placement
M91   ``psd_fit`` setup after placement, after  >= 0 at sign-off   -0.060 ns; -0.722 ns; -0.398 ns, hold       R43c        closure
      the tree, at the global route (estimate)                     +0.076 ns; overflow 0
M92   Top outline                               2:1, channels      4,989.60 x 2,494.80 um, 36 um channels      R44         closure
                                                <= 40 um
M93   ``psd_top`` setup and hold after the      >= 0 at sign-off   +0.190 ns (functional), +0.042 ns           R45c        closure
      tree on early views (estimate)
M94   ``clk_core`` insertion delay and skew     5.1 ns; 0.7 ns     latest 4.327 ns; skew 1.923 ns (over)       R45c        closure
      across both levels at the top's tree,
      slow (estimate)
M95   Fit cycles: workload at saturation,       900                846; 869 to 889; 813; 92 of 4,096 over      bench,      closure
      named case, eight adds, random                               900, up to 1,902                            model
      three-pulse set
M96   Mutants caught, ``psd_fit``; ``psd_top``  26 of 30; 14 of    28 of 30, 16 of 20; 25 of 30 (under),       bench       closure
                                                20                 16 of 20
M97   ``psd_top`` at the global route on early  >= 0 at sign-off;  setup -0.383 ns (functional, TNS -1.803),   R45c        closure
      views (estimate): setup, hold, overflow   overflow 0         hold -0.034 ns at slow; overflow 0
M98   ``psd_fit`` routed, sign-off's timing     >= 0; every check  setup -0.526 ns at slow (141 endpoints),     R46         closure
      and layout checks                                            hold -0.003 ns at fast (open); typ met;
                                                                   clock skew 0.599 ns, slew 114.7 ps; IR
                                                                   drop 0.082%; 12.69 mW; the other checks
                                                                   of both groups pass
M99   ``psd_top`` at the global route on the    >= 0 at sign-off;  setup -0.062 ns (functional), hold +0.155    R46t        closure
      routed partition's views (estimate);      5.1 ns; 0.7 ns     ns; overflow 0; latest clock 5.031 ns,
      clock estimate at its tree                                   skew 1.140 ns at slow (over)
M100  Idle power against workload power         15%                10.8% (24.55 of 226.67 mW)                  R48, R48t   frozen
M101  ``psd_fit`` sign-off from a clean         Every check        26 passed, lock passed; open: setup         R50         frozen
      checkout                                                     -0.013 ns (2 endpoints), hold -0.026 ns
                                                                   at fast (3 endpoints), rtl names
M102  ``psd_fit`` input ports with a diode      281 of 281         281 of 281 after the route and at the       R50         frozen
      joined on the pin's layer or below                           finish stage
M103  Strict antenna ratio, ``psd_fit``         200 (220 may       2 gates at 204 on Metal3                    R50         frozen
      stream                                    stand)
M104  ``psd_fit`` sign-off from a clean         Every check        27 passed (lock and equiv among them);      R51         frozen
      checkout with the clock branch, diode                        open: setup -0.011 ns (2 endpoints), hold
      and hold mends                                               -0.009 ns at fast (1 endpoint), rtl names
M105  ``psd_fit`` netlist screen: register      Every stage as     20,111 of 20,111 at every stage, scan to    R51         frozen
      input and output port support, clock      the floorplan      final
      pin sources
M106  Strict antenna ratio, ``psd_fit``         200 (220 may       2 gates at 204 on Metal3                    R51         frozen
      stream                                    stand)
M107  ``psd_top`` ECO stage: gate inputs that   0                  4 of 29 left after two mend rounds; the     R51t        frozen
      partition outputs drive and SRAM inputs                      stage stopped
      without a diode joined on Metal2
M108  ``psd_top`` clock pins over their         0                  0 of 2,505 at the ECO stage                 R51t        frozen
      Liberty maximum transition
M109  Strict antenna ratio, ``psd_top``         200 (220 may       2 gates at 204 on Metal3 (the partition's   R51t        frozen
      stream with its partitions                stand)             two), on the stopped ECO stage's database
====  ========================================  =================  ==========================================  ==========  ======

Runs R05 and R10 are the routed sign-off databases before the batch. R11b
rerouted the top of R10 from its clock tree with the partition's real
register latency, without the batch's top RTL. R13 is the batch's partition,
routed and signed off without the ECO stage. R12 ran the batch's top on the
placed partition of R11 to global route, and R14 routed it from R12's tree.
R18 is the batch's top routed on R13's views and signed off; R19 repeats it
with the ``clk_fit`` trunk delay aimed lower. R20b is R13 after the ECO
stage, and R23 is R18 after the top's ECO stage (run R22, on the views of the
partition's first ECO run R20), finished with R20b's layout and views. R24
is the partition rebuilt from an empty build folder, which repeats R13 and
R20b figure for figure, and R30 is the top placed, given its tree and
routed on R24's views and repaired by two ECO passes; where a figure of
R24 or R30 is given, it supersedes the earlier one. R32 is the release
run, which rebuilt both levels from a clean checkout and repeated R24 and
R30 exactly, so M69 to M78 hold for release 1.0. R37 is the flow after
release 1.0, its partition's ECO stage identical in result to R36's and its
top R36's routed top repaired by R37's ECO stage; where a figure of R37 is
given, it supersedes the earlier one. R42 to R46 are of the closure batch:
R43c is the partition of the frozen netlist through global routing, R44
the top through its tree, whose global route did not end, and R45c the top
through global routing with the readout SRAMs out of the strip's middle,
both on early views written from R43c's global route. R46 is R43c's
partition routed, repaired and timed by sign-off, and R46t the top of R45c
through global routing again on R46's views. R50 is the partition built
from a clean checkout with the layout stages at one fixed path and the
input pin diodes in line with their pins; its top, R50t, stopped in its ECO
stage (record ``r50_clean_rebuild.rst``). R51 is the partition built again from a
clean checkout with the clock branch, diode and hold mends, and R51t its
top, whose ECO stage stopped on four gate inputs without a joined diode
(record ``r51_clean_rebuild.rst``).
"bench" is the testbench and "model" the reference model's worst-case search.

12 Open items
=============

The block is not signed off. The table below lists every open item that
bears on integration, with the figures of section 11 that state it.

===  ==============================================================================  ============
No.  Open item                                                                         Figures
===  ==============================================================================  ============
1    The RTL after the closure freeze (``cad3480``) is routed at both levels in       R47, R47t
     run R47. The top's decks, both levels' logic and function checks on the
     routed top, the hand-off and the flat clock have not run on it.
2    The partition misses setup at slow by 0.084 ns after three ECO passes           R47
     (``select_ahead`` into ``slot_above`` in the ingest, ``cfg_req`` into the
     queue gate's enable register); typ and fast meet setup, hold is met.
3    The partition's register and SRAM clocks spread 0.534 ns at slow and            R47
     0.333 ns at typ, against 0.30 ns; fast meets it at 0.283 ns. The latest
     is 3.742 ns, within 3.9 ns.
4    The top routes with 12 spacing violations of one net beside a trunk branch       R47t
     at ``u_fit3``'s pin gap, and its own registers arrive up to 5.75 ns at
     slow; its sign-off misses setup by 1.664 ns, hold by 0.946 ns, port skew
     and four electrical pins.
5    The clock gates of drive 1 drive 16-drive buffers over long wires, and the       R46, R46t
     tree stages do not repair a gate's output (1.285 ns of slew at slow in
     the partition, 1.722 ns in the top).
6    92 of the model's 4,096 random three-pulse fits converge in more than 900        M95
     cycles at the reset ``CHANGE_LIMIT`` of 16. The model's wavefront refactor
     is not built.
7    The partition's starting utilization is 52.1% on the RTL of ``cad3480``,         R47
     in the outline of the closure freeze.
8    A pulse that starts between two template positions is shared between them and   --
     can give two records.
===  ==============================================================================  ============
