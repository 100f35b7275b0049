Top closure after T12b
======================

Run T12b left the top with one setup miss at SS, 16 hold misses at FF, a
clock pin slew miss at TT, and the flat checks' setup, hold, insertion and
skew misses (*Sign-off runs*, T12b and the flat timing comparison). Run T13
takes on the causes that a new placement and tree can reach. It starts again
from global placement on S12's views, with four changes.

*Slice views without input drivers.* The fast view had let the top read hold
into the slices 25 ps better than the slices see it (*Sign-off runs*, flat
timing against the top's own run). With the new views the hold stage repairs
those inputs against what the slice needs, and it added 1,673 hold buffers
(T12: 1,680).

*Engine credit registers at their ports.* After global placement every
``u_engine_credit.credit_q`` register and the gate that feeds it go to the
north strip under their port (16 times 2 cells), and the detailed placer
legalises them there. The credit input is then captured next to its pin, and
the register's output gets the whole next cycle to reach the counters in the
spine, which repair buffers like any other long net.

*Leaf clock buffers beside their flops.* The tree builder had left a small
register tap's leaf buffer at the tap, 60 um from its ten flops, and that was
T12b's clock pin slew miss at TT (64.6 ps against 60), not a clock gate copy
as the records had said. The tree stage now moves every buffer that drives
only flops and gates to the middle of its loads before legalisation (205
buffers in T13).

*The detailed router on jemalloc.* T12's route peaked at 44.8 GB, past the
machine's 48 GB with everything else that ran, and held 27 to 31 GB between
passes. A trial on S12's slice at four threads showed that the router keeps
what a pass has freed under the C library's allocator (first pass peak
11.4 GB, 10.2 GB held after it) and gives most of it back under jemalloc
(10.7 GB peak, 4.2 GB held). The route stages now preload jemalloc. In T13
make passed the preload on to every stage before the route, because the
variable was exported for the route target and make hands a target's
variables to its prerequisites. Global placement, detailed placement, the
tree and the chains ran under jemalloc, and the timing repair after the tree
then crashed in ``sta::Search::deletePaths``. The preload is now private to
the route stages, and T13 went on from the repair stage. Its route's first
pass peaked at 32.5 GB and held 4.2 GB after it (T12: 33.2 GB and 31.0 GB).

Run T13
-------

T13 ran from global placement on S12 with the scripts at commit 578f198 and
the route preload made private (b55f103 has the same flow). Its stages, with
T12's figures where they compare:

.. list-table::
   :header-rows: 1

   * - Stage
     - T13
     - T12
   * - global route, setup on the flow's constraints (scan outputs)
     - -125.2 ps, no overflow
     - -82.0 ps, no overflow
   * - hold stage, buffers
     - 1,673
     - 1,680
   * - slew stage, buffers
     - 940
     - 963
   * - detailed route, markers after pass 0, 1, 2
     - 23,900, 4,063, 3,061
     - 25,664, 4,005, 3,152
   * - detailed route, wall time at eight threads
     - 8,480 s
     - 8,853 s
   * - detailed route, peak memory
     - 38.6 GB (passes 0 to 6: 32.8 GB)
     - 44.8 GB
   * - memory held between passes
     - 3.1 to 4.2 GB
     - 27.4 to 32.3 GB
   * - swap stage, hold at FF on the flow's extraction
     - +4.4 ps (182 cells slower, 327 faster)
     - -3.2 ps
   * - final stage, mean register arrival after the clock pin
     - 566.7 ps
     - not recorded here

The route's peak now comes from its stubborn-tile pass, whose workers take
large regions: 38.6 GB at eight threads, where the earlier passes peaked at
32.8 GB. That is under the machine's 48 GB without a swap file, but not well
under it, and a thread count of four for that pass alone would need a second
router call, which starts again from a whole first pass (see the patch stage
in *Late change on the routed slice and top*).

T13's sign-off run (``signoff run signoff/dispatcher.toml -j 8 --record``,
S12's slice) failed four checks. Two of them only because pending rows had
nothing left under them: setup, hold and the clocks now pass.

.. code-block:: text

   FAIL  slack        30 of 31 items passed   fail pending/*: nothing fails under the pending row dispatcher:slack
   FAIL  clocks       16 of 17 items passed   fail pending/*: nothing fails under the pending row dispatcher:clocks
   FAIL  crossings    8 of 9 items passed     fail reset/presetn: presetn to u_apb_reset.stage1_q_reg: stage 1 of 2
                                              (u_apb_reset.stage1_q_reg) must feed one flip-flop of its own clock and
                                              nothing else, and feeds scan_out[36], u_apb_reset.stage2_q_reg
   FAIL  levels       0 of 1 items passed     fail dispatcher_slice: no run of its own has judged this GDS
   PASS  drc, lvs, routing, electrical, ir, power, equiv, rtl, gatesim, mutants, coverage, bench, sdc, constrained
   figures: setup_slack_ns=0.015624 hold_slack_ns=0.004369 cell_area_um2=11019 power_mw=28.669

Setup at SS is +15.6 ps (T12b: -14.3 ps on the credit input) and hold at FF
+4.4 ps (T12b: -3.2 ps). The tree stage's chain order had left the APB
chain ending on a synchroniser's first stage: the rule that swapped the last
two flops found two first stages there. The chain order is fixed in
``flow/scripts/scan_chains.tcl`` for later trees, and run T13c mends T13's
routed chain with the patch stage (``make patch-top
PATCH_EDITS=flow/scripts/patch_chain_end.tcl``). The project's floorplan
rules on T13 reject the chain as well (``FAIL chains: chain 36 does not end
on a synchroniser's first stage``, 31 passed, 1 failed). ``levels`` failed because T13's build
folder held no sign-off run of the slice (S12's run was made in another
folder), and without it the top's power figure counts the top alone
(28.7 mW, against 507.2 mW with the slices in T12b). S12's run is linked into
the build folder for T13c.

The project's own checks on T13 with S12:

.. code-block:: text

   CLOCK_INSERTION FAIL corner=slow clock=clk max=591.6 min=482.9 skew=108.6 reason="skew over 100.0 ps"
     part slice clock pins                 mean  339.6 min  329.7 max  353.0 ps over 8
     part slice registers after their pin  mean  223.7 min  160.2 max  239.0 ps over 48416
     part top registers                    mean  534.0 min  482.9 max  563.9 ps over 9188
   CLOCK_INSERTION PASS corner=typ  clock=clk max=491.6 min=399.4 skew=92.3
   CLOCK_INSERTION PASS corner=fast clock=clk max=439.1 min=356.0 skew=83.1
   FLAT_TIMING FAIL mode=func  corner=slow setup=-32.7 hold=29.5 tns=-277.7
   FLAT_TIMING PASS mode=shift corner=slow setup=4356.8 hold=29.5
   FLAT_TIMING FAIL mode=func  corner=fast setup=176.0 hold=-3.1

The scan shift simulation of all 37 chains on T13's final netlists passes:

.. code-block:: text

   scan-shift: PASS, 37 chains of 84 to 2297 flops (57592 in all, 4 inverting) shifted 4610 cycles as traced

The insertion limit is met at every corner for the first time (591.6 ps at
SS, T12b: 621.3 ps), but the skew at SS is 108.6 ps. The parts show why: the
slices' registers arrive at 563 ps on average (339.6 + 223.7) and the top's
at 534.0 ps, 29 ps early, and the earliest top registers are the engine
credit registers that now stand in the north strip (``credit_q[0]`` at
482.9 ps). The tap balance after the tree aims the top's registers at the
slice's published figure of 254.9 ps after its pin, which is a late arrival
with the slice's own clock driver, while the flat check counts 223.7 ps
midway between early and late. Aiming the register branch about 25 ps later
would bring the skew to about 85 ps with the insertion unchanged.

The flat setup miss is no longer the credit input. The worst path runs from
``pb_in_valid[0]`` into slice 0 to the enable of the intake clock gate
(``u_slice0/_55657_``), whose clock arrives 120 ps before the block's mean:
the input's external delay starts at the flat mean of 641.5 ps (late), and
the gate's clock is at 521.7 ps. The top's own run does not see it, since its
reference mean leaves the slices' registers out. A later top branch raises the
top's reference too, so the top's run would then show this path; the gate's
early clock is the slice's (its gates stand at the top of their trees), which
the trials of gates driving their flops address. The flat hold miss is down
to -3.1 ps on the return inputs of slices 2 and 3 (T12b: -14.3 ps).

Run T13c
--------

T13c is T13 with the APB chain's end mended on the routed database. The
edits moved ``u_apb_reset.stage2_q_reg`` behind the first stage, which
changed three nets and no cell:

.. code-block:: text

   Chain end: scan_out[36] now ends on u_apb_reset.stage2_q_reg after u_apb_reset.stage1_q_reg
   Patch: 0 cells added, 0 removed, 0 moved, 0 resized, 3 nets to route again

As in the slice's patch, the router's first two passes went over the whole
die (248 and 229 markers, 50 and 45 minutes at seven threads), and the
stubborn-tile pass cleared the last M1 and M2 spacing markers. The patch
stage took 6,318 s with a peak of 38.0 GB. The floorplan rules then pass on
both levels (32 and 26 checks), and the whole sign-off run on T13c with S12
gives SIGNOFF PASS:

.. code-block:: text

   PASS  crossings, slack, clocks, electrical, drc, lvs, routing, ir, power, levels, mutants, ...
   SIGNOFF PASS dispatcher: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: setup_slack_ns=0.015555 hold_slack_ns=0.004212 power_mw=507.28 cell_area_um2=11018.6

The project's flat checks were run on T13, whose final files differ from
T13c's in the three scan nets only, and they still miss the skew at SS and
flat setup and hold (above).

Clock balance and ingress hold on extracted wires (T13d, T13e)
--------------------------------------------------------------

The flat checks on T13 left three misses, and all three come from how the
flow judged the clock and the inputs before the route. We read T13's clock
arrivals in the flow's timing at SS with three parasitic sources, on the
same database before the route and after it:

.. code-block:: text

                          placement   global route   extracted
   slice clock pins          433.1        381.0         407.8
   top registers, mean       647.3        624.6         614.5
   top registers, min        610.0        583.1         559.2
   trunk end to west half     70.4         52.3          81.5

The global route stage balances the register branch on its own estimate, and
that estimate has the slice pins 27 ps early (the wide trunk nets are timed
faster than they extract) and the top registers 10 ps late. The slice's own
figure was off as well: the slice's final stage timed its clock pin driven by
the SDC's BUFx2, which gave the first tree buffer a slow edge. Timed with the
top's BUFx16f, S12's mean register arrival is 237.5 ps after the pin, not
254.9 ps. On extracted wires the top's registers therefore sat 30.8 ps ahead
of the slices' (645.3 against 614.5 ps), which is the skew miss, and the
flat setup misses on the engine return inputs into top registers.

The ingress misses are hold padding. The hold stage repairs every input
against a minimum 45 ps below zero, and T13's sign-off run still found 28.1
to 67.4 ps of hold slack on the inputs at FF. On ``pb_in_valid[0]`` four hold
buffers took 180 ps at SS of the top's 250 ps share, and flat setup into
slice 0's intake gate missed by 32.7 ps.

Run T13d put both right with the patch stage: one BUFx4 ahead of the
branch's root, and 449 hold buffers taken out of 210 ingress chains while
each input kept 45 ps of hold in the flow's timing. The first attempt was
killed by the kernel 15 minutes into the route (a trial beside it took
31 GB), and the second routed clean (2,063 markers after the first pass, 0
after the eighth, 37.2 GB peak) and then crashed while the router wrote back
its access points:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Signal 11 received
    2# odb::dbAccessPoint::destroy(odb::dbAccessPoint*) in /usr/local/bin/openroad.bin
    3# odb::dbMPin::clearPinAccess(int) in /usr/local/bin/openroad.bin
    5# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*) in /usr/local/bin/openroad.bin

The removed cells' pins still had access points from the earlier route, and
the router met them again when it cleared its masters' access. No database
was written. Run T13e does the same with flavour swaps, which change no
wire and need no route (``flow/scripts/clock_balance.tcl``, stage
``5_4_balance``, started from T13c's routed database). The branch's root
repeater and the three below it took the flavours in order of delay until
the top's mean register arrival met the slices':

.. code-block:: text

   Clock balance: slice registers at 645.3 ps, top registers at 614.5 ps with SL SL
   Clock balance: top registers at 635.3 ps with R SL
   Clock balance: top registers at 645.9 ps with R L
   Hold trim: 613 hold buffers to SLVT on 213 ingress inputs

The means met, and the skew still missed:

.. code-block:: text

   CLOCK_INSERTION FAIL corner=slow clock=clk max=593.7 min=490.1 skew=103.6 reason="skew over 100.0 ps"
     part slice clock pins                 mean  339.6 min  329.6 max  352.9 ps over 8
     part slice registers after their pin  mean  223.7 min  160.2 max  239.0 ps over 48416
     part top registers                    mean  563.7 min  510.1 max  593.7 ps over 9188

The earliest sink is now a register file clock pin in slice 5 (160 ps after
its pin, on a slice pin 23 ps earlier than slice 3's), and the latest a top
register. The slices alone spread over 101.5 ps, so balancing means cannot
pass. Run T13f adds two things to the stage. The repeater beside each slice
pin takes the flavour that brings its pin closest to the latest pin, and the
branch's flavours are all timed and the set with the least skew over both
levels is kept. For that the slice's final stage now writes the earliest and
latest arrival after its pin as well (``6_clock_range.txt``, 168.7 and
253.5 ps on S12):

.. code-block:: text

   Clock balance: clock_slices_u_slice5 R, slice pin at 410.1 ps (SL 397.1 ps, latest 422.0 ps)
   Clock balance: slice registers 578.8 to 675.5 ps, mean 654.8 ps
   Clock balance: root R, branches SL: top registers 580.3 to 667.6 ps (mean 635.3), skew 96.7 ps
   Clock balance: root R, branches L: top registers 588.0 to 678.3 ps (mean 645.9), skew 99.5 ps
   Clock balance: root and branches R and SL
   Hold trim: 493 hold buffers to SLVT on 188 ingress inputs

Six of the eight slice pins took RVT (two stayed SLVT), which narrowed the
pins from 25 to 12 ps, and the branch took RVT at its root. The flat check on
T13f with S12:

.. code-block:: text

   CLOCK_INSERTION PASS corner=slow clock=clk max=591.5 min=502.6 skew=89.0
     part slice clock pins                 mean  348.2 min  341.4 max  352.9 ps over 8
     part slice registers after their pin  mean  224.3 min  160.4 max  239.5 ps over 48416
     part top registers                    mean  553.7 min  502.8 max  583.7 ps over 9188
   CLOCK_INSERTION PASS corner=typ clock=clk max=491.6 min=409.4 skew=82.1

The flat timing on T13f with S12 passed hold and missed setup at SS by
3.3 ps on two engine return inputs into the return crossbar, behind three
hold buffers each:

.. code-block:: text

   FLAT_TIMING FAIL mode=func  corner=slow setup=-3.3 hold=29.5 tns=-3.9 reason="setup slack below zero"
   FLAT_TIMING PASS mode=func  corner=fast setup=177.5 hold=1.9 tns=0.0

Run T13g takes the engine return inputs into the hold trim as well (1,385
hold buffers to SLVT on 517 inputs, the clock swaps as in T13f), and every
own check of the top passes on it:

.. code-block:: text

   CLOCK_INSERTION PASS corner=slow clock=clk max=591.5 min=502.6 skew=89.0
   FLAT_TIMING PASS mode=func  corner=slow setup=0.3 hold=29.5 tns=0.0
   FLAT_TIMING PASS mode=shift corner=slow setup=4357.6 hold=29.5 tns=0.0
   FLAT_TIMING PASS mode=func  corner=fast setup=177.5 hold=1.9 tns=0.0
   FLAT_TIMING PASS mode=shift corner=fast setup=4546.0 hold=1.9 tns=0.0

The margins are thin. The worst flat setup path is now ``eng_ret_valid[15]``
over 330 um of repeaters to its port register, with no hold buffer on it,
and the worst flat hold path the top's return registers into slice 7
(+1.9 ps). The flat checks read the flow's one extraction at every corner;
they were not run on the sign-off run's parasitics. The stage took 530 to
670 s and 9.4 GB, against 6,318 s and 38 GB for a patch route.

.. list-table:: Flat checks at SS and FF, top with S12
   :header-rows: 1

   * - Run
     - Insertion (ps)
     - Skew (ps)
     - Flat setup SS (ps)
     - Flat hold FF (ps)
   * - T13
     - 591.6
     - 108.6
     - -32.7
     - -3.1
   * - T13e (means matched)
     - 593.7
     - 103.6
     - not run
     - not run
   * - T13f (least skew, pins matched)
     - 591.5
     - 89.0
     - -3.3
     - +1.9
   * - T13g (T13f, engine return inputs trimmed too)
     - 591.5
     - 89.0
     - +0.3
     - +1.9

The scan shift simulation on T13g's final netlists, whose APB chain now ends
on the second synchroniser stage, passes, and so do the floorplan rules:

.. code-block:: text

   scan-shift: PASS, 37 chains of 84 to 2297 flops (57592 in all, 4 inverting) shifted 4610 cycles as traced
   FLOORPLAN PASS dispatcher_slice: 26 passed, 0 failed
   FLOORPLAN PASS dispatcher: 32 passed, 0 failed
   CLOCK_INSERTION PASS corner=typ clock=clk max=491.6 min=409.4 skew=82.1
   CLOCK_INSERTION PASS corner=fast clock=clk max=439.1 min=361.9 skew=77.1

T13g's whole sign-off run with S12 (``signoff run signoff/dispatcher.toml -j 4``)
gives SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS dispatcher: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   figures: setup_slack_ns=0.016556 hold_slack_ns=0.008231 power_mw=507.3 cell_area_um2=11019
