Late-change bench: the saturation run
=====================================

In the late-change revision every sketch counter saturates at 0xFFFFFFFF
instead of wrapping, and each slice keeps a sticky meter-saturated bit that
software reads as bit 24 of ``SLICE_STATE`` and clears with bit 5 of
``SLICE_CLEAR`` (*Elephant-flow dispatcher: design specification*, section
Late change). The revision's bench patch adds one run, ``saturate``, and makes
the scoreboard's own sketch saturate too, so its reference estimates follow
the revision. The scoreboard accepts bit 24 only on a port whose sketch has
carried out since the last core reset, and its record table grows from 2^17
to 2^19 descriptors to hold the run. The twelve base runs are unchanged.

The run sends one flow of 16,383-byte descriptors into slice 2, while the
other seven ports carry light traffic. After 262,160 descriptors its four
counters hold 0xFFFFFFF0, and one row (seed mod 4, row 1 for seed 21) holds
exactly 0xFFFFFFFF, because a flow that shares only that row added 15 bytes.
The bit must read 0 during the climb and at that point. One more byte carries
out in that row alone, and the bit must then read 1 on slice 2 and 0 on the
other seven.
Further checks:

* The flow reaches ``THRESHOLD`` = 0xFFFFFFFF with the 14 bytes that bring the
  other rows to exactly 0xFFFFFFFF, and leaves its default engine only after
  that.
* After 2,000 more descriptors, a 1-byte flow on the same four counters (its
  hash has both upper bytes inverted) must be promoted at that threshold. It
  is only if the counters held at 0xFFFFFFFF, because wrapped counters would
  hold about 33 MB.
* Writes of 0x1F to its own ``SLICE_CLEAR`` and of bit 5 to another slice's
  leave the bit set, bit 5 of its own clears it, and one more add sets it
  again.
* Six clears are written while the port takes a word in every cycle, so that
  every clock edge ends S3 of a saturating add and each clear meets one at
  its edge. After each clear the bit must still read 1. The run checks from
  the scoreboard's acceptance cycles that no cycle without a word fell
  between the first clear and the last.
* An epoch pulse leaves the bit set. A third flow on the same counters then
  stays on its default engine at 32,774 bytes and is promoted at exactly
  40,000 bytes (``THRESHOLD`` = 40,000), so the counters restarted from zero.
* A core reset clears the bit, and 16 MB of the flow after it leave it clear.

Results
-------

Every run was built with Verilator 5.046 (``--binary --timing -O3``,
``--x-assign unique --x-initial unique``, C++ at ``-O2``) and run with the
plusargs of the design description and ``+period_ns=1.111``. "Base" is the
base RTL with only the bench patch applied, "patched" is the RTL and model
patches of the revision with the bench patch on top. Times are wall clock on
one core of a loaded machine, with the simulator's own CPU time in brackets.

.. list-table:: Runs on both revisions (seed, result, wall time and CPU time in s)
   :header-rows: 1
   :widths: 20 10 35 35

   * - Run
     - Seed
     - Base
     - Patched
   * - ``workload``
     - 1
     - pass, 0.4 (0.3)
     - pass, 0.4 (0.3)
   * - ``reset_core``
     - 2
     - pass, 0.8 (0.7)
     - pass, 1.0 (0.9)
   * - ``reset_apb``
     - 3
     - pass, 0.4 (0.3)
     - pass, 0.4 (0.3)
   * - ``reset_min``
     - 4
     - pass, 1.1 (1.0)
     - pass, 1.3 (1.2)
   * - ``epoch``
     - 5
     - pass, 0.4 (0.3)
     - pass, 0.5 (0.4)
   * - ``backpressure``
     - 6
     - pass, 0.6 (0.5)
     - pass, 0.8 (0.7)
   * - ``returns``
     - 7
     - pass, 1.3 (1.2)
     - pass, 1.4 (1.3)
   * - ``engine_stop``
     - 8
     - pass, 0.6 (0.5)
     - pass, 0.5 (0.5)
   * - ``rewrite``
     - 9
     - pass, 0.4 (0.3)
     - pass, 0.4 (0.3)
   * - ``elephants``
     - 10
     - pass, 0.4 (0.3)
     - pass, 0.7 (0.6)
   * - ``burst``
     - 11
     - pass, 0.2 (0.2)
     - pass, 0.4 (0.3)
   * - ``model_cex``
     - 12
     - pass, 1.7 (1.7)
     - pass, 2.2 (2.2)
   * - ``saturate``
     - 21
     - fail, 16 errors, 10.5 (10.5)
     - pass, 10.4 (10.4)

The ``saturate`` figures are those of ``make eco-bench``, which builds the run
with Verilator's default optimisation on the patched copy and on the base RTL
with the bench patch alone. An earlier version of the run also peeked at the
slice's ``status_spare`` and ``status_spare_clear`` ports to time the rise of
the bit and each clear edge. The sign-off's bench rules keep a bench from
reaching inside the top, so those peeks were taken out, and the same-edge case
now rests on the port taking a word in every cycle. On the patched revision
the run prints:

.. code-block:: text

   saturate: carry in row 1 from the word that reached its engine at 263236
   saturate: 6 clears under a saturating add every cycle
   run saturate seed 21: no errors

On the base revision every check of the set bit fails, which is what the run
is for:

.. code-block:: text

   ERROR cycle 272865: saturate: slice 2 meter bit reads 0 before the epoch pulse, expected 1
   ERROR cycle 272973: saturate: slice 2 meter bit reads 0 after the epoch pulse, expected 1
   ERROR cycle 274575: saturate: slice 2 meter bit reads 0 with 16 MB more in the new epoch, expected 1
   run saturate seed 21: 16 errors

The checks that expect the bit clear cannot fail on the base RTL, whose top
reads bit 24 as 0. With the earlier version of the run they were seen to
fail on a scratch copy of the base whose
slice drives ``status_spare`` high and whose top returns it as bit 24. That
copy failed ``saturate`` with 76 errors, among them every read that expects 0
(after reset, during the climb, at exactly 0xFFFFFFFF, after a clear with no
traffic, after the core reset), and the scoreboard's own check of bit 24
failed the ``epoch`` run with 16 errors. A patched copy whose scoreboard
sketch wraps failed with 16 errors: reference estimates of 14 and 16,382
where 0xFFFFFFFF was due, and the scoreboard's check of bit 24 on every read
of slice 2 after the carry. A patched copy with ``THRESHOLD`` at 0xFFFF0000
during the climb and the epoch write made without its pulse bit failed with 2
errors, on the early promotion and on the counters that kept their bytes.

Seeds 21 to 24 put the single-row carry in each of the four rows once, and
all four passed on the patched revision with the earlier version of the run. The run takes about 280,000 cycles and
10 s. It
more than doubles the twelve runs together (9 s of CPU time), and as a
thirteenth run it is one more than a bench may have. The revision's sign-off
configurations therefore run it as an extra bench, which the sign-off uses in
coverage and mutants (where every run must pass with no mutant on) but not in
its bench check, and ``make eco-bench`` runs it on its own.

Left unchecked are an epoch pulse at the same edge as a saturating add (the
live flag decides whether that add sets the bit, and the pulse here comes with
the pipeline idle), and a saturating add in a slice other than slice 2.
