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

**The design is not signed off.** Commit `83045ec` changed the reorder
buffer so that a return held over a core reset is dropped (design review,
case C4). The change adds the slice input `cold_rst_n` and alters both
netlists, so the layouts of the earlier RTL (runs S12, T13g, E2, E3b and
clean build C1's top T14) no longer stand for the design. Their figures stay
in the table below, marked, only where the current RTL has none yet.

The second clean build, C2 (record *Clean build C2*), has rebuilt the slice
for the current RTL as run S14, from commit `6429722`: it gives SIGNOFF PASS
(28 checks: setup +24.6 ps at SS, hold +9.6 ps at FF, IR 0.72%), and the
project's floorplan rules pass on it (utilisation 55.3% routed, SLVT 20.7%).
Its late-change slice, run E5 (174 cells added, none moved), stopped in its
patch route on a pin without an access point, and its route was running again
with the corrected retry when these figures were written. Its top, run T15, is
placed and globally routed with no overflow, and its detailed route was
running. The base top's sign-off run, the late change's top and the revision's
sign-off runs have not run on the current RTL.

On the earlier RTL the base passed everything stage by stage (S12 and T13g
each SIGNOFF PASS, and every own check on T13g), while C1's top T14 missed
the flat insertion (597.9 ps at SS), flat setup and hold by a few picoseconds
and the sign-off run's port-register skew (61.7 ps against 55.6 ps). The
flow has since been changed for those misses and has not yet run on a routed
top: the route swap stage times output hold 15 ps tighter than sign-off with
the sign corrected (`d381dde`), and the clock balance slows the
early register taps and picks the branch delay chain's flavour (`43c77b2`).
The late change's top, run E3b on T13g, left 464.5 ps of slew on the read
bit's long wires; the patch script now adds a second buffer halfway on them
and has not been routed.

Scripts of ECOs and metal changes that the current flow no longer needs stay
in `flow/scripts/`, outside the build and CI: `patch_chain_end.tcl` mended
T13's APB chain end on its routed top (run T13c, through the patch target of
commit `fea5dfc`), `patch_hold.tcl` is the delay-cell edit of the same patch
stage (commit `fea5dfc`), and `match_flavours.py` copied T13g's flavours onto
the late-change top E3 (commit `c90579a`).

## Targets and results

The RTL is frozen at commit `748a07a`: later RTL changes need a reason from a
report, a review or a failing test. Three have followed: at `e83a84f` the
engine returns are registered at their ports, for the worst placed path of
run T3; at `6202638` an assertion in `dispatch_queue` checks in every bench
run that the branch which coverage excludes is never taken (synthesis drops
it); and at `83045ec` the reorder gens survive a core reset alone, for review
case C4. Figures come from the runs and commits named in the last column,
whose records are in `runs/`. Timing is at SS (0.63 V, 100 C) with 5% OCV and
35 ps setup uncertainty, hold at FF with 8 ps. "Earlier RTL" marks a figure
of a layout from before `83045ec`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, slice | 900 MHz (1.111 ns) | +24.6 ps setup at SS, +9.6 ps hold at FF, routed and extracted by the sign-off run (SIGNOFF PASS). Earlier RTL: +22.4 and +5.8 ps (S12) | S14, `6429722` |
| Core clock, top | 900 MHz (1.111 ns) | not yet measured on the current RTL. Earlier RTL: +16.6 ps setup at SS, +8.2 ps hold at FF by the sign-off run (SIGNOFF PASS), flat +0.3 ps setup and +1.9 ps hold (T13g); flat -2.2 ps setup and -5.3 ps hold (T14) | T13g, `bd1b477`; T14, `4545ea3` |
| Throughput per port | at least 600 M descriptors/s, engines chosen uniformly over the sixteen | 706.3 M/s on the slowest port, engines chosen uniformly; with every flow on eight engines the reference model gives 558 M/s (0.62 a cycle), below the target, not measured by a bench run | bench `workload` in S14's sign-off run, `6429722` |
| Ingress to engine dispatch, uncontended | at most 10 cycles | 10 cycles | bench `burst`, `workload`, `6429722` |
| Slice utilization | 52% | 51.9% placed, 55.3% routed with the tree, repair and swaps | S14, `6429722` |
| Channels between slices | at most 12 um | 12 um, checked by the floorplan rules on every placed top | T2 on, `6429722` (CI) |
| SLVT share | at most 35% of cells | slice 20.7% of 33,581 cells routed; top 12.0% of 64,840 cells routed (earlier RTL) | S14, `6429722`; T12b |
| Slice size | about 24,000 cells (plan) | 31,429 cells at synthesis, 8 table entries (31,715 at freeze) | S14, `6429722` |
| Top size | about 17,000 cells (plan) | 48,225 own cells at synthesis (C2); the return port registers added 2,506 (45,688 in T3) | C2, `6429722` |
| Insertion delay, skew | at most 595 ps, 100 ps, flat | not yet measured on the current RTL. Earlier RTL: SS 591.5 and 89.0 ps, TT 491.6 and 82.1 ps, FF 439.1 and 77.1 ps (T13g with S12); SS 597.9 and 97.0 ps, insertion missed (T14) | T13g, `bd1b477`; T14, `4545ea3` |
| Static IR drop | 3% (1% slice, 2% top) | slice 0.72% (5.0 mV) of its 1%; top 1.59% on VDD, 1.53% on VSS at 507.3 mW from a 43.2 um bump array (earlier RTL) | S14, `6429722`; T13c |
| DRC | no class of error beyond a stock block's | slice clean beyond the deck's stock markers, 0 router markers; top clean beyond the deck's stock markers, 0 router markers, 392 of 1,960 windows, the command's sample (earlier RTL) | S14, `6429722`; T14 |
| Top global route | no overflow before detailed routing | not yet run on the current RTL. Earlier RTL: 0 (79 in T4, in the south slices' pin tiles) | T5 to T14 |
| Late change, slice | at most 300 cells added or moved, equivalent to the patched RTL, same targets | not yet finished on the current RTL (E5: 174 cells added, none moved; its patch route stopped once, see open items). Earlier RTL: 165 added, 0 moved, SIGNOFF PASS (setup +21.1 ps, hold +4.3 ps); sketch loop +119.9 ps at SS (base +237.1 ps against the 100 ps allowance) | E5, `6429722`; E2, `a2ef93e` |
| Late change, top | equivalent to the patched RTL, frozen pins, placement, clock tree and supply grid, same targets | not yet run on the current RTL. Earlier RTL: 23 added, 0 moved; slew 440.6 ps against 320 ps on the read bit's wires (E3), 464.5 ps with x8 pin buffers (E3b) | E3, `c90579a`; E3b, `0ec197c` |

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

- Build C2 is not finished: its top's route (T15) and the late change were
  still running when this was written, and its top's sign-off run and own
  checks, the late change's top and both late-change sign-off runs have not
  run. `make signoff` in the same folder goes on where it stopped (*Clean
  build C2*). The slice checks of its route phase were stopped after the scan
  shift of S14 passed (4 chains, 6,041 flops).
- The top of the current RTL has not been routed or signed off, and neither
  has the late change's top. The flow's changes for T14's misses (output hold
  margin sign, tap balance, branch delay chain flavour) have run only in a
  trial with placement parasitics.
- The late-change slice E5 stopped on a pin without an access point
  (DRT-1231) in its patch route. The first retry left 1,278 markers that its
  iterations never worked on. The retry now takes up the patch's own nets as
  well (`eaeade4`), but its first iteration read the same 12,151 markers as
  before, and it had not ended when this was written, so the stop is not
  mended.
- The top's detailed route peaked at 42.9 GiB of the machine's 47 GiB in C1
  (its stubborn-tiles pass). `make signoff` takes over nine hours on this
  machine against the five aimed at; the two top routes are most of it.
- A route of only the changed nets of a patch cut the top's patch stage from
  6,330 s to about 1,500 s in a trial, but left markers that only a
  whole-design check shows; it is not in the flow.
- A patch route that removes cells crashed the router while it wrote back
  its access points (run T13d), so the clock balance uses flavour swaps.
- The testbench accepts either gen for the up to 17 entries a port may have
  toggled in the last cycles before a mid-traffic core reset, and no run
  drives resets that overlap by one or two cycles (design review R12, R16).
