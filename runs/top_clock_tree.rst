Top clock tree
==============

Run ``T3`` continued from its placement through the top's clock tree
(``flow/scripts/top_cts.tcl``), the chains and the repair with propagated
clocks (``cts_repair.tcl``), all at eight threads.

Clock gates were split from 195 into 326 copies. The trunk took six BUFx16f
from the clock pin to the middle of the spine, and the builder gave the slice
branch and the register branch their own trees. The register branch then got
six delay buffers:

.. code-block:: text

   Clock trunk: 6 buffers to (276, 172) um
   Clock: slice registers at 932.6 ps (pins 622.7), top registers at 780.1 ps before the delay
   Clock: 6 delay buffers, top registers at 938.0 ps against 932.6 ps

The balance works as planned, the top's mean register arrival lands within
6 ps of the slices' mean register arrival. The insertion does not. The slice
pins are reached 623 ps after the clock pin at the slow corner, and the
slice's own tree adds 310 ps, so every register of the block sits near 935 ps
against the 595 ps limit. The top's own spread is wide as well, from 482 ps
to 1,038 ps over its registers (both corners in one report), because its
registers cover the whole spine and both edge strips.

The chains came out at 2,001 flops on each of the four core chains and 84 on
the ``pclk`` chain, and the 32 slice chains were joined to their ports.

After repair, with the ``func`` SDC and the test paths taken apart into groups
of their own:

.. list-table::
   :header-rows: 1

   * - Group
     - Worst endpoint
     - Slack at SS (ps)
   * - functional
     - ``eng_disp_data[354]`` output
     - -310.5
   * - functional
     - clock-gate enable ``_79741_/ENA``
     - -268.3
   * - functional
     - ``u_return_xbar.gen_engine[10].return_q[3]`` from ``eng_ret_valid[10]``
     - -257.2
   * - test ports
     - ``scan_out[28]`` output
     - -827.8
   * - hold at FF
     - ``status_spare_clear[1]_reg/D``
     - -3.6

Hold repair inserted 1,439 buffers. The functional misses grew by about
150 ps from placement, because the engine-side registers at the north edge are
clocked up to 130 ps before the mean arrival that the port budgets count
from. The test ports run 500 um from the far slices to the west edge, and in
the ``func`` mode they keep the port budget of a functional output.

What follows from this run: the top's tree must reach its far registers with
less spread (a tree per spine column, fed from the trunk's end), and the trunk
and the slice tree must both shorten before the 595 ps limit can hold.

Run T4
------

``T4`` built the tree with the same script on its own placement (engine
returns registered at the port). The register branch took five delay buffers
and landed on the slices' register arrival:

.. code-block:: text

   Clock: slice registers at 932.5 ps (pins 622.6), top registers at 798.7 ps before the delay
   Clock: 5 delay buffers, top registers at 930.8 ps against 932.5 ps

Timed afterwards in the ``func`` mode at SS with placement wires, the top's
register clock pins spread from 587 ps to 1,031 ps (5% at 879 ps, median
910 ps, 95% at 998 ps). The worst functional paths are clock-gate enables:

.. code-block:: text

   u_dispatch_xbar.pop_pending_q[6]_reg/CLK   clock at 964.1
   OR4, OR5 and two wire buffers over the spine
   _82908_/Y (AO21x1)  46.2 fF, 532 ps slew     1936.2
   _83150__copy140/ENA                         2121.0
   clock at the gate's CLK 737.9, setup 129.2  slack -369.1

   eng_disp_data[113] (output)                 slack -241.9

The gate's own clock arrives 226 ps before the register that launches its
enable, because every gated register sits behind the gate and its small
tree, and the gate's setup at SS is 129 ps. The AO21x1 that drives four
copies of one gate has not been resized yet, because this stage repairs
setup and hold but not slew; the route stage's ``repair_design`` runs first
there.

The same report showed the asynchronous reset bounded wrongly: ``rst_n``
carried the mean register arrival (950 ps) as its input delay, and the
one-period bound with clock latency left out then counted it as path
(-125.5 ps). The resets now take a plain input delay of zero on their clock,
and in the flow constraints the test ports get nine core cycles into the
``pclk`` flops too, where the crossing bound had held them to one period.
The repair of this stage ran with the earlier constraints.

Run T6: a trunk for the insertion budget
----------------------------------------

The old trunk reached the slice clock pins 623 ps after the clock pin, and
the slice's tree adds about 300 ps after that, against 595 ps over the
whole block. Run T6 rebuilt the top on S11's views. Its placement served a
series of trials of the tree stage, each timed at SS from the clock source,
the port's driving cell included (46 ps up to the first repeater of the new
trunk, which the flat check leaves out):

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Trunk and slice branch
     - Slice pins, placement wires (ps)
     - Slice pins, global route (ps)
   * - LVT BUFx16f every 80 um, the builder's tree to the pins (T4's)
     - 600 to 705
     - not routed
   * - SLVT, first repeater at the pin, 100 um, fixed H-tree
     - 538 to 543
     - 470 to 475
   * - SLVT, at most 150 um, evenly spaced
     - 540
     - 425 to 434
   * - as above, trunk and half branches at double width and spacing
     - 540
     - 364 to 369

The builder's tree from the middle of the spine left 105 ps between the
nearest and the farthest slices. The fixed H-tree (one repeater at the middle
of each half of the spine and one under each column of slices, which drives
the two facing pins) gives every pin the same wire and the same repeaters, and
the pins now lie within 5 ps. Placement wires are timed as M5, so they show
little of the wide wires. The global route lays them on M4 to M7, and double
width halves their resistance. Two other ways to the upper layers were
stopped unfinished: every clock net on M6 and M7 still had overflow after 9
extra passes of the global route, and the router's resistance-aware mode was
still in its extra passes when the wide wires had given their figures.

With the committed tree, T6's global route had no overflow. Timed afterwards
in the ``func`` mode at SS alone, with global-route parasitics, half way
between early and late arrival and counted from the clock pin's first
repeater (42.9 ps), as the flat check counts:

.. code-block:: text

   slice pins      297.1 to 299.0 ps
   top registers   612.4 to 746.1 ps (mean 660.4)
   worst slack max -69.4   tns max -5208.6

The functional worst paths are now the ingress descriptors into the slices
and the dispatch skid words (``u_dispatch_xbar.gen_slice[2].word_q[110]``,
-69.4 ps), against -369.1 ps on a clock-gate enable in T4. Hold was -48.1 ps
at FF. S11's registers sit about 300 ps after the pins, so the top's
registers came out about 80 ps behind the slices' on the mean (747.9 ps
against 666.6 ps in late arrival). The tree stage had balanced them with
every clock wire timed as M5. The global route stage of the top now balances
the register branch again with its own estimates
(``flow/scripts/register_branch.tcl``). Not measured in T6: the flat
insertion and skew, which need a routed top.

The commit message of ``67860da`` gives the top's registers about 75 ps ahead
of the slices' registers after T6's route; the run's report gives them about
80 ps behind on the mean (747.9 ps against 666.6 ps in late arrival). The same
message gives a trial of the new balance at the tree stage on T6's placement,
with one delay buffer and the top's registers at 780.8 ps against 774.1 ps.
That figure is unconfirmed, because no log of the trial was kept and this
record does not give it.

Run T7: the top on the SLVT slice
---------------------------------

T7 rebuilt the top from synthesis on S12's views, at commit ``74b5881``, with
the register branch balanced again at the global route. The tree stage
balanced it with one delay buffer. At the start of the route stage, with
global-route estimates, the balance saw the top's registers late and took
the buffer out, which is as far as it can go:

.. code-block:: text

   Clock: slice registers at 774.5 ps, top registers at 745.4 ps with 0 delay buffers, 1 now
   Clock: slice registers at 616.5 ps, top registers at 684.0 ps with 1 delay buffers, 0 now

The global route had no overflow. Timed afterwards on the stage's output in
the ``func`` mode at SS alone, with a fresh global route for the parasitics,
counted as for T6:

.. code-block:: text

   slice pins      295.2 to 300.4 ps
   top registers   523.8 to 696.5 ps (mean 571.4)
   worst slack max -73.9   tns max -2070.6

The slices' registers would then sit at about 470 to 554 ps (S12's own 175
to 253 ps after the pins), and the top's registers spread over 173 ps and
reach 697 ps, so both the 595 ps insertion limit and the 100 ps skew limit
are missed by the top's register branch alone. With no delay buffer left,
the top's registers still come about 37 ps after the slices' on the mean
(653.4 ps against 616.0 ps in late arrival): the register tree itself is too
slow and too wide.

Four changes to the register tree were tried at the tree stage on T7's
placement (placement wires, SS, half way between early and late arrival from
the first repeater):

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Register tree
     - Top registers (ps)
   * - committed (LVT buffers, one tree per clock gate)
     - 633 to 800, mean 684
   * - SLVT buffers
     - 642 to 793, mean 686 (three delay buffers more)
   * - ``-balance_levels``
     - as committed
   * - the builder given the register branch alone, gated nets left to it
     - 617 to 825, mean 694
   * - an H-tree of repeaters to four column roots, one tree per column
     - 617 to 821, mean 688

None of them is committed. Split by the registers' place in the tree (T7's
tree stage output after its repair, same timing), the spread has two parts:

.. code-block:: text

   gated, spine         5,282 registers   640 to 715 ps, mean 662
   free, spine          3,429 registers   680 to 748 ps, mean 706
   free, north strip      552 registers   724 to 798 ps, mean 745

The registers behind no clock gate come about 45 ps after the gated ones,
and the engine return port registers in the north strip, 170 um from the
spine's middle line, another 40 ps after them. Both are where the next tree
must act, ahead of the detailed route.

The functional worst paths are ``u_slice1/pb_in_valid`` and the dispatch
skid words of slice 4. Hold misses by up to 26.6 ps at
FF on the return crossbar's port registers of engines 12 and 13, before the
detailed route and its repair.

The commit message of ``69b6ea6`` was written from T7's first timing, with
both corners loaded and the arrivals taken half way between the late arrival
at SS and the early arrival at FF. Timed at SS alone, as above:

* The commit message of ``69b6ea6`` gives -68.4 ps of functional setup at SS;
  the run's report gives -73.9 ps (TNS -2,070.6 ps).
* The commit message of ``69b6ea6`` gives the slice pins at 313 to 318 ps
  after the first trunk repeater; the run's report gives 295.2 to 300.4 ps.
* The commit message of ``69b6ea6`` gives the top's registers at 424 to
  580 ps, within 595 ps; the run's report gives 523.8 to 696.5 ps, past it.
* The message's flat skew of about 156 ps is unconfirmed. T7 was not routed,
  so the flat check never ran on it, and the record gives only the spread of
  the top's own registers (173 ps).

Its hold figure (-26.6 ps at FF) and the global route without overflow agree
with the record.

Run T8: an H-tree for the register branch
-----------------------------------------

T8 took T7's placement and rebuilt the clock tree at commit ``0d8be73``. A
trace of T7's tree showed where its spread came from. The builder had put
every top register under one tree from the middle of the spine, nine levels of
LVT BUFx12 for the farthest free flops, and each clock gate got two more levels
of its own below the gate. The latest flop of T7 (placement wires, M5, SS,
from the clock pin's first repeater):

.. code-block:: text

   clock_registers/A                  353.7
   clkbuf_0 ... clkbuf_4_0_0 (8 levels) 413.9 to 673.5
   clkbuf_leaf_2 (BUFx8, 25 flops)    790.5
   eng_disp_data[53]_reg/CLK          799.4

The register branch is now built like the slice branch. SLVT BUFx16f
repeaters form an H-tree from the middle of the spine to 16 taps, each over
69 x 61 um of the spine, and a line of repeaters up the middle channel feeds a
second H-tree of 8 taps along the north port strip. The builder makes only the
small tree under each tap. Four trials on T7's placement took it the rest of
the way (placement wires, M5, SS, top registers from the first repeater):

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Register branch
     - Top registers (ps)
   * - T7's tree, for comparison
     - 684 to 851 (gated 685 to 746, free 726 to 852)
   * - H-tree to 24 taps, a tree under each clock gate
     - 739 to 886 (gated about 45 ps after free in each tap)
   * - the same, gates driving their flops directly
     - 738 to 896 (gates up to 100 um from their flops, 139 ps slew)
   * - gates moved to the middle of their flops
     - 702 to 829
   * - gate copies of at most 40 um as well (committed)
     - 710 to 793, mean 765 against the slices' 775

Synthesis had left some gates next to their enable logic, 100 um from the
flops they drive, which is where the slow gated tails came from. The taps
also differ in load. The busiest tap clocks 1,802 flops and the quietest 11,
so their means spread from 643.5 to 760.9 ps, and the tap balance put 40 delay
buffers ahead of the early taps.

The repair stage then stopped twice. The early-gate check compared every
gate with the mean of all registers, pclk's included, so pclk's gates (400 ps
ahead of clk's registers) took up to 19 delay buffers each. With the check
made per clock only one delay buffer went in, but ``repair_timing`` still
stopped with signal 11 in ``pruneCrprArrivals``. Estimating the parasitics
again after the delay buffers cured it. Both changes leave the slice's tree
and repair databases byte-identical to S12's (same inputs, six threads).

At the global route (no overflow), timed afterwards as for T7 with the ``func``
SDC, one corner loaded at a time:

.. list-table::
   :header-rows: 1

   * - Figure
     - T7
     - T8
   * - top registers at SS, from the first repeater (ps)
     - 523.8 to 696.5, mean 571.4
     - 514.1 to 578.3, mean 549.8
   * - slice clock pins at SS (ps)
     - 295.2 to 300.4
     - 295.5 to 300.3
   * - top registers at FF (ps)
     - not measured
     - 351.2 to 395.5
   * - setup, worst and total at SS (ps)
     - -73.9, -2,070.6
     - -33.6, -711.5
   * - hold at FF (ps)
     - -26.6
     - -4.7

The balance at the route stage left the branch without a delay buffer (top
registers 627.8 ps against the slices' 617.8 ps in late arrival). With S12's
own 175 to 253 ps behind the slice pins, the slices' registers sit at about
470 to 554 ps, so the estimated flat insertion is 578 ps against 595 ps and the
skew 108 ps against 100 ps. The late top registers are the tail of a few taps.
These figures rest on global-route parasitics and the slices' timing views;
the flat check on the routed top decides.

Run T9: clock-pin slew
----------------------

T8's global route was timed once more at TT, where the clock pins' slew limit
of 60 ps applies. Eleven pins were over it, on three kinds of net:

.. code-block:: text

   clkbuf_leaf_7_clock_registers_spine0111_1_regs   BUFx8, 25 flops    68.1 ps
   clock_slices_column0_1 to column3_1               BUFx16f, 2 pins    60.7 to 65.8 ps
   clkbuf_1_0__f_clock_registers_spine0001_1_regs   BUFx12, 15 sinks   61.4 ps

T9 (commit ``48653bd``, T8's placement again) puts one more BUFx16f at each
slice clock pin, 2 um into the spine, and holds the builder's leaf clusters to
20 sinks within 40 um (24 within 60 um before). At its global route (no
overflow), timed as above:

.. list-table::
   :header-rows: 1

   * - Figure
     - T8
     - T9
   * - clock pins over 60 ps at TT
     - 11, on 6 nets
     - 6, on 1 net (BUFx12, 15 sinks, 67.1 ps)
   * - slice clock pins at SS (ps)
     - 295.5 to 300.3
     - 312.3 to 316.6
   * - top registers at SS (ps)
     - 514.1 to 578.3, mean 549.8
     - 522.3 to 595.0, mean 556.2
   * - top registers at FF (ps)
     - 351.2 to 395.5
     - 358.8 to 405.7
   * - setup, worst and total at SS (ps)
     - -33.6, -711.5
     - -40.8, -676.2
   * - hold at FF (ps)
     - -4.7
     - -9.0

The slices' registers now sit at about 487 to 570 ps, so the estimated flat
insertion is 595 ps, right at the limit, and the skew 108 ps. T9 went on to the
detailed route, and T8's route was stopped at 90% of its first pass (12,618
markers), as was a second route of T7 at 80% of its first pass.
