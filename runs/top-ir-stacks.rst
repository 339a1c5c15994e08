Top: via stacks at the slices' centre lines
===========================================

The top's static IR check failed in the whole ``make signoff`` run at commit
8f370b1 (run record Make signoff from a clean checkout)::

  fail drop/VDD: 4.2326 % (at most 2.5), 29.6 mV at u_slice1 (93.18, 62.64)
  fail drop/VSS: 3.6611 % (at most 2.5), 25.6 mV at u_slice2 (293.196, 331.014)

No whole run had judged the top's IR since the grid's via stacks from M5 to
M8 were cut to seven rows of cuts for DRC (run record Top closure; the run
at f7b94ff was stopped before its IR check). The study top of run record
Top ECO stage and the grid over the slices read 0.63% and 0.83% with the
stacks filling the 1.6 um M8 strap.

Diagnosis
---------

The analysis draws each slice's current from its M5 supply straps on the
slice's centre line, and that current runs along the 0.12 um M5 strap to the
nearest stack up to M8. The solver's current file for VDD at slice 1 shows
the path (mA)::

  M5 (93.18, 61.21) to (93.18, 62.64)   2.521   the strap from the stack to the line
  M5 (93.18, 62.64) to (93.18, 72.10)   0.614   the strap to the next stack, 9.5 um away
  M6 to M7 at (93.18, 60.90)            2.223
  M7 to M8 at (93.18, 60.90)            1.880

The seven-row stack, 0.52 um tall, stood at the middle of its M8 strap, so
its cuts ended 1.25 um from the line where the strap's edge is 0.71 um from
it: 1.43 um of M5 at 3.86 ohm/um (0.463 ohm a square) carried 2.5 mA from
each strap's drawing point. With the stacks as tall as the strap, their cuts
had reached within 0.74 um of the line.

Study
-----

The stacks of the M8 strap nearest each slice's centre line were moved in a
copy of the release build's final DEF and ``signoff run signoff/scc.toml
--only ir`` was run on each copy (both passed):

=============================================  =========  =========
Via stacks at the slices' centre lines         VDD        VSS
=============================================  =========  =========
release build, stacks at the strap's middle    4.23%      3.66%
cuts moved 0.52 um to the line's side          0.73%      0.94%
as above, with the middle stack kept as well   0.73%      0.94%
=============================================  =========  =========

With the cuts moved, the worst points are the top's own cells
(``clkbuf_14_0_0_clk`` at (8.532, 200.61) for VDD, ``hold18308`` at
(386.721, 263.52) for VSS), no longer the slices. A second stack beside the
moved one changed nothing, since the current enters at the cut nearest the
line, so only the move is taken. The copies' moved stacks were not made
DRC-clean (their M8 pads stood 0.52 um off the strap); they served the IR
reading only.

Fix
---

The grid script of the top now moves, on the M8 strap nearest each slice's
centre line on either side, each stack to the strap's edge on the line's
side, with 11 nm of M8 beyond the last cut (0.539 um): the vias from M5 to
M7 and the M6 patch between them are placed at the moved point, and the via
from M7 to M8 is a copy drawn as boxes whose M8 box stays on the strap
(``_m8m539`` and ``_m8p539``), so the M8 pair keeps its 1.0 um gap. 560
stacks move.

A first version kept the vias at the old point with their cuts offset from
it. The layout tool's supply check passed it, but OpenROAD's grid check,
which sign-off runs, failed the top's VDD (PSM-0069) on that layout, while
it passes the release build's and the version taken here, whose vias stand
at their own origins. The floorplan of the version taken passes both.
