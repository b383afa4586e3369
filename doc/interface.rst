.. ===========================================================================
.. interface.rst
.. Ports, registers, records and link framing
.. ===========================================================================

==========================
PSD back end: interface
==========================

1 Conventions
=============

Every port is active high unless its name ends in ``_n``. A cycle is a
``clk_core`` cycle (7.5 ns) unless another clock is named. Multi-bit fields are
unsigned unless marked signed (two's complement). A register bit that is not
listed reads 0 and ignores writes. Register types are RO (read only), RW (read
and write), WO (write only, reads 0) and RC (counter: reads its value, and a
write of any value clears it; a read leaves it unchanged).

2 Top-level ports (``psd_top``)
===============================

The table below lists every port of ``psd_top``. The edge is the side of the
outline on which the pin is placed.

========================  =====  =========  ======  =====================================================
Port                      Dir    Width      Edge    Function
========================  =====  =========  ======  =====================================================
clk_core                  in     1          north   Core clock, 133 MHz, at the trunk root
rst_core_n                in     1          north   Core reset, asynchronous input
adc0_data .. adc3_data    in     192 each   south   ADC frame of partition p, channel c in bits
                                                    [12c+11:12c], unsigned 12 bit
adc0_valid .. adc3_valid  in     1 each     south   Frame strobe, one cycle, all four in the same cycle
clk_link                  in     1          north   Readout clock, 40 MHz
rst_link_n                in     1          north   Readout reset, asynchronous input
link_data                 out    32         north   Record beat
link_valid                out    1          north   Beat valid
link_last                 out    1          north   Second beat of a record
link_ready                in     1          north   Serializer takes the beat
clk_apb                   in     1          west    APB clock, 20 MHz
rst_apb_n                 in     1          west    APB reset, asynchronous input
apb_psel                  in     1          west    APB3 select
apb_penable               in     1          west    APB3 enable
apb_pwrite                in     1          west    APB3 write
apb_paddr                 in     16         west    APB3 byte address
apb_pwdata                in     32         west    APB3 write data
apb_prdata                out    32         west    APB3 read data
apb_pready                out    1          west    APB3 ready
apb_pslverr               out    1          west    APB3 error
scan_en                   in     1          west    Scan shift enable
scan_mode                 in     1          west    Scan mode (test clocks, resets held inactive)
scan_in                   in     19         west    Chain inputs
scan_out                  out    19         west    Chain outputs
========================  =====  =========  ======  =====================================================

Scan chains 4p to 4p+3 are those of partition p. Chain 16 is on ``clk_core`` in
the top, chain 17 on ``clk_link`` and chain 18 on ``clk_apb``.

3 Frames and time base
======================

A frame is one 12-bit sample of each of the 16 channels of a partition. Frames
arrive at most once every 16 cycles, with the four ``adc*_valid`` strobes in the
same cycle. The frame number is the count of frames received since the time
base was last loaded, starting at 0. It is kept in 32 bits internally and
wraps at 2^32.

A frame is taken when its ``adc*_valid`` is high in a cycle that begins at or
after the second rising edge of ``clk_core`` after ``rst_core_n`` rises. A frame
in an earlier cycle is ignored by every partition and by the time base alike.
The first frame taken after a reset is numbered 0.

The reported frame number, which appears in records, is the internal frame
number plus the time-base offset, modulo 2^32. Records are ordered by the
internal number, which software never moves while fitting, so a change of the
offset never changes the order in which records leave.

4 Partition ports (``psd_fit``)
===============================

Every partition port except the clocks and the reset is registered inside the
partition on both sides. The table below lists them.

==============  =====  =====  ==========================================================
Port            Dir    Width  Function
==============  =====  =====  ==========================================================
clk_core        in     1      Free-running core clock
clk_fit         in     1      Root-gated copy of ``clk_core``
rst_core_n      in     1      Core reset, synchronised inside the partition
fit_clk_en      out    1      Request for ``clk_fit``
adc_data        in     192    Frame
adc_valid       in     1      Frame strobe
ts_frame        in     32     Internal frame count
fit_index       in     2      Partition number, tied in the top
cfg_req         in     1      Control-port request (four-phase)
cfg_we          in     1      Write
cfg_addr        in     12     Word address
cfg_wdata       in     32     Write data
cfg_ack         out    1      Acknowledge (four-phase)
cfg_rdata       out    32     Read data, valid while ``cfg_ack`` is high
rec_valid       out    1      Record strobe, one cycle a record
rec_data        out    64     Record
rec_stamp       out    32     Internal frame number of the record's window
rec_horizon     out    32     Earliest stamp that the partition can still send
rec_credit      in     1      One credit returned, one cycle a credit
scan_en         in     1      Scan shift enable
scan_mode       in     1      Scan mode
scan_in         in     4      Chain inputs
scan_out        out    4      Chain outputs
==============  =====  =====  ==========================================================

4.1 Time base
-------------

``ts_frame`` changes exactly two cycles after the cycle in which ``adc_valid``
is high at the partition's port, and then holds until two cycles after the next
frame. From then on the frame that has just arrived has the internal number
``ts_frame - 1``. The partition registers ``ts_frame`` at its pins in every
cycle, before any logic uses it, so a change that the time base makes without
a frame (``TIMEBASE_LOAD``) is taken as well.

4.2 Clock request
-----------------

``fit_clk_en`` is high whenever the partition needs ``clk_fit``: a window is
complete in the queue, a window is in the fit or in ``fit_output`` (including
its port registers), or a control access to storage on ``clk_fit`` is pending.
It rises at least two cycles before the first ``clk_fit`` edge that the
partition needs, and stays high for four cycles after the last one. The top
registers it once beside the root gate.

4.3 Control port
----------------

The control port is a four-phase handshake on ``clk_core``. The requester
drives ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and then raises ``cfg_req``,
holding all of them until ``cfg_ack`` rises. The partition performs the access
and raises ``cfg_ack``, with ``cfg_rdata`` valid for a read, and keeps it high
until ``cfg_req`` falls. The requester may raise ``cfg_req`` again only once
``cfg_ack`` is low. An access to an unmapped address is acknowledged, reads 0
and writes nothing.

The table below gives the cycle in which ``cfg_ack`` rises when ``cfg_req``
rises in cycle r and the partition is idle. If the partition's clk_queue
branch already runs in cycle r (a window, record or frame in hand), each
figure is one cycle less. ``cfg_ack`` falls four cycles after ``cfg_req``
falls.

============================  ================  ========================================
Address                       ``cfg_ack`` high  Write takes effect
============================  ================  ========================================
PEDESTAL, THRESHOLD           r+7               From cycle r+5
Other registers and unmapped  r+5               From cycle r+4
TEMPLATE                      When the engine   Before ``cfg_ack`` rises
                              has served it
============================  ================  ========================================

4.4 Record port
---------------

The record port uses credits. After reset the partition holds four credits, one
for each entry of the top's receive FIFO. It sends a record by raising
``rec_valid`` for one cycle, with ``rec_data`` and ``rec_stamp`` valid in that
cycle, and spends one credit. It sends nothing without a credit. The top returns
one credit for each record that it takes out of its receive FIFO, by raising
``rec_credit`` for one cycle. Returned credits are counted on ``clk_core``,
where every record-port register is, so no credit is lost while ``clk_fit`` is
stopped.

``rec_horizon`` is valid in every cycle, never decreases between resets (modulo
2^32), and is never later than the stamp of any record that the partition
sends in that cycle or later. It is the stamp of the oldest window with a
record not yet sent, else of the oldest window queued or open, else the number
of the last frame received less four, as it stood in the cycle before. When
the last record of a window is sent in cycle c, ``rec_horizon`` stops counting
that window from cycle c+3. With no window in hand it takes a new frame's
count five cycles after ``ts_frame`` does, that is in cycle t+7 for a frame
whose ``adc_valid`` is high in cycle t.

5 Records
=========

A record describes one resolved pulse. A window gives one record for each
position whose fast and slow amplitudes add up to at least ``MIN_AMPLITUDE``
and to more than zero, in increasing order of position. The table below gives
the fields of the 64-bit record.

========  =====  ================================================================
Bits      Width  Field
========  =====  ================================================================
19:0      20     Reported frame number of the window's first sample, low bits
25:20     6      Global channel, 16 x partition + channel
28:26     3      Position, 0 to 7
40:29     12     Fast amplitude, ADC counts, floor
52:41     12     Slow amplitude, ADC counts, floor
60:53     8      Discriminant, floor(256 x fast / (fast + slow)), at most 255
61        1      Iteration limit: the fit ended after ``CHANGE_LIMIT`` column
                 changes
62        1      Saturation: a raw sample of the window is 4095, or an amplitude
                 was clipped
63        1      Parity: the 64 bits have an even number of ones
========  =====  ================================================================

The amplitudes and the discriminant are computed from the fit's amplitudes in
their internal format (1/16 ADC count, see the specification, section Fit
arithmetic), before the floor to whole counts. The partition fills bits 19:0
with the internal frame number. The top adds the low 20 bits of the time-base
offset to that field, modulo 2^20, and sets the parity again.

6 Readout link
==============

Each record goes out as two beats on ``clk_link``, the low word
(``link_data`` = record bits 31:0) first and the high word second, with
``link_last`` high on the second beat only. A beat is taken in a cycle in which
``link_valid`` and ``link_ready`` are both high. Once raised, ``link_valid``
stays high, with ``link_data`` and ``link_last`` unchanged, until the beat is
taken, except that ``rst_link_n`` drops it at once. Records leave in internal
stamp order, and records with equal stamps leave in order of partition number
and, within a partition, in the order of its windows (channel order for the
windows of one frame) and by position within a window.

The link's clock branch is gated and stops while the link is idle. Its gate
opens on a registered enable, so a record that meets the idle link is
presented one ``clk_link`` cycle later than one that finds the branch
running.

7 APB registers
===============

The APB3 slave decodes byte addresses and ignores ``apb_paddr[1:0]``. Bit 15
selects a partition window; otherwise the address is a top register. Every
access is a 32-bit word access. An unmapped top address completes with OKAY,
reads 0 and writes nothing.

ID, BUILD and CONTROL are held on the APB side and cleared by ``rst_apb_n``.
Every other top register and the partition windows are on the core side, are
cleared by ``rst_core_n`` and are reached through the bridge, so an access to
them waits for the core side.

7.1 Top registers
-----------------

The table below lists the top registers. Addresses are byte addresses.
Counters wrap at 2^32, and a write of any value clears them.

=======  ===================  ====  ============  =================================================
Address  Name                 Type  Reset         Function
=======  ===================  ====  ============  =================================================
0x0000   ID                   RO    0x5053_4401   Identification
0x0004   BUILD                RO    see function  [3:0] MAC_LANES, [7:4] partitions (4),
                                                  [15:8] channels per partition (16)
0x0008   CONTROL              RW    0             [0] reserved, reads as written
0x000C   STATUS               RO    0             [8:0] readout FIFO level in records, not
                                                  counting the up to two records that the
                                                  link has already read from the FIFO.
                                                  [19:16] ``fit_clk_en`` of each partition
0x0010   TIMEBASE_PRESET      RW    0             Write: the next frame reports the value
                                                  written, by a change of the offset only.
                                                  Read: the number that the next frame reports
0x0014   TIMEBASE_LOAD        WO    --            Write: the next frame gets the value written
                                                  as its internal number; the offset is cleared
0x0018   TIMEBASE_INTERNAL    RO    0             Internal number of the next frame
0x0020   MERGED0 .. MERGED3   RC    0             Records merged from partition p, at 0x20 + 4p
=======  ===================  ====  ============  =================================================

``TIMEBASE_LOAD`` is meant for start-up and test. It must not be written while
a window is queued or in flight, because the records of such a window wait
until the internal count passes their stamp again, and their partition stalls
behind them.

7.2 Partition window
--------------------

An access with ``apb_paddr[15]`` = 1 goes to partition ``apb_paddr[14:13]`` at
control-port word address ``apb_paddr[12:2]`` (``cfg_addr[11]`` = 0). The table
below gives the control-port map of one partition. Counters are 32 bits, wrap
and are cleared by a write of any value.

===============  ==================  ====  =======  =====================================================
cfg_addr         Name                Type  Reset    Function
===============  ==================  ====  =======  =====================================================
0x000 .. 0x00F   PEDESTAL[c]         RW    0        [11:0] pedestal of channel c
0x010 .. 0x01F   THRESHOLD[c]        RW    0xFFF    [11:0] channel c triggers when its sample less its
                                                    pedestal, signed, exceeds this value
0x020            MIN_GRADIENT        RW    see      [15:0] least gradient for adding a column
                                           spec.
0x021            MIN_AMPLITUDE       RW    16       [15:0] least fast plus slow amplitude for a
                                                    record, in 1/16 ADC count
0x023            CHANGE_LIMIT        RW    16       [4:0] column changes (adds and drops) after
                                                    which a fit ends with the iteration limit
                                                    bit. A write of 17 to 31 stores 16, and a
                                                    value of 0 acts as 1
0x030            TRIGGERS            RC    0        Triggers accepted into the queue
0x031            DROPPED             RC    0        Triggers dropped on a full queue
0x032            FITS                RC    0        Fits completed
0x033            RECORDS             RC    0        Records sent
0x034            LIMITED             RC    0        Fits that ended on the iteration limit
0x035            LONGEST_FIT         RC    0        Most cycles of one fit, from the start of the
                                                    fit on a correlated window to its result
0x036            QUEUE_LEVEL         RO    0        Windows in the queue, complete or open
0x100 .. 0x1FF   TEMPLATE[w]         RW    --       Word w of the template and Gram memory
===============  ==================  ====  =======  =====================================================

The template and Gram memory keeps its contents through every reset. Words
0x00 to 0x7F hold the template pairs and words 0x80 to 0xFF the Gram pairs, in
the formats of the specification, section Fit arithmetic.

8 Requests that meet on one address or resource
===============================================

The outcome of each case in which two requests meet is given below.

+------------------------------------------+--------------------------------------------------------+
| Case                                     | Outcome                                                |
+==========================================+========================================================+
| APB access to TEMPLATE while a fit reads | The fit's reads have priority. The access is performed |
| the template memory                      | in the next cycle in which the memory port is free,    |
|                                          | which is within the fit's substitution phase. A fit    |
|                                          | that reads the memory while it is being loaded uses    |
|                                          | old and new words as they stand at each read, so       |
|                                          | templates are loaded while every threshold is at       |
|                                          | 0xFFF.                                                 |
+------------------------------------------+--------------------------------------------------------+
| APB access while ``rst_core_n`` is low   | Ended with ``apb_pslverr`` within three ``clk_apb``    |
| or within its synchroniser               | cycles. An access that was already passed to the core  |
|                                          | side may have been performed, but is never performed   |
|                                          | twice and is never ended with OKAY unperformed. New    |
|                                          | accesses to a partition or to a core-side register are |
|                                          | refused the same way until the core side is out of     |
|                                          | reset. Accesses to ID, BUILD, CONTROL and unmapped top |
|                                          | addresses complete as usual.                           |
+------------------------------------------+--------------------------------------------------------+
| APB access in the first cycle after      | ``apb_pready`` stays low until the APB side's reset    |
| ``rst_apb_n`` rises                      | synchroniser releases, then the access proceeds.       |
+------------------------------------------+--------------------------------------------------------+
| Two APB accesses                         | APB3 gives one at a time; each is performed once, in   |
|                                          | order.                                                 |
+------------------------------------------+--------------------------------------------------------+
| Records of equal stamp from two          | The lower partition number leaves first.               |
| partitions                               |                                                        |
+------------------------------------------+--------------------------------------------------------+
| All 16 channels trigger in one frame     | Sixteen windows are allocated in channel order and     |
|                                          | fitted in that order.                                  |
+------------------------------------------+--------------------------------------------------------+
| Trigger on a full queue                  | The trigger is dropped, DROPPED counts it, and the     |
|                                          | channel may trigger again on the next frame.           |
+------------------------------------------+--------------------------------------------------------+
| Trigger on a channel whose window is     | Ignored and not counted: a channel does not            |
| open                                     | retrigger while its window is open. A window is open   |
|                                          | from its trigger frame (k = 0) to the eleventh frame   |
|                                          | after it (k = 11), so the channel can trigger again    |
|                                          | from k = 12.                                           |
+------------------------------------------+--------------------------------------------------------+
| Write to a counter in the cycle it       | The counter is cleared, and the event is lost.         |
| counts                                   |                                                        |
+------------------------------------------+--------------------------------------------------------+
| Write to ``MIN_GRADIENT`` or             | A fit that starts after the write's ``cfg_ack`` uses   |
| ``CHANGE_LIMIT`` while windows are       | the new value, and a fit keeps the values that stood   |
| queued or in the fit                     | when it started. For windows already queued or taken   |
|                                          | when the write is made the order is free, and either   |
|                                          | value may apply.                                       |
+------------------------------------------+--------------------------------------------------------+
| Write to ``MIN_AMPLITUDE`` while         | A window whose fit starts after the write's            |
| windows are queued, in the fit or in     | ``cfg_ack`` uses the new value. For a window already   |
| ``fit_output``                           | queued or taken when the write is made, each position  |
|                                          | may be judged against either value.                    |
+------------------------------------------+--------------------------------------------------------+
| TIMEBASE_PRESET written while records    | The offset changes for every record that leaves the    |
| are in flight                            | merge after the write; order is unchanged.             |
+------------------------------------------+--------------------------------------------------------+

9 Resets
========

Each reset is asserted and released through a synchroniser in each domain that
it clears, so that no register of a live domain changes away from its own
clock edge. Each row of the table below gives what a reset of one domain alone
does, and its minimum length, which covers every synchroniser, pipeline and
handshake that it must clear.

=============  ==========================  ================================================================
Reset          Minimum length              Effect
=============  ==========================  ================================================================
rst_core_n     30 ``clk_core`` cycles      Clears the partitions (queues, fits, records in flight,
               (225 ns)                    pedestals and thresholds to their reset values; templates
                                           are kept), the merge, the time base and the readout FIFO.
                                           ``top_link`` completes the record that it presents and
                                           starts no record on a ``clk_link`` edge later than the
                                           fourth after ``rst_core_n`` falls. The APB side ends a
                                           waiting access with ``apb_pslverr``.
rst_link_n     4 ``clk_link`` cycles       Drops ``link_valid`` at once and flushes the readout FIFO.
               (100 ns)                    The merge stalls until the FIFO is out of reset; no
                                           record is lost beyond those in the FIFO.
rst_apb_n      4 ``clk_apb`` cycles        Clears the APB side. An access already passed to the core
               (200 ns)                    side is completed there once, and the APB side sends no new
                                           request until the core side reports that it is idle.
=============  ==========================  ================================================================

``clk_link`` and ``clk_apb`` must run, at their rated periods, while
``rst_core_n`` is low, because the readout FIFO is flushed through a handshake
between its two sides and the APB side sees the core reset only through a
``clk_apb`` synchroniser. Outside the resets that need them, ``clk_apb`` and
``clk_link`` may stop at any time, and a transfer on their ports then waits
for its clock. Every APB access has at least one wait state.

With ``scan_mode`` high every reset is held inactive behind its
synchronisers, and a raw reset then clears only the synchronisers' own
stages. In functional use ``scan_mode`` is low.

Each port refuses transfers while the logic behind it is in reset:
``apb_pready`` is low while the APB side is in reset, ``link_valid`` is low
while the link side is, and frames that arrive while the core side is in reset
are neither counted nor fitted.
