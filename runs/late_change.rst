Late change on the routed slice and top
=======================================

The late change (*Elephant-flow dispatcher: design specification*, section
Late change) is built as a second revision on top of the base's routed
databases. The RTL, model and bench changes are patches in ``eco/`` that
``make eco-src`` applies to a copy, and the patched RTL is synthesised with
the base's settings only to serve the equivalence check. The layouts are the
base's, with the change placed into them by the patch stage
(``flow/scripts/route_patch.tcl``).

Slice: run E1 on S12
--------------------

A full resynthesis would rebuild the adders and change far more than 300
cells, so the edits keep the base netlist's adders and add the saturation
behind them. ``eco/patch_slice.py`` reads the base slice's final netlist,
simulates it on 256 random register values, and finds each row's sum nets by
their function: the net whose value equals the low half's next word when
index bit 0 is low, in either polarity, and that reaches only that bit's two
word registers. For the counter's top bit it zeroes the length registers as
well. A sum net then gets an OR with the row's carry behind it (or an AND
with the inverted carry, where the net holds the inverted sum), and every
load of the net moves behind that gate. The carry is the counter's top bit
high with the sum's top bit low, since the length never reaches bit 31.
Where a half's logic merges the sum with the half select, so that no net of
that half carries the sum alone, the half's word register input takes the
carry qualified by the select instead.

On S12 the script found:

.. code-block:: text

   patch_slice: 132 sum nets in 4 rows, live net _29837_, reset net _09544_
   125 sum nets shared by both halves (49 plain, 76 inverted), 7 half inputs patched at the register
   Late change: meter flop on clknet_leaf_20_clk_regs, ahead of u_sketch.g_row\[0\].u_row.s3_valid_reg in its chain
   Patch: 165 cells added, 1 removed, 0 moved, 0 resized, 311 nets to route again

The meter-saturated flop (``status_spare_reg``, the name that synthesis of
the patched RTL gives it) sits on the ungated clock leaf of the nearest
sketch flop and ahead of that flop in its scan chain, so the chain is one
flop longer. The removed cell is the tie cell that held ``status_spare`` low.
Every cell that was there before stays where it was, locked while the 165 new
cells were legalised (2.8 um of largest displacement).

The detailed router does not route the changed nets alone. With the other
nets' wires kept, its first pass still worked through the whole slice and
left 2,878 markers (peak 12.6 GB at five threads, 14.6 minutes), much like a
first pass from scratch, and six more passes cleared them. The new cells
stand in the free sites under existing M1 and M2 wires, so the router has to
move those wires too. The stage took 59 minutes in all (3,538 s).

E1's final timing showed the meter flop's input 52.7 ps short at SS on the
flow's constraints, on a path that ran through a row's carry twice:

.. code-block:: text

   _38208_/Y (XNOR2x2_ASAP7_75t_SL)          1050.5   the sum's top bit, row 3
   eco_r3_sum31/Y (OR2x2_ASAP7_75t_SL)       1082.6   its saturation
   eco_r3_sum_low/Y (INVx1_ASAP7_75t_SL)     1117.6
   eco_r3_carry/Y (AND2x2_ASAP7_75t_SL)      1178.4
   ...
   status_spare_reg/D                        1380.0   -52.7 (VIOLATED)

The edits had moved every load of a sum net behind its new OR gate, the
carry's own inverter among them, so each row's carry read its saturated sum
and the patch held a combinational loop. The edits now leave the patch's own
gates on the unsaturated net, and the meter flop's set path uses SLVT gates.
A timing check of the edited netlist (``check_setup -loops``) found no loop,
and E1 was not signed off.

Run E2 repeated the patch with that fix (the same 165 cells added, 1 removed,
0 moved, 311 nets routed again, 3,702 s, 12.9 GB peak at seven threads).
Its final timing on the flow's constraints:

.. code-block:: text

   Final: 0 signal nets without a wire, 0 router markers
   worst slack max -8.5     (base S12: -5.4, u_reorder.entry_out[65]_reg, untouched by the patch)
   worst slack min 2.8      (base S12: 4.2)
   Clock: mean register arrival 255.2 ps after the clock pin (base S12: 254.9)


The revision's sign-off run on E2 (``signoff/dispatcher_slice_eco.toml``)
passed every check that it judges, among them the equivalence of the patched
layout's netlist with the resynthesised patched RTL, the frozen items and the
revision's own goals:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  frozen       5 of 5 items passed   (pins, pin order, outline and clock tree: 0 changes;
                                             frozen.except allows the meter flop on its leaf)
   PASS  goals        3 of 3 items passed   (cells_added 165, at most 300; cells_moved 0, at most 0;
                                             die_area_um2 12565, at most 12600)
   PASS  slack        36 of 36 items passed (setup +21.1 ps at SS, hold +4.3 ps at FF)
   PASS  drc, lvs, routing, clocks, electrical, ir, power, gatesim, mutants, coverage, bench
   figures: cells_removed 1 (the tie cell), nets_rerouted 1474

The first run failed only ``record``, because ``runs/signoff.csv`` had no row
for the revision yet; the run was repeated with ``--record``. The sign-off
counts 1,474 nets with changed wires, against the 311 whose wires the patch
stage removed, because the router moved its neighbours' wires around the new
cells.

The project's own checks on E2:

.. code-block:: text

   SKETCH_LOOP PASS slack=237.1 allowance=100     base slice S12, routed, SS
   SKETCH_LOOP PASS slack=119.9 allowance=0       patched slice E2, routed, SS
   ECO_COUNT PASS added_or_moved=165 limit=300    165 added, 1 removed, 0 moved, 0 resized

The saturation took 117 ps of the loop's slack, more than the 90 ps that the
plan allowed for, and left 119.9 ps. A limit of 10 cells must fail the count,
and does (``make eco-count-bad``).

The scan shift simulation of E2's chains and the four-state reset check of
the patched RTL also pass. The patched chain is one flop longer and now
inverts, since every SDFH stage inverts:

.. code-block:: text

   scan-shift: PASS, 4 chains of 1510 to 1511 flops (6041 in all, 1 inverting) shifted 3038 cycles as traced
   reset-x: PASS, 601 clk and 66 pclk cycles without X or Z, ID read 4c424401, descriptor returned by engine 0

Top: run E3 on T13g
-------------------

The top's part of the change is the read bit of ``SLICE_STATE``
(``eco/patch_top.tcl``): a BUFx4 beside each slice's ``status_spare`` pin, a
mux tree of AO22 cells on the register address and an OR into bit 24 of the
read data register, 23 cells in all. The patch stage placed them beside
their pins and routed their 39 nets again:

.. code-block:: text

   Patch: 23 cells added, 0 removed, 0 moved, 0 resized, 39 nets to route again
   [INFO DRT-0199]   Number of violations = 0.
   Final: 0 signal nets without a wire, 0 router markers

The router again went over the whole die (6,330 s and 33.7 GB at seven
threads). A first attempt on T13c had routed clean after 5,154 s and then
stopped on a line of ``flow/scripts/route_patch.tcl``, because the script
had been changed on disk while the stage ran, and wrote no database.

E3 was routed on T13f, whose clock balance stage differs from T13g's only in
the flavour of 892 engine return hold buffers. Flavour swaps change no wire,
so the patched database then took the base's flavour cell by cell
(``flow/scripts/match_flavours.py``, 892 cells) before its final stage, which
gives the database that the patch stage would have made on T13g.


The revision's top sign-off run (``signoff/dispatcher_eco.toml``, with E2's
slice) proves the patched database equivalent to the patched RTL and finds
the frozen items unchanged, and its setup and hold pass (+16.5 ps at SS,
+7.9 ps at FF), but the slew check fails:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  frozen
   PASS  slack        30 of 30 items passed
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 3 pins over; worst eco_spare7/A 0.4406 ns (at most 0.32), eco_select3_3/B1 0.3959 ns (at most 0.32)

The project's flat check fails the same path by 93.7 ps at SS, from
``u_slice7/status_spare_reg`` to ``access_rdata[24]_reg``:

.. code-block:: text

   u_slice7/eco_spare/Y (BUFx2_ASAP7_75t_R)     42.7 fF   252.9 ps slew    60.3 ps
   eco_spare7/Y (BUFx4_ASAP7_75t_R)             36.2 fF   139.7 ps slew   439.5 ps
   eco_select3_3/Y (AO22x1_ASAP7_75t_R)                                   259.4 ps
   FLAT_TIMING FAIL mode=func  corner=slow setup=-93.7 hold=29.5 tns=-94.3 reason="setup slack below zero"
   FLAT_TIMING PASS mode=func  corner=fast setup=176.9 hold=1.7 tns=0.0
   CLOCK_INSERTION PASS corner=slow clock=clk max=593.1 min=502.6 skew=90.6

The cause is the patch stage's placement of the pin buffers. Each BUFx4 was
meant to stand at its slice's ``status_spare`` pin, but the stage puts a new
cell at the middle of its neighbours, here the slice pin and the mux gate in
the spine, so slice 7's buffer landed halfway and both wires are long. The
script must fix the pin buffers at their pins and repeat the long wire to
the mux tree, and the top must then be routed again; that was not done in
this session. The flat check also reads -0.6 ps on ``eng_ret_valid[15]``
(base T13g: +0.3 ps), since the patched slice moves the flat mean.

The whole run ends so, the record check failing because the run was made
without ``--record``:

.. code-block:: text

   SIGNOFF FAIL dispatcher_eco (not signed off): 29 passed; failed: electrical, record; not applicable: antenna, rebuilt, faults

The scan shift of E3's chains passes (the top's chains as in T13g, the
slices' with E2's chain one flop longer):

.. code-block:: text

   scan-shift: PASS, 37 chains of 84 to 2297 flops (57600 in all, 12 inverting) shifted 4610 cycles as traced

Top: run E3b on T13g
--------------------

E3b is E3 again, on T13g itself, with each pin buffer fixed at its slice pin
and sized to x8 (commit ``6c3a6c0``). It routed clean, but the long wires
moved to the other side of the buffers:

.. code-block:: text

   Patch: 23 cells added, 0 removed, 0 moved, 0 resized, 39 nets to route again
   [INFO DRT-0199]   Number of violations = 0.
   8279.43 s elapsed, 38098896 kB peak
   eco_select3_3/B1                      320.00  464.49 -144.49 (VIOLATED)
   eco_select3_3/A1                      320.00  434.72 -114.72 (VIOLATED)

The patch stage placed the mux gate of slices 6 and 7 by its neighbours, near
the register file at x = 228 um, so each x8 at x = 502 um drove about 340 um
of wire. In the flow's timing on E3b's extraction the read paths still met
setup (slice 7 +123.8 ps, slice 6 +124.9 ps), with 349.5 ps in that mux gate
alone. The stage took 8,279 s and 38.1 GB at seven threads, beside the first
phases of a clean build, so neither figure compares with E3's. Its GDS step
then stopped, because the flow's merge writes its log into a folder that only
the flow's synthesis makes, and E3b's build folder had none. No sign-off run
was made on E3b.

Two fixes followed. ``eco/eco.mk`` makes that folder before the GDS step of
both patched levels. ``eco/patch_top.tcl`` puts a second x8 halfway along
every spare-bit run of more than 250 um to the read data register (slices 5,
6 and 7), which gives 26 cells and 42 nets. A preview of the patch on T13g
through legalisation, with placement parasitics, gave:

.. code-block:: text

   Patch: 26 cells added, 0 removed, 0 moved, 0 resized, 42 nets to route again
   eco_spare_relay7/Y (BUFx8)   29.3 fF    50.5 ps slew
   eco_select3_3/Y (AO22x1)     11.5 fF   135.9 ps slew
   slice 7 to access_rdata[24]_reg   +50.8 ps (flow constraints, placement parasitics)
   slice 6 to access_rdata[24]_reg   +88.7 ps

No eco net is over the slew limit there. The fixed patch was not routed on
T13g; the clean build's late-change top uses it.
