.. ===========================================================================
.. r45_top_strip.rst
.. Record of runs R45a to R45c: the top's north strip through global routing
.. ===========================================================================

The top's strip through global routing (R45)
============================================

R44 took the top on the new outline through its tree, and its global route
did not end (``runs/r42_partition_floorplan.rst``). The R45 runs find the
cause, move the readout SRAMs, and take the top through global routing, on
the same frozen netlist and on the partition's early views of R43c
(``FIT_VIEWS=early``), with 8 threads for every stage and 7 for the
diagnostic global routes.

Cause
-----

A diagnostic global route of R44's tree database, with three congestion
iterations and the double-spacing rule taken off the trunks so that the
router does not restart its iterations after each net it relaxes, ended
in 17 seconds with 16,113 GCell overflows: 9,690 on Metal3 and 5,098 on
Metal5, so almost all horizontal, and 507 and 818 on Metal2 and Metal4. The
overflow lay from x = 2,000 to 3,750 um and from y = 1,860 um, over the
partitions' north ends, to the die's north edge, and most of its nets were
the merge's own (``u_merge``), the APB bridge's and the FIFO's.

The two readout SRAMs (703 x 137 um each) stood side by side on the trunk
root, from x = 2,143 to 3,649 um, over the pin gaps of ``u_fit1`` and
``u_fit2``, and left a band of 134 um under their halos. The merge (about
200,000 um2 placed) split into two lobes, from 1,000 to 2,250 um and from
3,000 to 4,250 um, and every wire between the lobes, and the records of the
two inner partitions, had to pass under or over the SRAMs. The first
freeze's outline left 240 um under the same pair (R32 to R37), and its
placement and global route went through.

The outline rule of the specification (section 8.1) sizes the strip from
the SRAM height, the halo and a band of 120 um for the top's logic, and
the partition's shape follows from it. The strip's height is therefore
kept, and the SRAMs are moved out of the strip's middle.

Trials
------

========  ==============================================  ================  ============
Run       Readout SRAMs (x of the west edges)             Overflow after    Left where
                                                          three iterations
========  ==============================================  ================  ============
R44       Side by side on the root (2,143 and 2,946 um)   16,113            the strip's middle
R45a      Each between the pin gaps of an outer and an    4,040             around the western SRAM
          inner partition (1,320 and 3,768 um)
R45b      The western one west of ``u_fit0``'s pin gap,   0                 --
          the eastern one between the pin gaps of
          ``u_fit2`` and ``u_fit3`` (78.24 and
          3,768.48 um)
========  ==============================================  ================  ============

In R45a the overflow (3,559 horizontal, 463 vertical) sat from x = 1,500 to
2,000 um, at the western SRAM and beside ``u_fit1``'s pin gap, on nets of
the merge, the APB bridge, the western SRAM's wrapper and the time base:
the APB block at the west edge, the bridge's buses to the four partitions,
the time base's ``ts_frame`` and ``u_fit0``'s records all cross there. At
the eastern SRAM, where only ``u_fit3``'s records cross, nothing overflowed.
R45b puts each SRAM in the outermost span of the strip that holds it with
its halo and clears every pin gap by 10 um
(``flow/psd_top/floorplan.tcl``): the strip's western end for the low word,
and between the pin gaps of ``u_fit2`` and ``u_fit3`` for the high word,
since east of ``u_fit3``'s gap there is no room. The APB and scan pins stand
on the west edge below the western SRAM's halo. The global placer's own
overflow estimate read 362 to 368 at its end (R44: 273 to 353), but the
global route of the full stage ended without overflow.

Two changes come with R45c, which repeats R45b from its detailed placement:

- The tree stage repairs setup as the functional mode times it, with
  ``scan_en`` and ``scan_mode`` held at 0, as the global-route stage does
  since run R08. R45b's tree stage chased the test ports' wires to the
  partitions and the SRAM wrappers at the core period, which only the
  flow's constraints ask of them (shift is timed at 40 ns).
- Every stage from placement prints its worst slack in the functional mode
  and with the test ports free (``flow/psd_top/mode_slack.tcl``). Until
  R45b only the second was printed, and R44's figures below are of that
  kind.

The floorplan check on the placed top (``make top-check-floorplan``) passes
all 79 of its checks on R45c. It now checks that no readout SRAM with its
halo stands over a partition's north pins, and that the trunk root stands
clear of both SRAMs; the probe ``readout_over_pins`` of ``make
probe-rules`` moves the western SRAM over ``u_fit1``'s pins and sees the
check fail.

Figures
-------

==========================================================  ==============  ==============  ==============
Figure                                                      R44             R45b            R45c
==========================================================  ==============  ==============  ==============
Setup after placement, slow, functional; test ports free    --; -0.146      --; +0.042      +0.150; +0.042
Setup after the tree, slow, functional; test ports free     --; -0.479      --; -0.914      +0.190; -3.472
Hold after the tree                                         +0.042          +0.042          +0.042
Global-route overflow                                       not ended       0               0
Setup at the global route, slow, functional                 --              -0.271          -0.383
Setup at the global route, test ports free                  --              -1.252          -4.717
TNS at the global route, functional                         --              --              -1.803
Hold at the global route                                    --              +0.105          -0.034
Latest register clock arrival across both levels, slow      3.865           4.327           4.327
Skew across both levels, slow and fast (estimate)           1.456, 0.643    1.923, 0.887    1.923, 0.887
==========================================================  ==============  ==============  ==============

All times are in ns. R45b's functional setup at the global route is the
worst ``clk_core`` path with a register start in its timing report; the
stage printed only the free figure then. The free figures of R45c are the
test ports' wires, which no repair chases since R45c: the worst is
``scan_en`` into the eastern SRAM wrapper's read registers, 3.7 mm from the
port, timed by the flow's constraints at the core period through the
``clk_core`` to ``clk_link`` bound. Sign-off's functional mode holds both
ports at 0, and its shift mode times them at 40 ns.

R45c at the global route:

- 20,356 cells in the top (350,110 um2), 2,191 of them hold-delay cells and
  2,266 antenna diodes; Metal3 and Metal5 are used to 30.7% and 31.4%.
- The worst setup paths run from ``u_merge/g_receive[1].read_pointer[1]``
  into ``u_merge/order[13]``, ``order[1]`` and ``order[9]`` (-0.383,
  -0.323, -0.257 ns). The launching register's clock arrives 0.32 ns after
  the capturing one's, and hold repair put a 0.78 ns delay cell on the
  start's output, which also feeds a hold-critical path.
- The one hold miss is at the slow corner, from ``u_fit2``'s
  ``rec_horizon`` into ``u_merge/horizon[66]`` (-0.034 ns); the next is
  +0.081 ns.
- The clock estimate at the tree gives the partition registers 2.403 to
  3.861 ns, the top's gated registers 2.781 to 3.477 ns, the merge's 3.050
  to 4.327 ns and the rest 3.133 to 3.225 ns at the slow corner. The merge's
  gate drives registers over 3.5 mm of the strip, and its branch arrives
  latest; R44's merge registers spanned 2.596 to 3.632 ns.

The picture ``r45_psd_top_units.png`` (``make top-unit-map``) shows R45c's
placed top with the cells coloured by unit, the partitions and SRAMs
outlined: the merge (yellow) fills the strip's middle over the inner pin
gaps, the FIFO's pointers (green) and the link (red) sit at the root, the
APB block (pink) at the west edge under the western SRAM.

Partition measurements on R43c
------------------------------

Two items of the design review's section 6 were counted on R43c's
databases after that run:

- Buffer levels behind the kept select registers
  (``make fit-select-levels``, ``r43c_select_levels.txt``): 378 registers
  in 25 groups. After placement every operand-select and register-file
  select copy reaches at most 9 gates through at most 3 buffers or
  inverters, most through one or two. The interpolation step's slot
  selects reach 16 or 17 gates through up to 3 levels, and
  ``delta1_pick_feasible`` through up to 5. The global route's database
  gives the same counts.
- Placed setup by path class (``make fit-placed-classes``,
  ``r43c_place_classes.txt``), with the flow's uncertainty and derates:
  every SRAM read ends at its wrapper register with 1.117 ns or more
  (queue 1.117, template 1.154, factor 1.188 ns), and every register path
  outside the active set meets setup; the active set has the 12 endpoints
  below zero (-0.060 ns).

Not checked
-----------

Nothing here was routed in detail. The top's figures rest on the
partition's early views from R43c's global route, whose clocks are not
balanced, and on estimated wires. The trees of both levels are balanced
only in the ECO stages, so the skew estimate is over the 0.7 ns limit.
