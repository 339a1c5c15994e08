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
b7a52ca (run D of run record Make signoff from a clean checkout, the release
run of 1.1). `doc/images/scc_slice_route.png` shows one slice; both pictures
are reduced from the route stage's pictures of that run's base layouts.

## Targets and results

Every figure below comes from run D of run record Make signoff from a clean
checkout: the whole `make signoff` of both revisions on a clean clone of
commit b7a52ca. Release 1.1 is commit a2c0db4, which records that run;
it differs from b7a52ca only in the README, the documents under `doc/`, the run
records under `runs/`, the layout pictures and the texts of the rows of
`signoff/pending`, which now name run D's figures (sign-off matches the rows
by their keys); no step of `make signoff` reads the others except
`runs/signoff.csv`, and that file holds the run's own rows. Release 1.0 is commit 8554ded (run C).

| Target | Limit | Base revision | Final drop |
|---|---|---|---|
| sign-off verdict, slice | SIGNOFF PASS | OPEN: drc (M4.S.2, tool row), goals (die area); 27 passed | OPEN: drc (M4.S.2, tool row), goals (die area); 27 passed |
| sign-off verdict, top | SIGNOFF PASS | OPEN: drc (M4.S.2 of the slices, tool row), levels (the slice is open); 27 passed | OPEN: drc (M4.S.2 of the slices, tool row), levels (the slice is open); 27 passed |
| throughput | 1000 lookups per kilocycle less writes | 1000 | 1000 |
| latency, key accepted to header | at most 17 cycles | 14 | 14 |
| testbench | pass | 16 of 16 (top), 15 of 15 (slice), gatesim 24 of 24 at both levels | 16 of 16 (top), 15 of 15 (slice), gatesim 24 of 24 at both levels |
| coverage, lines and branches | 90% | top 100% and 99.4%, slice 100% and 100% | top 100% and 99.5%, slice 100% and 100% |
| mutants | 26 of 30 and 14 of 20 | slice 30 of 30 and 20 of 20, top 30 of 30 and 18 of 20 | slice 30 of 30 and 20 of 20, top 30 of 30 and 18 of 20 |
| slice setup (SS) / hold (FF) | at least 0 | +101.8 ps / +5.0 ps | +83.6 ps / +9.2 ps |
| top setup (SS) / hold (FF), both modes | at least 0 | +11.3 ps / +3.6 ps | +8.1 ps / +3.1 ps |
| flat timing, both modes and corners | no negative slack | setup +18.2 ps, hold +3.8 ps | setup +21.0 ps, hold +3.5 ps |
| slew, capacitance, fanout | Liberty and SDC limits | pass, both levels | pass, both levels |
| static IR drop | 0.5% slice, 2.5% top | slice 0.22%, top 1.81% VDD, 1.26% VSS | slice 0.22%, top 1.82% VDD, 1.27% VSS |
| DRC | no rule beyond a stock block's | only M4.S.2 at the fakeram pins (tool row), both levels | only M4.S.2 at the fakeram pins (tool row), both levels |
| LVS | pass | pass, both levels | pass, both levels |
| frozen pins, pin order, outline | unchanged from the base | n/a | pass at the slice, pass at the top |
| slices and SRAM macros in their base places | unchanged | n/a | pass, both levels |
| slice outline | 1.5:1 at 50% of the scan netlist (goal 17,500 um2) | 187.92 x 125.28 um, 23,543 um2, 26.6% (miss) | same outline |
| top outline | 2:1, channels at most 12 um | 787.32 x 393.66 um, channels 11.88 um | same outline |
| SLVT share | at most 28% of cells | slice 1.4%, top 19.4% | slice 2.5%, top 14.5% |
| cells, N = 8 | about 183,000 | 182,540 synthesized logic cells at all levels; placed 8 x 23,141 + 42,045 = 227,173 | 20,722 logic cells a slice and 23,113 at the top; placed 8 x 24,564 + 40,046 = 236,558 |
| power (the bench's workload) | stated | slice 69.1 mW, block 568.4 mW | slice 69.4 mW, block 573.2 mW |
| clock at the top's registers after the `clk` pin | stated | 625.9 ps (SS), 389.9 ps (FF) | 656.9 ps (SS), 407.0 ps (FF) |

Every figure that involves an SRAM rests on the typical-only macro views and
is an estimate. The recorded figures of the run are in `runs/signoff.csv`.

## Release 1.1 against release 1.0

The flow after release 1.0 recovers cells without touching the RTL, the
outlines, the pins or the macro places (run record Recovery of clock
latency, hold and repair buffers): scan chains reordered along the clock
leaves, the slice's SRAM clock branch rebuilt as a repeated trunk, hold
repaired to just under zero slack with guard bands in the ECO stages, a
30 ps minimum input budget at the slice's command and scan pins, the layout
tool's crosstalk repair off at the top, no placement buffers kept, and clock
trunks held to the upper layers. Run C (release 1.0) against run D (release
1.1), base / drop:

| Figure | Target | Run C | Run D |
|---|---|---|---|
| slice hold buffers | at most 2,780 | 5,565 / 4,921 | 900 / 1,324 (met) |
| top hold buffers | at most 2,525 / 2,793 | 5,054 / 5,586 | 2,822 / 4,511 (missed, listed) |
| top repair cells | at most 18,100 | 27,206 / 27,696 | 14,511 / 10,627 (met) |
| top `clk` registers, mean at SS | at most 450 ps | 612.9 / 599.7 ps | 625.9 / 656.9 ps (missed, listed) |
| top register skew at SS | at most run C's | 31.9 / 43.7 ps | 71.1 / 55.8 ps (missed, listed) |
| key inputs, setup SS / hold FF | wider as latency falls | +12.6 / +13.9, +6.9 / +21.8 ps | +11.3 / +8.1, +8.1 / +18.8 ps (narrower) |
| clock network power, slice / top's own | stated | 0.85 of 2.24 / 2.95 of 16.30 mW (base), 0.93 of 2.54 / 2.92 of 17.95 mW (drop) | 0.89 of 2.20 / 2.79 of 15.76 mW (base), 0.96 of 2.51 / 3.12 of 18.04 mW (drop) |
| placed cells, N = 8 | about 183,000 | 278,271 / 283,805 | 227,173 / 236,558 |
| whole `make signoff` | stated | 11,190 s, the drop's layouts built ahead | 8,674 s (2 h 25 min) from a clean checkout, nothing built ahead |

`make signoff` now builds the drop's layouts beside the base's sign-off
runs, so run D's time is that of the whole target from a clean checkout.
Run C's drop skew, its key inputs' hold slack, the drop's clock power and
the slices' clock power were not in run C's tables; they were read on run
C's layouts rebuilt from a clean clone of 3946dff, which reproduce run C's
slack and clock figures (run record Recovery of clock latency, hold and
repair buffers). The key inputs' window narrowed from 26.5 to 19.4 ps of
setup and hold slack together (base) and from 28.7 to 26.9 ps (drop). It
did not widen, since the insertion delay did not fall; why its hold side
fell by 5.8 and 3.0 ps was not studied.

## Status

Signed off: nothing; every level's verdict is SIGNOFF OPEN with only the
listed rows below. The base RTL is frozen at commit 9c09a94 (Specification,
RTL freeze), with the slice at 187.92 x 125.28 um (23,542.6 um2) and the top
at 787.32 x 393.66 um (309,936 um2).

Closed in both revisions (run D): timing at both levels in both modes on
extracted parasitics; electrical limits; static IR at both levels, the
top's with supply columns under the slices' centre lines (run record Top:
supply columns at the slices' centre lines); DRC apart from the M4.S.2 tool
rows (the top on all 632 windows); LVS; grid, placement, macros, clocks,
crossings, gate simulation, equivalence, mutants and coverage at both
levels; flat timing across the hierarchy, scan flush, four-state runs and
the floorplan checks; the slice views of both revisions committed and held
equal to the built ones; the hand-off views of both revisions (`make
handoff` and `make drop-handoff` in run D's clone after the run, 14 files
each); the recovery targets for the slices' hold buffers and the top's
repair cells.

Open, each with its figure in `signoff/pending` or in the run records:

- the slice's die-area goal and the 50% utilization: the frozen outline
  holds the scan netlist at 26.6%, and the 50% outline did not route with
  the planned macro row (run records Slice placement 01 to 03, Slice routing
  study); this needs the customer, and the top's levels item stays open
  with it;
- M4.S.2 at the fakeram abstracts' pins, a tool row proved by the geometry
  (run record Slice pin access at the fakeram pins), at both levels;
- the top's insertion delay (target 450 ps at SS), its register skew (target
  run C's 31.9 ps) and its hold buffers (targets 2,525 and 2,793), each
  missed after three attempts and listed with its best figure and what
  limits it in `signoff/pending` (run records Clock insertion delay and skew,
  Recovery of clock latency, hold and repair buffers);
- the key inputs' window: setup at SS on the key inputs is the top's worst
  path, because their budget counts from a reference register with no
  reconvergence credit, so the derates act on the whole insertion delay;
- the tree of `apb_pclk` reaches its registers later at SS than in release
  1.0 (381.8 against 258.5 ps mean in the base, 320.5 against 221.0 ps in
  the drop), because the first flop of the core reset's synchronizer into
  that domain is placed beside the `rst_n` pin at the west edge and the tree
  balances every `apb_pclk` register to it; no limit fails on it, and a
  region for that flop has not been made;
- two surviving top mutants that no test within the specification can see
  (run record Bench: the unit slice in the top's draw);
- the supply columns' via arrays break the deck's V5.M6.AUX.2, V6.M7.AUX.2
  and V7.M8.AUX.2 as the platform's own grids do; sign-off counts these
  among the markers that stock blocks break too and does not judge them
  (counts by rule in the release record).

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
runs; run D took 2 h 25 min from a clean checkout with four layout threads
and `SIGNOFF_JOBS=8`, most of it the two tops' sign-off runs). The final drop is built from the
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
