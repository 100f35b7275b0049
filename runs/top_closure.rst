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
