Flow stage times
================

Wall time and peak memory of each stage, read from the ``.time`` files that
the stages leave in their build folder's ``logs/`` by
``scripts/stage_times.py``, which wrote the table below. These are not the
times of one ``make signoff`` from a clean checkout, which has not been run
end to end yet. The slice's stages are run S12's (six threads for the
route), the top's are run T13's from global placement on (eight threads;
floorplan and grid are T12's, since T13 started after them) with T13c's
patch stage (the chain's end, not needed in a clean build) and its final
stage, then T13g's clock balance and final stages (seven threads), and the
late change's are run E2's (seven threads). The sign-off runs come on top: about
45 minutes for the top at eight jobs and 20 minutes for the slice at seven.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Wall time (s)
     - Peak memory (GB)
   * - slice S12
     - 1_synth
     - 64
     - 0.5
   * - slice S12
     - 2_1_floorplan
     - 9
     - 0.5
   * - slice S12
     - 2_2_pdn
     - 7
     - 0.4
   * - slice S12
     - 2_3_scan
     - 10
     - 0.4
   * - slice S12
     - 3_1_global_place
     - 78
     - 0.7
   * - slice S12
     - 3_2_detail_place
     - 34
     - 0.9
   * - slice S12
     - 4_1_cts
     - 24
     - 1.0
   * - slice S12
     - 4_2_chains
     - 8
     - 0.5
   * - slice S12
     - 4_3_repair
     - 60
     - 1.2
   * - slice S12
     - 5_1_grt (failed)
     - 187
     - 1.1
   * - slice S12
     - 5_2_route
     - 3,452
     - 12.3
   * - slice S12
     - 6_final
     - 52
     - 1.6
   * - top T13, T13c
     - 2_1_floorplan
     - 9
     - 0.5
   * - top T13, T13c
     - 2_2_pdn
     - 13
     - 0.7
   * - top T13, T13c
     - 2_3_scan
     - 7
     - 0.5
   * - top T13, T13c
     - 3_1_global_place
     - 1,496
     - 2.1
   * - top T13, T13c
     - 3_2_detail_place
     - 267
     - 4.9
   * - top T13, T13c
     - 3_3_report
     - 16
     - 0.7
   * - top T13, T13c
     - 4_1_cts
     - 72
     - 1.6
   * - top T13, T13c
     - 4_2_chains
     - 12
     - 0.9
   * - top T13, T13c
     - 4_3_repair
     - 143
     - 1.8
   * - top T13, T13c
     - 5_1_grt
     - 490
     - 4.5
   * - top T13, T13c
     - 5_1_hold
     - 316
     - 4.4
   * - top T13, T13c
     - 5_1_slew
     - 317
     - 3.7
   * - top T13, T13c
     - 5_2_route
     - 8,480
     - 37.7
   * - top T13, T13c
     - 5_3_eco
     - 367
     - 7.2
   * - top T13, T13c
     - 5_3_extract
     - 44
     - 0.8
   * - top T13, T13c
     - 5_4_patch
     - 6,318
     - 36.2
   * - top T13, T13c
     - 6_final
     - 114
     - 3.2
   * - top T13, T13c
     - bumps
     - 10
     - 0.6
   * - top T13g
     - 5_4_balance
     - 670
     - 9.0
   * - top T13g
     - 6_final
     - 105
     - 3.2
   * - late change E2
     - 1_synth
     - 84
     - 0.5
   * - late change E2
     - 5_4_patch
     - 3,702
     - 12.3
   * - late change E2
     - 6_final
     - 49
     - 1.6

Total 27,085 s (7.52 h).

The stages alone add up to 7.52 hours when run one after another. A clean
build has no chain-end patch (6,318 s) but does have the late change's top
patch, whose first attempt on T13c ran 5,154 s to the end of its route
(it then stopped on a script edited under it), so the stages come to about
the same, and the four sign-off runs and the own checks add about two hours, so
one ``make signoff`` from a clean checkout would take about nine and a half
hours on this machine against the five it should. The top's detailed route
(2.4 h), the two late-change patch routes (1.0 and 1.4 h) and the slice's
route (1.0 h) are the largest parts, because the router makes a whole first
pass over its level however few nets changed (*Late change on the routed
slice and top*). The clock balance stage that follows the top's route
takes 11 minutes and no route.
