Top ECO stage and the grid over the slices
==========================================

Two misses of the top's whole sign-off run on top run 5 are taken up here:
setup on the merge paths from pair 0 to the final merge, and the static IR
drop at the slices. The studies ran on eight-thread builds beside the main
build, on the slice views of the slice's run 15 (the study top) and then of
its run 16 (top run 6, the committed flow).

Bump feed points
----------------

The top's sign-off configuration did not read the feed points that the
floorplan writes for the bump map of Integration notes, Power, so the IR
check fed each rail over its M9 pin shapes at the die's north and south
edges (13.5% on VDD, 14.8% on VSS). It now includes them. With the feed
points, run 5's layout read::

  fail drop/VDD: 4.6856 % (at most 2.5), 32.8 mV at g_slice6.u_slice6 (692.556, 331.02)
  fail drop/VSS: 5.3491 % (at most 2.5), 37.4 mV at u_slice3 (293.196, 62.645)

The analysis draws a slice's current from a point on each of its M5 supply
straps on the slice's centre line (y = 62.64 and 331.02 um). The M8 straps
of one rail stood every 11.2 um, so the nearest M8 crossing lay 1.4 um from
that line for VDD in the north row and 3.0 um for VSS in the south row. A
0.12 um M5 strap is 3.9 ohm/um, and 2.6 mA on the 1.4 um to the VDD crossing
took 14 mV of slice 6's 32.8 mV. The top's own cells dropped under 0.8%.

The M8 straps now come in VDD and VSS pairs 1.0 um apart, the least
spacing for 1.6 um straps, at the same 11.2 um pitch. The rows' centre lines
are 268.375 um apart, 0.425 um short of 24 pitches, so each pair's gap
centre stands 0.21 um from both lines (the VDD edge 0.29 or 0.71 um below
the line, the VSS edge 0.71 or 0.29 um above it). M9 repeats each rail every
5.6 um instead of 11.2, which shares each slice's current among twice the
straps between the bump pads and the slice, and puts two straps of its own
rail under each pad.

===================================  =========  =========
layout                               VDD        VSS
===================================  =========  =========
run 5, feed at the die edges         13.50%     14.78%
run 5, bump feed points              4.69%      5.35%
study top, paired M8, M9 at 5.6 um   0.55%      0.89%
top run 6                            0.63%      0.83%
===================================  =========  =========

ECO stage
---------

Run 5 missed setup by 54.0 ps in the flow and 51.6 ps at sign-off on 63
endpoints from ``u_merge_pair0.win_payload`` to ``final_payload``. The path
crosses about 560 um of spine in a chain of twelve buffers, and its launch
clock came 126 ps after its capture clock. Repair on global routes had left
it at -150 ps, and detailed routing gained back most of that.

A new stage between route and final repairs timing on the extracted layout.
Each round locks the routed cells, repairs setup with a 5 ps margin and
hold with a 2 ps margin, legalizes the new and resized cells, reroutes only
their nets and the nets with router markers, and extracts again. It stops
when timing is met and no marker is left, or after three rounds. The scan
inputs' hold is repaired 15 ps early, because flat timing counts their
budget from a mean clock arrival 24 ps earlier at the slow corner (run
record Flat timing across the hierarchy).

======================  =========  =========  =======  ========  ===================
round                   setup      hold       cells    nets      markers left
======================  =========  =========  =======  ========  ===================
run 5, extracted        -54.0 ps   -0.7 ps
round 1                 -3.8 ps    +7.1 ps    1,343    1,953     0
round 2                 -4.2 ps    +7.1 ps    332      533       82
round 3                 +1.9 ps    +7.1 ps    114      283       0
======================  =========  =========  =======  ========  ===================

That study ran without the scan-input margin. On the study top with the new
grid the stage went from -58.8 ps and -4.4 ps to 0.0 ps and -2.9 ps in three
rounds (736, 277 and 49 cells changed, no marker left). Sign-off
(``--only slack,electrical,clocks,routing``) read setup +2.2 ps (func, SS)
and +17.9 ps (shift, SS), and hold -3.0 ps on the key inputs (func, FF)::

  key_data[62] to u_key.key[62]$_DFF_P_/D   hold -2.6 ps (fast), setup +4.1 ps (slow) on key_data[69]

The key registers' clock branch arrives well before the mean at the slow
corner and after it at the fast corner (run 5: 712 ps against a mean of
758 ps, and 507 ps against 478 ps), so the key inputs' window between
their setup and hold budgets is a few ps wide, and repair cannot fit both.
Hold repair limited to SLVT buffers fixed the key inputs in a study session
on estimates, but with 2,275 buffers, and was not taken.

Top run 6
---------

The committed flow (slice run 16's views, the paired grid and the ECO
stage) in a study build on six threads, from synthesis to GDS in 35
minutes. Global routes left setup at -180.7 ps; the extracted layout read
-134.1 ps and -6.6 ps, and one ECO round changed 4,756 cells, rerouted
7,270 nets and left no marker. Figures, flow and sign-off
(``signoff run ... -D build=... --only slack,electrical,clocks,routing,ir,grid,placement,macros -j 2``):

==========================  ==============  =================================
figure                      flow (final)    sign-off
==========================  ==============  =================================
setup, func, slow           +12.8 ps        +14.1 ps
hold, func, fast            +1.9 ps         +2.8 ps
setup, shift, slow                          +73.7 ps
electrical                                  13 of 13 items pass
static IR drop                              0.63% VDD, 0.83% VSS
clocks, grid, macros,                       pass
placement, routing
router markers              0
cells                       62,245          SLVT 19.8%
clk mean arrival            674.1 ps slow,
                            418.6 ps fast
==========================  ==============  =================================

Flat timing on it passes at both corners in both modes (run record Flat
timing across the hierarchy). Not run on top run 6: drc, lvs, gatesim,
power and the other checks of a whole run.

Via arrays of the grid (study, not taken)
-----------------------------------------

The whole run of ``make signoff`` at 8d70320 found 2,148 M6.W.2 and 348
V7.M7.EN.1 markers at the grid's stacked vias from M5 to M8 (run record
Make signoff from a clean checkout). The stack's via arrays had 20 and 21
rows of cuts across the 1.6 um M8 strap, so its M6 pad was 1.536 um tall
against a maximum of 0.64 um, and the V7 array ran one row past the M7
pad below it. With ``-max_rows 7`` on both connections from M5 to M8 the
floorplan's via definitions came out with M6 pads 0.522 um tall and seven
rows at every level of the stack.

``signoff run --only drc`` on that study's GDS had read 120 of the 632
windows when this record was written; on those same windows the whole run
at 8d70320 had 527 M6.W.2 and 49 V7.M7.EN.1 markers, and the study none.

The same change moved the rest of the flow: with the smaller pads the
placement and the tree came out differently, setup read -333.6 ps after
the tree (against +0.1 ps on top run 6) and -461.5 ps extracted, and three
ECO rounds left -117.1 ps on ``u_merge_col2.win_priority`` to
``final_select``. The change was not taken. Since the smaller arrays only
free space, the next attempt rewrites the vias on the routed database
instead, where placement and routing stay as they are.
