===============================================
Elephant-flow dispatcher: integration notes
===============================================

The dispatcher (``dispatcher``) is a hard block of 553.8 x 346.1 um in ASAP7,
clocked at 900 MHz. It contains eight copies of the hardened slice
``dispatcher_slice`` in two rows of four, with the crossbars, the engine
counters and the APB registers in the spine between them. The packet-buffer
ports are on the south edge, the engine ports on the north edge, and clocks,
resets, APB and test ports on the west edge. Ports and registers are defined
in *Elephant-flow dispatcher: interface specification*. The block is not
signed off yet (see Known misses).

Hand-off views
==============

``make views`` builds both levels of the base and copies the views into
``build/handoff``. ``make views-eco`` gives the same set for the late-change
revision under ``build/handoff/eco``. The revision is built by a patch stage
on the base's routed databases, so its views belong to the base run they were
patched from.

==============================  ====================  =============================================
View                            Corners or modes      Contents
==============================  ====================  =============================================
GDS of the slice and the top                          The top's GDS has the slice's GDS merged in
LEF of the slice                                      Abstract of the routed slice
Liberty of the slice            SS, TT, FF            Timing model of the routed slice
Netlists of both levels                               Final netlists with the scan chains stitched
SPEF of both levels             SS, TT, FF            Parasitics of the routed layouts
SDC of both levels              func, shift           Whole, as the sign-off read them (effective)
Timing reports                  func and shift at     Setup and hold
                                SS, TT and FF
IR report                                             Static drop on VDD and VSS
==============================  ====================  =============================================

No LEF or Liberty of the top is handed over, so the top is read from its
netlist and SPEF, with the slice's views or the slice's own netlist and SPEF
underneath.

The kit ships a typical-corner Liberty of ``fakeregfile_128x64`` only, so the
48 macros carry a 10% derate at SS and FF, and every figure that rests on them
is an estimate (*Elephant-flow dispatcher: design specification*, section
Memories). This covers the slice's SS and FF Liberty, every reported path
that starts or ends at a macro, and the macros' share of the IR report.

Reading the views
=================

The slice's Liberty is a timing model of the routed slice with its extracted
parasitics, written one corner per session, because with several corners
loaded every view got the slow clock to output. It has no input drivers, since
the model would add a driver's delay to every arc, and the top times its own
drivers into the slice pins. With drivers in, the FF view came out 25 ps
optimistic for hold at the slice inputs. Every slice input carries a
``max_transition`` of 320 ps, which the model writer leaves out and the view
step adds. The macros' derate is inside the model, and the top applies the
same 5% OCV to the slice as to its own cells.

The top is signed off with these views and with a flat check, which reads
the netlists and parasitics of both levels and times setup and hold at SS and
FF and insertion and skew at SS, TT and FF. It can read a boundary path worse
than the views do: in run T16, hold at FF is +3.3 ps flat against +8.0 ps
with the views.

Clocks
======

=========  ==================  ==================  =============================
Clock      func                shift               Uncertainty (setup, hold)
=========  ==================  ==================  =============================
``clk``    900 MHz (1.111 ns)  100 MHz (10 ns)     35 ps, 8 ps
``pclk``   100 MHz (10 ns)     100 MHz (10 ns)     35 ps, 8 ps
=========  ==================  ==================  =============================

``pclk`` is asynchronous to ``clk``. Signals cross between them only in the
APB handshake, in the core reset's synchronizer on ``pclk`` and in the APB
reset's synchronizer on ``clk``, which drives the cold reset. The handshake
holds its data stable until the other side has synchronized, and the
constraints bound each direction to one core period with no hold check.
Both clocks enter on the west edge, and ``clk`` is the first pin from the
southwest corner.

Insertion is at most 595 ps and skew at most 100 ps, measured flat over every
register and macro clock pin of both levels. The specification gives 330 ps
to the top (clock port to slice clock pin) and 230 ps to the slice, and the
top balances its registers to the slice registers' arrival, not to the slice
clock pins (*Elephant-flow dispatcher: design specification*, section
Clocking). No insertion figure is given for ``pclk``.

+----------------------------+--------+-------+-------+-------+
| Figure (run T16 with S14)  | Target | SS    | TT    | FF    |
+============================+========+=======+=======+=======+
| Flat insertion (ps)        | 595    | 551.8 | 443.0 | 384.4 |
+----------------------------+--------+-------+-------+-------+
| Flat skew (ps)             | 100    | 89.1  | 66.4  | 58.0  |
+----------------------------+--------+-------+-------+-------+
| Port-register skew (ps)    | 55.6   | 35.2  | 27.8  | 27.3  |
+----------------------------+--------+-------+-------+-------+
| Clock pin slew (ps)        | 60     | 59.7 at TT, the       |
|                            |        | corner that sign-off  |
|                            |        | checks                |
+----------------------------+--------+-----------------------+

Resets and test
===============

Both resets are asynchronous at the pins, active low, and pass a two-flop
synchronizer in their own domain. They then act synchronously, because the
ASAP7 scan flops have no asynchronous reset. The constraints bound each reset
pin to one core period (1,111 ps), with clock latency left out and no hold
check.

============  ======  ============================  ===============================
Reset         Clock   Minimum low time              Takes effect
============  ======  ============================  ===============================
``rst_n``     clk     36 ``clk`` cycles (40 ns)     Top at the 3rd ``clk`` edge,
                                                    slices at the 5th
``presetn``   pclk    4 ``pclk`` periods (40 ns)    Up to 3 ``pclk`` edges
============  ======  ============================  ===============================

A core reset loses every descriptor in flight, so the packet buffer and the
engines must be reset with it (*Elephant-flow dispatcher: interface
specification*, section Resets). A cold reset, which also clears the reorder
gens, needs both resets low together, as at power-up.

The block is full scan with 37 chains. Bits 4p+3 to 4p of ``scan_in`` and
``scan_out`` are the four chains of slice p and bits 35 to 32 the top's core
chains, all on ``clk``, and bit 36 is the top's ``pclk`` chain. Both clocks
shift at 10 ns with ``scan_en`` high. ``test_mode`` is held high for the whole
scan test and bypasses the reset synchronizers and the slice's boundary
reset registers. The chains of run T16 hold 84 to 2,298 flops, 57,603 in
all, and nine of them invert end to end. In the late-change revision one
chain of each slice is one flop longer.

Port timing
===========

Each budget is the external delay, counted from the mean clock arrival at the
block's registers of the port's clock, and applies to both directions of the
interface. The chip's own registers are thus assumed to be clocked at the same
moment as the block's port registers, not at the ``clk`` pin. Their mean
arrival is 555.7 ps at SS, 436.2 ps at TT and 372.1 ps at FF in run T16. Minimum
delays are zero. Every input, clocks included, is assumed driven by a
``BUFx2_ASAP7_75t_R``, and every port carries a load of 10 fF.

================  ===========================================  =====  ========  ======
Interface         Ports                                        Clock  External  Inside
                                                                      (ps)      (ps)
================  ===========================================  =====  ========  ======
Ingress           ``pb_in_valid``, ``pb_in_desc`` in,          clk    500       576
                  ``pb_in_ready`` out
Egress            ``pb_out_ready`` in, ``pb_out_valid``,       clk    450       626
                  ``pb_out_desc``, ``pb_out_verdict`` out
Engine dispatch   ``eng_disp_credit`` in, ``eng_disp_valid``,  clk    610       466
                  ``eng_disp_data`` out
Engine return     ``eng_ret_valid``, ``eng_ret_data`` in,      clk    555       521
                  ``eng_ret_ready`` out
APB               ``apb_*``                                    pclk   4,000     5,965
Test              ``scan_en``, ``test_mode``, ``scan_in``,     clk    5,000
                  ``scan_out``                                        (shift)
================  ===========================================  =====  ========  ======

The test ports get half a period of their clock (chain 36 on ``pclk``) and
are timed in the shift mode only. In the functional mode ``scan_en`` and
``test_mode`` are held at zero and the scan ports are left untimed. Every
output is driven by a register, and no input reaches an output without one.

The project's constraints set these delays through the sign-off command's
SDC helper (``at_mean_arrival``), which measures the mean register arrival on
the layout that is loaded. The handed-over SDC files are the whole
constraints as the sign-off run read them, with each delay written out
against a reference register's clock pin, so they read in any tool.

Power
=====

The block has one supply domain with the nets ``VDD`` and ``VSS``. Signals
use M1 to M7, and M8 and M9 carry power only. The top's grid reaches each
slice's M6 straps and the spine's own grid through M7.

======  ==========================================================  =======
Layer   Straps of each supply                                       Pitch
======  ==========================================================  =======
M7      0.608 um, in groups of four (VDD, VSS, VDD, VSS) 0.2 um     5.4 um
        apart, centred on the slices' middles
M8, M9  2.0 um                                                      5.4 um
======  ==========================================================  =======

The block's static drop of 3% at the 0.7 V typical corner is shared between
the levels:

==================  ======================  ============  ====================
Figure              Value                   Limit         Run
==================  ======================  ============  ====================
Top static drop     1.60% VDD, 1.54% VSS    2% (14 mV)    T16, at 511.2 mW
Slice static drop   0.72% (5.0 mV)          1% (7 mV)     S14, at 60.3 mW
Macro power         3 mW each (144 mW)                    assumed
==================  ======================  ============  ====================

The top's figure assumes flip-chip bumps over the block on a square array
of 43.2 um pitch with 16 um pads, VDD and VSS alternating like a
checkerboard and a VDD bump about half a pitch from the southwest corner.
Each column stands midway between a VDD and a VSS strap, so that a pad covers
three M9 straps of its own supply, each fed at three points 6 um apart. That
gives 52 bumps and 468 feed points a supply (*Elephant-flow dispatcher:
design specification*, section Power grid and IR drop, and *Top power grid*,
section Fix).

Spare bits and the late-change revision
=======================================

The late change makes the four counter adders of each slice saturate at
0xFFFFFFFF instead of wrapping, and adds a sticky meter-saturated bit per
slice. The base already carries its pins and register bits.

================================  ==========================  ==========================
Item                              Base                        Late-change revision
================================  ==========================  ==========================
Output ``status_spare``           Tied low                    Meter-saturated bit
Input ``status_spare_clear``      Driven from bit 5 of        Clears the bit
                                  ``SLICE_CLEAR``, unread
Bit 24 of ``SLICE_STATE[p]``      Reads 0                     Reads the bit of slice p
Bit 5 of ``SLICE_CLEAR[p]``       Write 1 has no effect       Write 1 clears the bit
Sketch counters                   Wrap                        Saturate
================================  ==========================  ==========================

The bit is set by the edge that ends S3 of a live update whose add carries
out in any of the four rows, and stays set until a write of 1 to bit 5 of
``SLICE_CLEAR`` or a core reset. A clear and a saturating add at the same
edge leave it set, and the epoch pulse does not touch it (*Elephant-flow
dispatcher: design specification*, section Behaviour of the late-change
revision). The ``ID`` register reads 0x4C424401 in both revisions.

The revision keeps the macros, the pins and their order, the outline, the
clock tree and the power grid of the base. Its slice (run E5, on S14) adds
174 cells, removes one and moves none, its new flop joins an existing clock
leaf and scan chain, and it passes sign-off at the base's targets (setup
+25.0 ps at SS, hold +10.2 ps at FF). The change takes 155 ps of the sketch
loop's slack, which leaves +116.9 ps at SS (S14 +271.9 ps). The top gains
only the read bit's gates, a buffer at each slice pin of both spare signals,
a second one halfway on the spare bit's runs of over 250 um, and a mux tree
in the spine (34 cells, run E7b). In the revision's slice view
``status_spare_clear`` is a 13.3 fF input, where the base's view gives it no
load.

Known misses
============

Both revisions give SIGNOFF PASS: the base with slice S14 and top T16, and
the late-change revision with slice E5 and top E7b. Flat timing, insertion and
the scan shift of all 37 chains pass on both tops, and the floorplan rules on
S14 and T16. The thinnest margins are the clock pin slew (59.7 ps against
60 ps) and flat hold at FF (+3.3 ps).

These layouts were built by the steps of ``make signoff``, started one by one
while flow fixes landed. ``make signoff`` has not yet run start to end on the
current commit, so the block is not yet signed off.
