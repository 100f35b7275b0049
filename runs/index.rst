Runs
====

Every run below was made from committed scripts at the commit named in its
record. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, 10% on
the register files, 35 ps setup and 8 ps hold uncertainty, and ideal clocks
before the clock tree. Hold is at the fast corner from the clock tree on. Up
to S7 the figures are the flow's own, with the flow SDC, whose scan enable is
a timed input. S8's are the sign-off run's, in the ``func`` mode. Overflow and DRC are not measured before global and
detailed routing, and the table says so.

.. list-table::
   :header-rows: 1
   :widths: 6 14 14 9 9 9 10 9 20

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - S1
     - slice
     - synthesis
     - n/a
     - n/a
     - n/a
     - not routed
     - not routed
     - 29,765 cells, 611 clock gates
   * - S2
     - slice
     - synthesis, 8/16/32 entries
     - n/a
     - n/a
     - n/a
     - not routed
     - not routed
     - 31,721 / 32,831 / 34,625 cells
   * - S3
     - slice
     - global placement, stopped
     - -186
     - not finished
     - not run
     - not routed
     - not routed
     - 52% utilisation
   * - S4
     - slice
     - detailed placement
     - +45.2
     - 0
     - +35.0
     - not routed
     - not routed
     - 6,292 um2, 52.1%
   * - S5
     - slice
     - clock tree, repair
     - -143.5
     - -17,962
     - +2.4
     - not routed
     - not routed
     - 5,972 hold buffers
   * - S6
     - slice
     - clock tree, repair
     - -82.8
     - -1,575
     - +7.2
     - not routed
     - not routed
     - 1,058 hold buffers
   * - S7
     - slice
     - global route
     - -32.2
     - -975.8
     - +6.1
     - 0 after 3 extra passes
     - not routed
     - 1,079 hold buffers, 55%
   * - S8
     - slice
     - GDS, sign-off run
     - +7.6 (func)
     - 0 (func)
     - -0.2 (FF)
     - 0
     - 0 markers, DRC clean
     - 4,920 um2 of cells, 55.1%

   * - T1
     - top
     - synthesis
     - n/a
     - n/a
     - n/a
     - not routed
     - not routed
     - 35,784 cells, 54,430 um2 with slices
   * - T2
     - top
     - detailed placement
     - -192.7
     - -1,017.7
     - +49.3
     - not routed
     - not routed
     - spine 9.2% full
   * - T3
     - top
     - detailed placement, frozen RTL
     - -414.9 (scan inputs), -103.6 (func)
     - -24,611
     - +49.7
     - not routed
     - not routed
     - 45,696 cells at synthesis, spine 12.4% full
   * - T3
     - top
     - clock tree, repair
     - -310.5 (func), -827.8 (test ports)
     - not counted
     - -3.6
     - not routed
     - not routed
     - 1,439 hold buffers, insertion 938 ps
   * - T3
     - top
     - global route, stopped
     - not measured
     - not measured
     - not measured
     - 71,760 (61,965 on M7)
     - not routed
     - 23 extra passes did not clear it
   * - T4
     - top
     - detailed placement, returns registered at the port
     - -6.3 (func)
     - -6.5 (func)
     - +48.8
     - not routed
     - not routed
     - 48,202 cells at synthesis, spine 13.6% full
   * - T4
     - top
     - clock tree, repair
     - -369.1 (func, clock-gate enable), -241.9 (func, port)
     - -66,716 (func)
     - +5.5
     - not routed
     - not routed
     - insertion 931 ps, top registers 587 to 1,031 ps
   * - T4
     - top
     - global route, repair
     - -358.2 (flow constraints)
     - -22,033 (flow constraints)
     - -24.8
     - 79 (1 on M7)
     - not detailed-routed
     - 110,998 um2 of placed area, 58%
   * - T4
     - top
     - detailed route, stopped
     - not measured
     - not measured
     - not measured
     - 79 kept from global route
     - 25,144 markers after the first pass, 19,051 at 30% of the second
     - no routed database
   * - S9
     - slice
     - final stage again on S8's route
     - as S8
     - as S8
     - as S8
     - 0
     - 0 markers
     - fill over the adder patches, no untapped n-well
   * - S10
     - slice
     - GDS, sign-off run
     - -26.7 (func)
     - -129.2 over 11 endpoints (func)
     - +5.6 (FF)
     - 0
     - 0 markers, DRC clean
     - 4,946 um2 of cells, 55.3%
   * - T5
     - top
     - global route, south row moved
     - -366.8 (flow constraints)
     - -10,471 (flow constraints)
     - -33.0
     - 0
     - not detailed-routed
     - 111,117 um2 of placed area, 59%
   * - S11
     - slice
     - GDS, sign-off run
     - +20.2 (func)
     - 0 (func)
     - +3.3 (FF)
     - 0
     - 0 markers, DRC clean
     - 4,948 um2 of cells, 55.3%
   * - S12
     - slice
     - GDS, sign-off run, SIGNOFF PASS
     - +22.4 (func)
     - 0 (func)
     - +5.8 (FF)
     - 0
     - 0 markers, DRC clean
     - 4,945 um2 of cells, 55.3%
   * - T6
     - top
     - global route, new trunk, on S11
     - -69.4 (func)
     - -5,209 (func)
     - -48.1
     - 0
     - not detailed-routed
     - 111,612 um2 of placed area, 59%
   * - T7
     - top
     - global route, on S12
     - -73.9 (func)
     - -2,071 (func)
     - -26.6
     - 0
     - not detailed-routed
     - 111,270 um2 of placed area, 59%
   * - T7
     - top
     - detailed route probe, two passes
     - not measured
     - not measured
     - not measured
     - 0 from global route
     - 23,362 markers after the first pass (49 minutes), 3,288 after the second
     - no routed database
   * - T8
     - top
     - global route, register H-tree, on S12
     - -33.6 (func)
     - -712 (func)
     - -4.7
     - 0
     - not detailed-routed
     - 110,975 um2 of placed area, 58%
   * - T9
     - top
     - global route, a repeater at each slice pin
     - -40.8 (func)
     - -676 (func)
     - -9.0
     - 0
     - not detailed-routed
     - 110,998 um2 of placed area, 58%
   * - T9
     - top
     - routed, GDS, sign-off run, SIGNOFF FAIL
     - -56.5 (func)
     - not recorded
     - -20.4 (FF)
     - 0
     - 12 router markers, 14 deck errors, all on the wide trunk
     - 10,196 um2 of cells

   * - T10
     - top
     - global route and hold stage, new grid, on S12
     - +4.9 (func, placement parasitics; T9 +10.3)
     - 0 (func, placement parasitics)
     - +15.0
     - 0
     - not detailed-routed
     - 111,262 um2 of placed area, 59%, before 1,702 hold buffers

   * - T10
     - top
     - routed (0 markers), final, GDS
     - -331.1 (flow constraints, scan input); flat func -250.9
     - -2,244 (flow constraints); flat func -10,511
     - -19.9 (FF)
     - 0
     - 0 router markers
     - 111,386 um2 of placed area, 59%
   * - T10
     - top
     - sign-off run, SIGNOFF FAIL
     - -61.0 (func)
     - -403 (func)
     - -19.9 (FF)
     - 0
     - 0 router markers, 202 deck errors (M7 straps too wide)
     - IR 1.40% VDD, 1.65% VSS
   * - T11
     - top
     - placement, global route and hold stage, new M7 straps, slice input slew limit, on S12
     - -8.7 (placement), -108.6 (global route; flow constraints, scan inputs timed)
     - -16.6 (placement), -2,044 (global route)
     - -2.3 (global route)
     - 0
     - not detailed-routed
     - 111,512 um2 of placed area, 59%, before 1,690 hold buffers
   * - T11
     - top
     - detailed route stopped twice by the memory limit
     - n/a
     - n/a
     - n/a
     - 0
     - 18 router markers after pass 5 (13 on M7)
     - killed at 46 minutes beside a trial, then at 2 h 22 min (49.0 GB) in pass 6
   * - T11
     - top
     - routed (0 markers, with swap space), flavour swaps, final, GDS
     - -82.1 (flow constraints, scan output)
     - -293.7 (flow constraints)
     - +6.7 (flow constraints, slow and fast)
     - 0
     - 0 router markers
     - 111,635 um2, 59%; 29 pins over the slew limit at SS
   * - T11
     - top
     - sign-off run, SIGNOFF FAIL (swap stage had dropped the router's patches)
     - -3.4 (func)
     - -5.4 (func)
     - +6.7 (FF)
     - 0
     - 48,266 M2 min-area markers in sign-off's routing check, about 52,000 deck errors on M2, V1 and M3
     - IR 1.59% VDD, 1.53% VSS
   * - T11
     - top
     - swap and final stages again with patches kept, sign-off run, SIGNOFF FAIL
     - -12.1 (func); flat func -29.2
     - -16.5 (func); flat func -303.7
     - +6.7 (FF); flat -4.0 (FF)
     - 0
     - 0 router markers, no judged deck error
     - IR 1.59% VDD, 1.53% VSS at 507.0 mW
   * - T12
     - top
     - from T11's placement: x5 clock gates, slew stage (963 buffers), routed (0 markers), swaps with clock cells, GDS
     - -85.6 (flow constraints, scan output)
     - -591.6 (flow constraints)
     - +1.9 (FF)
     - 0
     - 0 router markers
     - 10,987 um2 of cells; no pin over the slew limit
   * - T12
     - top
     - sign-off run, SIGNOFF FAIL
     - -30.7 (func); flat func -49.6
     - -46.7 (func); flat func -94.5
     - +1.9 (FF); flat -8.6 (FF)
     - 0
     - 0 router markers, no judged deck error
     - IR 1.59% VDD, 1.53% VSS at 507.1 mW; port skew 64.7 ps at SS
   * - T12b
     - top
     - T12's routed top, swap and final stages again without clock cells, sign-off run, SIGNOFF FAIL
     - -14.3 (func); flat func -47.1
     - -14.3 (func); flat func -251.8
     - -3.2 (FF, 16 endpoints); flat -14.3 (FF)
     - 0
     - 0 router markers, no judged deck error
     - 10,987 um2 of cells; IR 1.59% VDD, 1.53% VSS at 507.2 mW; port skew 50.0 ps at SS
   * - T13
     - top
     - from global placement on S12: views without input drivers, credit registers at their ports, leaf clock buffers at their flops, router on jemalloc; routed (0 markers), swaps, GDS, sign-off run, SIGNOFF FAIL (crossings, levels, two stale pending rows)
     - +15.6 (func); flat func -32.7
     - 0 (func); flat func -277.7
     - +4.4 (FF); flat -3.1 (FF)
     - 0
     - 0 router markers, no judged deck error
     - 11,019 um2 of cells; route 8,480 s, 38.6 GB peak; flat insertion 591.6 ps, skew 108.6 ps at SS
   * - T13c
     - top
     - T13 with the APB chain's end mended by the patch stage (3 nets), final, GDS, sign-off run, SIGNOFF PASS
     - +15.6 (func)
     - 0 (func)
     - +4.2 (FF)
     - 0
     - 0 router markers, no judged deck error
     - patch stage 6,318 s, 38.0 GB; floorplan rules pass; power 507.3 mW
   * - T13d
     - top
     - T13c with one branch delay cell and 449 ingress hold buffers removed by the patch stage; killed once out of memory, then routed clean and crashed writing the router's access points; no database
     - n/a
     - n/a
     - n/a
     - not measured
     - 0 markers after the eighth pass
     - 37.2 GB peak
   * - T13e
     - top
     - T13c with the clock balance stage (flavour swaps, no wire): branch root RVT and sub-branches LVT to match means, 613 ingress hold buffers to SLVT; final, GDS
     - +11.9 (func, sign-off run stopped before drc)
     - n/a
     - +8.2 (FF)
     - 0
     - 0 router markers
     - flat insertion 593.7 ps, skew 103.6 ps at SS
   * - T13f
     - top
     - the stage with slice pin repeaters matched and the least-skew branch flavours (root RVT); final, GDS
     - flat func -3.3
     - flat func -3.9
     - flat +1.9 (FF)
     - 0
     - 0 router markers
     - flat insertion 591.5 ps, skew 89.0 ps at SS; floorplan rules pass
   * - T13g
     - top
     - T13f with the engine return inputs' hold buffers to SLVT as well (1,385 on 517 inputs); final, GDS, sign-off run, SIGNOFF PASS
     - +16.6 (func); flat func +0.3
     - 0
     - flat +1.9 (FF)
     - 0
     - 0 router markers
     - flat insertion 591.5 ps, skew 89.0 ps at SS; stage 670 s, 9.4 GB
   * - E3
     - top, late change
     - patch stage on T13f (23 cells added, 39 nets routed again), flavours matched to T13g (892 cells), final, GDS, sign-off run, SIGNOFF FAIL (electrical: slew; record: run without --record)
     - +16.5 (func); flat func -93.7
     - flat func -94.3
     - +7.9 (FF); flat +1.7 (FF)
     - 0
     - 0 router markers
     - patch stage 6,330 s, 33.7 GB peak; flat insertion 593.1 ps, skew 90.6 ps at SS
   * - E3b
     - top, late change
     - patch stage on T13g with each pin buffer an x8 fixed at its pin (23 cells added, 39 nets), final; the GDS step stopped (no log folder); no sign-off run
     - +123.8 (flow constraints, slice 7's read bit)
     - n/a
     - +7.9 (flow)
     - 0
     - 0 router markers
     - slew 464.5 ps on eco_select3_3/B1 (limit 320 ps); patch stage 8,279 s, 38.1 GB peak beside other runs
   * - C1, T14
     - slice, top
     - make signoff from a clean checkout: slice and late-change slice as S12 and E2 bit for bit, slice SIGNOFF PASS; top routed to GDS (T14); stopped before the late change's top
     - +0.2 (flow hold), -79.3 (flow constraints); flat func -2.2
     - flat -2.2
     - flat -5.3 (FF)
     - 0
     - 0 router markers
     - flat insertion 597.9 ps, skew 97.0 ps at SS; top route 8,090 s, 42.9 GiB peak
   * - S12 trials
     - slice
     - tree stage on S12's placement, gates driving their flops (five trials)
     - n/a
     - n/a
     - n/a
     - not routed
     - not routed
     - mean register arrival 268.6 to 282.9 ps against 336.7 ps (flow timing); gate clock pins 125 to 158 ps of slew at SS
   * - E1
     - slice, late change
     - patch stage on S12 (165 cells added, 1 removed, 0 moved, 311 nets routed again), final; not signed off
     - -52.7 (flow constraints, meter flop, a loop through the carry)
     - -98.4 (flow constraints)
     - +3.6 (flow)
     - not measured
     - 0 router markers
     - 3,538 s patch stage, 12.6 GB peak
   * - E2
     - slice, late change
     - E1 with the loop removed, final, GDS, sign-off run, SIGNOFF PASS except the record (then run with it)
     - +21.1 (func)
     - 0
     - +4.3 (FF)
     - not measured
     - 0 router markers, no judged deck error
     - cells_added 165, cells_moved 0; sketch loop +119.9 ps at SS (base +237.1)
   * - S13a
     - slice
     - build C2 from ``83045ec`` (gens kept over a core reset, input ``cold_rst_n``): 31,435 cells at synthesis; macro row lowered 2.04 um to put its pins on tracks, rejected by the floorplan rules; stopped in the route
     - n/a
     - n/a
     - n/a
     - not measured
     - not routed
     - core 121.284 x 99.360 um
   * - S13
     - slice
     - C2 from ``00c1e92`` (core trimmed to keep the row at the edge): routed, final, sign-off run FAIL on setup alone; then the swap stage (``3dc5d09``), final, sign-off run SIGNOFF PASS
     - -15.2 (func) without swaps; +14.5 (func) with them
     - -437.6 without swaps; 0
     - +10.1 (FF)
     - not measured
     - 0 router markers, no judged deck error
     - core 121.284 x 97.470 um; routed utilisation 56.3%, over the floorplan rules' 56%; IR 0.78%
   * - E4a, E4
     - slice, late change
     - patch stage on S13: stopped on DRT-1231 at two scan enable pins (E4a); on S13 with swaps routed (E4), 174 cells added, 1 removed, 0 moved, 326 nets routed again; superseded by S14
     - n/a
     - n/a
     - n/a
     - not measured
     - not judged
     - patch route fix ``575a64e``
   * - S14
     - slice
     - C2 from ``6429722`` (core at the nearest height that keeps the row at the edge, S12's outline): routed, swap stage (10 cells slower for hold, 103 faster for setup), final, GDS
     - +17.3 (flow)
     - 0 (flow)
     - +10.1 (flow)
     - not measured
     - 0 router markers
     - core 121.284 x 99.630 um, utilisation 55.3% routed, SLVT 20.7% of 33,581 cells; route 3,006 s
   * - C2, T15
     - top
     - build C2 on S14's views: synthesis, floorplan, placement, tree, chains, hold, global route, slew stage, detailed route, swap stage, clock balance, final, GDS; sign-off run stopped after 23 check groups
     - -11.0 (func, sign-off); flat func -23.7
     - -42.1 (sign-off); flat -239.5
     - +4.8 (flow); flat +0.8 (FF)
     - 0
     - 0 router markers
     - 48,225 cells at synthesis; route 7,551 s, 41.8 GB peak; flat insertion 632.9 ps, skew 96.0 ps at SS
   * - E5
     - slice, late change
     - patch stage on S14: 174 cells added, 1 removed, 0 moved; with kept wires the route stopped on DRT-1231 and its retries ended at 1,278 markers; from ``2477507`` every net routed again on the patch's guides; final, GDS, sign-off run SIGNOFF PASS (29 checks)
     - +25.0 (func)
     - 0
     - +10.2 (FF)
     - not measured
     - 0 router markers, no judged deck error
     - patch stage 3,221 s, 12.8 GB; IR 0.72%; sketch loop +116.9 ps at SS; supply grid equal to S14's (32,432 shapes)
   * - T15b
     - top
     - T15 with the second swap stage of ``ddae2b6`` (2 cells slower for hold, 157 faster for setup), final, GDS
     - +12.0 (func, sign-off, SIGNOFF PASS); flat func -0.7
     - 0 (sign-off); flat -0.9
     - +4.8 (FF, sign-off); flat +0.8 (FF)
     - 0
     - 0 router markers
     - IR 1.60%; SLVT 14.6% of 65,176 cells; flat insertion 632.9 ps, skew 96.0 ps at SS
   * - E6
     - top, late change
     - patch stage on T15b (26 cells added, 0 removed, 0 moved, 42 nets routed again, kept wires), final, GDS, sign-off run SIGNOFF FAIL on one M4 spacing violation between two clock nets (routing)
     - +13.1 (func, sign-off); flat func +0.7
     - 0 (sign-off)
     - +5.3 (FF, sign-off); flat +0.8 (FF)
     - 0
     - 0 router markers; 1 spacing violation in sign-off
     - patch stage 6,109 s, 32.4 GB peak; flat insertion 633.1 ps, skew 96.0 ps at SS
   * - E6R
     - top, late change
     - E6 with one via stack moved a track off the clock trunk by the repair stage of ``2ac47fb`` and ``6db537b``, final, GDS, sign-off run SIGNOFF PASS
     - +13.1 (func, sign-off); flat func +0.7
     - 0 (sign-off)
     - +5.3 (FF, sign-off); flat +0.8 (FF)
     - 0
     - 0 router markers; no routing or deck error in sign-off
     - IR 1.60%; flat insertion 633.1 ps, skew 96.0 ps at SS
   * - T16
     - top
     - on S14's views from the tree stage with ``cc4c0c3`` to ``cd928ba``: trunk and slice branch routed alone on M6 and M7, trunk rule at three tracks of spacing, 30 ps input margin in the second swap stage; final, GDS, sign-off run SIGNOFF PASS
     - +20.7 (func, sign-off, SIGNOFF PASS); flat func +23.7
     - 0 (sign-off); flat 0
     - +8.0 (FF, sign-off); flat +3.3 (FF)
     - 0
     - 0 router markers; no routing or deck error in sign-off
     - route 7,469 s, 41.9 GB peak; IR 1.60%; SLVT 15.5% of 65,124 cells; flat insertion 551.8 ps, skew 89.1 ps at SS
   * - E7
     - top, late change
     - patch stage on T16 (26 cells added, 0 removed, 0 moved, 42 nets routed again, kept wires), repair stage with no move, final, GDS; sign-off run stopped after its electrical check failed on the slew at slice 3's ``status_spare_clear`` (341 ps against 320 ps)
     - flat func +22.7
     - flat 0
     - flat +3.3 (FF)
     - 0
     - 0 router markers; routing and deck checks not run
     - patch stage 6,170 s, 38.0 GB peak; flat insertion 552.0 ps, skew 89.2 ps at SS
   * - E7b
     - top, late change
     - E7 with a BUFx4f at each slice's ``status_spare_clear`` pin (``baac785``: 34 cells added, 0 removed, 0 moved, 58 nets routed again, kept wires), repair stage with no move, final, GDS, sign-off run SIGNOFF PASS
     - +21.3 (func, sign-off, SIGNOFF PASS); flat func +23.8
     - 0 (sign-off); flat 0
     - +8.2 (FF, sign-off); flat +3.3 (FF)
     - 0
     - 0 router markers; no routing or deck error in sign-off
     - patch stage 5,255 s, 38.2 GB peak; IR 1.60%; flat insertion 552.0 ps, skew 89.2 ps at SS; scan shift of 37 chains passes

Records: *Top synthesis and placement* (T1 to T4), *Slice synthesis and the elephant-table size* (S1, S2), *Slice
placement and the input budgets* (S3, S4), *Slice clock tree and scan chains* (S5 to S7), *Slice routing* (S8 to S12),
*Sign-off runs* (S8, S10, S12, T9 to T12b), *Top clock tree* (T3, T4, T6 to T9), *Top global route* (T3 to T5, T7, T9 to T12b) and *Top power grid* (T9 to T11), *Late change on the routed slice and top* (E1 to E3b), *Top closure after T12b* (T13 to T13g), *Clean build C1* (C1, T14) and *Clean build C2* (S13a to S14, T15 to E6R, the trunk and swap-margin trials, T16, E7, E7b).

*Routing fixes* traces every congestion and pin-access fix of both levels, from S7 to T12, to its figures before and after.
