.. ===========================================================================
.. runs.rst
.. Table of deciding runs
.. ===========================================================================

Runs
====

The table below lists the runs that decided something. WNS, TNS and hold are
at the slow corner (hold at the fast corner) in ns; area is the standard-cell
area in um2 (R01 with plain flops, later runs with every flop at scan-flop size); a dash means that the stage did not produce the figure.
The ``idle power`` row gives ``scripts/idle_power.tcl``'s idle standard-cell power as a share of the workload's,
on R48's partition with R48t's top after its route stage.
Sign-off rows take every figure from extracted parasitics (hold of R06 at the
slow corner); the top's hold is its worst over every corner and mode (R51t's
``sign-off (stopped)`` row on the database of its stopped ECO stage), and
``sign-off (timing)`` rows ran only slack, electrical and clocks (R46's the timing and layout groups); the top's
``routed (routed fit)`` rows give the flat hold of ``scripts/clock_flat.tcl``
across both levels, worst over the corners, and the ECO row its own view's
setup with the overflow and violations where its route stopped, and
``RTL bench`` rows ran only the bench on the RTL. The top's rows from R45b
(R46t too) give functional setup, with ``scan_en`` and ``scan_mode`` held at 0, and
hold as the worst over both corners (R45c's at the slow corner); R44's
setup has the test ports free; R45a's overflow is that of a diagnostic
global route of three iterations. DRC is
the detailed router's count of violations. Each layout picture is named
after its run: ``r20b_psd_fit_route.png``, ``r32_psd_top_route.png`` and
``r36_psd_top_route.png`` and ``r37_psd_top_route.png`` were drawn by
``flow/picture_gds.py`` (the recipe of ``make top-picture``) from the
streamed GDS of R20b (whose layout R24 and R32 repeat), of the release
run R32, of R36 and of R37, partitions included, and
``r11_psd_fit_place.png`` by ``make pictures``;
``r43c_psd_fit_units.png`` and ``r43c_psd_fit_density.png`` were drawn by
``make fit-unit-map`` (``flow/psd_fit/unit_map.tcl`` and ``flow/unit_map.py``)
from R43c's placed and globally placed databases, and
``r43_zero_wire.txt`` is an excerpt of ``make fit-zero-wire`` on R43's
netlist; ``r43c_select_levels.txt`` and ``r43c_place_classes.txt`` are
excerpts of ``make fit-select-levels`` and ``make fit-placed-classes`` on
R43c's placed database; ``r45_psd_top_units.png`` was drawn by ``make
top-unit-map`` (``flow/psd_top/unit_map.tcl`` and ``flow/unit_map.py``)
from R45c's placed top; ``r46_psd_fit_route.png`` is the finish stage's
picture of R46's routed partition; ``r47_psd_top_route.png`` was drawn by
``flow/picture_gds.py`` from R47t's GDS after its ECO stage, partitions
included; ``r48_psd_top_route.png`` likewise from R48t's GDS after its route
stage; ``r47_clock_groups_slow.txt``, ``_typ`` and ``_fast`` are written
by ``make fit-clock-groups`` on R47's routed partition, and
``r47t_signoff.txt`` is an excerpt of R47t's sign-off log;
``r18_idle_power.txt`` and ``r48_idle_power.txt`` are excerpts of ``scripts/idle_power.tcl`` on R18 and on R48 with R48t;
``r48_clock_groups_slow.txt``, ``_typ`` and ``_fast`` are written by ``make fit-clock-groups`` on R48's routed partition, and
``r48_psd_fit_signoff.txt`` is an excerpt of R48's partition sign-off log;
``r51_psd_fit_signoff.txt`` is an excerpt of R51's partition sign-off log,
``r51_psd_top_signoff.txt`` one of R51t's top sign-off log on the database
of its stopped ECO stage,
``r51_psd_fit_final.png`` is the finish stage's picture of R51's partition,
and ``r51_psd_top_eco.png`` was drawn by ``make top-picture`` from the GDS
that the top's finish stage wrote from R51t's stopped ECO stage's
database, partitions included;
``r49_psd_fit_signoff.txt`` is an excerpt of R49's partition sign-off log,
and ``r49_psd_top_route.png`` was drawn by ``make top-picture`` from R49t's
GDS after its ECO stage, partitions included;
``handoff_listing.txt`` is written by ``flow/handoff.tcl`` and lists the
set that the commands of ``make handoff``'s recipes built from R37's
databases; ``signoff.csv`` is
written by ``signoff run --record``, its ``psd_fit`` rows on R51's routed
partition (a whole run) and its ``psd_top`` rows
on the databases of R37.

=====  =========  ===================  ========  =========  ======  ========  ======  =========  ==============================
Run    Level      Stage reached        WNS       TNS        Hold    Overflow  DRC     Area       Record
=====  =========  ===================  ========  =========  ======  ========  ======  =========  ==============================
R01    psd_fit    synthesis            --        --         --      --        --      613,400    r01_first_synthesis.rst
R01    psd_top    synthesis (own)      --        --         --      --        --      --         r01_first_synthesis.rst
R02a   psd_fit    detailed placement   -4.448    -5,709     --      --        --      711,000    r02_engine_pipelining.rst
R02b   psd_fit    detailed placement   -0.266    -4.27      --      --        --      703,563    r02_engine_pipelining.rst
R03    psd_fit    clock tree           -0.241    -1.63      +0.070  --        --      --         r03_partition_cts.rst
R04    psd_fit    global route         --        --         --      1,442     --      --         r04_partition_global_route.rst
R05    psd_fit    global route         -1.064    -74.6      +0.076  0         --      --         r05_partition_fences.rst
R05    psd_fit    sign-off             -1.208    -43.6      -0.004  0         0       --         r05_partition_fences.rst
R06    psd_top    routed (stand-ins)   -0.988    -12.2      -0.210  0         0       --         r06_top_route.rst
R07    psd_top    sign-off             -1.259    -3.13      pass    0         0       --         r07_top_real_views.rst
R08    psd_top    sign-off (timing)    -0.396    -1.06      -0.045  0         0       --         r07_top_real_views.rst
R09    psd_top    sign-off (timing)    -0.430    -1.40      -0.026  0         0       --         r07_top_real_views.rst
R10    psd_top    sign-off             -0.568    -3.82      +0.098  0         0       --         r07_top_real_views.rst
R11a   psd_fit    trial global route   --        --         --      8,006     --      --         r11_closure_batch.rst
R11    psd_fit    detailed placement   -1.346    -138.3     --      --        --      981,812    r11_closure_batch.rst
R11    psd_fit    clock tree           -4.394    -500.4     +0.080  --        --      1,112,808  r11_closure_batch.rst
R11    psd_fit    global route         --        --         --      stopped   --      --         r11_closure_batch.rst
R11c   psd_fit    clock tree           -4.836    -416.5     -0.040  --        --      1,112,572  r11_closure_batch.rst
R11b   psd_top    rerouted (R10 db)    --        --         --      0         4       --         r11_closure_batch.rst
R12    psd_top    global route         -0.054    --         +0.086  0         --      --         r11_closure_batch.rst
R13    psd_fit    detailed placement   -1.098    -285.2     --      --        --      --         r13_batch_layout.rst
R13    psd_fit    clock tree           -2.059    -277.6     +0.072  --        --      --         r13_batch_layout.rst
R13    psd_fit    global route         -1.472    -260.6     +0.080  0         --      --         r13_batch_layout.rst
R13    psd_fit    detailed route       -2.746    -912.1     -0.015  0         0       --         r13_batch_layout.rst
R13    psd_fit    ECO (stopped)        -0.862    -155.2     --      --        73,580  --         r13_batch_layout.rst
R13    psd_fit    sign-off (no ECO)    -2.746    --         +0.009  0         0       1,107,914  r13_batch_layout.rst
R13a   psd_fit    detailed placement   -1.881    -781.2     --      --        --      --         r13_batch_layout.rst
R14    psd_top    routed (placed fit)  --        --         --      0         0       --         r13_batch_layout.rst
R15    psd_top    global route         --        --         +0.045  0         --      --         r13_batch_layout.rst
R16    psd_top    clock tree           --        --         +0.045  --        --      --         r13_batch_layout.rst
R13e   psd_fit    ECO (stopped)        -0.862    -155.2     --      227       581     --         r17_batch_closure.rst
R13f   psd_fit    ECO (routed)         -2.611    -772.8     -0.087  --        0       --         r17_batch_closure.rst
R13f   psd_fit    sign-off (ECO)       -2.611    -727.1     -0.056  0         0       --         r17_batch_closure.rst
R17    psd_top    routed (routed fit)  --        --         -0.011  0         0       --         r17_batch_closure.rst
R18    psd_top    routed (routed fit)  --        --         +0.005  0         0       --         r17_batch_closure.rst
R18    psd_top    sign-off             -0.425    -1.17      -0.002  0         0       342,400    r17_batch_closure.rst
R19    psd_top    routed (routed fit)  --        --         -0.207  0         0       --         r17_batch_closure.rst
R21    psd_top    sign-off (timing)    -0.062    --         +0.028  0         0       --         r20_eco_both_levels.rst
R21b   psd_top    sign-off (timing)    +0.233    --         +0.029  0         0       --         r20_eco_both_levels.rst
R20    psd_fit    ECO (routed)         -2.225    -679.1     -0.080  --        0       --         r20_eco_both_levels.rst
R20    psd_fit    sign-off (ECO)       -2.225    -640.3     -0.053  0         0       1,110,973  r20_eco_both_levels.rst
R22    psd_top    sign-off (timing)    +0.092    --         +0.023  0         0       --         r20_eco_both_levels.rst
R22    psd_top    routed (routed fit)  --        --         +0.016  0         0       --         r20_eco_both_levels.rst
R20b   psd_fit    ECO (routed)         -2.204    --         -0.028  --        0       --         r20_eco_both_levels.rst
R20b   psd_fit    sign-off (stopped)   -2.204    -630.2     +0.000  0         --      --         r20_eco_both_levels.rst
R23    psd_top    routed (routed fit)  --        --         +0.013  0         0       --         r20_eco_both_levels.rst
R24    psd_fit    detailed placement   -1.098    -285.2     --      --        --      --         r24_rebuild_and_probes.rst
R24    psd_fit    detailed route       -2.746    -912.1     -0.015  0         0       --         r24_rebuild_and_probes.rst
R24    psd_fit    ECO (routed)         -2.204    -669.1     -0.028  --        0       --         r24_rebuild_and_probes.rst
R24    psd_fit    sign-off             -2.204    -630.2     +0.000  0         0       1,111,024  r24_rebuild_and_probes.rst
R25    psd_top    sign-off             -0.084    -0.08      +0.031  0         0       342,951    r24_rebuild_and_probes.rst
R26    psd_top    sign-off             -0.117    -0.12      +0.033  0         0       --         r24_rebuild_and_probes.rst
R30    psd_top    sign-off             +0.231    0          +0.034  0         0       343,130    r24_rebuild_and_probes.rst
R30    psd_top    routed (routed fit)  --        --         +0.013  0         0       --         r24_rebuild_and_probes.rst
R31    psd_fit    ECO (routed)         -2.250    -692.1     -0.019  --        0       --         r24_rebuild_and_probes.rst
R28    psd_fit    detailed placement   -2.942    -495.0     --      --        --      --         r24_rebuild_and_probes.rst
R29    psd_fit    detailed placement   -1.437    -127.3     --      --        --      --         r24_rebuild_and_probes.rst
R29    psd_fit    global route         -2.431    -361.0     +0.052  --        --      --         r24_rebuild_and_probes.rst
R29    psd_fit    detailed route       -5.058    -1,180.2   +0.019  0         0       --         r24_rebuild_and_probes.rst
R32    psd_fit    detailed route       -2.746    -912.1     -0.015  0         0       --         r32_release.rst
R32    psd_fit    sign-off             -2.204    -630.2     +0.000  0         0       1,111,024  r32_release.rst
R32    psd_top    sign-off             +0.231    0          +0.034  0         0       343,130    r32_release.rst
R32    psd_top    routed (routed fit)  --        --         +0.013  0         0       --         r32_release.rst
R33    psd_top    clock tree           -1.835    --         +0.047  --        --      --         r32_release.rst
R34    psd_fit    ECO (routed)         -2.450    -634.0     +0.013  --        0       --         r34_clock_balance.rst
R34    psd_top    routed (routed fit)  --        --         --      0         0       --         r34_clock_balance.rst
R35    psd_fit    ECO (routed)         -2.181    -664.6     +0.030  --        0       --         r34_clock_balance.rst
R35    psd_top    detailed route       --        --         --      0         12      --         r34_clock_balance.rst
R36    psd_fit    ECO (routed)         -2.178    -656.7     +0.056  --        0       --         r34_clock_balance.rst
R36    psd_fit    sign-off             -2.178    -636.5     +0.051  0         0       1,110,159  r34_clock_balance.rst
R36    psd_top    sign-off             -0.577    -0.64      --      0         0       --         r34_clock_balance.rst
R36    psd_top    routed (routed fit)  --        --         +0.051  0         0       --         r34_clock_balance.rst
R37    psd_top    ECO (routed)         +0.130    --         +0.138  --        0       --         r37_eco_routes.rst
R37    psd_fit    sign-off             -2.178    -636.5     +0.051  0         0       1,110,159  r37_eco_routes.rst
R37    psd_top    sign-off             +0.130    0          +0.136  0         0       349,753    r37_eco_routes.rst
R37    psd_top    routed (routed fit)  --        --         +0.051  0         0       --         r37_eco_routes.rst
R38    psd_fit    synthesis (no wire)  --        --         --      --        --      --         r38_engine_pipeline.rst
R40    psd_fit    RTL bench            --        --         --      --        --      --         r40_port_registers.rst
R40    psd_top    RTL bench            --        --         --      --        --      --         r40_port_registers.rst
R40b   psd_fit    synthesis (no wire)  --        --         --      --        --      --         r40_port_registers.rst
R40b   psd_fit    RTL bench            --        --         --      --        --      --         r40_port_registers.rst
R40b   psd_top    RTL bench            --        --         --      --        --      --         r40_port_registers.rst
R41    psd_fit    synthesis (no wire)  --        --         --      --        --      --         r41_fit_schedule_rtl.rst
R42a   psd_fit    tree, route stopped  -1.112    --         --      14,689    --      --         r42_partition_floorplan.rst
R42b   psd_fit    tree, route stopped  -0.616    --         --      855       --      --         r42_partition_floorplan.rst
R42c   psd_fit    tree, route stopped  -0.627    --         --      3,506     --      --         r42_partition_floorplan.rst
R42d   psd_fit    global route         -0.339    -4.49      +0.080  0         --      --         r42_partition_floorplan.rst
R43    psd_fit    synthesis (no wire)  --        --         --      --        --      --         r43_zero_wire.txt
R43    psd_fit    tree, route stopped  -0.731    --         +0.064  747       --      --         r42_partition_floorplan.rst
R43c   psd_fit    global route         -0.398    -6.469     +0.076  0         --      1,600,229  r42_partition_floorplan.rst
R44    psd_top    tree, route stopped  -0.479    --         +0.042  --        --      --         r42_partition_floorplan.rst
R45a   psd_top    tree, route trial    --        --         --      4,040     --      --         r45_top_strip.rst
R45b   psd_top    global route         -0.271    --         +0.105  0         --      --         r45_top_strip.rst
R45c   psd_top    global route         -0.383    -1.803     -0.034  0         --      350,110    r45_top_strip.rst
R46    psd_fit    sign-off (timing)    -0.526    -16.88     -0.003  0         0       1,360,936  r46_partition_route.rst
R46t   psd_top    global route         -0.062    -0.210     +0.155  0         --      --         r46_partition_route.rst
R46t   psd_top    routed               --        --         --      0         0       --         r46_partition_route.rst
R47    psd_fit    synthesis (no wire)  --        --         --      --        --      --         r47_closure.rst
R47    psd_fit    placed               -0.155    -0.856     --      --        --      --         r47_closure.rst
R47    psd_fit    tree                 -0.365    --         -0.035  --        --      --         r47_closure.rst
R47    psd_fit    global route         -0.292    -5.780     +0.080  0         --      1,623,915  r47_closure.rst
R47    psd_fit    routed (extracted)   -0.250    -0.538     +0.018  0         0       --         r47_closure.rst
R47    psd_fit    ECO, three passes    -0.084    -0.095     +0.023  0         0       1,659,301  r47_closure.rst
R47t   psd_top    global route         -0.048    --         +0.147  0         --      --         r47_closure.rst
R47t   psd_top    routed               --        --         --      0         12      --         r47_closure.rst
R47t   psd_top    sign-off (timing)    -1.664    -20.06     -0.946  0         12      371,640    r47_closure.rst
R48    psd_fit    placed               -0.155    -0.856     --      --        --      --         r48_rebuild_idle_power.rst
R48    psd_fit    tree                 -0.365    -6.156     -0.146  --        --      --         r48_rebuild_idle_power.rst
R48    psd_fit    global route         -0.256    -4.881     +0.025  0         --      1,626,299  r48_rebuild_idle_power.rst
R48    psd_fit    routed (extracted)   -0.138    -0.352     +0.014  0         0       --         r48_rebuild_idle_power.rst
R48    psd_fit    ECO, three passes    -0.038    -0.047     +0.026  0         0       1,669,117  r48_rebuild_idle_power.rst
R48    psd_fit    sign-off             -0.038    -0.047     +0.057  0         0       1,427,439  r48_rebuild_idle_power.rst
R48t   psd_top    global route         -0.170    -0.552     +0.085  0         --      --         r48_rebuild_idle_power.rst
R48t   psd_top    routed               --        --         --      0         0       --         r48_rebuild_idle_power.rst
R48t   psd_top    ECO (stopped)        --        --         --      --        2,105   --         r48_rebuild_idle_power.rst
R48t   psd_top    idle power 10.8%     --        --         --      --        --      --         r48_rebuild_idle_power.rst
R49    psd_fit    placed               -0.162    -5.049     --      --        --      --         r49_antenna_rebuild.rst
R49    psd_fit    tree                 -0.377    -9.192     +0.002  --        --      --         r49_antenna_rebuild.rst
R49    psd_fit    global route         -0.509    -16.66     +0.064  0         --      1,634,538  r49_antenna_rebuild.rst
R49    psd_fit    routed (extracted)   -0.315    -2.582     -0.023  0         0       --         r49_antenna_rebuild.rst
R49    psd_fit    ECO, three passes    -0.096    -0.675     +0.025  0         0       1,671,180  r49_antenna_rebuild.rst
R49    psd_fit    sign-off             -0.096    -0.675     +0.016  0         0       1,429,510  r49_antenna_rebuild.rst
R49t   psd_top    global route         -0.207    -1.096     +0.012  0         --      --         r49_antenna_rebuild.rst
R49t   psd_top    routed               --        --         --      0         0       --         r49_antenna_rebuild.rst
R49t   psd_top    ECO                  --        --         --      --        0       --         r49_antenna_rebuild.rst
R49t   psd_top    sign-off (timing)    -0.084    -0.180     +0.049  0         0       --         r49_antenna_rebuild.rst
R50    psd_fit    placed               -0.162    -5.049     --      --        --      --         r50_clean_rebuild.rst
R50    psd_fit    tree                 -0.377    -9.098     +0.075  --        --      --         r50_clean_rebuild.rst
R50    psd_fit    global route         -0.529    -15.44     +0.073  0         --      --         r50_clean_rebuild.rst
R50    psd_fit    routed (extracted)   -0.324    -3.468     +0.002  0         0       --         r50_clean_rebuild.rst
R50    psd_fit    ECO, three passes    -0.013    -0.018     -0.050  0         0       1,671,392  r50_clean_rebuild.rst
R50    psd_fit    sign-off             -0.013    -0.018     -0.026  0         0       1,429,710  r50_clean_rebuild.rst
R50t   psd_top    global route         -0.083    -0.180     +0.139  0         --      --         r50_clean_rebuild.rst
R50t   psd_top    routed               --        --         --      0         0       --         r50_clean_rebuild.rst
R50t   psd_top    ECO (stopped)        --        --         --      --        --      --         r50_clean_rebuild.rst
R51    psd_fit    placed               -0.162    -5.049     --      --        --      --         r51_clean_rebuild.rst
R51    psd_fit    tree                 -0.377    -9.098     +0.075  --        --      --         r51_clean_rebuild.rst
R51    psd_fit    global route         -0.529    -15.44     +0.073  0         --      --         r51_clean_rebuild.rst
R51    psd_fit    routed (extracted)   -0.324    -3.468     +0.002  0         0       --         r51_clean_rebuild.rst
R51    psd_fit    ECO, three passes    -0.011    -0.014     +0.020  0         0       1,671,401  r51_clean_rebuild.rst
R51    psd_fit    sign-off             -0.011    -0.014     -0.009  0         0       1,429,720  r51_clean_rebuild.rst
R51t   psd_top    tree                 +0.054    0.000      +0.033  --        --      --         r51_clean_rebuild.rst
R51t   psd_top    global route         -0.431    -3.956     -0.184  0         --      --         r51_clean_rebuild.rst
R51t   psd_top    routed               --        --         --      0         0       --         r51_clean_rebuild.rst
R51t   psd_top    ECO (stopped)        --        --         --      --        0       --         r51_clean_rebuild.rst
R51t   psd_top    sign-off (stopped)   -0.286    -1.432     -0.238  0         0       --         r51_clean_rebuild.rst
=====  =========  ===================  ========  =========  ======  ========  ======  =========  ==============================
