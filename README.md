# Corydon-SCC service-chain classifier

The service-chain classifier serves one pipe of a chain-ingress switch. It
takes one packet descriptor per core cycle, looks its 160-bit key up in eight
mask slices, each a two-way hash table of SEC-DED protected rules in SRAM,
merges the eight candidates by priority and returns the complete outer
header (Ethernet, optional VLAN, IPv4, UDP, VXLAN-GPE and NSH MD Type 1) with
the rule's service path, lengths, checksum and flow-hash source port. It is
built on ASAP7 for 943 ps (1.06 GHz) as a top level `scc` and a hardened mask
slice `scc_slice` placed eight times, with 72 SRAM macros.

![Routed top](doc/images/scc_route.png)

The top routed at 787.32 x 393.66 um with its eight slices, two rows facing
the spine that holds the top's logic, as `make signoff` built it at commit
ab60508 (run B of run record Make signoff from a clean checkout).
`doc/images/scc_slice_route.png` shows one slice; both pictures are reduced
from the route stage's pictures.

## Targets and results

The base revision's figures come from run B of run record Make signoff from
a clean checkout: the base revision's steps of `make signoff` on a clean
clone of commit ab60508. The final drop's figures come from run A: the whole
`make signoff` on a clean clone of commit 8f370b1, before the top grid's via
stacks were moved (that commit's base top failed IR) and before the drop's
sign-off runs named their build folder through a link (its drop top failed
levels, and its power and IR left the slices out). The drop has not yet had
a whole run with both fixes.

| Target | Limit | Base revision (run B, ab60508) | Final drop (run A, 8f370b1) |
|---|---|---|---|
| sign-off verdict, slice | SIGNOFF PASS | OPEN: drc (M4.S.2, tool row), goals (die area) | OPEN: drc (M4.S.2, tool row), goals (die area) |
| sign-off verdict, top | SIGNOFF PASS | FAIL: ir (VDD 3.68%, VSS 3.09% against 2.5%); open: drc (M4.S.2, tool row), levels; 26 passed | FAIL: levels (fixed since); open: drc (M4.S.2, tool row) |
| throughput | 1000 lookups per kilocycle less writes | 1000 | 1000 |
| latency, key accepted to header | at most 17 cycles | 14 | 14 |
| testbench | pass | 16 of 16 (top), 15 of 15 (slice), gatesim 24 of 24 at both levels | 16 of 16 (top), 15 of 15 (slice), gatesim 24 of 24 at both levels |
| coverage, lines and branches | 90% | top 100% and 99.4%, slice 100% and 100% | top 100% and 99.5%, slice 100% and 100% |
| mutants | 26 of 30 and 14 of 20 | slice 30 of 30 and 20 of 20, top 30 of 30 and 18 of 20 | slice 30 of 30 and 20 of 20, top 30 of 30 and 18 of 20 |
| slice setup (SS) / hold (FF) | at least 0 | +97.9 ps / +6.9 ps | +60.5 ps / +7.1 ps |
| top setup (SS) / hold (FF), both modes | at least 0 | +6.9 ps / +7.1 ps | +3.8 ps / +4.0 ps |
| flat timing, both modes and corners | no negative slack | not yet run in run B (run A: setup +12.6 ps, hold +5.3 ps) | setup +24.3 ps, hold +4.0 ps |
| slew, capacitance, fanout | Liberty and SDC limits | pass, both levels | pass, both levels |
| static IR drop | 0.5% slice, 2.5% top | slice 0.22%, top 3.68% VDD, 3.09% VSS (miss) | slice 0.22%; top not valid (slices left out) |
| DRC | no rule beyond a stock block's | only M4.S.2 at the fakeram pins (tool row), both levels | only M4.S.2 at the fakeram pins (tool row), both levels |
| LVS | pass | pass, both levels | pass, both levels |
| frozen pins, pin order, outline | unchanged from the base | n/a | pass, both levels |
| slices and SRAM macros in their base places | unchanged | n/a | pass, both levels |
| slice outline | 1.5:1 at 50% of the scan netlist (goal 17,500 um2) | 187.92 x 125.28 um, 23,543 um2, 26.6% (miss) | same outline |
| top outline | 2:1, channels at most 12 um | 787.32 x 393.66 um, channels 11.88 um | same outline |
| SLVT share | at most 28% of cells | slice 1.2%, top not yet run in run B (run A: 13.5%) | slice 2.0%, top 13.6% |
| cells, N = 8 | about 183,000 | 182,540 synthesized logic cells at all levels; placed 8 x 27,729 + 57,052 = 278,884 (run A) | 20,722 logic cells a slice and 23,113 at the top; placed 8 x 28,229 + 58,845 |
| power (the bench's workload) | stated | slice 69.1 mW, block 569.5 mW | slice 69.4 mW; block not valid |
| clock at the registers after the `clk` pin | stated | run A: 590.7 ps (SS), 365.2 ps (FF); run B not yet measured | 608.3 ps (SS), 378.2 ps (FF) |

Every figure that involves an SRAM rests on the typical-only macro views and
is an estimate. The recorded figures of the whole runs are in
`runs/signoff.csv`.

## Status

Signed off: nothing. The base RTL is frozen at commit 9c09a94
(Specification, RTL freeze), with the slice at 187.92 x 125.28 um
(23,542.6 um2) and the top at 787.32 x 393.66 um (309,936 um2).

Closed in the base revision (run B): timing at both levels in both modes on extracted parasitics; electrical limits; the slice's IR, DRC apart from the M4.S.2 tool row (the V0.M1.AUX.3 markers are mended), LVS, gate simulation, equivalence, mutants and coverage; the top's DRC on all 632 windows apart from the M4.S.2 tool row (the grid's M6.W.2 and V7.M7.EN.1 are mended), LVS, grid, placement, macros, clocks, crossings, gate simulation, equivalence, mutants and coverage; flat timing across the hierarchy, scan flush and four-state runs (run A); the slice views committed and held equal to the built ones. Open and failing: the top's static IR at the slices.

Open, each with its figure in `signoff/pending` or in the run records:

- the top's static IR drop at the slices: 3.68% (VDD) and 3.09% (VSS)
  against 2.5% in run B, after the via stacks at the slices' centre lines
  were moved to the M8 strap's edge (4.23% and 3.66% before); the study
  that had promised 0.73% left the slices' power out (run record Top: via
  stacks at the slices' centre lines). This is a miss, not a listed row;
- the slice's die-area goal and the 50% utilization: the frozen outline
  holds the scan netlist at 26.6%, and the 50% outline did not route with
  the planned macro row (run records Slice placement 01 to 03, Slice routing
  study); this needs the customer, and the top's levels item stays open
  with it;
- M4.S.2 at the fakeram abstracts' pins, a tool row proved by the geometry
  (run record Slice pin access at the fakeram pins), at both levels;
- the key inputs' window: setup at SS on the key inputs is the top's worst
  path in both revisions (+13.0 ps base in run A, +3.8 ps drop), because the
  derates act on the whole insertion delay and the hold buffers on the key
  inputs spend the window (run record Top closure);
- the top's insertion delay, which the tree builder pads to match the
  slices' own trees (run record Clock insertion delay and skew);
- two surviving top mutants that no test within the specification can see
  (run record Bench: the unit slice in the top's draw);
- the final drop: built, its slice signed off OPEN with the base's rows,
  frozen pins and macro places passing, its bench, coverage and mutants
  passing, and its slice views committed; its top's whole sign-off run with
  the moved via stacks and the slices' power in its IR check is not yet
  made, so release 1.0 is not made.

Each open item of the sign-off command stands with its figure in
`signoff/pending`. The tools that run each step are listed in
`tools/README.rst`.

## Building and testing

The test command is `make ci`, which `.ci/run` calls; it takes about 16
minutes on four threads and ends with a line `N passed, M failed`. It runs
the model tests, the bench with coverage and mutants at both levels, the
slice through global placement with its stage checks, the equivalence check
of the placed slice netlist, `signoff run --early` on both levels, the
floorplan, utilization and Vt checks, and the bad cases of the flat timing
script, the bench's template sequences, the bump feed points, the clock
latency script and the macro place check.

Other targets: `make route-slice gds-slice views-slice`, `make route-top
gds-top`, `make flat-timing`, `make xprop`, `make scan-flush`, `make
clock-latency`, `make cell-origin`, `make handoff` (GDS, LEF, Liberty for
each corner, netlists, SPEF and one SDC per mode in `build/handoff`) and
`make signoff` (both revisions from a clean checkout to GDS, their sign-off
runs and the own checks; the base alone took about two and a half hours on
four threads, most of it the top's DRC). The final drop is built from the
patches in `eco/` applied to a copy of the repository: `make drop-synth-slice`,
`drop-route-slice`, `drop-route-top`, `drop-gds-top`, `drop-signoff` and the
others in `mk/drop.mk` and `mk/drop-signoff.mk`. `make power-sources`
copies the floorplan's bump feed points to `signoff/scc_power.toml`, which
the top's sign-off reads. `BUILD=<folder>` moves every output out of
`build/`, and `SLICE_OUTLINE="W H"` and `SLICE_FENCES=0` set up a slice
outline study.

Required tools: `signoff` (the project's sign-off), the synthesis, layout,
simulation and equivalence tools named in the tool notes under `tools/`, OpenROAD,
KLayout, Verilator and Python 3.
