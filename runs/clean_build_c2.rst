Clean build C2
==============

C2 is the second ``make signoff`` from a clean checkout, for the RTL of commit
``83045ec``, whose reorder gens survive a core reset alone and are cleared by
a cold reset (design review case C4). That change adds the slice input
``cold_rst_n``, so every layout before it (S12, T13g, E2, E3b and C1's T14)
is of the earlier RTL. The build ran in a fresh clone with an empty build
folder. Three faults of the flow stopped it on the way, and each time the
clone was moved to the commit with the fix and the build went on from the
first stage that the fix changed.

What stopped it
---------------

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Run
     - What failed
     - Fix
   * - S13a (from ``83045ec``)
     - The new synthesis (31,435 cells) gave a core 99.36 um high, and the
       floorplan lowered the macro row by seven rows to put the macros' M4
       pins on tracks. The floorplan rules then rejected the placed slice in
       CI: ``FAIL macros: distance from the core's north edge 2.04 um, under
       1 um``. Stopped in the route.
     - ``00c1e92``: the core height is trimmed instead, so that the row stays
       at the edge.
   * - S13 (from ``00c1e92``)
     - Sign-off missed setup in ``func`` at SS, everything else passed:
       ``fail setup/func/SS: -0.015179 ns, pb_out_ready to
       pb_out_desc[27]_reg/D; 61 of 12790 endpoints miss, by 0.4376 ns in
       all``. The capturing register is clocked at 267.7 ps, 47 ps before
       the mean arrival (314.8 ps) that the port budget counts from, and a
       hold buffer on ``pb_out_ready`` takes 46 ps.
     - ``3dc5d09``: the slice gets the top's swap stage after the route. It
       made 4 cells slower for hold and 200 faster for setup.
   * - E4a (late-change slice on S13)
     - The patch route stopped before routing: ``[ERROR DRT-1231] Pin
       u_queue.fifo_word\[8\]\[50\]_reg/SE does not have access point``,
       and a second scan enable pin.
     - ``575a64e``: the nets of the pins that the router names lose their
       wires too, and the route runs again.
   * - S13 with the swap stage
     - SIGNOFF PASS, 28 checks: setup +14.5 ps at SS, hold +10.1 ps at FF,
       IR 0.78% (5.5 mV), port skew 16.7 ps. But the project's floorplan
       rules on the routed slice read ``FAIL utilisation: 56.3% of the core,
       planned 52% (window 48 to 56%)``, because the trimmed core is 1.89 um
       lower than the outline of S12.
     - ``6429722``: the core height moves to the nearest height, up to four
       rows either way, that keeps the row at the edge. For this netlist that
       is one row up, S12's outline (core 121.284 x 99.630 um).
   * - E4 (late-change slice on S13 with the swap stage)
     - Routed without the access point stop: 174 cells added, 1 removed, 0
       moved, 326 nets routed again.
     - Rebuilt on S14 (below).

A launcher script that waits for the slice and then starts ``make signoff``
was stopped by the process id that its start had printed, which was not the
script's own, so its waiting loop went on beside a second copy: from 23:14 two ``make signoff`` ran side by
side for seven minutes. Both were stopped and everything that their
placement phase had written was removed before the build went on. The build
is now started once, in a session of its own (``setsid``).

The slice S14
-------------

S14 is the slice from ``6429722`` on: synthesis as S13, outline as S12, the
swap stage after the route. Its ``slice`` step took 3,839 s at six threads
(route 3,006 s, 10.7 GiB peak).

.. code-block:: text

   Setup round 1: 48 endpoints under 15.0 ps, 103 cells swapped
   Route ECO: 10 cells made slower for hold, 103 faster for setup, 113 changed in all
   worst slack max 17.3          (flow constraints, scan ports left out of the swaps)
   worst slack min 10.1
   PASS  utilisation: 55.3% of the core, planned 52% (window 48 to 56%)
   PASS  macros: distance from the core's north edge 0.15 um, under 1 um
   PASS  cells: SLVT 20.7% of 33581 cells, at most 35%
   FLOORPLAN PASS dispatcher_slice: 26 passed, 0 failed

The slice's published clock figure (mean register arrival behind the top's
BUFx16f) is 235.3 ps, against 237.5 ps for S12.

S14's sign-off run (``signoff/dispatcher_slice.toml``, two jobs, 2,749 s in
the placement phase beside the top's placement and the late-change slice)
passes every check:

.. code-block:: text

   figures: ... synth_cells=31429 die_area_um2=12565 core_area_um2=12084 cell_area_um2=4949.5
            power_mw=60.33 setup_slack_ns=0.024612 hold_slack_ns=0.009578
   SIGNOFF PASS dispatcher_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its report also gives IR 0.72% (5.0 mV) of the slice's 1%, port-register
skew 38.2 ps, clock skew 59.9 ps, clock pin slew 32.5 ps, mutants 93% of all
and 85% of the control ones, 0 deck errors beyond the 13,387 stock markers.

.. list-table:: The slice before and after the changes
   :header-rows: 1

   * - Run
     - Core (um)
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Routed utilisation
     - Floorplan rules
   * - S12 (earlier RTL)
     - 121.284 x 99.630
     - +22.4
     - +5.8
     - 55.3%
     - pass
   * - S13, no swaps
     - 121.284 x 97.470
     - -15.2
     - passed
     - 56.3%
     - not run
   * - S13, swaps
     - 121.284 x 97.470
     - +14.5
     - +10.1
     - 56.3%
     - utilisation fails
   * - S14
     - 121.284 x 99.630
     - +24.6
     - +9.6
     - 55.3%
     - pass

The late-change slice on S14
----------------------------

The late-change slice E5 is patched on S14 (174 cells added, 1 removed, 0
moved, 326 nets routed again). Its patch route met the access point stop in
its second iteration, after 1,278 markers were left, and the retry of
``575a64e`` took up the named net and routed again in the same session:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 3091.          first route, iteration 0
   [INFO DRT-0199]   Number of violations = 1278.          iteration 1
   [ERROR DRT-1231] Pin u_table.entry_hash\[0\]\[71\]_reg/SI does not have access point
   Patch: net _05659_ of u_table.entry_hash\[0\]\[71\]_reg/SI routed again
   [INFO DRT-0199]   Number of violations = 12151.         second route, iteration 0
   [INFO DRT-0199]   Number of violations = 1278.          iterations 5 to 64, no time spent
   Error: final.tcl, 116 0 unrouted nets and 1278 router markers

Our reading was that the stop had left the first route's wires of the
patch's nets in the database and that the second route took them as fixed,
since its iterations spent no time on the 1,278 markers. From ``eaeade4`` the
retry takes up the patch's own nets as well. The run with it (seven threads)
met the same stop at the same pin in the same iteration, and its retry then
converged to exactly the markers that the first route had left:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 12151.         retry, iteration 0
   [INFO DRT-0199]   Number of violations = 2708.          iteration 1
   [INFO DRT-0199]   Number of violations = 1288.          iteration 3
   [INFO DRT-0199]   Number of violations = 1278.          iterations 4 to 64, no time from 5 on
   Error: final.tcl, 116 0 unrouted nets and 1278 router markers

So the wires of the patch's nets were not the cause. The markers are 1,196
metal spacing, 33 end-of-line keep-out, 32 recheck, 13 shorts and 4
end-of-line spacing, spread over the whole slice, and 1,184 of them name a
clock net that carries one of the tree's non-default rules (``CTS_NDR_*``),
mostly against ``VDD`` or ``VSS`` at the clock buffers' pins on M1 and M2:

.. code-block:: text

   Metal Spacing  srcs: net:VSS net:_29700_                  (10.0620, 17.8290) - (10.0980, 17.8470) on Layer M1
   Metal Spacing  srcs: net:VDD net:clknet_0__29700_         (9.0310, 17.5590) - (9.0680, 17.5860) on Layer M2

The base's own route of the same nets from its guides ended with none. From
``2477507`` the slice's patch stage keeps the patch's guides but takes up the
wires of every signal and clock net, so that the whole slice is routed again
as in the base (``PATCH_ROUTE_ALL``). The top's patch route keeps its wires.

E5 again with it (seven threads, beside the top's route) routed clean, with no
access point stop, in 3,221 s at 12.8 GB:

.. code-block:: text

   Patch: 174 cells added, 1 removed, 0 moved, 0 resized, 326 nets to route again
   Patch: every net routed again, 34083 nets
   [INFO DRT-0199]   Number of violations = 10873.         iteration 0
   [INFO DRT-0199]   Number of violations = 1430.          iteration 1
   [INFO DRT-0199]   Number of violations = 0.             last iteration
   Final: 0 signal nets without a wire, 0 router markers
   worst slack max 17.2          (flow constraints)
   worst slack min 10.2

.. list-table:: The late-change slice's patch route
   :header-rows: 1

   * - Run
     - Route
     - Markers left
     - Result
   * - E5, ``575a64e``
     - kept wires, named net taken up after the stop
     - 1,278
     - final stage failed
   * - E5, ``eaeade4``
     - kept wires, named net and the patch's nets taken up after the stop
     - 1,278
     - final stage failed, 5,243 s in all
   * - E5, ``2477507``
     - every net again on the patch's guides
     - 0
     - 3,221 s

Before that, the late-change slice had been run by hand
(``make eco-slice THREADS=7``), while the route phase had begun. That phase's
slice checks, whose late-change targets depend on the same database, started
a second patch route in the same folder a minute later. Both were stopped and
the late-change slice alone was started again; the slice checks stay to be
run. Before that they had passed the scan shift of S14:

.. code-block:: text

   scan-shift: PASS, 4 chains of 1510 to 1511 flops (6041 in all, 1 inverting) shifted 3038 cycles as traced

The route phase's late-change top synthesis also failed, because it needs
the late-change slice.

The top T15
-----------

The top's placement phase on S14's views (commit ``6429722``, eight threads)
took 2,871 s beside the slice's sign-off run and the late-change slice. Its
synthesis gives 48,225 cells of its own (T4: 48,194). The tree stage put one
BUFx4 in the register branch, which took the top's registers from 744.9 to
777.4 ps against the slices' 769.9 ps on placement parasitics. The global
route has no overflow:

.. code-block:: text

   3_1_global_place 849 s     3_2_detail_place 408 s     4_1_cts 68 s
   4_3_repair 136 s           5_1_grt 516 s              5_1_hold 327 s      5_1_slew 367 s
   Total         12132414       2574437           21.22%             0 /  0 /  0
   5_1_slew      worst slack max -179.4 (flow constraints, scan ports timed), min -10.8

A trial of the clock balance stage of ``43c77b2`` on the tree stage's
database of an earlier attempt at this top, placed on S13's views, with
placement parasitics instead of the route's extraction, ran
through its new steps: 8 H-tree repeaters below the branches were made
slower, and the register branch's delay chain took the SLVT flavour, which
lowered the estimated skew over both levels from 74.1 to 67.8 ps. The top's
route, swap and balance stages have not run.

T15's route and its sign-off
----------------------------

The top's route step (``make final-top``, eight threads) took 9,091 s, of
which the detailed route took 7,551 s at 41.8 GB peak and ended with no
marker. The swap stage made 245 cells slower for hold and 350 faster for
setup. The clock balance then slowed 15 H-tree repeaters below the branches
and chose the L flavour for the root, the register branches and the branch
delay chain:

.. code-block:: text

   Clock balance: slice registers 615.9 to 717.8 ps, mean 673.0 ps
   Clock taps: top registers 575.4 to 670.4 ps, mean 635.7 ps
   Clock balance: root SL, branches SL, delay L: top registers 598.8 to 670.4 ps (mean 641.4), skew 119.0 ps
   Clock balance: root L, branches L, delay L: top registers 616.2 to 689.5 ps (mean 659.8), skew 101.9 ps
   Final: 0 signal nets without a wire, 0 router markers
   worst slack max -138.3        (flow constraints, on scan_out[30] in func; sign-off times scan ports in shift)
   worst slack min 4.8

The sign-off run on T15 was stopped after 23 of its check groups, once the second
swap stage below had changed the database. By then it had failed one timing
item and shown that the port-register skew, the one item under the pending
row of the clocks check, no longer failed:

.. code-block:: text

   FAIL  slack        29 of 30 items passed, 334 s
           fail setup/func/SS: -0.010959 ns (at least 0), eng_ret_valid[14] to
           u_return_xbar.gen_engine[14].port_valid_q_reg/D; 8 of 20465 endpoints miss, by 0.04205 ns in all
   FAIL  clocks       16 of 17 items passed, 1206 s
           fail pending/port_skew/func/SS/clk: nothing fails under the pending row
           dispatcher:clocks:port_skew/func/SS/clk: remove the row

The capturing register is clocked at 581.8 ps, 78 ps before the reference
register of the input budget (660.4 ps), and the data crosses 430 ps of
repeated wire from the engine port. Flat timing over both levels read the
same inputs, and the insertion check read the slices' registers late:

.. code-block:: text

   FLAT_TIMING FAIL mode=func corner=slow setup=-23.7 hold=26.2 tns=-239.5 reason="setup slack below zero"
   FLAT_TIMING PASS mode=func corner=fast setup=142.7 hold=0.8 tns=0.0
   CLOCK_INSERTION FAIL corner=slow clock=clk max=632.9 min=537.0 skew=96.0 reason="insertion over 595.0 ps"
     part slice clock pins                 mean  367.8 min  364.2 max  372.4 ps over 8
     part slice registers after their pin  mean  222.4 min  173.2 max  261.3 ps over 48424
     part top registers                    mean  576.9 min  537.0 max  604.5 ps over 9191
   CLOCK_INSERTION PASS corner=typ clock=clk max=523.9 min=432.9 skew=91.0
   CLOCK_INSERTION PASS corner=fast clock=clk max=466.1 min=376.0 skew=90.0

The misses of setup are all inputs from engines 14 and 15 and the engine
credits (20 endpoints flat). The first swap stage had left them the 15 ps of
input margin, and the balance, which runs after it, moved the top's
registers about 18 ps later on the mean while some capturing taps stayed
early. From ``ddae2b6`` a second swap stage (``5_5_eco``) runs on the
balanced database, and the final stage starts from it. On T15 it gave T15b:

.. code-block:: text

   Hold round 1: 16 endpoints under 10.0 ps, 2 cells swapped
   Setup round 1: 18 endpoints under 15.0 ps, 157 cells swapped
   Setup round 2: 0 endpoints under 15.0 ps, 0 cells swapped
   Route ECO: 2 cells made slower for hold, 157 faster for setup, 159 changed in all

The flat insertion miss is of the clock structure, not of a stage. Against
T13g (earlier RTL, insertion 591.5 ps) the slices' clock pins are reached
about 20 ps later (364.2 to 372.4 ps against 329.6 to 352.9 ps) and S14's
latest register is 22 ps later behind its pin (261.3 ps against 239.0 ps).
The latest slice's branch already has the fastest flavour, so a flavour swap
cannot take back 38 ps. It stays in the pending list with its figure.

T15b
----

T15b's flat checks read the same insertion and two of the twenty setup misses:

.. code-block:: text

   FLAT_TIMING FAIL mode=func corner=slow setup=-0.7 hold=26.2 tns=-0.9 reason="setup slack below zero"
   u_return_xbar.gen_engine[14].port_data_q[26]_reg/D (SDFHx1_ASAP7_75t_L) 1622.1 1622.8   -0.7 (VIOLATED)
   u_engine_credit.credit_q[0]_reg/D (SDFHx3_ASAP7_75t_R) 1630.0 1630.2   -0.1 (VIOLATED)
   FLAT_TIMING PASS mode=func corner=fast setup=159.3 hold=0.8 tns=0.0
   CLOCK_INSERTION FAIL corner=slow clock=clk max=632.9 min=537.0 skew=96.0 reason="insertion over 595.0 ps"

The second swap stage took only the endpoints under 15 ps in the flow's view,
with the inputs timed 15 ps tighter, and these two read -0.7 and -0.1 ps flat,
so flat timing reads them more than 30 ps later than the flow does. They stay
in the pending list.

The floorplan rules on the routed top first failed on a chain that the
scan-shift simulation had not yet judged:

.. code-block:: text

   FAIL  chains: chain 35 runs 2298 flops from scan_in[35] to scan_out[35]
   FLOORPLAN FAIL dispatcher: 31 passed, 1 failed

The chain's flops were all found, but its last flop drives ``scan_out[35]``
on the west edge through more than the eight repeaters that the chain trace
followed, while the scan port check already followed 64. From ``e41f10d`` the
chain trace follows 64 too, and the rules pass on T15b:

.. code-block:: text

   PASS  chains: chain 35 runs 2298 flops from scan_in[35] to scan_out[35]
   PASS  cells: SLVT 14.6% of 65176 cells, at most 35%
   PASS  channels: widest 11.77 um between slices, at most 12.0
   FLOORPLAN PASS dispatcher: 32 passed, 0 failed

The first sign-off run on T15b was started beside the late change's top
route. At 399 s, when the route's first iteration reached 24 GB, the kernel
ended the sign-off run for memory (it had been given the higher OOM score,
so that the route would survive). By then it had passed ``slack`` (30 of 30
items) and 13 other check groups.

The third sign-off run on T15b, at three jobs beside E6's, gave SIGNOFF PASS
in 8,350 s, most of it in the deck's 392 windows:

.. code-block:: text

   figures: ... synth_cells=48217 die_area_um2=1.917e+05 cell_area_um2=11030 power_mw=511.19
            setup_slack_ns=0.01196 hold_slack_ns=0.004808 timed_endpoints=44302
   SIGNOFF PASS dispatcher: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its report also gives IR 1.60% (11.2 mV) of the top's 2%, port-register skew
39.9 ps, clock skew 67.5 ps, clock pin slew 52.9 ps, all mutants killed, and
no deck error beyond the stock markers. The route phase's own checks of the
top (``top-checks``) ended with status 2 on the old chain trace above;
rules-final was run again after ``e41f10d`` and passes, and the scan shift of
the top passes:

.. code-block:: text

   scan-shift: PASS, 37 chains of 84 to 2298 flops (57603 in all, 9 inverting) shifted 4612 cycles as traced

.. list-table:: The top before and after the second swap stage
   :header-rows: 1

   * - Run
     - Sign-off setup at SS (ps)
     - Sign-off hold at FF (ps)
     - Flat setup at SS (ps)
     - Flat hold at FF (ps)
     - Flat insertion at SS (ps)
   * - T15
     - -11.0 (8 endpoints)
     - passed
     - -23.7 (20 endpoints)
     - +0.8
     - 632.9
   * - T15b
     - +12.0
     - +4.8
     - -0.7 (2 endpoints)
     - +0.8
     - 632.9

The late-change top E6
----------------------

E6 is the late change patched onto T15b with E5's views (``make eco-top``,
seven threads). The patch stage added 26 cells and moved none, routed 42
nets again with the base's wires kept, and ended with no marker after four
iterations (822, 275, 259, 0 markers) in 6,109 s at 32.4 GB peak:

.. code-block:: text

   Patch: 26 cells added, 0 removed, 0 moved, 0 resized, 42 nets to route again
   Final: 0 signal nets without a wire, 0 router markers
   worst slack max -137.3        (flow constraints, scan_out in func)
   worst slack min 5.3

Its first sign-off run read the pending list before the earlier RTL's row
for its electrical check was removed, and that check now passes, so the run
failed on the row alone (``fail pending/*: nothing fails under the pending
row dispatcher_eco:electrical: remove the row``). The row was removed and
the run started again. Its frozen check passed in both runs (9 of 9 items,
with the placement of every base cell and the supply layers V7 to M9).

The run at ten jobs, once T15b's had ended, failed on one routing item alone:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 2672 s
           fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: clknet_0_clock_registers_spine0110_1
           and clock_trunk_2_net at 230.575 168.696 um
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   figures: ... synth_cells=48321 cell_area_um2=11033 power_mw=511.51 setup_slack_ns=0.01306 hold_slack_ns=0.005274
   SIGNOFF FAIL dispatcher_eco (not signed off): 29 passed; failed: routing; not applicable: antenna, rebuilt, faults, record

The two nets are the top's clock trunk and a register spine net. The patch
did not change them, so the router must have laid them again around the new
cells, and its own count was 0. The own checks of the revision passed but for
the insertion: flat setup +0.7 ps at SS and hold +0.8 ps at FF, flat insertion
633.1 ps at SS (TT 524.1 ps, FF 466.3 ps), and the scan shift of the
late-change top (37 chains, 57,611 flops). E6R below mends the violation.

E6R: the wire moved off the trunk
---------------------------------

The trunk's wire there is three M4 tracks wide (72 nm), and the register
branch's root net ``clknet_0_clock_registers_spine0110_1`` had its M3-M4-M5
via stack at y = 168.732 um, whose M4 shape ended 48 nm above the trunk. The
LEF's spacing table asks 72 nm beside a wire wider than 24 nm, and the
trunk's non-default rule asks 48 nm (two tracks). The router's own check on
E6's database, over an 11 um window round the spot, found no marker there,
even with the rule's M4 spacing set to 72 nm for the check; it found two on
another net's M3 pin shape that sign-off does not report. On T15b the same
stack stood one track north, at y = 168.780 um (96 nm from the trunk), with
its M3 wire reaching a pin access point 36 nm lower than E6's.

A new route of the net would take the track again, since the router saw no
fault there. Commits ``2ac47fb`` and ``6db537b`` add the stage ``5_5_repair``
(``flow/scripts/route_repair.tcl``): it writes the database's DEF, moves the
named points of a net's wire as text, and reads that net's wiring back alone,
so that every other wire, and the net's vias, tapers and rule, stay as the
router left them. ``eco/repair_top.tcl`` of ``2ac47fb`` moves the seven points
of the stack (x 230.553 and 230.556 um) from y 168.732 to 168.780 um: the M5
wire above grows by 48 nm and the M3 wire below shrinks by as much. The final
stage and the GDS then ran as for E6 (138 s for the three steps):

.. code-block:: text

   Repair: net clknet_0_clock_registers_spine0110_1, 7 points moved from y 168732 to y 168780
   Final: 0 signal nets without a wire, 0 router markers

The sign-off run at ten jobs, alone on the machine, took 3,614 s:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 237 s
   PASS  slack        30 of 30 items passed, 409 s
   PASS  ir           2 of 2 items passed, 1366 s
   PASS  routing      6 of 6 items passed, 2902 s
   PASS  drc          3 of 3 items passed, 3614 s
   figures: ... power_mw=511.51 period_ns=1.111 setup_slack_ns=0.01306 hold_slack_ns=0.005274 timed_endpoints=44318 ...
   SIGNOFF PASS dispatcher_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Its report gives an IR drop of 1.60% (11.2 mV), no deck error beyond the
stock markers, 26 cells added and none moved. The pending row for the routing
check was removed before the run.

The revision's own checks on E6R (``make eco-flat``, and the scan shift of the
late-change top run by its commands, since the make target would have rebuilt
the base top that the current flow changes) read as on E6:

.. code-block:: text

   FLAT_TIMING PASS mode=func corner=slow setup=0.7 hold=26.5 tns=0.0
   FLAT_TIMING PASS mode=func corner=fast setup=158.8 hold=0.8 tns=0.0
   CLOCK_INSERTION FAIL corner=slow clock=clk max=633.1 min=537.1 skew=96.0 reason="insertion over 595.0 ps"
   CLOCK_INSERTION PASS corner=typ clock=clk max=524.1 min=433.1 skew=91.1
   CLOCK_INSERTION PASS corner=fast clock=clk max=466.3 min=376.2 skew=90.0
   scan-shift: PASS, 37 chains of 84 to 2298 flops (57611 in all, 17 inverting) shifted 4612 cycles as traced


Trials for the flat insertion and flat setup
--------------------------------------------

The flat path to T15b's latest register, ``u_slice2/u_reorder.entry_gen[214]_reg``,
at SS (late arrivals, flat timing of T15b with S14):

.. code-block:: text

     1   12.6   98.2   44.8   44.8 ^ clk (in)
     1   22.2   19.1   30.1   74.9 ^ clock_trunk_pin/Y (BUFx16f_ASAP7_75t_SL)
     1   16.0   20.9   70.4  145.2 ^ clock_trunk_1/Y (BUFx16f_ASAP7_75t_SL)
     1   22.9   16.0   48.0  193.2 ^ clock_trunk_2/Y (BUFx16f_ASAP7_75t_SL)
     3   43.4   34.5   88.3  281.5 ^ clock_trunk_3/Y (BUFx16f_ASAP7_75t_SL)
     2   20.7   29.3   84.4  366.0 ^ clock_slices_west_1/Y (BUFx16f_ASAP7_75t_SL)
     2   21.5   25.2   41.8  407.8 ^ clock_slices_column1_1/Y (BUFx16f_ASAP7_75t_SL)
     2    9.1   14.4   33.7  441.5 ^ clock_slices_u_slice2/Y (BUFx16f_ASAP7_75t_SL)

and the routed length of those nets by layer in T15b, from sign-off's wiring:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Nets
     - Routed (um)
   * - ``clock_trunk_pin`` (the pin's vertical leg)
     - M5 145.5
   * - ``clock_trunk_1`` to ``clock_trunk_3``
     - M4 124.2, 138.9, 252.8; M5 21.9, 8.7, 2.7
   * - ``clock_slices_west_1``, ``clock_slices_east_1``
     - M4 128.1, 128.8
   * - ``clock_slices_column0_1`` to ``column3_1``
     - M5 116.9 to 117.0

The trunk rule widens M4, M6 and M7 threefold and leaves M5 at the default,
so the pin's leg and the column legs run on narrow M5 (19.3 ohm/um in the
platform's figures) and the horizontal legs on M4 (20.3 ohm/um, a third of it
at three tracks), where M6 and M7 have 11.9 and 12.5 ohm/um.

On S14 alone at SS (its own SDC and extraction), the latest of its 6,269 clock
sinks are reorder gens: the 30 latest are all ``u_reorder.entry_gen`` registers,
up to 358.8 ps, and 49 sinks lie above 350 ps, against 290 to 340 ps for the
bulk. At the tree stage (placement parasitics) the reorder gens were already
the latest, at most 271.2 ps against 263.6 ps for the other flops.

Trials on T15's databases, each at global route on the tree stage's
``4_cts.odb`` (slow corner, global-route parasitics for the routed nets):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Trial
     - Result
   * - Clock layers M6 to M7 for every clock net
     - the router disabled the rule of register-tree nets against congestion
       (GRT-0273) and was still in its extra passes after about ten
       minutes; stopped
   * - Trunk nets made dirty in an incremental route on ``5_1_grt.odb``,
       clock layers M6 to M7
     - the nets kept their M4 and M5 guides; slice pins unchanged (383.4 to
       384.2 ps late)
   * - Trunk and slice branch routed alone, clock layers M4 to M7
     - slice pins 378.7 to 380.6 ps late, 334.8 to 336.4 ps early
   * - The same nets alone, clock layers M6 to M7
     - slice pins 314.3 to 315.2 ps late, 278.2 to 279.0 ps early; 117 um of
       each column leg on M7, the horizontal legs on M6
   * - Full route with strips one micron wide without M4 capacity along the
       horizontal legs and without M5 along the vertical ones
     - the legs stayed on M4 and M5; slice pins 383.4 to 392.1 ps late
   * - A route of the nets alone, then a full route in the same session
     - the second route also routed only those nets (1,515 um in all): the
       router keeps the list for the session

From ``cc4c0c3`` the top's global-route and hold stages end by routing the
trunk and the slice branch down to the column repeaters alone on M6 and M7
(``route_upper_clock_nets`` in ``flow/scripts/route_layers.tcl``), and their
guides replace those of the full route. The register branch's own H-tree
keeps its M4 and M5 guides.

For the flat setup miss, the second swap stage ran on T15's balanced database
with the inputs timed 30 ps tighter instead of 15 ps (T15c, a trial in a
folder of its own, final stage but no GDS):

.. code-block:: text

   Hold round 1: 16 endpoints under 10.0 ps, 2 cells swapped
   Setup round 1: 33 endpoints under 15.0 ps, 277 cells swapped
   Setup round 2: 0 endpoints under 15.0 ps, 0 cells swapped
   FLAT_TIMING PASS mode=func corner=slow setup=0.2 hold=26.2 tns=0.0
   FLAT_TIMING PASS mode=shift corner=slow setup=4319.9 hold=26.2 tns=0.0
   FLAT_TIMING PASS mode=func corner=fast setup=163.2 hold=0.8 tns=0.0
   FLAT_TIMING PASS mode=shift corner=fast setup=4511.9 hold=0.8 tns=0.0

Its worst flat setup path ends on a slice's clock gate enable,
``u_slice3/_55084_/ENA``, at +0.2 ps. From ``cc4c0c3`` the second swap stage
takes the 30 ps margin. T15c had no sign-off run.

T16: the trunk and the slice branch on M6 and M7
------------------------------------------------

T16 is the top of ``cc4c0c3`` on S14's views, built in the C2 clone from the
tree stage on (``make final-top``, eight threads): the trunk's rule at three
tracks of spacing, the trunk and the slice branch routed alone on M6 and M7 at
the end of the global-route and hold stages, and the second swap stage's
inputs timed 30 ps tighter.

Its first try ended with status 0 but with a wrong layout: in one make run a
target's exported variables reach the targets that it makes on the way, so the
first swap stage ran with the second's start and stage names, read T15's
balanced database with T16's extraction and wrote ``5_5_eco.odb``, and make
then took the stale ``5_3_eco.odb`` and ``5_4_balance.odb`` for current.
``cd928ba`` makes the stage variables of both levels and of the late change
private, and the first swap stage names its own. The stages from the first
swap on then ran again on T16's route (1,890 s).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - T16
   * - tree, chains, repair
     - 62 s, 13 s, 126 s; the trunk to (276, 173) um as before
   * - global route
     - 433 s, no overflow in either full route; the ten trunk and slice-branch
       nets routed again alone, 92 to 96% of their guides on M6 and M7
   * - hold, slew
     - 281 s, 342 s
   * - detailed route
     - 7,469 s, 41.9 GB peak; 23,848 markers after the first pass (T15
       25,035), 0 at the end
   * - first swap stage
     - 45 cells slower for hold, 198 faster for setup (T15: 245 and 350)
   * - clock balance
     - slice pins 349.2 to 355.1 ps late at SS (T15 421.8 to 442.2 ps);
       slice registers 535.2 to 630.7 ps (T15 615.9 to 717.8 ps); the
       register branch's root and branches SL, which gives the least skew
       (95.5 ps in this stage's view), top registers 553.6 to 613.8 ps; 1,606
       ingress hold buffers to SLVT on 559 inputs
   * - second swap stage
     - 114 cells faster for setup, none slower
   * - final
     - 0 signal nets without a wire, 0 router markers

Routed, the trunk and the slice branch lie on M6 and M7 (lengths in um from
T16's final DEF):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Nets
     - Routed (um)
   * - ``clock_trunk_pin`` (the pin's vertical leg)
     - M7 144.1
   * - ``clock_trunk_1`` to ``clock_trunk_3``
     - M6 123.9, 146.5, 269.7; M7 22.5 on ``clock_trunk_1``
   * - ``clock_slices_west_1``, ``clock_slices_east_1``
     - M6 134.0, 135.0
   * - ``clock_slices_column0_1`` to ``column3_1``
     - M7 116.9 to 117.5

The trunk and the slice branch now reach the slice pins about 85 ps earlier
at SS than in T15 in the balance's view, and 77 ps earlier in flat timing
(mean 290.4 against 367.8 ps). The register branch keeps its M4 and M5 guides, so the
top's registers cannot come as early as the slices' even with the fastest
flavours (mean 592.4 against 589.5 ps), and the skew is the slices' own
spread behind their pins.

The project's own checks of T16 with S14:

.. code-block:: text

   CLOCK_INSERTION PASS corner=slow clock=clk max=551.8 min=462.7 skew=89.1
     part slice clock pins                 mean  290.4 min  289.8 max  291.4 ps over 8
     part slice registers after their pin  mean  222.0 min  172.9 max  260.7 ps over 48424
     part top registers                    mean  514.0 min  478.8 max  534.0 ps over 9191
   CLOCK_INSERTION PASS corner=typ clock=clk max=443.0 min=376.6 skew=66.4
   CLOCK_INSERTION PASS corner=fast clock=clk max=384.4 min=326.3 skew=58.0
   FLAT_TIMING PASS mode=func corner=slow setup=23.7 hold=17.9 tns=0.0
   FLAT_TIMING PASS mode=shift corner=slow setup=4328.9 hold=17.9 tns=0.0
   FLAT_TIMING PASS mode=func corner=fast setup=189.2 hold=3.3 tns=0.0
   FLAT_TIMING PASS mode=shift corner=fast setup=4547.0 hold=3.3 tns=0.0
   FLOORPLAN PASS dispatcher_slice: 26 passed, 0 failed
   FLOORPLAN PASS dispatcher: 32 passed, 0 failed
   PASS  cells: SLVT 15.5% of 65124 cells, at most 35%
   PASS  channels: widest 11.77 um between slices, at most 12.0

T16's sign-off run (``signoff/dispatcher.toml``, eight jobs, beside the flat
checks and the scan shift) passed:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 288 s
   PASS  ir           2 of 2 items passed, 1367 s
   PASS  mutants      2 of 2 items passed, 2244 s
   PASS  routing      6 of 6 items passed, 2298 s
   PASS  drc          3 of 3 items passed, 3436 s
           note: the deck ran on 392 of the die's 1960 windows; --seed draws others
   figures: ... power_mw=511.21 period_ns=1.111 setup_slack_ns=0.020672 hold_slack_ns=0.008035 timed_endpoints=44302 ...
   SIGNOFF PASS dispatcher: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its report gives an IR drop of 1.60% (11.2 mV), port skew 35.2 ps, clock skew
55.2 ps and a clock slew of 59.7 ps against the 60 ps limit, the thinnest
margin of the run. The scan shift of the top passed:

.. code-block:: text

   scan-shift: PASS, 37 chains of 84 to 2298 flops (57603 in all, 9 inverting) shifted 4612 cycles as traced

E7: the late change on T16
--------------------------

E7 is the late change patched onto T16 with E5's views (``make eco-top``,
seven threads), with no wire move listed for the repair stage. The patch
route kept the base's wires and ended with no marker after four iterations
in 6,170 s at 38.0 GB peak:

.. code-block:: text

   Patch: 26 cells added, 0 removed, 0 moved, 0 resized, 42 nets to route again
   [INFO DRT-0199]   Number of violations = 736.           iterations 0 to 3: 736, 260, 259, 0
   Repair: 0 wire edits from eco/repair_top.tcl
   Final: 0 signal nets without a wire, 0 router markers

Its flat checks (``make eco-flat``) pass, with the insertion of T16 (so the
flat insertion miss of E6R came from T15b's clock, not from the change):

.. code-block:: text

   FLAT_TIMING PASS mode=func corner=slow setup=22.7 hold=17.9 tns=0.0
   FLAT_TIMING PASS mode=func corner=fast setup=190.4 hold=3.3 tns=0.0
   CLOCK_INSERTION PASS corner=slow clock=clk max=552.0 min=462.8 skew=89.2
   CLOCK_INSERTION PASS corner=typ clock=clk max=443.2 min=376.7 skew=66.5
   CLOCK_INSERTION PASS corner=fast clock=clk max=384.6 min=326.5 skew=58.1

The sign-off run (ten jobs) failed the electrical check on one slice input:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 438 s
           fail slew/func/SS: 1 pins over; worst u_slice3/status_spare_clear 0.341 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst u_slice3/status_spare_clear 0.341 ns (at most 0.32)

The base slice leaves ``status_spare_clear`` unread, so T16 was built on a
view in which that pin has no load (0 fF), and the top's repair sized its
drivers for the wire alone. In E5's view the pin is a 13.3 fF input. Slice 3's
pin is 92 um from its INVx2 driver, at the end of the longest of the eight
runs. Every other check up to then passed (frozen 9 of 9, slack 30 of 30,
clocks, IR, LVS, mutants). The run was stopped before its routing and deck
checks ended, once the patch of E7b had started, because the two together
left less than 6 GB of memory free. The scan shift of E7 was stopped too.

E7b: a buffer at each clear pin
-------------------------------

``eco/patch_top.tcl`` now puts a BUFx4f at each slice's
``status_spare_clear`` pin, as it does for the spare bit, so that the pin's
load hangs on a short wire and the base's driver sees only the buffer's input.
Timed on E7's extraction with the pin's load taken off (0.6 fF in place of
13.3 fF), slice 3's wire alone gives 220 ps, and the other seven 25 to 145 ps.
E7b (``baac785``, seven threads) added 34 cells and routed 58 nets again,
with no marker after four iterations (893, 263, 257, 0) in 5,255 s at 38.2 GB
peak. Each buffer was legalised within 4 um of its pin.

.. code-block:: text

   Patch: 34 cells added, 0 removed, 0 moved, 0 resized, 58 nets to route again
   Repair: 0 wire edits from eco/repair_top.tcl
   Final: 0 signal nets without a wire, 0 router markers

Its sign-off run (ten jobs, beside the flat checks and the scan shift) passed
in 2,884 s:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 243 s
   PASS  electrical   13 of 13 items passed, 364 s
   PASS  slack        30 of 30 items passed, 375 s
   PASS  ir           2 of 2 items passed, 1218 s
   PASS  routing      6 of 6 items passed, 2227 s
   PASS  drc          3 of 3 items passed, 2870 s
   figures: ... power_mw=511.52 period_ns=1.111 setup_slack_ns=0.021254 hold_slack_ns=0.008173 timed_endpoints=44318 ...
   SIGNOFF PASS dispatcher_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Its report gives an IR drop of 1.60% (11.2 mV), port skew 35.1 ps, clock
skew 55.0 ps, clock slew 59.7 ps against 60 ps, 34 cells added and none
moved, and mutants 96.7% of all and 90% of the control ones (the two control
survivors are those of the base's record *Bench mutants*). The revision's own
checks:

.. code-block:: text

   FLAT_TIMING PASS mode=func corner=slow setup=23.8 hold=17.9 tns=0.0
   FLAT_TIMING PASS mode=shift corner=slow setup=4329.7 hold=17.9 tns=0.0
   FLAT_TIMING PASS mode=func corner=fast setup=190.3 hold=3.3 tns=0.0
   FLAT_TIMING PASS mode=shift corner=fast setup=4547.9 hold=3.3 tns=0.0
   CLOCK_INSERTION PASS corner=slow clock=clk max=552.0 min=462.8 skew=89.2
   CLOCK_INSERTION PASS corner=typ clock=clk max=443.2 min=376.7 skew=66.5
   CLOCK_INSERTION PASS corner=fast clock=clk max=384.6 min=326.5 skew=58.1
   scan-shift: PASS, 37 chains of 84 to 2298 flops (57611 in all, 17 inverting) shifted 4612 cycles as traced

The checks of the late-change slice E5, run again in this session
(``eco-bench``, ``eco-reset-x``, ``eco-scan-shift-slice``, ``sketch-loop``,
``eco-count``, ``eco-grid`` and their failing copies), all pass:

.. code-block:: text

   reset-x: PASS, 601 clk and 66 pclk cycles without X or Z, ID read 4c424401, descriptor returned by engine 0
   scan-shift: PASS, 4 chains of 1510 to 1511 flops (6042 in all, 2 inverting) shifted 3038 cycles as traced
   SKETCH_LOOP PASS slack=271.9 allowance=100
   SKETCH_LOOP PASS slack=116.9 allowance=0
   ECO_COUNT PASS added_or_moved=174 limit=300
   ECO_COUNT FAIL added_or_moved=174 limit=10          (failing copy, expected)
   SUPPLY_GRID PASS nets=2 (VDD VSS) shapes=32432
   SUPPLY_GRID FAIL differences=1 first: VDD: wire M5 STRIPE ... missing from the ECO database   (failing copy, expected)

The saturation run passes on the patched RTL and fails on the base RTL with
the bench patch alone, as it must.

.. list-table:: The late-change top on T15b and on T16
   :header-rows: 1

   * - Run
     - Cells added
     - Sign-off
     - Flat setup, hold (ps)
     - Flat insertion at SS (ps)
   * - E6R (T15b)
     - 26
     - PASS after one wire moved
     - +0.7, +0.8
     - 633.1, missed
   * - E7 (T16)
     - 26
     - electrical fails (slew 341 ps)
     - +22.7, +3.3
     - 552.0
   * - E7b (T16)
     - 34
     - PASS
     - +23.8, +3.3
     - 552.0
