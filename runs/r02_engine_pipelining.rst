.. ===========================================================================
.. r02_engine_pipelining.rst
.. Placed partition timing before and after engine pipelining
.. ===========================================================================

R02 Engine pipelining for 7.5 ns
================================

The first placement of the full partition (``make fit-place``, RTL of the
first complete pass, 900 um x 2,131.92 um outline) missed the slow corner by
4.45 ns. The timing report after detailed placement read::

    worst slack max -4.448
    tns max -5709.037

Of the functional misses, 1,027 endpoints were on ``clk_fit``, all in the
engine, and one in ``u_ingest``. The worst paths ran from the sequencer's
decoded state in ``u_active_set`` through slot selection and the lane operand
multiplexer into the first stage of a lane's multiplier, about 11 ns of logic
in one stage. The remaining misses came from the flow constraints (scan enable
and the raw reset with no input delay), which were corrected in the SDC.

The engine was restructured without changing its ports: every lane operand
select, memory control and write enable is decoded a cycle ahead into
registers, the multipliers are Booth-encoded in carry-save form
(``fit_engine_multiply``), the reciprocal square root's digit only selects
results, and the correlator's two b sets moved into free words of the factor
SRAM. The substitution loop stays exactly six registers. The model takes the
added cycles, one at the end of each gradient and each solve, and the engine's
unit bench still matches it on 4,200 windows.

The table below compares the two placements of ``psd_fit`` at the slow corner
with ideal clocks, scan flops, clock gates, 5% derates and 0.22 ns of setup
uncertainty.

===============================  ==================  ==================
Figure                           Before              After
===============================  ==================  ==================
Logic cells (synthesis)          37,850              35,498
Flops                            6,717               6,509
Outline                          900 x 2,131.92 um   1,044 x 1,769.04 um
Utilization after placement      58%                 54%
WNS                              -4.448 ns           -0.266 ns
TNS                              -5,709 ns           -4.27 ns
Violating endpoints              1,028               74
Review worst case (cycles)       826                 843
===============================  ==================  ==================

The remaining 74 endpoints are in the square-root step of ``u_cholesky`` (59),
lane 0's accumulator (14) and one slot-decision path in ``u_ingest``. No timing
repair has been run at placement yet. The WNS meets this phase's goal of
-0.375 ns (5% of the period). Hold was not judged before the clock tree.
