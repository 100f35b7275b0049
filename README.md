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

![Placed top](doc/images/dispatcher_placed.png)

The picture is the placement density of the top after run T11 (drawn by
`flow/scripts/top_image.tcl` at 1200 pixels): eight slices in two rows of four
with their pin edges facing the spine, the crossbars, credit counters and
register file in the spine between them, and the band of engine return port
registers under the north row.

**The design is not signed off.** The slice is signed off. Its whole
sign-off run on the routed slice of run S12 gives SIGNOFF PASS, and the
project's own checks pass on it alone. The top is routed and streamed to GDS
(run T9) and has had its first whole sign-off run, which fails on setup and
hold, slew at the engine return registers, IR drop and the wide clock trunk's
markers. These misses stand in `signoff/pending` with their figures. The scan
shift simulation of all 37 top chains passes on T9. Run T10, with a denser
power grid, a hold stage of its own and the wide trunk kept off M5, routed
with no marker and was streamed to GDS. Its sign-off run passes IR drop (1.65%
at worst) and the APB structure check, and still misses setup and hold by up
to 61 ps and 20 ps, slew at two pins and clock slew at TT. Its clock came out
later than T9's, which fails the flat insertion limit at SS, and the deck
finds its 1.0 um M7 power straps wider than the kit's 640 nm. Run T11 has
legal 0.608 um straps, slice views that limit input slew (its placement
closed at -8.7 ps against T10's -446.7 ps) and a stage that swaps cell
flavours on the routed top for the last hold and setup misses. Its detailed
route was stopped twice by the machine's memory limit and then ended with no
marker once swap space was added. It is streamed to GDS, with hold at +6.7 ps
and setup missed only on scan ports in the flow's own final report, and 29
slice inputs and buffers over the slew limit. A partial sign-off run on
T11 meets hold at every corner and misses setup by 3.4 ps on three engine
return inputs (T10: -61.0 ps and -19.9 ps), with 29 slew misses. Its whole
sign-off run has not been made, so the other figures below are still T10's.

## Targets and results

The RTL is frozen at commit `748a07a`: later RTL changes need a reason from a
report, a review or a failing test. One has followed, at `e83a84f`: the
engine returns are registered at their ports, for the worst placed path of
run T3. Figures come from the runs named in the
last column, whose records are in `runs/`. Timing is at SS (0.63 V, 100 C)
with 5% OCV and 35 ps setup uncertainty, hold at FF with 8 ps.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slice | 900 MHz (1.111 ns) | +22.4 ps setup at SS, +5.8 ps hold at FF, routed and extracted by the sign-off run (SIGNOFF PASS) | S12 |
| Core clock, top | 900 MHz (1.111 ns) | T11 (partial sign-off run): -3.4 ps setup at SS on 3 endpoints, hold met at every corner. T10: -61.0 ps setup at SS (41 endpoints, slice 1 inputs) and -19.9 ps hold at FF (19 endpoints), routed and extracted by the sign-off run; flat across both levels -250.9 ps setup at SS, -19.9 ps hold at FF | T11, T10 |
| Throughput per port | at least 600 M descriptors/s | 706.3 M/s on the slowest port | bench `workload` |
| Ingress to engine dispatch, uncontended | at most 10 cycles | 10 cycles | bench `burst`, `workload` |
| Slice utilization | 52% | 52.1% placed, 55.3% routed with the tree and repair | S4, S12 |
| Channels between slices | at most 12 um | 12 um | T2 |
| SLVT share | at most 35% of cells | slice 17.1%, top 13.0% routed | S12, T9 |
| Slice size | about 24,000 cells (plan) | 31,721 cells at first synthesis, 8 table entries | S2 |
| Top size | about 17,000 cells (plan) | 48,194 own cells at synthesis with the return port registers (45,688 in T3) | T4 |
| Insertion delay, skew | at most 595 ps, 100 ps, flat | SS 629.4 ps and 122.5 ps (both missed; T9 587.7 and 113.0), TT 519.3 and 94.5 ps, FF 463.5 and 81.2 ps, over every register and macro clock pin of both levels | T10 with S12 |
| Static IR drop | 3% (1% slice, 2% top) | slice 0.73% (5.1 mV) of its 1%; top 1.40% on VDD, 1.65% on VSS at 507 mW from a 43.2 um bump array (T9: 8.61% and 7.69%) | S12, T10 |
| DRC | no class of error beyond a stock block's | slice clean beyond the deck's stock markers; top 0 router markers, 202 deck errors of M7 width on the power straps (T9's trunk errors gone) | S12, T10 |
| Top global route | no overflow before detailed routing | 0 (79 in T4, in the south slices' pin tiles) | T5 to T9 |

## Using the repository

Tools needed, all on the path: `signoff` (the project's sign-off command),
Verilator 5, Icarus Verilog, Yosys with `read_slang`, OpenROAD with `sta`,
OpenROAD-flow-scripts (`FLOW_HOME`, default `/opt/orfs/flow`) with its ASAP7
platform and KLayout, Python 3.11, and, for `make model` only, Rumur (Debian
package `rumur`).

The test command, which CI runs:

    make test

It runs the reference-model unit tests, `signoff run --only
lock,design,bench,mutants,coverage` at both levels, the four-state reset check
and its damaged copy, the slice flow through the clock tree and scan chains,
`signoff run --early` on the placed slice and on the top's synthesized
netlist, and the floorplan rules check on the stitched slice (with a damaged
copy that the check must reject).

Other targets:

| Target | What it does |
|---|---|
| `make final-slice` | slice synthesis, floorplan, grid, scan flops, placement, clock tree, chains, routing, fill, GDS |
| `make final-top SLICE_VIEW_STAGE=final` | slice views from the routed slice, then the same stages for the top |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` at each level, and the project's own checks |
| `make views` | hand-off views in `build/handoff` (GDS, LEF, Liberty, netlists, SPEF, SDC) |
| `make reset-x`, `make scan-shift-slice`, `make scan-shift-top` | four-state reset check, scan shift simulation of every chain |
| `make flat-timing`, `make clock-insertion` | flat timing across both levels at SS and FF, insertion and skew at SS, TT and FF |
| `make rules-final` | floorplan, scan and SLVT rules of both routed levels |
| `make model` | the two Murphi protocol models (outside CI) |

Each own check has a target that feeds it a damaged input and expects the
failure (`reset-x-bad`, `scan-shift-bad`, `flat-timing-bad`,
`clock-insertion-bad`, and the damaged copy inside `rules`).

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

- Top hold at FF (-20.4 ps on the engine return port registers) and setup at
  SS (-56.5 ps in the return crossbar). The flow repairs hold with both
  corners loaded, where these misses do not show.
- Flat skew at SS, 113.0 ps against 100 ps, with 587.7 ps of insertion.
- Top IR drop, 8.61% against 2%, worst under slice 0.
- The double-width rule on the clock trunk leaves 12 router markers and 14
  deck errors on M4, M5 and M7.
- Slew on the engine return port registers of engine 11 (369.9 ps).
- The late change (saturating counters) is not started.
