.. ===========================================================================
.. runs.rst
.. Table of deciding runs
.. ===========================================================================

Runs
====

The table below lists the runs that decided something. WNS, TNS and hold are
at the slow corner (hold at the fast corner) in ns; area is the standard-cell
area in um2 (R01 with plain flops, later runs with every flop at scan-flop size); a dash means that the stage did not produce the figure.

=====  =========  ===================  ========  =========  ======  ========  ====  =========  =========================
Run    Level      Stage reached        WNS       TNS        Hold    Overflow  DRC   Area       Record
=====  =========  ===================  ========  =========  ======  ========  ====  =========  =========================
R01    psd_fit    synthesis            --        --         --      --        --    613,400    r01_first_synthesis.rst
R01    psd_top    synthesis (own)      --        --         --      --        --    --         r01_first_synthesis.rst
R02a   psd_fit    detailed placement   -4.448    -5,709     --      --        --    711,000    r02_engine_pipelining.rst
R02b   psd_fit    detailed placement   -0.266    -4.27      --      --        --    703,563    r02_engine_pipelining.rst
R03    psd_fit    clock tree           -0.241    -1.63      +0.070  --        --    --         r03_partition_cts.rst
R04    psd_fit    global route         --        --         --      1,442     --    --         r04_partition_global_route.rst
=====  =========  ===================  ========  =========  ======  ========  ====  =========  =========================
