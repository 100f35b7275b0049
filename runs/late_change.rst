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

Not yet run on the revision: flat timing and clock insertion across its two
levels, and the scan shift of its top, since its top is not built. The top of the revision (the read bit,
``eco/patch_top.tcl``) was tried on T12b's database without routing, where
it adds 23 cells, and has not been routed or signed off.
