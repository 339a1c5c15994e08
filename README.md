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
cc1f1af (run E of run record Make signoff from a clean checkout).
`doc/images/scc_slice_route.png` shows one slice; both pictures are reduced
from the route stage's pictures of that run's base layouts.

## Targets and results

Every figure below comes from run E of run record Make signoff from a clean
checkout: `make signoff` of both revisions on a clean clone of commit
cc1f1af, whose drop steps were run again by `make drop-signoff` in the same
clone (the record says why). The commits after cc1f1af change only the
tool notes under `tools/`, the README, the documents under `doc/`, the run
records under `runs/`, the layout pictures and the texts of the rows of
`signoff/pending`, which sign-off matches by their keys; `runs/signoff.csv`
holds the run's own rows. Release 1.1 is commit a2c0db4 (run D) and
release 1.0 commit 8554ded (run C).

| Target | Limit | Base revision | Final drop |
|---|---|---|---|
| sign-off verdict, slice | SIGNOFF PASS | OPEN: drc (M4.S.2, tool row), goals (die area); 26 passed; lock not applicable in the run's clone, passed when run alone there | OPEN: drc (M4.S.2, tool row), goals (die area); 27 passed |
| sign-off verdict, top | SIGNOFF PASS | OPEN: drc (M4.S.2 of the slices, tool row), levels (the slice is open); 26 passed; lock not applicable in the run's clone, passed when run alone there | OPEN: drc (M4.S.2 of the slices, tool row), levels (the slice is open); 27 passed |
| throughput | one descriptor a cycle less one cycle per table write | 1000 lookups per kilocycle; a template commit takes 3 key cycles, every other table write 1 (miss, listed) | same |
| latency, key accepted to header | at most 17 cycles | 14 | 14 |
| testbench | pass | 16 of 16 (top), 15 of 15 (slice), gatesim 24 of 24 at both levels; copy timing check on RTL | 16 of 16 (top), 15 of 15 (slice), gatesim 24 of 24 at both levels; copy timing check on RTL |
| coverage, lines and branches | 90% | top 100% and 99.4%, slice 100% and 100% | top 100% and 99.5%, slice 100% and 100% |
| mutants | 26 of 30 and 14 of 20 | slice 30 of 30 and 20 of 20, top 30 of 30 and 18 of 20 | slice 30 of 30 and 20 of 20, top 30 of 30 and 18 of 20 |
| slice setup (SS) / hold (FF) | at least 0 | +101.8 ps / +5.0 ps | +83.6 ps / +9.2 ps |
| top setup (SS) / hold (FF), both modes | at least 0 | +13.9 ps / +1.9 ps | +4.0 ps / +4.5 ps |
| flat timing, both modes and corners | no negative slack | setup +34.1 ps, hold +2.5 ps | setup +23.7 ps, hold +3.2 ps |
| slew, capacitance, fanout | Liberty and SDC limits | pass, both levels | pass, both levels |
| static IR drop | 0.5% slice, 2.5% top | slice 0.22%, top 1.81% VDD, 1.26% VSS | slice 0.22%, top 1.81% VDD, 1.27% VSS |
| DRC | no rule beyond a stock block's | only M4.S.2 at the fakeram pins (tool row), both levels | only M4.S.2 at the fakeram pins (tool row), both levels |
| LVS | pass | pass, both levels | pass, both levels |
| frozen pins, pin order, outline | unchanged from the base | n/a | pass at the slice, pass at the top |
| slices and SRAM macros in their base places | unchanged | n/a | pass, both levels |
| slice outline | 1.5:1 at 50% of the scan netlist (goal 17,500 um2) | 187.92 x 125.28 um, 23,543 um2, 26.6% (miss) | same outline |
| top outline | 2:1, channels at most 12 um | 787.32 x 393.66 um, channels 11.88 um | same outline |
| SLVT share | at most 28% of cells | slice 1.4%, top 12.4% | slice 2.5%, top 11.6% |
| cells, N = 8 | about 183,000 | 182,516 synthesized logic cells at all levels; placed 8 x 23,141 + 37,643 = 222,771 | 188,886 synthesized logic cells at all levels; placed 8 x 24,564 + 37,827 = 234,339 |
| power (the bench's workload) | stated | slice 69.0 mW, block 569.0 mW | slice 69.3 mW, block 571.5 mW |
| clock at the top's registers after the `clk` pin | stated | 621.7 ps (SS), 388.4 ps (FF) | 678.5 ps (SS), 421.9 ps (FF) |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC of both levels | 18 files (`make handoff`) | 18 files (`make drop-handoff`) |

Every figure that involves an SRAM rests on the typical-only macro views and
is an estimate. The recorded figures of the run are in `runs/signoff.csv`.

## Since release 1.1

Two defects of the top's RTL, in both revisions, are mended, each with a
test that failed before (run record Top: a commit after an APB reset, the
copies across a core reset): a commit repeated after an APB reset wrote
slice 0, way 0, entry 0, and is now refused until `CMD` is written; the
snapshot copies cleared at the start of a core reset under unsynchronized
APB reads, and now clear as it ends, while the APB domain reads them as
zero. The hand-off now holds the block's own LEF abstract and a Liberty
model for each corner. The template commit's three key cycles are listed as
a miss of the throughput requirement. Against run D, the base top's
register skew fell from 71.1 to 41.8 ps and its hold buffers rose from
2,822 to 3,139; the drop top's skew is 58.2 ps (55.8 in run D) and its hold
buffers fell from 4,511 to 2,772, within their target of 2,793. The run
records Recovery of clock latency, hold and repair buffers and Make signoff
from a clean checkout compare the releases.

## Status

Signed off: nothing; every level's verdict is SIGNOFF OPEN with only the
listed rows below. The base RTL is frozen at commit 9c09a94 (Specification,
RTL freeze), with the slice at 187.92 x 125.28 um (23,542.6 um2) and the top
at 787.32 x 393.66 um (309,936 um2). The top's RTL of both revisions changed
once since, at commit e2304a4, for the two defects above; outlines, pins and
macro places did not.

Closed in both revisions (run E): timing at both levels in both modes on
extracted parasitics; electrical limits; static IR at both levels, the
top's with supply columns under the slices' centre lines (run record Top:
supply columns at the slices' centre lines); DRC apart from the M4.S.2 tool
rows (the top on all 632 windows); LVS; grid, placement, macros, clocks,
crossings, gate simulation, equivalence, mutants and coverage at both
levels; flat timing across the hierarchy, scan flush, four-state runs, the
copy timing check and the floorplan checks; the slice views of both
revisions committed and held equal to the built ones; the hand-off views of
both revisions, the block's own LEF and Liberty included (`make handoff`
and `make drop-handoff` in run E's clone, 18 files each); the recovery
targets for the slices' hold buffers and the top's repair cells.

Open, each with its figure in `signoff/pending` or in the run records:

- the slice's die-area goal and the 50% utilization: the frozen outline
  holds the scan netlist at 26.6%, and the 50% outline did not route with
  the planned macro row (run records Slice placement 01 to 03, Slice routing
  study); this needs the customer, and the top's levels item stays open
  with it;
- M4.S.2 at the fakeram abstracts' pins, a tool row proved by the geometry
  (run record Slice pin access at the fakeram pins), at both levels, found
  again in run E;
- throughput: a template commit takes three key cycles, against one cycle
  per table write, because the slices' frozen command port carries one
  256-bit word a cycle and a template is three (Specification, Operation);
  the bench's writes run measures it;
- the top's insertion delay (target 450 ps at SS), its register skew (target
  run C's 31.9 ps) and the base top's hold buffers (target 2,525; the
  drop's 2,772 meet their 2,793 in run E), each missed after three attempts and listed with its best figure and what
  limits it in `signoff/pending` (run record Recovery of clock latency,
  hold and repair buffers);
- the key inputs' window: setup at SS on the key inputs is the top's worst
  path, because their budget counts from a reference register with no
  reconvergence credit, so the derates act on the whole insertion delay;
- the tree of `apb_pclk` reaches its registers later at SS than in release
  1.0 (353.6 against 258.5 ps mean in the base, 384.0 against 221.0 ps in
  the drop), because the first flop of the core reset's synchronizer into
  that domain is placed beside the `rst_n` pin at the west edge and the tree
  balances every `apb_pclk` register to it; no limit fails on it, and a
  region for that flop has not been made;
- the copy timing check reaches inside the design, which the sign-off bench
  may not do, so it runs on RTL alone (`make copy-timing`); the netlists
  run the port-level part of the same reset_core case;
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
floorplan, utilization and Vt checks, the copy timing check, and the bad
cases of the flat timing script, the bench's template sequences, the bump
feed points, the clock latency script, the macro place check and the copy
timing check. It passed 18 of 18 in a fresh clone with an empty HOME at
commit cc1f1af (1,308 s, beside run E) and at de53cb4 (1,344 s); the one
later commit changes the README.

Other targets: `make route-slice gds-slice views-slice`, `make route-top
gds-top`, `make flat-timing`, `make xprop`, `make scan-flush`, `make
clock-latency`, `make cell-origin`, `make copy-timing`, `make views-top`
(the block's abstract and timing models), `make handoff` (GDS, LEF and
Liberty for each corner of both levels, netlists, SPEF and one SDC per mode
in `build/handoff`) and `make signoff` (both revisions from a clean
checkout to GDS, their sign-off runs and the own checks, the drop's layouts
built beside the base's sign-off runs; run D took 2 h 25 min with four
layout threads and `SIGNOFF_JOBS=8`, most of it the two tops' sign-off
runs). The final drop is built from the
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
