Bench mutants
=============

The sign-off's mutants check draws 30 mutants over all modules and 20 more in
control logic, at the slice level (through ``u_slice0`` of the top bench) and
at the top, and needs 26 and 14 of them caught. An earlier run of both checks
left six survivors in the slice and two at the top. We read each of them
against the RTL and against *Elephant-flow dispatcher: design specification*
and *Elephant-flow dispatcher: interface specification*. One of them changes
what the ports show and is now caught by a new check in the ``backpressure``
run. The other seven cannot change any port, register or counter.

The one that counts is the dispatch queue's ``out_free`` with ``disp_valid``
stuck at 1, which leaves ``out_free`` equal to ``disp_ready``. The slice then
holds a word in its FIFO while the top skid is full, where it should load it
into the output register, so the word reaches the skid one cycle after the
skid frees an entry. The design specification (Top, Dispatch crossbar and
credits) has the skid offer the entry behind a pending pop, so a slice sends
one word a cycle, and the lost cycle shows at ``eng_disp``. No run had a word
arrive at an empty output register while its skid was full.

The new check runs at the end of ``backpressure`` on every port at once. Port
p sends one word that fills engine 2p's ``LIMIT`` of 1 and three more that
fill its skid. 50 cycles later, with ``disp_ready`` low, it sends one word for
engine 2p+1. When ``LIMIT`` is raised to 8, the three words must reach engine
2p in three consecutive cycles and the last one must reach engine 2p+1 in the
next cycle. On a copy of the RTL under ``build/`` with the mutation made by
sed, built with the command of ``make queue-assert-bad``, the run fails on
every port:

.. code-block:: text

   ERROR cycle 15614: skid refill: port 0 words reached engines in cycles 15178 15179 15180 and 15182, not back to back
   ...
   ERROR cycle 15614: skid refill: port 7 words reached engines in cycles 15556 15557 15558 and 15560, not back to back
   run backpressure seed 6: 8 errors

On the unchanged RTL the last word arrives at 15181 and the run passes. It
now takes about 0.7 s instead of 0.6 s.

.. list-table:: Survivors of the earlier run
   :header-rows: 1
   :widths: 30 12 58

   * - Mutant
     - Verdict
     - Test added, or why it is equivalent
   * - Slice 2: bit 6 of ``row_index`` inverted in row 3's ``s1_index``
     - equivalent
     - Every use of row 3's index (macro addresses, epoch-valid flops,
       forwarding compares) takes it from ``s1_index``, so the row keeps the
       same counters at other word addresses. Two flows share a word exactly
       when they did before, and the words are alike after reset because the
       epoch-valid flops mask what the macro held.
   * - Slice 8: ``wclk`` of row 0's macro inverted
     - equivalent
     - The write lands at the falling edge inside S4 rather than at the
       rising edge that ends it, with the same enable, address and data.
       The only read that could see it is one of the same word at that rising
       edge, and ``read_enable`` is already held low for it.
   * - Slice 92: ``release_timeout`` stuck at 0 in ``remove``
     - equivalent
     - ``remove`` needs ``disp_valid`` and a low ``disp_ready``, which is
       exactly the branch that the coverage exclusion of ``dispatch_queue``
       shows is never reached. The assertion beside it fails any run in which
       ``remove`` rises, so ``remove`` is 0 in the design too.
   * - Slice 100: ``disp_valid`` stuck at 1 in ``out_free``
     - caught
     - ``backpressure``, skid refill check (above)
   * - Slice 103: ``s1_valid`` stuck at 1 in row 3's ``read_enable``
     - equivalent
     - The extra reads change only the macro's output register while S1 is
       empty. Every valid S1 reads again before S2 uses the data, and when
       that read is held low for a write of the same word, S2 takes the S5
       word, or forces zero if an epoch pulse came in between.
   * - Slice 106, top 94: ``full`` stuck at 0 in ``alloc_ready``
     - equivalent
     - The tail cannot advance into a full buffer and the head moves over an
       unallocated entry in its first cycle there, so a full buffer has an
       allocated head, which is the tail entry. ``tail_free`` comes from that
       entry's flops of the cycle before, when it was allocated too, so it is
       low whenever ``full`` is high.
   * - Top 101: ``s3_valid`` stuck at 1 in row 1's ``s4_index`` (slice 2)
     - equivalent
     - ``s3_index`` changes only when a valid update moves into S3, and that
       update copies it into ``s4_index`` at the next edge either way. The
       extra loads copy an unchanged value, or a stale one after reset that
       nothing reads while ``s4_valid`` is low.

The two arguments that rest on reachability were also seen in simulation. The
assertion of ``dispatch_queue`` held in all twelve runs as before. For the
``full`` term, a scratch copy with an assertion that ``full`` and
``tail_free`` are never high together passed all twelve runs, with slice 0's
buffer full for 366 cycles in ``backpressure`` and for 5 in ``workload``.

With the bench of commit 37ec475, ``make bench-slice`` and ``make bench-top``
drew the same mutants as the earlier run, since no RTL changed. Coverage
passes at both levels with only the two excluded points of ``dispatch_queue``
left out.

.. list-table:: Mutants caught
   :header-rows: 1
   :widths: 20 20 20 40

   * - Level
     - Before
     - After
     - Survivors after
   * - slice
     - 28 of 30, 16 of 20
     - 28 of 30, 17 of 20
     - 2, 8, 92, 103, 106
   * - top
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
     - 94, 101

Every survivor left is one of the equivalent mutants above. The equivalence
arguments were not given to a prover, and the hand-made copy of mutant 100
changed ``out_free`` in all eight slices, where the sign-off's mutant changes
one slice.
