==============================================
Elephant-flow dispatcher: design specification
==============================================

The dispatcher sits between the packet buffer's eight 400G ports and sixteen
inspection engines of the load-balancer ASIC. For every packet descriptor it
meters the bytes of the descriptor's flow, decides whether the flow is an
elephant, picks an engine, sends that engine a dispatch word and, once the
engine has returned a verdict, hands the descriptor back to the packet buffer
in the order in which it arrived. Mice go to an engine chosen by a fixed hash
of their flow. An elephant has its sub-flows spread over up to four lightly
loaded engines.

The block is built in ASAP7 at 900 MHz as two levels. The slice
(``dispatcher_slice``) is hardened once and placed eight times as
``u_slice0`` to ``u_slice7``, and slice p serves port p. The top
(``dispatcher``) holds what the slices share: the dispatch and return
crossbars, the engine credit and load counters with the promotion token, and
the APB registers. Every port, register and field layout is defined in
*Elephant-flow dispatcher: interface specification*. Here we explain how the
design works and derive its sizes and budgets.

.. list-table:: Names
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Clocks
     - ``clk`` (core, 1.111 ns), ``pclk`` (APB, 10 ns, asynchronous to ``clk``)
   * - Resets
     - ``rst_n`` (core) and ``presetn`` (APB), both active low
   * - Modes
     - ``func``, and ``shift`` (scan shift with ``clk`` and ``pclk`` at 10 ns
       and ``scan_en`` high)
   * - Memory
     - ``fakeregfile_128x64`` (1R1W, 8.36 x 33.6 um), used only through the
       wrapper ``sram_128x64_1r1w``


Slice pipeline
==============

A descriptor is accepted into a two-entry intake skid buffer. The head
register of that buffer is stage S0, and ``pb_in_ready`` is the registered
flag that says the second entry is free. S0 moves into S1 only when the entry
at the reorder tail is free and a slot in the dispatch queue can be reserved.
The reservation count is 12 minus the queue occupancy minus the descriptors
in S1 to S5. From S1 on nothing stalls, so every later stage can assume that
the descriptor ahead of it moved on.

.. list-table:: Slice stages
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - S0
     - Intake register. The reorder index is taken from the tail and the four
       sketch row indices are hashed from the flow hash.
   * - S1
     - Read address to the four sketch macros. The descriptor is written to
       its reorder bank (bank = index bit 0, address = index bits 7 to 1).
   * - S2
     - Read data arrives from the macro, is forced to zero where the word's
       epoch-valid flop is clear, or is replaced by a newer word still in
       flight, and is registered. The update's live flag is set here, and
       the forwarding select for S3 is registered.
   * - S3
     - Sketch loop: 4:1 counter mux, 32-bit add of the length and merge of
       the sum into its half of the word.
   * - S4
     - Whole-word write-back and epoch-valid set, if the update is still
       live. The minimum of the four new counters is the estimate,
       and it includes the descriptor's own bytes.
   * - S5
     - Threshold compare, elephant-table lookup and update, promotion, engine
       choice and the dispatch word.
   * - S6
     - Dispatch queue (12 entries, bypassed when empty) and the registered
       ``disp_valid``, ``disp_engine`` and ``disp_data`` to the top.

The queue needs 12 entries because of the admission loop. When the queue
frees a slot, the descriptor that takes it is still at the intake, and it
passes through S0 to S6 before it lands in the queue. Counting the seven
stages, the registered ready and the two skid entries gives ten descriptors in
that loop. Twelve entries cover them with two to spare, so admission never
waits while the top grants one word a cycle. With a four-entry queue a port
would take four descriptors in seven cycles (514 M/s).


Byte meter
==========

Each slice keeps a count-min sketch of four rows of 256 counters of 32 bits.
A row is one macro of 128 words of 64 bits, so a word holds two counters. The
8-bit row index of a flow selects word ``index[7:1]`` and half ``index[0]``
(half 0 is bits 31 to 0). The four index hashes are given in
*Elephant-flow dispatcher: interface specification*, section Hashes. The
estimate of a descriptor is the smallest of its four counters after its own
bytes were added.

Sketch loop and forwarding
--------------------------

The macro reads at the end of S1, its data arrives in S2, the add is in S3
and the write lands at the end of S4. An update that entered S1 one, two or
three cycles earlier has therefore not reached the macro when a later update
reads the same word, and we forward whole words to cover them. Only live
updates of the same word are forwarded (see Lazy epoch clear).

The two older ones are in S4 and S5 while the reader is in S2. Their words are
already in registers, so S2 takes the newer of them instead of the read data
when the word address matches. The update one cycle ahead is in S3 at that
time and its sum does not exist yet. S2 therefore registers a one-hot select
of four 32-bit sources for S3: the high or low half of the S4 word register
(the sum of the update just ahead, one cycle later) or the high or low half of
its own word. The loop is then a 4:1 counter mux, the add and the merge of the
sum into its half, from the S4 word register back into it. Whole-word
forwarding lets the two halves of a word be updated by different flows back to
back, and the write always carries the whole word with the mask at all ones.

An update three cycles behind reads at the same edge at which the older write
lands. The macro must never see a read and a write of one word at one edge,
so the read enable is held low in that case and S2 takes the word from the S5
register.

The loop cannot be pipelined because every remap has to see all earlier bytes
of its flow. Its budget is given under Timing budgets.

The example below follows two descriptors of flow 0x123456 through row 0 on
consecutive cycles. Row 0 maps this flow to index 0x76, which is word 0x3B,
half 0. The counter holds 1,000 at the start and the word is valid in the
current epoch.

.. list-table:: Two updates of one word on consecutive cycles
   :header-rows: 1
   :widths: 10 35 35 20

   * - Cycle
     - Descriptor A (1,500 bytes)
     - Descriptor B (64 bytes)
     - Macro
   * - t
     - S1, read address 0x3B
     -
     - read of A at the end of t
   * - t+1
     - S2, read data 1,000 arrives and is registered
     - S1, read address 0x3B
     - read of B at the end of t+1 (gives the stale 1,000)
   * - t+2
     - S3, 1,000 + 1,500 = 2,500
     - S2, stale 1,000 arrives. Same word as A in S3, so the registered
       select points at the low half of the S4 register.
     -
   * - t+3
     - S4, estimate input 2,500
     - S3, takes 2,500 from A's word in S4, 2,500 + 64 = 2,564
     - write of 2,500 at the end of t+3
   * - t+4
     - S5
     - S4, estimate input 2,564
     - write of 2,564 at the end of t+4

Without forwarding B would have written 1,064 over A's 2,500 and the flow
would have lost 1,500 bytes.

Lazy epoch clear
----------------

Clearing 512 words a slice in one cycle is not possible through the macro
ports, so the clear is lazy. Each word has an epoch-valid flop (128 words by
four rows, 512 a slice). The epoch pulse clears all of them at one edge, and a
word whose flop is clear reads as zero in S2. S4 sets the flop when it writes
the word.

Each update carries a live flag from S2 on. It is set when the update is
registered in S2 and cleared by any epoch pulse while the update is still in
S2 to S4. Only a live update writes the macro or sets a valid flop.
Forwarding is chosen in S2 from the live flags of that cycle, so the updates
that one pulse catches still forward into each other, and none is forwarded
into an update that reaches S2 after the pulse. An update whose flag was
cleared still sends its estimate to S5, and that estimate is compared with
the threshold as computed. When the pulse falls in the cycle in which an
update is in S4, that update does write the macro, but the clear wins over
the set of its valid flop, so the word still reads as zero afterwards.
Because the flag is cleared by any pulse rather than compared against a
one-bit epoch, pulses may come in any spacing. The sketch-pipeline model
showed that a one-bit epoch compare fails for pulses one or two cycles apart.

In the example above, let the pulse arrive in cycle t+2. A is in S3 and B in
S2, so both flags are cleared at the end of t+2. Neither writes, but B's
select was registered in t+2, so B still takes A's sum. A reports 2,500 and B
2,564, the estimates of the old epoch. The next update of word 0x3B reads
zero and starts the new epoch.


Elephant table
==============

Each slice has an elephant table of ``ENTRIES`` entries (8, see the sizing
rule below). An entry holds a valid bit, a heavy bit, the 24-bit flow
hash, four engine numbers and a count of 1 to 4. Lookup and update both happen
in S5, so the descriptor one cycle behind already sees an update.

A descriptor whose flow hits a valid entry goes to entry engine
``subflow mod count``. If its estimate is at or above ``THRESHOLD`` it also
sets the entry's heavy bit. A flow that misses goes to its default engine,
which is a fixed hash of its flow hash. A missing flow whose estimate is at or
above the threshold becomes the pending candidate if the candidate register
is empty and the table has a free entry. If the table is full, the descriptor
is refused and ``PROMO_REFUSED`` counts one. A flow that arrives while another
flow is pending simply tries again with its next descriptor.

Promotion token
---------------

A slice may promote its candidate only in a cycle in which it holds the
promotion token. The top passes a one-cycle token round robin over slices 0 to
7 and starts the next token eight cycles after the last, so each slice holds it
once every 64 cycles. On a promotion the candidate is written to the
lowest-numbered free entry with the four engines of ``promo_set`` (lightest
first), a count of ``SPREAD`` limited to 1 to 4, and the heavy bit set. The
slice reports it on ``promo_valid`` one cycle later, and the top charges each
engine that the entry uses.

For example, with ``SPREAD`` = 4 and ``promo_set`` = 0x5E29 the entry gets
engines 9, 2, 14 and 5, and sub-flow 6 goes to engine 14 (6 mod 4 = 2). With
``SPREAD`` = 2 the same promotion gives count 2, sub-flow 6 goes to engine 9
and sub-flow 7 to engine 2, and only engines 9 and 2 are charged.

Eight cycles between tokens is what makes every promotion see the charges of
the one before it:

.. list-table:: One promotion to the next
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Event
   * - t
     - Slice holds the token and promotes
   * - t+1
     - ``promo_valid`` from the slice
   * - t+2
     - Promotion registered at the top, charges added at the end of the cycle
   * - t+3
     - New charges in the deficits, which are registered
   * - t+4 to t+6
     - Ranking selector, three stages
   * - t+7
     - New ``promo_set`` at every slice
   * - t+8
     - Next token, at the next slice, one cycle to spare

A candidate waits at most 64 cycles (71 ns) for its slice's token, and its
descriptors use the default engine meanwhile. The descriptor of the candidate
flow that is in S5 in the promotion cycle still uses the default engine, and
the next one hits.

Epoch pulse
-----------

At each epoch pulse, every entry whose heavy bit is clear is retired, every
heavy bit is cleared and the candidate register is emptied. An entry therefore
stays as long as its flow reaches the threshold in every epoch. In the pulse
cycle the epoch wins over a heavy mark and over a new candidate. A promotion
made in the pulse cycle still lands, but its entry starts the new epoch with
the heavy bit clear.

Sizing rule
-----------

Throughput does not depend on the table size, so ``ENTRIES`` is chosen from
area alone, anywhere from 8 to 32, to bring the slice nearest its planned
24,000 cells. The first synthesis of the whole slice at the three sizes gave:

.. list-table:: Slice size against table entries (first synthesis, slow corner)
   :header-rows: 1
   :widths: 25 25 25 25

   * - Entries
     - Cells
     - Flops
     - Area (um2, with macros)
   * - 8
     - 31,721
     - 6,040
     - 5,797
   * - 16
     - 32,831
     - 6,392
     - 6,000
   * - 32
     - 34,625
     - 7,096
     - 6,300

An entry costs about 139 cells, and even 8 entries leave the slice 7,700 cells
above the plan. The table therefore has 8 entries, the lower end of its range,
and the planned slice size is corrected to about 31,700 cells. Most of the
excess is the reorder buffer's per-entry flag flops and their decode (about
16,500 cells), which the return check against flops requires. With 8 entries
a ninth concurrent elephant of one port is refused and counted in
``PROMO_REFUSED``. The run record *Slice synthesis and the elephant-table
size* has the details.


Reorder buffer
==============

The reorder buffer has 256 entries, allocated in order at the tail and
released in order at the head. The descriptors sit in two macro banks (even
and odd index). Each entry has these flops: ``alloc`` (holds a descriptor that
has not been released), ``queued`` (its word is in the slice or in the top
skid and not yet granted), ``out`` (granted, return awaited), ``done``,
``verdict`` and ``gen``. An entry is free when ``alloc``, ``queued`` and
``out`` are all clear. Allocation toggles ``gen``. The gens hold through a core
reset alone, so the first use of an index after it carries the other gen than
its last use before it and a return held over the reset does not match it. Only
a cold reset (``cold_rst_n``, see Resets) clears them, and the first use of
every index after it has ``gen`` = 1.

.. list-table:: Entry states
   :header-rows: 1
   :widths: 18 8 8 8 8 50

   * - State
     - alloc
     - queued
     - out
     - done
     - Meaning
   * - Free
     - 0
     - 0
     - 0
     - x
     - Can be allocated
   * - Queued
     - 1
     - 1
     - 0
     - 0
     - Word in the dispatch queue, the output register or the top skid
   * - Outstanding
     - 1
     - 0
     - 1
     - 0
     - Word granted to its engine, verdict awaited
   * - Done
     - 1
     - 0
     - 0
     - 1
     - Verdict stored, waiting to reach the head
   * - Cancelling
     - 0
     - 1
     - 0
     - x
     - Released on timeout while its word sat in the top skid, cancel sent
   * - Quarantined
     - 0
     - 0
     - 1
     - x
     - Released on timeout after its word was granted, late return awaited

.. list-table:: Entry transitions
   :header-rows: 1
   :widths: 18 42 16 24

   * - From
     - Event
     - To
     - Also
   * - Free
     - Allocation at the tail
     - Queued
     - ``gen`` toggles, ``done`` cleared
   * - Queued
     - ``disp_grant`` for its word
     - Outstanding
     -
   * - Outstanding
     - Return with matching slice, index and ``gen``
     - Done
     - Verdict stored
   * - Done
     - Release at the head
     - Free
     - Descriptor and verdict to ``pb_out``
   * - Queued (head)
     - Timeout, word still in the slice
     - Free
     - Word removed, verdict 15, ``TIMEOUTS`` + 1
   * - Queued (head)
     - Timeout, word in the top skid
     - Cancelling
     - ``disp_cancel``, verdict 15, ``TIMEOUTS`` + 1
   * - Cancelling
     - ``disp_drop``
     - Free
     -
   * - Cancelling
     - ``disp_grant`` (the grant won)
     - Quarantined
     -
   * - Outstanding (head)
     - Timeout
     - Quarantined
     - Verdict 15, ``TIMEOUTS`` + 1
   * - Quarantined
     - Return with matching slice, index and ``gen``
     - Free
     - ``LATE_RETURNS`` + 1
   * - Quarantined
     - ``cfg_flush`` (from ``SLICE_FLUSH``)
     - Free
     -

A return is checked against flops alone: slice number, ``out`` and ``gen`` at
the tagged index. It never reads the banks, so the banks' read ports serve
release alone. A return that does not match is dropped, ``RETURN_DROPS``
counts it and ``BADTAG`` keeps its tag for software. Returns are one per
cycle and never wait for egress.

Release takes the head when it is allocated and done, reads its bank and, one
cycle later, puts the descriptor and its verdict into a two-entry output
buffer that drives ``pb_out``. One descriptor leaves per cycle while
``pb_out_ready`` is high. Because an entry is read only after its return or
its timeout, its S1 write has always landed long before, and the head read and
the S1 write never address the same entry.

The tail skips a quarantined entry one cycle after reaching it, whether or
not a descriptor waits, and waits on a cancelling entry until the top answers,
which takes a few cycles. The head moves over entries that were already
released, one a cycle. After a flush of a full ring this delays the next head
by up to 256 cycles.

Head-age timer, cancel and quarantine
-------------------------------------

A lost return or a stopped engine must not hold a port for ever. The
head-age timer counts the cycles during which the head is allocated and not
done, and restarts whenever the head moves. When the count reaches
``AGE_LIMIT`` the head is released with verdict 15 and ``TIMEOUTS`` counts
one. A limit of 0 turns the timer off, and a nonzero limit below 16 acts as 16
so that the head's word has always left S5 by then. What happens next depends
on where the head's word is.

Words go to the top in allocation order, so the head's word is always the
oldest ungranted word of the slice. If it is still in the slice, it can only
be in the dispatch output register, and it is removed there and never sent.
If it has been handed to the top skid, the slice sends ``disp_cancel`` with
its index. The top drops it and answers ``disp_drop``, unless the word is
granted in that same cycle, in which case the grant wins and the answer is
``disp_grant``. The slice follows its
words in the top with a small FIFO of indices handed over and not yet granted
or dropped.

A word that was granted cannot be recalled. Its entry is quarantined: it has
left the reorder order but keeps ``out`` set, and the tail skips it. Its late
return frees it and counts in ``LATE_RETURNS``. Without quarantine the index
would be reused, and after two reuses ``gen`` would be back at its old value,
so the late return would hand its verdict to an unrelated packet.

``SLICE_FLUSH`` frees every quarantined entry of a slice at once. It is meant
for an engine that will never return (one that was reset or removed).
Software must not flush while a quarantined word may still come back, because
after a flush the index can be reused twice and a late return could then match
the new packet. The quarantined count in ``SLICE_STATE`` shows what a flush
would free.

While an engine is stopped, every one of its words still costs its port up to
``AGE_LIMIT`` cycles at the head, and the words queued behind it wait. Under
uniform traffic one word in sixteen targets the stopped engine, so a port moves
about sixteen descriptors per ``AGE_LIMIT`` cycles until software acts.
Lowering ``AGE_LIMIT`` for the outage shortens that.

Return and timeout at the head
------------------------------

A return and the head-age timer can meet at the head, and the verdict then
depends on which acts first. A return accepted at ``eng_ret`` in cycle c
reaches the slice in c+4 when no other return is ahead of it (see Return
crossbar). The slice registers it, checks it against the entry flops in c+5
and, at the end of that cycle, sets ``done`` and the head's registered copy
of it, which the release decision reads. A timeout in c+5 still wins. The
head is released with verdict 15, and the return frees the entry without
counting in ``LATE_RETURNS``. After a timeout before c+5 the entry is
quarantined and the return counts as a late one. From c+6 on the head leaves
with its verdict.

.. list-table:: A return against the head-age timer
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Event
   * - c
     - Return accepted at ``eng_ret``
   * - c+4
     - ``ret_valid`` high at the slice, return registered for the check
   * - c+5
     - Checked against slice number, ``out`` and ``gen``. ``done`` and the
       head's copy are set at the end of the cycle, and a timeout in this
       cycle still wins
   * - c+6
     - Release with the returned verdict, if the entry is the head

On the timer's side, a descriptor accepted at ``pb_in`` in cycle a is
allocated at the end of a+1 and is the head from a+2 at the earliest, so with
a limit L it times out in a+2+L at the earliest. A descriptor whose return was
accepted in cycle c can therefore leave with verdict 15 only when a+2+L is no
later than c+5. These 5 cycles after acceptance are the window in which a
return can still lose to the timeout. Every return served ahead of it, at its
slice's arbiter or in its engine's FIFO, widens the window by the cycles it
waits. The release reaches ``pb_out`` two cycles later at the earliest, and
later under back-pressure, so the testbench judges such a timeout from the
cycles of acceptance and return rather than from the egress, against the
5-cycle window.


Top
===

Dispatch crossbar and credits
-----------------------------

Each slice feeds a three-entry skid at the top with a registered ready. The
skid keeps the target engine of each word one-hot beside the word, so the
request needs no decoding. Each engine has a round-robin arbiter over the
slices whose offered entry targets it, and the slice after the last winner
has priority. The arbiter picks one slice a cycle while the engine's
outstanding count is below its ``LIMIT``, and its choice is registered.

The chosen entry leaves the skid in the next cycle, which is the cycle we
call the grant, and its word is loaded into the engine's output register
then. The arbiter therefore never drives the skid's pop logic in the cycle
in which it decides, and no single-cycle path runs from a skid through the
arbiters spread along the spine and back. While an entry waits for its pop,
the skid offers the entry behind it, so a slice can still send one word a
cycle and no entry is chosen twice. Only the offered entry competes, so a
word that waits for a busy engine holds up the words behind it. The slice
learns of the grant from ``disp_grant`` one cycle after it, in the cycle in
which the word is on ``eng_disp_data``.

.. list-table:: One word through the dispatch crossbar
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Event
   * - t
     - Word in the slice's dispatch output register, taken by the skid
   * - t+1
     - Offered at the head of the skid, chosen by its engine's arbiter, the
       outstanding count rises at the end of the cycle
   * - t+2
     - Grant: the word leaves the skid into the engine's output register,
       and the skid offers its next entry
   * - t+3
     - ``eng_disp_valid`` high and ``disp_grant`` pulses

A cancel acts on the head of the skid in the cycle in which it arrives. If
the head leaves on a grant in that cycle, the grant wins. Otherwise a head
with the cancelled index is removed and ``disp_drop`` pulses one cycle
later. The arbiter may have chosen that same head in the cancel cycle, and
its choice is then discarded, so the engine gets no word in the next cycle.
This costs one slot per cancel, and cancels come only from timeouts.

The outstanding count of an engine rises by one per choice of its arbiter,
one cycle ahead of the grant, and falls by one per ``eng_disp_credit``
pulse. Counting the choice keeps the check against ``LIMIT`` exact with the
registered grant. A credit that arrives at zero is dropped and
``CREDIT_DROPS`` counts it. Because there is one raw count per engine and the
weight is applied only in the ranking, ``LIMIT`` and ``WEIGHT`` can be
rewritten at any time without corrupting the accounting. A limit lowered below
the count only stops grants until the count falls below it.

Load ranking and promotion token
--------------------------------

The load of engine e is its deficit::

   deficit[e] = outstanding[e] * WEIGHT[e] + charge[e]

The charge is the provisional load of recent promotions. Each promotion adds
``PROMO_CHARGE`` to every engine the new entry uses (saturating at 255), and
each charge decays by one every eight cycles while nonzero. A pipelined
selector finds the four engines with the smallest deficit (a tie goes to the
lower engine number) within four cycles and publishes them to every slice as
``promo_set``. Together with the token this sends each new elephant to the four
engines that are lightest after all earlier promotions.

Return crossbar
---------------

Each engine's return is registered at its port, in the north strip beside
the engine's pins, and then goes into a four-entry FIFO with a registered
``eng_ret_ready``, which stores the target slice one-hot from the tag's slice
field. Each slice has a round-robin arbiter over the sixteen entries offered
to it and takes one return a cycle. As in the dispatch crossbar the choice is
registered, the chosen entry leaves its FIFO one cycle later and is
registered onto ``ret_valid`` and ``ret_data`` then, and meanwhile the FIFO
offers its next entry. An engine can still return one word a cycle, and a
return reaches its slice's ``ret_valid`` four cycles after it was accepted
at ``eng_ret``. Returns of one engine keep their order.

The port register was added after run T3, whose worst placed path ran from
``eng_ret_valid`` at the north edge to the FIFO's load logic in the spine
(-103.6 ps at SS). With the register, the port's only load is a flop, and
the FIFO's decode gets a whole cycle. An entry loaded at the end of cycle c
is offered in c+1 and leaves at the end of c+2, so two entries are held in
steady flow. The ready is computed without the pop of the next cycle, which
is not known at the FIFO, and it must leave room for the word in the port
register as well. Whether that word exists depends on the port's valid in
the same cycle, so the ready assumes one whenever it was high itself, which
keeps the port out of the ready's logic. That makes four entries: two in
flow, one for the word in the port register and one for the word that the
ready admits.

Registers and the APB crossing
------------------------------

The register file is in the core domain. The APB slave on ``pclk`` carries one
access at a time across with a four-phase handshake. It holds address, write
flag and data stable and raises a request, the core synchronizes the request
through two flops, performs the access on its rising edge and raises an
acknowledge with the read data held stable, and the APB side synchronizes the
acknowledge and completes the access.

The core side decodes the address in the first cycle of an access and
registers the result. The writes and the local read mux use that registered
decode in the second cycle, so neither the decode nor the sixteen-way mux of
the engine registers is a single-cycle path to the register file's flops.

Configuration and status pass through one register stage per column of
slices, placed next to that column in the spine, so the register file never
drives a slice pin across the die in one cycle. Column c holds slices 2c
(south row) and 2c+1 (north row). The stage carries ``THRESHOLD``,
``AGE_LIMIT``, ``SPREAD`` and ``status_sel`` once per column, and the epoch,
flush and clear pulses of its two slices. The epoch pulse, from a ``CTRL``
write or from the ``EPOCH_PERIOD`` timer, has the same delay in every column
and reaches all slices in the same cycle. The stage also registers the status
word of one of its two slices on the way back, chosen by a row flag that goes
out with ``status_sel``.

.. list-table:: Core side of an APB access
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Event
   * - s
     - Rising edge of the synchronized request, address, write flag and data
       captured
   * - s+1
     - Address decoded and registered, ``status_sel`` and row flag
       registered, local read words muxed
   * - s+2
     - Write into the register at the end of the cycle, local read word
       selected, ``status_sel`` taken by the column stages
   * - s+3
     - New value and pulses at the register file's outputs, taken by the
       column stages. The slice sees ``status_sel`` and registers its word
   * - s+4
     - New value and pulses at the slices. Status word registered in the
       column stage
   * - s+5
     - Read data registered
   * - s+6
     - Acknowledge raised

Every configuration value and pulse therefore reaches the slices one cycle
after it leaves the register file.


Latency and throughput
======================

A descriptor that finds the intake empty, a free tail entry, an empty
dispatch queue, a credit at its engine and no other slice ahead of it there
reaches its engine ten cycles after it was accepted:

.. list-table:: Uncontended dispatch latency
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Where the descriptor is
   * - 0
     - Accepted at ``pb_in`` (valid and ready high)
   * - 1 to 6
     - S0 to S5 in the slice
   * - 7
     - S6, the slice's dispatch output register (queue bypassed)
   * - 8
     - Head of the top skid, chosen by the engine's arbiter
   * - 9
     - Grant, the word leaves the skid into the engine's output register
   * - 10
     - ``eng_disp_valid`` high

The bound is 10 cycles, so no cycle is left. The bound holds only for such an
uncontended descriptor. Three slices that want one engine in one cycle are
served over three cycles, and waits for credits or for the arbiter (up to
seven cycles) come on top. The testbench asserts the bound on uncontended
descriptors and the workload run reports the distribution of the rest.

The required rate is 600 M descriptors/s a port, which is 600 / 900 = 0.667
descriptors a cycle. The slice itself takes one a cycle. The limit is
head-of-line blocking in the crossbar, since only the head of each slice's
skid competes. A saturated model of eight heads that each pick one of sixteen
engines uniformly at random, with one round-robin grant per engine per cycle,
settles at 0.79 descriptors a cycle per port (711 M/s), which is 18% above the
requirement. Traffic concentrated on fewer engines lowers it, and spread over
only eight engines the same model gives 0.62 (558 M/s), below the
requirement. The requirement is therefore met for traffic whose engines are
chosen uniformly over the sixteen, as in the bench's workload run, whose
slowest port takes 706.3 M/s. No bench run measures traffic on eight engines.

For an engine to take one word a cycle, its ``LIMIT`` must cover the credit
round trip. A word chosen by the arbiter in cycle g, which counts it, is on
``eng_disp_data`` in g+2. If the engine pulses its credit d cycles later, in
g+2+d, the top registers the pulse and the count falls at the end of g+3+d,
so the next choice against that credit comes in g+4+d. One word a cycle thus
needs ``LIMIT`` of at least d + 4, and the reset value of 8 serves an engine
that credits within four cycles of receiving a word.


Resets
======

Both resets are asynchronous at the pins and synchronized inside their domain
by a two-flop synchronizer, and then act as synchronous resets, because ASAP7
scan flops have no asynchronous reset. The top's core registers take the
synchronizer's output (``core_rst_n``). The slices take it one cycle later
from a top register (``slice_rst_n_q``), which the APB side also synchronizes
to see the core reset, and each slice registers it once more at its boundary.
The top's core registers therefore take their reset values at the third
``clk`` edge after ``rst_n`` falls and the slices at the fifth, and both leave
reset after the same number of edges once ``rst_n`` rises.

The reorder gens have a reset of their own, the cold reset (see Reorder
buffer). The top synchronizes ``presetn`` on ``clk`` as well
(``u_cold_reset``) and drives the slices' ``cold_rst_n`` from a register
beside ``slice_rst_n_q`` (``slice_cold_rst_n_q``), which is low only while
the core reset and the APB reset as seen on ``clk`` are both low. Each slice
registers ``cold_rst_n`` at its boundary like ``rst_n``, and the gens are all
it resets.

``rst_n`` must stay low for at least 36 ``clk`` cycles, which is four
``pclk`` periods, so that the APB side sees the core reset and ends the access
in flight. ``presetn`` must stay low for at least four ``pclk`` periods. What
each reset does alone, what the ports show and how an access right after a
reset ends are given in *Elephant-flow dispatcher: interface specification*,
section Resets.


Test
====

The design is full scan with clock gating. Each slice has four chains on
``scan_in[3:0]`` and ``scan_out[3:0]``, which the top brings out as
``scan_in[4p+3:4p]`` for slice p. The top's own core flops form four chains
on bits 35 to 32, and its ``pclk`` flops one chain on bit 36. No chain mixes
clocks or ends on the first stage of a synchronizer. In the RTL the scan
outputs are tied low, and the flow inserts the scan flops and stitches the
chains.

Clock gates come from synthesis. The RTL writes plain enables and no clock
gate, Yosys maps groups of enabled flops onto ``ICGx1_ASAP7_75t_R``, and the
flow connects the test enable (``SE``) of every gate to ``scan_en``, so the
gated flops shift in ``shift`` mode. Before the gates are made, synthesis
rebuilds every register that has both a synchronous reset and an enable so
that its enable is the enable or the reset, and it stops with an error if any
register is left with a reset that its gate could block. A gated register
therefore always sees its reset. Groups of fewer than eight flops keep an
enable mux instead of a gate.

``test_mode`` is held high for the whole scan test. It bypasses the three reset
synchronizers and the slice's two boundary registers, so that at a capture
edge every reset comes from a pin or from a scan flop.

.. list-table:: Resets in functional and test mode
   :header-rows: 1
   :widths: 16 24 30 30

   * - Registers
     - Reset
     - Functional mode
     - Test mode
   * - Top, ``clk``
     - ``core_rst_n``
     - ``rst_n`` through the core synchronizer
     - The ``rst_n`` pin
   * - Top, ``pclk``
     - ``apb_rst_n``
     - ``presetn`` through the APB synchronizer
     - The ``presetn`` pin
   * - Every slice
     - The slice's ``rst_n``, driven by ``slice_rst_n_q``
     - ``slice_rst_n_q`` registered once more in the slice
     - ``slice_rst_n_q`` directly
   * - Reorder gens of every slice
     - The slice's ``cold_rst_n``, driven by ``slice_cold_rst_n_q``
     - ``slice_cold_rst_n_q`` registered once more in the slice
     - ``slice_cold_rst_n_q`` directly

The resets are synchronous, so they act only at capture edges. During shift
``scan_en`` makes every scan flop take its scan input and opens every clock
gate, so the reset values play no part. At a capture edge the top's registers
see the ``rst_n`` and ``presetn`` pins, and every slice register sees
``slice_rst_n_q`` (the gens see ``slice_cold_rst_n_q``, which is handled
alike). ``slice_rst_n_q`` is itself a scan flop on one of the top's ``clk``
chains, because the flow replaces every flop by a scan flop and the stitching
stops with an error if one is left off a chain (in run T12 it is flop 1,039
of 2,297 on chain 33). At the first capture edge the slice reset is
therefore the value that the scan load put into ``slice_rst_n_q``, and
automatic test pattern generation sets it from the scan inputs. Each capture
edge loads ``slice_rst_n_q`` from the ``rst_n`` pin, so a second capture edge
sees the pin one cycle late, as in functional use. The slice's boundary
registers stay on their chains, but their values are not used in test mode.
The APB side's synchronizer of the core reset is not bypassed, and its two
flops are on the ``pclk`` chain like every other ``pclk`` flop.

The slice has 6,040 flops after synthesis (run S2), all of them replaced by
scan flops before placement. Four chains of 1,510 flops take 15 us per load at
the 100 MHz shift clock. The chains are stitched once the clock tree is built,
leaf by leaf. Flops that share a clock leaf stay next to each other on a
chain, the leaves follow a serpentine of two-row bands across the core, and
the order is cut into chains of equal length, so each chain covers one
horizontal strip of the slice. A shift path then mostly joins two flops of one
leaf, which needs no hold buffer. Stitched by location before the tree, the
same slice needed 5,972 hold buffers, against 1,079 this way (runs S5 and
S7). Since each chain stays on one clock, no lockup latch is needed. The scan
flop (``SDFHx1``) has only an inverted output, so every stage inverts and the
shift simulation allows for the chain's parity.

A chain that would end on the first stage of a synchronizer swaps that flop
with the one before it. The top's chains take the same rule, and the 32 chains
through the slices leave each slice on its own ``scan_out`` pins, which the
top joins to its ports through output buffers.


Memories
========

Each slice has six ``fakeregfile_128x64`` macros on ``clk``, 48 in the block.
Four hold the sketch rows (one row a macro) and two hold the reorder
descriptor banks. The kit ships a typical-corner Liberty only, so the macros
carry a 10% derate at the other corners and every figure that rests on them is
an estimate. Their read has 218 ps clock to output and their inputs need 50 ps
setup and 50 ps hold. Each of the two clock pins takes 25 fF. The kit's own
Verilog model has other ports, so the project models the macro itself with the
LEF's pins. IR analysis takes 3 mW a macro.


Floorplan
=========

The RTL is frozen at commit ``748a07a``, after the top's crossbars were
pipelined. From then on an RTL change needs a reason from a report, a review
or a failing test. At freeze the slice synthesizes to 31,715 cells and the top
to 45,688 cells of its own, and the outlines below are derived from those
measured cells at 52% utilization, with 12 um channels and the 1.6:1 die.

Three changes followed the freeze. At commit ``e83a84f`` every engine return
is registered at its port ahead of a four-entry FIFO (see Return crossbar),
because run T3's placement report put the worst path from ``eng_ret_valid``
into the FIFO's load logic. It touches the top alone, adds 2,506 cells there
(48,194 of its own) and leaves the slice and both outlines as they were. At
``6202638`` the dispatch queue got an assertion, which synthesis drops. At
``83045ec`` the reorder gens keep their value over a core reset alone and
only a cold reset clears them (see Reorder buffer and Resets), for case C4 of
the design review. That adds a slice input, ``cold_rst_n``, and a
synchronizer and a register at the top, and the slice then synthesizes to
31,435 cells. Both outlines stay as they were.

Slice outline
-------------

The plan's first figure was 24,000 cells, about 3,300 um2, for a square of
about 98 um. The first synthesis replaces it. The 8-entry slice has 4,586 um2
of cells once its flops are counted at the size of their scan twins, and the
six macros take 6 x 8.36 x 33.6 = 1,685 um2. At 52% utilization, which counts
cells and macros over the core, the core needs::

   (4,586 + 1,685) / 0.52 = 12,060 um2

The width is set by the macro row (below) at 121.3 um, so the core is
121.3 x 99.4 um. The height then moves to the nearest whole row, up to four
rows either way, at which the macro row is flush with the north edge and the
macros' M4 pins fall on tracks, which repeats every eight rows (2.16 um). That
gives a core of 121.3 x 99.6 um and, with a margin of four rows all round, a
slice of 123.4 x 101.8 um. After placement the utilization is 52.1% (run S4).

Every signal pin of the slice, its clock pin included, sits on one long edge,
and that edge faces the spine. The slice has 397 signal pins:

.. list-table:: Slice pins by interface
   :header-rows: 1
   :widths: 60 40

   * - Interface
     - Pins
   * - Packet buffer in and out
     - 136
   * - Dispatch, grant, drop and cancel
     - 81
   * - Return
     - 33
   * - Promotion
     - 37
   * - Configuration
     - 53
   * - Status
     - 41
   * - Clock, reset, test and slice number
     - 16

The pins are placed on M5, four tracks (0.192 um) apart, in seven groups in
the order of the data flow from west to east: ingress, dispatch, promotion,
clock with reset and test, configuration and status, return, egress. They take
76 um of the 123 um edge, and the clock pin sits near the middle at x = 59.5 um.

The six macros stand along the edge opposite the pins in three pairs: sketch
rows 0 and 1, sketch rows 2 and 3, and the two reorder banks. A macro has its
210 signal pins on one long edge in M4, at a 0.144 um pitch (every third M4
track), and the two macros of a pair turn those edges towards each other. The
channel of a sketch pair holds the read, forwarding, add and write registers
of its two rows, and the channel of the bank pair holds the descriptor write
and release registers, so most macro nets end in their channel. The backs of
neighbouring pairs touch, and each macro keeps a 2 um keep-out. A sketch
channel is 26 um wide, so that it holds the S2 to S4 registers of its two rows
(about 1,000 flops and gates each); the reorder channel is 19 um, the narrowest
whose rows (15 um after the keep-outs) still get taps. The row is::

   2 x (2 x 8.36 + 26) + (2 x 8.36 + 19) = 121.2 um, on the site grid 121.3 um

Intake, estimate, table and dispatch sit between the macros and the pin edge.
Pin access at the macro edges and at the slice pins, not cell density, is
expected to limit routing here. Each sketch row keeps a 3 x 8 um patch at half
density beside its S3 adder for the late change.

Die outline
-----------

The die is a 1.6:1 rectangle with the slices in two rows of four. The north row
is placed R0 and the south row MX, so that both pin edges face the spine
between the rows. Between slices of one row there are plain channels of 12 um,
and the east and west sides keep strips of 12 um. Port buffers sit in 10 um
strips along the north and south edges::

   width  = 12 + 4 x 123.4 + 3 x 12 + 12 = 553.8 um
   height = 553.8 / 1.6 = 346.1 um
   spine  = 346.1 - 2 x 101.8 - 2 x 10 = 122.5 um

The spine comes out far taller than its wiring needs (below), because the
slice grew wider than planned and the die keeps its 1.6:1 shape.

Packet-buffer ports are on the south edge under their slice's column, and
engine ports on the north edge in engine order, four engines a column. Clock,
APB, resets and test ports enter on the west edge at its south end, next to
the clock source.

Spine
-----

The spine holds the crossbars, the credit counters, the ranking selector and
the register file, and its height is set by horizontal tracks. Across the
middle of the spine every slice's skid has to reach the engines of the
other half, and every engine's return skid the slices of the other half. A
skid sends its offered entry's one-hot request and its head's data, and takes
back its registered grant::

   dispatch: 8 slices x (64 data + 16 request + 1 grant)   = 648 nets
   return:   16 engines x (32 data + 8 request + 1 grant)  = 656 nets

M4 (48 nm pitch) and M6 (64 nm) give 20.8 + 15.6 = 36.5 horizontal tracks per
um, so the 1,304 crossbar nets need 36 um at full use. Status, configuration
and promotion buses add about 560 nets, for 51 um in all. The spine of 122.5 um
has about 4,460 tracks on these two layers, so the buses take about 42% and
M2 stays for local wiring. The top's 17,000 cells (about 2,300 um2 at the
slice's average cell size) use under a tenth of the spine's area, so the spine
is sized by wires and by the slice rows, not by its cells.

Nets that cross a row of slices do so on M7, which the slices leave free. Each
column carries four engines of 100 signal nets north (1,600 in all) and two
ports of 136 nets south. A column of 123 um has about 1,930 M7 tracks, so the
crossings take 26% of them in the north row and 18% in the south row, beside
the M7 vias of the power grid.


Clocking
========

The top builds its own trunk from the clock port at the southwest corner to
the middle of the spine, then a balanced tree along the spine to the eight
slice clock pins and to its own register groups. The farthest slice is a full
diagonal away. From the port to the middle of the spine is about 360 um, and
from there to the farthest slice clock pin another 200 um, so the tree covers
about 550 um before it enters a slice. The nearer pins are padded to match.

Insertion is at most 595 ps and skew at most 100 ps over every register and
macro clock pin of the block, measured flat. We split it so:

.. list-table:: Insertion and skew split (slow corner)
   :header-rows: 1
   :widths: 50 25 25

   * - Part
     - Insertion (ps)
     - Spread (ps)
   * - Clock port to slice clock pin (top)
     - 330
     - +/- 10
   * - Slice clock pin to slice registers and macros
     - 230
     - +/- 20
   * - Slice registers, flat
     - 560
     - +/- 30
   * - Top registers, balanced to slice register arrival
     - 560
     - +/- 30

The latest sink is then at 590 ps against 595, and the flat skew is 60 ps
against 100, which leaves 40 ps for the fast corner, where wire and cell
delays do not scale alike. The slice's insertion is a fixed target that its
timing views publish at each corner, and the top balances its own registers
to the slice registers' arrival (about 560 ps), not to the slice clock pins
(about 330 ps). Balancing to the pins would clock the top registers 230 ps
early and need hold padding on every net into a slice.

The twelve macro clock pins of a slice (300 fF) are sinks of the tree with
their load counted when the tree is built. Hung on afterwards they would add
about 80 ps to their leaves, push the far macros past 595 ps and need hold
buffers on about 480 macro inputs a slice. The tree builder gives them a
branch of its own and balances it to the flops' arrival, and in the slice that
branch lands at 350 to 400 ps, inside the flops' spread (run S7).

Inside the slice, clock gates decide the shape of the tree. Synthesis makes
one gate for each enable, and some drive 512 flops. A gate costs 50 to 75 ps
at the slow corner, and a tree under it adds more, so the builder pads every
free flop with delay buffers to match the deepest gated branch. The flow
therefore splits each gate by location into copies of at most 24 flops before
the tree is built, which keeps each gated branch to one small level. The
tree's buffers and the gate copies are SLVT. The measured slice tree puts the
mean register arrival 237.5 ps after the clock pin (slow corner, routed, run
S12), against 305 ps with LVT buffers and gates (run S11) and the 230 ps
planned, and the sign-off run measures 46 ps of skew inside the slice. The top
balances its registers to the figure that the slice's final stage writes out.
That stage times the clock pin as the top drives it, from an SLVT BUFx16f.
With the SDC's BUFx2 on the pin the first buffer saw a slow edge and the
figure came out 254.9 ps, 17.4 ps late.

The top's trunk runs from the clock pin up the west strip to the spine and
east along it to the middle. Its repeaters are SLVT BUFx16f, the first at the
clock pin and the rest evenly spaced at most 150 um apart, and its nets have
three times the minimum width and twice the spacing on M4, M6 and M7. M5 keeps
its default width, because the kit bars bends in a wide M5 wire, and the
router made such bends at the trunk's jogs in run T9. From the middle an H-tree of the same
repeaters runs along the spine, with one repeater at the middle of each half
and one under each column of slices, which drives the two slice clock pins
that face each other across the spine. Every slice pin is then the same wire
length (about 700 um) and the same number of repeaters from the clock pin,
and with global-route wires the pins lie within 5 ps of each other, about
298 ps after the clock pin's first repeater (run T6). The second branch at
the middle reaches the top's own flops and gates, and gets delay buffers
ahead of its tree until the top's mean register arrival equals the slices'
pin arrival plus the slice's own figure. The tree stage sets them with
placement wires, and the global route stage sets them again with its own
estimates, which time the long clock wires on the layers they take. Neither
estimate is close enough. On run T13 the global route's estimate put the
slice pins 27 ps early and the top's registers 10 ps late against
extraction, so the routed top registers came out 30.8 ps ahead of the slice
registers and the flat skew was 108.6 ps. A stage after the route therefore
sets the clock once more on extracted wires, by flavour swaps of SLVT BUFx16f
repeaters, whose LVT and RVT flavours have the same outline and pins, so no
wire changes. First each slice pin's repeater takes the flavour that brings
its pin closest to the latest pin (the routed pins spread over 25 ps on T13,
12 ps after the swaps). Then the branch's root repeater and the three below it
take the flavours that give the least skew over the top's registers and the
slices' registers, whose earliest and latest arrival after the pin the
slice's final stage writes out with its mean (168.7 and 253.5 ps on S12). The
macro clock pins arrive earliest in the slice, so matching means alone left
103.6 ps of flat skew (run T13e). On run T13f the root took RVT and the flat
skew at SS came to 89.0 ps with 591.5 ps insertion.

The top's gate copies span at most 40 um and drive their flops with no tree
below them. They are the x5 gate, which has the x3 gate's clock pin load and
a third less output slew at 20 fF. With the x3 gate, the far flop of a copy
with 17 flops saw 67.0 ps at TT in run T11, over sign-off's 60 ps limit for
clock pins. The x5 gate brought it to 64.6 ps (run T12), but those pins were
not behind a gate at all: a BUFx12 leaf of a small register tap stood 60 um
from its ten flops, where the tree builder had left it at the tap. The tree
stage now moves every leaf buffer that drives only flops and gates to the
middle of its loads before legalisation (run T13).


Timing budgets
==============

Setup is checked at SS, 0.63 V, 100 C with 35 ps setup uncertainty and 5% OCV
on cells and nets. The figures below are allocations from library values of
the slow corner. The measured values follow from the first synthesis and
placement.

Sketch loop
-----------

The loop is register to register: S4 word register, 4:1 counter mux with a
registered one-hot select (the half select is part of it), 32-bit add of the
zero-extended length, merge of the sum into its half, and back into the S4
register. The macro's 218 ps clock to output plus its 10% derate (240 ps) is
spent in S2, where the read data is masked, merged with the words in flight
and registered. That is about 350 ps plus setup and uncertainty, so S2 has
close to 700 ps to spare and the macro is not part of the loop.

.. list-table:: Sketch loop at the slow corner
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Clock period
     - 1,111
   * - Setup uncertainty
     - -35
   * - Flop setup
     - -35
   * - Clock OCV on the unshared leaf (about 60 ps of tree, 5% each way)
     - -6
   * - **Available from the launch edge**
     - **1,035**
   * - Clock to output of the S4 register, with 5% derate
     - 170
   * - 4:1 counter mux, registered select
     - 80
   * - 32-bit add
     - 330
   * - Merge of the sum into its half
     - 35
   * - Wire within the macro channel (about 20 um)
     - 40
   * - 5% late derate on the 485 ps of logic and wire
     - 24
   * - **Path total**
     - **679**
   * - **Slack before routing effects**
     - **356**

The base must keep at least 100 ps of slack on this loop after routing, for the
late change described at the end.

Ports
-----

Port budgets count from the mean clock arrival at the registers. The time left
inside the block for a port is the period less the setup uncertainty and the
external delay. A port that passes straight through to a slice shares that
time between the top's route and the slice. The top's share of 250 ps in and
300 ps out covers the port buffer and up to about 235 um of buffered M7 from
the south edge to the pin edge of a north-row slice (10 um strip, 101.8 um of
south slice and 122.5 um of spine). The ingress share cannot grow, because
``pb_in_valid`` reaches the enable of the intake clock gate, whose check is
made against the gate's early clock. A trial at 350 ps missed that check by
83 ps once the slice's tree was built.

Hold padding eats into that share. The hold stage repairs every input
against a minimum delay 45 ps below zero, because its placement estimate of
the input wires was not trusted, and on run T13 ``pb_in_valid[0]`` carried
four hold buffers worth 180 ps at SS while sign-off still found 59.9 ps of
hold slack on it at FF. The flat check then missed setup into slice 0's
intake gate by 32.7 ps. The same stage after the route swaps the hold
buffers of each ingress and engine return input's buffer chain to SLVT, the
slowest first, as long as the input keeps 45 ps of hold slack at FF and TT
in the flow's timing, counting half of each buffer's fast delay as lost. On
``pb_in_valid[0]`` the swaps take 77 ps out at SS for 21 ps at FF. The
flow's timing reads the route's single extraction at every corner and gave
that input 22 ps more hold slack than sign-off, so the kept slack covers
that. The engine and APB ports end on top registers and the top
keeps all of their time.

.. list-table:: Port budgets (ps)
   :header-rows: 1
   :widths: 30 12 12 12 12 22

   * - Interface
     - External
     - Inside block
     - Top
     - Slice
     - Slice constraint
   * - ``pb_in_*`` (valid and descriptor in, ready out)
     - 500
     - 576
     - 250
     - 326
     - 750 in and out
   * - ``pb_out_*`` (valid, descriptor, verdict out, ready in)
     - 450
     - 626
     - 300
     - 326
     - 750 in and out
   * - ``eng_disp_*`` (valid and data out, credit in)
     - 610
     - 466
     - 466
     -
     -
   * - ``eng_ret_*`` (valid and data in, ready out)
     - 555
     - 521
     - 521
     -
     -
   * - ``apb_*`` (on ``pclk``, 10 ns)
     - 4,000
     - 5,965
     - 5,965
     -
     -

The slice constraint is the external delay plus the top's share, used as the
slice's input and output delay on those pins.

The test ports have a budget of half a period of their clock in both modes,
and are timed in the shift mode only. In the functional mode ``scan_en`` is
held at zero, so no scan input is captured and no scan output carries data,
and the top's constraints leave the paths from ``scan_in`` and to
``scan_out`` untimed there. Run T3 showed why this matters: the scan inputs of
the far slices run about 500 um from the west edge, and timed at the core
period they missed by up to 828 ps. The exception holds only while every scan
input reaches nothing but the head of its chain and every scan output is
driven by nothing but a chain end. The floorplan rules check traces that on
each database it reads, and a damaged copy with a scan input wired to a
functional flop fails it.

Between slice and top
---------------------

Every slice output is driven by a register, and every top signal into a slice
comes from a top register. A slice output gets 376 ps from the mean clock
arrival to its pin (an output delay of 700 ps), which leaves the top 700 ps for
the route through the spine and its own logic before the capturing register.
A slice input gets an input delay of 400 ps, which covers the top's clock to
output and a buffered route of about 300 um across the spine, and leaves the
slice 676 ps. Several slice inputs are not registered at the pin (the return
check, the promotion token, the skid's ready, grant and drop, the epoch
pulse), and with a 700 ps input delay those paths failed by up to 186 ps (run
S3). The top's side of every such path starts at a register, so 400 ps is
its real share. The longest top path is the dispatch crossbar, from a skid
head at one end of the spine to an engine output register at the other, about
330 um.

The slice's timing views give every input the 320 ps slew limit of the cells
behind it, which the view writer leaves out. Without it the top's placement
left an input wire of 233 um on one small buffer, with a 1.19 ns ramp at the
slice pin that no check flagged (run T10).

``slice_id`` is the exception. The top ties it to the slice's number, so it
never changes, and the slice bounds it at one cycle with no hold check. With
a 400 ps budget and a zero minimum it was padded for hold with three buffers
(70 ps) that then broke its setup to a clock-gate enable by 26.7 ps (run S10).


Power grid and IR drop
======================

The top's grid is on M8 and M9 with M7 vias down to each slice's M6 straps and
to the spine's own grid. The 3% static drop is shared between the levels
because their drops add. The slice gets 1% (7 mV at the 0.7 V typical corner),
measured from the M6 straps where the top lands, and the top gets 2% (14 mV),
measured from the block pins to those landings. The top carries the current of
all eight slices over the longer distance from the die edge, so it takes the
larger share. The 48 macros alone draw 144 mW, about 206 mA at 0.7 V, 26 mA a
slice. The total follows from the power of the workload run.

The slices draw most of the current. In run T9 each slice took 59.8 mW of the
block's 506 mW, about 85 mA a supply on 12,600 um2, four times the die's mean
density. Sign-off sees a slice as one instance and feeds its current into the
middle of each of its M6 straps, so the top's straps must reach those middles.
The grid that follows is:

========  ========================================  ===============
Layer     Straps (each supply)                      Pitch
========  ========================================  ===============
M7        two of 0.608 um, in a group of four       5.4 um
          (VDD, VSS, VDD, VSS) 0.2 um apart
M8, M9    2.0 um, the widest the layer allows       5.4 um
========  ========================================  ===============

M7 straps may be at most 0.64 um wide and no even multiple of 32 nm, so
0.608 um is the widest that the deck accepts. The slices stand 135.216 um
apart, 0.216 um off a whole number of 5.4 um pitches, so the middle of one M7
group lies within 0.4 um of the middle of every slice, and each supply has a
strap edge 0.1 um from it and a second strap 1.5 um away. With M7 pairs every
10.8 um and M8 and M9 straps of 1.6 um every 21.6 um, run T9 dropped 8.6%
under slice 0. The present grid, drawn on T9's layout with T9's power, dropped
1.80% (VDD, a trial outside the flow, pessimistic because the generator drew
only half of the M8 and M9 straps on that layout). One 0.608 um pair in the
same trial dropped 2.30%. The result of record is the sign-off run in the run
table.

The chip feeds the block from flip-chip bumps over it. We take a square array
at a 43.2 um pitch (eight strap pitches), with VDD and VSS alternating like a
checkerboard, so that each supply has a bump every 61 um on the diagonal. The
array's columns stand midway between a VDD and a VSS strap, so that a bump's
16 um pad covers three M9 straps of its supply. The sign-off IR analysis feeds
each of those straps at three points 6 um apart along the pad, 52 bumps for
each supply (``signoff/dispatcher.bumps.toml``, written by ``make bumps``).


Protocol models
===============

Two Murphi models check the parts where the order of events decides
correctness. They are run by ``make model`` outside CI with Rumur (the
generated C compiled with ``-O2 -mcx16``), each well under five minutes, and
the same target rebuilds variants with each original rule put back and
requires each of them to fail.

The dispatch protocol model holds one slice's reorder buffer of two entries
with a one-bit generation, the top's two-entry skid for that slice, the
crossbar and two engines with a credit limit of one. Handover, grant, cancel,
drop, engine consumption, credit, return (lost and duplicate ones too),
timeout at any cycle, quarantine and flush are messages, and a message that a
state does not expect is an error. It checks that every entry is in exactly
one state (free, queued, in the top skid, at an engine, awaiting release,
quarantined), that a released descriptor carries its own verdict or the
timeout code, that release order equals allocation order, that no word
reaches an engine after its descriptor was released, and that from every
state the slice can still drain with working engines. It explores about
500,000 states in about ten seconds. It leaves out more than one slice,
round-robin order, races inside one clock cycle (the testbench covers those),
the sketch and table, counters and status, egress back-pressure, APB and reset.

The sketch pipeline model follows one row's stages S1 to S4 cycle by cycle
with two words of two counters, two flows and up to five descriptors of one or
two bytes, with the macro's registered read, the epoch-valid flops, the
forwarding and an epoch pulse in any cycle. It checks that every estimate
equals the bytes of its counter since the start of its epoch including its
own, that no update of an older epoch writes or is forwarded into the newer
one, and that the macro never sees a read and a write of one word at one edge.
It explores about four million states in about ten seconds. It leaves out the
other three rows and the minimum, S0 and S5, intake stalls and reset.

.. list-table:: Findings of the models
   :header-rows: 1
   :widths: 34 40 12 14

   * - Counterexample
     - Fix in the design
     - Model
     - Test
   * - The tail skips a quarantined entry, its late return frees it before
       the head arrives, and the head then waits at a free entry while the
       tail reuses it, so a newer descriptor leaves first
     - Head and tail carry a wrap bit, and the head skips every entry with
       ``alloc`` clear while it has not reached the tail
     - Dispatch
     - ``model_cex``
   * - A flush while the engine still holds the word lets the stale return
       match the index after two reuses
     - Software rule: ``SLICE_FLUSH`` only after the engines that held the
       quarantined words were reset (see the interface specification)
     - Dispatch
     - ``engine_stop``
   * - An S4 write-back and an epoch pulse at one edge leave old bytes valid
       if the set wins
     - The clear of the epoch-valid flop wins
     - Sketch
     - ``model_cex``
   * - A one-bit epoch aliases when pulses are one or two cycles apart, so an
       update two epochs old writes or is forwarded
     - Each update carries a live flag that any pulse clears, so pulses may
       come at any spacing
     - Sketch
     - ``epoch``

The models also settled these choices. A cancel that meets the grant of its
word in one cycle loses to the grant, and the entry is quarantined. A return
checked in the cycle of its head's timeout frees the entry and is not counted.
An engine returns at most once per word, and a duplicate must arrive before
the index is reused twice, which at one descriptor a cycle is at least 256
cycles.


Late change
===========

A customer wants longer epochs, and over a long epoch a counter can wrap. A
row counter can collect a whole port's traffic, and at 400 Gb/s (50 GB/s) 2^32
bytes take 86 ms. The change, delivered as a second revision, makes all four
counter adders saturate at 0xFFFFFFFF instead of wrapping, and adds one sticky
meter-saturated bit per slice that software reads and clears over APB. It is
about 140 gates and one flop in the slice, and one read bit at the top.

The base keeps these ready for it:

* At least 100 ps of setup slack on the sketch loop after routing. Saturation
  puts the adder's carry out onto 32 bits and adds one gate level, about 90 ps.
* Free sites beside each row's adder in the macro channels, since the change
  may add or move at most 300 cells a slice and moves no macro, pin, clock tree
  or grid.
* The spare status output ``status_spare``, tied low in the base, which the
  top reads as bit 24 of ``SLICE_STATE`` once the change is in. In the base
  that bit reads 0.
* The spare status-clear input ``status_spare_clear``, unread in the base but
  already driven by the top from bit 5 of ``SLICE_CLEAR``. The sticky bit can
  then be cleared over APB with no new top logic beyond the read bit.

The new flop joins an existing clock leaf next to the adders and an existing
scan chain, and its reset reaches it through the clock gate's enable like any
other gated register. The
change is proven equivalent to the patched RTL and signed off again at the
same targets.

Behaviour of the late-change revision
-------------------------------------

In S3 each row adds the descriptor's length to the selected counter as before.
When the 32-bit sum carries out, the counter takes 0xFFFFFFFF instead of the
wrapped sum, and the saturated value is what S4 writes back and forwards. A
sum of exactly 0xFFFFFFFF is not a saturation. Once a counter holds
0xFFFFFFFF, every later add to it in that epoch saturates again.

The meter-saturated bit is set by the clock edge that ends S3 of a live update
(one of the current epoch) whose add carries out in any of the four rows. So
it reads 1 from the cycle in which that update is in S4, and never earlier.
It stays set until one of these clears it:

* ``status_spare_clear`` high at a clock edge, which software raises by
  writing 1 to bit 5 of ``SLICE_CLEAR``;
* the core reset.

A clear and a saturating add at the same edge leave the bit set, so no
saturation goes unreported. The epoch pulse does not touch the bit. Counters
of the new epoch start from zero, and the bit keeps recording that a counter
of an earlier epoch saturated until software clears it.

The slice drives the bit on ``status_spare``, and the top returns it as bit 24
of ``SLICE_STATE``. A write of 1 to bit 5 of ``SLICE_CLEAR`` reaches the slice
through the same two registers as the other clear bits, so a read that follows
the write's APB completion already sees the cleared bit.

To reach saturation in a test, one flow of maximum-length descriptors (16,383
bytes) needs 262,161 descriptors in one epoch, which at one descriptor a cycle
is about 0.3 ms of simulated time.
