===============================================
Elephant-flow dispatcher: design review
===============================================

Before design work started, the plan was read by reviewers who had no part in
it and had only the requirements and the plan. They worked concrete cases
through it step by step (area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
design's own hazards), recomputed its budgets and reported only faults that
they could show with a failing case. Findings R1 to R11 came from that
review. Cases C1 to C3 were found afterwards by reading the fixed plan the
same way, and their fixes changed the architecture. Case C4 was found in the
design after the RTL freeze, and its fix was reviewed again the same way,
which gave findings R12 to R16. Every fix is part of the
design as described in *Elephant-flow dispatcher: design specification*.

Run names are those of the top-level testbench. The physical checks are the
flat insertion and skew script and the table of runs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With a 4-entry dispatch queue and six stages that never stall, intake
       admits four descriptors and then waits for the first to reach the
       queue. A port takes 4 in 7 cycles (514 M/s, 450 M/s with the skid).
     - high
     - The queue has 12 entries, which covers S0 to S6, the registered ready
       and the intake skid.
     - ``burst`` (``pb_in_ready`` high throughout), ``workload`` throughput
   * - R2
     - All ports start together and every port's heaviest flow crosses the
       threshold in the same cycle. All eight take the one published engine
       set, four engines are offered 5.3 descriptors a cycle and the ports
       fall to 450 M/s while twelve engines idle.
     - high
     - The top ranks all sixteen engines and charges each promotion's engines
       a provisional load at once. The fixed rank groups of this fix were
       replaced under C3.
     - ``elephants``
   * - R3
     - Checking a return's handle needs a read of the tagged bank, whose one
       read port release already uses at full rate, so release slips. A
       prefetch issued before its entry's write lands releases the previous
       descriptor.
     - high
     - Returns are checked against flops only (slice, index, gen,
       outstanding) and a dropped return's tag is kept for software. Release
       reads an entry only after its return or timeout, long after its write.
     - ``returns``, ``burst``
   * - R4
     - Top registers were balanced to the slice clock pins (about 330 ps)
       while slice registers sit at about 560 ps. Flat skew is 190 to 230 ps
       against 100 ps, and every net from top to slice needs hold padding at
       the fast corner.
     - high
     - The slice's insertion is a fixed target published in its timing views,
       and the top balances its registers to slice register arrival. The
       slice's final stage writes its mean register arrival (310 ps), and the
       top's register branch gets delay buffers until it matches.
     - Flat insertion and skew script at every corner (``make
       clock-insertion``); slice alone in run S8, flat not yet run
   * - R5
     - Macro clock pins (25 fF each, 300 fF a slice) hung on after the tree is
       built add about 80 ps to their leaves, push the far macros past 595 ps
       and need three hold buffers on each of about 480 macro inputs.
     - medium
     - Macro clock pins are sinks of the register tree with their load
       counted from the start. The tree builder balances their branch to the
       flops (350 to 400 ps at SS, inside the flops' spread).
     - Flat insertion and skew script (macro clock pins included), hold
       buffer count in the table of runs (1,079 in run S7)
   * - R6
     - One lost return leaves its entry never done, release stops and the
       port stops within 256 descriptors. A stopped engine does this to every
       port within about 0.3 us.
     - medium
     - A head-age timer per slice, with its limit in an APB register,
       releases the head with verdict 15 and counts it. Extended under C1 and
       C2.
     - ``returns``, ``engine_stop``
   * - R7
     - A short ``rst_n`` after the core acknowledged a write lets the core
       leave reset with the request still high and perform the write again,
       while the APB side reports an error. A ``presetn`` after the request
       crossed cannot stop that write.
     - medium
     - ``rst_n`` lasts at least 36 ``clk`` cycles (four ``pclk`` periods) and
       ``presetn`` four ``pclk`` periods. The core acts only on a request that
       rises after its reset. An access that overlaps a core reset ends with
       ``apb_pslverr`` and reset values, and a write that already crossed may
       land on an APB reset alone.
     - ``reset_core``, ``reset_apb``, ``reset_min``
   * - R8
     - The frozen slice has only a spare output, so the late change's sticky
       bit could be cleared only by reset or by the epoch pulse. A flop on a
       gated leaf could also miss its synchronous reset.
     - medium
     - A spare status-clear input, driven in the base by the top's
       write-one-to-clear decode and unread by the slice until the change.
       Synthesis puts the reset into every clock gate's enable and stops if a
       register's reset could be blocked by its gate.
     - Testbench runs of the patched RTL (set, read, clear, hold across
       epochs), four-state reset simulation
   * - R9
     - A weight written from 4 to 1 with ten descriptors outstanding leaves a
       backlog of 30 that never returns. A credit limit changed in mid-traffic
       lets an engine overflow its queue.
     - medium
     - One raw outstanding count per engine (a credit at zero is dropped and
       counted), grants while the count is below the limit, and the weight
       only in the ranking.
     - ``rewrite``
   * - R10
     - Three slices want one engine in one cycle and round robin serves the
       last at 11 cycles, so an assertion of the 10-cycle bound on every
       descriptor fails.
     - medium
     - The bound is stated for a descriptor that meets no contention. The
       testbench asserts it on those and the workload reports the rest.
     - Latency assertion in every run, distribution in ``workload``
   * - R11
     - One queue head per slice limits uniform traffic to about 0.79
       descriptors a cycle (711 M/s). That is above 600 M/s, but traffic
       concentrated on fewer engines lowers it.
     - medium
     - No change. The workload measures the figure, and a queue split by
       engine group is the remedy if it falls short.
     - ``workload`` (throughput goal of sign-off)
   * - C1
     - An entry times out while its word sits at a stopped engine and is
       released. Its index is reused twice, so its gen is back at the old
       value, and when the engine resumes, the late return matches the new
       packet, which leaves with the old verdict.
     - high
     - A timed-out entry whose word was granted is quarantined. The tail and
       the head skip it until its late return or a flush frees it.
     - ``returns``
   * - C2
     - An engine stops. Its words sit at the head of the top skid of every
       slice that sent one and block that slice's later words to other
       engines. The timer releases the reorder head, but the word stays in the
       skid, and all eight ports stop.
     - high
     - A timed-out word that was never granted is removed in the slice or
       cancelled from the top skid. A grant in the same cycle wins and the
       entry is then quarantined.
     - ``engine_stop``, ``model_cex``
   * - C3
     - With fixed rank groups, slices 3 and 7 always take ranks 12 to 15, so
       the elephants of those two ports go to the four most loaded engines.
       Promotions in one cycle also miss each other's charges.
     - medium
     - Every promotion takes the four lightest engines. A token lets one
       slice promote every 8 cycles, so each promotion sees the charges of
       the earlier ones.
     - ``elephants``
   * - C4
     - Port p sends four descriptors (indices 0 to 3, gen 1), its engines
       hold them, and ``rst_n`` goes low for 36 cycles. The reset clears
       every gen, so the next four descriptors again take indices 0 to 3
       with gen 1. The held return for index 0 (verdict 7) matches the new
       descriptor, which leaves with verdict 7, and ``RETURN_DROPS`` stays 0.
     - high
     - A core reset alone keeps the gens, and only a cold reset (both resets
       low together, as at power-up) clears them. The first use of an index
       after a core reset then carries the other gen.
     - ``reset_core`` (held returns over a core reset on every port)
   * - R12
     - The two resets meet within a cycle or two. The synchronizers may or
       may not see them low together, so the gens may or may not be cleared,
       and a held return may match.
     - medium
     - Documents: the gens are kept when ``presetn`` stays high from one
       cycle before to one cycle after the core reset, cleared when both are
       low together for three cycles, and either in between.
     - none (no run drives a one- or two-cycle overlap)
   * - R13
     - ``presetn`` is released before ``rst_n`` falls, each at its minimum
       length. No cold reset happens, the gens keep their power-up values
       and the first descriptor's gen is unknown.
     - medium
     - Documents: a cold reset is the required power-up reset, with its own
       minimum length, and is needed again after a scan test.
     - four-state reset check (starts with a cold reset)
   * - R14
     - A duplicate return held over a core reset, for a use of its index
       before the last one, matches the first use after the reset.
     - low
     - Documents: the limit counts allocations on both sides of the reset.
     - none
   * - R15
     - A held return accepted at ``eng_ret`` before the second use of its
       index is checked after that use's grant, behind other returns at the
       slice's arbiter, and matches.
     - low
     - Documents: the limit applies when the slice checks the return.
     - none
   * - R16
     - A descriptor accepted in the last cycles before the reset takes effect
       may toggle its entry's gen and then be lost, so the gen of the first
       use after the reset cannot be read from the ports.
     - low
     - Documents: after a core reset alone that gen is free, apart from
       differing from any word of the index still at an engine.
     - ``reset_core`` (the scoreboard accepts either gen for such entries)
