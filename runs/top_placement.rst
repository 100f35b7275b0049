Top synthesis and placement
===========================

Runs ``T1`` and ``T2``. The top was synthesized with the slice as a black box
(its LEF and slow-corner Liberty written from the placed slice of run ``S4``,
one corner a session), then floorplanned, gridded, scan-replaced and placed by
the top's scripts. The scripts were still being tuned around ``T2``, so a
rebuild from this commit can give other figures; the run table is renewed at
the next placement.

``T1`` gave 35,784 cells, the eight slice instances included, against the
planned 17,000. The two crossbars and their skid and output registers are
most of it: the dispatch crossbar alone is sixteen 8:1 muxes of 64 bits with
per-slice skids, and the return crossbar eight 16:1 muxes of 32 bits with
per-engine skids.

The die follows from the slice by query: 553.8 x 346.1 um at 1.6:1, slices of
123.4 x 101.8 um in two rows of four with 12 um channels, and a spine of
122.3 um against about 30 um of crossbar tracks (4,459 tracks on M4 and M6
for 1,080 crossbar nets). The spine is 9.2% full.

``T2`` missed the placement target of -56 ps:

.. code-block:: text

   worst slack max -192.7
   tns max -1017.7
   worst slack min 49.3

The worst path runs from a return skid's head (``u_return_xbar``, engine 1)
through the per-slice round-robin choice back into the same skid's pop and
data register, about 1,228 ps against 1,035 ps required. Of that, 440 ps is
the arbitration logic (AND5, OR4, OR5, OA31 and two more levels), and 440 ps
is wire and buffering over the spine, because the skid sits near its engine
port on the north edge while the slices that choose from it are spread along
the spine. The placement picture shows the crossbar logic drawn together in
the middle of the spine.

The cause is in the RTL: a return skid's pop depends in the same cycle on
eight slice arbiters that each look at all sixteen skid heads. The fix that
follows is to register the arbiters' grants, so that a skid head is offered
in one cycle and popped in the next, with the skid depth raised to keep one
return a cycle. It has not been made yet.

Not checked in these runs: the clock tree, the fast corner, routing and what
follows it.

Run T3: the pipelined crossbars
-------------------------------

``T3`` placed the frozen RTL (commit ``748a07a``) against the slice views of
the routed slice (run S8). Synthesis gave 45,696 cells with the eight slices,
of which the three-entry FIFOs and one-hot targets of both crossbars are most
of the growth over ``T1``.

The first attempt at its global placement ran over an hour. A stack sample of
the placer showed the resizer rebuilding a Steiner tree inside its repair of
one net, again and again:

.. code-block:: text

   #1 pdr::primDijkstra(...)
   #4 est::EstimateParasitics::makeSteinerTree(sta::Pin const*)
   #7 rsz::RepairDesign::repairNet(...)

The scan enable reaches 8,291 pins at the top (5,714 before the pipelining),
and three enables 500 to 1,300. The top's global placement now gives every net
of more than 256 loads a buffer tree of 24 loads a buffer before it places,
and the placement then took 12 minutes with both timing-driven passes.

.. code-block:: text

   Fanout: scan_en, 8291 pins, 2 levels of buffers
   worst slack max -414.9        (flow SDC, ideal clocks, after detailed placement)
   worst slack min 49.7
   Cells: 51360 (8088 flops, 10818 buffers), and 9554 taps and end caps
   Utilisation: spine 12.4% (8095 of 65136 um2)

The worst endpoints are the slices' scan inputs, whose nets run from the west
edge to the far slices without repeaters (2.5 ns of slew at ``u_slice7``).
They are test paths, and the route stage's electrical repair still has to mend
them. In the ``func`` SDC the worst functional paths are engine return inputs:

.. code-block:: text

   eng_ret_valid[10] (in)   555.0 input external delay
   input31192/Y (BUFx2)                           679.5
   _50883_/Y (AND2x2)       fanout 14             843.7
   load_slew35303 to 35299  five slew buffers    1090.8
   u_return_xbar.gen_engine[10].return_q[3]_reg/D 1149.0   slack -103.6

.. list-table::
   :header-rows: 1

   * - Run
     - Worst functional path
     - WNS (ps)
   * - T2
     - return skid pop through the slice arbiters, same cycle
     - -192.7
   * - T3
     - engine return port to its FIFO's load logic
     - -103.6

The arbitration loop is gone from the worst paths. What is left is the route
from the north-edge engine ports down into the spine, where the placer put the
FIFOs beside their arbiters, and the FIFO's load decode behind it. The target
of -56 ps is missed. The fix is to register every engine return at its port in
the north strip (one cycle more on a return, which no bound limits), or to
hold the FIFOs in the north strip with a placement region.

A trial of the second fix held the 3,024 return-FIFO and engine output
registers in a placement group over a 24 um band of the spine under the north
row. Global placement diverged in its last iterations with an overflow of
2.87 left in the band (``GPL-0305``), so the group was not kept. A wider band, or registers at the
port, is the next attempt.

Not checked in this run at placement: the fast corner, and timing with the
clock tree, which the next stages of the same run give.


Run T4: engine returns registered at the port
---------------------------------------------

``T4`` placed the RTL with every engine return registered at its port ahead
of a four-entry FIFO (the change that ``T3`` called for), with the same
scripts and slice views as ``T3``. Synthesis gave 48,202 cells with the eight
slices, 2,506 more than ``T3``, almost all of them the port registers and the
fourth FIFO entry. The top's own 48,194 cells stay under the 51,000 that the
size check allows (1.5 times the planned 34,000).

The report now reads the ``func`` constraints with the scan ports untimed, as
the specification's Ports section describes, so the scan inputs of the far
slices no longer head it. The functional worst path is an engine credit:

.. code-block:: text

   eng_disp_credit[15] (in)                        641.3
   three wire buffers (BUFx16f) over about 250 um  966.8
   _73161_/Y (AND2x2)                             1058.5
   u_engine_credit.credit_q[15]_reg/D              slack -6.3

   worst slack max -6.3
   tns max -6.5
   worst slack min 48.8

.. list-table::
   :header-rows: 1

   * - Run
     - Worst functional path
     - WNS (ps)
     - TNS (ps)
   * - T3
     - engine return port to its FIFO's load logic
     - -103.6
     - not recorded with the scan ports untimed
   * - T4
     - engine credit port to its credit register
     - -6.3
     - -6.5

The placement target of -56 ps is met at the top. The credit registers are
the next port paths that the placer pulls into the spine, and they are the
first to watch once the clock tree adds its skew.
