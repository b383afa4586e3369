.. ===========================================================================
.. design_review.rst
.. Review findings, fixes and covering tests
.. ===========================================================================

==============================
PSD back end: design review
==============================

1 Method
========

The plan was reviewed before any design work against the requirements alone,
by working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. Only faults shown by a failing case are
kept. A second review of the same kind gave six more cases, and the changes
made to the plan during design are listed last. Every fix below is part of the
specification. A covering test is a testbench run, a flow run
or one of the project's scripts, and "planned" means that it is not yet in
place. Each testbench run named here is written, and stays among the open
items of sign-off until it passes on the full RTL.

2 First review
==============

The table below gives the 13 findings of the first review.

.. list-table::
   :header-rows: 1
   :widths: 4 36 7 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The horizon came from ``fit_output`` on ``clk_fit``. In a quiet
       partition the root gate stops ``clk_fit`` and the horizon freezes, so
       the merge holds every later record of the busy partitions until their
       queues overflow.
     - high
     - The horizon is formed in ``fit_queue`` on ``clk_core``, which sees
       ``ts_frame`` while ``clk_fit`` is stopped.
     - Testbench run ``queue``, with pulses in partition 2 only for 1,640
       frames and the other three quiet
   * - 2
     - The horizon ignored records formed and not yet sent. A pile-up window
       with two records moved the horizon past its second record, so a later
       record of another partition overtook it.
     - high
     - The horizon is the stamp of the oldest window with a record not yet
       sent and moves through the same registers as the records.
     - Testbench run ``pileup``
   * - 3
     - With registered partition ports a valid/ready record port sees ready one
       cycle late. A record is taken twice and the next is popped without
       being taken.
     - high
     - Credit-based record port with a four-record receive FIFO per partition
       in the top.
     - Testbench run ``backpressure``
   * - 4
     - The cycle budget had no room for a drop. Seven adds and one drop ending
       at six columns cost about 940 to 1,000 cycles when run serially.
     - high
     - Worst case named, next window correlated during the substitution,
       argmax and reciprocal square root overlapped, refactor on the second
       lane, and the eight-change limit ends flagged within 900 cycles.
     - Model run ``python3 model/fit.py --worst-case`` (the specification,
       section 4.7), the engine's unit testbench, and testbench run
       ``workload`` (``FIGURE fit_cycles``)
   * - 5
     - The reserved Metal5 grid assumed 0.42 um tracks where the platform's
       script makes 0.48 um. An obstruction then covered three tracks in seven
       and left a true fourth track open. The rail stacking claim was wrong
       as well.
     - high
     - The flow makes its own tracks at both levels from one origin. The
       reserved pitch is 1.68 um, and the rail analysis is corrected
       (specification, section 9.1).
     - Track report (``scripts/track_report.tcl``) on the routed partition
       of run R05 (passes) and on the routed top of run R10 (no shape on a
       reserved track, none below double spacing, 66 trunk segments off
       Metal4 and Metal5 at the root gates' pins, open; 147 on the stand-in
       views of R06), and its probe, which draws a wire on a reserved track
       and expects the report to fail
   * - 6
     - Above two lanes only the gradient and correlation terms shorten, and
       both share one template SRAM port, so 1800 / ``MAC_LANES`` cannot be met
       at three or four lanes.
     - medium
     - Stated in the specification. More than two lanes needs a second Gram
       read path and a new schedule first.
     - Run R01 (first synthesis and lane count), and model run
       ``python3 model/fit.py --worst-case --lanes N``
   * - 7
     - A core reset alone cleared the FIFO write pointer at once while the link
       side still synchronised it, so a mixed Gray value duplicated a record. A
       link reset dropped ``link_valid`` in mid-record.
     - medium
     - FIFO pointers and synchronisers reset by the AND of both resets through
       a synchroniser in each domain. ``top_link`` is reset by ``rst_link_n``
       only.
     - Testbench runs ``reset_core``, ``reset_link`` and ``reset_all``
   * - 8
     - With 20-bit stamps compared modulo 2^20, link back-pressure of over
       2^19 frames (63 ms) inverted the order of a stuck head record and a new
       one.
     - medium
     - 32-bit stamps and horizon inside the block, 20 bits in the record. Order
       holds for 2^31 frames.
     - Testbench run ``timebase``
   * - 9
     - A core reset during an APB access to a partition let an access already
       performed run again, or let a later access complete OKAY unperformed.
     - medium
     - The core side takes a request only after seeing it low. The APB side
       ends a waiting access with ``apb_pslverr`` and waits for the
       acknowledge to fall.
     - Testbench run ``reset_core``
   * - 10
     - A template write after reset, with no window queued, reached storage
       whose ``clk_fit`` was stopped. ``apb_pready`` stayed low for ever or the
       write was lost.
     - medium
     - ``fit_ctrl`` raises ``fit_clk_en`` for every access to ``clk_fit``
       storage and acknowledges only when done.
     - Testbench run ``apb``
   * - 11
     - The one hardened partition could not know its number, so three
       partitions sent wrong global channels.
     - medium
     - ``fit_index`` input, tied in the top.
     - The scoreboard's check of the global channel, in every testbench run
   * - 12
     - The partition width left out the factor SRAM's halo. At 880 um the pin
       gap held fewer pins than planned on Metal2 alone.
     - low
     - 900 um wide, north pins on Metal2 and Metal4.
     - Floorplan check in CI (``make ci-floorplan``) on the placed partition
       of run R05, and its probe
   * - 13
     - The equidistant trunk root lies about 400 um east of the die centre,
       under a readout SRAM if the pair is centred on the die.
     - low
     - Readout SRAM pair centred on the trunk root, with ``clk_core`` between
       them.
     - Floorplan check of the top (SRAM pair centred on the root), and the
       flat clock script ``scripts/clock_flat.tcl`` on the routed top of run
       R10 with extracted wires: insertion 3.230 ns and skew 0.945 ns at the
       slow corner (skew open), partition clock pins within 0.086 ns of
       each other

3 Second review
===============

The table below gives the six cases of the second review.

.. list-table::
   :header-rows: 1
   :widths: 4 36 7 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The credit counter and the record-port registers were on ``clk_fit``.
       A credit returned while ``clk_fit`` was stopped was lost, and the
       horizon at the port stopped with the clock.
     - high
     - The credit counter and every record-port register, ``rec_horizon``
       included, are on ``clk_core``.
     - Testbench run ``backpressure``
   * - 2
     - With a fixed gradient threshold of zero, noise gives every fit a
       column to add, so fits run to the eight-change limit and noise sends
       records.
     - medium
     - Programmable ``MIN_GRADIENT`` for adding a column and ``MIN_AMPLITUDE``
       for sending a record, both in the model.
     - Testbench run ``pileup``, and the model's noise windows
   * - 3
     - An asynchronous reset assertion changed a register away from its clock
       edge, such as an SRAM address while its clock was high or a FIFO
       pointer that the other domain samples.
     - medium
     - Reset assertion is synchronised in each domain. The FIFO read side sees
       a core reset only through a ``clk_link`` synchroniser, and the link
       side's beat registers use ``rst_link_n`` alone.
     - Testbench runs ``reset_core``, ``reset_link``, ``reset_apb`` and
       ``reset_all``, and the four-state reset check
       ``scripts/reset_xcheck.tcl``
   * - 4
     - After ``rst_apb_n`` alone the APB side forgot an access already passed
       to the core side. Its next request met the old acknowledge and
       completed OKAY without being performed.
     - medium
     - The core side reports ``core_idle``, and the APB side waits for it
       before each new request. The minimum ``rst_apb_n`` is four ``clk_apb``
       cycles.
     - Testbench run ``reset_apb``
   * - 5
     - A preset of the time base moved the count that orders the records, so
       records in flight compared against stamps of the new count and left out
       of order.
     - medium
     - Order uses the internal frame count, which a preset never moves.
       ``TIMEBASE_PRESET`` changes an offset added to the record's frame field
       in the top, with the parity set again.
     - Testbench run ``timebase``
   * - 6
     - The partition's constraints timed ``clk_core`` and ``clk_fit`` as one
       ideal clock, so the paths between them could fail on the flat design
       with each level passing alone.
     - medium
     - The partition's constraints cover the skew between its two clock pins,
       and the top's trunks are held to that allowance.
     - Flat clock script ``scripts/clock_flat.tcl``, which times setup and
       hold and the pin difference across both levels: on the routed top of
       run R10 the pins differ by 0.022 to 0.086 ns at the slow corner and
       flat hold is +0.138, +0.104 and +0.053 ns at slow, typ and fast; flat
       setup misses inside the partition (-1.028 ns at slow, ``u_output``)

4 Changes after the review
==========================

The plan changed in six places during design. Each change was worked through
in the same way, with its failing case, and the table below gives the result.

.. list-table::
   :header-rows: 1
   :widths: 4 36 7 30 23

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - With the correlator on the shared lanes, the next window cannot be
       correlated while the fit holds both lanes. Its correlation then adds to
       the fit, and the review's worst case exceeds 900 cycles a window.
     - high
     - The correlator has a 13 x 16 multiplier of its own and uses the
       template port only in cycles that the fit leaves free.
     - Model run ``python3 model/fit.py --worst-case``, and testbench run
       ``workload`` (``FIGURE fit_cycles``)
   * - 2
     - The review's worst case of seven adds and one drop is eight column
       changes, so it reaches the iteration limit. Its records carry the
       limit flag, although the fit may have converged.
     - low
     - None. The flag marks every fit that used all eight changes, converged
       or not, and no ninth gradient pass is run, so the fit stays within
       900 cycles. The rule is stated in the specification, section 4.4.
     - The engine's unit testbench (flags bit-exact with the model), and
       testbench run ``pileup``
   * - 3
     - The first synthesis (run R01) gave 37,850 logic cells for the
       partition against 18,000 planned. In the planned outline of 900 um by
       1,290 um it would start at about 82% utilization instead of 52%.
     - high
     - The flow computes the partition outline from the synthesized area at
       52%, widening the partition where the 2:1 top needs it
       (specification, section 8.1).
     - Floorplan check in CI (utilization within two points of 52%)
   * - 4
     - The partition is twice its planned size, and the lane count was the
       named means of sizing it. One lane would save about 8% of the
       partition (2,985 cells in run R01) and lengthen every fit.
     - medium
     - None. ``MAC_LANES`` stays 2, because one lane does not bring the
       partition near its planned size and three or four lanes do not shorten
       the fit (specification, section 4.7).
     - Run R01, and model run
       ``python3 model/fit.py --worst-case --lanes 1``
   * - 5
     - The requirements hold the factor for up to 16 active columns in the
       64x64 SRAM. The factor keeps eight slots with a row and a column copy
       of L (64 words), so a 16-column triangle is not stored.
     - low
     - None, an open deviation. The eight-change limit keeps the active set
       at eight columns, so no fit needs more. A 16-column triangle would cost
       several hundred cells and a slower solve and refactor
       (specification, section 4.5).
     - The engine's unit testbench, and testbench run ``pileup``
       (iteration limits)
   * - 6
     - A pulse that starts between two template positions is shared between
       the neighbouring positions and gives two or more records. This is a
       property of a fit on a grid of positions, not of noise.
     - low
     - None. ``MIN_GRADIENT`` and ``MIN_AMPLITUDE`` keep noise from adding
       records for pulses on a position (specification, section 2.4).
     - Testbench run ``pileup`` (one pulse in noise gives one record)
