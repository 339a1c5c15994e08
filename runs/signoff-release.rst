Make signoff from a clean checkout
==================================

Five runs of ``make signoff`` on fresh clones, each with ``build/`` linked
to an empty folder, four layout threads and ``SIGNOFF_JOBS=8``, with no other
sign-off run of a top beside them.

- Run E, commit cc1f1af: both revisions from a clean checkout after the
  top's RTL mend and the block's views, the drop's steps run again by
  ``make drop-signoff`` in the same clone. It is the run behind the
  README's figures.
- Run D, commit b7a52ca, the release run of 1.1: the whole target, both
  revisions, from a clean checkout with nothing built ahead, 8,674 s (2 h 25
  min).
- Run C, commit 3946dff, the release run of 1.0: the whole target, both
  revisions, 11,190 s (3 h 6 min), with the drop's layouts built ahead.
- Run A, commit 8f370b1: the whole target, both revisions, 11,595 s.
- Run B, commit ab60508, which moves the top grid's via stacks at the slices'
  centre lines (run record Top: via stacks at the slices' centre lines): the
  base revision's steps alone, ``make signoff SIGNOFF_JOBS=8
  DROP_SIGNOFF_STEPS=``, because a second run of both revisions would not
  have ended within the session.

Run E, commit cc1f1af
---------------------

``make signoff SIGNOFF_JOBS=8`` on a fresh clone of commit cc1f1af, with
``build/`` linked to an empty folder and four layout threads, nothing built
ahead. Commit cc1f1af changes the top's RTL of both revisions (a commit is
refused until ``CMD`` is written after an APB reset, and the snapshot
copies clear as a core reset ends while the APB domain reads them as zero;
run record Top: a commit after an APB reset, the copies across a core
reset), adds the bench's new checks and ``make copy-timing``, and writes
the block's own abstract and timing models. The slices are unchanged, and
their layouts and views equal run D's. ``make signoff`` ran 8,410 s up to its stop in the
drop top's sign-off run (see below), and ``make drop-signoff`` then took
5,239 s for the drop's steps; ``make ci`` ran in another clone beside the
first 30 minutes, and the base top's sign-off run took 4,376 s against run
D's 2,950. The tops'
final timing reports equal those of study builds made in the checkout from
the same files, which were laid out before the run and judged at sign-off
for timing and crossings alone.

The clone stood outside the checkout's parent folder, so the lock check of
the base runs found no lock and stood not applicable (26 passed). The same
check run alone on the clone afterwards (``signoff run ... --only lock``,
each level with its own output folder) passed 3 of 3 items at both levels;
the drop's runs compared the lock within the run.

Verdicts (last lines of the four sign-off reports)::

  SIGNOFF OPEN scc_slice (not signed off): 26 passed; open: drc, goals; not applicable: lock, frozen, antenna, levels, faults, record
  SIGNOFF OPEN scc (not signed off): 26 passed; open: drc, levels; not applicable: lock, frozen, antenna, rebuilt, faults, record
  SIGNOFF OPEN scc_slice-drop (not signed off): 27 passed; open: drc, goals; not applicable: lock, antenna, levels, faults, record
  SIGNOFF OPEN scc-drop (not signed off): 27 passed; open: drc, levels; not applicable: lock, antenna, rebuilt, faults, record

Every open item is a listed row of ``signoff/pending`` or follows from one,
as in run D: drc is M4.S.2 at the fakeram abstracts' pins (slices 94 and
88 markers on 50 of their 247 windows, tops 330 and 348 on all 632
windows, all inside the slice instances; a tool row), goals is the slice's
die area, and each top's levels item is open because its slice's run is
open.

Excerpts of the base top's report::

  PASS  equiv        6 of 6 items passed, 97 s
  PASS  power        4 of 4 items passed, 613 s
  PASS  gatesim      24 of 24 items passed, 782 s
  PASS  lvs          7 of 7 items passed, 834 s
  PASS  ir           2 of 2 items passed, 1571 s
  PASS  routing      6 of 6 items passed, 1833 s
  PASS  mutants      2 of 2 items passed, 2374 s
  OPEN  drc          3 of 4 items passed, 4367 s
          fail rule/M4.S.2: 330 of 'Min. horizontal spacing between M4 : 40nm' [...] [open: tool: ...]
          note: the deck ran on 632 of the die's 3160 windows; --seed draws others
          note: 244619 markers lie in 17 rules that stock blocks break too, and are not judged
  pass drop/VDD: 1.8057 % (at most 2.5), 12.6 mV at u_slice1 (93.18, 62.64)
  pass drop/VSS: 1.2616 % (at most 2.5), 8.83 mV at u_slice2 (293.196, 331.014)

Figures of the four runs (sign-off's slack, power, IR and size checks,
``make cell-origin`` for the placed logic cells; slack in ps, func mode):

==========================  =============  ============  ============  =============
figure                      slice, base    top, base     slice, drop   top, drop
==========================  =============  ============  ============  =============
setup, SS                   +101.8         +13.9         +83.6         +4.0
hold, FF                    +5.0           +1.9          +9.2          +4.5
hold, SS                    +9.5           +23.2         +21.6         +11.3
setup, shift, SS            +4,177.9       +228.3        +4,185.6      +166.4
worst setup path            macro read     key_data[45]  scan_en to a  key_data[174]
                            to a register  to u_key.key  clock gate    to u_key.key
power, bench workload       69.0 mW        569.0 mW      69.3 mW       571.5 mW
clock network power         0.88 mW        3.04 mW       0.96 mW       2.95 mW
static IR, VDD / VSS        0.22/0.22%     1.81/1.26%    0.22/0.22%    1.81/1.27%
placed logic cells          23,141         37,643        24,564        37,827
synthesized logic cells     19,967         22,780        20,722        23,110
bench, gate simulation      15, 24 of 24   16, 24 of 24  15, 24 of 24  16, 24 of 24
coverage, lines / branches  100 / 100%     100 / 99.4%   100 / 100%    100 / 99.5%
mutants, all / control      30/30, 20/20   30/30, 18/20  30/30, 20/20  30/30, 18/20
==========================  =============  ============  ============  =============

The clock network's power is sign-off's figure for the cells that drive a
clock net: in the slices 0.88 mW (base) and 0.96 mW mW (drop), at the tops
3.04 mW (base) and 2.95 mW mW (drop) of the top's own cells.

Own checks of run E: every step passed except
``outline-utilization-slice`` (26.59% against 49 to 51%, listed), among
them the new ``copy-timing`` of both revisions (687 reads of the copies
judged in the base) and ``copy-timing-bad-case``. The sign-off steps end as
FAIL in the step table because only SIGNOFF PASS passes a step there. Flat
timing across the hierarchy (``make flat-timing`` and the drop's, slack in
ps):

========  ===========  ===========  ============  ===========
revision  func SS      func FF      shift SS      shift FF
          setup/hold   setup/hold   setup/hold    setup/hold
========  ===========  ===========  ============  ===========
base      +34.1/+11.2  +152.8/+2.5  +202.0/+11.2  +514.3/+2.5
drop      +23.7/+11.1  +146.9/+3.2  +192.9/+11.1  +471.2/+3.2
========  ===========  ===========  ============  ===========

SLVT share: base slice 1.35%, top 12.36%; drop slice 2.50%, top 11.64% (at most 28%).
Floorplan checks of both revisions pass, and the drop holds every slice and
SRAM macro in its base place. Scan flush passes at both levels of both
revisions, and so do the four-state runs. Clock latency at ``clk`` (``make
clock-latency``, mean over the top's registers): base 621.7 ps (SS) and
388.4 ps (FF), register skew 41.8 ps at SS; drop 678.5 ps and 421.9 ps, register skew 58.2 ps.

After the runs, ``make handoff`` and ``make drop-handoff`` in the same clone
wrote 18 views each, the block's LEF and its Liberty for slow, fast and
typical among them, and ``make readme-picture`` the README's pictures from
the base layouts.

Step times of run E (s): gds-slice 520, gds-top 517, slice sign-off 1,122,
top sign-off 4,376, base own checks about 450; beside the base's sign-off
runs the drop's layouts (drop-gds-slice 331, drop-gds-top 686); then, in
``make drop-signoff``, drop slice sign-off 1,061, drop top sign-off 3,926, drop own
checks about 250.

How the drop's steps came to run twice: during the run a link was made
from the clone's parent folder, and from the drop copy's, to the lock, so
that the lock check of the later runs could compare it. In the drop's
copy the bench patch of the final drop changes the design descriptions
(their list of bench runs), which the lock holds for the base, so both drop
runs failed the lock (``2 of 12 locked files are missing or changed:
designs/scc.json, designs/scc_slice.json``), where run D had found no lock
from the copy. The link was removed, the target stopped in the drop top's
run, and ``make drop-signoff`` ran the drop's steps again in the same clone
on the same layouts. The verdicts above are those of that second run.

Listed misses of run E, each with its figure and cause: the slice's
die-area goal and 26.6% utilization (the tops' levels items follow), the
M4.S.2 tool rows, the template commit's three key cycles against one cycle
per table write, and the recovery targets that three attempts missed: the
top's mean ``clk`` arrival (621.7 and 678.5 ps at SS against 450 ps), its
register skew (41.8 and 58.2 ps against run C's 31.9 ps) and the base
top's hold buffers (3,139 against 2,525; run D's 2,822 stays the best). The
drop top's 2,772 hold buffers meet their target of 2,793 for the first
time.

Weaknesses that pass their limits and stay listed: the key inputs' setup
window (+13.9 ps base, +4.0 ps drop at SS), the tops' insertion delay,
the later ``apb_pclk`` tree (353.6 ps mean at SS in the base, set by the
core reset's synchronizer flop at the ``rst_n`` pin), the copy timing check
on RTL alone, two surviving top mutants, and the supply columns' via arrays
among the markers of rules that stock blocks break too.

The tops' DRC markers of rules that stock blocks break too, which sign-off
notes and does not judge, by rule over all 632 windows (244,619 in the base
top of run E and 245,617 in the drop's), against run D:

============  ===========  ===========  ===========  ===========
Rule          run D, base  run D, drop  run E, base  run E, drop
============  ===========  ===========  ===========  ===========
V5.M6.AUX.2   92,141       82,016       71,378       71,922
V4.M5.AUX.2   77,038       76,785       76,687       76,623
V2.M3.AUX.2   35,567       35,356       35,391       35,203
V7.M8.AUX.2   15,815       15,746       15,737       15,791
M4.S.5        14,112       11,463       9,671        10,542
M1.S.2        13,175       13,756       13,766       13,212
LIG.S.4-5     11,966       12,083       12,308       11,965
M5.S.5        7,135        5,272        3,954        4,607
V6.M7.AUX.2   4,312        4,312        4,312        4,312
M4.S.3        706          696          728          776
V1.S.4        374          375          375          388
LIG.LISD.S.7  84           64           84           64
M4.S.4        75           53           89           79
V0.S.1        65           64           65           64
M1.S.4-5      56           46           56           46
GATE.S.1      11           11           11           11
M1.S.6        7            12           7            12
============  ===========  ===========  ===========  ===========


Run D, commit b7a52ca (release 1.1)
-----------------------------------

``make signoff SIGNOFF_JOBS=8`` on a fresh clone of commit b7a52ca, with
``build/`` linked to an empty folder and four layout threads, nothing built
ahead and no other sign-off run beside it. The drop's layouts were built by
the target itself, beside the base's sign-off runs. The whole target took
8,674 s (2 h 25 min). The layouts of the run match the study builds of
the same flow: the slices' final databases have the cell counts and flow
timing of build I1, and the tops' those of build I2 (run record Recovery of
clock latency, hold and repair buffers), and the slice views that the run
built equal the committed ones of both revisions. Release 1.1 is commit
a2c0db4, which records this run. After b7a52ca it changes only the README, ``doc/``,
``runs/``, the layout pictures and the texts of the rows of
``signoff/pending``, which now name run D's figures; sign-off matches those
rows by their keys. ``runs/signoff.csv`` holds the run's own rows.

Verdicts (last lines of the four sign-off reports)::

  SIGNOFF OPEN scc_slice (not signed off): 27 passed; open: drc, goals; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF OPEN scc (not signed off): 27 passed; open: drc, levels; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF OPEN scc_slice-drop (not signed off): 27 passed; open: drc, goals; not applicable: lock, antenna, levels, faults, record
  SIGNOFF OPEN scc-drop (not signed off): 27 passed; open: drc, levels; not applicable: lock, antenna, rebuilt, faults, record

These are the verdicts of run C. Every open item is a listed row of
``signoff/pending`` or follows from one: drc is M4.S.2 at the fakeram
abstracts' pins (slices 94 and 88 markers on 50 of their 247 windows,
tops 330 each on all 632 windows, all inside the slice instances; a
tool row), goals is the slice's die area (23,543 um2 against 17,500), and
each top's levels item is open because its slice's run is open.

Excerpts of the base top's report::

  PASS  equiv        6 of 6 items passed, 64 s
  PASS  power        4 of 4 items passed, 447 s
  PASS  lvs          7 of 7 items passed, 618 s
  PASS  gatesim      24 of 24 items passed, 704 s
  PASS  ir           2 of 2 items passed, 1139 s
  PASS  routing      6 of 6 items passed, 1394 s
  PASS  mutants      2 of 2 items passed, 1710 s
  OPEN  drc          3 of 4 items passed, 2945 s
          fail rule/M4.S.2: 330 of 'Min. horizontal spacing between M4 : 40nm' [...] [open: tool: ...]
          note: the deck ran on 632 of the die's 3160 windows; --seed draws others
          note: 272639 markers lie in 17 rules that stock blocks break too, and are not judged
  pass drop/VDD: 1.8071 % (at most 2.5), 12.6 mV at u_slice1 (93.18, 62.64)
  pass drop/VSS: 1.2627 % (at most 2.5), 8.84 mV at u_slice2 (293.196, 331.014)

Figures of the four runs (sign-off's slack, power, IR and size checks;
slack in ps, func mode):

================================  =============  ============  ============  ============
figure                            slice, base    top, base     slice, drop   top, drop
================================  =============  ============  ============  ============
setup, SS                         +101.8         +11.3         +83.6         +8.1
hold, FF                          +5.0           +3.6          +9.2          +3.1
hold, SS                          +9.5           +18.3         +21.6         +12.7
setup, shift, SS                  +4,177.9       +197.7        +4,185.6      +191.2
worst setup path                  macro read     key_data[98]  scan_en to a  key_data[39]
                                  to a register  to u_key.key  clock gate    to u_key.key
power, bench workload             69.1 mW        568.4 mW      69.4 mW       573.2 mW
clock network power               0.89 mW        2.79 mW       0.96 mW       3.12 mW
static IR, VDD / VSS              0.22/0.22%     1.81/1.26%    0.22/0.22%    1.82/1.27%
placed logic cells                23,141         42,045        24,564        40,046
synthesized logic cells           19,967         22,804        20,722        23,113
bench, gate simulation            15, 24 of 24   16, 24 of 24  15, 24 of 24  16, 24 of 24
coverage, lines / branches        100 / 100%     100 / 99.4%   100 / 100%    100 / 99.5%
mutants, all / control            30/30, 20/20   30/30, 18/20  30/30, 20/20  30/30, 18/20
================================  =============  ============  ============  ============

The clock network's power is sign-off's figure for the cells that drive a
clock net: in the slices 0.89 of 2.20 mW (base) and 0.96 of 2.51 mW (drop)
of standard cells, the rest of each slice's power in its SRAM macros; at the
tops 2.79 of the 15.76 mW (base) and 3.12 of the 18.04 mW (drop) of the
top's own cells, beside the eight slices.

Own checks of run D: every step passed except
``outline-utilization-slice`` (26.59% against 49 to 51%, listed). The
sign-off steps end as FAIL in the step table because only SIGNOFF PASS
passes a step there; their verdicts are the OPEN lines above. Flat timing
across the hierarchy (``make flat-timing`` and the drop's, slack in ps):

==============  ============  ============  ============  ============
revision        func SS       func FF       shift SS      shift FF
                setup/hold    setup/hold    setup/hold    setup/hold
==============  ============  ============  ============  ============
base            +18.2/+15.2   +143.3/+3.8   +161.5/+15.2  +503.1/+3.8
drop            +21.0/+10.3   +140.1/+3.5   +212.6/+10.3  +492.6/+3.5
==============  ============  ============  ============  ============

SLVT share: base slice 1.35%, top 19.37%; drop slice 2.50%, top
14.48% (at most 28%). Floorplan checks of both revisions pass, and the
drop holds every slice and SRAM macro in its base place. Scan flush passes
at both levels of both revisions, and so do the four-state runs. Clock
latency at ``clk`` (``make clock-latency``, mean over the top's registers):
base 625.9 ps (SS) and 389.9 ps (FF), register skew 71.1 ps at SS; drop
656.9 ps and 407.0 ps, register skew 55.8 ps.

After the run, ``make handoff`` and ``make drop-handoff`` in the same clone
wrote 14 views each, and ``make readme-picture`` the README's pictures from
the base layouts.

Step times of run D (s): gds-slice 357, gds-top 636, slice sign-off 670,
top sign-off 2,950, base own checks 237; beside the base's
sign-off runs the drop's layouts (drop-gds-slice 207, drop-gds-top 589);
drop slice sign-off 707, drop top sign-off 2,872, drop own checks
240.

Listed misses of run D, each with its figure and cause:

- the slice's die-area goal: 23,543 um2 against 17,500 um2, and the
  outline's utilization of 26.6% against 50%: the 50% outline did not route
  with the planned macro row (run records Slice placement 01 to 03, Slice
  routing study); the outline is frozen and the goal needs the customer. The
  tops' levels items are open because of it.
- M4.S.2 at the fakeram abstracts' signal pins, 24 nm against 40 nm between
  the pin and the abstract's own supply bar (run record Slice pin access at
  the fakeram pins): a tool row at both levels.
- The recovery targets that three attempts missed: the top's mean ``clk``
  arrival (625.9 and 656.9 ps at SS against 450 ps), its register skew
  (71.1 and 55.8 ps against run C's 31.9 ps) and its hold buffers (2,822
  and 4,511 against 2,525 and 2,793); these are rows of ``signoff/pending``
  that no sign-off check reads (run record Recovery of clock latency, hold
  and repair buffers).

Weaknesses that pass their limits and stay listed: the key inputs' setup
window (+11.3 ps base, +8.1 ps drop, the tops' worst paths), the
tops' clock insertion delay of about 630 ps at SS, the later ``apb_pclk``
tree (381.8 ps mean at SS against 258.5 ps in run C, set by the core reset's
synchronizer flop placed at the ``rst_n`` pin), two
surviving top mutants, and the supply columns' via arrays among the markers
of rules that stock blocks break too.

The tops' DRC markers of rules that stock blocks break too, which sign-off
notes and does not judge, by rule over all 632 windows (272,639 in the base
top of run D and 258,110 in the drop's), against run C:

============  ===========  ===========  ===========  ===========
Rule          run C, base  run C, drop  run D, base  run D, drop
============  ===========  ===========  ===========  ===========
V5.M6.AUX.2   100,681      92,128       92,141       82,016
V4.M5.AUX.2   77,944       77,608       77,038       76,785
V2.M3.AUX.2   36,020       35,655       35,567       35,356
V7.M8.AUX.2   16,158       16,111       15,815       15,746
M4.S.5        16,560       14,170       14,112       11,463
M1.S.2        13,049       12,863       13,175       13,756
LIG.S.4-5     11,950       11,529       11,966       12,083
M5.S.5        7,124        6,097        7,135        5,272
V6.M7.AUX.2   4,312        4,312        4,312        4,312
M4.S.3        725          769          706          696
V1.S.4        590          323          374          375
LIG.LISD.S.7  84           64           84           64
M4.S.4        86           74           75           53
V0.S.1        65           50           65           64
M1.S.4-5      9            10           56           46
GATE.S.1      0            44           11           11
M1.S.6        13           7            7            12
============  ===========  ===========  ===========  ===========

The supply columns' 4,312 V6.M7.AUX.2 markers are the same in all four
tops; V5.M6.AUX.2 fell by 8,540 (base) and 10,112 (drop) against run C; the
cause was not studied.


Run C, commit 3946dff (release 1.0)
-----------------------------------

Commit 3946dff replaces the top grid's stacks under the slices' centre
lines by supply columns (run record Top: supply columns at the slices'
centre lines). Beside the run, the drop's slice and top layouts were built
ahead in the same clone (``make drop-gds-slice drop-views-built``, then
``make drop-gds-top`` once the base floorplan existed), so the run's drop
build steps found them current; ``make handoff`` and ``make drop-handoff``
were run in the same clone after the layouts were built and wrote 14 views
each. The 11,190 s of the run therefore leave out the drop's layout build,
which a run from a clean checkout makes in turn after the base's steps.
Release 1.0 is commit 8554ded, which records this run; it changes only the
README, ``doc/``, ``runs/`` and the layout pictures, and
``runs/signoff.csv`` holds the run's own rows.

Verdicts (last lines of the four sign-off reports)::

  SIGNOFF OPEN scc_slice (not signed off): 27 passed; open: drc, goals; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF OPEN scc (not signed off): 27 passed; open: drc, levels; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF OPEN scc_slice-drop (not signed off): 27 passed; open: drc, goals; not applicable: lock, antenna, levels, faults, record
  SIGNOFF OPEN scc-drop (not signed off): 27 passed; open: drc, levels; not applicable: lock, antenna, rebuilt, faults, record

Every open item is a listed row of ``signoff/pending`` or follows from one:
drc is M4.S.2 at the fakeram abstracts' pins (slices 88 and 72 markers on
50 of their 247 windows, tops 330 and 348 on all 632 windows, all inside the
slice instances; a tool row), goals is the slice's die area (23,543 um2
against 17,500), and each top's levels item is open because its slice's run
is open. The drop's runs print lock as not applicable because they run in
the drop's copy of the repository, beside which no lock folder lies; the
drop's configurations include the same locked limits files, and the base
runs' lock check compares them and passes.

Excerpts of the base top's report::

  PASS  ir           2 of 2 items passed, 1092 s
  PASS  lvs          7 of 7 items passed, 705 s
  PASS  routing      6 of 6 items passed, 1338 s
  PASS  mutants      2 of 2 items passed, 1641 s
  OPEN  drc          3 of 4 items passed, 3018 s
          fail rule/M4.S.2: 330 of 'Min. horizontal spacing between M4 : 40nm' [...] [open: tool: ...]
          note: the deck ran on 632 of the die's 3160 windows; --seed draws others
  OPEN  levels       0 of 1 items passed, 0 s
  pass drop/VDD : 1.8081 % (at most 2.5), 12.7 mV at u_slice1 (93.18, 62.64)
  pass drop/VSS : 1.2634 % (at most 2.5), 8.84 mV at u_slice2 (293.196, 331.014)

Figures of the four runs (sign-off's slack, power, IR and size checks;
slack in ps, func mode):

================================  ============  =============  ============  ============
figure                            slice, base   top, base      slice, drop   top, drop
================================  ============  =============  ============  ============
setup, SS                         +97.9         +12.6          +60.5         +6.9
hold, FF                          +6.9          +5.0           +7.1          +4.0
hold, SS                          +18.2         +22.3          +17.4         +18.8
worst setup path                  scan_en to a  key_data[101]  scan_en to a  key_data[43]
                                  clock gate    to u_key.key   clock gate    to u_key.key
power, bench workload             69.1 mW       569.2 mW       69.4 mW       573.4 mW
static IR, VDD / VSS              0.22/0.22%    1.81/1.26%     0.22/0.22%    1.82/1.27%
placed logic cells                27,729        56,439         28,229        57,973
synthesized logic cells           19,967        22,804         20,722        23,113
bench, gate simulation            15, 24 of 24  16, 24 of 24   15, 24 of 24  16, 24 of 24
coverage, lines / branches        100 / 100%    100 / 99.4%    100 / 100%    100 / 99.5%
mutants, all / control            30/30, 20/20  30/30, 18/20   30/30, 20/20  30/30, 18/20
================================  ============  =============  ============  ============

Own checks of run C: every step passed except ``outline-utilization-slice``
(26.59% against 49 to 51%, listed). The sign-off steps end as FAIL in the
step table because only SIGNOFF PASS passes a step there; their verdicts
are the OPEN lines above. Flat timing across the hierarchy (``make
flat-timing`` and the drop's, slack in ps):

==============  ============  ============  ============  ============
revision        func SS       func FF       shift SS      shift FF
                setup/hold    setup/hold    setup/hold    setup/hold
==============  ============  ============  ============  ============
base            +23.4/+18.5   +149.3/+4.1   +154.3/+18.5  +439.3/+4.1
drop            +18.3/+14.9   +137.8/+5.0   +161.2/+14.9  +449.4/+5.0
==============  ============  ============  ============  ============

SLVT share: base slice 1.19%, top 13.21%; drop slice 1.97%, top 9.19% (at
most 28%). Floorplan and macro-place checks of both revisions pass; the
drop holds every slice and SRAM macro in its base place. Clock latency at
``clk`` (``make clock-latency``, mean over the top's registers): base
612.9 ps (SS) and 380.0 ps (FF), drop 599.7 ps and 370.4 ps.

Step times of run C (s): gds-slice 269, gds-top 667, slice sign-off 655,
top sign-off 3,023, base own checks about 290, drop slice sign-off 690,
drop top sign-off 5,085 (beside the drop's layouts built ahead and two
hand-off runs), drop own checks about 500.

Listed misses of run C, each with its figure and cause:

- the slice's die-area goal: 23,543 um2 against 17,500 um2, and the
  outline's utilization of 26.6% against 50%: the 50% outline did not route
  with the planned macro row (run records Slice placement 01 to 03, Slice
  routing study); the outline is frozen and the goal needs the customer. The
  tops' levels items are open because of it.
- M4.S.2 at the fakeram abstracts' signal pins, 24 nm against 40 nm between
  the pin and the abstract's own supply bar (run record Slice pin access at
  the fakeram pins): a tool row at both levels.

Weaknesses that pass their limits and stay listed: the key inputs' setup
window (+12.6 ps base, +6.9 ps drop, the tops' worst paths), the tops'
clock insertion delay of about 600 ps at SS, two surviving top mutants, and
the supply columns' via arrays among the markers of rules that stock blocks
break too.

The tops' DRC also counts markers of rules that stock blocks break too, which
sign-off notes and does not judge (285,370 in the base top of run C). By rule,
counted from the deck's marker list of each run over all 632 windows, against
run B, whose grid had single via stacks in place of the supply columns:

============  ===========  ===========  ===========
Rule          run B, base  run C, base  run C, drop
============  ===========  ===========  ===========
V5.M6.AUX.2   109,894      100,681      92,128
V4.M5.AUX.2   77,722       77,944       77,608
V2.M3.AUX.2   35,753       36,020       35,655
M4.S.5        20,145       16,560       14,170
V7.M8.AUX.2   12,895       16,158       16,111
M1.S.2        12,803       13,049       12,863
LIG.S.4-5     11,886       11,950       11,529
M5.S.5        9,363        7,124        6,097
V6.M7.AUX.2   0            4,312        4,312
M4.S.3        758          725          769
V1.S.4        639          590          323
LIG.LISD.S.7  84           84           64
M4.S.4        83           86           74
V0.S.1        66           65           50
GATE.S.1      0            0            44
M1.S.6        13           13           7
M1.S.4-5      9            9            10
============  ===========  ===========  ===========

The supply columns account for the 4,312 V6.M7.AUX.2 markers and about 3,300
of the V7.M8.AUX.2 markers that run B did not have; V5.M6.AUX.2 fell by 9,213
where the columns replaced the stacks.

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

=============  ===========  ===========  ===========  =======================
level          setup SS     hold FF      hold SS      worst setup path
=============  ===========  ===========  ===========  =======================
slice, base    +97.9        +6.9         +18.2        scan_en to a clock gate
top, base      +13.0        +4.9         +18.3        key_data to u_key.key
slice, drop    +60.5        +7.1         +17.4        scan_en to a clock gate
top, drop      +3.8         +4.0         +20.5        key_data to u_key.key
=============  ===========  ===========  ===========  =======================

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

==============  ===========  ===========  ============  ===========
revision        func SS      func FF      shift SS      shift FF
                setup/hold   setup/hold   setup/hold    setup/hold
==============  ===========  ===========  ============  ===========
base            +12.6/+18.5  +145.5/+5.3  +131.9/+18.5  +440.6/+5.3
drop            +24.3/+14.9  +133.8/+4.0  +167.3/+14.9  +452.2/+4.0
==============  ===========  ===========  ============  ===========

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

================  ===========================================================================================================================
level             verdict
================  ===========================================================================================================================
slice, base       SIGNOFF OPEN: 27 passed; open: drc (M4.S.2, tool row), goals
                  (die area)
top, base         SIGNOFF FAIL: 26 passed; failed: ir (VDD 3.68%, VSS 3.09%); open: drc (M4.S.2 of the slices, tool row, 348 markers), levels
================  ===========================================================================================================================

The slice's layout is the same as in run A (same inputs, same thread
count), and so are its figures. The top's:

=====================================  =================================================================
figure                                 run B
=====================================  =================================================================
setup, func, SS / hold, func, FF       +6.9 / +7.1 ps
hold, func, SS                         +22.4 ps
worst setup path                       key_data[154] to u_key.key[154]
static IR drop, VDD / VSS              3.68% (25.8 mV at u_slice1) / 3.09% (21.6 mV at u_slice2), a miss
DRC                                    M4.S.2 only, 348 markers on all 632 windows (tool row)
power, eight slices included           569.5 mW
flat timing, func SS setup / FF hold   not yet run
clock latency at clk, SS / FF          not yet run
placed cells of the top                56,617 (flow: setup +2.8 ps, hold +1.9 ps after one ECO round)
=====================================  =================================================================

Own checks of run B: not yet run when this record was committed.
