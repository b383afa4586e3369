.. ===========================================================================
.. integration.rst
.. Hand-off views and chip integration rules
.. ===========================================================================

==============================
PSD back end: integration
==============================

1 Hand-off
==========

The block is delivered as the hardened top ``psd_top``, which holds four
placed copies of the hardened partition ``psd_fit``. The chip places
``psd_top`` as one hard macro between the converter array to its south and the
serializer and pads to its north. Every view is built by make from a clean
checkout with the installed tools. The partition's views are written under
``build/flow/psd_fit`` and the top's under ``build/flow/psd_top`` with the same
names. The table below lists the views of a level, the make targets that
build them, and which of them exist (runs R05 and R10).

==========  ======================================  ===============  ==========================
View        File                                    Make target      Status
==========  ======================================  ===============  ==========================
GDS         ``final.gds``, SRAMs merged in          ``fit-finish``,  both levels
                                                    ``top-finish``
LEF         ``psd_fit.lef`` (``psd_top.lef``), the  ``fit-views``,   both levels
            abstract with the reserved tracks and   ``top-views``
            the TopMetal1 supply straps
Liberty     ``psd_fit_slow.lib``, ``_typ``,         ``fit-views``,   both levels, written in
            ``_fast`` (``psd_top_*.lib``)           ``top-views``    the functional state of
                                                                     ``scan_mode``; the top's
                                                                     arcs count the driving
                                                                     cell on its clock inputs
Netlist     ``final.v`` for simulation, and         ``fit-views``,   both levels
            ``final_pg.v`` with supplies for LVS    ``top-views``
SPEF        ``final_slow.spef``, ``_typ``,          ``fit-views``,   both levels
            ``_fast``                               ``top-views``
SDC         ``constraints/psd_fit_func.sdc`` and    in the           in place
            ``psd_fit_shift.sdc`` (``psd_top_*``)   repository
==========  ======================================  ===============  ==========================

The top's targets follow the partition's, because the top reads the
partition's abstract, Liberty and GDS. The rule script, which writes the three
manufacturability rules of the specification, section 10, from the installed
kit, and the track report of section 8 below are handed over with the views.

2 Placement and orientation
===========================

``psd_top`` is placed R0. The table below gives the side of each group of
ports (the interface, section 2).

==========  ==================================================================
Edge        Ports
==========  ==================================================================
South       ``adc0_*`` to ``adc3_*``, each partition's 192 data pins and strobe
            under that partition's 16 converters, which abut the block
North       ``link_*``, ``clk_link``, ``rst_link_n``, ``clk_core`` and
            ``rst_core_n`` at the trunk root, between the two readout SRAMs
West        ``apb_*``, ``clk_apb``, ``rst_apb_n`` and ``scan_*``
==========  ==================================================================

Inside the top the four partitions are placed R0 in a row, ``u_fit0`` at the
west, with plain channels of 36 um between them. The outline follows the
rule of the specification, section 8.4, and is a planning estimate until it
is fixed at RTL freeze.

3 Supply connection
===================

The supply nets are ``VDD`` and ``VSS``. The block's supply pins are its
TopMetal1 straps, which run north-south over the whole outline. The partitions'
straps lie exactly under the top's, so every strap is a pin of the top.
TopMetal2 is left to the chip, which draws its TopMetal2 supply lines across
the block and connects them to every TopMetal1 strap with TopVia2. Where two
TopMetal2 lines are wider than 5 um and run side by side for more than 50 um,
the chip keeps 5 um between them (the kit's rule TM2.bR), in straps and rings
too.

The block's static drop is within 3% of the supply on each rail, measured
from its TopMetal1 straps, 2.0% inside a partition and 1.0% in the top. The
drop in the chip's TopMetal2 comes on top of that and is the chip's.

4 Reserved Metal5 tracks
========================

Every fourth Metal5 track across the whole block is kept free for the chip's
converter reference and bias lines. Metal5 runs east-west. The reserved
tracks lie at y = 1.68n um from the block's origin, and each is covered in the
abstract by a routing obstruction across the whole width, 0.20 um tall (the
minimum Metal5 width). The chip routes these lines east-west on the reserved
tracks at that width. Block shapes keep at least the kit's spacing from them,
so a line of minimum width on a reserved track is clean against the block. The
chip places the block so that the reserved tracks fall on its own Metal5
tracks, with the block's origin on a multiple of 0.42 um in y from the origin
of those tracks.

5 Clocks and resets at the pins
===============================

The block needs the clocks of the specification, section 1.1, at its pins.
``clk_core``, ``clk_link`` and ``clk_apb`` are asynchronous to each other, and
every crossing between them is inside the block. ``clk_core`` enters at the
trunk root on the north edge. Its insertion delay inside the block, from the
port to any register, is at most 5.1 ns with a skew of at most 0.7 ns, and the
chip's source latency to the port adds to it.

The three resets are asynchronous inputs with no timing relation to any
clock. Each must be held low for at least the minimum length of the
interface, section 9, and they can be asserted alone or together in any
order. Because the block synchronises the assertion of every reset, the clocks
of the domains that a reset clears must run while it is low. In particular
``clk_link`` must run during ``rst_core_n``, or the readout FIFO is not
flushed.

6 Port timing
=============

The port budgets of the specification, section 6.5, are the share of each
clock period that the chip takes outside the block. The block is timed with
each input driven by ``sg13g2_buf_4`` and each output loaded with 20 fF. The
ADC budget is small because the converters abut the block. Every top port is
buffered inside the block.

7 Scan hookup
=============

The block has 19 chains (``scan_in[18:0]`` to ``scan_out[18:0]``), listed in
the specification, section 7. Each chain is on one clock. In ``shift`` the
chip holds ``scan_en`` and ``scan_mode`` at 1 and runs every clock at 25 MHz,
and in functional use it holds both at 0. ``scan_en`` also opens the root clock gates,
so every register shifts. ``scan_mode`` bypasses the reset synchronisers, so
the reset ports reset the block directly during test, and the chip holds all
three resets high while it shifts. On the first placed partition
(``make fit-place``, with the RTL of run R01) the four chains held 1,680,
1,680, 1,680 and 1,677 flip-flops, and on the first placed top
(``make top-place``) chains 16, 17 and 18 held 2,219, 177 and 93. A full shift
then takes 2,219 cycles, 88.8 us at 25 MHz. The final lengths are given with
the routed block (planned).

8 Track report
==============

The track report reads a routed database and counts two kinds of fault:
block shapes within spacing of a reserved Metal5 track, and trunk segments off
Metal4 and Metal5 or below twice the minimum spacing. It is run from the
repository's root on the routed database of each level, and fails unless
both counts are zero::

   openroad -no_init -exit -db <routed database> scripts/track_report.tcl

The rule files that it reads are written first by the rule script::

   openroad -no_init -exit flow/rules/make_rules.tcl
