.. ===========================================================================
.. specification.rst
.. Design, floorplan and clocking of the PSD back end
.. ===========================================================================

==============================
PSD back end: specification
==============================

1 Design
========

The PSD back end is the digital back end of a 64-channel crystal calorimeter
readout chip on IHP SG13G2. It takes 12-bit ADC frames from the converter
array on its south edge, finds pulses with a self-trigger, resolves piled-up
pulses by a non-negative least-squares fit against fast and slow templates,
and sends one 64-bit hit record for each resolved pulse to the serializer on
its north edge. Each record carries the fast-to-slow discriminant that
separates particle types. The ports, registers, record format, link framing
and resets seen from outside are given in the interface and are not repeated
here.

The block is built at two levels. The partition ``psd_fit`` serves 16 channels.
It is hardened once and placed four times in the top as ``u_fit0`` to
``u_fit3``, where ``u_fitp`` serves the global channels 16p to 16p+15. The top
``psd_top`` holds the four partitions, the time base, the time-ordered merge,
the readout FIFO, the link and the APB3 register block. The planned sizes are
given in the table below. They are the estimates from which the floorplan of
section 8 is derived, and the first synthesis replaces them.

===========  ==========  ===============  =====  ==============================
Level        Placed      Cells each       SRAMs  Sign-off configuration
===========  ==========  ===============  =====  ==============================
psd_fit      4 times     18,000           4      ``psd_fit``
psd_top      once        10,000 own       2      ``psd_top``
Block        --          82,000           18     --
===========  ==========  ===============  =====  ==============================

The number of multiply-accumulate lanes in each partition is the build
parameter ``MAC_LANES`` (1 to 4, default 2). The top reads it from the
partition's build file, reports it in the ``BUILD`` register and never
overrides it.

1.1 Clocks and modes
--------------------

The block has three clock inputs, asynchronous to each other. The partition
has a second clock pin that carries a copy of ``clk_core`` gated at the root,
and gates its own ``clk_core`` at the pin (section 6.2).
The table below gives the clocks in functional mode.

==========  ======  =========  ====================================================
Clock       Period  Frequency  Source
==========  ======  =========  ====================================================
clk_core    7.5 ns  133 MHz    Top port, at the trunk root
clk_fit     7.5 ns  133 MHz    ``clk_core`` through the partition's root gate
clk_link    25 ns   40 MHz     Top port, readout link
clk_apb     50 ns   20 MHz     Top port, register interface
==========  ======  =========  ====================================================

The block has two modes. In ``func`` the clocks are as above and ``scan_en``
and ``scan_mode`` are 0. In ``shift`` every clock runs at 40 ns (25 MHz),
``scan_en`` and ``scan_mode`` are 1, and every register is on a scan chain
(section 7).

1.2 Targets
-----------

The targets below are the specification's limits. The sign-off limits of each
level are taken from them, and none is relaxed.

==============================  ===================================================
Target                          Limit
==============================  ===================================================
Core clock                      133 MHz at the slow corner (1.08 V, 125 C) with
                                5% OCV, hold also at the fast corner
Clock uncertainty               0.22 ns setup, 0.05 ns hold, every clock and mode
Scan shift                      25 MHz on every clock
Port budgets                    Section 6.5
Core clock insertion delay      At most 5.1 ns to any register
Core clock skew                 At most 0.7 ns
Fit time                        900 cycles at two lanes for a fit that ends with up
                                to three pulses, scaling as 1800 / ``MAC_LANES``
Idle standard-cell power        At most 15% of the sustained workload's, with frames
                                still arriving below threshold
Partition utilization           52% at the start (planned)
Channels between partitions     At most 40 um, plain (no cells)
Signal layers                   Metal1 to Metal5
Supply layers                   Metal5 and TopMetal1, with TopMetal2 left to the
                                chip
Static IR drop                  3% per rail in all, 2.0% in a partition and 1.0%
                                in the top
Outline                         2:1 rectangle, fixed at RTL freeze
==============================  ===================================================

2 Partition units
=================

A frame brings one sample of each of the partition's 16 channels once every
16 cycles, which is 8.3 MS/s per channel. The partition subtracts pedestals,
triggers on a threshold, queues 16-sample windows, fits each window and sends
one record for each pulse found. The units are listed below in data-path
order with the clock of each.

==================  =========================  ==================================================
Unit                Clock                      Function
==================  =========================  ==================================================
fit_ingest          ``clk_core``               Frame register, pedestal, trigger, pre-trigger
                                               samples
fit_queue           ``clk_core``               Window queue in two 256x48 SRAMs, record horizon
fit_correlator      ``clk_fit``                Projection b = A'y onto the 16 columns
fit_active_set      ``clk_fit``                Lawson-Hanson column choice, step and drop
fit_cholesky        ``clk_fit``                Factor of the active Gram submatrix in the
                                               64x64 SRAM
fit_solve           ``clk_fit``                Forward and back substitution
fit_mac             ``clk_fit``                Multiply-accumulate lanes, ``MAC_LANES`` copies
fit_output          ``clk_fit``, ``clk_core``  Discriminant and record format on ``clk_fit``,
                                               record port on ``clk_core``
fit_ctrl            ``clk_core``               Control port, counters, clock request
==================  =========================  ==================================================

The five units from ``fit_correlator`` to ``fit_mac`` form the fit engine
``fit_engine``, which also holds the template SRAM and the factor SRAM. Paths
between ``clk_core`` and ``clk_fit`` registers are ordinary synchronous paths,
because both clocks leave the same root in the same phase. A signal that a
``clk_fit`` register drives into ``clk_core`` logic changes only while
``clk_fit`` runs, and section 6.2 keeps ``clk_fit`` running long enough for
every one-cycle pulse of such a register to be cleared.

2.1 fit_ingest
--------------

``fit_ingest`` registers ``adc_data`` at the port with ``adc_valid`` as its
load enable, then holds the frame and the five samples of each channel that
precede it. It also holds ``PEDESTAL[c]`` and ``THRESHOLD[c]``, which every
frame's check reads at once, so the 384 bits of settings stay in the ingest
band and only the ingest bus of section 2.9 reaches them from the control
port. In the cycle after the frame reaches the port register, all 16
channels are compared at once with their thresholds. The channel slots then
run only for a frame that needs them, that is a frame in which an armed
channel is above its threshold at the check, in which any window is open at
the check, or whose check falls while the previous frame's slots have found a
trigger. In the sixteen cycles after such a frame
it hands the queue one channel a cycle, channel 0 first, and one pedestal
subtractor and one threshold compare decide each channel's trigger in its own
slot. For channel c it forms the 13-bit signed difference of the raw sample
and ``PEDESTAL[c]`` and triggers the channel when that difference is greater
than ``THRESHOLD[c]``, so a threshold of 0xFFF never triggers. No channel
triggers in the first four frames after reset, because a window needs its
pre-trigger samples. A frame whose slots do not run changes nothing in the
queue, so the check only saves the sixteen cycles of clock (section 6.2).

The check and the slot compare use the same rule, but a write to
``PEDESTAL[c]`` or ``THRESHOLD[c]`` that lands between them is seen only by
the slot compare. A write that lands while a frame runs no slots therefore
applies from the next frame. A channel that triggers in slot 14 or 15 opens
its window only after the next frame's check, and the check may not have seen
it above threshold if a setting changed in between. A flag set by every slot
that finds a trigger, and the slot compare of the check cycle itself (slot 15
of the previous frame), therefore also make the next frame run, so the window
always gets its write at k = 1.

The table below gives the slot that it
passes to ``fit_queue``, all registers on ``clk_core``.

===============  =====  =========================================================
Signal           Width  Meaning
===============  =====  =========================================================
slot_valid       1      A channel is on the slot, 16 cycles a frame
slot_channel     4      Channel c
slot_trigger     1      Channel c triggers in this frame
slot_samples     72     Raw sample of this frame at [11:0], and the sample a
                        frames earlier at [12a+11:12a] (a = 1 to 5)
slot_pedestal    12     ``PEDESTAL[c]`` used by the compare
===============  =====  =========================================================

A frame whose ``adc_valid`` is high at the port in cycle t is in the port
register in cycle t+1 and the frame register in cycle t+2, its check is made
in cycle t+1, and its channel slots, if they run, are on the slot registers
in cycles t+3 to t+18. The queue registers each slot once more and handles
it one cycle later, in cycles t+4 to t+19 (section 2.2). ``ts_frame`` takes
the frame's count in cycle t+2 (the interface, section 4.1), the partition's
time-base register holds it from cycle t+3 on and the queue's copy from
cycle t+4 on, so while the queue handles the slots its copy less one is the
frame's internal number.

The pedestal and threshold registers are on the clk_queue branch with the
control port, so a write needs no clk_ingest edge. A write lands on the edge
after the ingest bus carries it (section 2.9). The check and the slot compare
read the registers as they stand in their own cycle.

Both compares test whether s - p - t - 1 is not negative, for sample s,
pedestal p and threshold t, as the carry into bit 13 of s + ~p + ~t + 1, so
each takes a single carry chain. The slot compare is made in the cycle before
its slot. The slot is kept as a count and as a one-hot flag, whose rotation
selects the next channel's sample, pedestal and threshold, and the result is
registered together with the sample and the pedestal that the slot passes
on. A setting written on the edge that starts the slot is taken from the
ingest bus for that compare, so the rule above holds unchanged.

2.2 fit_queue
-------------

A trigger opens a window of 16 samples of its channel. Samples 0 to 3 are the
four pre-trigger samples (sample 0 the oldest), sample 4 is the trigger frame,
and samples 5 to 15 are the eleven frames that follow. The stamp of a window
is the internal frame number of its sample 0. The two 256x48 SRAMs are used
side by side as one 96-bit word at one address, and window w (0 to 84, in a
ring) takes the three words below, so the queue holds 85 windows.

=======  ================================================================
Address  Contents
=======  ================================================================
3w       Samples 0 to 7, sample k at [12k+11:12k]
3w+1     Samples 8 to 15, sample k at [12(k-8)+11:12(k-8)]
3w+2     [3:0] channel, [35:4] stamp, [47:36] pedestal, [95:48] zero
=======  ================================================================

Each channel writes at most once a frame, in its own slot, so 16 triggers in
one frame never lose a write. The table below gives the writes of a window by
frame k of the window, where k = 0 is the trigger frame, and field f of a word
is its bits [12f+11:12f]. The header is
written in the trigger frame, where its stamp and pedestal are exact, so
samples 0 to 5 follow one frame later, when sample 0 is five frames old.

===  ==================  ===========================
k    Address             Contents
===  ==================  ===========================
0    3w+2                Header
1    3w, fields 0-5      Samples 0 to 5
3    3w, fields 6-7      Samples 6 and 7
8    3w+1, fields 0-4    Samples 8 to 12
11   3w+1, fields 5-7    Samples 13 to 15, complete
===  ==================  ===========================

The ingest's slot registers stand about 300 um from the queue, so the queue
registers every slot before any logic uses it, and decodes the channel into
three one-hot copies of 16 bits (``select_state``, ``select_base`` and
``select_update``), each driving at most 16 loads. Each channel decodes its
next write from its own frame counter, so the selects only pick flags.
Registered flags of an empty, a single and a full queue drive the head
stamp, the horizon, the refill read and the trigger drop, so no count
compare lies on those paths.

Reads use every cycle without a write. Triggers of one frame are taken in
channel order. A trigger that finds all 85 windows allocated is dropped and
counted in ``DROPPED``, and the channel can trigger again on the next frame. A
channel does not trigger again while its own window is open. A window's three
addresses are freed when the read of its header beat is issued, and
``QUEUE_LEVEL`` counts the windows allocated and not yet taken.

The queue passes complete windows to the engine in the order in which they
were opened. The table below gives the window transfer. A beat reaches the
engine three cycles after its read is issued. The engine may take a second
window while it fits the first, and holds at most two.

================  ==========  =====  ===================================================
Signal            Clock       Width  Meaning
================  ==========  =====  ===================================================
win_ready         clk_core    1      A complete window is at the head and not yet taken
win_take          clk_fit     1      One-cycle pulse, the engine takes the head window.
                                     It pulses again only after beat 2 has arrived.
win_beat_valid    clk_core    1      A beat is on ``win_beat_data``, to be captured in
                                     this cycle
win_beat_index    clk_core    2      Beat 0, 1 or 2, always in that order, gaps allowed
win_beat_data     clk_core    96     The word at 3w, 3w+1 and 3w+2 in turn
================  ==========  =====  ===================================================

The queue also forms the horizon, the earliest stamp that the partition can
still send. It is on ``clk_core``, so it keeps moving while ``clk_fit`` is
stopped. It is the stamp of the oldest window that has been taken and not yet
retired (the queue keeps four such stamps, two for the engine, one for
``fit_output`` and one spare), else the stamp of the head window, else the
queue's copy of the time base less 5, the last frame received less four. Its
reset value is 0xFFFFFFFB, because ``ts_frame`` is 0 after reset. It never
decreases between resets. ``fit_output`` retires a window with
``win_retire`` in the cycle in which its port stage loads the last record of
that window, or finds that the window has no record. The horizon register moves one cycle after the
retire, and ``rec_horizon`` follows it one cycle later, so the horizon
passes a window two cycles after its last record is at the port. In the
cycle of a record ``rec_horizon`` is never later than its ``rec_stamp``. The
stamp of a new head window is read from its header word before
its beats, and until it lands the previous head's stamp, which is never
later, stands in.

``ts_frame`` is registered beside its pins in a plain ``clk_core`` register,
the time-base register, before any logic uses it. The time-base register
stands 1.4 mm from the queue, so it feeds only plain clk_queue copies, loaded
on every edge that the gate passes. The queue's copy ``time_base`` is the one
source of window stamps and of the horizon, and its twin ``ts_frame_seen``
beside the time-base register holds the same value. When the time-base
register differs from the twin while no need holds the queue gate open, the
gate's enable register asks for one edge. That edge loads both copies, and the gate's two cycles of
hold load the horizon and then ``rec_horizon``. While a need holds the gate,
its own edges and hold do the same. A frame's count therefore reaches
``rec_horizon`` five edges after it reaches ``ts_frame``. With frames below
threshold and the strobe at the port before edge t, clk_queue passes edges
t+4 to t+6.

The table below gives the registers between ``ts_frame`` and ``rec_horizon``.

======================  ==========  ==============================================
Register                Clock       Loaded with
======================  ==========  ==============================================
ts_frame_port           clk_core    ``ts_frame``, beside the pins
ts_frame_seen           clk_queue   ``ts_frame_port``, beside it
time_changed            clk_core    ``ts_frame_port`` differs from
                                    ``ts_frame_seen`` and no need holds the gate
u_queue/time_base       clk_queue   ``ts_frame_port``, in the queue
u_queue/horizon         clk_queue   Oldest stamp, or ``time_base`` - 5
u_output/rec_horizon    clk_queue   ``horizon``, beside the pins
======================  ==========  ==============================================

The queue reports ``trigger_accepted`` and ``trigger_dropped`` (one pulse each
per trigger), ``queue_level`` and ``need_clock`` (a complete window is waiting,
or a window is taken and not retired).

2.3 fit_correlator
------------------

The correlator takes a window's three beats into a register set, subtracts the
pedestal, finds the window's scale and forms b = A'y for the 16 columns, the
fast and slow templates at eight positions. Column c = 2p + s is position p (0
to 7) with s = 0 for fast and s = 1 for slow. It has a 13 x 16 multiplier of
its own and reads the template SRAM only in cycles that the fit leaves free,
so the next window is correlated while the current fit holds both lanes.
During a solve the fit's gradient terms read a Gram word in most cycles
(section 4.8), and the correlator takes the cycles left between them. It
writes the two sets of b, one for the window being fitted and one for the
next, into free words of the factor SRAM in cycles that the fit leaves free,
and keeps the largest b of each set with its column. Correlation is not part
of the fit's cycle count, and its own count is given in section 4.3. Its
multiplier takes the sample and the template entry from registers loaded in
the cycle before, as the lanes do (section 2.7).

2.4 fit_active_set
------------------

The active-set controller runs the Lawson-Hanson iteration of section 4.4. It
forms the gradient w = b - Gz of the columns that are not active while z is
solved, and adds the column with the largest gradient when that gradient is at
least ``MIN_GRADIENT``. While the new solution has an amplitude that is not
positive, it takes the interpolation step and drops one column. It stops when
no column qualifies, or after ``CHANGE_LIMIT`` column changes (adds and drops
counted together), in which case the record's iteration-limit bit is set and
the last feasible amplitudes are returned. ``CHANGE_LIMIT`` resets to 16, so
the active set can hold all 16 columns.

The gradient terms G(c, i) z(i) are multiplied on the lanes in the cycles that
the solve leaves free, from the cycle after z(i) is solved, one Gram word of
two columns at a time (section 4.8). Either half of the word can go to either
lane. The gradient bank (``fit_engine_bank``) holds the 16 column sums, 35
bits each, in registers with a write enable, as two halves of eight: the even
columns and the odd ones. Each half has an adder of its own, which takes the
half's term from the product register of the lane that formed it and subtracts
it from the column's sum, so the lanes' accumulators are not used. The term of
z(0) is the last of its column, so its sum is kept as it leaves the bank's
adder, b of the column pair is read from the factor SRAM and added, and the
pair is compared with the best column so far, the lower column on a tie. The
column is chosen six cycles after the last term enters a lane. When the solve
finds an amplitude that is not positive, the terms still to come are dropped
and the next solve starts the bank's sums again. Each z is written to the
result registers as an amplitude when it is solved, so the registers hold the
fit's result whenever a solve ends without a negative amplitude, and a fit
that ends on its gradient offers its result in the gradient's last cycle.

The controller decodes the control of each cycle a cycle ahead into
registers, so every operand select, slot index and write enable of the data
path starts at a register. The operand selects are one-hot. Each is held in
two copies, one for each byte of the operand, and a copy drives eight gates.
The gradient terms read z through a solution register file port of their own,
so that lane 1's partial sums keep theirs. The slot selects of the
interpolation step serve one register file read each and drive 15 or 16
gates. The copies carry a keep attribute, because synthesis would otherwise
merge registers with the same input. The selected
operand is registered in the lane (section 2.7), so work that reads the
memories or the controller's registers reaches a lane's multiplier one cycle
after its select. The loop's own operands skip this select (section 2.6).

The sequencer's events are decoded a cycle ahead in the same way. The start
of a fit, an add, the hand-over and the end of a factor row, the end of a
solve with its sign test, and the end of an update are each formed in the
cycle before they take effect and registered, and so are the load enables of
the registers that they change: the order, the columns, the feasible
amplitudes, the row and solve timing, the active set, the candidates and the
divider count. Every local clock gate of these registers therefore takes its
enable straight from a register. The sign test judges the element solved on
the edge into the solve's last cycle from the result stage's output. The
choice of gradient terms registers its ready condition a cycle ahead as well.
The column to drop is written in the cycle after the compare that chooses it,
at least four cycles before the update reads it. It is the one register of
the partition whose write moves by a cycle, and the fit's cycles are still
those of the model (section 11.1).

With the reset values of ``MIN_GRADIENT`` and ``MIN_AMPLITUDE`` a single pulse
that starts on a template position gives one record, also in noise, for fast
fractions of 0.1 to 0.9, 100 to 3,000 counts and noise of 2 counts rms in the
model's trials. A pulse
that starts between two positions is shared between the neighbouring
positions and gives two or more records, because the fit uses a grid of
positions.

2.5 fit_cholesky
----------------

The factor L of the Gram submatrix of the active columns is kept in the 64x64
SRAM as one copy of the lower triangle, packed by rows in the order of the
active set, four 16-bit entries to a word. The rows of 16 columns take 40
words, and the same SRAM holds the two sets of b in words 48 to 63
(section 4.5). An add appends one row by forward substitution and the
reciprocal square root of the new pivot, which starts in the cycle after the
pivot is ready. The reciprocal square root is a radix-2 unit that gives its
result 15 cycles after its start (section 4.6). The reciprocal of each
diagonal entry is kept in a register with the column's slot, off the
substitution loop.

A drop moves the later positions up by one and rebuilds every row from the
dropped position on, each by the forward substitution of an add, so no entry
is copied. In such a refactor each row hands the loop to the next once its
pivot is ready, and the next row's products start while the reciprocal of
the row before is still being formed. Only the next row's last element uses
that reciprocal. Where it would not be ready in time, which is the case for
the row after position 1, the row before waits before it hands over
(section 4.7).

2.6 fit_solve
-------------

``fit_solve`` runs the forward and back substitution for the new amplitudes. A
solved element must reach the next row's multiplier within 6 cycles. The loop
holds two multiplies on lane 0, by the newest coefficient and by the stored
reciprocal of L(i,i). Each multiply takes two register stages after lane 0's
operand register. The result stage and the subtraction stage write their
values straight into that operand register, which serves as their own
register, so the loop is exactly six registers long and a row takes six
cycles. Lane 1 forms the rest of each row's sum during the row before it, so
only the newest term lies in the loop. Both substitutions read rows of the
single copy of L: the forward substitution reads the words of each earlier
row, and the back substitution reads each term L(m, i) from the word of row
m. With more than seven active columns lane 1 has more terms than six cycles
hold, and the rows of a phase take longer (section 4.5).

The table below follows a solved element x through the loop. Cycle 0 is the
result stage in which x is formed, and cycle 6 is cycle 0 of the next row.
Register names are relative to ``psd_fit``.

=====  ===========================  ==================================================
Cycle  Stage                        Registers loaded at the end of the cycle
=====  ===========================  ==================================================
0      Result                       x into ``u_engine/u_solve/result`` and
                                    ``u_engine/g_lane[0].u_mac/operand_a``, the newest
                                    coefficient into ``u_engine/g_lane[0].u_mac/operand_b``
1      Multiply, first stage        ``u_engine/g_lane[0].u_mac/partial_sum`` and
                                    ``partial_carry``
2      Multiply, second stage       ``u_engine/g_lane[0].u_mac/product``
3      Subtraction                  The difference into ``u_engine/u_solve/difference``
                                    and ``operand_a``, the stored reciprocal mantissa
                                    into ``operand_b``
4      Multiply, first stage        ``partial_sum`` and ``partial_carry``
5      Multiply, second stage       ``product``
6      Result of the next row       The next solved element into ``u_solve/result``
                                    and ``operand_a``
=====  ===========================  ==================================================

So a solved element is held in ``u_engine/u_solve/result`` and reaches the
next row's multiplier through ``u_engine/g_lane[0].u_mac/operand_a``, which it
enters in the same cycle, and the next row's solved element enters the same
registers six cycles later. In rows longer than six cycles the result stage
falls in cycle 6 of the row. In an add, ``operand_a`` then holds x until the
first multiply in cycle 1 of the next row, and ``operand_b`` takes the newest
coefficient in cycle 0. In the back substitution lane 0 forms gradient terms
in between, so x is taken again from ``u_solve/result`` through the operand
select, together with the newest coefficient, in the row's last cycle.

2.7 fit_mac
-----------

One lane is an operand register for each operand, a 16x16 multiply in two
register stages and a 40-bit accumulator. The operand registers take the
operands that the active-set controller selects, and lane 0's first operand
register also takes the loop's value from ``fit_solve`` past that select. A
lane's accumulator mode and initial value travel with its operands, and the
initial value is registered one cycle before the accumulator uses it. Work
selected in one cycle therefore reaches the accumulator at the end of the
third cycle after it. For a gradient term the lane only multiplies, and its
product register feeds the gradient bank's adder in that third cycle. The accumulator, the loop's subtraction, the steps
of the reciprocal square root and the operands of the interpolation step use
carry-select adders whose blocks are modules of their own
(``fit_engine_add``), so that area recovery in synthesis keeps their carries
short.

Every register-to-register path of the engine (``u_engine`` and below) fits
in 4.5 ns, 60% of the period, at the slow corner without wires, setup time
included. This leaves the rest of the period for wires, derates and clock
uncertainty. A path launched by an SRAM's data outputs (5.3 ns clock to
output at the slow corner) ends instead at the wrapper register beside the
macro pins, and is held to the full period. ``make fit-zero-wire`` checks
both on the synthesized netlist.

The active-set controller, the factor update and the substitution share the
``MAC_LANES`` lanes. The fit time of section 1.2 scales with the lane count,
but the gradient and the correlation both read the one template SRAM port at
two entries a cycle, so three or four lanes do not shorten the fit
(section 4.7). They meet their target only with a second Gram read path and a
new schedule, which must be designed before ``MAC_LANES`` is raised above 2.
The RTL is built for two lanes.

2.8 fit_output
--------------

The engine hands each result to ``fit_output`` with the handshake below, on
``clk_fit``. A result moves in a cycle in which ``res_valid`` and
``res_ready`` are both high.

==============  =====  ============================================================
Signal          Width  Meaning
==============  =====  ============================================================
res_valid       1      A result is offered (register)
res_ready       1      ``fit_output`` takes it
res_channel     4      Channel within the partition
res_stamp       32     Stamp of the window
res_amplitude   256    16 amplitudes, column c at [16c+15:16c], unsigned, 1/16 ADC
                       count (section 4)
res_limit       1      The fit ended on ``CHANGE_LIMIT`` column changes
res_saturated   1      A raw sample of the window is 4095, or an amplitude was
                       clipped
==============  =====  ============================================================

The format stage on ``clk_fit`` makes one record for each position p whose
fast amplitude f and slow amplitude s (columns 2p and 2p+1, in 1/16 count)
satisfy f + s >= ``MIN_AMPLITUDE`` and f + s > 0, in increasing order of p.
The fields of the interface, section 5, are formed as follows:

* frame number: ``res_stamp[19:0]``, the internal number, which the top moves
  by the time-base offset,
* global channel: 16 ``fit_index`` + ``res_channel``,
* fast and slow amplitude: floor(f / 16) and floor(s / 16), at most 4095,
* discriminant: floor(256 f / (f + s)), at most 255, computed exactly on the
  1/16-count amplitudes,
* iteration limit and saturation: ``res_limit`` and ``res_saturated``,
* parity: set so that the 64 bits hold an even number of ones.

The format stage copies a result in the cycle after it is offered, so the
engine's result registers are free at once, and ``res_ready`` is high whenever
the stage is idle. It takes eight cycles to find the positions that make
records, with one adder, and then for each record one cycle to select it,
eight cycles of a restoring division for the discriminant and one cycle in
which the send stage takes the record.

The send stage on ``clk_fit`` forms the whole record, parity included, and
registers it with its stamp and a one-cycle send strobe. It also registers the
window's retire pulse and a busy flag, which is high while the format stage is
not idle. It counts the records sent and takes a record only while fewer than
four are outstanding, which is the number sent less the number of credits
returned, modulo 8. ``MIN_AMPLITUDE``, ``fit_index`` and the returned count
reach the format and send stages through plain ``clk_fit`` copies.

The port stage on ``clk_core`` registers ``rec_credit`` and counts the returned
credits, so no credit is lost while ``clk_fit`` is stopped. Its registers
``rec_valid``, ``rec_data``, ``rec_stamp``, ``win_retire`` and ``output_busy``
are loaded in every cycle straight from the send stage, so no logic lies
between a register of one clock and a register of the other. The table below
gives the crossings of ``fit_output``.

=================  ==========  ==========  =====  ==============================
Register           From        To          Width  Contents
=================  ==========  ==========  =====  ==============================
min_amplitude_fit  clk_core    clk_fit     16     ``MIN_AMPLITUDE``
index_fit          clk_core    clk_fit     2      ``fit_index`` port register
returned_fit       clk_core    clk_fit     3      Credits returned, modulo 8
rec_valid          clk_fit     clk_core    1      Send strobe
rec_data           clk_fit     clk_core    64     Record with parity
rec_stamp          clk_fit     clk_core    32     Stamp of the record's window
win_retire         clk_fit     clk_core    1      Retire pulse
output_busy        clk_fit     clk_core    1      Format stage busy
=================  ==========  ==========  =====  ==============================

A record is at the port two cycles after the send stage takes it and stays in
the port registers for one cycle only. The queue's horizon is loaded into
``rec_horizon``, a plain register beside the pins, in the same register stage
as the record strobe, so ``rec_horizon`` is the horizon of the cycle before.
The horizon never decreases, and in each cycle it is no later than every
record not yet in the port stage. A copy one cycle older is therefore no later
than every record not yet at the port, and the top never sees a horizon ahead
of a record still on its way. ``win_retire`` is high in the cycle in which
the window's last record is at the port, or two cycles after the stage finds
that the window has no record. ``rec_valid`` stands beside its pin, so the
``RECORDS`` counter of ``fit_ctrl`` counts the send strobe's own clk_queue
copy, ``rec_sent_core`` in ``psd_fit``, which is loaded in the same cycle as
``rec_valid``. ``output_busy`` follows the format stage by two
cycles, and the window stays taken until ``win_retire``, so ``fit_clk_en``
stays high until every send-stage pulse has been cleared by a later ``clk_fit``
edge.

2.9 fit_ctrl
------------

``fit_ctrl`` serves the control port (the interface, sections 4.3 and 7.2). It
holds ``MIN_GRADIENT``, ``MIN_AMPLITUDE``, ``CHANGE_LIMIT`` and the counters,
and reaches the pedestals and thresholds in ``fit_ingest`` through the ingest
bus. The engine takes ``MIN_GRADIENT`` and ``CHANGE_LIMIT`` in the first cycle
of each fit and keeps them to its end.

``CHANGE_LIMIT`` keeps the field [4:0]. A write of 17 to 31 stores 16, the
most changes that the active set can use, and the engine treats a stored
value of 0 as 1. The reset value is set in one place, the constant
``CHANGE_LIMIT_RESET`` of ``fit_ctrl``.

The engine reports each fit with the signals below, on ``clk_fit``.

============  =====  ================================================================
Signal        Width  Meaning
============  =====  ================================================================
fit_done      1      One-cycle pulse at the end of each fit
fit_cycles    16     Cycles from the start of the fit on a correlated window to
                     its ``res_valid``, for ``LONGEST_FIT``
fit_limited   1      ``res_limit`` of that fit
busy          1      A window is in the engine, from ``win_take`` until
                     ``fit_output`` has taken its result
============  =====  ================================================================

An access to ``TEMPLATE`` goes to the template SRAM through a four-phase
handshake with the engine (``tpl_req``, ``tpl_we``, ``tpl_addr``,
``tpl_wdata`` on ``clk_core``, ``tpl_ack`` and ``tpl_rdata`` on ``clk_fit``).
``fit_ctrl`` raises ``tpl_req`` only when ``fit_clk_en`` has been high for
three cycles, so that ``clk_fit`` is already running. The engine's own reads
have priority and the access goes into the next free port cycle.

The control port's registers stand beside their pins, 1.4 mm from the rest
of ``fit_ctrl``, so each feeds only a plain copy in ``fit_ctrl``, and the
response is formed there and copied into ``cfg_ack`` and ``cfg_rdata`` in
every cycle. The table below gives these registers.

==================  =====  ==============================  ==============================
Copy in fit_ctrl    Width  Loaded from                     Used by
==================  =====  ==============================  ==============================
access_request      1      ``req_port`` (``cfg_req``)      Start of an access
access_write        1      ``we_port`` (``cfg_we``)        Decode, ingest bus, template
access_address      12     ``addr_port`` (``cfg_addr``)    Decode, read mux, ingest bus,
                                                           template
access_data         32     ``wdata_port`` (``cfg_wdata``)  Settings, ingest bus, template
acknowledge         1      Access done, until the request  ``cfg_ack`` beside the pin
                           copy falls
read_data           32     Read mux                        ``cfg_rdata`` beside the pin
clock_request       1      Clock need and hold             ``fit_clk_en`` beside the pin
==================  =====  ==============================  ==============================

A control access starts in the cycle after ``cfg_req`` reaches the request
copy, once the acknowledge is low and no template or ingest access is still
under way. A register answers in the next cycle, and ``cfg_ack`` follows one
cycle later, so it rises about five cycles after ``cfg_req`` at the pin. A
``TEMPLATE`` access answers when the engine's ``tpl_ack`` returns. The full
12-bit address is decoded.

An access to ``PEDESTAL`` or ``THRESHOLD`` (addresses 0x000 to 0x01F) crosses
from the control port to the ingest band, about a millimetre, through one
plain clk_queue stage in each direction, so that neither direction runs the
whole way in one cycle. The floorplan places the stage between the bands by
its names, given in the table below.

==================  =====  ===========  ==================================================
Register            Width  Direction    Contents
==================  =====  ===========  ==================================================
ingest_bus_write    1      to ingest    Write strobe, one cycle an access
ingest_bus_address  5      to ingest    ``cfg_addr[4:0]``, bit 4 selects ``THRESHOLD``
ingest_bus_data     12     to ingest    ``cfg_wdata[11:0]``
ingest_bus_rdata    12     to control   The setting that ``ingest_bus_address`` selects
==================  =====  ===========  ==================================================

The stage registers the access at the end of the start cycle, a write lands
in the setting one edge later, and the read data is registered on that same
edge. ``fit_ctrl`` raises its acknowledge on the next edge, with the read data
from ``ingest_bus_rdata`` for a read, so these accesses answer two cycles
later than the other registers, and a write has landed before ``cfg_ack``
rises.

The clock request is a register of ``fit_ctrl``. It is high while
``need_clock``, ``busy`` or ``output_busy`` is high or a template access is in
progress (from the request until ``tpl_ack`` has fallen again), and for three
cycles after the last of them falls. ``fit_clk_en`` is its copy beside the
pin, one cycle later, so ``fit_clk_en`` rises two cycles after the first need
and stays high for four cycles after the last. The port stage needs no term
of its own, because a window counts as taken until its last record is in the
port registers.

3 Top units
===========

The top's units are listed below with their clocks.

==============  ================================  ==========================================
Unit            Clock                             Function
==============  ================================  ==========================================
top_timebase    ``clk_core``, gated               Internal frame count and offset
top_merge       ``clk_core``, gated               Time-ordered merge of four record streams
top_fifo        ``clk_core`` write,               Readout FIFO of 256 records
                ``clk_link`` read
top_link        ``clk_link``, gated               Two-beat valid/ready link
top_apb         ``clk_apb``                       APB3 slave and top registers
top_bridge      ``clk_apb``, ``clk_core`` gated   Control-port accesses into the core domain
top_clocks      all                               Root gates, enables, reset synchronisers
==============  ================================  ==========================================

3.1 top_timebase
----------------

The time base counts frames on ``adc0_valid`` in 32 bits and drives
``ts_frame`` to all four partitions. The four frame strobes are asserted in the
same cycle, so one count serves all. The count samples ``adc0_valid`` from the
first cycle after its reset synchroniser releases, exactly as the partitions'
port registers do, so both agree on which frame is number 0.
``TIMEBASE_LOAD`` sets the count and clears the offset. ``TIMEBASE_PRESET``
sets the offset to the value written less the count, so the order of records
never depends on it (the interface, section 3).

3.2 top_merge
-------------

The merge keeps a receive FIFO of four records for each partition, one entry
for each credit, so an arriving record always finds room. It returns one
credit for each record that it takes out. Each stream is compared with every
other through an operand, which is the other stream's head stamp, or its
``rec_horizon`` when its FIFO is empty. Stamp a is earlier than stamp b when
the 32-bit difference a - b is negative as a signed number. A head record
leaves when its stamp is earlier than the operand of every lower-numbered
stream and earlier than or equal to the operand of every higher-numbered one,
so equal stamps leave in order of partition number. Order therefore holds
through link back-pressure of up to 2^31 frames (4.3 minutes). The horizons
are registered on the same edges as the records. A decision holds only while
no record has left since it was taken, and the first decision after reset is
discarded because it saw the horizons' reset value.

The order rests on one property of ``rec_horizon``: in every cycle it is no
later than the stamp of every record that the partition has not yet
presented, counting the one presented in that cycle. The merge registers
``rec_horizon`` on the edge that writes the same cycle's record into the
receive FIFO, so an empty FIFO's operand is no later than any record still to
come from that stream, and a head record that leaves before it can never be
overtaken. ``rec_horizon`` is the queue's horizon one register late (section
2.8). The horizon never decreases and always bounds the records not yet in
the port stage, so an older copy bounds a set of records that can only have
shrunk since, and the property holds with any added delay. A late horizon
can only keep another stream's record waiting longer. The records of one
partition keep their order, because they pass one FIFO.

A record reaches the FIFO
five cycles after its ``rec_valid``, and the merge passes at most one record
every two cycles, well above the link's 20 million records a second.

On its way to the FIFO the merge adds the low 20 bits of the time-base offset
to the record's frame field, modulo 2^20, and sets the parity again.

A record leaves its receive FIFO only while the room flag is set. The flag is
a register, loaded in every cycle with whether the readout FIFO's level plus
the records in the merge's two output stages is below 255, so the level
compare is off the path from the FIFO's count into the pops and fill counters.
The flag lags by one cycle, in which one record may leave, so it keeps one
entry of headroom. The readout FIFO therefore never holds more than 255
records, and under back-pressure it fills to exactly 255 and stalls there.

3.3 top_fifo
------------

The readout FIFO holds 256 records in two dual-clock 256x32 SRAMs, the low
words in one and the high words in the other. It is written on ``clk_core`` and
read on ``clk_link``, with Gray-coded pointers synchronised in both
directions. The level on the write side is the write pointer less the
synchronised read pointer, so it is never below the true level. The merge
keeps one entry free (section 3.2), so at most 255 records are held. A reset
of either domain flushes it. The AND of ``rst_core_n`` and ``rst_link_n``
passes through a reset synchroniser in each domain, and clears the read
pointer and its side's copy of the write pointer on ``clk_link``. The
write pointer is cleared only once the core side has seen, through a further
synchroniser, that the read side is in reset, because a read side still
running would otherwise see the pointer jump back and read stale words as new
records, or sample a mixed Gray value.

3.4 top_link
------------

``top_link`` sends each record as two beats (the interface, section 6). Its
beat registers are reset by ``rst_link_n`` alone, which drops ``link_valid``
at once. After a core reset alone it completes the record that it presents.

3.5 top_apb and top_bridge
--------------------------

``top_apb`` is the APB3 slave of the interface, section 7. It holds ``ID``,
``BUILD`` and ``CONTROL`` itself. Every other access, to a top register or to a
partition window, crosses to ``clk_core`` in ``top_bridge`` with a four-phase
request and acknowledge, and ``apb_pready`` stays low until the acknowledge
returns. The core side keeps one registered level, ``core_idle``, which is
high when no request is latched and the acknowledge is low. It is 0 after a
core reset and rises once the core side has seen the request low, so a
request raised before the reset is never performed a second time. The APB side
waits for the synchronised ``core_idle`` before each new request. On a core
reset it ends a waiting access with ``apb_pslverr`` within three ``clk_apb``
cycles and refuses new accesses to the core side until the core is out of
reset.

3.6 top_clocks
--------------

``top_clocks`` holds the root clock gates, their enable registers and the
top's reset synchronisers (section 6). The enable of each partition's gate is
that partition's ``fit_clk_en``, registered once. The merge gate is enabled
while any ``fit_clk_en`` is high or the merge holds a record, and the link gate
while the FIFO holds a record, a read is pending or ``link_valid`` is high.
The core gate of the top's own registers is enabled whenever the merge gate
is enabled, while the bridge is busy, and for the one edge after a frame
strobe, on which the count steps. All three hold their enable four cycles of
their own clock past the last need of the merge, the bridge or the link. A
frame is not a need in this sense, because it makes no one-cycle pulse behind
the core gate. Every root gate
stands open while its domain is in reset, so that the registers behind it see
clock edges with their reset asserted; with the gates closed in reset, a
gate-level or two-state simulation from random initial values left the merge
with the records of its power-up state, which reached the link 664 ns after
the start of every run.

4 Fit arithmetic
================

.. include:: fit_arithmetic.rst

5 Memories
==========

Every SRAM sits behind a wrapper that registers the read data right at the
macro's pins with no logic in between. The macro's clock-to-output delay is
5.0 ns to 5.6 ns at the slow corner over the kit's Liberty tables, which
leaves no room for logic in the same 7.5 ns cycle. A read issued in cycle t
therefore gives data from cycle t+2, held until the next read lands, and a
write in cycle t is seen by a read issued in cycle t+1. ``A_DLY`` and
``B_DLY`` are tied high and the BIST ports are tied off. The table below lists
the SRAMs of each level. Instance names are those of the wrappers, each of
which holds its macro as ``u_macro``.

=========================  =======  ===============================  =========  ==========================
Instance                   Level    Macro                            Clock      Use
=========================  =======  ===============================  =========  ==========================
u_queue.u_window_low       psd_fit  RM_IHPSG13_1P_256x48_c2_bm_bist  clk_core   Window queue, bits 47:0
u_queue.u_window_high      psd_fit  RM_IHPSG13_1P_256x48_c2_bm_bist  clk_core   Window queue, bits 95:48
u_engine.u_template        psd_fit  RM_IHPSG13_1P_256x32_c2_bm_bist  clk_fit    Templates and Gram matrix
u_engine.u_factor          psd_fit  RM_IHPSG13_1P_64x64_c2_bm_bist   clk_fit    Factor L, two sets of b
u_fifo.u_ram_low           psd_top  RM_IHPSG13_2P_256x32_c2_bm_bist  clk_core,  Readout FIFO, record
                                                                     clk_link   bits 31:0
u_fifo.u_ram_high          psd_top  RM_IHPSG13_2P_256x32_c2_bm_bist  clk_core,  Readout FIFO, record
                                                                     clk_link   bits 63:32
=========================  =======  ===============================  =========  ==========================

Each partition holds four SRAMs, so the block holds 16 in the partitions and
two in the top, 18 in all. The readout SRAMs are written on port A with
``clk_core`` and read on port B with ``clk_link``. The template SRAM keeps its
contents through every reset. Every macro has its pins on one long edge (the
south edge in R0) and blocks Metal1 to Metal4, so only Metal5 crosses it. The
sizes below are taken from the kit's LEF abstracts.

===============================  ================  ==========  =====
Macro                            Size (um)         Area (um2)  Count
===============================  ================  ==========  =====
RM_IHPSG13_1P_256x48_c2_bm_bist  596.48 x 118.78   70,850      8
RM_IHPSG13_1P_256x32_c2_bm_bist  416.64 x 118.78   49,488      4
RM_IHPSG13_1P_64x64_c2_bm_bist   784.48 x 64.36    50,489      4
RM_IHPSG13_2P_256x32_c2_bm_bist  702.83 x 136.97   96,267      2
===============================  ================  ==========  =====

The four SRAMs of a partition take 241,677 um2 and the two of the top
192,533 um2.

6 Clocks, gating and resets
===========================

6.1 Clock domains
-----------------

The table below gives the clock of every group of registers. The gated
branches and their gates are described in section 6.2.

==================  ========================================================
Clock               Registers
==================  ========================================================
clk_core            Each partition's reset synchroniser, frame strobe,
                    time-base register and gate enables, the top's reset
                    synchronisers, gate
                    enables, frame strobe and bridge request synchroniser,
                    and the FIFO's write-side pointer synchroniser and level
clk_link            The link reset and FIFO flush synchronisers, the link
                    gate's enable and hold, and the FIFO's read-side
                    pointer synchroniser
clk_frame           The frame register of ``fit_ingest``
clk_ingest          The rest of ``fit_ingest``
clk_queue           ``fit_queue`` and both window SRAMs, ``fit_ctrl``, the
                    port stage of ``fit_output``, the partition's copies
                    between the clocks and its time-base twin
clk_fit             ``fit_engine`` with the template and factor SRAMs, the
                    format stage of ``fit_output``
clk_top             ``top_timebase`` and ``top_bridge`` apart from the two
                    registers above, the merged-record counters of
                    ``top_merge``
clk_merge           ``top_merge`` and the write side of ``top_fifo``
clk_readout         ``top_link`` and the rest of the read side of ``top_fifo``
clk_apb             ``top_apb`` and the APB side of ``top_bridge``
==================  ========================================================

6.2 Clock gating
----------------

The idle limit of section 1.2 is reached only by stopping clocks at the roots
of their branches, because a local gate deep in the tree leaves the tree above
it toggling. Between frames only the frame strobes, the gate enables, the
reset and request synchronisers and the gates themselves see ``clk_core``
edges. Every gate is an ``sg13g2_slgcp_1`` cell behind the clock-gate wrapper,
with its test enable on ``scan_en``. The table below lists the gates.

=====================  ===========================  ============  ================================
Gate                   Placed                       Output        Enable
=====================  ===========================  ============  ================================
u_ingest/u_gate_frame  Ingest band                  clk_frame     ``adc_valid`` at the port
u_gate_ingest          Beside the partition's       clk_ingest    OR of registers, no hold
                       ``clk_core`` pin
u_gate_queue           Beside the partition's       clk_queue     Register beside the gate,
                       ``clk_core`` pin                           loaded a cycle ahead, OR
                                                                  ``rec_valid``, two cycles of
                                                                  hold
u_clocks/u_gate_fitN   Top, trunk root              clk_fit       ``fit_clk_en``, registered
u_clocks/u_gate_core   Top, trunk root              clk_top       Registered, four cycles of hold
                                                                  after a bridge or merge need
u_clocks/u_gate_merge  Top, trunk root              clk_merge     Registered, four cycles of hold
u_clocks/u_gate_link   Top, ``clk_link`` root       clk_readout   Registered, four cycles of hold
=====================  ===========================  ============  ================================

A register behind a gate changes only on an edge that the gate passes. The
enable of each gate therefore holds every condition under which a register
behind it would load a new value. The table below gives the events that open
the gates and the register or port that carries each one while the gate is
closed.

==========================  ===============================  ==========================================
Event                       Carried by                       Gates opened
==========================  ===============================  ==========================================
Frame at the port           ``adc_valid`` (port)             clk_frame on the strobe edge
Frame registered            Frame strobe (clk_core)          clk_ingest for one edge (check, history)
Frame counted in the top    ``adc0_valid`` into the enable   clk_top for one edge
                            register
New ``ts_frame``            Enable register (clk_core),      clk_queue for one edge and the hold, so
                            loaded while ``ts_frame``        the copies, the horizon and
                            differs from the twin of the     ``rec_horizon`` follow
                            queue's copy
Channel slots               ``running``, ``slot_valid``      clk_ingest for the slots and one edge more,
                            (clk_ingest), queue busy         clk_queue from the edge that takes the
                                                             first slot until the queue's slot stage
                                                             and memory port are idle
Window or record in hand    Queue busy, ``fit_clk_en``,      clk_queue while any is high
                            ``rec_valid`` (clk_queue)
Control access              ``cfg_req`` at the port into     clk_queue until the acknowledge has
                            the enable register              fallen, with ``fit_clk_en`` for a
                            (clk_core), ``cfg_ack``          template access
                            (clk_queue)
Credit                      ``rec_credit`` at the port into  clk_queue for the edge on which
                            the enable register and the      ``fit_output`` takes it
                            credit register (clk_core)
APB access                  Bridge request synchroniser      clk_top while the bridge is busy
                            (clk_core), bridge state
Records in the merge        Merge gate enable                clk_merge and clk_top
==========================  ===============================  ==========================================

The queue busy flag is high while a slot is in the queue's slot stage, a
window is open or queued, a window is taken and not retired, a read of the
queue is in flight or a trigger pulse is on its way to ``fit_ctrl``. The
time-base request ends on an edge that clk_queue passes, because the twin is
then up to date. The credit register
delays ``rec_credit`` by one cycle and drives ``fit_output``'s credit input.
The enable register takes ``rec_credit`` from the port in the same cycle, so
the partition takes each credit exactly once, on the edge that the gate opens
for it. ``cfg_req`` is a level held until the acknowledge, so it is used
directly by ``fit_ctrl`` and reaches the enable register from the port. The queue
loads its copy of the time base on the edge that takes the first slot of a
frame into its slot stage, so the copy holds the new frame number when that
slot writes a header, as with a free clock.

The following rules hold for every gate.

1. Every condition in an enable comes from a register that changes only on an
   edge of a running clock, that is a register on the free clock, a register
   behind the same gate, or a partition port driven by a register of the top.
   An event that arrives while the gate is closed is held in such a register
   (a level, or a pulse that itself opens the gate) until the gate has passed
   the edge that takes it.
2. A root gate stands at the partition's ``clk_core`` pin, where the clock
   arrives a whole subtree ahead of the registers that it feeds, so an enable
   formed away from the gate loses that subtree at the gate's setup. The
   queue gate therefore takes its enable from a free register beside it,
   loaded with the enable of the next cycle. It takes ``cfg_req`` and
   ``rec_credit`` from the ports, with the partition's port budget (section
   6.6), the compare of the time base with its twin and ``running`` for the
   next slot, and, while the gate is open, the queue's busy terms, the
   acknowledge and the clock request as they will stand after the edge. ``rec_valid`` joins
   the register at the gate. Its strobe comes from the send stage on
   ``clk_fit``, and a ``clk_fit`` register reaches ``clk_core`` logic only
   through a plain register, which keeps the hold delay between the two clock
   pins off setup paths. ``rec_valid`` is itself that register, beside its
   pin. The ingest gate's enable stays an OR of the frame strobe, ``running``
   and ``slot_valid``, because a cycle ahead it would need the frame check of
   the port cycle, carried across the partition. The one port in an enable is
   ``adc_valid``, which enables the frame gate in the ingest band, where the
   clock arrives as late as at a local gate. The top's enables are registered
   beside their gates.
3. The gate's latch holds the enable while the clock is high, so a change of
   the enable after the rising edge never reaches the gated clock.
4. Every gate stands open while its domain's reset is asserted, so every
   register behind it sees its reset on a clock edge.
5. clk_queue passes every edge on which the partition's ``clk_fit`` runs.
   ``fit_clk_en`` is in its enable, and the two cycles of hold cover the top's
   enable register and the gate's latch after ``fit_clk_en`` falls. Every
   one-cycle pulse between ``clk_fit`` and clk_queue registers is therefore
   seen exactly once, as with a free clock. In the first cycles after a reset,
   before the top's enable register has left its reset value, ``clk_fit`` may
   run alone, while the engine is in its reset state and sends no pulse.
6. clk_top passes every edge that clk_merge passes, so that the merged-record
   counters see each one-cycle ``rec_credit`` pulse once.

The queue gate's enable register holds in every cycle the enable formed
from the registers of that cycle, so clk_queue passes the same edges as with
an enable formed at the gate. The table below gives the first clk_queue edge
after an event that reaches an idle partition in cycle n.

==========================================  ==============================  ========================
Event in cycle n                            First clk_queue edge            It takes
==========================================  ==============================  ========================
``cfg_req`` rises                           The edge that starts cycle n+2  ``cfg_req`` into
                                                                            ``fit_ctrl``
``rec_credit`` high                         The edge that starts cycle n+2  The credit into
                                                                            ``fit_output``
``adc_valid`` high, the frame's slots run   The edge that starts cycle n+4  Slot 0 into the queue's
                                                                            slot stage
==========================================  ==============================  ========================

The FIFO's write-side pointer synchroniser and level registers stay on the
free ``clk_core``, about 40 registers, so that ``STATUS`` shows the current
level whenever the bridge reads it and the merge never waits for a level that
a stopped clock holds back.

The table below gives the edges that each branch sees in an idle frame of 16
cycles, with frames arriving below threshold.

============  ===============  ========================================
Branch        Edges per frame  Edges (strobe at the port before edge t)
============  ===============  ========================================
clk_frame     1                t
clk_ingest    1                t+1
clk_queue     3                t+4 to t+6
clk_top       1                t+1
clk_fit       0
clk_merge     0
clk_readout   0
============  ===============  ========================================

A partition raises ``fit_clk_en`` at least two cycles before the first
``clk_fit`` edge that it needs, because the top's enable register and the
gate's latch each add one cycle. It keeps ``fit_clk_en`` high for four cycles
after its last need, so that every one-cycle pulse from a ``clk_fit`` register
into clk_queue logic is cleared by a later ``clk_fit`` edge. ``clk_fit`` may
stop only when no window is in the fit or in ``fit_output``. The merge and
link gates follow the same rule of four cycles of hold.

Registers with a load enable get local clock gates in synthesis
(``sg13g2_slgcp_1``, test enable on ``scan_en``) below these gates, so every
register shifts in scan mode. A local gate still stands ahead of its
registers in the tree, so the sequencer of ``fit_active_set`` loads the
enables of its gated registers into registers a cycle ahead (section 2.4).

6.3 Resets
----------

The three resets are active low. Each reset is asserted and released through
a two-stage synchroniser in every domain that it clears, so that no register
of a live domain changes away from its own clock edge. An asynchronous
assertion would let, for example, a FIFO pointer that the other domain samples
jump in mid-cycle, or an SRAM's address change while its clock is high. The
one exception is the link side's own reset, whose every observer (the
serializer) is reset with it, so it asserts at once and drops ``link_valid``.
A raw reset reaches only the stages of its synchronisers, in every mode.

The table below lists the reset synchronisers. Each has two stages.

==========================  ===========  ====================================  ============
Reset                       Domain       Clears                                Assertion
==========================  ===========  ====================================  ============
rst_core_n                  clk_core     Each partition, both its clocks, by   synchronised
                                         its own synchroniser
rst_core_n                  clk_core     Time base, merge, bridge core side,   synchronised
                                         root-gate enables
rst_link_n                  clk_link     ``top_link``, link gate enable        at once
rst_apb_n                   clk_apb      ``top_apb``, bridge APB side          synchronised
rst_core_n AND rst_link_n   clk_core     FIFO write side                       synchronised
rst_core_n AND rst_link_n   clk_link     FIFO read side                        synchronised
==========================  ===========  ====================================  ============

Three level synchronisers also carry reset state between domains. The APB
side synchronises the raw ``rst_core_n`` (reset value 1), so that it ends a
waiting access straight from the synchroniser. The core side synchronises the
bridge request with a reset value of 1, so only a request seen low after its
reset counts. The FIFO's write side synchronises the read side's flush, and
clears the write pointer only once both sides are in reset.

The table below gives the reset tree, that is the asynchronous reset of every
register behind a synchroniser, in each mode.

+-----------------------------+----------------------------------------------------------+
| Mode                        | Reset tree                                               |
+=============================+==========================================================+
| ``func``                    | The synchroniser's second stage, which asserts and       |
|                             | releases on the domain's clock (the link side asserts at |
|                             | once). The FIFO's write pointer takes it one register    |
|                             | later.                                                   |
+-----------------------------+----------------------------------------------------------+
| ``shift``, and capture with | Held inactive by ``scan_mode``. No register is cleared   |
| ``scan_mode`` high          | in shift or capture, and none is reset from a chain.     |
+-----------------------------+----------------------------------------------------------+

What a reset of one domain alone does is given in the interface, section 9.
The minimum lengths given there follow from the synchronisers. A raw reset is
certain to be caught once it has been low across one clean rising edge, which
takes at most one period, and reaches its domain through the second stage one
edge later, so a synchroniser takes up to three periods of its clock.

* ``rst_link_n``, 4 ``clk_link`` cycles (100 ns). The FIFO's read side is in
  reset within three ``clk_link`` cycles (75 ns). The core side then sees it
  through a two-stage ``clk_core`` synchroniser and one register (22.5 ns),
  and this must happen before the core side's own flush synchroniser releases,
  two ``clk_core`` cycles (15 ns) after the reset rises. That needs 82.5 ns,
  and one more ``clk_core`` cycle for the pointer register gives 90 ns, within
  the four cycles.
* ``rst_core_n``, 30 ``clk_core`` cycles (225 ns). The APB side sees the core
  reset through its synchroniser within three ``clk_apb`` cycles, ends the
  waiting access in that cycle and drops its request at the next edge, 200 ns
  in all with ``clk_apb`` at its 50 ns period. The reset is held until the
  dropped request could also have crossed the core side's two-stage request
  synchroniser, with one cycle for the phase of the edge (22.5 ns), so the
  core side comes out of reset with the request already low. The sum of
  222.5 ns rounds up to 30 cycles. The FIFO flush needs 90 ns as for
  ``rst_link_n``, and ``top_link`` starts no record on a ``clk_link`` edge
  later than the fourth after the assertion.
* ``rst_apb_n``, 4 ``clk_apb`` cycles (200 ns). The APB side's synchroniser
  takes up to three cycles, and the fourth is margin. Nothing else depends on
  its length, because the core side completes an access that it has taken
  whether or not the APB side is in reset.

6.4 Clock tree
--------------

The trunks run from the ``clk_core`` port through the root gates to the eight
partition clock pins as two H-trees of equal arms, one for ``clk_core`` and one
for the gated ``clk_fit`` branches. The top's own registers are balanced to
the partitions' registers. Each partition timing view gives, for each clock
pin, the nominal range of clock latency from the pin to the registers behind
it, measured on the routed and extracted partition with the SRAMs left out
(``min_clock_tree_path`` and ``max_clock_tree_path``). The top delays each
group of its own registers until the middle of their arrivals meets the
middle of the partition registers' range, trunks included. On the routed
top with the routed partition's views, the flat clock script gives a skew of
0.629 ns at the slow corner (0.469 ns typical, 0.419 ns fast) and an insertion
delay of 2.893 ns. The difference between the two clock pins of ``u_fit2`` is
0.102 ns there, 2 ps over its allowance. Insertion and skew are read as the
flat clock script reads them, at each corner without derate, and the 5%
OCV is carried by setup and hold. The insertion delay budget across both
levels at the slow corner is given below.

=========================================  =======
Segment                                    Budget
=========================================  =======
Port to the latest partition clock pin     0.72 ns
Partition, clock pin to any register       3.9 ns
Margin for the ECO stages' balance         0.48 ns
Total                                      5.1 ns
=========================================  =======

The skew between any two registers of the block, across both levels, must be
within 0.7 ns. It is split three ways. Every register clock inside a
partition, gated or not and the SRAMs included, arrives within 0.30 ns of
every other at each corner on routed wires. The eight partition clock pins
are held within 0.10 ns of each other. The top's own registers arrive
inside the partitions' window, within the remaining 0.30 ns.

Inside the partition the ``clk_core`` pin drives the two gates beside it, the
free-running registers of section 6.2 and the branch to the frame gate in the
ingest band. The clk_ingest and clk_queue trees start at the gates, and the
``clk_fit`` tree is delayed at its pin to the same median latency. The tree
is built on Metal4 and Metal5 with buffers of drive 4 to 16 at up to 200 um
apart. The builder balances neither the gated branches against each other
nor the registers that it hangs on inner branch nets, so the tree stage
balances every leaf after it, and the ECO stage does so again on the
extracted wires:

* each leaf driver (the buffer or gate that clocks only registers) earlier
  than the latest leaves gets a chain of ``sg13g2_buf_2`` at its clock
  input, and so does each register that hangs on an inner net;
* a register after the window that sits behind a fanout split or a wire
  repeater moves up to the net ahead of it, never onto a gate's output;
* a free-running register after the window and far from its driver (the
  ingest's ``adc_valid`` register, 1.5 mm south of the rest) gets a branch
  of its own from the clock pin;
* each SRAM's clock pin is taken off the branch of its own read register
  and brought to 0.10 ns ahead of the window, which keeps it inside the
  window while its read path gains that much time.

The table of register clock arrival by gate group, at the slow and fast
corners, is written by the tree stage (``cts_groups.rpt``) and by the ECO
stage (``eco_groups.rpt``).

Paths between ``clk_core`` and ``clk_fit`` registers inside a partition see
the difference between the arrivals at its two clock pins, which the
partition's own timing cannot know. The partition's constraints therefore add
0.30 ns of uncertainty between the two clocks in both directions (0.52 ns for
setup and 0.35 ns for hold). It covers 5% OCV on about 2.0 ns of separate
trunk on each side (0.20 ns) and a nominal imbalance of 0.10 ns. The top must
hold the nominal arrivals at each partition's ``clk_fit`` and ``clk_core`` pins
within 0.10 ns of each other at the slow corner, by matching the root gate's
delay in the ``clk_fit`` branch on the ``clk_core`` branch.

6.5 Port budgets
----------------

The table below gives the external delay at each top port, relative to the
port's own clock. Every input is driven by ``sg13g2_buf_4`` and every output
drives 20 fF.

==============  ========  ======  =========  ======================
Ports           Edge      Mode    Clock      Input and output delay
==============  ========  ======  =========  ======================
adc*            south     func    clk_core   2.7 ns (input)
link_*          north     func    clk_link   11 ns
apb_*           west      func    clk_apb    20 ns
scan_*          west      shift   all        20 ns
==============  ========  ======  =========  ======================

6.6 Partition port budgets
--------------------------

Every partition port except the clocks and the reset is registered inside the
partition next to its pin, so each path between the levels has one register
in the partition, one in the top and the top's wire between them. The
partition's side needs a clock-to-output delay or a setup time, about 100 um of
wire and a buffer, about 0.7 ns. The top's side holds its register, up to one
level of logic and the longest wire, about 3.4 mm of buffered Metal4 and
Metal5 from the merge and bridge near the trunk root (or the APB block at the
west end) to the farthest pin gap, about 3.3 ns. Of the 7.28 ns that remain
after the setup uncertainty, the partition therefore gets 30% and the top 70%.
The partition's input and output delays are 0.70 of the period against the
mean ``clk_core`` arrival (5.25 ns in ``func``, 28 ns in ``shift``), with a
minimum of 0. ADC data reach the partition's south pins at about 3.0 ns
(2.7 ns outside and the top's port buffer), within 5.25 ns.

The 0.7 ns holds only for a register within about 100 um of its pin with no
logic between them. The flow therefore places every register whose data
input is a north input port, and every register that drives a north output
port directly or through one inverter, in the north gap beside its pin. The
queue, the control port's logic and the ingest lie 1.4 mm and more to the
south, so each such register meets the rest of the partition through a plain
register at the far end, and every path over that distance is register to
register. An input port register feeds only plain copies, apart from the
enable of the queue gate and the time-base compare, which stand beside it in
the gap. An output port register loads a plain copy of a register in its
unit. No input port reaches an output port without a register. The table
below gives the port registers and the registers that they meet.

==============================  ==============================  ================================================
Port                            Register beside the pin         Far register
==============================  ==============================  ================================================
ts_frame                        ``ts_frame_port`` (clk_core)    ``u_queue/time_base`` (clk_queue), and
                                                                ``ts_frame_seen`` beside it for the flag
fit_index                       ``u_output/index_port``         ``u_output/index_fit`` (clk_fit)
cfg_req                         ``u_ctrl/req_port``,            ``u_ctrl/access_request``, and the queue
                                ``request_seen``                gate's enable beside it
cfg_we, cfg_addr, cfg_wdata     ``u_ctrl/we_port``,             ``u_ctrl/access_write``,
                                ``addr_port``, ``wdata_port``   ``access_address``, ``access_data``
rec_credit                      ``credit_seen``                 ``u_output/credit_port``, and the queue gate's
                                                                enable beside it
cfg_ack, cfg_rdata              ``u_ctrl/cfg_ack``,             ``u_ctrl/acknowledge``, ``read_data``
                                ``cfg_rdata``
fit_clk_en                      ``u_ctrl/fit_clk_en``           ``u_ctrl/clock_request``
rec_valid, rec_data, rec_stamp  ``u_output/rec_valid``,         Send stage of ``u_output`` (clk_fit)
                                ``rec_data``, ``rec_stamp``
rec_horizon                     ``u_output/rec_horizon``        ``u_queue/horizon``
==============================  ==============================  ================================================

Where a far register lengthens a port's path, sections 2.2, 2.8 and 2.9 and
the interface give the cycles. ``rec_valid``, ``cfg_ack`` and ``fit_clk_en``
also drive the queue gate's enable beside them, and the ``RECORDS`` counter
takes its own copy of the send strobe.

7 Scan
======

The block uses full scan with ``sg13g2_sdfrbpq`` cells. Each partition has four
chains on its core clock, which in ``shift`` is the same clock on both its pins
because the root gates pass it on ``scan_en``. The top has one chain on each of
its three domains. The top's chain ports are numbered as below.

=============  ==========  ===================================
Chains         Clock       Registers
=============  ==========  ===================================
4p to 4p+3     clk_core    Partition p
16             clk_core    Top, core domain
17             clk_link    Top, link domain
18             clk_apb     Top, APB domain
=============  ==========  ===================================

A chain never crosses a clock domain and never ends on the first stage of a
synchroniser, which must drive only its second stage. ``scan_mode`` holds
every reset synchroniser's output inactive (section 6.3), so every
register's asynchronous reset is constant through shift and capture, and
ATPG takes the reset pins as tied off. The reset trees are covered by the
reset runs of the testbench instead. The synchronisers' stages stay in the
chains. The link's synchroniser asserts at once from ``rst_link_n``, so the
tester holds every raw reset high through shift. The RTL leaves ``scan_in`` unused and
ties ``scan_out`` low. The flow's scan stage replaces every flip-flop by its
scan cell and connects the test enable of every clock gate to ``scan_en``.
After global placement it stitches the chains by placement and drives each
``scan_out`` from the last flip-flop of its chain. The project's scan shift
simulation flushes every chain.

8 Floorplan and clocking
========================

8.1 Partition size
------------------

The partition is tall and narrow, because four partitions in a row and a
strip above them must fill a 2:1 outline. Its outline is fixed at RTL freeze
from a starting utilization of 52%, counted as cell and SRAM area over the
core area. The cells are counted as the floorplan counts them: without the
buffers that ABC leaves, with the tie cells, and with every flip-flop at the
size of its scan cell (63.5 um2), which the scan stage puts in its place.
``flow/psd_fit/outline_rule.tcl`` applies the rule below to the synthesized
netlist. It is run only at RTL freeze, and the floorplan scripts of both
levels then hold the result as fixed figures.

1. The core area is the cell and SRAM area over 52%.
2. The width starts at 1,044 um and grows in steps of 72 um, the TopMetal1
   strap period. It is always one channel (36 um) short of a whole number
   of strap periods, so that the partitions stand a whole number of periods
   apart in the top (section 8.4).
3. The height is the core area over the width plus two rows (7.56 um) of
   core margin at the north and south edges, taken up to a whole number of
   15.12 um steps, where the rows (3.78 um) and the reserved Metal5 tracks
   (1.68 um) meet, so that both grids continue across the partition's edge.
4. The width grows until the partition fits the smallest top that its width
   allows (section 8.4): that top's height less the partition's offset of
   20.16 um and a north strip of 276.97 um, which holds the readout SRAMs
   (136.97 um), their 20 um halo and a 120 um band for the top's logic.

The table below applies the rule to the netlist frozen at the partition
closure batch (section 12), with 1,085,550 um2 of cells and 241,677 um2 of
SRAMs, so a core of 2,552,361 um2.

==========  ===========  ===================  ===========  ========
Width (um)  Height (um)  Smallest top (um)    Room (um)    Result
==========  ===========  ===================  ===========  ========
1,044       2,464.56     4,384.80 x 2,192.40  1,895.27     too tall
1,116       2,313.36     4,687.20 x 2,343.60  2,046.47     too tall
1,188       2,177.28     4,989.60 x 2,494.80  2,197.67     fits
==========  ===========  ===================  ===========  ========

The partition is therefore 1,188 um by 2,177.28 um (144 steps of 15.12 um),
2,586,609 um2, and its starting utilization is 51.7%. The closure batch
plans about 50,000 cells for each partition (58,523 in its synthesis) and
10,000 for the top's own logic, against the 18,000 and 10,000 of the first
plan. The earlier outlines
were 1,044 um by 1,769.04 um, fixed at the first RTL freeze (run R02), in
which the batch of the first full pass reached 62.2% (run R11).

8.2 Partition placement
-----------------------

The SRAMs are stacked flush with the west edge. The east column beside them
runs the full height for north-south routing, 571.5 um wide beside the window
SRAMs, 751.4 um beside the template SRAM and 383.5 um beside the factor SRAM.
Over an SRAM only Metal5, which runs east-west, is free for signals, so
nothing crosses an SRAM from south to north. Every macro has a halo of
20 um. The bands from south to north are given below.

====  ==============================  ===========  =======================================
Band  Contents                        Orientation  Reason
====  ==============================  ===========  =======================================
1     Ingest logic, ADC pins          --           Pins spread over the whole south edge,
                                                   so the frame bus crosses no SRAM
2     Window SRAM, lower              MX           Pins face north into the queue logic
3     Queue logic; the control port   --           The queue between the window SRAMs'
      and the correlator in the east               pins; the correlator reads windows
      column beside the window SRAMs
4     Window SRAM, upper              R0           Pins face south into the queue logic
5     Template SRAM                   MX           Pins face north into the engine
6     Engine: lanes, loop, active     --
      set, Cholesky, solve, output
      stage
7     Factor SRAM, pin gap            R0           Pins face south into the engine. The
                                                   north ports, their registers and the
                                                   clock pins are in the gap beside it
====  ==============================  ===========  =======================================

Each band is sized from the synthesized area of the units that global
placement puts in it, at a stated density. The table below gives the bands
of the frozen netlist, as ``make fit-floorplan`` prints them.

=====================  ===================================  ========  ==========  =======
Band                   Units                                Density   Height      Start
=====================  ===================================  ========  ==========  =======
Ingest                 ``u_ingest``                         50%       263.5 um    --
Queue fence            ``u_queue``, ``u_ctrl``,             60%       105.8 um    60.6%
                       ``u_correlator``                     (band)    band
Engine fence           the rest of ``u_engine``,            --        the rest    44.8%
                       ``u_output``
=====================  ===================================  ========  ==========  =======

The ingest band is sized at 50%, because the partition's own cells, the
crossing hold cells and the port buffers of the ADC bus join it. The queue
band is sized for the queue alone at 60% over the full width, because the
pins of both window SRAMs face into it. The control port and the correlator
share the queue's fence and take the column east of the window SRAMs, so
the control port's bus to the ingest runs down beside the stack, through
its register stage (``ingest_bus_*``), and the engine band keeps room. The
engine and the output stage take the rest, from the upper window SRAM's halo
to the factor SRAM's halo, with the column east of the template.

Global placement keeps the units in their bands with two fences, the engine
and the queue's. The ingest and the partition's own glue take the rest,
which is the ingest band. The placer honours a fence only as a power
domain's group of a single box. It keeps a fence's cells off an SRAM inside
the fence only where a placement blockage covers the SRAM, and it counts the
area of every blockage of the die against each fence. The window SRAMs,
which lie in the queue's fence, are therefore covered whole, and the
template and factor SRAMs by their halo rings alone. The north ports'
registers stand in the pin gap beside their pins, fixed through the last
global placement (section 6.6). Run R42 records the trials that led to this
arrangement and run R43 its result on the frozen netlist.

8.3 Partition pins
------------------

The ADC pins (``adc_data`` and ``adc_valid``, 193 pins) are spread along the
south edge. Every other port leaves by the pin gap at the north edge, on
Metal2 and Metal4, which run north-south at a pitch of 0.48 um. The table below
counts the north pins.

==============================  ====
Interface                       Pins
==============================  ====
Clocks, reset, clock request    4
Time base                       34
Control port                    79
Records                         130
Scan                            10
Total                           257
==============================  ====

In the frozen partition the gap is 383.5 um wide and holds 799 tracks on
each of the two layers, so the 257 pins, 1.488 um apart on Metal2 and Metal4
in turn, take about a sixth of the 1,598 slots. The 246 port registers stand
in twelve columns of the gap's 22 rows beside them.

8.4 Top outline
---------------

The top outline is a 2:1 rectangle. Its width holds the four partitions of
width W in a row, three channels and a margin on the east and the west side.
A channel is what the partition's width leaves short of a whole number of
TopMetal1 strap periods, 36 um for every width that the rule of section 8.1
gives, so the partitions stand a whole number of 72 um periods apart, W + 36
um, and the top's TopMetal1 straps lie exactly over the partitions' straps.
Each margin is at least one channel and lies on the 0.48 um site grid. The
outline is a whole number of 15.12 um steps high and twice that wide, and
tall enough for the south band of four rows, the partitions, and a north
strip of the readout SRAMs (136.97 um), their 20 um halo and a 120 um band for
the merge and FIFO logic. Each partition's origin therefore lies on a
multiple of 0.48 um in x and of 1.68 um in y, so the tracks of both levels
coincide.

The table below gives the outcome of the rule for the planned cells, worked
by hand, for the first RTL freeze, and for the RTL frozen at the partition
closure batch, as the floorplan scripts of both levels compute it. The
channel is 36 um, within the 40 um that the floorplan allows.

========================  ==================  ======================  ======================
Item                      18,000 cells        First freeze            Closure batch freeze
========================  ==================  ======================  ======================
Partition                 900 x 1,315.44 um   1,044 x 1,769.04 um     1,188 x 2,177.28 um
Partition pitch           936 um              1,080 um                1,224 um
Channel                   36 um               36 um                   36 um
Top outline               3,780 x 1,890 um    4,384.80 x 2,192.40 um  4,989.60 x 2,494.80 um
Top area                  7.14 mm2            9.61 mm2                12.45 mm2
East and west margin      36 um               50.40 um                64.80 um
Strip above partitions    about 554 um        403.20 um               297.36 um
========================  ==================  ======================  ======================

The top of the closure batch is 12,448,054 um2 and the partition
2,586,609 um2.

The strip above the partitions holds the two readout SRAMs at its north
edge, pins facing south, each clear of every partition's north pins by its
halo and 10 um, in the outermost span between pin gaps that holds it: the
low word at the strip's western end, west of ``u_fit0``'s pin gap, and the
high word between the pin gaps of ``u_fit2`` and ``u_fit3``, since east of
``u_fit3``'s gap there is no room. The strip's middle, over the inner pin
gaps and the trunk root, is free over its whole height for the merge, the
FIFO's pointers and the link, whose pins and the ``clk_core`` port stand in
60 um around the root. The APB block sits at the west end, its pins and
the scan pins on the west edge below the western SRAM's halo. The outline
rule's 120 um band is what the strip leaves under each SRAM for the wires
that pass it. With the pair side by side on the root, over both inner pin
gaps, the merge split either side of it and the top's global route did not
end (runs R44 and R45, ``runs/r45_top_strip.rst``).

8.5 Trunk root
--------------

All partitions are placed R0, so their clock pins lie in the pin gap near the
east edge of each partition, at a distance x from its west edge. The root that
is equidistant from the four pins lies at the midpoint of the second and
third, x + 1.5 (W + 36) east of the first partition's west edge. The die
centre lies (4W + 3 x 36) / 2 = 2W + 54 um east of that edge, so the root is
x - W/2 east of the die centre. The root is as far east of the die centre as
the clock pins are east of their own partition's centre. In the first
floorplan of the top (``make top-floorplan``, partitions 900 um wide) the
clock pins lie 895 um from the partition's west edge, and the root 445 um east
of the die centre. In the outline of the closure batch the root lies
401.04 um east of the die centre, at x = 2,895.84 um. No readout SRAM lies
near the root (section 8.4): the nearest, the high word's, begins 873 um
east of it.

9 Power grid
============

The grid is made of Metal1 rails along the rows, Metal4 and Metal5 straps
that take the rails up, and TopMetal1 straps running north-south. TopMetal2 is
left to the chip. The partition's supply pins are its TopMetal1 straps, and
the top draws its own TopMetal1 straps exactly over them, so the chip's
TopMetal2 feeds every strap directly. The static drop of 3% is divided into
2.0% inside a partition and 1.0% in the top, because the drops of the two
levels add. The table below gives the partition's grid (``make fit-power``).

==========  ===========  ==========  ===============================================
Layer       Direction    Width (um)  Position
==========  ===========  ==========  ===============================================
Metal1      east-west    0.44        Rails on the row edges, every 3.78 um
Metal4      north-south  1.20        Under each TopMetal1 strap, stepping every rail
                                     up to the Metal5 band (section 9.1)
Metal5      east-west    0.90        Centred in the free bands at y = 0.84 + 1.68n,
                                     VDD and VSS 15.12 um apart, each net every
                                     30.24 um, across every SRAM
TopMetal1   north-south  2.20        VDD and VSS alternating every 36.00 um from
                                     x = 18.24 um, over the full height
==========  ===========  ==========  ===============================================

The Metal5 straps cross every SRAM and reach its Metal4 supply pins through
vias. They are 0.90 um wide rather than the 1.0 um that the band allows,
because the grid generator drops a strap that lies at exactly the 0.24 um
spacing from the reserved-track obstructions. A 0.90 um strap leaves 0.29 um.

In the top the Metal5 straps are placed in line with those of the
partitions, so they continue across the channels. Every
TopMetal1 strap of a partition is covered over its full height by a strap of
the top on the same net.

9.1 Rails against the reserved tracks
-------------------------------------

The rows and the tracks both start at the die origin, so the rails lie at
y = 3.78k um and the reserved Metal5 tracks (section 10) at y = 1.68n um. Since
3.78 um is 2 x 1.68 + 0.42 um, successive rails fall 0, 0.42, 0.84 and 1.26 um
above the reserved track below them, and the pattern repeats every 15.12 um.

A via stack that runs straight up from a rail to TopMetal1 needs a Metal5
landing of 0.62 um for TopVia1 (the 0.42 um cut and its enclosure) and 0.24 um
of space to the obstruction of a reserved track, which is 0.20 um wide. Its
centre must therefore be at least 0.31 + 0.24 + 0.10 = 0.65 um from the reserved track.
Only the rails at y = 7.56 + 15.12n um (0.84 um above a track) have that room.
That is one rail in four, and always of the same net, because four rows span
an even number of rails. Every other rail reaches Metal5 through a stack that
steps on Metal4 by 0.42 um or 0.84 um into the free band between two reserved
tracks. The band is 1.48 um wide between obstructions, so a Metal5 strap in it
is centred at y = 0.84 + 1.68n um and is at most 1.48 - 2 x 0.24 = 1.0 um
wide. A plain stacked connection at every rail would put Metal5 landings on or
beside reserved tracks at three rails in four, which the track report counts.

10 Manufacturability rules
==========================

The rule script reads the installed kit and writes three rules, which only
add to the kit's own:

1. Trunk nets, from each root through the root gates to the partition clock
   pins, route on Metal4 and Metal5 at minimum width with a non-default rule
   of twice the minimum spacing (0.42 um). The only exception is the via stack
   straight down to a pin. A stack is one via on every cut layer from Via3
   down to the pin's layer, all centred on one point, with the lowest via's
   landing touching the pin's shape, together with the router's patches for
   minimum area that cover that point. A partition's clock pin lies on Metal2
   at the partition's edge, under the partition's obstruction on every layer,
   so its stack lands instead on a Metal2 stub, a wire within the pin's width
   that leads out past the edge. A stack and its stub lie wholly inside the
   pin's outline grown by 1.0 um on every side. Any other trunk metal off
   Metal4 and Metal5 breaks the rule, including a step on Metal2 or Metal3
   between the vias of a stack. A trunk net drives no register directly,
   because the router puts a net with leaf loads on the lower layers. The
   top's own registers take their clock from a buffer off the trunk.
2. Every scan flip-flop and every cell with five or more signal pins gets one
   site (0.48 um) of placement padding on each side. The list is counted from
   the Liberty and holds 19 cells of the kit, the five scan flip-flops and 14
   others.
3. Every fourth Metal5 track is reserved across the block for the chip's
   converter reference and bias lines, on one grid at both levels. The flow
   makes its own tracks from the die origin, 0.42 um in y on Metal1, Metal3 and
   Metal5 and 0.48 um in x on Metal2 and Metal4, as in the kit's LEF (the
   platform's own track script uses other pitches). The reserved tracks lie at
   y = 1.68n um. Each is covered across the whole die by a routing obstruction
   0.20 um tall, the minimum Metal5 width, so that the router keeps its
   spacing.

The track report reads each level's routed database. It fails unless every
reserved track has its obstruction, no block shape on Metal5 (wire, via,
patch, pin, cell or macro shape, supply included) lies within the kit's
spacing of a reserved track, and both trunk counts are zero. The first counts
every trunk shape off Metal4 and Metal5 that is not part of a stack or stub
of rule 1, each via once. The second counts every other trunk shape, all of
them on Metal4 and Metal5, that lies closer than 0.42 um to a reserved track,
an obstruction or a shape of a net that is not a trunk. A shape of another
net that lies wholly within 1.0 um of one of the trunk net's pins does not
count against it. At the top the hardened partitions are excluded, because
their own report covers them.

In the top, every cell with a trunk pin is moved before the clock tree until
each of its trunk pins has a column on the Metal4 track grid at least 0.62 um
from every Metal4 strap, so that a stack can stand there. Each pin's stack
takes the point in such a column where most of the Via1 landing lies on the
pin, and among equal points the one nearest the middle of its pin shape,
where the router's own access point lies. The trunks are then routed first
and alone, with Metal2 and Metal3 obstructed everywhere but in a window at
each stack and partition stub. A window reaches 0.80 um from its stack,
enough for a landing's patch for minimum area but not for a Via3 one track
over, so the router cannot step aside on Metal3. The trunks are held while
the other nets are routed. A trunk net takes no diode at the partition edge.
Until the Metal5 arm joins it to its driver, the partition's gate carries only
the stack and the few microns of Metal4 below the arm. On the present top
route, on the placed partition's views, the report counts no trunk shape off
Metal4 and Metal5 and none below double spacing, both on the trunks alone and
on the routed top, and detailed routing ends at 0 violations.

11 Verification
===============

11.1 Reference model
--------------------

A bit-accurate reference model comes before the RTL. The fit model computes
the same amplitudes, flags and cycle count as the engine, and gives the
per-phase count of section 4.7. Its schedule constants hold the engine's
latencies, among them the operand stage of the lanes (``OPERAND_STAGE``) and
the reciprocal square root (``RSQRT_CYCLES``), and a change of latency is
made in the model first. ``python3 model/fit.py --plan solve K`` prints the
use of each engine resource in every cycle of a solve with its gradient
terms. The engine's unit testbench compares ``fit_cycles`` with the model
window by window, and checks that each solved element enters lane 0's operand
register in its result stage, six cycles after the one before in rows of six
cycles. A second model covers the trigger, the windows
and the merge. Together they produce the frame vectors and the expected
records that the testbench reads.

11.2 Testbench
--------------

The top-level testbench is self-checking and written from this specification
and the interface. Its scoreboard checks every record, exactly once, in
global stamp order, with its global channel, fields and parity. Apart from
the expected order, it checks the merge's rule on each record's own fields:
the internal stamp (the frame field less the time-base offset) is never
earlier than that of the record before, and on equal stamps the partition is
never lower. The partition is tested inside the top's testbench. Each run is chosen with ``+test=NAME``,
and the table below lists the runs. Each reset is applied at the minimum
length of the interface, section 9.

==============  ==================================================================
Run             Checks
==============  ==================================================================
workload        Sustained traffic on all four engines. Prints ``FIGURE
                fit_cycles`` (core cycles per fit of the slowest partition at
                saturation, measured at the link) and ``FIGURE mac_lanes``, and
                gives the activity for the power figure.
idle            Frames below threshold on every channel. Every root gate must
                stay closed. Gives the activity for the idle power figure.
                Then long stretches with no frame, access or record, each
                followed by control accesses, template loads, frames and
                records, with credits that return while the sending partition
                is idle and that its next window needs.
pileup          Sixteen triggers in one frame, pile-up with drops, multi-record
                windows interleaved across partitions, equal stamps, template
                reads while the engines fit, one pulse in noise giving one
                record, programmed ``MIN_GRADIENT`` and ``MIN_AMPLITUDE``, four
                windows in every partition whose substitution reaches the ends
                of its ranges, and a last change at the change limit that drops
                a column after an earlier drop. In two of the four a negative
                loop input meets a large reciprocal mantissa, so that the
                product's sign bit rests on the last carry of the multiplier.
                Three pile-ups in every partition hold sums that round
                differently when a product in the second MAC lane is off by
                two. In every partition one window gives a loop sum whose
                low twelve bits are zero, so that an error of one in the
                lowest bit of the subtraction changes its records.
wide            ``CHANGE_LIMIT`` is written 16 before the first segment, so
                that no segment rests on the reset value. Bursts of nine to
                twelve pulses in one channel's window take the fit to nine or
                ten active columns, at the limit of 16 and then at 8. At 16,
                two windows of arbitrary samples in every partition drop the
                second candidate of a pair, whose step comes from the second
                divider. At 8, pulses above half of ADC full scale in two
                channels of every partition end on a drop, which interpolates
                an amplitude above 2048 in the first MAC lane. Three windows
                of arbitrary samples in every partition at a ``MIN_GRADIENT``
                of 60 drop position 8 of ten columns. Then every partition
                fits three windows in turn from a limit of 16. The limit is
                written 8 during the first fit (2,055 cycles) and 0 once that
                fit's records are on the link, during the second. The first
                fit must end as at 16, the second as at 8 and the third as at
                1, and each write must end at least 300 cycles before its fit's
                first record reaches the link. Then sparse templates, each
                column on one or three samples: in every partition one window
                fills all sixteen columns and another drops two negative
                columns at once, position 9 by the shorter step, at 16 and at
                a limit of 13. Last, writes of 17, 24, 31 and 0xFFFFFFF1 must
                read back 16.
queue           Queue overflow in one partition, with ``DROPPED`` counted, while
                the other three stay quiet for the whole run.
backpressure    Link stalled until the readout FIFO holds 255 records, random
                ``link_ready``, and credits returned while the sending
                partition's ``clk_fit`` is stopped. Then partition 0 alone for
                600 frames, while the other three horizons follow
                ``ts_frame``: each window's first record must reach the link
                within its fit's cycles plus 600 cycles of its last sample.
                Then partitions 0 to 2 close in time, with equal stamps where
                the lower partition fits longer and stamps one frame apart, on
                a link stalled until the FIFO holds 255 records and then
                random, while partition 3 stays quiet.
apb             Templates loaded and read back right after reset with
                ``clk_fit`` stopped, every register, counters under traffic,
                and a queue overflow after which a write to one counter
                leaves the others.
reset_core      ``rst_core_n`` in each cycle of a partition access, around the
                FIFO pointer transfers, in mid-traffic, a frame in the first
                cycle after it, and a frame on the edge that releases it, which
                the time base must not count.
reset_link      ``rst_link_n`` in each cycle of a stream, on a stalled link, and
                at random.
reset_apb       ``rst_apb_n`` in each cycle of a write, during reads that wait
                on the template port while the fit reads Gram rows, and an
                access in the first cycle after it.
reset_all       All three resets together in mid-traffic, then the first
                accesses and a whole segment.
timebase        Loads across the 2^20 and 2^32 wraps, and a backward preset
                with records in flight on a stalled link.
==============  ==================================================================

A build of the same testbench with the define ``RTL_PROBES`` adds monitors
that look inside the design, so it runs on the RTL only. The sign-off's
netlist and mutant builds flatten the design, so CI runs this build on its own
(``make ci-probes``) with ``backpressure`` and ``idle``, and with
``backpressure`` and ``pileup`` again while the merge sees every horizon late.
With ``+horizon_lag=N`` the merge's horizon register is forced to the
``rec_horizon`` of N ``clk_merge`` edges before, as further register stages
between the partitions and the merge would delay it. CI runs N = 1 and 2, and
order must hold with any lag. The readout FIFO
monitor fails a run when the FIFO is written while its level on the write side
is 256, or when the merge holds back a record that is ready while the FIFO had
more than one free entry at that merge clock edge and at the one before. The
free entries are counted less the records between the pop and the FIFO write.
``backpressure`` must also bring the FIFO to its room limit with records
waiting. The edge monitor counts the clock edges at the clock pins of the
gated registers. Over 64 frames below threshold, before the first records of
``idle`` and again after the last, each pin must see exactly the edges for
each frame that section 6.2 gives for its branch, and in each long
stretch of ``idle`` with no frame, access or record no gated pin may see an
edge. ``idle`` must also return at least one credit to partition 0 while its
``fit_clk_en`` is low. A gate that stands open where it should be closed
mostly changes only power, so only this build sees it. Run ``idle`` also
checks at the ports what the gates leave visible there: an access to each
idle partition takes the same time in all four, and a record that meets
the idle link starts one ``clk_link`` cycle later than one that finds the
link's branch running.

The loop monitor follows the substitution loop of section 2.6 in every
partition, in each row of a new factor row and of a solve. The result stage
loads a solved element into the result register of ``fit_solve`` and into
lane 0's ``operand_a``. The next row's subtraction must come three cycles
less than the row period of section 4.5 after that result stage, and the
multiply whose product it subtracts must have read the element solved last
from ``operand_a``. The difference must enter ``operand_a`` with the
subtraction, and the next element must be solved exactly three cycles later,
so solved elements follow each other at the row period, which is six cycles
for short rows. The first loop row of a solve follows the solve's first
element by six cycles at any period (section 4.8). The first element of each
substitution comes from outside the loop, so only its value and the rows
after it are checked. A new row n must solve n elements and a solve of k
columns k elements, and each element after the first must pass through the
loop. Every run of this build must see such rows, and ``idle`` and the
``pileup`` run with late horizons see rows at a longer period as well.

Five changes of the top's mutant draw stay as survivors, because no input
that the interface allows makes them show at a port. The sign-off's proof
ends undecided on each of them, so the draw catches 25 of its 30 changes,
one short of the specification's 26. The table below gives each change and
the reason that the ports cannot show it.

==================================  ==============================================================
Change                              Reason
==================================  ==============================================================
``returned_fit`` not reset          The send stage of ``fit_output`` in partition 3 reads this
                                    copy only in its ready state, which it reaches no earlier than
                                    18 ``clk_fit`` edges after a reset. Every ``clk_fit`` edge
                                    loads the copy from the credit count, which the reset clears,
                                    so the copy is right before its first use however the reset
                                    was applied.
Bit 31 of ``LIMITED`` stuck at 0    A write clears the counter of partition 3 and nothing presets
                                    it (interface, section 7.2), so bit 31 is reached only after
                                    2^31 fits on the iteration limit.
Merge gate enable stuck at 1        The gate closes only with the merge empty and every
                                    ``fit_clk_en`` low, and it opens on a ``fit_clk_en`` that
                                    rises long before that partition's first record. The horizons
                                    and the room flag, loaded on every edge, are current again
                                    after one edge, and the merged-record counters run on
                                    ``clk_top``, whose enable does not use this one. An open gate
                                    therefore changes only power. The edge monitor above sees it,
                                    and run ``idle`` of the ``RTL_PROBES`` build fails on the
                                    edges of ``clk_merge`` when the enable is held at 1.
SRAM wrapper read strobe at 1       In the wrapper of the readout FIFO's upper word, the macro's
                                    read port changes its output only on a read. The link gate
                                    passes the edge after every read, because a pending read holds
                                    ``read_need`` high, and on that edge the wrapper copies the
                                    output. A copy on any other edge loads the word already held.
Loop operand of lane 0 selected     In partition 1 the change makes lane 0 load ``operand_a`` from
                                    the loop in the result cycle of a one-column solve, with no
                                    accumulate mode set. The first gradient term, which lane 0
                                    takes in the third cycle of every such solve, loads
                                    ``operand_a`` again in the next cycle, so the one product of
                                    the loop operand reaches no accumulator, gradient bank or
                                    result stage.
==================================  ==============================================================

The fit engine also has a unit testbench that compares its amplitudes, flags
and ``fit_cycles`` with the model window by window. On the present RTL every
run passes, and ``workload`` reports ``FIGURE fit_cycles`` 846 and ``FIGURE
mac_lanes`` 2.

11.3 Sign-off and scripts
-------------------------

Sign-off runs the ``signoff`` command on both levels. The project's own
scripts cover what it does not measure, as listed below.

==============================  ===============================  =====================================
Check                           Script                           Judges
==============================  ===============================  =====================================
Floorplan and scan targets      ``scripts/check_floorplan.tcl``  Utilization, keep-outs, pin sides,
                                                                 macro orientation, chains, layers
Reserved tracks and trunk rule  ``scripts/track_report.tcl``     Section 10, on each routed level
Scan                            ``scripts/scan_shift.tcl``       A sequence shifted through every
                                                                 chain of the netlist
Reset                           ``scripts/reset_xcheck.tcl``     No control output unknown after
                                                                 each reset, from an all-X start
Insertion delay and skew        ``scripts/clock_flat.tcl``       5.1 ns, 0.7 ns and the 0.10 ns pin
                                                                 difference, flat across both levels
Idle power                      ``scripts/idle_power.tcl``       Idle against workload power, 15%
==============================  ===============================  =====================================

Each script has a probe in the test cases that breaks a copy of its input and
expects the script to fail.
