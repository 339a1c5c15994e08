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
--only ir`` was run on each copy. Both read 0.73% (VDD) and 0.94% (VSS),
with the worst points at the top's own cells. These figures are not valid:
the copies named the slices' layout through another folder, so the power
check found no run of the slice that had judged that GDS and counted no
slice power (the same fault as the drop top's levels check in run A of run
record Make signoff from a clean checkout). The fix below was taken on
their strength, and run B then measured it with the slices counted.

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

Result
------

Run B of run record Make signoff from a clean checkout (commit ab60508),
with the slices' power counted: the stacks stand at the strap's edge and
the M5 path from the stack to the drawing point is 0.89 um instead of
1.43 um, but the top's VDD still read 3.68% (25.8 mV at u_slice1) and the VSS 3.09% (21.6 mV at u_slice2). The solver's current file at
slice 1 (mA)::

  M5 (93.18, 61.749) to (93.18, 62.64)  2.673   the strap from the moved stack to the line
  M6 to M7 at (93.18, 61.437)           2.372
  M7 to M8 at (93.18, 61.437)           2.006

The 2.7 mA that each strap draws crosses 0.89 um of the 0.12 um M5 strap
(about 3.4 ohm) and a stack of seven cuts a level, so moving the stack
alone cannot reach 2.5%. The class stays open: the next step is a path from
the drawing line itself, such as a second stack on each M5 strap at the
slice's centre line joined by M7 to the M8 strap, or M8 straps of each rail
over the line, and every study of it must name the slices' layout by the
path that their own sign-off run judged.
