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
the spine that holds the top's logic (top build D of run record Top
closure, which `make signoff` reproduces). `doc/images/scc_slice_route.png`
shows one slice; both pictures are made by `make readme-picture`.

## Targets and results

The base revision's figures come from `make signoff` on a clean clone of
commit f7b94ff (run record Make signoff from a clean checkout). That run
was not whole: the machine ran out of memory during the top's sign-off run,
and the top's checks that had not ended were run again with `signoff run
--only` on the same build. The final drop's figures come from study builds
of the drop's patches at later commits (run records named in the rows); the
drop has not yet had a `make signoff`.

| Target | Limit | Base revision (f7b94ff) | Final drop (study builds) |
|---|---|---|---|
| throughput | 1000 lookups per kilocycle less writes | 1000 | 1000 |
| latency, key accepted to header | at most 17 cycles | 14 | 14 |
| testbench | pass | 16 of 16 (top), 15 of 15 (slice), gatesim 24 of 24 at both levels | 12 of 12 runs at both levels; gatesim not run |
| coverage, lines and branches | 90% | pass, both levels | 100% lines, 99.5% branches (top); 100% (slice) |
| mutants | 26 of 30 and 14 of 20 | slice 30 of 30 and 20 of 20, top pass (two survivors listed) | slice 30 of 30 and 20 of 20, top 30 of 30 and 18 of 20 |
| slice setup (SS) / hold (FF) | at least 0 | +97.9 ps / +6.9 ps | +60.5 ps / +7.1 ps |
| top setup (SS) / hold (FF), both modes | at least 0 | +4.0 ps / +5.7 ps | +3.8 ps / +4.0 ps |
| flat timing, both modes and corners | no negative slack | setup +7.0 ps, hold +5.9 ps | setup +24.4 ps, hold +6.4 ps (before the pin copy) |
| slew, capacitance, fanout | Liberty and SDC limits | pass, both levels | pass, both levels |
| static IR drop | 0.5% slice, 2.5% top | slice pass; top: see record | not run |
| DRC | no rule beyond a stock block's | slice: V0.M1.AUX.3 x2 (miss), M4.S.2 x88 (tool row); top: read on 186 of 632 windows when stopped, no verdict | not run |
| LVS | pass | pass, both levels | not run |
| frozen pins, pin order, outline | unchanged from the base | n/a | slice pass; top pass with the pin copy |
| slices and SRAM macros in their base places | unchanged | n/a | pass, both levels |
| slice outline | 1.5:1 at 50% of the scan netlist (goal 17,500 um2) | 187.92 x 125.28 um, 23,543 um2, 26.6% (miss) | same outline |
| top outline | 2:1, channels at most 12 um | 787.32 x 393.66 um, channels 11.88 um | same outline |
| SLVT share | at most 28% of cells | slice 0.9%, top under 28% (own check passes) | slice 2.0%, top 11.2% |
| cells, N = 8 | about 183,000 | 284,153 (8 x 27,729 + 62,321) | 8 x 28,229 + 58,440 |
| clock at the registers after the `clk` pin | stated | 706 ps (SS), 448 ps (FF) | not measured |

Every figure that involves an SRAM rests on the typical-only macro views and
is an estimate. The recorded figures of the whole runs are in
`runs/signoff.csv`.

## Status

Signed off: nothing. The base RTL is frozen at commit 9c09a94
(Specification, RTL freeze), with the slice at 187.92 x 125.28 um
(23,542.6 um2) and the top at 787.32 x 393.66 um (309,936 um2).

Closed in the base revision: timing at both levels and across the
hierarchy in both modes on extracted parasitics; electrical limits; the
slice's IR, LVS, gate simulation, equivalence, mutants and coverage; the
top's grid, placement, macros, crossings, gate simulation, equivalence,
mutants and coverage; scan flush and four-state runs; the own target
checks; the bench's own slice in every draw (run record Bench: the unit
slice in the top's draw); the slice's SRAM clock branch; the planned size
corrected from the placed cells by origin (Specification, Sizing).

Open, each with its figure in `signoff/pending` or in the run records:

- the slice's die-area goal and the 50% utilization: the frozen outline
  holds the scan netlist at 26.6%, and the 50% outline did not route with
  the planned macro row (run records Slice placement 01 to 03, Slice routing
  study); this needs the customer;
- M4.S.2 at the fakeram abstracts' pins, a tool row proved by the geometry
  (run record Slice pin access at the fakeram pins);
- two V0.M1.AUX.3 markers in the slice at router M1 pieces over cell pins,
  new in this layout and not yet mended;
- the top's DRC on every window, and its IR, routing and constraint checks,
  on the release build: the sign-off run was stopped by the machine and the
  rerun of these checks had not ended (run record Make signoff from a clean
  checkout); the clocks check passed on the identical study layout;
- the key inputs' window: setup +4.0 ps at SS is the top's worst path,
  because the derates act on the whole insertion delay and the hold buffers
  on the key inputs spend the window (run record Top closure);
- the top's insertion delay (706 ps at SS), which the tree builder pads
  past what the slices need (run record Clock insertion delay and skew);
- two surviving top mutants that no test within the specification can see
  (run record Bench: the unit slice in the top's draw);
- the final drop: specified, reviewed, modelled, RTL as a patch, both levels
  built with frozen pins and macro places passing, its bench passing with
  coverage and mutants, but its hand-off views and a `make signoff` of both
  revisions are not yet done; release 1.0 is not made.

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
