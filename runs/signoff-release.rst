Make signoff from a clean checkout
==================================

Two runs of ``make signoff`` on fresh clones, each with ``build/`` linked to
an empty folder, four layout threads and ``SIGNOFF_JOBS=8``, with no other
sign-off run of a top beside them.

- Run A, commit 8f370b1: the whole target, both revisions, 11,595 s.
- Run B, commit ab60508, which moves the top grid's via stacks at the slices'
  centre lines (run record Top: via stacks at the slices' centre lines): the
  base revision's steps alone, ``make signoff SIGNOFF_JOBS=8
  DROP_SIGNOFF_STEPS=``, because a second run of both revisions would not
  have ended within the session.

Run A, commit 8f370b1
---------------------

Verdicts:

================  ===============================================================
level             verdict
================  ===============================================================
slice, base       SIGNOFF OPEN: 27 passed; open: drc (M4.S.2, tool row), goals
                  (die area)
top, base         SIGNOFF FAIL: 26 passed; failed: ir (VDD 4.23%, VSS 3.66%
                  against 2.5%); open: drc (M4.S.2 of the slices, tool row),
                  levels (the slice is open)
slice, drop       SIGNOFF OPEN: 27 passed; open: drc (M4.S.2, tool row), goals
                  (die area)
top, drop         SIGNOFF FAIL: 27 passed; failed: levels; open: drc (M4.S.2 of
                  the slices, tool row)
================  ===============================================================

Timing on extracted parasitics, func mode (sign-off slack check, ps):

=============  ===========  ===========  ===========  ===========
level          setup SS     hold FF      hold SS      worst setup path
=============  ===========  ===========  ===========  ===========
slice, base    +97.9        +6.9         +18.2        scan_en to a clock gate
top, base      +13.0        +4.9         +18.3        key_data to u_key.key
slice, drop    +60.5        +7.1         +17.4        scan_en to a clock gate
top, drop      +3.8         +4.0         +20.5        key_data to u_key.key
=============  ===========  ===========  ===========  ===========

The top's DRC read every one of its 632 windows in both revisions. It found
no marker of M6.W.2 or V7.M7.EN.1, the grid's stacked-via rules that the run
at 8d70320 had broken 2,148 and 348 times, so their pending rows stay
removed; the only judged rule left is M4.S.2 at the fakeram abstracts'
pins inside the slices (330 markers), a tool row. The slice's DRC read 50
of its 247 windows, as every whole run of the slice does, and has no
V0.M1.AUX.3 marker after the contact rounds of the ECO stage (run record
Slice: router M1 over the cells' contacts).

Misses of run A, each with its cause:

- top IR, base: 4.23% (VDD) and 3.66% (VSS) against 2.5%, at the slices;
  the grid's seven-row via stacks stood 1.43 um along the slices' M5 straps
  from the drawing points. The stacks were moved at ab60508; run B still
  reads 3.68% and 3.09% (run record Top: via stacks at the slices' centre
  lines).
- top levels, drop: the drop slice's own run, given its build folder by an
  absolute path, recorded no GDS among its inputs, so the top's levels check
  found no run that had judged the slice's GDS. The drop top's power (18.0
  mW) and IR (0.92%) therefore left the slices out and are not valid
  figures. The drop's sign-off runs now name the build folder through a link
  inside the drop's copy (``mk/drop-signoff.mk``). Run again that way on
  run A's drop build, the drop slice's run recorded
  ``build/scc_slice/scc_slice.gds`` among its inputs and ended SIGNOFF OPEN
  (28 passed; open: drc, goals), and the drop top's ``--only levels`` then
  read it (levels open, listed at the slice's level). The drop top's whole
  run with the slices' power in its IR check has not been made.

Own checks of run A: every step passed except ``outline-utilization-slice``
(26.59% against 49 to 51%, listed). Flat timing across the hierarchy
(``make flat-timing``, slack in ps):

==============  ==========  ==========  ==========  ==========
revision        func SS     func FF     shift SS    shift FF
                setup/hold  setup/hold  setup/hold  setup/hold
==============  ==========  ==========  ==========  ==========
base            +12.6/+18.5 +145.5/+5.3 +131.9/+18.5 +440.6/+5.3
drop            +24.3/+14.9 +133.8/+4.0 +167.3/+14.9 +452.2/+4.0
==============  ==========  ==========  ==========  ==========

Clock latency at ``clk`` (``make clock-latency``, mean over the top's
registers): base 590.7 ps (SS) and 365.2 ps (FF), skew 24.9 ps at SS; drop
608.3 ps and 378.2 ps. The slice's own registers: 279.6 ps (SS) and 165.5 ps
(FF) in the base.

Step times of run A (s): gds-slice 268, gds-top 673, slice sign-off 647,
top sign-off 2,965, drop slice sign-off 719, drop top sign-off 5,496 (beside
a study run), the own checks of both revisions about 900 in all.

Run B, commit ab60508
---------------------

The base revision's steps of ``make signoff`` (``DROP_SIGNOFF_STEPS=``) on
a fresh clone of ab60508. The top's sign-off run ended after this record
was first committed; its own checks had not ended when it was last
updated.

================  ===============================================================
level             verdict
================  ===============================================================
slice, base       SIGNOFF OPEN: 27 passed; open: drc (M4.S.2, tool row), goals
                  (die area)
top, base         SIGNOFF FAIL: 26 passed; failed: ir (VDD 3.68%, VSS 3.09%); open: drc (M4.S.2 of the slices, tool row, 348 markers), levels
================  ===============================================================

The slice's layout is the same as in run A (same inputs, same thread
count), and so are its figures. The top's:

=====================================  ==================================
figure                                 run B
=====================================  ==================================
setup, func, SS / hold, func, FF       +6.9 / +7.1 ps
hold, func, SS                         +22.4 ps
worst setup path                       key_data[154] to u_key.key[154]
static IR drop, VDD / VSS              3.68% (25.8 mV at u_slice1) / 3.09% (21.6 mV at u_slice2), a miss
DRC                                    M4.S.2 only, 348 markers on all 632 windows (tool row)
power, eight slices included           569.5 mW
flat timing, func SS setup / FF hold   not yet run
clock latency at clk, SS / FF          not yet run
placed cells of the top                56,617 (flow: setup +2.8 ps, hold +1.9 ps after one ECO round)
=====================================  ==================================

Own checks of run B: not yet run when this record was committed.
