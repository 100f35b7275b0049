Sign-off runs
=============

Slice, run S10
--------------

``signoff run signoff/dispatcher_slice.toml --record`` on the routed slice of
run S10 (repairs ahead of the detailed route, fill over the adder patches)
gave SIGNOFF FAIL: 24 checks passed, slack and clocks failed and electrical
stayed open. Two of the failures were pending rows of S8 that had nothing
under them any more, because the hold miss and the port skew are mended. The
third is new and was not listed: a setup miss on a static input. The pending
list now holds exactly the two misses below, and the next whole run is
expected to be OPEN. ``runs/signoff.csv`` is this run's.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Check
     - Result
     - Figures
   * - slack
     - miss
     - setup -26.7 ps at SS in ``func``, ``slice_id[1]`` to the enable of
       clock gate ``_55635_`` (11 endpoints), behind three hold buffers of
       70 ps from the global route's 15 ps margin; hold +5.6 ps at FF (S8:
       -0.2 ps)
   * - clocks
     - pass, but for the stale row
     - port-register skew 36.2 ps against 55.6 ps (S8: 84.3 ps), clock skew
       68.4 ps, insertion 353 ps at SS
   * - electrical
     - miss
     - slew up to 325.5 ps at SS (14 pins) and 344.2 ps at FF (28 pins)
       against 320 ps, on the scan enable of the dispatch queue's words (S8:
       416 ps at 61 pins)
   * - lvs
     - pass
     - every n-well reaches a tap (S8: 30 did not)
   * - drc, routing
     - pass
     - no error beyond the deck's 13,076 stock markers, no router marker,
       216,654 um of wire
   * - power, ir
     - pass
     - 59.1 mW from the workload run, static drop 0.70% (4.9 mV)
   * - every other check
     - pass
     - bench, coverage (100% of lines and branches), mutants (93%), gatesim,
       equiv, rtl, crossings, placement, macros, grid, corners, parasitics,
       sdc, constrained, exceptions

The setup miss needs the hold repair to leave the static ``slice_id`` inputs
alone, or those inputs a budget that reflects their tie-off. The slew miss
needs the scan enable's last buffers sized on routed wires.

Slice, run S8
-------------

``signoff run signoff/dispatcher_slice.toml`` on the routed slice of run S8
(both modes, SS, TT and FF, parasitics extracted by the command). The first
pass gave SIGNOFF FAIL, because most of the rows that ``signoff/pending`` held
from the placed slice no longer had anything under them. With those rows
removed, the late change's spares listed under ``[[allow]]`` and the
remaining misses listed, the second pass on the same layout, made with
``--record``, gave SIGNOFF OPEN (23 checks passed, lvs, slack, clocks and
electrical open). Its figures are in ``runs/signoff.csv``, which that run
wrote.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Check
     - Result
     - Figures
   * - bench, coverage, mutants
     - pass
     - 15 of 15 items, 100% of lines and branches, 93% of all mutants and 80%
       of the control ones caught
   * - gatesim, equiv, rtl
     - pass
     - the synthesized and final netlists run every bench run, equivalence with
       ``scan_en`` at 0 (scan outputs not compared)
   * - slack
     - miss
     - setup +7.6 ps at SS in ``func``; hold -0.2 ps at FF on one shift path
   * - clocks
     - miss
     - port-register skew 84.3 ps at SS and 61.5 ps at TT against 55.6 ps, on
       the 16 epoch-valid flags of one clock-gate copy
   * - electrical
     - miss
     - slew up to 416 ps against 320 ps at up to 61 pins of the scan enable tree
   * - structure
     - pass
     - the spare status output and its clear input of the late change are
       listed under ``[[allow]]``
   * - lvs
     - miss
     - 30 n-well pieces reach no tap, in short rows beside the macro channels
   * - drc, routing, antenna
     - pass
     - no DRC error beyond the 13,045 stock markers of the kit's deck, no
       router marker, 216,071 um of wire; the kit has no antenna rules
   * - placement, macros, grid
     - pass
     -
   * - power, ir
     - pass
     - 59.1 mW from the workload run (36.5 internal, 3.7 switching, 0.8
       leakage), static drop 0.70% (4.9 mV) against the slice's 1%
   * - crossings, constrained, exceptions, sdc, corners, parasitics
     - pass
     -

The three timing misses have one cause each, and none needs a change to the
floorplan or the RTL. The hold miss and the slew miss both come from repair
that was sized with estimated wires. An ECO on the routed database would
mend both, and the first attempt at one is described in *Slice routing*. The
port skew comes from one gate copy of 16 flops that the tree builder left
without delay buffers. The well taps need the tap cells placed in the short
row pieces beside the macros, which is a floorplan-stage change.

Run S12: the slice signed off
-----------------------------

``signoff run signoff/dispatcher_slice.toml --record`` on the routed slice of
run S12, at commit ``0ac53b8`` (the layout is that of ``a1c3e1d``; the
commits between change records and top scripts only), gave SIGNOFF PASS:
27 checks passed, and frozen, antenna, rebuilt, levels, goals, faults and
record had nothing to judge. Its figures are in ``runs/signoff.csv``. The
same run on S11 had failed only on the two pending rows left from S10 and on
S10's recorded figures.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Check
     - Result
     - Figures
   * - bench, coverage, mutants
     - pass
     - 15 of 15 items, 100% of lines and branches, 93% of all mutants and 80%
       of the control ones caught
   * - slack
     - pass
     - setup +22.4 ps at SS in ``func``, +524.5 ps in ``shift``; hold +5.8 ps
       at FF
   * - clocks
     - pass
     - insertion 300 ps at SS, 221 ps at TT, 178 ps at FF; skew 45.6 ps;
       port-register skew 31.1 ps; clock-pin slew 37.1 ps
   * - electrical
     - pass
     - no slew or capacitance over the limits, the scan enable included
   * - lvs, drc, routing
     - pass
     - no DRC error beyond the 13,154 stock markers of the kit's deck, no
       router marker, 216,761 um of wire
   * - power, ir
     - pass
     - 59.8 mW from the workload run, static drop 0.73% (5.1 mV) against
       the slice's 1%
   * - crossings, constrained, exceptions, sdc
     - pass
     - ``slice_id`` is timed by its ``set_max_delay`` alone and listed as a
       static crossing, which the command takes on its reason

Run T9: the first whole run of the top
--------------------------------------

``signoff run signoff/dispatcher.toml`` on the routed top of run T9 (commit
``50916eb``, S12's slice views and GDS) ran every check in both modes in
about 40 minutes and gave SIGNOFF FAIL. Nine checks passed, and levels and
goals passed apart from their stale pending rows, as did most of the failed
ones (gatesim, equiv, rtl, crossings, placement, macros, grid, antenna, power,
lvs, corners, parasitics, clocks), whose only failing item was a pending row
left from before the top was routed. Those rows are gone from
``signoff/pending``. The real misses:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Check
     - Figures
   * - slack
     - setup -56.5 ps at SS in ``func`` (84 endpoints, ``u_return_xbar.pop_pending_q``),
       output setup -27.4 ps (``eng_disp_data[845]``), hold -20.4 ps at FF
       (87 endpoints from ``eng_ret_data`` into the return port registers)
       and -8.1 ps at TT; ``shift`` has the same hold misses
   * - electrical
     - 42 data pins over the 320 ps slew limit at SS, worst 369.9 ps on the
       return port registers of engine 11
   * - ir
     - 8.61% on VDD and 7.69% on VSS against 2%, worst under ``u_slice0``,
       with the 52 bumps a supply of the 43.2 um array
   * - routing, drc
     - 12 router markers (Rect Only, M5) and 14 deck errors (M5 bends, even
       multiple widths on M4, M5 and M7), all on the double-width trunk
   * - structure
     - ``apb_paddr[1:0]`` and ``apb_penable`` are read by nothing and not listed
   * - record
     - no row for the top in ``runs/signoff.csv``

Power from the workload was 506.4 mW (each slice counted at its own
59.8 mW). The hold misses at FF did not show in the flow, which repairs with
both corners loaded. Timed with the fast corner alone on the global route,
the same endpoints missed by 9 ps, so the next route repairs hold in a session
with one corner. The project's own checks on T9 with S12:

.. code-block:: text

   CLOCK_INSERTION FAIL corner=slow clock=clk max=587.7 min=474.7 skew=113.0
   CLOCK_INSERTION PASS corner=typ  clock=clk max=479.5 min=393.8 skew=85.7
   CLOCK_INSERTION PASS corner=fast clock=clk max=421.8 min=351.5 skew=70.3
   FLAT_TIMING FAIL mode=func  corner=slow setup=-166.5 hold=-0.5  tns=-5570.9
   FLAT_TIMING FAIL mode=shift corner=slow setup=3822.2 hold=-0.5
   FLAT_TIMING FAIL mode=func  corner=fast setup=48.5   hold=-19.7
   FLAT_TIMING FAIL mode=shift corner=fast setup=4022.4 hold=-19.7
   FLOORPLAN PASS dispatcher: 32 passed (SLVT 13.0% of 58,668 cells)

The rules check first failed on the routed top because it followed scan
ports through at most eight buffers, and the route had driven slice 7's scan
output to the west edge through more. It now follows 64.

The scan shift simulation of the top (``make scan-shift-top``, Icarus on T9's
and S12's routed netlists) took 40 minutes on one core and passed:

.. code-block:: text

   scan-shift: PASS, 37 chains of 84 to 2297 flops (57592 in all, 4 inverting) shifted 4610 cycles as traced

Run T10: the top on the new grid
--------------------------------

T10's routed top (commit ``3ff04b3``, no router marker) went through the
whole sign-off run, ``signoff run signoff/dispatcher.toml --record``, with
S12's slice. What changed against T9:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Check
     - T9
     - T10
   * - ir
     - 8.61% VDD, 7.69% VSS
     - 1.40% VDD, 1.65% VSS (468 feed points a supply), passes
   * - structure
     - three unread APB inputs not listed
     - passes, with the inputs listed and their reason
   * - slack, setup at SS
     - -56.5 ps, 84 endpoints, return crossbar
     - -61.0 ps, 41 endpoints, TNS -0.403 ns, ``pb_in_desc[97]`` into slice 1
   * - slack, output setup at SS
     - -27.4 ps, 3 endpoints
     - -32.3 ps, 2 endpoints (``eng_disp_data[845]``)
   * - slack, hold at FF
     - -20.4 ps, 87 endpoints, return inputs
     - -19.9 ps, 19 endpoints, between registers (``target_q`` to
       ``product_high_q`` scan input, ``engine_grant_q``); no input misses
   * - slack, hold at TT
     - -8.1 ps, 17 endpoints
     - -6.2 ps, 2 endpoints
   * - electrical
     - 42 pins over 320 ps at SS, worst 369.9 ps
     - 2 pins, worst 338.4 ps at ``wire47590/A``
   * - clocks
     - passes
     - clock pin slew 63.7 ps at TT (limit 60) on 4 of 9,272 pins,
       ``u_return_xbar.gen_engine[4].return_q[11]_reg/CLK``

Power from the workload was 507 mW. The hold stage cleared every input
miss. The remaining hold misses sit between registers that the stage saw at
the fast and typical corners with the placement estimate, and that the final
stage's own report also shows (-19.9 ps), so they came with the detailed
route. A post-route hold repair on the routed database is the next step.
The setup miss moved from the return crossbar to the inputs of slice 1, whose
packet-buffer pins are fed from the south edge past slice 0. The run's routing check passes (T9: 12 markers), and the deck no longer finds
T9's trunk errors. It finds a new kind instead, on the grid:

.. code-block:: text

   drc  rule/M7.W.2: 202 of 'Max. horizontal width of M7 : 640nm' at (218.91, 172.18) ...
        note: the deck ran on 392 of the die's 1960 windows

The 1.0 um M7 straps of *Top power grid* are wider than the deck allows, which
the grid generator did not check. They must come down to 0.64 um or less, and
the IR drop be measured again (trial I, with 0.8 um, dropped 1.81% against
trial J's 1.70%). The run wrote the top's figures to ``runs/signoff.csv``.
Verdict: SIGNOFF FAIL, with routing, ir and record failing only on their
stale pending rows.

Run T11: legal M7 straps, slice input limits and flavour swaps
--------------------------------------------------------------

T11's routed top went through the whole sign-off run twice. The first run
(scripts at ``9b92484``) gave SIGNOFF FAIL with routing and LVS failing and
the deck finding about 52,000 new errors on M2, V1 and M3. *Top global route*
traces them to the swap stage, which saved its database after extraction and
so lost the router's patches. The stage was fixed (``6e48e4f``), the swap and
final stages were run again on the same routed database, and the second run,
``signoff run signoff/dispatcher.toml --record`` at four jobs, gave:

.. code-block:: text

   SIGNOFF FAIL dispatcher (not signed off): 25 passed; failed: drc; open: slack, clocks, electrical
   FAIL  drc   3 of 4 items passed
         fail pending/*: nothing fails under the pending row dispatcher:drc: remove the row
         note: the deck ran on 392 of the die's 1960 windows

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Check
     - T10
     - T11, second run
   * - drc
     - 202 errors of M7.W.2 on the 1.0 um straps
     - no judged error (the only failure is the stale pending row)
   * - routing, lvs
     - pass
     - pass (the first run: 48,266 M2 min-area markers, five M2 wire ends)
   * - ir
     - 1.40% VDD, 1.65% VSS
     - 1.59% VDD, 1.53% VSS at 507.0 mW
   * - slack, setup at SS
     - -61.0 ps, 41 endpoints
     - -12.1 ps, 4 of 20,477 endpoints, -16.5 ps in all, ``eng_ret_data[431]``
       to a return port register
   * - slack, output setup at SS
     - -32.3 ps
     - +47.1 ps
   * - slack, hold
     - -19.9 ps at FF, -6.2 ps at TT
     - +6.7 ps at FF, +14.6 ps at TT, +14.2 ps at SS
   * - electrical
     - 2 pins, worst 338.4 ps
     - 29 pins over 320 ps at SS, 4 at TT and FF, worst
       ``u_slice6/scan_in[3]`` at 420.3 ps
   * - clocks
     - clock pin slew 63.7 ps at TT on 4 pins
     - 67.0 ps at TT on 10 of 9,272 pins, worst
       ``gen_column[3].status_clear_q[9]_reg/CLK``

The setup miss is the return input that the first run had at -3.4 ps. The
first run extracted a database without the patches. Their M2 adds
capacitance, which is the likely cause of the 8.7 ps, but the two
extractions were not compared net by net. The
path runs through a chain of hold buffers, one of which (a BUFx2) drives a
36.5 fF wire with a 300 ps ramp, and the swap stage left it because a faster
flavour there would break hold. The slew misses are the same kind: hold
buffers at the south ports that drive a slice pin 104 um away, and a 240 um
M2 wire into slice 6's scan inputs. The hold stage, which runs without the
slow corner, cannot see them, and *Top global route* describes the stage that
now repairs them.

The project's own checks on T11 with S12, after the second run:

.. code-block:: text

   CLOCK_INSERTION FAIL corner=slow clock=clk max=602.2 min=508.4 skew=93.7
   CLOCK_INSERTION PASS corner=typ  clock=clk max=501.4 min=423.0 skew=78.4
   CLOCK_INSERTION PASS corner=fast clock=clk max=448.6 min=379.0 skew=69.6
   FLAT_TIMING FAIL mode=func  corner=slow setup=-29.2 hold=14.2 tns=-303.7
   FLAT_TIMING PASS mode=shift corner=slow setup=4360.8 hold=14.2
   FLAT_TIMING FAIL mode=func  corner=fast setup=101.8 hold=-4.0
   FLAT_TIMING FAIL mode=shift corner=fast setup=4503.0 hold=-4.0

The flat insertion misses 595 ps by 7.2 ps on 149 flops of slice 3 (T10:
629.4 ps, skew 122.5 ps), and skew now passes at every corner. The flat setup
miss is the sign-off run's return input. The flat hold miss runs from the
status clear register of column 0 into a register of slice 0, which sign-off
times at +6.7 ps at the slice pin with the slice's view, so flat timing reads
this crossing 10.7 ps worse than the view.

Run T12: slew stage and clock swaps
-----------------------------------

T12 (*Top global route*, scripts at ``ce3a931``) went through the whole
sign-off run at twelve jobs:

.. code-block:: text

   SIGNOFF FAIL dispatcher (not signed off): 26 passed; failed: electrical; open: slack, clocks
   FAIL  electrical   13 of 14 items passed
         fail pending/*: nothing fails under the pending row dispatcher:electrical: remove the row
   OPEN  slack        fail setup/func/SS: -0.030737 ns, eng_disp_credit[15] to
                      u_engine_credit.credit_q[15]_reg/D; 2 of 20477 endpoints miss, by 0.0467 ns in all
   OPEN  clocks       fail port_skew/func/SS/clk: 0.064677 ns (at most 0.05555), eng_disp_data[23]_reg/CLK
                      at 0.5469, mean 0.6115; 228 of 1600 port registers over
                      fail slew/func/TT: 64.621 ps (at most 60), gen_column[3].status_clear_q[9]_reg/CLK;
                      10 of 9272 pins over

The slew stage cleared every slew miss (T11: 29 pins), hold is met at every
corner (+1.9 ps at FF), and drc, routing, LVS and IR (1.59% VDD, 1.53% VSS)
pass as in T11. The x5 gates lowered the worst clock pin slew at TT from 67.0
to 64.6 ps only, on the same 10 pins, so the wire under the gate, not its
drive, sets it.

The swap stage's clock swaps explain the two new misses. Port skew at SS
passed in T11 with 54.5 ps and reads 64.7 ps here, because the mean port
register arrival rose from 604.6 to 611.5 ps while the earliest stayed near
547 ps. The setup miss is an engine credit input whose budget is timed from a
port register at 652.7 ps, behind ``clock_registers_spine010_1``, which the
stage had made slower (SL to L). The project's flat checks agree:

.. code-block:: text

   CLOCK_INSERTION FAIL corner=slow clock=clk max=621.3 min=505.2 skew=116.2
   CLOCK_INSERTION PASS corner=typ  clock=clk max=520.2 min=420.8 skew=99.4
   CLOCK_INSERTION PASS corner=fast clock=clk max=467.2 min=377.6 skew=89.6
   FLAT_TIMING FAIL mode=func  corner=slow setup=-49.6 hold=16.7 tns=-94.5
   FLAT_TIMING PASS mode=shift corner=slow setup=4310.1 hold=16.7
   FLAT_TIMING FAIL mode=func  corner=fast setup=68.1   hold=-8.6
   FLAT_TIMING FAIL mode=shift corner=fast setup=4510.6 hold=-8.6

Insertion and skew at SS are worse than T11's (602.2 and 93.7 ps). The swap
stage now leaves clock cells alone (``dbd5c8e``).

The swap and final stages were then run again on T12's routed database with
clock cells left alone (``dbd5c8e``, *Top global route*), and the whole
sign-off run repeated. This run, T12b in the run table, is the one that
``runs/signoff.csv`` holds:

.. code-block:: text

   SIGNOFF FAIL dispatcher (not signed off): 26 passed; failed: electrical; open: slack, clocks
   FAIL  electrical   fail pending/*: nothing fails under the pending row dispatcher:electrical: remove the row
   OPEN  slack        fail setup/func/SS: -0.014278 ns, eng_disp_credit[15] to u_engine_credit.credit_q[15]_reg/D;
                      1 of 20477 endpoints miss
                      fail hold/func/FF: -0.00317 ns, gen_column[1].status_clear_q[7]_reg/QN to
                      u_slice3/status_clear[2]; 16 of 20430 endpoints miss, by 0.01703 ns in all (the same in shift)
   OPEN  clocks       fail slew/func/TT: 64.621 ps (at most 60), gen_column[3].status_clear_q[9]_reg/CLK;
                      10 of 9272 pins over (the same in shift)
   PASS  drc, routing, lvs, ir (1.59% VDD, 1.53% VSS), power (507.2 mW)

Port skew at SS is back to 50.0 ps (mean 596.9 ps). The setup miss is the
same engine credit input, now 14.3 ps short, through five BUFx16f repeaters
of which the slew stage added three. The hold misses are the status clear
paths described in *Top global route*.

The project's own checks on this run, with S12:

.. code-block:: text

   CLOCK_INSERTION FAIL corner=slow clock=clk max=621.3 min=505.2 skew=116.2
   CLOCK_INSERTION PASS corner=typ  clock=clk max=520.2 min=420.8 skew=99.4
   CLOCK_INSERTION PASS corner=fast clock=clk max=467.2 min=377.6 skew=89.6
   FLAT_TIMING FAIL mode=func  corner=slow setup=-47.1 hold=30.4 tns=-251.8
   FLAT_TIMING PASS mode=shift corner=slow setup=4312.3 hold=30.4
   FLAT_TIMING FAIL mode=func  corner=fast setup=69.0   hold=-14.3
   FLAT_TIMING FAIL mode=shift corner=fast setup=4511.3 hold=-14.3
   FLOORPLAN PASS dispatcher: 32 passed (SLVT 12.0% of 64,840 cells)

Insertion and skew read the same as with the clock swaps, because neither
the latest slice register nor the earliest top register sits behind a
swapped cell. Against T11 the slices' registers come about 19 ps later
(12,962 sinks over 600 ps, T11: 149), while the trunk's last leg arrives
within 0.5 ps of T11's. The difference lies in the slice branch after the
trunk, which T12's tree stage built again; it was not traced further.

The scan shift simulation (``make scan-shift-top``) ran on T11's final
netlists, after the second swap stage, and passed:

.. code-block:: text

   scan-shift: PASS, 37 chains of 84 to 2297 flops (57592 in all, 4 inverting) shifted 4610 cycles as traced

T12's chains were stitched again by its tree stage. The same simulation on
T12's final netlists (swaps without clock cells) also passed, with the same
line.

Flat timing against the top's own run (T12b)
--------------------------------------------

The flat check read T12b 32.8 ps worse in setup and 11.1 ps worse in hold
than the top's sign-off run. Both differences were traced path by path.

*Hold into the slices.* The worst flat path runs from
``gen_column[1].status_clear_q[7]_reg`` through an inverter to
``status_clear[2]`` of slice 3 and on to ``promo_refused[0]_reg``:

.. code-block:: text

                               flat (sta, both netlists)   top's run (slice view)
   data at the slice pin       442.5 ps                    442.5 ps
   requirement at the pin      128.1 ps after the pin's    117.0 ps (library hold
                               clock (clock 162.1, data    time of the view)
                               40.8, hold 6.8)
   slack                       -14.3 ps                    -3.2 ps

The slice's views were written with a BUFx2 driving every data input, and
``write_timing_model`` adds that driver's delay to the input's arcs. A fast
view written again from S12 without the input drivers gives
``status_clear[2]`` a hold requirement of 120.4 ps where the old one gave
95.6 ps (first table entry), and its setup requirement falls by the same 25
ps. With views written that way, the same T12b database reads -6.7 ps of
hold at FF in the top's own timing (33 endpoints under zero, all into slices
2 and 3, with the flow's extraction), so 7.6 ps of the flat difference on
this path remain untraced. The views are now written without input drivers
(``constraints/dispatcher_slice.common.tcl``), and run T13's hold stage
repairs against them.

*Setup on the engine credit input.* The port budgets are counted from the
mean clock arrival at the block's registers. In the flat check that mean
covers all 57,604 clock pins, most of them in the slices, and comes to
669.4 ps at SS (late); in the top's own run it covers the top's 9,280
register pins and comes to 636.5 ps. The input's external delay therefore
starts 32.9 ps later in the flat check, against the same capture register
(``u_engine_credit.credit_q[15]_reg``, clock at 558.2 ps), which is the whole
difference (-47.1 against -14.3 ps). The top's registers sit early on the
block's mean because the skew across the hierarchy is 116.2 ps at SS, so the
flat setup miss on inputs into the spine is part of the insertion and skew
miss. T13 moves the credit registers to their ports, where the path ends
after about 20 um.
