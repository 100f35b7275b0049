Slice clock tree and scan chains
================================

Runs ``S5`` to ``S7`` and the trials before them took the placed slice of the
8-entry netlist through the clock tree. All latencies below are clock arrivals
at the slow corner with placement parasitics, counted from the source with the
slice's own driving cell at the clock pin (about 80 ps of the figures).

The stock tree
--------------

Synthesis gives one clock gate to each enable. Some gates drive up to 512
flops (the epoch-valid flags of a sketch row), and the builder hangs a tree of
its own under each of them. With the stock settings it then balances the free
flops against the deepest gated tree with chains of delay buffers, and the
result still spread over 175 ps:

.. code-block:: text

   Clock clk                                    (stock tree, one gate per enable)
     485.2 source latency rst_n_q_reg/CLK ^
    -196.4 target latency _55660_/CLK ^
     323.8 setup skew
   lat 350: 176   lat 375: 328   lat 400: 40   lat 450: 2084   lat 475: 3303   lat 500: 109

The trials below each changed one thing. "Free" flops are clocked straight
from a clock buffer, "gated" ones from a clock gate.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Trial
     - Free flops (ps)
     - Gated flops (ps)
   * - stock tree, one gate per enable
     - 350 to 525, one tree
     - (balanced with the free ones)
   * - register files on the register tree (``-no_insertion_delay``)
     - 250 to 300
     - 350 to 500
   * - gates split to 24 flops, no tree below a gate
     - 300 to 325
     - 325 to 450
   * - gates split to 12 flops, no tree below a gate
     - 300 to 325
     - 325 to 425
   * - gates split to 16 flops and moved one level up
     - 300 to 375
     - 300 to 475
   * - gates split to 24 flops, stock balancing
     - 375 to 425 for 97% of all flops
     - (balanced with the free ones)

A gate costs 50 to 75 ps at the slow corner however few flops it drives, so a
tree without balancing always leaves the gated flops late. Splitting every gate
by location into copies of at most 24 flops (``flow/scripts/clock_gates.tcl``)
keeps each gate's own tree to one small level, and the builder's balancing then
costs a few delay buffers at the root. That is the committed setting. The
register files stay on the builder's macro tree, which it balanced to 350 to
400 ps, inside the flops' spread.

Chains and hold buffers
-----------------------

The first full run (``S5``) stitched the chains by location before the tree
and moved the gates one level up. Hold repair then needed 5,972 buffers, most
of them on shift paths between flops of different leaves, and setup fell to
-143.5 ps. The chains are now stitched after the tree, leaf by leaf, so that
most shift paths join two flops of one leaf (``flow/scripts/scan_chains.tcl``).

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Chains
     - Hold buffers
     - WNS after repair (ps)
     - Hold (ps)
   * - S5
     - gates moved up, 24 flops
     - by location, before the tree
     - 5,972
     - -143.5
     - +2.4
   * - S6
     - stock balancing, 24 flops
     - along the leaves, after the tree
     - 1,058
     - -82.8
     - +7.2
   * - S7
     - as S6
     - as S6
     - 1,079
     - -29.5
     - +9.4

``S6`` had raised the packet-buffer budgets to 850 ps in and 800 ps out, to
give the top more room for its route to the north row. Its worst path showed
why that cannot stand. ``pb_in_valid`` reaches the enable of the intake clock
gate, and the gate's clock arrives about 125 ps before the flops':

.. code-block:: text

   pb_in_valid (in)          850.0 input external delay   1297.8
   _54710_/Y (AND2x4)                                      1379.3
   _55657_/ENA (ICGx3)       gating check                  -82.8 (VIOLATED)

``S7`` went back to 750 ps in and 750 ps out. Its worst path starts at
``slice_id``, which the top ties to a constant, and ends on a gate's enable
(-29.5 ps). Global routing with repair then gave -32.2 ps and +6.1 ps of hold.

Not checked in these runs: clock-pin slew against the sign-off limit, and the
insertion across the hierarchy, which the flat script measures.

Trials for a shorter slice tree (S12's placement)
-------------------------------------------------

The flat insertion of T12b came out at 621.3 ps against 595 ps, and about
255 ps of it lies inside the slice. The slice's builder gives every clock gate
copy a tree of its own and balances the free flops against the deepest gated
branch with delay buffers, so that a free flop passes up to nine buffers. A
set of tree-stage trials on S12's placement, timed on placement parasitics
at SS with the flow's constraints (clock driver included), let each gate copy
drive its flops directly (``-clk_nets`` with the clock net alone) and moved
every gate to the middle of its flops, as the top already does.

.. list-table::
   :header-rows: 1

   * - Trial
     - Gate copies
     - Root clusters
     - Mean (ps)
     - Min (ps)
     - Max (ps)
     - Worst clock pin slew (ps)
   * - as S12
     - ICGx3, 24 flops, own tree
     - 24 sinks, 40 um
     - 336.7
     - 269.2
     - 350.7
     - 44.0
   * - direct
     - ICGx3, 24 flops, 40 um, not moved
     - 24 sinks, 40 um
     - 271.2
     - 252.4
     - 314.7
     - 158.1 (a flop)
   * - direct, moved
     - ICGx3, 24 flops, 40 um
     - 24 sinks, 40 um
     - 270.0
     - 252.0
     - 307.6
     - 129.5 (a gate's clock pin)
   * - direct, moved
     - ICGx5, 12 flops, 30 um
     - 24 sinks, 40 um
     - 282.9
     - 266.4
     - 331.4
     - 125.2 (a gate's clock pin)
   * - direct, moved
     - ICGx3, 24 flops, 40 um
     - 12 sinks, 30 um
     - 268.6
     - 250.2
     - 305.1
     - 126.5 (a gate's clock pin)

   * - direct, moved
     - ICGx3, 24 flops, 40 um
     - 24 sinks, 40 um; gates in clusters of 4 within 15 um
     - 273.1
     - 221.5
     - 305.4
     - 84.1 (a gate's clock pin)
   * - direct, moved
     - ICGx3, 24 flops, 40 um
     - 24 sinks, 40 um; gates in clusters of 3 within 12 um
     - 272.1
     - 228.2
     - 298.3
     - 83.9 (a gate's clock pin)
   * - direct, moved
     - ICGx3, 24 flops, 40 um
     - 24 sinks, 40 um; gates in clusters of 2 within 10 um
     - 283.5
     - 241.3
     - 304.8
     - 77.1 (a flop behind a gate)

Driving the flops straight from their gates takes 55 to 68 ps off the mean
arrival, which is what the flat budget needs. None of the trials is usable
yet. The gates' own clock pins see up to 130 ps of slew at SS, against the
sign-off limit of 60 ps at TT, because the root net's tree reaches the 253
gate copies with an average of 131 um of wire a sink. The builder puts the
gates on its macro tree (``Clock net "clk" for macros has 253 sinks``),
whose clusters the sink-clustering settings do not reach. Its own settings
(``-macro_clustering_size``, ``-macro_clustering_max_diameter``) bring the
gates' clock pins to 84 ps at SS with clusters of three or four, and with
clusters of two the worst pin becomes a flop behind an x3 gate at 77 ps.
Sign-off's limit is 60 ps at TT, which is about 70 ps at SS, so the next
trials are clusters of two with smaller gate copies, each judged at TT. No nested gates were found (every gate's output drives
flops only).
