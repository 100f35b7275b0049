Top power grid
==============

Run T9, the first sign-off of the routed top, dropped 8.61% on VDD and 7.69%
on VSS against the top's share of 2%, both worst at the slice instance
``u_slice0``:

.. code-block:: text

   ir  drop/VDD  fail  8.6109 % (at most 2), 60.3 mV at u_slice0 (73.386, 61.473)
   ir  drop/VSS  fail  7.6897 % (at most 2), 53.8 mV at u_slice0 (73.386, 61.857)

Cause
-----

Each slice drew 59.8 mW of the block's 506.4 mW in T9's workload, about 85 mA
a supply on 12,600 um2, four times the die's mean density. The sign-off IR
analysis treats a slice as one instance and feeds its current into the middle
of each of its 19 M6 straps a supply. The T9 grid had M8 and M9 straps of
1.6 um every 21.6 um and M7 pairs every 10.8 um, with M9 at 0.4 ohm a square.
Standard cells in the north and south strips dropped 4 to 5% on that grid,
and the slice instances about 8%.

Trials
------

The drop was then solved again for VDD alone on T9's routed layout with T9's
instance power, the same layer resistances and the same kind of feed points,
after the supply wires had been removed and the candidate grid drawn by the
grid generator. These are trials outside the flow and outside the sign-off
command, with two caveats. On the routed layout the generator drew only about
half of the 5.4 um pitch M8 and M9 straps (50 of 102), so trials D to J are
pessimistic. And trial A moved the VSS straps, so it stands for VDD only.

=====  ============================================================  =========
Trial  Grid                                                          VDD drop
=====  ============================================================  =========
T9     as signed off (three feed points a bump)                      8.61%
A      T9's grid, drawn again by the generator                       7.19%
m89    T9's layout with M8 and M9 at a fifth of their resistance     4.79%
m789   as m89, M7 at a quarter                                       4.13%
D      M8, M9 2.0 um every 5.4 um; M7 pairs every 10.8 um            4.06%
E      as D, M7 pairs every 5.4 um                                   2.48%
F      as E, M8 and M9 offset 1.0 um                                 2.15%
G      as F, M7 pair centred on the slices' middles                  2.11%
H      as G, 0.2 um between the pair                                 2.02%
I      as H, M7 straps 0.8 um wide                                   1.81%
J      as H, M7 straps 1.0 um wide                                   1.70%
=====  ============================================================  =========

Wider and denser M8 and M9 straps took the standard cells under 1.5%. The
slices improved only once M7 came every 5.4 um, and then with the position and
width of the M7 pair. Their drop depends on how far the middle of each slice
strap lies from the nearest M7 strap, because the whole slice current enters
there. The slices stand 135.216 um apart, 0.216 um off a whole number of
5.4 um pitches, so one M7 pair can straddle every slice's middle within 0.4 um.
Slices whose middle fell 0.9 um from the nearest VDD strap dropped 2.15% in
trial F, and 1.44% where it fell 0.3 um away.

Fix
---

Trial J became the grid from run T10 on (``flow/scripts/top_pdn.tcl``). M8
and M9 carry straps of 2.0 um, the widest the layer allows, every 5.4 um. M7
carries 1.0 um straps, VDD and VSS 0.2 um apart, every 5.4 um, offset so that
each pair straddles the slices' middles. M7 is also the only signal layer over
the slices. The power straps take 41% of its tracks, against 15% in T9, where
its global-route usage was 13%.

The bump array keeps its 43.2 um pitch, but its columns now stand midway
between a VDD and a VSS strap, so that each pad covers three M9 straps of its
own supply. T9's pads covered one strap of 1.6 um. The feed points went from
156 to 468 a supply.

The sign-off run of T10 on this grid dropped 1.40% on VDD and 1.65% on VSS
(9.8 mV and 11.6 mV) at 507 mW, within the top's 2%.

The deck then found the 1.0 um M7 straps too wide (M7.W.2, at most 640 nm,
202 markers in T10's GDS). The grid generator and the router did not flag
them. The next grid needs M7 straps of 0.64 um or less.

Run T11: M7 straps the deck accepts
-----------------------------------

The deck bounds M7 twice: at most 640 nm wide (M7.W.2), and no width that is
an even multiple of 32 nm (M7.W.3), which rules out 640 nm itself. The widest
legal strap is 608 nm. The same kind of trial, on T9's layout with T9's power
and the VDD bumps, compared three arrangements of it:

=====  ============================================================  =========
Trial  M7 straps (M8 and M9 as in J)                                 VDD drop
=====  ============================================================  =========
J      1.0 um pair every 5.4 um (run T10)                            1.70%
L      0.608 um pair every 5.4 um                                    2.30%
M      two 0.608 um pairs every 5.4 um, 2.7 um apart                 1.98%
N      0.608 um straps VDD, VSS, VDD, VSS, 0.2 um apart, every       1.80%
       5.4 um, the group centred where J's pair was
=====  ============================================================  =========

A narrow pair has fewer cuts down to the slices' M6 straps and up to M8, and
the edge of each of its straps lies 0.2 um further from the middle of a
slice. Group N puts an edge of each supply 0.1 um from the group's
middle and a second strap of each within 1.5 um, and came closest to J.
Trial O, a single pair 0.064 um apart, stopped in the grid generator
(PDN-0108) and gave no figure. N is the grid from run T11 on. Its straps take
3.0 um of every 5.4 um of M7 (56% of the tracks, 41% in T10). The bump feed
points stand on M9 and did not change.
