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
