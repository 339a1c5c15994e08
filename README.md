# Corydon-SCC service-chain classifier

The service-chain classifier serves one pipe of a chain-ingress switch. It
takes one packet descriptor per core cycle, looks its 160-bit key up in eight
mask slices, each a two-way hash table of SEC-DED protected rules in SRAM,
merges the eight candidates by priority and returns the complete outer
header (Ethernet, optional VLAN, IPv4, UDP, VXLAN-GPE and NSH MD Type 1) with
the rule's service path, lengths, checksum and flow-hash source port. It is
built on ASAP7 for 943 ps (1.06 GHz) as a top level `scc` and a hardened mask
slice `scc_slice` placed eight times, with 72 SRAM macros.

![Routed slice](doc/images/scc_slice_route.png)

The slice routed at its frozen outline, 187.92 x 125.28 um (run 16 of the
run record Slice at the frozen outline; the picture is made by `make
readme-picture`, which also writes `doc/images/scc_route.png` of the routed
top, run 6). The rule macros and templates stand in one row against the north
edge, each way's logic is fenced into the channel that its macros face, and
all pins lie along the south edge that faces the top's spine.

## Targets and results

Two sets of figures stand below. `make signoff` ran end to end from a clean
checkout of commit 8d70320, on the slice of run 15 and the top of the flow
of run 5 (181 minutes on four threads, run record Make signoff from a clean
checkout). The current flow, from commit a301622 on, was then run to GDS in
a study build (slice run 16, top run 6) and judged by `signoff run --only`
for the checks that it changes (run records Slice at the frozen outline and
Top ECO stage and the grid over the slices).

| Target | Limit | Current flow (slice run 16, top run 6) | `make signoff` at 8d70320 |
|---|---|---|---|
| throughput | 1000 lookups per kilocycle less writes | 1000 | 1000 |
| latency, key accepted to header | at most 17 cycles | 14 | 14 |
| testbench, 12 runs | pass | pass on RTL (both levels) | pass on RTL and on both routed netlists (gatesim 24 of 24 each) |
| coverage of lines and branches | 90% | pass (CI) | pass, both levels |
| mutants | 26 of 30 and 14 of 20 | slice 29 of 30 and 20 of 20; top pass | pass, both levels |
| slice setup, slow corner | at least 0 | +73.2 ps | +73.4 ps |
| slice hold, fast corner | at least 0 | +5.9 ps | +7.9 ps |
| slice slew | 320 ps | pass, worst 304 ps | one pin at 364 ps (miss) |
| slice static IR drop | 0.5% per rail (slice share) | not run | 0.22% |
| slice DRC | no rule beyond a stock block's | not run | 88 M4.S.2 at fakeram pins (tool row) |
| slice outline | 1.5:1 at 50% of the scan netlist | 187.92 x 125.28 um at 26.6% (miss) | same |
| top outline | 2:1, channels at most 12 um | 787.32 x 393.66 um, channels 11.86 to 11.90 um | same |
| top setup, slow corner | at least 0 | +14.1 ps (func), +73.7 ps (shift) | -51.6 ps on 63 endpoints (miss) |
| top hold, fast corner | at least 0 | +2.8 ps | -2.7 ps on 1 endpoint (miss) |
| top slew, capacitance, fanout | Liberty and SDC limits | pass | pass |
| top static IR drop | 2.5% per rail (top share) | 0.63% VDD, 0.83% VSS | 4.69% VDD, 5.35% VSS (miss) |
| top DRC | no rule beyond a stock block's | not run | M6.W.2 and V7.M7.EN.1 at the grid's via stacks (miss); M4.S.2 in the slices (tool row) |
| top LVS, routing, clocks, gatesim | pass | routing and clocks pass; LVS and gatesim not run | pass |
| flat timing, both modes and corners | no negative slack | pass: setup +12.8 ps, hold +2.5 ps | setup -54.0 ps, hold -10.3 ps (miss) |
| SLVT share | at most 28% of cells | slice 0.9%, top 19.8%, 4.9% of all cells | slice 0.9%, top 16.5% |
| cells, N = 8 | about 183,000 | 295,725 (8 x 29,185 + 62,245) | 293,015 |

Every figure that involves an SRAM rests on the typical-only macro views and
is an estimate. The recorded figures of the whole runs are in
`runs/signoff.csv`.

## Status

Signed off: nothing. The RTL is frozen at commit 9c09a94 (Specification,
RTL freeze), with the slice at 187.92 x 125.28 um (23,542.6 um2) and the top
at 787.32 x 393.66 um (309,936 um2).

Done:

- specification, interface, design review and integration notes (`doc/`);
- reference model with its unit tests and lookup vectors (`model/`,
  `tests/`);
- RTL of both levels at full size (`rtl/`), with the bench passing all
  twelve runs and the coverage and mutant bars;
- constraints by mode for both levels; synthesis, floorplans, power grids,
  placement, scan swap and stitch, clock trees, routing, ECO stages at both
  levels, GDS with the slices merged at the top, and the slice's views (LEF,
  Liberty for each corner, one corner a session);
- `make signoff` run end to end from a clean checkout, with whole sign-off
  runs of both levels in both modes, flat timing across the hierarchy, the
  four-state reset runs, the scan flush of the routed netlists and the own
  target checks; `make handoff`;
- the choice N = 8 (run record Sizing and the number of slices).

Open, each with its figure in `signoff/pending` or below:

- the slice outline misses the required 50% utilization; the planned macro
  row does not route there (run records Slice placement 01 to 03, Slice
  routing study, Slice at the frozen outline);
- the top's DRC: the stacked vias from M5 to M8 of the top's grid leave M6
  pads taller than 0.64 um (M6.W.2) and V7 enclosures under 11 nm
  (V7.M7.EN.1); the M4.S.2 markers at the fakeram abstracts' pins, in the
  slice and inside the slices at the top, stand as tool rows (retried with
  the command's version 1.6d, same result);
- the current flow has not yet had a whole sign-off run: DRC, LVS, gatesim,
  power, equivalence and the other checks were last run on the layouts of
  8d70320;
- the key inputs' window between their setup and hold budgets is a few ps
  wide, because the key registers' clock branch arrives before the mean at
  the slow corner and after it at the fast corner (hold +2.8 ps on top run
  6, -3.0 ps on the study top before it);
- the cell count, 62% over the estimate, mostly hold buffers at the macro
  inputs; N = 6 or 7 would come nearer by cells and is for the customer to
  decide (run record Sizing);
- surviving mutants: slice `write_3` stuck at 1 in the enable of
  `payload_4_gate`, which no run with `test_mode` and `scan_en` low can
  tell apart (a solver found a difference only with them raised, and an
  equivalence proof with them low was undecided); top `u_apb.op`'s load
  condition stuck at 1 and `u_control.request_seen` inverted;
- the `tables` run drives a slice of its own only in the slice's runs: with
  the top's mutant draw and no mutant on, that slice missed its first
  lookup, for a reason not yet found;
- the final RTL drop.

Each open item of the sign-off command stands with its figure in
`signoff/pending`. The tools that run each step are listed in
`tools/README.rst`.

## Building and testing

The test command is `make ci`, which `.ci/run` calls; it takes about 18
minutes on four threads and ends with a line `N passed, M failed`. It runs the model
tests, the bench with coverage and mutants at both levels, the slice through global
placement with its stage checks, the equivalence check of the placed slice
netlist, `signoff run --early` on both levels, the floorplan, utilization
and Vt checks, and the bad cases of the flat timing script, the bench's
template sequences and the bump feed points.

Other targets: `make route-slice gds-slice views-slice`, `make route-top
gds-top`, `make flat-timing`, `make xprop`, `make scan-flush`, `make
signoff` (every level from a clean checkout to GDS, both sign-off runs and
the own checks; three hours on four threads, most of it the top's DRC) and `make handoff` (GDS, LEF, Liberty for
each corner, netlists, SPEF and one SDC per mode in `build/handoff`).
`make power-sources` copies the floorplan's bump feed points to
`signoff/scc_power.toml`, which the top's sign-off reads. `BUILD=<folder>`
moves every output out of `build/`, and `SLICE_OUTLINE="W
H"` and `SLICE_FENCES=0` set up a slice outline study.

Required tools: `signoff` (the project's sign-off), the synthesis, layout,
simulation and equivalence tools named in the tool notes under `tools/`, OpenROAD,
KLayout, Verilator and Python 3.
