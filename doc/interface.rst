=====================================================
Elephant-flow dispatcher: interface specification
=====================================================

The dispatcher (``dispatcher``) connects the packet buffer's eight ports to
sixteen inspection engines and has an APB slave for software. Port p of the
packet buffer is served by slice p (``u_slice0`` to ``u_slice7``, module
``dispatcher_slice``). Everything seen at the ports of both levels and in the
registers is defined here. How the design produces it is explained in
*Elephant-flow dispatcher: design specification*.

Every port is on ``clk`` except the APB ports and ``presetn``, which are on
``pclk``. A bus that serves all ports or engines is sliced by index: port p
uses ``pb_in_desc[64p+63:64p]``, engine e uses ``eng_disp_data[64e+63:64e]``
and so on. Every output is driven by a register, and no input reaches an
output without one. On a valid/ready interface a transfer happens at a clock
edge at which valid and ready are both high.


Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 900 MHz (1.111 ns), 10 ns in scan shift
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     -
     - Bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 37
     - clk, pclk
     - Chain inputs: slice p on ``[4p+3:4p]``, top core chains on
       ``[35:32]``, top ``pclk`` chain on ``[36]``
   * - ``scan_out``
     - out
     - 37
     - clk, pclk
     - Chain outputs, same order (tied low in the RTL, stitched in the layout)
   * - ``pb_in_valid``
     - in
     - 8
     - clk
     - Descriptor valid, port p on bit p
   * - ``pb_in_desc``
     - in
     - 512
     - clk
     - Ingress descriptor, port p on ``[64p+63:64p]``
   * - ``pb_in_ready``
     - out
     - 8
     - clk
     - The slice can take a descriptor (registered)
   * - ``pb_out_valid``
     - out
     - 8
     - clk
     - Released descriptor valid
   * - ``pb_out_desc``
     - out
     - 512
     - clk
     - Released descriptor, unchanged from ingress
   * - ``pb_out_verdict``
     - out
     - 32
     - clk
     - Verdict of the released descriptor, port p on ``[4p+3:4p]``
   * - ``pb_out_ready``
     - in
     - 8
     - clk
     - The packet buffer takes the released descriptor
   * - ``eng_disp_valid``
     - out
     - 16
     - clk
     - Dispatch word valid, engine e on bit e
   * - ``eng_disp_data``
     - out
     - 1024
     - clk
     - Dispatch word, engine e on ``[64e+63:64e]``
   * - ``eng_disp_credit``
     - in
     - 16
     - clk
     - One-cycle pulse for each word the engine has consumed
   * - ``eng_ret_valid``
     - in
     - 16
     - clk
     - Return valid
   * - ``eng_ret_data``
     - in
     - 512
     - clk
     - Return (tag and verdict), engine e on ``[32e+31:32e]``
   * - ``eng_ret_ready``
     - out
     - 16
     - clk
     - The block takes a return (registered, with a port register and a four-entry FIFO behind it)
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - pclk
     - APB select, enable and write
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - Byte address (bits 1 and 0 are ignored)
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - Read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - Access complete
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - Access failed (unmapped address or core in reset), valid with
       ``apb_pready``


Slice ports
===========

Every slice port is on ``clk``. The packet-buffer ports are those of the top
for port p.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous core reset from the top's synchronizer, registered again
       in the slice
   * - ``cold_rst_n``
     - in
     - 1
     - Synchronous cold reset from a top register, low only while both resets
       are, registered again in the slice. It clears the reorder gens alone.
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - As at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - The slice's four chains (``scan_out`` tied low in the RTL)
   * - ``slice_id``
     - in
     - 3
     - Slice number p, tied by the top
   * - ``pb_in_valid``, ``pb_in_desc``, ``pb_in_ready``
     - in, in, out
     - 1, 64, 1
     - Ingress of port p
   * - ``pb_out_valid``, ``pb_out_desc``, ``pb_out_verdict``, ``pb_out_ready``
     - out, out, out, in
     - 1, 64, 4, 1
     - Egress of port p
   * - ``disp_valid``
     - out
     - 1
     - Dispatch word offered to the top skid
   * - ``disp_engine``
     - out
     - 4
     - Target engine of the word
   * - ``disp_data``
     - out
     - 64
     - Dispatch word
   * - ``disp_ready``
     - in
     - 1
     - The top skid has room (registered)
   * - ``disp_cancel``
     - out
     - 1
     - Pulse: drop the head of this slice's top skid if its index equals
       ``disp_cancel_index``
   * - ``disp_cancel_index``
     - out
     - 8
     - Reorder index of the word to cancel
   * - ``disp_grant``
     - in
     - 1
     - Pulse: the head of this slice's skid went to its engine one cycle
       earlier
   * - ``disp_drop``
     - in
     - 1
     - Pulse: the head of this slice's skid was dropped on a cancel one cycle
       earlier
   * - ``ret_valid``
     - in
     - 1
     - A return for this slice, at most one a cycle
   * - ``ret_data``
     - in
     - 32
     - The return (tag and verdict)
   * - ``promo_token``
     - in
     - 1
     - Pulse: this slice may promote its candidate in this cycle
   * - ``promo_set``
     - in
     - 16
     - The four lightest engines, lightest on ``[3:0]``, then ``[7:4]``,
       ``[11:8]``, ``[15:12]``
   * - ``promo_valid``
     - out
     - 1
     - Pulse: a promotion was made in the previous cycle
   * - ``promo_engines``
     - out
     - 16
     - The engines given to the new entry, as received on ``promo_set``
   * - ``promo_count``
     - out
     - 3
     - How many of ``promo_engines`` the entry uses (1 to 4), counted from
       ``[3:0]``
   * - ``cfg_threshold``
     - in
     - 32
     - ``THRESHOLD``
   * - ``cfg_age_limit``
     - in
     - 16
     - ``AGE_LIMIT``
   * - ``cfg_spread``
     - in
     - 3
     - ``SPREAD``
   * - ``cfg_epoch``
     - in
     - 1
     - Epoch pulse, in the same cycle at every slice
   * - ``cfg_flush``
     - in
     - 1
     - Pulse: free every quarantined entry
   * - ``status_sel``
     - in
     - 2
     - Selects the status word
   * - ``status_data``
     - out
     - 32
     - The selected status word, registered (one cycle after ``status_sel``)
   * - ``status_clear``
     - in
     - 5
     - One-cycle clear pulses, bits as in ``SLICE_CLEAR``
   * - ``status_spare``
     - out
     - 1
     - Spare status bit, tied low in the base
   * - ``status_spare_clear``
     - in
     - 1
     - Spare clear pulse, unread in the base

The status words are those of the registers ``SLICE_COUNT0``,
``SLICE_COUNT1``, ``SLICE_BADTAG`` and ``SLICE_STATE`` for ``status_sel`` 0
to 3, with bit 24 of word 3 always 0 (the top places the spare bit there).


Data layouts
============

.. list-table:: Ingress descriptor (64 bits), also the egress descriptor
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - 63:40
     - flow hash
     - 24-bit hash of the flow
   * - 39:26
     - length
     - Packet length in bytes
   * - 25:20
     - sub-flow
     - Sub-flow ID
   * - 19:0
     - handle
     - Packet-buffer handle

.. list-table:: Dispatch word (64 bits)
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - 63:61
     - slice
     - Slice (port) number
   * - 60:53
     - index
     - Reorder index
   * - 52
     - gen
     - Generation of the reorder entry
   * - 51:32
     - handle
     - Descriptor handle
   * - 31:18
     - length
     - Descriptor length
   * - 17:0
     - flow hash
     - Low 18 bits of the flow hash

The tag is bits 63 to 36 of the dispatch word, 28 bits: slice, index, gen and
handle bits 19 to 4. An engine treats it as opaque.

.. list-table:: Engine return (32 bits)
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - 31:4
     - tag
     - As received (slice on 31:29, index on 28:21, gen on 20)
   * - 3:0
     - verdict
     - Engine verdict

Verdict 15 is used by the block for a descriptor released on timeout. An
engine may return 15 too, and it is passed on as given.

Example: port 3 takes the descriptor of flow 0x123456, 1,500 bytes, sub-flow 5,
handle 0xABCDE, and gives it reorder index 0x2A with gen 1. The engine answers
with verdict 2.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Ingress descriptor
     - 0x1234_5617_705A_BCDE
   * - Dispatch word
     - 0x655A_BCDE_1772_3456
   * - Tag
     - 0x655_ABCD
   * - Return
     - 0x655A_BCD2
   * - Egress
     - descriptor 0x1234_5617_705A_BCDE with verdict 2


Hashes
======

The slice, the reference model and the testbench use the same hashes. With
``h`` the 24-bit flow hash and ``rotl8(x, n)`` an 8-bit rotate left by n mod
8, the counter index of sketch row r (0 to 3) is::

   idx_r = h[7:0] ^ rotl8(h[15:8], (2r+1) mod 8) ^ rotl8(h[23:16], (3r+2) mod 8)

The word address in the row's macro is ``idx_r[7:1]`` and the half is
``idx_r[0]`` (0 selects bits 31 to 0 of the word). For ``h`` = 0x123456 the
bytes are 0x56, 0x34 and 0x12:

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 18 12 12 12

   * - Row
     - Rotations
     - rotl8(0x34)
     - rotl8(0x12)
     - idx
     - Word
     - Half
   * - 0
     - 1, 2
     - 0x68
     - 0x48
     - 0x76
     - 0x3B
     - 0
   * - 1
     - 3, 5
     - 0xA1
     - 0x42
     - 0xB5
     - 0x5A
     - 1
   * - 2
     - 5, 0
     - 0x86
     - 0x12
     - 0xC2
     - 0x61
     - 0
   * - 3
     - 7, 3
     - 0x1A
     - 0x90
     - 0xDC
     - 0x6E
     - 0

The default engine of a flow that is not in the elephant table is the XOR of
the six nibbles of the flow hash::

   engine = h[3:0] ^ h[7:4] ^ h[11:8] ^ h[15:12] ^ h[19:16] ^ h[23:20]

For 0x123456 that is 6 ^ 5 ^ 4 ^ 3 ^ 2 ^ 1 = 7.

An elephant's sub-flow s goes to entry engine ``s mod count``, where the
entry's engines are ``promo_set`` as it was at the promotion, lightest first,
and the count is ``SPREAD`` limited to 1 to 4.


Interface timing
================

Packet-buffer ingress
---------------------

``pb_in`` is valid/ready with a registered ready. The block does not need the
sender to hold valid or data. Ready is high while the slice's intake skid has
a free entry, and falls when the slice stops admitting descriptors because its
reorder buffer is full or its dispatch queue has no slot to reserve. Each port
takes at most one descriptor a cycle. External delay budget 500 ps.

Engine dispatch and credits
---------------------------

``eng_disp`` has no ready. An engine must take every word in a cycle in which
its ``eng_disp_valid`` bit is high, one word a cycle at most. The block sends
engine e a word only while its outstanding count is below ``LIMIT[e]``. The
count rises with each word and falls with each ``eng_disp_credit`` pulse. The
engine pulses once for each word it has consumed, at the earliest in the cycle
in which the word is presented. The engine's queue depth is what software
writes as ``LIMIT``.

A descriptor accepted at ``pb_in`` in cycle c appears on ``eng_disp`` in cycle
c+10 when nothing delays it. It is then uncontended: the slice's intake and
dispatch queue were empty, its reorder tail was free, its engine had a credit
and no other slice's word was ahead of it at that engine. Every uncontended
descriptor is dispatched by cycle c+10. A contended one has no fixed bound,
and its wait follows from the rules in section Where requests meet. External delay budget 610 ps, for the credits as
well.

A slice offers one word at a time, so its words reach their engines in the
port's arrival order even when they go to different engines.

Engine returns
--------------

``eng_ret`` is valid/ready with a registered ready. Each engine's return is
registered at the port and then held in a four-entry FIFO. An engine may
return its words in any order, and returns from different engines are
independent. A return accepted in cycle c reaches its slice in c+4 when no
other return for that slice is ahead of it. External
delay budget 555 ps.

Packet-buffer egress
--------------------

``pb_out`` is valid/ready. Once ``pb_out_valid`` is high it stays high, with
descriptor and verdict stable, until the transfer. A port's descriptors leave
in the order in which they were accepted at its ``pb_in``, each with the
verdict its engine returned, or with 15 if it was released on timeout. At
most one leaves a cycle, and a port can release one a cycle while
``pb_out_ready`` stays high. Returns are never held up by a stalled egress.
External delay budget 450 ps.

APB
---

The APB slave accepts one access at a time and never waits in the setup
phase. In the access phase ``apb_pready`` stays low until the core has done
the access, normally four to six ``pclk`` cycles and at most ten. ``apb_prdata``
and ``apb_pslverr`` are valid in the cycle in which ``apb_pready`` is high.
Read data of a register is taken in the core at the moment of the access, and
the fields of one register are always from the same cycle. External delay
budget 4 ns on ``pclk``.

Between slice and top
---------------------

These rules are the slice's interface as the top drives it.

* ``disp_valid``, ``disp_engine`` and ``disp_data`` are valid/ready with
  ``disp_ready``. The slice hands words over in reorder allocation order.
* The head of a slice's skid is granted in cycle t when the engine's arbiter
  chose it in t-1. The word leaves the skid in t, ``eng_disp_valid`` rises
  for it in t+1 and ``disp_grant`` pulses in t+1.
* ``disp_cancel`` in cycle t removes the head of the slice's skid if its index
  equals ``disp_cancel_index`` and it is not granted in t, and ``disp_drop``
  pulses in t+1. If the head is granted in t, ``disp_grant`` pulses as usual
  and the cancel has no effect. A cancel that names another index has no
  effect.
* ``ret_valid`` and ``ret_data`` carry at most one return a cycle. There is no
  ready, and the slice takes every return.
* ``promo_token`` is high for one cycle, for one slice at a time, slices 0 to
  7 in turn, eight cycles apart. ``promo_set`` is registered and changes at
  any cycle.
* A promotion in cycle t is reported on ``promo_valid`` in t+1 with
  ``promo_engines`` and ``promo_count``.
* ``cfg_threshold``, ``cfg_age_limit`` and ``cfg_spread`` are registered
  levels that change when software writes them. ``cfg_epoch`` and
  ``cfg_flush`` are one-cycle pulses.
* ``status_data`` shows in cycle t+1 the word selected by ``status_sel`` in
  cycle t, with its value of cycle t.


Registers
=========

Registers are 32 bits wide and word aligned. Unused bits read 0 and ignore
writes. A read of an unmapped address returns 0 with ``apb_pslverr``, and a
write to one is ignored with ``apb_pslverr``. A write to a read-only register
is ignored without an error. An access while the core is in reset ends with
``apb_pslverr`` (see Resets).

.. list-table:: Register map
   :header-rows: 1
   :widths: 16 18 12 14 40

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4C424401
     - Block identifier and revision
   * - 0x004
     - ``CTRL``
     - WO
     - 0
     - [0] ``EPOCH``: writing 1 issues one epoch pulse. Reads 0.
   * - 0x008
     - ``EPOCH_PERIOD``
     - RW
     - 0
     - [31:0] ``clk`` cycles between automatic epoch pulses, 0 = off
   * - 0x00C
     - ``THRESHOLD``
     - RW
     - 0x00010000
     - [31:0] Estimate in bytes at or above which a flow is heavy
   * - 0x010
     - ``AGE_LIMIT``
     - RW
     - 0x00001000
     - [15:0] Head-age limit in ``clk`` cycles. 0 = timer off, and the
       head's age does not count. 1 to 15 act as 16.
   * - 0x014
     - ``SPREAD``
     - RW
     - 4
     - [2:0] Engines per new elephant, 0 acts as 1, above 4 as 4
   * - 0x018
     - ``PROMO_CHARGE``
     - RW
     - 0x10
     - [7:0] Charge added to each engine of a new elephant
   * - 0x01C
     - ``CREDIT_DROPS``
     - RO, write clears
     - 0
     - [15:0] Credits that arrived at outstanding zero, all engines,
       saturating. Any write clears it.
   * - 0x040 + 4e
     - ``ENG_CFG[e]``
     - RW
     - 0x00000108
     - [7:0] ``LIMIT`` (reset 8), [11:8] ``WEIGHT`` (reset 1)
   * - 0x080 + 4e
     - ``ENG_STAT[e]``
     - RO
     - 0
     - [7:0] ``OUTSTANDING``, [20:8] ``DEFICIT``
   * - 0x100 + 0x20p
     - ``SLICE_COUNT0[p]``
     - RO
     - 0
     - [15:0] ``RETURN_DROPS``, [31:16] ``TIMEOUTS``
   * - 0x104 + 0x20p
     - ``SLICE_COUNT1[p]``
     - RO
     - 0
     - [15:0] ``PROMO_REFUSED``, [31:16] ``LATE_RETURNS``
   * - 0x108 + 0x20p
     - ``SLICE_BADTAG[p]``
     - RO
     - 0
     - [27:0] ``BADTAG``, [31] ``BADTAG_VALID``
   * - 0x10C + 0x20p
     - ``SLICE_STATE[p]``
     - RO
     - 0
     - [8:0] reorder occupancy, [17:9] quarantined count, [23:18] table
       occupancy, [24] spare status (0 in the base, meter saturated in the
       late-change revision)
   * - 0x110 + 0x20p
     - ``SLICE_CLEAR[p]``
     - W1C
     - 0
     - Writing 1 clears: [0] ``RETURN_DROPS``, [1] ``TIMEOUTS``, [2]
       ``PROMO_REFUSED``, [3] ``LATE_RETURNS``, [4] ``BADTAG_VALID``, [5]
       spare status (meter saturated in the late-change revision). Reads 0.
   * - 0x114 + 0x20p
     - ``SLICE_FLUSH[p]``
     - WO
     - 0
     - [0] Writing 1 frees every quarantined entry of the slice. Reads 0.

Here e is 0 to 15 and p is 0 to 7. Every other address from 0x000 to 0xFFC is
unmapped, namely 0x020 to 0x03C, 0x0C0 to 0x0FC, offsets 0x18 and 0x1C of each
slice block, and 0x200 and above.

.. list-table:: Counters and status fields
   :header-rows: 1
   :widths: 28 72

   * - Field
     - Counts or shows
   * - ``RETURN_DROPS``
     - Returns that failed the check (wrong slice, entry not outstanding or
       wrong gen), saturating at 0xFFFF
   * - ``TIMEOUTS``
     - Heads released by the head-age timer, saturating
   * - ``LATE_RETURNS``
     - Returns that freed a quarantined entry, saturating
   * - ``PROMO_REFUSED``
     - Descriptors at or above the threshold whose flow missed a full table,
       saturating
   * - ``BADTAG``, ``BADTAG_VALID``
     - Tag of the newest dropped return, and whether one was dropped since
       the last clear
   * - ``OUTSTANDING``
     - Words granted to the engine and not yet credited. Only credits and a
       core reset lower it, so an engine that lost words in a reset of its own
       must credit each of them before it is sent words again.
   * - ``DEFICIT``
     - ``OUTSTANDING`` x ``WEIGHT`` plus the promotion charge. It can trail
       ``OUTSTANDING`` by a few cycles.
   * - reorder occupancy
     - Entries holding a descriptor not yet released (0 to 256)
   * - quarantined count
     - Entries released on timeout whose late return is awaited
   * - table occupancy
     - Valid elephant-table entries

The epoch timer counts ``clk`` cycles. Writing ``EPOCH_PERIOD`` restarts it,
so the first automatic pulse comes one period after the write, and one
follows every period after that. A pulse that the old period made due in the
cycle of the write still comes. A ``CTRL`` write does not restart the timer.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two or more slices at one engine in one cycle
     - The engine's round-robin arbiter grants one, starting from the slice
       after the last winner. The others keep their word at the head of their
       skid and compete again next cycle. Which slice wins is free for the
       testbench, but each slice's words stay in its order.
   * - Two returns for one slice in one cycle
     - The slice's arbiter takes one, the other waits in its engine's FIFO.
       The order is free.
   * - A return and a release at one entry
     - A normal release needs the return to have been applied, so a second
       return for that entry finds it not outstanding and is dropped and
       counted.
   * - A return checked in the cycle in which the head times out, for that
       head
     - The timeout wins. The descriptor leaves with verdict 15 and
       ``TIMEOUTS`` counts one. The return clears the outstanding bit, so the
       entry is free at once instead of quarantined, and neither
       ``RETURN_DROPS`` nor ``LATE_RETURNS`` counts.
   * - A cancel and a grant of one word in one cycle
     - The grant wins. The word goes to its engine, ``disp_grant`` pulses and
       the entry is quarantined until the late return or a flush.
   * - A return for an entry that is free or being allocated
     - The entry is not outstanding, so the return is dropped and counted. It
       never reaches the new descriptor.
   * - A late return for a quarantined entry that the tail reaches in the
       same cycle
     - The tail skips the entry. It is free from the next cycle.
   * - A late return and ``SLICE_FLUSH`` for one entry in one cycle
     - The entry is freed and ``LATE_RETURNS`` counts one.
   * - ``SLICE_FLUSH`` in the cycle in which an entry is quarantined
     - The new quarantine stands. Only entries quarantined before that cycle
       are freed.
   * - A return after a flush freed its entry
     - Dropped and counted, unless the index has since been reused twice, in
       which case it can match the new packet. Software must flush only for an
       engine that will not return.
   * - A return held over a core reset alone, and the first new descriptor
       at its index
     - The new descriptor carries the other gen, so the return is dropped
       and never reaches it. The descriptor waits for its own return.
   * - A counter clear (``SLICE_CLEAR``) and an increment of that counter in
       one cycle
     - The increment is kept, and the counter reads 1 afterwards.
   * - A ``CREDIT_DROPS`` write and dropped credits
     - Drops reach the counter three cycles after their credit pulse. The
       write clears what has arrived, and drops still on their way are
       counted after it.
   * - A ``BADTAG_VALID`` clear and a dropped return in one cycle
     - The new tag wins. ``BADTAG`` holds that return's tag and
       ``BADTAG_VALID`` reads 1.
   * - An ``ENG_CFG`` write and a grant to that engine
     - A word granted in the cycle in which the new value arrives was chosen
       by the old one. The engine's arbiter chooses no word in the cycle in
       which the new value arrives, and chooses by the new ``LIMIT`` from the
       next cycle.
   * - ``LIMIT`` lowered below the outstanding count
     - No word is recalled. The engine gets no grant until its count has
       fallen below the new limit. ``LIMIT`` = 0 stops the engine, and its
       words then leave through the head-age timer.
   * - A credit at outstanding zero
     - Dropped, ``CREDIT_DROPS`` counts one. A grant in the same cycle does
       not save it (the count ends at 1).
   * - A credit and a grant of one engine in one cycle, count above zero
     - The count is unchanged.
   * - Any other configuration write during traffic (``THRESHOLD``,
       ``SPREAD``, ``AGE_LIMIT``, ``WEIGHT``, ``PROMO_CHARGE``)
     - Takes effect from the cycle in which it reaches the core. A descriptor
       uses whatever value is present when it passes the stage that needs it,
       so which descriptors see the old value is free. ``SPREAD`` does not
       change existing entries. An ``AGE_LIMIT`` below the head's current age
       releases the head at once.
   * - An epoch pulse against sketch updates in flight
     - An update in S2 to S4 at the pulse loses its live flag. It still
       reports its estimate, which counts every earlier byte of the old epoch,
       the other caught updates included, and can make its flow heavy or a
       candidate after the pulse, but it writes no counter and is not
       forwarded into an update that reaches S2 after the pulse. The pulse
       clears the word valid bits at the same edge as any write-back, and the
       clear wins.
   * - An epoch pulse against the elephant table
     - The pulse wins over a heavy mark and a new candidate of that cycle. A
       promotion in the pulse cycle is made and its entry starts the new
       epoch with the heavy bit clear.
   * - A ``CTRL.EPOCH`` write and an automatic epoch pulse in one cycle
     - One pulse.
   * - A promotion and a lookup of the same flow in one cycle
     - The descriptor in S5 in the promotion cycle uses the default engine.
       The next descriptor of the flow hits the new entry.
   * - A new heavy flow while another flow is pending
     - Nothing is recorded. The flow tries again with its next descriptor.
   * - Two promotions in one cycle
     - Cannot happen: only the slice with the token promotes.


Resets
======

Each reset is asynchronous at its pin, is synchronized inside its domain by
two flops, and then acts synchronously. The core reset takes effect at the
top's registers at the third ``clk`` edge after ``rst_n`` falls and at the
slices' at the fifth, and ends after as many edges once it rises. The APB
reset takes effect up to three ``pclk`` edges after ``presetn`` falls and ends
likewise. With ``test_mode`` high the synchronizers are bypassed.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 20 25 55

   * - Reset
     - Minimum low time
     - Why
   * - ``rst_n``
     - 36 ``clk`` cycles (40 ns, four ``pclk`` periods)
     - The APB side sees the core reset through a two-flop synchronizer on
       ``pclk``. It needs one period for the phase of its first edge, two for
       the synchronizer and one to end the access in flight with
       ``apb_pslverr`` and drop its request while the core is still in reset.
       The core's own five-cycle entry and its pipeline are cleared well
       within that time.
   * - ``presetn``
     - Four ``pclk`` periods (40 ns)
     - One period for the phase of the first edge, two for the synchronizer
       and one in which the reset acts on every ``pclk`` flop.
   * - Cold reset, both pins
     - Three ``clk`` cycles together, each pin also at its own minimum
     - Two for the synchronizers and one in which the reset acts on the gens.
       It is the power-up reset, and it is needed again after a scan test,
       which leaves pattern values in the gens.

A core reset alone loses every descriptor in the slices and the top: the
contents of the intake, the pipeline, the reorder buffers, the skids and the
credit counts. The packet buffer is therefore reset with it, and so are the
engines, except that an engine which keeps a word over the reset may still
return it. Every core register returns to its reset value except the gen of
each reorder entry, which a core reset alone keeps. The first use of an index
after the reset therefore carries the other gen than any word of that index
still at an engine, and the gen it carries is otherwise free, because a
descriptor accepted in the last cycles before the reset takes effect may or
may not have toggled it. A returned word matches a later descriptor only
once its index has been allocated twice after the word's own allocation,
counting both sides of the reset, so a return held over the reset for its
index's last use is dropped and counted until the second use after the reset
is granted. The return is judged when the slice checks it, a cycle or more
after ``eng_ret`` accepts it, and one cycle later for every return ahead of it
at the slice's return arbiter. A credit for a word sent before the reset is
dropped and counted while its engine's count is zero, and is taken for a
newer word after that, so the engines must not credit words from before the
reset.

For example, port p sends four descriptors after power-up, which take indices
0 to 3 with gen 1, and ``rst_n`` then goes low for 36 ``clk`` cycles. The
port's next four descriptors take indices 0 to 3 with gen 0. When the engine
that held the first old word returns it (slice p, index 0, gen 1, verdict 7),
the return is dropped, ``RETURN_DROPS`` reads 1 and ``BADTAG`` holds its tag,
and the new descriptor at index 0 leaves ``pb_out`` with its own engine's
verdict.

An APB access that overlaps the core reset as the APB side sees it ends with
``apb_pslverr``, read data 0 and no write. The core acts only on an APB
request that rises after its own reset has ended, so an access is never
performed twice.

An APB reset alone aborts the access in flight without ``apb_pready``. A write
whose request had already reached the core may still land. Every core
register keeps its value otherwise, the gens included, and traffic is not
disturbed.

Both resets low together for at least three ``clk`` cycles, as at power-up,
make a cold reset. It behaves as a core reset followed by an idle APB side,
and it also clears the gens, so the first use of every index after it carries
gen 1. A return from before a cold reset can then match a new descriptor, so
the engines must be reset with both. The gens are kept when ``presetn`` stays
high from one ``clk`` cycle before ``rst_n`` falls to one cycle after it
rises. Resets that overlap by less than three cycles may or may not clear
them. Until the first cold reset after power-up the gens are unknown, and so
is the gen that each index carries.

.. list-table:: Ports during and after a core reset
   :header-rows: 1
   :widths: 30 30 40

   * - Port
     - During
     - After
   * - ``pb_in_ready``, ``eng_ret_ready``
     - Low
     - ``eng_ret_ready`` high from cycle 3, ``pb_in_ready`` from cycle 5
       (cycle 1 is the first full cycle after ``rst_n`` rises)
   * - ``pb_out_valid``, ``eng_disp_valid``
     - Low
     - Low until a descriptor is released or a word granted
   * - ``pb_out_desc``, ``pb_out_verdict``, ``eng_disp_data``
     - No meaning (valid low)
     - No meaning until valid rises
   * - ``eng_disp_credit``, ``eng_ret_valid``, ``pb_in_valid``
     - Ignored
     - Credits at count zero are dropped and counted
   * - ``scan_out``
     - Low in the RTL
     - Low in the RTL

During an APB reset ``apb_pready`` and ``apb_pslverr`` are low and
``apb_prdata`` reads 0. Between ``rst_n`` falling and the core reset taking
effect, transfers can still complete for up to three cycles at the engine
ports and up to five at ``pb_in`` and ``pb_out``, and they are lost with the
rest.

The first access after a reset ends as follows. Here cycle 1 is the first
full cycle of the clock concerned after the reset pin rises.

.. list-table:: Access in the first cycle after a reset
   :header-rows: 1
   :widths: 22 30 48

   * - Reset
     - Access
     - Outcome
   * - ``rst_n``
     - Descriptor offered in cycle 1
     - Waits for ``pb_in_ready`` and is then handled normally. It gets
       reorder index 0, with gen 1 after a cold reset, and after a core
       reset alone with the gen given above.
   * - ``rst_n``
     - APB access with its setup phase in ``pclk`` cycle 1
     - Overlaps the core reset as the APB side sees it. Ends with
       ``apb_pslverr``, read data 0, no write. In cycle 2 either outcome can
       occur, from cycle 3 on accesses complete normally.
   * - ``presetn``
     - APB access with its setup phase in ``pclk`` cycle 1
     - Held with ``apb_pready`` low until the APB side has left reset and its
       handshake is idle, up to five cycles more than usual, then completes
       normally.
   * - Both, released together
     - Descriptor in cycle 1
     - As for ``rst_n``.
   * - Both, released together
     - APB access with its setup phase in ``pclk`` cycle 1
     - Held as for ``presetn``, then completes normally, because the core
       leaves reset within 3.3 ns and the APB side takes at least one full
       ``pclk`` period longer.
   * - Both, released apart
     - Either
     - The reset released later decides, as in the rows above. When ``rst_n``
       rises less than three ``pclk`` periods after ``presetn``, an access
       with its setup phase in ``pclk`` cycle 1 after ``rst_n`` can also
       complete normally.
