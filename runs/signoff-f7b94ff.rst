Make signoff at f7b94ff
=======================

``make signoff SIGNOFF_JOBS=6`` on a fresh clone of commit f7b94ff, with
``build/`` linked to an empty folder and four layout threads. It built the
slice (gds-slice 293 s, views 6 s) and the top (gds-top 1,141 s), whose
layouts equal the study builds of the run record Top closure (slice run 17,
top build D; the slice's final DEF is the same file). The slice's whole
sign-off run took 885 s.

The top's whole sign-off run was ended by the machine after 4,564 s, when
the sign-off process held 27.6 GB and the machine ran out of memory beside
other work. Its checks that had ended by then stand below. The own checks
that followed it then failed for a full disk (0 s each, the study builds had
filled it); the disk was cleared and they were run again from the same
clone, in the same order. The checks of the top that had not run (drc, lvs,
ir, clocks, routing, antenna, sdc, constrained, exceptions, levels, goals)
were run in one ``signoff run signoff/scc.toml --only ...`` on the same
build. This is therefore not one whole run of make signoff, and its run
table holds the slice's figures only.

Slice
-----

``SIGNOFF FAIL scc_slice``: 26 checks passed, among them slack (setup
+97.9 ps, hold +6.9 ps), electrical, ir, lvs, gatesim (24 of 24), mutants,
coverage, equiv, rtl and power (69.1 mW). The goal on the die area is open
as listed, and DRC fails::

  fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 along the direction
  perpendicular to the M1 length' at (142.89, 31.45) in scc_slice, (101.31, 19.57) in scc_slice
  fail rule/M4.S.2: 88 of 'Min. horizontal spacing between M4 : 40nm' ... [open: tool: ...]
  fail die_area_um2: 23543 (at most 17500) [open: ...]

The two V0.M1.AUX.3 markers are new in this layout. Each lies under an M1
piece 36 nm long that the router drew between two VIA12 cuts over the A pin
of an OR2x2 cell (nets ``_03870_`` and ``_03939_``); the slice routes signals
on M1 for want of vertical tracks in its channels. They were not in the
pending list when the run was made and are listed since, with the cause;
the fix (keeping the router's M1 pieces off cell pins, then an ECO on the
routed slice) is not yet made. The M4.S.2 markers stand as a tool row (run
record Slice pin access at the fakeram pins).

Top
---

Checks that ended before the run was stopped, all passed: lock, size,
structure, design, equiv, bench (16 of 16), coverage, rtl, gatesim (24 of
24), mutants, power, grid, placement, parasitics, electrical (13 of 13),
corners, slack (36 of 36) and crossings (7 of 7). From the slack check's
reports:

==========  ======  =========  ========
mode        corner  setup      hold
==========  ======  =========  ========
func        SS      +4.0 ps    +19.0 ps
func        FF      +132.6 ps  +5.7 ps
shift       SS      +49.1 ps   +19.0 ps
shift       FF      +366.4 ps  +5.7 ps
==========  ======  =========  ========

The worst setup path is a key input (``key_data`` to ``u_key.key``) at SS,
the narrow window of run record Top closure.

The checks run after the stop: see the table at the end of this record.

Own checks
----------

==========================  ======  ================================================
step                        result  note
==========================  ======  ================================================
flat-timing                 PASS    func: setup +7.0 ps (SS), hold +5.9 ps (FF);
                                    shift: +59.3 ps, +5.9 ps
flat-timing-bad-case        PASS
outline-utilization-slice   FAIL    26.59% against 49 to 51%, listed in the pending
                                    list
final utilization, Vt       PASS
share and floorplan, both
levels
scan flush, both levels     PASS    (top run again after the disk was cleared)
and the bad case
four-state runs, bad cases  PASS    run again after the disk was cleared
bench-bad-case, bump feed   PASS    run again after the disk was cleared
points, clock latency and
its bad case, cell origin
==========================  ======  ================================================

Checks of the top run after the stop
------------------------------------

``signoff run signoff/scc.toml --only drc,lvs,ir,clocks,routing,antenna,sdc,
constrained,exceptions,levels,goals -j 4`` on the release build:

- lvs: PASS, 7 of 7 (2,046 s), the GDS traced to the cells' pins, the
  slices not checked inside;
- antenna: N/A, the kit has no antenna rules;
- drc: not ended. 186 of the 632 windows had been read after about 55
  minutes when the run was stopped to leave time for the rest, so there is
  no verdict. The deck's raw output on those 186 windows holds no marker of
  M6.W.2 or V7.M7.EN.1, the two rules of the grid's via stacks; this is a
  reading of the raw output, not of the command's judgement;
- ir, clocks, routing, sdc, constrained, exceptions, levels, goals: not
  judged in that run, whose four jobs were held by the DRC windows.

The clocks check passed 16 of 16 on study build D, whose layout equals the
release build's, in ``--only slack,clocks,electrical`` (run record Top
closure). A run of ``--only ir,routing,sdc,constrained,exceptions,levels,
goals`` was then started on the release build and had not ended after 18
minutes, when this record was committed; those checks have no verdict on
the release build.
