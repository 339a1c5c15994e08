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

The slice routed at its frozen outline, 187.92 x 125.28 um (run 15 of the
run record Slice at the frozen outline; the picture is made by `make
readme-picture`, which also writes `doc/images/scc_route.png` of the routed
top). The rule macros and templates stand in one row against the north
edge, each way's logic is fenced into the channel that its macros face, and
all pins lie along the south edge that faces the top's spine.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| throughput | 1000 lookups per kilocycle less writes | 1000 | bench run workload |
| latency, key accepted to header | at most 17 cycles | 14 | every bench run |
| testbench, 12 runs | pass | pass on RTL and on the routed slice netlist (24 of 24) | slice sign-off |
| coverage of lines and branches | 90% | pass | slice and top sign-off |
| mutants | 26 of 30 and 14 of 20 | pass | slice sign-off, CI |
| slice setup, slow corner | at least 0 | +73.4 ps | slice sign-off |
| slice hold, fast corner | at least 0 | +7.9 ps | slice sign-off |
| slice static IR drop | 0.5% per rail (slice share) | pass | slice sign-off |
| slice slew | 320 ps | one pin at 364 ps (miss) | slice sign-off |
| slice DRC | no rule beyond a stock block's | 88 M4.S.2 at fakeram pins (tool row) | slice sign-off |
| slice outline | 1.5:1 at 50% of the scan netlist | 187.92 x 125.28 um at 26.6% (miss) | Slice at the frozen outline |
| top outline | 2:1, channels at most 12 um | 787.32 x 393.66 um, 11.88 um | top run 5 |
| top setup, slow corner | at least 0 | -51.6 ps on 63 endpoints (miss) | top sign-off |
| top hold, fast corner | at least 0 | -2.7 ps on 1 endpoint (miss) | top sign-off |
| top slew, capacitance, fanout | Liberty and SDC limits | pass | top sign-off |
| top static IR drop | 2.5% per rail (top share) | 13.5% VDD, 14.8% VSS (miss) | top sign-off |
| top LVS, routing, clocks, gatesim | pass | pass | top sign-off |
| top DRC | no rule beyond a stock block's | not finished (about 140 of 610 windows read) | top sign-off |
| flat timing, both modes and corners | no negative slack | setup -54.0 ps, hold -10.3 ps (miss) | Flat timing across the hierarchy |
| SLVT share | at most 28% of cells | slice 0.9%, top 16.5%, 4.1% of all cells | final layouts |
| cells, N = 8 | about 183,000 | 293,015 (8 x 29,185 + 59,535) | final layouts |

Every figure that involves an SRAM rests on the typical-only macro views and
is an estimate. Slice figures come from the slice's whole sign-off run on
the layout of run 15 (commit ce63593), top figures from the top's whole
sign-off run on top run 5 (commit 6127232); both are in the run record
Sign-off runs at the frozen outline, and the recorded figures in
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
  placement, scan swap and stitch, clock trees, routing, an ECO stage for the
  slice, GDS with the slices merged at the top, and the slice's views (LEF,
  Liberty for each corner, one corner a session);
- whole sign-off runs of both levels in both modes (run record Sign-off runs
  at the frozen outline), flat timing across the hierarchy, the four-state
  reset runs, the scan flush of the routed netlists, and `make signoff` and
  `make handoff`;
- the choice N = 8 (run record Sizing and the number of slices).

Open, each with its figure in `signoff/pending` or below:

- the slice outline misses the required 50% utilization; the planned macro
  row does not route there (run records Slice placement 01 to 03, Slice
  routing study, Slice at the frozen outline);
- the slice's one slew miss (hold9756/A, 364 ps) and the M4.S.2 markers at
  the fakeram abstracts' pins, listed as a tool row;
- the top's setup on the merge paths (-51.6 ps), one hold path (-2.7 ps)
  and the reset input in shift mode (-5.4 ps); flat timing adds hold misses
  on scan inputs (-10.3 ps);
- the top's static IR drop, 13.5% on VDD and 14.8% on VSS at the slices,
  whose current enters only where the top's M8 straps cross their M5 straps;
- the cell count, 60% over the estimate, mostly hold buffers at the macro
  inputs; N = 6 or 7 would come nearer by cells and is for the customer to
  decide (run record Sizing);
- two surviving mutants of the slice draw, both on clock-gate enables
  (`write_3` stuck at 1 in the enable of `payload_4_gate`, and
  `templates.second_seen` stuck at 1), which no bench run tells apart yet;
- the top's DRC verdict, which the top's whole run had not reached when
  this pass landed, and `make signoff` run end to end;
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
and Vt checks and the flat timing script's bad case.

Other targets: `make route-slice gds-slice views-slice`, `make route-top
gds-top`, `make flat-timing`, `make xprop`, `make scan-flush`, `make
signoff` (every level from a clean checkout to GDS, both sign-off runs and
the own checks; about an hour and a half on eight threads) and `make handoff` (GDS, LEF, Liberty for
each corner, netlists, SPEF and one SDC per mode in `build/handoff`).
`BUILD=<folder>` moves every output out of `build/`, and `SLICE_OUTLINE="W
H"` and `SLICE_FENCES=0` set up a slice outline study.

Required tools: `signoff` (the project's sign-off), the synthesis, layout,
simulation and equivalence tools named in the tool notes under `tools/`, OpenROAD,
KLayout, Verilator and Python 3.
