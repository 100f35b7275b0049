Flow stage times
================

Wall time and peak memory of each stage, read from the ``.time`` files that
the stages leave in their build folder's ``logs/`` by
``scripts/stage_times.py``, which wrote the table below. They are the stages
of build C1, the first ``make signoff`` from a clean checkout (*Clean build
C1*): the slice and the late-change slice at six and seven threads, the top
at eight. C1 ran beside other work for its first five hours, and its top
synthesis (122 s) keeps its time outside ``logs/``.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Wall time (s)
     - Peak memory (GB)
   * - slice C1
     - 1_synth
     - 63
     - 0.5
   * - slice C1
     - 2_1_floorplan
     - 7
     - 0.5
   * - slice C1
     - 2_2_pdn
     - 6
     - 0.4
   * - slice C1
     - 2_3_scan
     - 6
     - 0.4
   * - slice C1
     - 3_1_global_place
     - 99
     - 0.7
   * - slice C1
     - 3_2_detail_place
     - 48
     - 0.9
   * - slice C1
     - 4_1_cts
     - 39
     - 1.0
   * - slice C1
     - 4_2_chains
     - 7
     - 0.5
   * - slice C1
     - 4_3_repair
     - 93
     - 1.2
   * - slice C1
     - 5_1_grt
     - 440
     - 1.8
   * - slice C1
     - 5_2_route
     - 3,787
     - 10.2
   * - slice C1
     - 6_final
     - 53
     - 1.6
   * - top C1 (T14)
     - 2_1_floorplan
     - 17
     - 0.5
   * - top C1 (T14)
     - 2_2_pdn
     - 28
     - 0.7
   * - top C1 (T14)
     - 2_3_scan
     - 14
     - 0.5
   * - top C1 (T14)
     - 3_1_global_place
     - 1,508
     - 2.3
   * - top C1 (T14)
     - 3_2_detail_place
     - 478
     - 5.9
   * - top C1 (T14)
     - 3_3_report
     - 17
     - 0.8
   * - top C1 (T14)
     - 4_1_cts
     - 82
     - 1.8
   * - top C1 (T14)
     - 4_2_chains
     - 17
     - 0.9
   * - top C1 (T14)
     - 4_3_repair
     - 155
     - 1.8
   * - top C1 (T14)
     - 5_1_grt
     - 574
     - 4.5
   * - top C1 (T14)
     - 5_1_hold
     - 326
     - 4.4
   * - top C1 (T14)
     - 5_1_slew
     - 378
     - 3.7
   * - top C1 (T14)
     - 5_2_route
     - 8,091
     - 42.9
   * - top C1 (T14)
     - 5_3_eco
     - 403
     - 8.3
   * - top C1 (T14)
     - 5_3_extract
     - 45
     - 0.8
   * - top C1 (T14)
     - 5_4_balance
     - 746
     - 9.0
   * - top C1 (T14)
     - 6_final
     - 113
     - 3.2
   * - late-change slice C1
     - 1_synth
     - 63
     - 0.5
   * - late-change slice C1
     - 5_4_patch
     - 4,176
     - 10.8
   * - late-change slice C1
     - 6_final
     - 52
     - 1.6

Total 21,932 s (6.09 h).

The phases of C1 ran as follows. Each phase waits for its slowest step.

.. list-table::
   :header-rows: 1

   * - Phase
     - Started (UTC)
     - Wall time
     - Slowest step
   * - slice
     - 02:54
     - 1 h 18 min
     - the slice to GDS, 4,660 s
   * - top placement
     - 04:12
     - 1 h 12 min
     - the late-change slice, 4,302 s (the top to its slew stage 3,810 s, the slice's sign-off run 3,592 s)
   * - top route
     - 05:24
     - 2 h 37 min
     - the top to GDS, 9,418 s
   * - top checks
     - 08:01
     - 49 min, then again
     - the top's scan shift, 2,932 s; the sign-off run and the flat checks failed when the disk filled

The late change's top and the sign-off runs of the revision have not run in
C1. Its patch stage took 6,330 s in run E3, and a sign-off run of the top
about 45 minutes, so ``make signoff`` comes to about nine and a half hours on
this machine, against the five hours aimed at. The top's detailed route
(2 h 15 min) and the top's patch route (about 1 h 45 min) are most of the
time, because the router makes two whole passes over the die in each, however
few nets changed (*Late change on the routed slice and top*). Threads help
little there: earlier routes of the top took 8,405 s at twelve threads (T10)
and 8,480 s at eight (T13).
