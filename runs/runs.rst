Runs
====

One row a run that decided something. Figures are at the slow corner for
setup and the fast corner for hold, with estimated wires and ideal clocks
unless the stage is later. Every SRAM figure rests on typical-only macro
views and is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - slice placement 01
     - slice
     - global route
     - -192.8
     - -890.4
     - -13.9
     - 45,186
     - not routed
     - 2,983
     - Slice placement 01: planned floorplan
   * - slice placement 02
     - slice
     - global route
     - +23.1
     - 0.0
     - -14.2
     - 20,784
     - not routed
     - 2,983
     - Slice placement 02: candidate pins beneath the templates
   * - outline 165.24 x 110.16
     - slice
     - global route
     - +94.3
     - 0.0
     - -14.1
     - 7,272
     - not routed
     - 2,983
     - Slice placement 02: candidate pins beneath the templates
   * - outline 173.34 x 115.56
     - slice
     - global route
     - +92.0
     - 0.0
     - -14.4
     - 2,673
     - not routed
     - 2,983
     - Slice placement 02: candidate pins beneath the templates
   * - outline 181.44 x 120.96
     - slice
     - global route
     - +44.1
     - 0.0
     - -14.3
     - 538
     - not routed
     - 2,983
     - Slice placement 02: candidate pins beneath the templates
   * - slice placement 03
     - slice
     - global route
     - -103.8
     - -750.8
     - -14.4
     - 10,127
     - not routed
     - 2,983
     - Slice placement 03: macros paired by codeword
   * - slice routing study, 178.2 x 118.8
     - slice
     - final, extracted
     - -262.8
     - -503.4
     - +10.4
     - 0
     - 20
     - 24,862 cells, 34.7%
     - Slice routing study: fences and the smallest routable outline
   * - default flow, required outline
     - slice
     - global route
     - +26.0
     - 0.0
     - -14.3
     - 17,600
     - not routed
     - 2,983
     - Slice routing study: fences and the smallest routable outline
   * - top placement, stand-in slice view
     - top
     - global route
     - -71.5
     - -1,840
     - +6.6
     - 0
     - not routed
     - 3,965 (synthesis)
     - Top placement 01: stand-in slice view
   * - top placement, real slice views
     - top
     - global route
     - -157.5
     - -11,959
     - +8.9
     - 0
     - not routed
     - 3,965 (synthesis)
     - Top placement 02: real slice views
   * - top placement 03, real slice views
     - top
     - global route
     - +15.5
     - 0
     - +9.8
     - 0
     - not routed
     - 6,132 (placed)
     - Top placement 03: scan pipeline, early final select, registered count enables
   * - slice sign-off, study outline
     - slice
     - sign-off
     - -210.3
     - -396.4
     - +10.3
     - 0
     - 20 router, 64 M4.S.2
     - 3,561
     - Slice sign-off run on the routing study
   * - frozen outline run 1, 178.2 x 118.8
     - slice
     - global route
     - +50.6 (tree)
     - 0.0
     - +10.0
     - 62
     - not routed
     - 2,954 (scan netlist)
     - Slice at the frozen outline
   * - frozen outline run 4, 181.44 x 120.96
     - slice
     - detailed route, stopped
     - -843.7
     - -10,539.8
     - +6.2
     - 46
     - 19,528 after 5 iterations
     - 2,954 (scan netlist)
     - Slice at the frozen outline
   * - frozen outline run 5, 187.92 x 125.28
     - slice
     - extracted after routing
     - -669.9
     - not read
     - +9.2
     - 0
     - 120 router
     - 2,954 (scan netlist)
     - Slice at the frozen outline
   * - frozen outline run 15, per-way copies
     - slice
     - final, extracted
     - +76.9
     - 0.0
     - +8.1
     - 0
     - 0 router
     - 4,226, 29,185 cells, 33.6%
     - Slice at the frozen outline
   * - slice sign-off, frozen outline
     - slice
     - sign-off
     - +73.4
     - 0.0
     - +7.9
     - 0
     - 0 router, 88 M4.S.2
     - 4,226
     - Sign-off runs at the frozen outline
   * - top run 4, frozen slice (study build)
     - top
     - final, extracted
     - -17.3
     - -167.7
     - +5.4
     - 0
     - 0 router
     - 60,477 cells
     - Top clock tree, routing and GDS
   * - top run 5, frozen slice (default build)
     - top
     - final, extracted
     - -54.0
     - -771.2
     - -0.7
     - 0
     - 0 router
     - 7,918, 59,535 cells
     - Top clock tree, routing and GDS
   * - flat timing, final layouts
     - both
     - flat, extracted
     - -54.0
     - -596.5
     - -10.3
     - n/a
     - n/a
     - n/a
     - Flat timing across the hierarchy
   * - slice run 16, ECO resize rounds
     - slice
     - final, extracted
     - +76.7
     - 0.0
     - +7.1
     - 0
     - 0 router
     - 29,185 cells
     - Slice at the frozen outline
   * - study top, paired M8 grid and ECO stage
     - top
     - final, extracted
     - 0.0
     - 0.0
     - -2.9
     - 0
     - 0 router
     - not read
     - Top ECO stage and the grid over the slices
   * - top run 6, committed flow
     - top
     - final, extracted
     - +12.8
     - 0.0
     - +1.9
     - 0
     - 0 router
     - 8,173, 62,245 cells
     - Top ECO stage and the grid over the slices
   * - flat timing, slice run 16 and top run 6
     - both
     - flat, extracted
     - +12.8
     - 0.0
     - +2.5
     - n/a
     - n/a
     - n/a
     - Flat timing across the hierarchy
   * - slice run 17, SRAM clock branch
     - slice
     - final, extracted
     - +95.6
     - 0.0
     - +7.6
     - 0
     - 0 router
     - 27,729 cells
     - Clock insertion delay and skew
   * - top build A, via arrays and repair fences
     - top
     - final, extracted
     - +5.3
     - 0.0
     - +7.4
     - 0
     - 0 router
     - not read
     - Top closure: via arrays, repair fences and the key inputs
   * - top build D, slice run 17
     - top
     - final, extracted
     - +4.4
     - 0.0
     - +5.9
     - 0
     - 0 router
     - not read
     - Top closure: via arrays, repair fences and the key inputs
   * - slice DRC, current flow
     - slice
     - sign-off drc
     - n/a
     - n/a
     - n/a
     - n/a
     - 88 M4.S.2 (tool row)
     - n/a
     - Slice pin access at the fakeram pins
   * - make signoff at f7b94ff, slice
     - slice
     - sign-off
     - +97.9
     - 0.0
     - +6.9
     - 0
     - V0.M1.AUX.3 x2, M4.S.2 x88 (tool row)
     - 4,106.1 um2
     - Make signoff at f7b94ff
   * - make signoff at f7b94ff, top
     - top
     - sign-off
     - +4.0
     - 0.0
     - +5.7
     - 0
     - see record
     - 62,321 cells
     - Make signoff at f7b94ff
   * - slice contact round on the release build
     - slice
     - ECO, sign-off drc
     - +97.9
     - 0.0
     - +6.9
     - 0
     - M4.S.2 x88 (tool row)
     - n/a
     - Slice: router M1 over the cells' contacts
   * - make signoff at 8f370b1 (run A), top
     - top
     - sign-off
     - +13.0
     - 0.0
     - +4.9
     - 0
     - M4.S.2 x330 (tool row); IR 4.23% (miss)
     - 57,052 cells
     - Make signoff from a clean checkout
   * - via stacks moved, IR study on run A's layout
     - top
     - sign-off ir
     - n/a
     - n/a
     - n/a
     - n/a
     - IR 0.73% VDD, 0.94% VSS
     - n/a
     - Top: via stacks at the slices' centre lines
   * - make signoff at 8f370b1 (run A), drop slice
     - slice
     - sign-off
     - +60.5
     - 0.0
     - +7.1
     - 0
     - M4.S.2 (tool row)
     - 28,229 cells
     - Make signoff from a clean checkout
   * - make signoff at 8f370b1 (run A), drop top
     - top
     - sign-off
     - +3.8
     - 0.0
     - +4.0
     - 0
     - M4.S.2 (tool row); levels miss
     - 58,845 cells
     - Make signoff from a clean checkout
   * - make signoff at ab60508 (run B), top
     - top
     - sign-off
     - +6.9
     - 0.0
     - +7.1
     - 0
     - M4.S.2 x348 (tool row); IR 3.68% (miss)
     - 56,617 cells
     - Make signoff from a clean checkout
   * - supply columns, top study at 3946dff
     - top
     - sign-off ir, grid
     - +19.4 (flow)
     - n/a
     - +6.1 (flow)
     - 0
     - router clean; IR 1.81% VDD, 1.26% VSS
     - 56,439 cells
     - Top: supply columns at the slices' centre lines
   * - make signoff at 3946dff (run C), slice
     - slice
     - sign-off
     - +97.9
     - 0.0
     - +6.9
     - 0
     - M4.S.2 x88 (tool row)
     - 27,729 cells
     - Make signoff from a clean checkout
   * - make signoff at 3946dff (run C), top
     - top
     - sign-off
     - +12.6
     - 0.0
     - +5.0
     - 0
     - M4.S.2 x330 (tool row); IR 1.81%
     - 56,439 cells
     - Make signoff from a clean checkout
   * - make signoff at 3946dff (run C), drop slice
     - slice
     - sign-off
     - +60.5
     - 0.0
     - +7.1
     - 0
     - M4.S.2 x72 (tool row)
     - 28,229 cells
     - Make signoff from a clean checkout
   * - make signoff at 3946dff (run C), drop top
     - top
     - sign-off
     - +6.9
     - 0.0
     - +4.0
     - 0
     - M4.S.2 x348 (tool row); IR 1.82%
     - 57,973 cells
     - Make signoff from a clean checkout
   * - top repair study, crosstalk repair off and no placement buffers kept
     - top
     - final
     - +8.9
     - 0.0
     - +6.1
     - 0
     - not run; 0 router violations
     - 45,277 cells
     - Recovery of clock latency, hold and repair buffers
   * - build I1 (5e77fd0), slice
     - slice
     - sign-off slack check
     - +101.8
     - 0.0
     - +5.0
     - 0
     - not run; 0 router violations
     - 23,141 cells
     - Recovery of clock latency, hold and repair buffers
   * - build I1 (5e77fd0), drop slice
     - slice
     - sign-off slack check
     - +83.6
     - 0.0
     - +9.2
     - 0
     - not run; 0 router violations
     - 24,564 cells
     - Recovery of clock latency, hold and repair buffers
   * - build I2, top
     - top
     - sign-off slack check
     - +11.3
     - 0.0
     - +3.6
     - 0
     - not run; 0 router violations
     - 42,045 cells
     - Recovery of clock latency, hold and repair buffers
   * - build I2, drop top
     - top
     - sign-off slack check
     - +8.1
     - 0.0
     - +3.1
     - 0
     - not run; 0 router violations
     - 40,046 cells
     - Recovery of clock latency, hold and repair buffers
   * - make signoff at b7a52ca (run D, release 1.1), slice
     - slice
     - sign-off
     - +101.8
     - 0.0
     - +5.0
     - 0
     - M4.S.2 x94 (tool row); IR 0.22%
     - 23,141 cells
     - Make signoff from a clean checkout
   * - make signoff at b7a52ca (run D, release 1.1), top
     - top
     - sign-off
     - +11.3
     - 0.0
     - +3.6
     - 0
     - M4.S.2 x330 (tool row); IR 1.81%
     - 42,045 cells
     - Make signoff from a clean checkout
   * - make signoff at b7a52ca (run D, release 1.1), drop slice
     - slice
     - sign-off
     - +83.6
     - 0.0
     - +9.2
     - 0
     - M4.S.2 x88 (tool row); IR 0.22%
     - 24,564 cells
     - Make signoff from a clean checkout
   * - make signoff at b7a52ca (run D, release 1.1), drop top
     - top
     - sign-off
     - +8.1
     - 0.0
     - +3.1
     - 0
     - M4.S.2 x330 (tool row); IR 1.82%
     - 40,046 cells
     - Make signoff from a clean checkout
   * - run C rebuilt from 3946dff after run D, both tops
     - top
     - sign-off slack check
     - +12.6 (base), +6.9 (drop)
     - 0.0
     - +5.0 (base), +4.0 (drop)
     - 0
     - not run
     - 56,439 and 57,973 cells
     - Recovery of clock latency, hold and repair buffers
   * - study builds of the top at e2304a4, both revisions
     - top
     - sign-off timing and crossings
     - +13.9 (base)
     - 0.0
     - +1.9 (base)
     - 0
     - not run; 0 router violations
     - 37,643 cells (base)
     - Top: a commit after an APB reset, the copies across a core reset
   * - make signoff at cc1f1af (run E), slice
     - slice
     - sign-off
     - +101.8
     - 0.0
     - +5.0
     - 0
     - M4.S.2 x94 (tool row); IR 0.22%
     - 23,141 cells
     - Make signoff from a clean checkout
   * - make signoff at cc1f1af (run E), top
     - top
     - sign-off
     - +13.9
     - 0.0
     - +1.9
     - 0
     - M4.S.2 x330 (tool row); IR 1.81%
     - 37,643 cells
     - Make signoff from a clean checkout
   * - make signoff at cc1f1af (run E), drop slice
     - slice
     - sign-off
     - +83.6
     - 0.0
     - +9.2
     - 0
     - M4.S.2 x88 (tool row); IR 0.22%
     - 24,564 cells
     - Make signoff from a clean checkout
   * - make signoff at cc1f1af (run E), drop top
     - top
     - sign-off
     - +4.0
     - 0.0
     - +4.5
     - 0
     - M4.S.2 x348 (tool row); IR 1.81%
     - 37,827 cells
     - Make signoff from a clean checkout
