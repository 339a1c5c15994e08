# Corydon-SCC service-chain classifier

The service-chain classifier serves one pipe of a chain-ingress switch. It
takes one packet descriptor per core cycle, looks its 160-bit key up in eight
mask slices, each a two-way hash table of SEC-DED protected rules in SRAM,
merges the eight candidates by priority and returns the complete outer
header (Ethernet, optional VLAN, IPv4, UDP, VXLAN-GPE and NSH MD Type 1) with
the rule's service path, lengths, checksum and flow-hash source port. It is
built on ASAP7 for 943 ps (1.06 GHz) as a top level `scc` and a hardened mask
slice `scc_slice` placed eight times, with 72 SRAM macros.

![Slice at the required outline after placement](doc/images/scc_slice_place.png)

The slice at 158.76 x 105.84 um after placement (run slice placement 02): the
rule macros and templates stand in one row against the north edge, the
register strip and all pins lie along the south edge that faces the top's
spine.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| throughput | 1000 lookups per kilocycle less writes | 1000 | bench run workload |
| latency, key accepted to header | at most 17 cycles | 14 | every bench run |
| testbench, 12 runs | pass | pass, 19.6 s in Verilator | `signoff --only bench` |
| coverage of lines and branches | 90% | pass | `signoff --only coverage` |
| mutants, top draw | 26 of 30 and 14 of 20 | 30 of 30 and 18 of 20 | `signoff --only mutants` |
| mutants, slice draw | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 | `signoff --only mutants` |
| equivalence, placed slice netlist against RTL | proved | proved | `make ci` |
| slice setup slack at placement, slow corner | within 5% of 943 ps | +26.0 ps | default flow, required outline |
| slice utilization (scan netlist) | 50% | 49.4% | slice placement 02 |
| slice routability at that outline | no overflow | 17,600 overflow | slice routing study |
| smallest routable slice outline | 1.5:1 | 178.2 x 118.8 um (28.7%) | slice routing study |
| slice routed at 178.2 x 118.8 um | signoff | -262.8 ps on one net, 20 router violations | slice routing study |
| top outline | 2:1, channels at most 12 um | 670.68 x 335.34 um, 11.88 um | top placement 01 |
| top setup slack at placement, slow corner | within 5% of 943 ps | +15.5 ps (real slice views) | top placement 03 |
| SLVT share | at most 28% of cells | 2.6% (routed slice study) | slice routing study |
| cells, N = 8 | about 183,000 | about 221,800 (estimate) | sizing record |

Every figure that involves an SRAM rests on the typical-only macro views and
is an estimate. Figures come from the runs recorded in `runs/`, made on
commits 459d216 to 356cc84 (each record names its own).

## Status

Signed off: nothing. The one whole `signoff` run so far is of the slice at
the routing study's outline (run record Slice sign-off run on the routing
study): 21 checks pass, slack, electrical, IR, DRC, LVS and record fail, and
routing is open.

Done:

- specification, interface, design review and integration notes (`doc/`);
- reference model with its unit tests and lookup vectors (`model/`,
  `tests/`);
- RTL of both levels at full size (`rtl/`), with the bench passing all
  twelve runs and the coverage and mutant bars;
- constraints by mode for both levels, synthesis, floorplans, power grids,
  placement, scan swap and stitch, clock tree, routing, GDS and view stages
  of the slice;
- the choice N = 8 (run record Sizing and the number of slices).

Open:

- the slice does not route at the required 50% utilization with the planned
  macro row (run records Slice placement 01 to 03 and Slice routing study); the
  outline is to be decided at RTL freeze;
- the top is placed against real slice views at +15.5 ps, but with slices of
  the study outline, which is not yet decided (run record Top placement 03);
- the slice's last router markers and its one long net (an ECO), its IR
  drop near the north edge;
- the top's clock tree, routing and GDS; whole sign-off runs of the top;
  flat timing across the hierarchy; the hand-off views of the top;
- the final RTL drop.

Open items of the sign-off command are listed in `signoff/pending`.

## Building and testing

The test command is `make ci`, which `.ci/run` calls; it takes about 14
minutes on four threads and ends with a line `N passed, M failed`. It runs the model
tests, the bench with mutants at both levels, the slice through global
placement with its stage checks, the equivalence check of the placed slice
netlist, `signoff run --early` on both levels and the floorplan, utilization
and Vt checks.

Other targets: `make place-slice`, `make route-slice gds-slice views-slice`,
`make synth-top`, `make place-top`. `BUILD=<folder>` moves every output out
of `build/`; `SLICE_OUTLINE="W H"` and `SLICE_FENCES=1` set up the slice
outline study.

Required tools: `signoff` (the project's sign-off), the synthesis, layout,
simulation and equivalence tools named in the tool notes under `tools/`, OpenROAD,
KLayout, Verilator and Python 3.
