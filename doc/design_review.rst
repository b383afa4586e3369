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
       each other; on the batch's routed top, insertion 4.402 ns and skew
       1.010 ns at slow (run R18, skew open), pins within 0.094 ns (run R19)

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
       setup misses inside the partition (-1.028 ns at slow, ``u_output``).
       On the batch's routed top (run R18) flat hold is +0.023, +0.030 and
       +0.005 ns and the pins differ by up to 0.144 ns; with the trunk delay
       aimed lower (run R19) by at most 0.094 ns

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
     - Open at first, then fixed after the first full pass: the factor holds
       16 columns (section 5, change 3).
     - See section 5
   * - 6
     - A pulse that starts between two template positions is shared between
       the neighbouring positions and gives two or more records. This is a
       property of a fit on a grid of positions, not of noise.
     - low
     - None. ``MIN_GRADIENT`` and ``MIN_AMPLITUDE`` keep noise from adding
       records for pulses on a position (specification, section 2.4).
     - Testbench run ``pileup`` (one pulse in noise gives one record)

5 Changes after the first full pass
===================================

The first whole sign-off of both levels (runs R05 and R10) showed five places
where the design fell short. Each became an RTL or synthesis change after RTL
freeze, with that report as its reason. The two changes to the architecture,
the factor capacity and the idle clock gating, were written into the
specification first and then reviewed in the way of section 1 before their
RTL was written. The table below gives the changes and the review's findings.

.. list-table::
   :header-rows: 1
   :widths: 4 36 7 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Partition sign-off of run R05 missed setup by 1.208 ns at the slow
       corner, from ``fit_output``'s fields on ``clk_fit`` through the parity
       tree and the record enable into ``rec_data`` on ``clk_core``. Hold
       repair against the 0.30 ns allowance between the two clock pins put
       five delay cells (3.2 ns) on the launching register's output, which
       the parity path shares. Credits, the engine's busy term, the template
       handshake, window beats, the fit counters and ``win_take`` crossed
       through logic in the same way.
     - high
     - Every signal between the two clocks goes from a register into a plain
       register of the other clock, loaded in every cycle, and only the copy
       feeds logic. The record and its parity are formed on ``clk_fit``, and
       credits are counted as sent on ``clk_fit`` and returned on
       ``clk_core`` (specification, sections 2 and 2.8).
     - Testbench runs ``workload``, ``backpressure``, ``apb`` and the reset
       runs, and partition sign-off ``crossings`` (run R13, pass) and
       ``slack`` (run R13, open at -2.746 ns on engine logic, no longer on a
       crossing)
   * - 2
     - Top sign-off of run R10 missed setup by 0.568 ns from the readout
       FIFO's write count through the level subtraction, the room compare,
       the grant and the pop into the four receive FIFOs' fill counters.
     - high
     - The room is a register, set while the FIFO level and the records in
       the merge's two output stages stay below 255, so the FIFO holds at
       most 255 records and the compare is off the pop path
       (specification, section 3.2).
     - Testbench run ``backpressure`` (the level stops at 255), the readout
       FIFO monitor of ``make ci-probes``, and top sign-off ``slack`` (run
       R18: no path through the FIFO level or the room fails; the top's
       misses lie in ``u_bridge``)
   * - 3
     - The requirements hold the factor for up to 16 active columns in the
       64x64 SRAM, and the design held eight (section 4, change 5).
     - medium
     - One packed row-ordered copy of the triangle (40 words), both
       substitutions from it, 16 slots, and ``CHANGE_LIMIT`` (0x023) resetting
       to 16 (specification, sections 2.4 to 2.6 and 4.5).
     - The engine's unit regression against the model, with windows that
       reach 16 active columns, drops at 16 and limits 0, 3, 8, 16 and 31
       (``tests/engine/regress.sh``), and testbench run ``wide``
   * - 4
     - Review of change 3: with ``CHANGE_LIMIT`` at 16, a three-pulse window
       (pedestal 365) makes nine adds and four drops and takes 1,326 cycles
       (1,316 with the final schedule). Of 3,684 random fits that end with at
       most three pulses, 37 took over 900 cycles. The limit of eight changes
       had bounded them.
     - high
     - Not fixed. The reset value of 16 is what lets the set reach 16 columns,
       so the 900-cycle figure is held for the case that the budget names
       (seven adds and one drop ending at six columns) and for every fit of
       up to eight changes (817 cycles). A longer fit takes longer
       (specification, section 4.7). Open item.
     - ``python3 model/fit.py --worst-case`` prints the bound at both limits,
       and both windows are engine vectors with their cycles checked
   * - 5
     - Review of change 3: the named case with three negative amplitudes in
       its drop took 906 cycles, and the model's check counted only two.
     - high
     - A second divider takes the negative amplitudes in pairs (896 cycles
       with three). Five or six negative amplitudes still give 906 cycles,
       and the model reports them as over the target. Open item.
     - ``python3 model/fit.py --worst-case``, and the window as an engine
       vector
   * - 6
     - Review of change 3: the bench's throughput figure, the mean fit of the
       sustained workload, came to about 906 cycles with the new limit.
     - high
     - The first gradient is taken from the correlator's largest b, the
       amplitudes are written out during the gradient, a rebuilt row starts
       once the row before has its pivot, and the solve's first window is
       four cycles. The figure is 897 cycles.
     - Testbench run ``workload`` (``FIGURE fit_cycles``)
   * - 7
     - Review of change 3: the case generator found no window that ends on a
       drop at the limit, because two-pulse windows never reach 16 changes,
       and the model ran unlimited with a limit of 0.
     - medium
     - The generator searches with four pulses, and the model applies
       max(1, limit) to the five-bit register.
     - ``python3 tests/gen_cases.py``, engine runs at limits 0 and 31
   * - 8
     - Review of change 3: a write of ``CHANGE_LIMIT`` or ``MIN_GRADIENT``
       near a fit's first cycle had no stated outcome.
     - low
     - A fit that starts after the write's ``cfg_ack`` uses the new value.
       For windows already queued the order is free (interface, section 8).
     - None yet
   * - 9
     - The idle figure was 26.4% of the workload against 15% (runs R05 and
       R10). Of the 35.6 mW, 31.9 mW came from each partition's free
       ``clk_core`` branch: its root tree 11.6 mW, the ingest 13.7 mW, the
       queue 4.7 mW and the control block 1.8 mW (all four partitions).
     - high
     - The frame register sits behind a gate enabled by ``adc_valid``. The
       rest of the partition's ``clk_core`` logic sits behind two gates at
       its clock pin, and the top's own ``clk_core`` registers behind one
       root gate, each opened only for a frame's processing, queue writes,
       control accesses, records and credits (specification, sections 3.6
       and 6).
     - ``scripts/idle_power.tcl`` on both levels' routed netlists (run R18,
       10.1%, passes), the gate edge counts of ``make ci-probes``, and
       testbench runs ``idle``, ``queue`` and ``apb``. Run ``idle`` also
       times at the ports what the gates leave visible there: an access to
       each idle partition takes the same time in all four, and a record
       that meets the idle link starts one ``clk_link`` cycle later than one
       that finds the readout branch running
   * - 10
     - Review of change 9: a ``THRESHOLD`` write between a frame's check and
       slot 15 lets channel 15 trigger in slot 15. The next frame's check
       sees no channel above threshold and runs no slots, so the new window
       loses its first sample write.
     - medium
     - A flag set by every slot trigger makes the next frame run its slots
       (specification, section 2.1).
     - A unit test of the ingest outside the repository showed the loss
       with the flag forced off. No testbench run covers it yet.
   * - 11
     - Review of change 9: the edge table gave one edge of the top's gated
       core clock per idle frame, while a four-cycle hold after each frame
       would pass five.
     - low
     - A frame starts no hold. Only the bridge and the merge set it.
     - Clock edges counted in RTL simulation of the idle window
   * - 12
     - Review of change 9: the clock table put the link side's pointer
       synchroniser on the gated link clock, where a write after the FIFO
       emptied could never open the gate again.
     - low
     - The table gives it the free ``clk_link``, as the RTL has it.
     - Testbench run ``backpressure``
   * - 13
     - Sign-off ``rtl`` on the partition of run R05: 136 of 6,570 registers'
       next states differed from the RTL. Synthesis had recoded the divider's
       two-bit ``special`` register as one-hot flops under the RTL's bit
       names, and merged registers that always hold the same value, such as
       the lane selects and slot registers. The carry-save pairs of both
       lanes, ``step_size`` and ``drop`` followed.
     - medium
     - Synthesis keeps registers as written: FSM extraction is off and every
       register carries a keep attribute.
     - Sign-off ``rtl``: 6,570 of 6,570 registers proved on the
       resynthesized netlist of the RTL before the batch; on the batch's
       routed netlist (run R13) 7 of 7 items pass, with 25 of 25,471 compare
       points resting on random cycles

6 Changes for partition closure
===============================

After the changes of section 5 the top closed (run R37: setup +0.130 ns,
hold +0.136 ns, flat skew 0.619 ns at the slow corner, idle 10.1%), but the
partition did not. Its routed setup was -2.178 ns in the engine, -1.098 ns
already after placement, while the same netlist had +1.20 ns at zero wire.
The worst paths ran 40 to 46 gates from ``u_active_set``'s operand select
into a lane's carry-save pair and through the square-root step of
``u_cholesky``, with strings of ``buf_1`` cells on the select nets. The
partition had grown to 50,060 cells, 62.2% of its frozen outline, and the
engine band held 70% to 93% of its area in nearly every 60 um bin. Six
changes followed, each an RTL or flow change after freeze with these runs
as its reason, and were reviewed once in the way of section 1. The table
below gives the changes.

.. list-table::
   :header-rows: 1
   :widths: 4 36 7 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Partition setup of -2.178 ns (run R37, 993 endpoints) on paths from
       the operand select through the multiply in one stage, and through
       the square-root step.
     - high
     - Lane operands from the SRAMs and the other units are registered after
       the select, and every select register is copied so that no select net
       needs more than one level of buffering. The square root becomes a
       multi-cycle unit. Every register-to-register path of the engine fits
       in 4.5 ns at the slow corner at zero wire. The substitution loop stays
       at six registers (finding 14).
     - Zero-wire timing report of the partition by path class
       (``make fit-zero-wire``, run R43: worst register path 4.295 ns, the
       engine's 4.271 ns, none over 4.5 ns). The loop monitor in the four runs of ``make ci-probes`` for
       the six-cycle rows, the engine's unit regression against the model
       (``tests/engine/regress.sh``) and every testbench run for the
       results
   * - 2
     - With ``CHANGE_LIMIT`` at 16, 37 of 3,684 random three-pulse fits of
       the model take more than 900 cycles, up to 1,316.
     - high
     - The 900 cycles hold for a fit that converges with up to three
       pulses. The schedule takes the cycles out with the new latencies
       counted. ``CHANGE_LIMIT`` resets to the smallest value, at least 8,
       with which every fit of the model's random three-pulse set converges.
       A write above 16 stores 16, 0 acts as 1, and a fit keeps the limit
       that stood in its first cycle.
     - Model figures (``python3 model/fit.py --worst-case``, run R41): the
       named case 869 to 889 cycles with one to six negative amplitudes,
       eight adds 813, and 92 of the 4,096 random three-pulse fits over 900
       at the reset limit of 16 (open, ``factor_cycles``). Testbench run
       ``workload`` (``FIGURE fit_cycles`` 846). Testbench run ``wide``:
       writes during fits and the read-back of writes above 16. Run ``apb``
       reads the reset value against the bench's one constant,
       ``default_changes``
   * - 3
     - The ``rec_horizon`` registers stand about 1 mm from their pins
       (-0.383 ns on the output budget, run R37), and the ``ts_frame``
       compare about 1.1 mm from its pins.
     - medium
     - ``rec_horizon`` gets one more register stage beside its pins, so the
       merge sees it one ``clk_core`` cycle later and holds a record at most
       that much longer. ``ts_frame`` is registered beside its pins before
       any compare, and record stamps keep their place against the ADC
       frames.
     - The order check of every testbench run and the quiet-partition
       segment of run ``backpressure``; runs ``backpressure`` and ``pileup``
       of ``make ci-probes`` with the merge's horizons one and two edges
       late (a lag of 2,000 edges is seen to fail the segment's latency
       bound). The frame field of every record in every run, and run
       ``reset_core``'s frames on and right after the reset's release.
       The 246 north-port registers placed in the pin gap beside their pins
       (run R43c)
   * - 4
     - The outline fixed at the first freeze gives the grown partition a
       starting utilization of 62.2% against the specification's 52%.
     - medium
     - At the new freeze the partition outline is computed again from the
       frozen netlist at 52%, and the 2:1 top follows with channels of at
       most 40 um. The outline then joins the limits.
     - Floorplan check in CI (``make ci-floorplan``) on the outline of
       1,188 x 2,177.28 um, 51.7% at the start (run R43c). The outline is not
       yet in the limits
   * - 5
     - The engine band holds 70% to 93% of its area in nearly every 60 um
       bin, the band beside the window SRAMs 3% to 8%, and the control port's
       bus to the ingest takes the vertical tracks at the engine's east
       corner.
     - high
     - Bands are sized from each unit's synthesized area at 60% at most,
       with the engine between the template and factor SRAMs, and the
       control port's bus runs clear of the engine band with a register
       stage where it is long.
     - Placement report of the partition (run R43c,
       ``runs/r42_partition_floorplan.rst``): densest engine bin 73.2% after
       global placement, no global-route overflow, setup -0.060 ns after
       placement
   * - 6
     - The partition's ECO stage read the extraction without timing the nets
       that its repairs make, so those nets were timed without wires.
     - medium
     - The partition's ECO stage times those nets on placement estimates
       before it reads the extraction, as the top's does.
     - Partition ECO run R46 (``runs/r46_partition_route.rst``): with the
       estimates the stage stopped twice in its setup repair (GRT-0703).
       Traced on R46's database (``runs/r46_wire_rc.rst``): the repair
       removed a buffer (``u_ingest/fanout39316``) inside the incremental
       global route, which holds no route of the routed database. The
       setup repair now removes no buffer, and the nets are timed on their
       estimates. Run R47's three passes ran through (record
       ``runs/r47_closure.rst``); their repairs read within 0.09 ns of the
       extraction after routing (third pass -0.003 ns repaired, -0.084 ns
       extracted)

The review gave five findings, numbered after the thirteen of section 2. The
table below gives them.

.. list-table::
   :header-rows: 1
   :widths: 4 36 7 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - An operand register after the lane select would also sit in the
       substitution loop. A solved element would pass the select, the
       operand register, two multiply stages, the subtraction, and the
       reciprocal multiply's select and register, eight registers a row
       against six, about 130 to 140 cycles more on the named fit.
     - high
     - The loop's two operands are selected in the subtraction and result
       stages, whose registers feed the multiplier. Only the SRAMs' and
       other units' operands take the new stage.
     - The loop monitor of ``make ci-probes``: in every row of every
       substitution the next row's multiply reads the element solved last
       from lane 0's operand register, its subtraction follows the result
       stage by the row period less three cycles, and the next element is
       solved three cycles after it, six cycles a row while the period is six
       (seen to fail with an expected period of five and of seven). The
       engine's unit regression counts cycles against the model
   * - 15
     - A multi-cycle square root lies on the serial chain. Back substitution
       after an add waits for the new pivot's reciprocal, and each row
       rebuilt after a drop waits for the one before, 13 square roots in
       series for seven adds and a drop of the first column.
     - medium
     - The latency is set in the model first and charged once per add and
       once per rebuilt row. A rebuilt row's products start before the
       previous row's reciprocal is ready, so that only its last element
       waits.
     - Model worst case with the square root's 15 cycles: the named case
       869 to 889 cycles (run R41). The engine's unit regression (``tests/engine/regress.sh``) against the
       model's cycle counts
   * - 16
     - A reset change limit of 8 would meet 900 cycles by cutting the long
       three-pulse fits short, unconverged. Eight adds without a drop also
       had to be shown.
     - high
     - The 900 cycles apply to converged fits, and the schedule takes the
       cycles out. The reset limit is the smallest with which every fit of
       the model's random three-pulse set converges, at least 8. A shortfall
       stays a listed miss with the share of fits that it leaves.
     - Model figures over the random three-pulse set, the named case with
       one to six negative amplitudes and eight adds (run R41): 92 of 4,096
       fits over 900, a listed miss (``factor_cycles``); the named case and
       eight adds within 900. Testbench run ``workload`` (``FIGURE
       fit_cycles`` 846)
   * - 17
     - Copied select registers have identical inputs, and synthesis merges
       such registers, so the netlist would keep one register per select bit
       and placement would build the buffer tree again.
     - medium
     - The copies carry a keep attribute and are kept by the flow.
     - Count of select registers in synthesis: 340 in kept copies (run R38).
       Buffer levels on each select net after placement, ``make
       fit-select-levels`` on R43c (record of R45): 378 kept registers; every
       operand and register-file select copy reaches at most 9 gates
       through at most 3 buffers or inverters, the interpolation step's
       slot selects 16 or 17 gates through up to 5
   * - 18
     - A 4.5 ns zero-wire rule for every engine path fails on every SRAM
       read, whose clock to output is 5.3 ns at the slow corner.
     - low
     - The rule covers register-to-register paths. A path launched by an
       SRAM ends at a wrapper register beside the macro's pins, with
       positive slack at placement.
     - Zero-wire timing by path class: every SRAM read ends at its wrapper
       register with 2.040 ns or more to spare (run R43). Placed timing by
       path class, ``make fit-placed-classes`` on R43c (record of R45):
       every SRAM read ends at its wrapper register with 1.117 ns or more
   * - 19
     - A reset register stage in each unit would sit behind that unit's
       clock gate. After ``rst_core_n`` rises with ``clk_fit`` stopped, a
       template write raises ``fit_clk_en``, and the first ``clk_fit`` edge
       would only release the stage, so the engine would still be in reset
       on the edge that takes the write. The queue would lose the first
       trigger after reset the same way.
     - high
     - No reset stage in the units. The raw reset drives only the
       synchroniser's stages beside its pin, and the synchronised reset
       reaches the units through a buffered tree timed for recovery and
       removal in one core period. Scan holds the synchronised reset
       inactive.
     - Testbench runs ``reset_core`` and ``reset_all``: the first template
       write after the reset at 12 and 4 phases, read back, with no trigger,
       and triggers in the first frame that can trigger, every record
       checked. A scratch RTL copy with a reset stage behind ``clk_fit``
       still passes these runs, because ``clk_fit`` passes a few edges after
       the reset releases, so the finding is guarded by the RTL's structure
       and not by a failing run. Recovery and removal are timed at sign-off
   * - 20
     - A reset stage is a scan flop in a chain. Shifting a 0 into it clears
       its unit, and every chain through that unit unloads zeros.
     - high
     - No reset stage outside the synchronisers. A stage that cannot be
       avoided sits in the synchroniser wrapper on the ungated branch,
       bypassed by ``scan_mode`` as the synchroniser is.
     - Scan shift through every chain of both levels on the final netlists
       (``scripts/scan_shift.tcl``); not yet run on the RTL of this batch
   * - 21
     - The skew split (0.30 ns inside a partition, 0.10 ns between partition
       pins, 0.30 ns for the top) and a top share of 0.6 ns did not match
       run R46t, where the partition pins lay at least 0.126 ns apart and
       the latest pin 0.717 ns from the port. With 5% OCV on about 4.2 ns
       of unshared clock path the split also exceeded 0.7 ns.
     - high
     - Skew and insertion are read at each corner without derate, as the
       flat clock script reads them, with OCV carried by setup and hold.
       The top's share is 0.72 ns, the partition's at most 3.9 ns, and the
       partition pins are balanced within 0.10 ns (specification, section
       6.4). The partition's tree is balanced at every leaf, at the tree and
       again in the ECO.
     - Flat clock script on the routed design at slow, typical and fast, and
       the partition's table of arrival by gate group in the run record
