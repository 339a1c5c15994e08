Make signoff from a clean checkout
==================================

``make signoff`` on a fresh clone of commit 8d70320, with ``build/`` linked
to an empty folder, four layout threads and ``signoff run -j 4``. It built
the slice (gds-slice 499 s, views 7 s) and the top (gds-top 2,335 s), ran the
whole sign-off of the slice (1,271 s) and of the top (6,497 s, of which
about 73 minutes were the top's DRC on all 632 windows), then the own
checks. The whole command took 181 minutes. The layouts equal the slice's
run 15 and the flow of the top's run 5, with the bump feed points read by
the top's IR check for the first time.

Slice
-----

``SIGNOFF OPEN scc_slice``: 25 checks passed, among them slack (36 of 36,
setup +73.4 ps, hold +7.9 ps), ir (0.22%), lvs, gatesim (24 of 24), mutants,
coverage, equiv and crossings. Open, as listed in signoff/pending at that
commit::

  fail slew/func/SS: 1 pins over; worst hold9756/A 0.3644 ns (at most 0.32)
  fail rule/M4.S.2: 88 of 'Min. horizontal spacing between M4 : 40nm' ...; stock blocks have none

The slew miss is mended in the slice's run 16 (run record Slice at the
frozen outline). The M4.S.2 row is a tool row; ``--only drc`` with the
command's version 1.6d gave the same 88 markers.

Top
---

``SIGNOFF FAIL scc``: 25 checks passed, among them electrical, lvs,
routing, clocks, gatesim (24 of 24), mutants, coverage, equiv, crossings,
power (570 mW) and grid. Open or failed::

  fail setup/func/SS: -0.051554 ns, u_merge_pair0.win_payload[16]$_DFF_P_/QN to final_payload[16]$_DFF_P_/D; 63 of 19893 endpoints miss
  fail hold/func/FF: -0.002744 ns, u_delay.length_stage[12][15]$_DFF_P_/QN to u_merge_col2.win_payload[488]$_DFF_P_/SI
  fail setup/shift/SS: -0.005449 ns, rst_n to u_core_reset_apb_sync.first$_DFF_P_/D
  fail drop/VDD: 4.6856 % (at most 2.5), 32.8 mV at g_slice6.u_slice6 (692.556, 331.02)
  fail drop/VSS: 5.3491 % (at most 2.5), 37.4 mV at u_slice3 (293.196, 62.645)
  fail rule/M4.S.2: 348 of 'Min. horizontal spacing between M4 : 40nm' at (630.99, 315.72) in scc ...
  fail rule/M6.W.2: 2148 of 'Max. vertical width of M6 : 640nm' at (200.29, 198.80) in scc ...
  fail rule/V7.M7.EN.1: 348 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (394.50, 226.02) in scc ...
  levels: the slice's report says OPEN

Slack and IR are mended in the current flow (run record Top ECO stage and
the grid over the slices). Every M4.S.2 marker of the top lies inside a
slice row, at the same fakeram pins as in the slice. The M6.W.2 and
V7.M7.EN.1 markers are new: they lie at the stacked vias from the M5 straps
to the 1.6 um M8 straps, in the spine and over the slices, whose M6 pads
take the full height of the M8 strap against a maximum of 0.64 um. They
stand in signoff/pending and need via arrays no taller than that.

Own checks
----------

========================  ======  ==================================================
step                      result  cause
========================  ======  ==================================================
flat-timing               FAIL    setup -54.0 ps and hold -10.3 ps, as on run 5
flat-timing-case          FAIL    make signoff ran the bad case's raw session, which
                                  must fail, in place of the target that expects it
outline-utilization-      FAIL    26.6% against 50%, listed in signoff/pending
slice
final-floorplan-top       FAIL    the check looked for rows a keepout deep where the
                                  top keeps them 4.32 um back, and joined the
                                  channels of both slice rows across the spine
xprop-bad-cases           FAIL    the patch tool refused to write its output through
                                  the linked build folder
final-utilization, vt     PASS
share (both levels),
final-floorplan-slice,
scan flush (both levels
and bad case), xprop
(four runs)
========================  ======  ==================================================

The three faults of the project's own rules are mended since (the bad case
target, the floorplan check, and patch output through a pipe). Run again on
their own: the flat timing bad case fails as expected, the floorplan check
passes on this run's top and on top run 6, and both four-state bad cases
fail as expected. The
current flow's flat timing passes (run record Flat timing across the
hierarchy).
