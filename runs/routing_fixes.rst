Routing fixes
=============

The slice routes on M1 to M6 and the top on M2 to M7, where M7 is the only
signal layer over the slices, so most of our routing trouble sat at the slice
outline, its pin edge and the M7 above it. The table follows each congestion
and pin-access fix of both levels from the run that showed the problem to the
first run after the fix, with the figures as the records give them, and says
"not recorded" where no record or log holds a figure.

.. list-table::
   :header-rows: 1
   :widths: 20 22 20 22 16

   * - Problem
     - Seen in
     - Fix
     - After the fix
     - Told in
   * - Slice: markers on M2 and M3 between the macro channels, where the
       macros' M4 pins meet the sketch registers
     - S8: 9,912 markers after pass 0, most of them there (the share in the
       channels not recorded)
     - None. The floorplan was left as it was, and the router cleared them in
       its later passes.
     - S8: 0 markers in pass 6. S12: 10,251 after pass 0, 0 in pass 6.
     - *Slice routing*, Detailed route and Run S12
   * - Slice: global-route overflow with tracks kept back at every tile edge
       for pin access (M2 0.5, M3 0.4, M4 to M6 0.25)
     - S7, first pass: overflow, figure not recorded
     - None beyond three extra passes of the router. The track reserve stays.
     - S7: 0 after three extra passes
     - *Slice routing*, Global route
   * - Slice: repair on the routed slice makes the detailed router route every
       net again
     - S8, two ECO trials: 429,908 and 430,139 markers at 30% of the first
       pass, and 1,105,963 after the first pass with the guides of untouched
       nets cleared
     - Clock-gate delay, slew and hold repair moved ahead of the detailed
       route, no repair after it
     - S10: 10,113 markers after pass 0, 0 in pass 6
     - *Slice routing*, Second ECO trial and Run S10
   * - Top: no global-route capacity on any layer over a slice, so the engine
       nets cannot cross the north row on M7
     - T3: 71,760 of overflow, 61,965 of it on M7 (11,854 of 12,191
       overflowing tiles at capacity 0), stopped after 23 extra passes
     - The slice typed CORE for the global route alone (``OPEN_BLOCKS``,
       ``362f37a``)
     - T3's database, test route without constraints: 0 after five extra
       passes. T4 in the flow: 79, 1 of it on M7.
     - *Top global route*, opening section, Cause of the zero capacity and
       Run T4: global route and repair
   * - Top: the south row's pin tiles lie wholly inside the slice outline,
       where the abstract leaves no capacity
     - T4: 78 of overflow after the first route, 79 after repair (M5 47, M6
       23, M3 6), all in the tile row at 111.15 to 111.72 um
     - South row moved from 9.99 to 10.26 um, so that its pin edge lies
       0.33 um above a tile boundary (``0852ada``). A shifted tile grid and
       smaller track reserves had left the same overflow.
     - T5: 0 after the first route, 0 after repair
     - *Top global route*, Cause of the south row's overflow and Run T5: the
       south row moved
   * - Top: shorts on M6 at the south slices' pin tiles in the detailed route
     - T4: 2,691 M6 shorts in 25,144 markers after the first pass, 19,051
       markers at 30% of the second, stopped
     - The south row move above
     - T7 probe: 229 M6 shorts in 23,362 markers after the first pass, 3,288
       markers after the second
     - *Top global route*, Run T4: detailed route, stopped and Run T7: a probe
       of the detailed route
   * - Top: with overflow kept, repair inside the incremental route searches
       the congested tiles again after every buffer
     - T4: not finished, stack sample 25 minutes in
     - Repair on placement parasitics whenever overflow is kept, then a
       second route (``22022b0``)
     - T4: 20 minutes for the whole stage, 79 of overflow
     - *Top global route*, Run T4: global route and repair
   * - Top: the clock trunk's double-width rule leaves a wide M5 jog that is
       not a plain rectangle
     - T9: 12 router markers (Rect Only, M5, ``clock_trunk_2``) from pass 9
       to 64, and 14 deck errors in sign-off (M5 bends, even multiple widths
       on M4, M5 and M7)
     - Triple width on M4, M6 and M7, M5 at its default (``3ff04b3``). The
       rule on M6 and M7 alone had put the slices' registers 84 ps later.
     - T10: 0 markers in pass 8, none on a trunk net, and no trunk error
       from the deck
     - *Top global route*, Run T9 and Run T10. *Sign-off runs*, Run T10.
   * - Top: repair on the routed top makes the detailed router route every
       net again
     - T10's routed database: 364,734 markers at 10% of pass 0. S12 with the
       guides of unchanged nets removed: 427,548 at 30% of pass 0.
     - Flavour swaps on the routed database, which need no new wire (stage
       ``5_3_eco``, ``fd45490``)
     - T11: 0 router markers in the final stage after 192 cells made slower
       and 98 faster
     - *Top global route*, Repair on the routed database and Run T11 after
       the route
   * - Top: the stubborn-tiles passes on the last markers, mostly on M7, where
       the straps take 56% of the tracks, grow past the machine's memory
     - T11: 18 markers after pass 5 (13 on M7), pass 6 stopped at 50% with
       49.0 GB resident
     - 24 GB of swap space on the build disk, added by hand outside the
       repository
     - T11, third route: 0 markers in pass 6, 47.7 GB peak. T12 at eight
       threads: 0 markers, 44.8 GB.
     - *Top global route*, Run T11: slice input slew, narrow M7 straps,
       flavour swaps on the routed top
   * - Top: the swap stage saved its database after extraction, which
       dropped the router's patch rectangles
     - T11, first sign-off run: 2,908 of 134,056 patches left, 48,266 M2
       min-area markers, five M2 wire ends missing in LVS, 48,277 V1.M2.EN.2
       deck errors
     - Extraction in a session of its own (stage ``5_3_extract``,
       ``6e48e4f``), swap and final stages run again
     - T11, second sign-off run: all 134,056 patches kept, routing and LVS
       pass, no judged deck error
     - *Top global route*, The router's patches and the swap stage. *Sign-off
       runs*, Run T11.
   * - Top: the slew stage's incremental route starts with the slices closed,
       so new buffer nets go round them
     - Trial on T11's hold database: slews up to 504 ps after the repair
     - Slices opened at the start of the incremental route, and a second
       repair round
     - Same trial with the slices open: one net at 431 ps. T12: 450.2 ps
       worst after round 1, no pin over 320 ps after round 2.
     - *Top global route*, Run T12: slew at the slow corner after the hold
       stage

The M7 straps that the deck found too wide in T10 are a grid fix and are
traced in *Top power grid*.

Not recorded or not checked: the slice's first-pass overflow in S7, how many
of S8's first-pass markers lay in the macro channels, and where T4's detailed
route left its markers, which were not written out before the stop. Whether
the patches alone moved T11's worst setup from -3.4 ps to -12.1 ps was not
checked net by net. None of these fixes has yet been through ``make signoff``
from a clean checkout.
