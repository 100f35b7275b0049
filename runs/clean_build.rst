Clean build C1
==============

C1 is the first ``make signoff`` from a clean checkout: a fresh clone of
commit ``7d2a286`` with an empty build folder, started at 02:54 UTC with no
swap file needed by its own stages. It runs the phases of the ``signoff``
target (``Makefile``), each step with its log, status and wall time in
``build/signoff_run/``. Its top is run T14.

What it rebuilt
---------------

The slice came out bit for bit as S12 (the final netlist and DEF match once
the source-line attributes are taken out), and the late-change slice bit for
bit as E2 (165 cells added, 1 removed, 0 moved, 311 nets routed again). So a
rebuild at the pinned thread counts repeats a layout exactly, and the records
of S12 and E2 stand for C1's slice and late-change slice. The top's synthesis
and placement also matched T13's database, and its tree stage matched a trial
that ran the same stage on S12 ahead of C1. The top (T14) is new, because the
tree stage now balances to the slice figure timed with the top's BUFx16f on
the slice clock pin (237.5 ps against 254.9 ps for T13).

.. list-table::
   :header-rows: 1

   * - Step
     - Status
     - Wall time (s)
   * - slice (synthesis to GDS, six threads)
     - 0
     - 4,660
   * - top placement to the slew stage (eight threads)
     - 0
     - 3,810
   * - late-change slice (patch stage, seven threads)
     - 0
     - 4,302
   * - slice sign-off run (two jobs), SIGNOFF PASS, 28 checks
     - 0
     - 3,592
   * - top route to GDS (eight threads)
     - 0
     - 9,418
   * - slice checks (scan shift of both slices, sketch loop, cell count)
     - 0
     - 505

The phases ran beside other work for their first five hours (another route
of the top and a trial of a changed-nets router), so their wall times are
longer than alone. The swap file was switched off at 05:25, one minute after
the top's route began, and stayed off.

The top's route
---------------

.. code-block:: text

   pass 0   23,342 markers   41 min 43 s   (T13: 23,900)
   pass 7   stubborn tiles, 43,914.84 MB peak in the router's own count
   pass 8        0 markers
   8090.52 s elapsed, 44968796 kB peak

The route took 2 h 15 min at eight threads and peaked at 42.9 GiB of the
machine's 47 GiB (T13: 38.6 GB), in its stubborn-tiles pass, which works on
large windows. It fitted without swap space, but not well under the memory.
The top's own flow timing after the swap and clock balance stages was -79.3
ps setup (flow constraints, scan ports timed) and +0.2 ps hold.

The clock balance stage chose the same flavours as in T13g (root RVT, sub-
branches SLVT), but its estimate of the skew over both levels was 103.7 ps
against T13g's 96.7 ps: the slice registers now arrive from 582.9 to 682.4
ps, so the slices alone spread by 99.5 ps.

Own checks on T14
-----------------

Flat timing of T14 with the slice fails by a few picoseconds at both ends of
the port budgets:

.. code-block:: text

   FLAT_TIMING FAIL mode=func  corner=slow setup=-2.2 hold=13.8 tns=-2.2
   FLAT_TIMING FAIL mode=func  corner=fast setup=156.9 hold=-5.3 tns=0.0
   FLAT_TIMING PASS mode=shift corner=slow setup=4361.4 hold=13.8 tns=0.0
   FLAT_TIMING FAIL mode=shift corner=fast setup=4542.1 hold=-5.3 tns=0.0

The setup miss is ``eng_ret_valid[15]``, whose 555 ps budget counts from the
flat mean arrival of 658.1 ps, through four wire repeaters to
``u_return_xbar.gen_engine[15].port_valid_q_reg``, whose clock arrives at
586.8 ps. The hold misses are engine dispatch outputs (``eng_disp_data[638]``
and others, 408.3 ps against 413.5 ps at FF). Both come from the reference of
the budgets. The flow and the sign-off run count them from the mean over the
top's own registers, which the slice views do not open, while the flat check
counts every register of both levels, and the slice registers put that mean
about 13 ps later at SS. T13g passed the same two checks by +0.3 and +1.9 ps.

A trial on T14's routed database (not part of C1) ran the swap stage with
the core ports' input setup and output hold timed 15 ps tighter, then the
clock balance and final stages, and the flat checks again:

.. code-block:: text

   Setup round 1: 74 endpoints under 15.0 ps, 436 cells swapped   (C1: 68, 386)
   FLAT_TIMING PASS mode=func  corner=slow setup=10.2 hold=13.8 tns=0.0
   FLAT_TIMING FAIL mode=func  corner=fast setup=156.9 hold=-5.3 tns=0.0
   CLOCK_INSERTION FAIL corner=slow clock=clk max=597.9 min=500.9 skew=97.0

The input setup miss is gone and the output hold misses stay. We first put
that down to the output registers' RVT flavour, but the stage had the
margin's sign wrong on the outputs: it set a minimum output delay of
+15 ps, which makes output hold 15 ps looser than at sign-off, not tighter.
It therefore read the flat miss on ``eng_disp_data[638]`` (-5.3 ps at FF) at
about +23 ps, above its hold round's 10 ps target, and never took those
paths, while its setup round, which keeps 15 ps of hold slack in the same
view, could make output paths faster down to about -13 ps of flat hold. From
commit ``d381dde`` the stage sets a minimum output delay of -15 ps, reads such
a path at about -7 ps, and its hold rounds give the path's cells a slower
flavour where one exists. The corrected stage was not run on T14, whose
database did not outlive C1.
The clock insertion at SS misses too, by 2.9 ps, while its skew passes:

.. code-block:: text

   CLOCK_INSERTION FAIL corner=slow clock=clk max=597.9 min=500.9 skew=97.0 reason="insertion over 595.0 ps"

T13g, balanced on the same stage from a tree built to the older slice
figure, read 591.5 ps and 89.0 ps. The floorplan rules pass on both levels
(26 and 32 checks), and the scan shift of all 37 chains passes (57,592
flops, the same chains as T13g).

T14's sign-off run (``signoff/dispatcher.toml``) fails one clock item, the
skew of the port registers at SS, and passes everything else, the deck
included. Setup holds by +10.3 ps at SS and hold by only +0.2 ps at FF
(T13g: +16.6 and +8.2 ps):

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  electrical   13 of 13 items passed
   FAIL  clocks       15 of 16 items passed
           fail port_skew/func/SS/clk: 0.061665 ns (at most 0.05555), eng_disp_data[1001]_reg/CLK at 0.5426, mean 0.6043; 269 of 1600 port registers over
   PASS  drc          3 of 3 items passed, 3317 s
   SIGNOFF FAIL dispatcher (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

Its figures were recorded in C1's own copy of ``runs/signoff.csv`` only. The
committed file keeps T13c's, since T14 is not signed off.

T13g read 50.9 ps there. The dispatch output registers now arrive up to 61.7
ps before the top's mean, the same early top branch that costs the outputs'
flat hold. So T14's clock tree, built to the shorter slice figure and then
balanced for the least skew over both levels, misses three clock figures at
once (flat insertion, port skew, and through the port budgets the flat
checks), where T13g's tree, built to the longer figure and balanced the same
way, met them narrowly.

Disk space
----------

At 08:17 the disk filled while the top's sign-off run wrote its deck windows,
because the build folders of earlier runs had been kept. The sign-off run,
the flat checks and the top's scan shift then failed on writes (``errno=28``,
and a scan-out record of 3,747 of 4,610 samples), and a copy made for a trial
was cut short. The sign-off run had passed slack (30 items), electrical,
parasitics, equivalence, crossings, bench and coverage before its deck step
stopped. Space was freed from the old runs' folders, the build was stopped
before its patch phase, and ``make signoff`` was started again in the same
folder at 08:49, where it reruns only the steps that had not ended with
status 0. Its sign-off run was then killed by the kernel for memory (status
137), while the swap-stage trial below ran beside it, and the same command
(``signoff run signoff/dispatcher.toml -j 8 --record``) was run again by hand
in C1's folder. The flat checks and the scan shift ran again within the
build.

Changes during the build
------------------------

Two faults of the late change's scripts were found while C1 ran, and their
fixes did not change a step that had already run:

- The late-change slice's GDS step logs into a folder that only the flow's
  synthesis makes. The folder was made by hand at 05:10, before that step
  ran, and ``eco/eco.mk`` makes it from commit ``2f11671`` on.
- Run E3b showed that the late-change top's spare-bit runs need a second
  buffer (*Late change on the routed slice and top*). At 05:40, before any
  late-change top step, the clone was moved to commit ``4545ea3``, which
  changes only ``eco/eco.mk``, ``eco/patch_top.tcl`` and documents.

What is open
------------

The late-change top, its sign-off run and its own checks have not run. The
build was stopped before its patch phase so that the session's end would not
cut that stage. T14 misses the flat checks as given above, so C1 cannot sign
the design off. The route's memory peak (42.9 GiB) and the whole build's
time (over nine hours with the patch phase still to run) miss what the
closure work aimed at (well under the machine's memory, five hours).
