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

![Routed top of run T16](doc/images/dispatcher_routed.png)

The picture is the routed top of run T16, drawn from its final GDS by
`flow/scripts/gds_image.py`. The eight slices (dark) stand in two rows of
four with their pin edges facing the spine, and each holds its six
register-file macros (grey) along the far edge. The top's own M6 wires (blue)
fill the spine, and its M7 wires (orange) cross the slices to the engine ports
on the north edge and the packet-buffer ports on the south edge; the clock
trunk climbs the west edge on M7 and runs along the spine on M6. Power straps
are left out.

**Both revisions pass sign-off on build C2, but the design is not yet signed
off,** because `make signoff` has not run start to end on the current commit.
Build C2 (record *Clean build C2*) made every layout from the current RTL
(commit `83045ec`) with the phases' steps started one by one. The slice S14
and the late-change slice E5 give SIGNOFF PASS. The top T16, built on S14 with
the current flow (`cd928ba`: clock trunk and slice branch routed on M6 and M7,
trunk rule at the LEF's wide-wire spacing, 30 ps input margin in the second
swap stage), gives SIGNOFF PASS and passes every own check: flat insertion
551.8 ps and skew 89.1 ps at SS, flat setup +23.7 ps at SS and hold +3.3 ps
at FF, floorplan and SLVT rules, scan shift. The late-change top E7b, patched
onto T16 with a buffer at each slice's spare clear pin (`baac785`), gives
SIGNOFF PASS and passes its own checks (flat insertion 552.0 ps at SS, flat
setup +23.8 ps, hold +3.3 ps, scan shift).

Scripts of ECOs and metal changes that the current flow no longer needs stay
in the tree, outside the build and CI. In `flow/scripts/`,
`patch_chain_end.tcl` mended T13's APB chain end on its routed top (run T13c,
through the patch target of commit `fea5dfc`), `patch_hold.tcl` is the
delay-cell edit of the same patch stage (commit `fea5dfc`), and
`match_flavours.py` copied T13g's flavours onto the late-change top E3 (commit
`c90579a`). `eco/repair_top_e6.tcl` is the wire move that made E6R; it runs as
`eco/repair_top.tcl` at commit `6db537b`.

## Targets and results

The RTL is frozen at commit `748a07a`: later RTL changes need a reason from a
report, a review or a failing test. Three have followed: at `e83a84f` the
engine returns are registered at their ports, for the worst placed path of
run T3; at `6202638` an assertion in `dispatch_queue` checks in every bench
run that the branch which coverage excludes is never taken (synthesis drops
it); and at `83045ec` the reorder gens survive a core reset alone, for review
case C4. Figures come from the runs and commits named in the last column,
whose records are in `runs/`. Timing is at SS (0.63 V, 100 C) with 5% OCV and
35 ps setup uncertainty, hold at FF with 8 ps.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, slice | 900 MHz (1.111 ns) | +24.6 ps setup at SS, +9.6 ps hold at FF, routed and extracted by the sign-off run (SIGNOFF PASS) | S14, `6429722` |
| Core clock, top | 900 MHz (1.111 ns) | +20.7 ps setup at SS, +8.0 ps hold at FF by the sign-off run (SIGNOFF PASS); flat over both levels +23.7 ps setup at SS and +3.3 ps hold at FF | T16, `cd928ba` |
| Throughput per port | at least 600 M descriptors/s, engines chosen uniformly over the sixteen | 706.3 M/s on the slowest port, engines chosen uniformly; with every flow on eight engines the reference model gives 558 M/s (0.62 a cycle), below the target, not measured by a bench run | bench `workload` in S14's sign-off run, `6429722` |
| Ingress to engine dispatch, uncontended | at most 10 cycles | 10 cycles | bench `burst`, `workload`, `6429722` |
| Slice utilization | 52% | 51.9% placed, 55.3% routed with the tree, repair and swaps | S14, `6429722` |
| Channels between slices | at most 12 um | 12 um, checked by the floorplan rules on every placed top | T2 on, `ddae2b6` (CI) |
| SLVT share | at most 35% of cells | slice 20.7% of 33,581 cells routed; top 15.5% of 65,124 cells routed | S14, `6429722`; T16, `cd928ba` |
| Slice size | about 24,000 cells (plan) | 31,429 cells at synthesis, 8 table entries (31,715 at freeze) | S14, `6429722` |
| Top size | about 17,000 cells (plan) | 48,225 own cells at synthesis; the return port registers added 2,506 (45,688 in T3) | T15, `6429722` |
| Insertion delay, skew | at most 595 ps, 100 ps, flat | SS 551.8 and 89.1 ps, TT 443.0 and 66.4 ps, FF 384.4 and 58.0 ps | T16, `cd928ba` |
| Static IR drop | 3% (1% slice, 2% top) | slice 0.72% (5.0 mV) of its 1%; top 1.60% (11.2 mV) at 511.2 mW from a 43.2 um bump array | S14, `6429722`; T16, `cd928ba` |
| DRC | no class of error beyond a stock block's | slice clean beyond the deck's stock markers, 0 router markers; top clean beyond the deck's stock markers, 0 router markers, 392 of 1,960 windows, the command's sample | S14, `6429722`; T16, `cd928ba` |
| Top global route | no overflow before detailed routing | 0 in both full routes | T16, `cd928ba` |
| Late change, slice | at most 300 cells added or moved, equivalent to the patched RTL, same targets | 174 added, 0 moved, SIGNOFF PASS (setup +25.0 ps at SS, hold +10.2 ps at FF, IR 0.72%); supply grid equal to the base's (32,432 shapes); sketch loop +116.9 ps at SS (base +271.9 ps against the 100 ps allowance) | E5, `2477507` |
| Late change, top | equivalent to the patched RTL, frozen pins, placement, clock tree and supply grid, same targets | 34 added, 0 moved; SIGNOFF PASS: setup +21.3 ps at SS, hold +8.2 ps at FF, IR 1.60%, frozen pins, placement, layers V7 to M9 and clock tree; flat setup +23.8 ps at SS and hold +3.3 ps at FF; flat insertion 552.0 ps and skew 89.2 ps at SS; scan shift of all 37 chains | E7b, `baac785` |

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
| `make eco-slice`, `make eco-top` | the late-change revision: the patches in `eco/` on a copy of the sources, then the patch stage on the base's routed slice and top, and at the top the repair stage, which moves the wire points listed in `eco/repair_top.tcl` |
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

- The clock slew at sign-off is 59.7 ps against the 60 ps limit in T16 and
  E7b. The flat skew (89.1 ps against 100 ps) is the slices' own spread
  behind their pins (172.9 to 260.7 ps), and the reorder gens' gated
  branches are the slices' latest registers.
- Sign-off's routing check holds the clock trunk to the LEF's 72 nm beside
  its wide wires, where the router keeps the trunk's own rule. With that rule
  at 48 nm, E6's patch route on T15b broke the LEF's spacing once, and the
  repair stage moved the wire. From `cc4c0c3` the rule asks 72 nm, and T16
  and E7b pass the check with no move.
- The C2 build ran in steps started by hand from the phases' commands, after
  flow fixes landed part way: `make signoff` from a clean checkout has not
  yet run start to end on the current commit. The top's detailed route peaked
  at 41.8 GB of the machine's 47 GB, and the top's sign-off run, started
  beside the late change's top route, was ended by the kernel for memory; the
  phases keep them apart.
- A route of only the changed nets of a patch cut the top's patch stage from
  6,330 s to about 1,500 s in a trial, but left markers that only a
  whole-design check shows; it is not in the flow. The slice's patch stage
  routes the whole slice again (E5).
- A patch route that removes cells crashed the router while it wrote back
  its access points (run T13d), so the clock balance uses flavour swaps.
- The testbench accepts either gen for the up to 17 entries a port may have
  toggled in the last cycles before a mid-traffic core reset, and no run
  drives resets that overlap by one or two cycles (design review R12, R16).
