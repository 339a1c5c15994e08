Top: supply columns at the slices' centre lines
===============================================

Run B of run record Make signoff from a clean checkout (commit ab60508)
ended SIGNOFF FAIL on the top's static IR drop alone::

  fail drop/VDD: 3.68 % (at most 2.5), 25.8 mV at u_slice1 (93.18, 62.64)
  fail drop/VSS: 3.09 % (at most 2.5), 21.6 mV at u_slice2 (293.196, 331.014)

Diagnosis
---------

The analysis draws each slice's current from its M5 supply straps at the
slice's centre line, about 3.2 mA a strap. The solver's current file of run
B at slice 1 (run record Top: via stacks at the slices' centre lines) shows
2.7 mA of it running from the line along 0.89 um of the 0.12 um M5 strap
(3.86 ohm/um, about 3.4 ohm, 9.2 mV) into a stack of one column of seven
cuts on each of V5, V6 and V7. With the per-cut resistances that the check
gives the solver (V5 11.8 ohm, V6 and V7 8.2 ohm) the stack adds about
4.0 ohm (10.8 mV). The rest of the 25.8 mV lies in M8, M9 and the feed
points. So about 20 mV of it lay between the drawing point and M8.

Neither part shrinks by moving the stack again: the M8 straps of a pair keep
1.0 um between them (M8.S.8 for straps this long), so no M8 of either net can
lie over the line, and a stack from the M5 strap is one cut wide at each
level.

Fix
---

On the M8 strap nearest each slice's centre line, on either side, the grid
script of the top replaces the stack of each slice strap by a supply column
(flow/scc/pdn.tcl, commit 3946dff; 560 columns):

- an M7 bar 0.288 um wide beside the M5 strap, from 0.272 um beyond the line
  through the whole M8 strap;
- M6 pads 0.288 x 0.544 um at the line itself and every 0.624 um from it
  over the M8 strap (three or four a column), each with two columns of seven
  V5 cuts on the M5 strap and four columns of seven V6 cuts to the bar;
- four columns of V7 cuts along the M8 strap's height, in five vias of four
  rows, so that the bar meets M8 all along the strap.

A slice's VDD and VSS straps stand in pairs 0.192 um apart, so each column
grows away from the other net's strap, and the two nets' pads and bars at
the line keep 80 nm between them. 0.288 and 0.544 um are odd multiples of
the least width (M6.W.3, M7.W.3), under the 0.64 um maximum (M6.W.2,
M7.W.2), and both are in the technology LEF's width tables. V6 and V7 keep
11 nm of M6 and M7 on two opposite sides (V6.M6.EN.1, V7.M7.EN.1) and 46 nm
between cuts; V5 keeps 18 nm of the strap on its sides and 36 nm between its
columns.

Cut arrays inside metal wider than the cut break the deck's V5.M6.AUX.2,
V6.M7.AUX.2 and V7.M8.AUX.2. The platform's own supply grids break them in
the same way, and sign-off counts them as markers that stock blocks break
too and does not judge them; the columns add to that count.

The first version (commit e83400e) put the pads 0.6 um apart and the two
nets 48 nm apart. The flow's deck found nothing beyond the stock rules on it,
but the router holds the grid to the technology LEF's 72 nm beside any M6 or
M7 wider than 32 nm and left 1960 spacing markers after nine rounds; commit
3946dff spaces the pads at 0.624 um and the nets at 80 nm.

Checks run
----------

All on the study build of commit 3946dff (the top built by ``make gds-top``
with the slice layout that ``build/signoff/scc_slice`` had judged, named by
that same path, so that the power check counts the slices: 0.569 W).

- The flow's KLayout deck on three clipped 12 x 9 um windows of the
  floorplan around columns at (93.18, 62.64), (93.18, 331.02) and
  (584.58, 62.64): only V5.M6.AUX.2, V6.M7.AUX.2 and V7.M8.AUX.2 markers, and
  width markers where the clip cuts vias at the window's edge. On e83400e's
  first draft the same windows showed the two nets' columns overlapping
  (V6.S.1-2-3, M7.AUX.3), which led to the columns growing apart.
- The layout tool's supply check at the floorplan: every shape of VDD and
  VSS connected.
- Routing: no router marker; the ECO stage needed no round. Flow timing:
  setup +19.4 ps at the slow corner, hold +6.1 ps at the fast corner.
- ``signoff run signoff/scc.toml --only ir,grid`` (own output folder)::

    PASS  grid         7 of 7 items passed, 277 s
    PASS  ir           2 of 2 items passed, 731 s
    pass drop/VDD: 1.8081 % (at most 2.5), 12.7 mV at u_slice1 (93.18, 62.64)
    pass drop/VSS: 1.2634 % (at most 2.5), 8.84 mV at u_slice2 (293.196, 331.014)

The current file at slice 1 (mA): the strap's current now leaves the M5 at
the line through the pad there, runs down the bar and enters M8 along it::

  M5 (93.15, 62.64) to M6 (93.092, 62.64)    2.094   V5 at the line
  M6 to M7 at (93.092, 62.64)                2.094   V6 at the line
  M7 (93.092, 62.64) to (93.092, 62.016)     2.094   the bar
  M7 (93.092, 62.016) to (93.092, 61.622)    2.609
  M7 to M8 at (93.092, 61.622)               1.788   V7
  M5 (93.15, 62.094) to (93.15, 62.64)       1.424   the strap to the next pad

.. list-table::
   :header-rows: 1

   * - Grid over the slices
     - VDD drop
     - VSS drop
     - Run
   * - stacks at the middle of the M8 strap
     - 4.23%, 29.6 mV
     - 3.66%, 25.6 mV
     - run A (8f370b1)
   * - stacks at the strap's edge
     - 3.68%, 25.8 mV
     - 3.09%, 21.6 mV
     - run B (ab60508)
   * - supply columns
     - 1.81%, 12.7 mV
     - 1.26%, 8.8 mV
     - study above (3946dff)

Run C of run record Make signoff from a clean checkout, the whole ``make
signoff`` of both revisions at this commit, built the same base top (flow
setup +19.4 ps, hold +6.1 ps) and its IR check read the same 1.8081% and
1.2634%; the final drop's top, built with the same grid script, read 1.8163%
(12.7 mV at u_slice1) and 1.2691% (8.88 mV at u_slice2). Both tops' DRC on
all 632 windows found no judged rule but the listed M4.S.2, and their grid,
routing and LVS checks passed.
