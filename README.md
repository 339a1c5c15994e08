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
3946dff (run C of run record Make signoff from a clean checkout, the
release run). `doc/images/scc_slice_route.png` shows one slice; both
pictures are reduced from the route stage's pictures of that run.

## Targets and results

Every figure below comes from run C of run record Make signoff from a clean
checkout: the whole `make signoff` of both revisions on a clean clone of
commit 3946dff. Release 1.0 is commit 8554ded, which records that run; it
differs from 3946dff only in the README, the documents under `doc/` and the
run records under `runs/`, which no step of `make signoff` reads except
`runs/signoff.csv`, and that file holds the run's own rows.

| Target | Limit | Base revision | Final drop |
|---|---|---|---|
| sign-off verdict, slice | SIGNOFF PASS | OPEN: drc (M4.S.2, tool row), goals (die area); 27 passed | OPEN: drc (M4.S.2, tool row), goals (die area); 27 passed |
| sign-off verdict, top | SIGNOFF PASS | OPEN: drc (M4.S.2 of the slices, tool row), levels (the slice is open); 27 passed | OPEN: drc (M4.S.2 of the slices, tool row), levels (the slice is open); 27 passed |
| throughput | 1000 lookups per kilocycle less writes | 1000 | 1000 |
| latency, key accepted to header | at most 17 cycles | 14 | 14 |
| testbench | pass | 16 of 16 (top), 15 of 15 (slice), gatesim 24 of 24 at both levels | 16 of 16 (top), 15 of 15 (slice), gatesim 24 of 24 at both levels |
| coverage, lines and branches | 90% | top 100% and 99.4%, slice 100% and 100% | top 100% and 99.5%, slice 100% and 100% |
| mutants | 26 of 30 and 14 of 20 | slice 30 of 30 and 20 of 20, top 30 of 30 and 18 of 20 | slice 30 of 30 and 20 of 20, top 30 of 30 and 18 of 20 |
| slice setup (SS) / hold (FF) | at least 0 | +97.9 ps / +6.9 ps | +60.5 ps / +7.1 ps |
| top setup (SS) / hold (FF), both modes | at least 0 | +12.6 ps / +5.0 ps | +6.9 ps / +4.0 ps |
| flat timing, both modes and corners | no negative slack | setup +23.4 ps, hold +4.1 ps | setup +18.3 ps, hold +5.0 ps |
| slew, capacitance, fanout | Liberty and SDC limits | pass, both levels | pass, both levels |
| static IR drop | 0.5% slice, 2.5% top | slice 0.22%, top 1.81% VDD, 1.26% VSS | slice 0.22%, top 1.82% VDD, 1.27% VSS |
| DRC | no rule beyond a stock block's | only M4.S.2 at the fakeram pins (tool row), both levels | only M4.S.2 at the fakeram pins (tool row), both levels |
| LVS | pass | pass, both levels | pass, both levels |
| frozen pins, pin order, outline | unchanged from the base | n/a | pass at the slice, pass at the top |
| slices and SRAM macros in their base places | unchanged | n/a | pass, both levels |
| slice outline | 1.5:1 at 50% of the scan netlist (goal 17,500 um2) | 187.92 x 125.28 um, 23,543 um2, 26.6% (miss) | same outline |
| top outline | 2:1, channels at most 12 um | 787.32 x 393.66 um, channels 11.88 um | same outline |
| SLVT share | at most 28% of cells | slice 1.2%, top 13.2% | slice 2.0%, top 9.2% |
| cells, N = 8 | about 183,000 | 182,540 synthesized logic cells at all levels; placed 8 x 27,729 + 56,439 = 278,271 | 20,722 logic cells a slice and 23,113 at the top; placed 8 x 28,229 + 57,973 = 283,805 |
| power (the bench's workload) | stated | slice 69.1 mW, block 569.2 mW | slice 69.4 mW, block 573.4 mW |
| clock at the registers after the `clk` pin | stated | 612.9 ps (SS), 380.0 ps (FF) | 599.7 ps (SS), 370.4 ps (FF) |

Every figure that involves an SRAM rests on the typical-only macro views and
is an estimate. The recorded figures of the run are in `runs/signoff.csv`.

## Since release 1.0

The flow after commit 8554ded recovers cells and clock latency without
touching the RTL, the outlines, the pins or the macro places (run record
Recovery of clock latency, hold and repair buffers): scan chains reordered
along the clock leaves, the slice's SRAM clock branch rebuilt, hold repaired
to just under zero slack with guard bands in the ECO stages, a 30 ps minimum
input budget at the slice's command and scan pins, the layout tool's
crosstalk repair off at the top, no placement buffers kept, and clock trunks
held to the upper layers. Its study builds (I1 for the slices at commit
5e77fd0, I2 for the tops at commit e2da61a) give, against run C:

| Figure | Run C, base / drop | Study builds, base / drop |
|---|---|---|
| slice hold buffers (target at most 2,780) | 5,565 / 4,921 | 900 / 1,324 |
| top hold buffers (target at most 2,525) | 5,054 / 5,586 | 2,822 / 4,511 (miss) |
| top repair cells (target at most 18,100) | 27,206 / 27,696 | 14,511 / 10,627 |
| placed cells, N = 8 | 278,271 / 283,805 | 227,173 / 236,558 |
| top `clk` registers, mean at SS (target at most 450 ps) | 612.9 / 599.7 ps | 625.9 / 656.9 ps (miss) |
| top register skew at SS (target: run C's) | 31.9 ps | 71.1 / 55.8 ps (miss) |
| slice setup / hold, sign-off slack check | +97.9 / +6.9, +60.5 / +7.1 ps | +101.8 / +5.0, +83.6 / +9.2 ps |
| top setup / hold, sign-off slack check | +12.6 / +5.0, +6.9 / +4.0 ps | +11.3 / +3.6, +8.1 / +3.1 ps |
| flat timing setup / hold | +23.4 / +4.1, +18.3 / +5.0 ps | +18.2 / +3.8, +21.0 / +3.5 ps |

The study figures come from `signoff run --only` slack, electrical (and
clocks for the slices), flat timing and the own reports on those builds; the
study tops' DRC on all 632 windows and the study slices' on 50 windows hold
only the listed M4.S.2 rows, and LVS passes on all four. No
`make signoff` of this flow has run yet, so these are not release figures
and nothing after 8554ded is a release. `make signoff` now builds the drop's
layouts beside the base's sign-off runs; run C's 3 h 6 min had them built
ahead of the run.

## Status

Signed off: nothing; every level's verdict is SIGNOFF OPEN with only the
listed rows below. The base RTL is frozen at commit 9c09a94 (Specification,
RTL freeze), with the slice at 187.92 x 125.28 um (23,542.6 um2) and the top
at 787.32 x 393.66 um (309,936 um2).

Closed in both revisions (run C): timing at both levels in both modes on
extracted parasitics; electrical limits; static IR at both levels, the
top's with supply columns under the slices' centre lines (run record Top:
supply columns at the slices' centre lines); DRC apart from the M4.S.2 tool
rows (the top on all 632 windows); LVS; grid, placement, macros, clocks,
crossings, gate simulation, equivalence, mutants and coverage at both
levels; flat timing across the hierarchy, scan flush, four-state runs and
the floorplan checks; the slice views of both revisions committed and held
equal to the built ones; the hand-off views of both revisions (`make
handoff`, `make drop-handoff`, 14 files each).

Open, each with its figure in `signoff/pending` or in the run records:

- the slice's die-area goal and the 50% utilization: the frozen outline
  holds the scan netlist at 26.6%, and the 50% outline did not route with
  the planned macro row (run records Slice placement 01 to 03, Slice routing
  study); this needs the customer, and the top's levels item stays open
  with it;
- M4.S.2 at the fakeram abstracts' pins, a tool row proved by the geometry
  (run record Slice pin access at the fakeram pins), at both levels;
- the key inputs' window: setup at SS on the key inputs is the top's worst
  path (+12.6 ps base, +6.9 ps drop in run C, +11.3 and +8.1 ps in the study
  builds), because their budget counts from a reference register with no
  reconvergence credit, so the derates act on the whole insertion delay;
- the top's insertion delay (target 450 ps at SS), its register skew and its
  hold buffers (target 2,525), listed with their causes and attempts in
  `signoff/pending` (run records Clock insertion delay and skew, Recovery of
  clock latency, hold and repair buffers);
- a `make signoff` of the flow after release 1.0, for release 1.1;
- two surviving top mutants that no test within the specification can see
  (run record Bench: the unit slice in the top's draw);
- the supply columns' via arrays break the deck's V5.M6.AUX.2, V6.M7.AUX.2
  and V7.M8.AUX.2 as the platform's own grids do; sign-off counts these
  among the markers that stock blocks break too and does not judge them.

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
runs and the own checks, the drop's layouts built beside the base's sign-off
runs; run C took 3 h 6 min with four layout threads and `SIGNOFF_JOBS=8`,
with the drop's layouts built ahead, most of it the two tops' sign-off runs). The final drop is built from the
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
