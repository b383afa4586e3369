Batch closure, second round (R13e, R13f, R17, R18, R19)
=======================================================

This record continues ``r13_batch_layout.rst``. Figures come from the
stage logs of each run; the commit named is that of the flow that ran.

Why extraction reads 1.3 ns worse than global route (R13)
---------------------------------------------------------

The worst path of R13, from ``u_active_set/mantissa_slot[0]`` through the
operand select into lane 0's carry-save pair, was timed on the routed
database twice in one session, once on the placement estimate of the
kit's layer figures and once on the extracted wires:

=================================================  ==========  ==========
Item                                               estimate    extracted
=================================================  ==========  ==========
Slack of the path, slow corner                     -0.609 ns   -2.746 ns
Load of ``fanout35888`` (operand select, 9 pins)   0.104 pF    0.250 pF
Load of ``_29229_/Y`` (2 pins)                     0.025 pF    0.125 pF
=================================================  ==========  ==========

The second net joins two cells 130 um apart (half perimeter), but its
route is 506 um long: 305 um on Metal5, 113 um on Metal4 and 76 um on
Metal3, running west from x = 1,024 um to x = 832 um and back. The cells
sit at the engine's east corner, where the control port's bus to the
ingest drops down the free east side of the window SRAMs and takes the
vertical tracks, so that short nets there detour. The slack lost between
global route and extraction is such detours, not the layer figures. The
input path from ``ts_frame`` into ``time_changed`` is the other kind: its
compare sits about 1.1 mm from the ``ts_frame`` pins on the north edge
(estimate -1.143 ns), and the flag register about 1.4 mm from them.
Likewise 23 of the 32 ``rec_horizon`` output registers stand about 1 mm from their
pins, beside the queue's ``horizon`` registers that feed them.

Second ECO on R13 (R13e)
------------------------

The ECO stage was changed to legalize the new and resized cells with
their neighbours free to step aside and to route the whole database again
(commits ``205711b`` to ``2094b64``, 8 threads). Its edits repeat those of
the first ECO (1,077 cells resized, setup -0.862 ns and TNS -155.2 ns on
the extracted wires, in the repair's own view, where a net that it changes loses its extracted wires: EST-0027, wire load models). The global
route of the whole database then ended with 227 overflowing tracks
(Metal2 15, Metal3 35, Metal4 115, Metal5 62), one or two in each of 152
cells between x = 950 and 1,000 um and y = 1,476 and 1,526 um, the
engine's east corner, where the square-root step and the operand select
meet the control port's bus; its wirelength was 6.08 m against 5.66 m at
R13's global route. Allowed through, the detailed route went 27,376,
10,279, 9,925, 1,651, 1,050, 927, 721, 626, 597 and 581 violations, each
pass after the fourth taking 11 to 17 minutes on about one thread, since
the violations lay in that corner. It was stopped after about two and a half
hours of detailed routing as not converging.

ECO sized in place on R13 (R13f)
--------------------------------

The ECO stage was changed again (commit ``595fc0e``, 8 threads, 66
minutes): a resized cell keeps its place where its new width and padding
fit beside its neighbours (growing right, left or both ways) and otherwise
goes back to its old size; only the new cells are legalized, among locked
others, and only the nets whose pins changed are routed again. A trial on
R13 with 1,301 cells upsized at random kept 537 in place and passed the
placement check before the stage ran.

=======================================  ==================================
Item                                     R13f
=======================================  ==================================
Setup after sizing (own view)            -0.862 ns, TNS -155.2 ns, 1,077
                                         cells resized
Resized cells kept in place              304; 727 back to their old size
Setup with those sizes (own view)        -2.294 ns, TNS -654.0 ns
New cells, nets routed again             22, 1,709
Detailed route                           11,274, 2,014, 1,695, 324, 62,
                                         59, 56, 54, 54, 0; antenna round
                                         114, 7, 7, 0 (3 nets repaired)
Setup, extracted                         -2.611 ns, TNS -772.8 ns
                                         (R13: -2.746 ns, -912.1 ns)
Hold, extracted (own view, slow)         -0.087 ns, ``scan_in[3]`` into a
                                         scan input of ``u_cholesky``
=======================================  ==================================

Most of the sizing that the engine needs does not fit in rows this full:
of 1,031 resized cells, 727 had no room. The worst paths stay those of
R13, the ``ts_frame`` compare (-1.238 ns in the stage's own view) and the
engine's operand select.

The finished database of R13f passed the track report (0 and 0), the GDS
check and the scan flush (4 chains), and ``signoff run
signoff/psd_fit.toml`` on it (second checkout, 8 jobs) gave, against R13:

=====================  ===========================  ===========================
Check                  R13                          R13f
=====================  ===========================  ===========================
Setup, slow            -2.746 ns, 1,243 endpoints   -2.611 ns, 1,162 endpoints
Output ports           -0.632 ns, 41 of 167         -0.595 ns, 32 of 167
Hold, fast             +0.009 ns                    -0.056 ns, ``scan_in[3]``
                                                    into a scan input of
                                                    ``u_cholesky``
Clock pin slew, typ    256 ps at 3 pins             308.6 ps at 5 pins
                                                    (``credit_seen``)
SRAM pin capacitance   67.46 fF                     67.46 fF
=====================  ===========================  ===========================

The run (56 minutes) ended::

    SIGNOFF OPEN psd_fit (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults

DRC, equivalence, netlist against RTL, LVS, gate-level simulation, IR
drop, power, routing, antenna and mutants passed on R13f as on R13. R13f gains on
setup but loses on hold and clock slew, so R13 stays the partition of
record. Two weaknesses of the stage show here: its hold repair runs before
the sizes are filtered and the touched nets rerouted, so the rerouted
``scan_in[3]`` net misses hold by 0.056 ns; and its electrical repair
left the SRAM read pin's load at 67.46 fF. The cause of the clock slew at
``credit_seen`` has not been read yet.

Top on the routed partition (R17)
---------------------------------

The top's route and finish stages were run on R16's tree (timing views
and abstract of R13's routed partition, flow of commit ``238c503``, 6
threads): route and finish took 20 minutes.

=======================================  ==================================
Item                                     R17
=======================================  ==================================
Global route                             0 overflow
Setup repair at global route             35 endpoints, -0.022 ns after
                                         repair (functional case)
Hold repair at global route (0.18 ns)    1,659 endpoints, 1,622 buffers
Detailed route                           8,227, 1,976, 1,643, 26, 3, 3, 0
                                         violations; 0 antenna nets
Utilization                              83%
Track report                             0 and 0, 18 trunk nets (PASS)
GDS check                                no TopMetal2 (PASS)
Scan shift                               19 chains, 35,097 flops (PASS)
=======================================  ==================================

Flat timing across both levels (``scripts/clock_flat.tcl``, functional
mode) failed on the pin difference and the skew:

=====================================================  =========  =========  =========
Item                                                   slow       typ        fast
=====================================================  =========  =========  =========
Insertion (limit 5.10 ns)                              4.071      2.617      1.793
Skew (limit 0.70 ns)                                   0.854      0.623      0.491
clk_fit ahead of clk_core at the pins (limit 0.10 ns)  0.210 to   0.180 to   0.158 to
                                                       0.271      0.220      0.188
Hold WNS                                               +0.073     -0.011     +0.019
=====================================================  =========  =========  =========

Each partition's ``clk_fit`` comes from its root gate through one arm
buffer and a ``buf_8`` branch buffer, while ``clk_core`` passes a
matching ``buf_2`` and ``buf_16`` branch buffers that each drive two
partitions, so ``clk_fit`` arrived early at every partition. The hold miss
at the typical corner is ``scan_in[16]`` into a receive slot of
``u_merge`` in the functional mode (its input delay follows a partition
register's clock), which the route stage's hold repair, at the slow and
fast corners only, does not see. ``scripts/idle_power.tcl`` gave idle
15.367 mW against 152.530 mW of workload in the standard cells, 10.1%,
then stopped in its breakdown on a variable of two uses (fixed in commit
``00b47dd``).

Trunk delay at the clk_fit pins (R18, R19)
------------------------------------------

The trunk stage now puts ``buf_4`` buffers beside each ``clk_fit`` pin,
one at a time while the estimate improves. R18 (flow of commit
``9da011e``, 6 threads) kept two buffers at ``u_fit0`` and
``u_fit1`` and three at ``u_fit2`` and ``u_fit3`` (estimated differences
-0.047, -0.050, +0.059 and +0.072 ns). It routed with 0 violations and 0
antenna nets; the hold repair found 2,025 endpoints and added 793
buffers; the track report passed with 28 trunk nets.

R19 (flow of commit ``9c5902d``, 4 threads) aims each pin's estimate
0.10 ns early and kept two buffers at every pin (estimated -0.047,
-0.050, -0.071 and -0.058 ns). Its hold repair inserted only 25 buffers
for 1,645 endpoints (``RSZ-0064``, not all within the 0.18 ns margin).
Both were routed with 0 violations and 0 antenna nets. Flat timing
(``scripts/clock_flat.tcl``, functional mode; the pin differences are
those of ``u_fit0`` to ``u_fit3``):

========================  ===========================  ===========================
Item                      R18                          R19
========================  ===========================  ===========================
Pin difference, slow      0.092, 0.062, 0.144, 0.137   0.094, 0.062, 0.020, 0.007
Pin difference, typ       0.007, 0.015, 0.035, 0.029   0.008, 0.016, 0.041, 0.051
Pin difference, fast      0.034, 0.053, 0.019, 0.023   0.033, 0.054, 0.069, 0.078
Skew, slow / typ / fast   1.010 / 0.712 / 0.547        1.210 / 0.834 / 0.618
Insertion, slow           4.402                        4.344
Hold WNS, slow/typ/fast   +0.023 / +0.030 / +0.005     -0.207 / -0.029 / +0.021
========================  ===========================  ===========================

R19 meets the pin difference at every corner. The skew grew, because each
level's register spread is set by its own tree: at the slow corner the
partition's registers span 3.44 to 4.34 ns (clk_fit's registers last, now
that its pin is no longer early), and the top's from 3.13 to 4.09 ns
(R19), so the partition alone spans 0.90 ns behind its pins against the
0.70 ns limit. Meeting both limits takes a partition whose clk_fit tree is
as long as its clk_core tree, since the pin difference fixes the pins'
arrivals. R19's hold misses are ``scan_in[16]`` into ``u_merge``'s
receive slots in the functional mode, whose input delay follows a
partition register's clock; R18 kept that path at +0.023 ns with its 793
hold buffers.

Top sign-off on R18
-------------------

``signoff run signoff/psd_top.toml`` on R18 (second checkout, 4 jobs, 54
minutes) ended SIGNOFF FAIL with 23 checks passed, among them DRC, LVS,
equivalence, netlist against RTL, gate-level simulation (24 of 24), IR
drop (0.206%), power, antenna, routing and coverage:

* crossings: the FIFO's Gray pointers were listed with the binary count's
  top bit, which synthesis had merged with the Gray top bit before the
  batch. Since the batch keeps registers as written, the Gray bit has a
  register of its own and the binary bit matched no crossing. The entries
  now name the Gray pointers alone, and the check passes on R18 (``--only
  crossings``).
* slack: setup -0.425 ns at the slow corner, 5 of 6,250 endpoints, from
  ``u_bridge/command_address`` through an ``a21oi_1`` (``u_bridge/_0919_``)
  that drives 198 fF with 2.53 ns of slew, into ``u_bridge/bridge_rdata``;
  hold -0.002 ns at the fast corner, ``u_fit1/rec_stamp[11]`` into a
  receive slot of ``u_merge``.
* electrical: the same two ``u_bridge`` pins at 2.529 ns against 2.507 ns.
* clocks: slew 179.7 ps at five clock pins of ``u_merge`` (``horizon``) at
  the typical corner, against 150 ps.
* mutants: 24 of 30 (the listed miss).
* levels: the partition's sign-off (R13) is not PASS.
* record: figures changed since the last record (pre-batch).

With the crossings entries fixed, ``signoff run signoff/psd_top.toml
--record`` on R18 from the main checkout (4 jobs, 55 minutes) ended::

    SIGNOFF FAIL psd_top (not signed off): 25 passed; failed: clocks, electrical; open: mutants, slack, levels; not applicable: frozen, rebuilt, faults, record

and wrote the top's rows of ``runs/signoff.csv``. The lock and crossings
checks pass; ``signoff/pending`` now lists the clock slew, the electrical
figures and the levels check with their causes.
