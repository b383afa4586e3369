.. ===========================================================================
.. r40_port_registers.rst
.. Port registers, ingest bus and change limit range
.. ===========================================================================

Port registers and ingest bus (R40)
===================================

Sign-off of R36 and R37 left two port paths of the partition open beside
the engine's setup. The ``rec_horizon`` outputs missed their 30% budget by
0.383 ns (27 of 167 endpoints), because their registers load from the
queue's horizon and stood about 1 mm from the pins. ``ts_frame[9]`` into
``time_changed`` missed by 0.111 ns at the typical corner, because the
32-bit compare sat with the queue's copy of the time base about 1.1 mm from
the pins. R28 had moved such registers beside the pins after placement,
and the ``ts_frame`` path got worse (-1.082 ns against -0.810 ns). The
control port's pedestal and threshold bus, 384 nets from the control port's
fence beside the window SRAMs to the ingest band, and the control port's own
nets from the north gap took the vertical tracks at the engine's east corner.

Changes
-------

The RTL now gives each of these paths a plain register at the pin side and
a second stage inward (commits ``b6f6239``, ``02c9bd6``, ``790c808`` and
``e4da250``):

* ``ts_frame`` is registered in ``ts_frame_port``, a free ``clk_core``
  register. Window stamps and the horizon are formed from it, and
  ``time_changed`` compares it with the queue's copy (``u_queue/ts_copy``),
  so every window stamp is the same as before relative to the ADC frame.
  The flag is now cleared by any need of the queue gate instead of by the
  open gate, so a change of the time base in the gate's last hold cycle
  also reaches ``rec_horizon``.
* ``rec_horizon`` leaves through ``u_output/horizon_stage`` and
  ``u_output/rec_horizon``, one cycle later than before.
* The pedestal and threshold registers move from ``fit_ctrl`` to
  ``fit_ingest``, still on clk_queue, and the control port reaches them
  through ``ingest_bus_write``, ``ingest_bus_address``, ``ingest_bus_data``
  and ``ingest_bus_rdata``, 30 nets instead of 384.
* A write of 17 to 31 to ``CHANGE_LIMIT`` stores 16. The reset value is the
  one constant ``CHANGE_LIMIT_RESET`` in ``fit_ctrl``, still 16, and the
  ``clk_fit`` copy now resets to 0.

The table below gives the register bits of each unit, counted by Yosys
(``proc``, ``opt``, ``stat -width``) on the RTL of ``d5d36e7`` and of
``e4da250``, before any flow step.

==========  ======  =====  ==================================================
Unit        Before  After  Change
==========  ======  =====  ==================================================
psd_fit     221     283    ``ts_frame_port`` 32, ingest bus 30
fit_ingest  1,445   1,829  Pedestals and thresholds, 384 moved in
fit_ctrl    685     303    384 moved out, two ingest access steps
fit_queue   616     616    ``ts_port`` became ``ts_copy``
fit_output  613     645    ``horizon_stage`` 32
Total       3,580   3,676  96 more a partition, 384 in the block
==========  ======  =====  ==================================================

The engine, the reset synchroniser and the clock gates are not counted, and
none of them changed. The flow's synthesis (``make
build/flow/psd_fit/synth.v``, 4 threads, 1 min 19 s) gives the figures
below, each unit without its submodules.

==========  ===============  ===============
Unit        Cells before     Cells after
==========  ===============  ===============
psd_fit     308              374
fit_ingest  5,260            6,489
fit_ctrl    2,507            1,482
fit_queue   2,307            2,310
fit_output  1,918            2,000
Partition   50,060           50,342
Area        1,016,343 um2    1,023,683 um2
==========  ===============  ===============

The netlist keeps the names that the floorplan needs: ``ts_frame_port``
and the ``ingest_bus_`` registers in ``psd_fit``, ``horizon_stage`` and
``rec_horizon`` in ``fit_output`` and ``ts_copy`` in ``fit_queue``.

Bench
-----

``signoff run signoff/psd_fit.toml --only lock,design,bench`` and the same
for ``psd_top`` ran on ``d5d36e7`` and on ``e4da250``. Before::

    PASS  bench        16 of 16 items passed, 53 s
    SIGNOFF PARTIAL psd_fit (not signed off): 2 passed; not applicable: lock; ...

    PASS  bench        17 of 17 items passed, 70 s
    SIGNOFF PARTIAL psd_top (not signed off): 2 passed; not applicable: lock; ...

After::

    FAIL  bench        15 of 16 items passed, 73 s
            fail run/test=apb: BENCH FAIL, after: ERROR 1136852.9 ns: CHANGE_LIMIT (808c) reads 00000010, expected 00000018; ...
    figures: bench_mac_lanes=2 ... bench_fit_cycles=897 ...
    SIGNOFF FAIL psd_fit (not signed off): 1 passed; failed: bench; not applicable: lock; ...

    FAIL  bench        16 of 17 items passed, 90 s
            fail run/test=apb: BENCH FAIL, after: ERROR 1136852.9 ns: CHANGE_LIMIT (808c) reads 00000010, expected 00000018; ...
    SIGNOFF FAIL psd_top (not signed off): 1 passed; failed: bench; not applicable: lock; ...

The lock check had no locked set beside this checkout to compare.

The run ``apb`` has exactly two errors, at 1,136,852.9 ns and
1,258,352.9 ns, in partitions 2 and 3. Each wrote a random word to
``CHANGE_LIMIT`` whose field is above 16 (24 and 22) and expects the field
back, while the register now stores 16 as the interface requires. Every
other check of ``apb`` passed, the pedestal and threshold reads included,
and no check of a cycle failed. A scratch copy of the bench whose one
``CHANGE_LIMIT`` check expects the clamp, not kept, ended ``apb`` with
``BENCH PASS`` on the same seed. The run stays failing until the bench
expects the clamp. ``make ci-probes`` (edge counts at every gated clock pin,
3,008 idle edges as before) and ``make ci-xcheck`` passed.

Ports, cycle by cycle
---------------------

A monitor bound into the bench for this run only logged partition 0's
ports and clk_queue edges on ``d5d36e7`` and ``790c808`` with the same
seed. The table
below compares them.

===========================================  ==============  ==============
Item                                         ``d5d36e7``     ``790c808``
===========================================  ==============  ==============
clk_queue edges in an idle frame             3, t+3 to t+5   3, t+4 to t+6
clk_queue edges in the idle window           1,797           1,797
``rec_horizon`` after ``ts_frame`` changes   4 cycles        5 cycles
``rec_horizon`` past a window's last record  cycle c+3       cycle c+4
``cfg_ack`` of PEDESTAL or THRESHOLD (idle)  r+3             r+5
``cfg_ack`` of other registers (idle)        r+3             r+3
Workload records merged, order               493             same 493
Workload records, merge output later by      --              0 to 3 cycles
===========================================  ==============  ==============

Here t is the edge at the end of the frame strobe's cycle at the port, c the
cycle of a window's last ``rec_valid`` and r the cycle in which ``cfg_req``
rises, with clk_queue stopped. Of the 493 merged records, 186 left in the same cycle, 148 one cycle later,
109 two and 50 three, through later horizons and the credits that follow
them. Every stamp and record was equal, and ``rec_horizon`` equalled
``rec_stamp`` in the cycle of each of partition 0's 123 records. Outside
the idle window the run ``idle`` shows 144 clk_queue edges more (13,085
against 12,941), 140 of them two for each of its 70 pedestal and threshold
accesses.

Not checked
-----------

No flow step ran on the new RTL, so the port budgets, the ingest bus's
placement and the ``ts_frame`` path are not yet measured. The floorplan
must place ``ts_frame_port``, ``u_output/rec_horizon`` and the
``ingest_bus_`` registers by name, because the partition's own registers
join the fence of the cells they drive and ``ts_frame_port`` would go to
the queue's. The 32 free ``clk_core`` registers of ``ts_frame_port`` add
about 0.45 mW to the four partitions' idle power by the kit's typical
Liberty clock-pin energy, not counting the tree's buffers (estimate, against
15.35 mW of R18 and a limit of 22.9 mW). Mutants and coverage did not run, because the bench does not
pass. The engine's unit regression builds none of the changed files, and
``sh tests/engine/regress.sh`` still ends ``failures 0`` (15 runs,
``UNITS PASS``). Two of its runs drive a change limit of 31 straight into the
engine, a value that the register can no longer hold.

Far registers for the north ports (R40b)
----------------------------------------

The integrated partition, placed in its new outline of 1,188 um by
1,965.60 um with every north port register in the pin gap beside its pin,
had -0.310 ns of setup after placement and -1.112 ns after the clock tree.
The table below gives the worst ``clk_core`` paths of those reports.

=====================================================  ===========  ==========================================
Path                                                   Slack        Cause
=====================================================  ===========  ==========================================
``u_ingest/slot_channel`` to ``u_queue/memory_wdata``  -1.112 ns    300 um from the ingest band, then fanout
                                                       (tree)       strings of the channel select; the two
                                                                    gated branches 0.43 ns apart
``u_queue/queue_level`` to ``u_queue/head_stamp``      -0.993 ns    Count compare fanned out to the 32 bits
                                                       (tree)
``ts_frame_port`` to ``u_queue/horizon``               -0.637 ns    1.4 mm from the pin gap, then the stamp
                                                       (tree)       subtraction and the horizon select
``u_ctrl/addr_port`` to ``u_ctrl/cfg_rdata``           -0.003 ns    Read mux 1.4 mm from both registers,
                                                       (placed)     which stand in the pin gap
=====================================================  ===========  ==========================================

Changes
~~~~~~~

Three commits (``05170e4``, ``89abd1a`` and ``cec0fb3``) make every path
between a pin-gap register and the rest of the partition register to
register:

* The queue registers each slot before using it, with the channel decoded
  one-hot into three kept copies of 16 bits, and each channel decodes its
  next write from its own frame counter. Registered empty, single and full
  flags drive the head stamp, the horizon, the refill read and the drop.
* The queue reads the time base only through its own clk_queue copy
  ``u_queue/time_base``. The time-base flag compares ``ts_frame_port`` with
  the twin ``ts_frame_seen`` beside it. ``rec_horizon`` loads the horizon
  directly, and ``horizon_stage`` is gone.
* The control port's four port registers feed plain copies in
  ``fit_ctrl`` (``access_request``, ``access_write``, ``access_address``,
  ``access_data``), and ``cfg_ack`` and ``cfg_rdata`` copy ``acknowledge``
  and ``read_data``.
* ``fit_clk_en`` copies ``clock_request``, which holds for three cycles.
  The ``RECORDS`` counter counts ``rec_sent_core``, its own copy of the send
  strobe, instead of ``rec_valid``.

Structure
~~~~~~~~~

A script run for this record only (OpenSTA on ``synth.v``, not kept)
listed, for each register whose data input is a north input port, the
endpoints that its output reaches through logic, and for each register that
drives a north output port, the startpoints that reach its data input
through logic. The table below sums them over the bits of each register,
on the netlists of ``b585e19`` and ``cec0fb3``.

=================================  ==========================  ==========================
Pin-gap registers                  Before                      After
=================================  ==========================  ==========================
``ts_frame_port``                  1,616 endpoints, up to 20   32, the time-base flag
                                   cells deep                  compare beside it
``u_ctrl/req_port``                223, up to 11               0
``u_ctrl/we_port``                 186, up to 7                0
``u_ctrl/addr_port``               2,653, up to 15             0
``u_ctrl/wdata_port``              25, 1                       0
``request_seen``, ``credit_seen``  4 each, the queue gate's    Same
                                   enable
``u_ctrl/cfg_rdata``               19,161 startpoints, up to   0
                                   15 cells deep
``u_ctrl/cfg_ack``                 25, up to 13                0
``u_ctrl/fit_clk_en``              17, up to 9                 0
``u_output/rec_horizon``           0                           Two inverters, because
                                                               the horizon and its pin
                                                               register are set flops
=================================  ==========================  ==========================

The record, stamp and ``fit_index`` registers were plain copies before and
are unchanged.

Zero wire
~~~~~~~~~

``make fit-synth NUM_CORES=4 && make fit-zero-wire NUM_CORES=4`` (1 min
23 s) ends ``ZERO WIRE PASS`` on both netlists. The table below gives the
worst register-to-register path of each unit outside the engine at the slow
corner without wires, against the 4.5 ns of the specification.

================  =========  =========  ===================================================
Unit              Before     After      Worst path after
================  =========  =========  ===================================================
u_queue           3.465 ns   3.147 ns   ``u_queue/time_base`` to ``u_queue/head_stamp``
u_ctrl            3.509 ns   3.480 ns   Counter increment (``dropped``)
u_ingest          3.588 ns   3.518 ns   ``u_ingest/slot`` to ``slots_triggered``
u_output          4.403 ns   4.316 ns   Format stage, ``state`` to ``pending``
psd_fit           2.838 ns   2.118 ns   ``u_queue/taken_count`` to ``queue_hold``
u_gate_queue      3.716 ns   3.024 ns   ``u_queue/taken_count`` to the gate's enable
u_gate_ingest     0.836 ns   1.826 ns   ``u_ingest/slot_valid`` to the gate's enable
Engine, worst     4.225 ns   4.223 ns   Lane 0 product to operand (unchanged RTL)
================  =========  =========  ===================================================

The queue now has 803 register endpoints (661 before) and ``fit_ctrl`` 347
(267). The flow's synthesis gives the figures below.

==========  ===========  ===========  ==============  ==============
Unit        Cells        Cells        Flip-flops      Flip-flops
            before       after        before          after
==========  ===========  ===========  ==============  ==============
psd_fit     374          406          283             316
fit_queue   2,316        2,652        616             757
fit_ctrl    1,482        1,568        303             383
fit_output  1,958        1,883        645             613
Partition   52,453       52,688       --              --
Area        1,066,941    1,078,260    --              --
            um2          um2
==========  ===========  ===========  ==============  ==============

The area grows by 1.1%, which the outline of the new freeze must absorb.

Bench and cycles
~~~~~~~~~~~~~~~~

``signoff run signoff/psd_fit.toml --only design,bench --out build/so_fit
-j 4`` and the same for ``psd_top`` with ``--out build/so_top`` ran on
``cec0fb3``::

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 78 s
    figures: bench_mac_lanes=2 ... bench_fit_cycles=978 ...
    SIGNOFF PARTIAL psd_fit (not signed off): 2 passed; ...

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        17 of 17 items passed, 96 s
    SIGNOFF PARTIAL psd_top (not signed off): 2 passed; ...

The same partition run on ``b585e19`` also passed 16 of 16, with
``bench_fit_cycles=979``. The longest fit is one cycle shorter because
windows reach the engine one cycle later, which shifts the next window's
correlation against the current fit.

``make ci-probes NUM_CORES=4`` fails in its build, with eight errors, all
in the substitution-loop monitor of the bench, which still names
``select_a0`` and ``select_b0`` of ``u_active_set``. The engine pipeline
replaced them with the copies ``select_a0_low`` and ``select_a0_high``
(and the same for ``b0``), so no probe run starts. A scratch copy of the
bench without the loop monitor, not kept, ran the four probe runs
(``backpressure``, ``idle``, ``backpressure`` with a horizon lag of 1,
``pileup`` with a lag of 2) on both commits, and all passed. A monitor in
that copy measured partition 0's ``rec_horizon`` after each window's last
record, and a second scratch bench of the partition alone measured the
control port and the time base with the queue branch stopped. The table
below compares them.

===========================================  ==============  ==============
Item                                         ``b585e19``     ``cec0fb3``
===========================================  ==============  ==============
Idle gated edges (``idle``)                  3,008           3,008
clk_queue edges in an idle frame             3               3
``rec_horizon`` after ``ts_frame`` changes   t+7             t+7
``rec_horizon`` past a window's last record  c+4 (206 of     c+3 (206 of
                                             206 windows)    206 windows)
``cfg_ack`` of other registers (idle)        r+3             r+5
``cfg_ack`` of PEDESTAL or THRESHOLD (idle)  r+5             r+7
Register write takes effect (idle)           r+3             r+4
PEDESTAL or THRESHOLD write takes effect     r+4             r+5
``cfg_ack`` after ``cfg_req`` falls          2 cycles        4 cycles
``fit_clk_en`` after a TEMPLATE request      r+4             r+6
``tpl_req`` after ``fit_clk_en`` rises       4 cycles        4 cycles
===========================================  ==============  ==============

The interface's control-port table, the fall of ``cfg_ack`` and the
horizon's c+3, and the specification's sections 2.1, 2.2, 2.8, 2.9, 3.2,
6.1, 6.2 and 6.6, give the new cycles. Every stamp and record is as
before.

Not checked
~~~~~~~~~~~

No layout step ran on the new netlist, so the placed and post-tree slack
of these paths is not yet measured. The clock-gate enables are still
formed from registers across the partition, from the queue to the queue
gate beside the ``clk_core`` pin (3.024 ns at zero wire). The after-tree
report also lists the path-delay group from ``rst_core_n`` through the
reset synchroniser's scan bypass into the queue's reset pins (-0.811 ns),
which these changes do not touch. The flip-flops that the new copies add
on clk_queue take about 400 flip-flop edges a partition in each idle frame,
about as many as ``ts_frame_port`` on the free clock, so about 0.35 mW for
the four partitions by the same estimate (not measured).
