# Dufur-LBD elephant-flow dispatcher

The dispatcher sits between the packet buffer's eight 400G ports and sixteen
inspection engines of a load-balancer ASIC. For each descriptor it meters the
bytes of its flow in a count-min sketch, promotes heavy flows to an elephant
table that spreads their sub-flows over the four least loaded engines, sends
every descriptor to an engine, and hands it back to its port in arrival order
with the engine's 4-bit verdict. It is built in ASAP7 at 900 MHz as two
levels: the hardened slice `dispatcher_slice`, placed once per port with six
128x64 register-file macros, and the top `dispatcher` with the dispatch and
return crossbars, the engine credit and load counters and the APB registers.

![Routed top of run T12b](doc/images/dispatcher_routed.png)

The picture is the routed top of run T12b, drawn from its final GDS by
`flow/scripts/gds_image.py`. The eight slices (dark) stand in two rows of
four with their pin edges facing the spine, and each holds its six
register-file macros (grey) along the far edge. The top's own M6 wires (blue)
fill the spine, and its M7 wires (orange) cross the slices to the engine ports
on the north edge and the packet-buffer ports on the south edge. Power straps
are left out.

**The design is not signed off.** The first `make signoff` from a clean
checkout (build C1, record *Clean build C1*) rebuilt the slice and the
late-change slice bit for bit as runs S12 and E2, and the slice's sign-off run
in it gives SIGNOFF PASS. Its top, run T14, misses the project's flat checks
by a few picoseconds: insertion 597.9 ps at SS against 595 ps, flat setup
-2.2 ps at SS on an engine return input and flat hold -5.3 ps at FF on engine
dispatch outputs, and its sign-off run (28 checks passed, the deck
included) fails only the port registers' clock skew (61.7 ps at SS against
55.6 ps, T13g 50.9 ps). The port budgets' reference is the cause of the last two:
the flow and the sign-off command count them from the mean arrival at the
top's own registers, the flat check from every register of both levels. C1
stopped before the late change's top.

Built stage by stage, the base passes everything: the slice on run S12 and
the top on run T13g each give SIGNOFF PASS (top: setup +16.6 ps at SS, hold
+8.2 ps at FF, 30 checks), and every own check passes on T13g: flat insertion
591.5 ps and skew 89.0 ps at SS, flat setup +0.3 ps at SS and hold +1.9 ps at
FF, the floorplan rules and the scan shift of all 37 chains.

The late change is built as a second revision from patches in `eco/` and a
patch stage on the base's routed databases. Its slice (run E2, 165 cells
added and none moved) gives SIGNOFF PASS, with the patched layout proven
equivalent to the patched RTL. Its top is not signed off: run E3 failed the
slew check on the read bit's long wires (440.6 ps against 320 ps), and run
E3b, with the pin buffers at their pins, still left 464.5 ps at one mux gate.
The patch script now puts a second buffer halfway on the long runs, and has
been previewed through legalisation but not routed.

## Targets and results

The RTL is frozen at commit `748a07a`: later RTL changes need a reason from a
report, a review or a failing test. Two have followed: at `e83a84f` the
engine returns are registered at their ports, for the worst placed path of
run T3, and an assertion in `dispatch_queue` now checks in every bench run
that the branch which coverage excludes is never taken (the bench may not
reach inside the design). Synthesis drops assertions, and the slice's netlist
is unchanged apart from source-line attributes. Figures come from the runs named in the
last column, whose records are in `runs/`. Timing is at SS (0.63 V, 100 C)
with 5% OCV and 35 ps setup uncertainty, hold at FF with 8 ps.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slice | 900 MHz (1.111 ns) | +22.4 ps setup at SS, +5.8 ps hold at FF, routed and extracted by the sign-off run (SIGNOFF PASS) | S12 |
| Core clock, top | 900 MHz (1.111 ns) | +16.6 ps setup at SS, +8.2 ps hold at FF, routed and extracted by the sign-off run (SIGNOFF PASS, T13g; T13c +15.6 and +4.2 ps); flat across both levels +0.3 ps setup at SS, +1.9 ps hold at FF after the clock balance stage (T13: -32.7 and -3.1 ps); clean build T14: flat -2.2 ps setup at SS and -5.3 ps hold at FF | T13g; T14 (C1) |
| Throughput per port | at least 600 M descriptors/s, engines chosen uniformly over the sixteen | 706.3 M/s on the slowest port, engines chosen uniformly; with every flow on eight engines the reference model gives 558 M/s (0.62 a cycle), below the target, not measured by a bench run | bench `workload` |
| Ingress to engine dispatch, uncontended | at most 10 cycles | 10 cycles | bench `burst`, `workload` |
| Slice utilization | 52% | 52.1% placed, 55.3% routed with the tree and repair | S4, S12 |
| Channels between slices | at most 12 um | 12 um | T2 |
| SLVT share | at most 35% of cells | slice 17.1%, top 12.0% of 64,840 cells routed | S12, T12b |
| Slice size | about 24,000 cells (plan) | 31,721 cells at first synthesis, 8 table entries | S2 |
| Top size | about 17,000 cells (plan) | 48,194 own cells at synthesis with the return port registers (45,688 in T3) | T4 |
| Insertion delay, skew | at most 595 ps, 100 ps, flat | SS 591.5 and 89.0 ps, TT 491.6 and 82.1 ps, FF 439.1 and 77.1 ps, over every register and macro clock pin of both levels (T13: 591.6 and 108.6 ps at SS); clean build: SS 597.9 and 97.0 ps (insertion missed) | T13g with S12; T14 (C1) |
| Static IR drop | 3% (1% slice, 2% top) | slice 0.73% (5.1 mV) of its 1%; top 1.59% on VDD, 1.53% on VSS at 507.3 mW from a 43.2 um bump array | S12, T13c |
| DRC | no class of error beyond a stock block's | both levels clean beyond the deck's stock markers, 0 router markers (top: 392 of 1,960 windows, the command's sample) | S12, T11, T12b |
| Top global route | no overflow before detailed routing | 0 (79 in T4, in the south slices' pin tiles) | T5 to T12b |
| Late change, slice | at most 300 cells added or moved, equivalent to the patched RTL, same targets | 165 added, 0 moved, SIGNOFF PASS (setup +21.1 ps, hold +4.3 ps); sketch loop +119.9 ps at SS (base +237.1 ps against the 100 ps allowance) | E2 |
| Late change, top | equivalent to the patched RTL, frozen pins and clock tree, same targets | 23 added, 0 moved; equiv, frozen, setup +16.5 ps, hold +7.9 ps pass; slew 440.6 ps against 320 ps and flat setup -93.7 ps on the read bit's wires (not signed off); E3b with x8 pin buffers: 464.5 ps of slew at one mux gate | E3, E3b |

## Using the repository

Tools needed, all on the path: `signoff` (the project's sign-off command),
Verilator 5, Icarus Verilog, Yosys with `read_slang`, OpenROAD with `sta`,
OpenROAD-flow-scripts (`FLOW_HOME`, default `/opt/orfs/flow`) with its ASAP7
platform and KLayout, Python 3.11, jemalloc for the detailed router (Debian
package `libjemalloc2`), and, for `make model` only, Rumur (Debian package
`rumur`).

The test command, which CI runs:

    make test

Its steps run side by side, each with its log and exit status in
`build/test/`. It runs the reference-model unit tests, `signoff run --only
lock,design,bench,mutants,coverage` at both levels, the four-state reset check
and its damaged copy, the dispatch queue assertion on its damaged copy, the slice flow through the clock tree and scan chains,
`signoff run --early` on the placed slice and on the top's synthesized
netlist, and the floorplan rules check on the stitched slice (with a damaged
copy that the check must reject).

Other targets:

| Target | What it does |
|---|---|
| `make final-slice` | slice synthesis, floorplan, grid, scan flops, placement, clock tree, chains, routing, fill, GDS |
| `make final-top SLICE_VIEW_STAGE=final` | slice views from the routed slice, then the same stages for the top |
| `make signoff` | both levels from a clean checkout to GDS, the late-change revision on top of them, `signoff run --record` for the four configurations, and the project's own checks of both revisions, in six phases whose steps run side by side (logs, status and wall time in `build/signoff_run/`); a stopped run goes on where it stopped |
| `make views`, `make views-eco` | hand-off views of the base in `build/handoff/base` and of the late-change revision in `build/handoff/eco` (GDS, LEF, Liberty, netlists, SPEF per corner, SDC per mode, timing and IR reports) |
| `make eco-slice`, `make eco-top` | the late-change revision: the patches in `eco/` on a copy of the sources, then the patch stage on the base's routed slice and top |
| `make eco-checks` | the revision's own checks: its saturation run on both RTLs, four-state reset, scan shift, flat timing and insertion, sketch loop margin, cells added or moved, the slice's supply grid against the base's |
| `make reset-x`, `make scan-shift-slice`, `make scan-shift-top` | four-state reset check, scan shift simulation of every chain |
| `make flat-timing`, `make clock-insertion` | flat timing across both levels at SS and FF, insertion and skew at SS, TT and FF |
| `make rules-final` | floorplan, scan and SLVT rules of both routed levels |
| `make model` | the two Murphi protocol models (outside CI) |

Each own check has a target that feeds it a damaged input and expects the
failure (`reset-x-bad`, `scan-shift-bad`, `flat-timing-bad`,
`clock-insertion-bad`, `eco-grid-bad` for the supply grid check `eco-grid`,
and the damaged copy inside `rules`), and
`queue-assert-bad` runs the bench on a copy whose dispatch cancels are cut,
where the dispatch queue's assertion must fire.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, and the project's model of the register-file macro |
| `tb/` | self-checking testbench of the top level, twelve runs |
| `tests/` | reference-model tests, the generator of `tests/cases/`, the four-state reset bench |
| `model/` | Python reference model and the Murphi protocol models |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | synthesis settings and the OpenROAD stages of both levels |
| `scripts/` | floorplan and scan rules, scan shift, reset, flat timing and clock checks |
| `signoff/` | sign-off configuration, locked limits and the list of open misses |
| `doc/` | specification, interface, design review |
| `runs/` | run table and records |

## Open items

- Run T14 (build C1) misses flat insertion (597.9 ps at SS), flat setup
  (-2.2 ps at SS) and flat hold (-5.3 ps at FF). The top's flow should count
  the port budgets from the flat mean and the clock balance should aim at the
  insertion limit with margin; a trial of the first, a 15 ps tighter budget
  in the swap stage, was not finished.
- The late change's top has not been routed with the repeated spare-bit
  runs, and neither revision's top has a sign-off run from the clean build.
- The top's detailed route peaked at 42.9 GiB of the machine's 47 GiB in C1
  (its stubborn-tiles pass), without swap space but not well under the
  memory. `make signoff` takes over nine hours on this machine against the
  five aimed at. The two top routes (2.2 h each for the base and about 1.8 h
  for the late change's patch) are most of it.
- A route of only the changed nets of a patch cut the top's patch stage from
  6,330 s to about 1,500 s in a trial, but left markers that only a
  whole-design check shows; it is not in the flow.
- A patch route that removes cells crashed the router while it wrote back
  its access points (run T13d), so the clock balance uses flavour swaps.
