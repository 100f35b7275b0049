Top global route
================

Run ``T3`` reached global routing on M2 to M7 (``flow/scripts/global_route.tcl``)
and did not get past it. The first pass left overflow, and after 23 of the 100
extra passes, about 50 minutes, the overflow had not cleared, so the run was
stopped. A separate global route of the same database with five extra passes
and ``-allow_congestion`` gave the congestion report:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1669632        490466           29.38%             2 /  0 / 57
   M3             2422375        716277           29.57%             1 /  3 / 1861
   M4             2415376        632821           26.20%             2 /  0 / 77
   M5             2330056        524792           22.52%             0 /  2 / 7596
   M6             1493902        246982           16.53%             5 /  0 / 204
   M7             1535938        179132           11.66%             0 /  3 / 61965
   Total         11867279       2790470           23.51%            10 /  8 / 71760

Usage is low on every layer, and the overflow sits almost all on M7, in
routing tiles of no capacity: 11,854 of the 12,191 overflowing tiles listed in
the report have a capacity of zero. They lie over the north row of slices
(y = 225 to 325 um) along its whole width, where the engine nets cross the row
to reach the spine. The slices' abstract blocks M1 to M6 only, so M7 over the
slices should carry those nets, and the top's M7 straps take about 15% of its
tracks there. Why the global router sees no M7 capacity over the slices has
not been found yet, and no fix was made. It is the first thing to look at
before the top's next route.

Not reached in this run: detailed routing, GDS and the top's sign-off run.

Cause of the zero capacity
--------------------------

Test routes of ``T3``'s database with all but three signal nets removed
showed the capacity of each global routing tile on M7. Over every slice it
was fully taken before a single net was routed, over both rows, and the
variants showed what took it:

.. list-table::
   :header-rows: 1

   * - Change for the test route
     - M7 over a slice
     - M7 resources (original)
   * - none
     - blocked
     - 2,277,282
   * - slice abstract's M6 obstructions removed
     - blocked
     - 2,277,282
   * - all of the abstract's obstructions removed
     - blocked
     - 2,277,282
   * - the abstract's supply or signal pins removed
     - blocked
     - 2,277,282
   * - the top's M7 straps removed
     - blocked
     - 2,497,675
   * - the slices deleted
     - free
     - 4,667,852
   * - the slice master typed CORE instead of BLOCK
     - free
     - 4,667,852

So this release of the global router gives an instance of a BLOCK master no
capacity on any layer over its outline, whatever its abstract leaves free.
The fix types the slice CORE for the global route alone, after pin access,
and BLOCK again before anything is placed or saved (``OPEN_BLOCKS`` in
``flow/top.mk``). Pin access and the detailed router see the slice as a
block, with its obstructions on M1 to M6 only, and the top's own routing
blockages keep the spine's layers off the slices as before.

A route of ``T3``'s database with the fix and without timing constraints
ended with no overflow after five extra passes (3 minutes). With the
constraints read, which give the clock nets their layers and spacing, about
80 of overflow stayed in the last tile row of the south slices, where their
input pins stand on M5 every 0.192 um along the pin edge:

.. code-block:: text

   Layer   Resource   Demand   Usage   Overflow
   M3      2422416    603116   24.90%   6
   M5      2326947    344959   14.82%  47
   M6      1499019    238161   15.89%  23
   Total  13481973   2594212   19.24%  78     (T4's database, 15 extra passes)

A shifted tile grid, and smaller track reserves on every layer (M2 0.3, M3
0.2, M4 to M7 0.1, and lower still), left the same overflow after 11 to 15
passes, and the run with 100 passes in the flow (``T3``) was stopped after 39
of them. The north row, whose pins face the spine from the other side, shows
none. The cause in the south row is not found. The top's route now stops
after 15 passes and keeps this overflow for the detailed router, whose
result follows.

Run T4: global route and repair
-------------------------------

``T4`` took the route with the slice typed CORE, 15 passes and the overflow
kept (12 threads). The first route left 78 of overflow, all in the south pin
rows. The repair inside an incremental route then did not finish. A stack
sample 25 minutes in showed the router looking for congested nets again after
every buffer that ``repair_design`` inserted:

.. code-block:: text

   #0 grt::FastRouteCore::findNetsNearPosition(...)
   #1 grt::FastRouteCore::getCongestionNets(...)
   #2 grt::GlobalRouter::updateDirtyRoutes(bool)
   #3 est::EstimateParasitics::ensureWireParasitic(...)
   #4 rsz::Resizer::resizeToTargetSlew(...)

The stage now repairs with placement parasitics when it keeps overflow, and
routes again afterwards. That took 20 minutes for the whole stage:

.. code-block:: text

   repair_design        212 slew and 3 capacitance violations found
   repair_timing        1,852 resized, 64 inserted; 68 endpoints left, u_slice7/scan_in[0] worst
   hold                 22 endpoints, 14 resized, +8.3 ps with placement wires
   route after repair   79 of overflow (M5 47, M6 23, M3 6)
   worst slack max -358.2   (flow constraints, routed estimates; test ports timed at the core period)
   worst slack min -24.8

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow after global route
     - On M7
   * - T3
     - 71,760 (stopped after 23 passes)
     - 61,965
   * - T4
     - 79 (after repair, 15 passes)
     - 1

Hold reads -24.8 ps with the routed estimates after a repair that reached
+8.3 ps with placement wires, and the remaining setup misses are mostly the
test ports, which the flow's constraints time at the core period. The
detailed route of ``T4`` is not part of this record.

Run T4: detailed route, stopped
-------------------------------

The detailed route of ``T4`` (11 threads, 23 GB) finished its first pass
after 147 minutes with 25,144 markers, most of them shorts on M6 and M2 and
spacing on M2 and M3:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    293      0    260      0     53      0    345      0
   EOL                  0    899      0    192      0    179      0     23      0      1      0      1
   Metal Spacing      510    938      0   1322      0    565      0    117      0     28      0    108
   Recheck             10   2868      0   2072      0    788      0    217      0     53      0      3
   Short                0   2140     75    393     17    555     27    269     29   2691     25    123

The second pass reached 30% (19,051 markers) in another hour. At that rate
the route could not have ended, and the top's final stage and sign-off run
could not have followed, inside the time left for this revision, so it was
stopped, and no routed database of ``T4`` exists. The placement of the
markers was not written out before the stop.

Cause of the south row's overflow
---------------------------------

The overflow tiles of ``T4``'s report all lie in one tile row, 111.15 to
111.72 um, with a capacity of 0:

.. code-block:: text

   violation type: Horizontal congestion
       srcs: net:disp_data\[313\]
       comment: capacity:0 usage:1 overflow:1
       bbox = (316.9200, 111.1500) - (317.4900, 111.7200) on Layer -

A south slice spans 9.99 to 111.78 um (MX, pin edge at the top), so that tile
row lies wholly inside it, and the next one starts 0.06 um below its edge.
The slice's abstract covers M1 to M6 over the whole outline up to its pins
(``OBS ... RECT 1.08 0 122.364 100.994`` on every layer, with the pins at 0
to 0.192 um of the unmirrored slice), so the tiles that hold the pins' centres
have no capacity on any layer. The north row's pin edge at 234.09 um falls
0.18 um inside the tile from 233.70 to 234.27 um, so its pins' tile lies
mostly outside the slice and keeps its tracks, which is why the north row
shows no overflow. The tile grid starts at the die origin with a 0.57 um
step, and the shifted grid tried earlier moved both rows together. The fix
is to place the south row so that its pin edge falls the same way as the
north row's, a little above a tile boundary (0.15 to 0.45 um above a multiple
of 0.57 um). It was found after ``T4``'s detailed route had started, and run
``T5`` below carries it.

Run T5: the south row moved
---------------------------

``T5`` is ``T4``'s netlist on the new floorplan, with the south row at
10.26 um in place of 9.99 um, so that its pin edge lies 0.33 um above a tile
boundary. It ran from the floorplan to the global route at six threads, on
the slice of run S9 and with the tree stage's delay buffers behind early
clock gates (94 at the top). Both routes of the stage had no overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Total         13497297       2548732           18.88%             0 /  0 /  0     first route
   Total         13497092       2555855           18.94%             0 /  0 /  0     after repair

.. list-table::
   :header-rows: 1

   * - Run
     - South row
     - Overflow after global route
   * - T4
     - 9.99 um, pin edge 0.06 um above a tile boundary
     - 79
   * - T5
     - 10.26 um, pin edge 0.33 um above a tile boundary
     - 0

Repair with placement parasitics found 1,250 slew violations (1,951 buffers
in 921 nets) and 808 hold endpoints (819 buffers). With routed estimates and
the flow constraints, which time the test ports at the core period, the stage
ended at -366.8 ps (TNS -10,471 ps) and -33.0 ps of hold. A second try of
the same stage with repair inside an incremental route, now that no overflow
was left, was stopped after more than ten minutes in its first slew pass,
so the top keeps the repair on placement parasitics. The detailed route of
``T5`` is not part of this revision.

Run T7: a probe of the detailed route
-------------------------------------

T7's global route (no overflow, S12's views) went into the detailed router at
ten threads, as a probe of how the top routes now, although its timing is
not yet near closure (-73.9 ps at SS on estimated wires). The first pass took
49 minutes, against 147 minutes at eleven threads in T4, and left 23,362
markers (25,144 in T4):

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Metal Spacing      325   1026      0   1433      0    786      0     91      0     26      0      1
   Short                0   2386     88    479     17    615     39    190     27    229     14      9
   eolKeepOut           0   5262      0    828      0   1005      0    147      0     24      0      0
   Recheck              8   2735      0   1887      0   1008      0    270      0    100      0      7
   [INFO DRT-0267] cpu time = 06:15:37, elapsed time = 00:49:12, peak = 24922.60 (MB)

The M6 shorts that T4 had over the south slices' pin tiles (2,691) are down
to 229, which confirms the pin-tile fix. What is left sits on M2 and M3, in
the dense rows of the spine (M2 end-of-line keep-outs 5,262, shorts 2,386).
The second pass brought the count down to 3,288 markers (T4 still had
19,051 at 30% of its second pass). The probe was left running into its third
pass when this revision was made, and no routed top exists.

Run T9: the first routed top
----------------------------

T9's global route (no overflow, commit ``48653bd``) went through the detailed
router at twelve threads. Two earlier attempts were stopped once a better
clock tree was ready: a second route of T7 at 80% of its first pass, and
T8's at 90% of its first pass.

.. code-block:: text

   pass 0   20,623 markers   32.8 minutes
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0   2066     59    339     10    501     32    152     22    188      7      1
   eolKeepOut           0   5166      0    640      0    696      0    120      0     15      0      3
   Recheck             13   2834      0   1938      0    882      0    251      0     61      0      6
   pass 1    5,573 markers at 90% of the pass
   pass 9       12 markers, unchanged to pass 64
   8,665 s elapsed, 25.8 GB peak

The whole route took 2 hours 24 minutes. The 12 markers left are all of one
kind, ``Rect Only`` on M5, in two places on one net, ``clock_trunk_2``, the
trunk segment along the spine with the double-width rule. The router made a
jog in the wide M5 wire there that is not a plain rectangle, and no later pass
removed it. They are kept in the final database (``FINAL_KEEP_MARKERS``) and
stand in the open items. The next route can keep the wide rule to M6 and M7,
where the trunk's long legs lie, so that no wide jog is made on M5.

Run T10: wide trunk on M4, hold in its own session
--------------------------------------------------

T10 starts again from the floorplan, with the grid of *Top power grid*. Its
placement matched T7's to the figure (WNS -446.7 ps, TNS -12,712.7 ps on the
flow's constraints), so the denser M7 straps did not move it.

T9's guides show that the trunk's long legs lie on M4, not on M6 and M7 as
the note above assumed (``clock_trunk_3``: 270 um of M4 guides, 2 um of M5).
A first T10 tree with the wide rule on M6 and M7 alone brought the slices'
registers 84 ps later on the global route (717.3 ps against T9's 633.3 ps).
The rule now widens M4, M6 and M7 to three times the minimum width, an odd
multiple, and leaves M5 at its default, where the kit bars bends. The next
global route put the slices' registers at 636.6 ps.

Two changes follow T9's sign-off misses. The route repairs slew to 55% of the
limit (``REPAIR_SLEW_MARGIN = 45``), because extraction had put an input
buffer's 137 um wire at 370 ps where the estimate gave 214 ps. It took 4,305
buffers. A cap of 80 um on every wire, tried first, took 9,257. And a new
stage (``flow/scripts/hold_repair.tcl``) repairs hold with the fast and
typical corners loaded, without the slow one, against input minimum delays
45 ps below zero. T9's worst return input had shown +22.4 ps in the flow at
the fast corner alone and -20.4 ps at sign-off.

.. code-block:: text

   5_1_grt   Clock: slice registers at 636.6 ps, top registers at 672.4 ps with 1 delay buffers, 0 now
   5_1_grt   worst slack max -407.8 (flow constraints, scan ports timed), worst slack min -4.8
   5_1_hold  worst slack min -25.9, tns min -6196.7 (inputs 45 ps early)
   5_1_hold  Found 651 endpoints with hold violations. Inserted 1702 hold buffers.
   5_1_hold  global route again: overflow 0 on every layer, 1,775,979 um

With the sign-off constraints of the ``func`` mode on placement parasitics,
T10's hold database showed setup +4.9 ps at SS and hold +15.0 ps at FF. The
same measure gave T9's global route +10.3 ps at SS. The detailed route of T10
started from it at twelve threads.

The detailed route of T10 ran at twelve threads pinned to twelve cores, at
first beside a CI run on the other three, and ended clean in its ninth pass:

.. code-block:: text

   pass 0   18,831 markers   49 minutes 57 s (T9: 20,623 in 32.8 minutes)
   pass 1    2,600 markers   (T9: 3,007)
   pass 2    1,830 markers   (T9: 1,872)
   pass 3       31 markers   M2, M3, M4, M7
   pass 6        3 markers   Metal Spacing, M3 1, M7 2
   pass 8        0 markers
   8,405 s elapsed, 43.9 GB peak (T9: 25.8 GB)

   6_final   Final: 0 signal nets without a wire, 0 router markers
   6_final   worst slack max -331.1 (u_slice7/scan_in[3], flow constraints)
   6_final   worst slack min -19.9 (u_engine_credit.product_high_q[99]_reg/SI at FF)

No marker was left on a trunk net. The peak memory nearly reached the
machine's 48 GB, so nothing else large may run beside the top's route. The
final stage's own report (both corners, flow constraints) still shows hold
misses at FF between registers of the engine credit and return crossbar, down
to -19.9 ps, and a slew of 338 ps at one wire buffer.

The flat checks on T10 with S12 (``make clock-insertion flat-timing``):

.. code-block:: text

   CLOCK_INSERTION FAIL corner=slow clock=clk max=629.4 min=506.9 skew=122.5
   CLOCK_INSERTION PASS corner=typ  clock=clk max=519.3 min=424.9 skew=94.5
   CLOCK_INSERTION PASS corner=fast clock=clk max=463.5 min=382.3 skew=81.2
   FLAT_TIMING FAIL mode=func  corner=slow setup=-250.9 hold=17.8  tns=-10510.7
   FLAT_TIMING PASS mode=shift corner=slow setup=3911.8 hold=17.8
   FLAT_TIMING FAIL mode=func  corner=fast setup=-56.6  hold=-19.9 tns=-111.5
   FLAT_TIMING FAIL mode=shift corner=fast setup=4053.5 hold=-19.9

The whole clock came out about 32 ps later at SS than in T9 (587.7 ps and
113.0 ps of skew there), the slices' earliest macro clock included (506.9 ps
against 474.7 ps), though the global route had estimated the slices'
registers within 3.3 ps of T9's. The cause was not found before this revision.
The worst flat setup path runs from ``pb_in_desc[97]`` through the top's input
buffer into slice 1, where the slice's own hold buffer ``hold4365`` shows
584.9 ps at SS on the boundary net. That figure is far beyond what the net's
64 fF should give and was not analysed before this revision either. T10's
sign-off run had not ended when this revision was made.

Run T11: slice input slew, narrow M7 straps, flavour swaps on the routed top
----------------------------------------------------------------------------

T10's worst sign-off path ran from ``pb_in_desc[97]`` through one BUFx4 input
buffer into slice 1, 233 um north across the south row and the spine. Sign-off
put 395 ps and a 1.19 ns ramp on that one net. Neither the flow nor sign-off
flagged the ramp, because the slice's Liberty view gave its inputs no slew
limit (``write_timing_model`` leaves it out), and the global route stage's
design-wide limit came only after placement had fixed the buffering. The views
now give every slice input the cells' 320 ps limit
(``flow/scripts/top_slice_views.tcl``). Placement then buffered those wires:

.. code-block:: text

   3_place   T10: worst slack max -446.7, tns max -12712.7 (flow constraints)
   3_place   T11: worst slack max   -8.7, tns max    -16.6
   5_1_grt   T10: worst slack max -407.8, worst slack min -4.8
   5_1_grt   T11: worst slack max -108.6, tns max -2044.0, worst slack min -2.3
   5_1_grt   T11: Clock: slice registers at 633.1 ps, top registers at 686.6 ps with 2 delay buffers, 0 now
   5_1_hold  T11: Found 661 endpoints with hold violations. Inserted 1690 hold buffers. (T10: 651, 1702)

The grid's M7 straps are the 0.608 um groups of *Top power grid*. The global
route left three slice scan inputs over the limit (``u_slice6/scan_in[1:3]``,
up to 596 ps): each is one 240 um wire from a buffer in the middle of the
spine, laid on M2 along the south row's pin edge, which the placement estimate
had timed as short enough. They were not repaired before the detailed route.

The first detailed route of T11 was killed by the kernel's out-of-memory
handler 46 minutes in (34.5 GB at that point), because a trial of a post-route
repair on the slice ran beside it and grew to about 15 GB. The second ran
alone at twelve threads and reached 18 markers, but its first stubborn-tiles
pass grew past the machine's memory and the kernel stopped it again:

.. code-block:: text

   pass 0   21,429 markers   52 minutes 20 s (T10: 18,831 in 49 minutes 57 s)
   pass 1    2,800 markers   53 minutes 42 s (T10: 2,600)
   pass 2    2,137 markers   (T10: 1,830)
   pass 3       54 markers
   pass 4       18 markers   M7: 8 spacing, 5 short; M3 to M6: 5
   pass 5       18 markers
   pass 6   killed at 50%, 49.0 GB resident (T10's whole route peaked at 43.9 GB)
   8,514 s elapsed

Most of the markers left lie on M7, where the grid's straps now take 56% of
the tracks (41% in T10). A third route was started with 24 GB of swap space
added on the build disk (by hand, outside the repository), so that the
stubborn passes could run past the memory without being stopped. It repeated
the second pass for pass, and its first stubborn pass, which used up to 6 GB
of the swap and took 21 minutes 55 s, left no marker:

.. code-block:: text

   pass 6    0 markers   47.7 GB peak in the router's own count, 48.9 GB resident
   9,038 s elapsed (T10: 8,405 s)
   Design area 111635 um^2 59% utilization.

T10's later clock
~~~~~~~~~~~~~~~~~

The 32 ps by which T10's clock came out later than T9's at SS lie in the
three legs of the trunk, from the clock port's buffer to the spine's middle.
The sign-off timing of both runs reads, at SS:

.. code-block:: text

   stage           T9 delay   T10 delay   load T9 / T10 (fF)
   clock_trunk_1   59.6 ps    66.0 ps     16.3 / 16.4
   clock_trunk_2   57.1 ps    66.8 ps     23.0 / 21.7
   clock_trunk_3   66.9 ps    82.8 ps     40.1 / 42.4
   arrival at clock_trunk_3   258.3 ps    290.0 ps

The loads barely changed, so the legs' wires are slower. T9's wide rule
doubled the width on M4 to M7. T10's triples M4, M6 and M7 and leaves M5 at
its default, so any part of a leg on M5 has half T9's width. That is the
likely cause, but which layers the legs took in each run was not compared
before this revision. T11 keeps T10's rule, so its clock is expected to come
out as late.

Repair on the routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

T10's hold misses at FF (-19.9 ps, 19 endpoints) appeared only after the
detailed route. Two kinds of post-route repair were tried on T10's routed
database and on S12's, outside the flow:

.. code-block:: text

   repair in an incremental global route, then the detailed route (T10)
     extracted: worst slack min -13.0 ps; 18 hold buffers, 75 cells resized
     detailed route: 803,789 guides, 364,734 markers at 10% of pass 0 (every net routed again), stopped
   the same with the guides of unchanged nets removed (S12, hold margin 12 ps for a test)
     45 hold buffers, 96 nets to route; 938 guides, 427,548 markers at 30% of pass 0, 14.9 GB, stopped
   setup repair by the resizer on the routed database
     RSZ-0074 (global route tree) and signal 11 in GlobalRouter::addDirtyNet from a swap

The router did not keep the existing wires of the other nets in either form,
and the resizer's moves need a global route that a session on a routed
database does not have. What the flow keeps is the part that needs no new
wire: ``flow/scripts/route_eco.tcl`` (stage ``5_3_eco``) extracts the routed
top, makes every cell on a hold path under 10 ps one flavour slower (SL to L,
L to R) where its outputs keep 40 ps of setup slack, then every cell on a
setup path under 5 ps one flavour faster where its outputs keep 15 ps of hold
slack. The kit's flavours of a cell share one outline and pin shapes, and the
stage stops with an error if any cell moved or changed its outline. On T10's
routed database, with T10's final parasitics:

.. code-block:: text

   Before swaps   worst slack min -13.0, tns min -21.9 (flow constraints, all corners)
   Hold round 1: 33 endpoints under 10 ps, 113 cells swapped
   Hold round 2: 7 endpoints under 10 ps, 9 cells swapped
   Hold round 3: 2 endpoints under 10 ps, 4 cells swapped
   Hold round 4: 1 endpoints under 10 ps, 0 cells swapped
   Setup round 1: 30 endpoints under 5 ps, 109 cells swapped
   After swaps    worst slack min -3.1 (u_engine_credit.product_low_q[130]_reg/SI at FF), tns max -1370.4 -> -1230.5

Within the session, timing after a swap read paths 4.8 ns late, because the
swapped cells' nets lost their parasitics; a new session on the saved database
read -241.7 ps, the flow constraints' scan input path. The stage therefore
decides each round's swaps before making any and reads the parasitics again
after them. The worst setup figure is a scan input path that the flow's
constraints time in the functional mode and sign-off does not, and swaps leave
it alone.

Run T11 after the route
~~~~~~~~~~~~~~~~~~~~~~~

The flavour-swap stage and the final stage on T11's routed top, with the
flow's constraints (which time the scan ports in the functional mode):

.. code-block:: text

   5_3_eco   Before swaps  worst slack max -127.2, tns max -1425.3, worst slack min 4.3
   5_3_eco   Hold rounds 1 to 3: 43, 3 and 12 endpoints under 10 ps; 192 cells made slower
   5_3_eco   Setup round 1: 29 endpoints under 5 ps; 98 cells made faster
   5_3_eco   After swaps   worst slack max -124.4, tns max -748.0, worst slack min 10.3
   6_final   Final: 0 signal nets without a wire, 0 router markers
   6_final   worst slack max -82.1 (scan_out[30]), tns max -293.7, worst slack min 6.7
   6_final   29 pins over the 320 ps slew limit at SS, worst u_slice6/scan_in[3] at 420.3 ps
   6_final   Clock: mean register arrival 597.8 ps after the clock pin

Hold before the swaps was already positive on extracted wires (T10: -13.0 ps),
and every reported setup miss is a scan port. Now that the slice views carry
the slew limit, the slice inputs at the end of long wires show up: the three
scan inputs of slice 6 named above and a few descriptor inputs of slices 2, 4
and 6, between 320 and 352 ps. T11 was streamed to GDS.

A partial sign-off run on T11 (``signoff run --only slack,clocks,electrical``)
gave:

.. code-block:: text

   OPEN  slack        29 of 30 items passed
         fail setup/func/SS: -0.003424 ns (at least 0), eng_ret_data[431] to
              u_return_xbar.gen_engine[13].port_data_q[15]_reg/D; 3 of 20477 endpoints miss, by 0.005383 ns in all
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 29 pins over; worst u_slice6/scan_in[3] 0.4203 ns (at most 0.32)
         fail slew/func/TT: 4 pins over; fail slew/func/FF: 4 pins over (the same in shift)

Hold is met at every corner in both modes (T10: -19.9 ps at FF), and setup
misses by 3.4 ps on three engine return inputs (T10: -61.0 ps). The clocks
check then failed on clock pin slew at TT, 67.0 ps against 60 on 10 of 9,272
pins (worst ``gen_column[3].status_clear_q[9]_reg/CLK``; T10: 63.7 ps on 4),
and passed its other 14 items. The whole sign-off run,
IR drop, the deck and the flat checks were not run on T11, so those open
items still carry T10's figures.


The router's patches and the swap stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

T11's first whole sign-off run failed the routing and LVS checks, and the
deck found three new kinds of error, all on the lowest metals:

.. code-block:: text

   FAIL  routing  rules/Min_Area/M2: 48266 ... Corner_Spacing/M3: 4728, M4: 1937, M2: 628
   FAIL  lvs      gds/wires: 5 wires, vias or pins of the database are missing from the GDS:
                  on M2 at 118.554 116.595 um ...
   OPEN  drc      rule/V1.M2.EN.2: 48277 of 'enclosure of V1 by M2 on one side : 5nm'
                  rule/M3.S.6: 3620, rule/M2.S.6: 558, rule/V1.S.3: 58

T10, routed by the same script, had none of them. One of the marked vias
(``_22917_`` at 256.689, 224.991 um) is a stacked V1 and V2 with no M2 beyond
the via's own pad. In the routed database the router had added an M2 patch
there (``RECT ( -23 -9 0 9 )``), and in the final database it was gone. The
DEFs written from each database count the patches:

.. code-block:: text

   5_2_route.odb                            134,056 patches
   5_2_route.odb after extract_parasitics     2,908
   5_3_eco.odb, 6_final.odb                   2,908

Extraction orders the database's wires again and drops the patches, and the
swap stage saved its database after extracting. The final stage had always
written its database before its own extraction, so T10 and the slice never
saw this. The five wire ends that LVS missed are where KLayout joined the
short M2 pieces that remained (seven ``Joining path ... short-edged``
warnings in the GDS log). Extraction for the swap stage now runs in a session
of its own (``flow/scripts/route_extract.tcl``, stage ``5_3_extract``) that
writes the SPEF and no database. With it, the swap stage and the final stage
were run again on T11's routed database, and the final DEF holds all 134,056
patches and the GDS log no such warning.

Run T12: slew at the slow corner after the hold stage
-----------------------------------------------------

T12 starts from T11's placement (``3_place.odb``, the same scripts up to
there) with three changes at ``6e48e4f``: the top's clock gate copies are
ICGx5 (*Top clock tree*), the swap stage makes setup swaps on paths under
15 ps and takes its parasitics from a session of its own, and a new stage
``5_1_slew`` (``flow/scripts/slew_repair.tcl``) follows the hold stage.

T11's slew misses all came from what the route's estimate did not show. The
global route's parasitics at the slow corner, compared with T11's extraction:

.. code-block:: text

   pin                        global route   extracted
   u_slice6/scan_in[3]          586.5 ps      420.3 ps
   u_slice2/pb_in_desc[35]      233.1 ps      351.4 ps
   hold45397/A                  242.7 ps      347.2 ps
   wire44369/A                  305.2 ps      346.1 ps
   ret_data[207]_reg/D          244.9 ps      332.1 ps
   wire50450/A                  193.6 ps      328.8 ps

Extraction read up to 1.7 times the estimate on these wires, so the stage
repairs to 55% of the limit with the slow and fast corners loaded, in an
incremental global route. A first trial on T11's hold database started the
incremental route with the slices closed, and the new nets went round them
(up to 504 ps afterwards). With the slices open at the start, one net was
left at 431 ps, timed on its placement estimate until routed, so a second
round follows. On T12:

.. code-block:: text

   before     worst slack min 3.9 (fast), u_slice6/scan_in[1] 533.6 ps (the only pin over 320)
   round 1    601 violations at 55%: 99 cells resized, 930 buffers in 531 nets
              worst slack max -124.1, tns -2138.4, min 4.0; u_slice5/scan_in[0] 450.2 ps
   round 2    33 violations: 33 buffers; no pin over 320 ps
              tns -2264.9, worst slack min 4.0
   358 s, 3.9 GB

The setup figures are the flow's constraints with the scan ports timed, whose
worst path is a scan output.

The detailed route at eight threads took 8,853 s and 44.8 GB and ended with
no marker after 25,664, 4,005 and 3,152 markers in its first three passes.
The final report then shows no pin over the slew limit (T11: 29) and setup
misses on scan ports only.

The swap stage read its SPEF with 1,001 warnings (STA-1652): the register
branch's repeaters and their output nets share names, and the SPEF's internal
nodes of those nets read as unknown pins of the instances. The final stage
renames such nets before it extracts, and the swap stage did not. It timed
T12's hold at FF at +10.3 ps after its swaps where the final stage read
-9.9 ps on slice inputs (T11's swaps ran on the same faulty timing). With the
names made the same in both sessions (``ce3a931``), the swap stage reads
-11.3 ps before its swaps, and:

.. code-block:: text

   Hold rounds 1 to 3: 203, 30 and 32 endpoints under 10 ps; 476 cells made slower
   Hold round 4: 16 endpoints under 10 ps, no swap left
   Setup rounds 1 and 2: 16 and 4 endpoints under 15 ps; 121 cells made faster
   After swaps   worst slack max -85.6 (scan output), worst slack min 1.9
   6_final       worst slack min 1.9, no pin over the slew limit,
                 mean register arrival 604.8 ps (598.5 ps after the first swaps)

The stage takes every cell of a path, and a path's cells include its clock
network, so 135 of its swaps were clock buffers and gates (55 BUFx12, 43
BUFx8, 18 ICGx5). A trial that left clock cells alone reached only -3.2 ps of
hold, with 89 endpoints under 10 ps and no swap left, so the clock swaps stay
in this run. Their cost shows in the sign-off run's port skew (*Sign-off
runs*).

With clock cells left out (``dbd5c8e``), the swap and final stages were run
again on T12's routed database, which makes run T12b:

.. code-block:: text

   Hold rounds 1 to 3: 203, 91 and 89 endpoints under 10 ps; 279 cells made slower
   Setup rounds 1 to 3: 35, 2 and 1 endpoints under 15 ps; 162 cells made faster
   After swaps   worst slack max -97.7 (scan output), worst slack min -3.2, tns min -17.0
   6_final       mean register arrival 589.2 ps (604.8 ps with the clock swaps)

The hold paths left are the status clear bits from the column registers into
the slices' pins. Their only cells, the launching register and one inverter,
are already the slowest flavour (R), so no swap can slow them. They need a
delay cell, which takes a routing change.
