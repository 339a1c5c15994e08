Recovery of clock latency, hold and repair buffers
===================================================

Release 1.0 (run C of run record Make signoff from a clean checkout, commit
3946dff) closed both revisions with far more cells than the function needs:
5,565 hold buffers in each slice, 5,054 hold buffers and 27,206 repair cells
at the top, and a top clock that reaches its registers 612.9 ps after the
``clk`` pin at SS. This record gives the causes by class, the fixes in the
flow, and the figures of the study builds that judged them. The RTL, the
outlines, the pins and the places of the slices and the SRAM macros are
unchanged. No ``make signoff`` of the new flow has been run yet, so none of
the figures below is a release figure.

Builds
------

- Studies at the stage that adds the cells, on run C's floorplan or
  placement and run C's slice views, four layout threads.
- Build I1: both revisions from a clean clone of commit 5e77fd0 (slice
  changes, scan reorder, the top's repair and margin changes), each level to
  GDS and views (base 847 s, drop 235 s for the slice and 798 s for its top,
  side by side).
- Build I2: the tops of I1 rebuilt from I1's placement, from the clock tree
  stage on, with the flow of the commit that adds this record (clock trunks
  on M6 and M7, hold repaired to -0.1 ps, the ECO's guard bands and the
  inputs' hold margins), on I1's slices and views. Sign-off's slack and
  electrical checks pass on both tops (worst slew 296.7 ps base, 291.2 ps
  drop), and flat timing passes in both modes at both corners.

Repair buffers at the top
-------------------------

Two causes gave most of run C's 27,206 repair cells. First, the layout
tool's repair sharpens the edges of nets into and over the slices against
crosstalk, which no sign-off limit asks for. On run C's global routes it
flagged 10,280 nets and put 11,371 small buffers on them (median net length
54 um; the route stage's log lines are among the log excerpts of the tools
notes). That repair is now off for the top (the repair hook, see the tools notes).
Second, the timing-driven global placement kept the buffers of its own repair
passes on the rough placement, 10,848 cells mostly on the merge tree and the
broadcast, which no later step removed; the placement now keeps none
(``-keep_resize_below_overflow 0``). The ECO rounds also repair slew and
capacitance, because detailed routing put a few spine nets on about 100 um of
M2 with slews up to 343 ps that the global routes did not show.

=====================================  ===========  ======================
Top, repair cells by bus (base)        run C        study, final
=====================================  ===========  ======================
merge tree                             16,658       7,336
key and command broadcast              5,186        4,161
key register to the broadcast          1,599        692
test nets and scan chains              1,710        1,707
candidate buses into the merge         891          180
all                                    27,206       14,759
=====================================  ===========  ======================

The study column is the run on run C's floorplan with both changes (setup
+8.9 ps, hold +6.1 ps, worst slew 275.8 ps in sign-off's slack and
electrical checks). Build I2 holds 14,180 (base) and 9,763 (drop).

Hold buffers
------------

Hold margins. Every repair with a hold margin of zero or more pads every
endpoint that meets hold narrowly, not only those that fail. At run C's
route stage 68 failing endpoints took 2,203 buffers (log excerpts of the
tools notes), and at a margin of 0.5 ps the ECO stage put 2,249 buffers on a layout with two
failing endpoints, leaving the worst at +4.4 ps. A margin of -0.01 ps still
padded: the route stage of build I1's drop top added 1,742 buffers for two
failing endpoints, where the same call at -0.1 ps added 277. The base top's
route stage in I1 and I2 added about 2,050 buffers at either margin, for 147
to 149 endpoints that failed by 38 ps on average (hold TNS -5,576 ps), on
paths between regions of the tree.
Hold is now repaired to -0.1 ps after the clock tree stage at both levels
(the slice keeps 10 ps at its clock tree stage). The ECO stages judge hold
against a 10 ps uncertainty and slew against 290 ps instead of 8 ps and 320
ps, because sign-off's own extraction read one hold endpoint 0.08 ps below
zero and one slew 340.7 ps on build I1's tops where the ECO had met both, and
a round that leaves hold below zero is followed by one with a 2 ps margin.

Scan chains. Stitched by location, two of three chain neighbours hung on
different clock leaves, and the derates on their unshared branches failed
them even where the two leaves arrived together (796 of 2,947 such pairs in
the slice under 10 ps, none of 1,494 pairs on one leaf). The chains are now
reordered leaf by leaf after the tree is built (Specification, Scan and clock
gating): pairs on different leaves fall from 2,947 to 268 in the slice and
from 4,830 to 572 at the top, and the shift paths' hold buffers at the clock
tree stage from 894 to 30 and from 1,186 to 56. Both scan flushes pass.

SRAM inputs in the slice. The typical-only macro views ask about 50 ps of hold
at every corner, with the 8 ps uncertainty on top. On run C the template
macros, the sinks farthest from the clk pin, hung behind a buffer that the
repair had split off the single branch net and led their registers by only
19.0 ps at FF, so their write data took most of the 2,946 SRAM hold buffers::

  -26.2 ps at templates.g_ram[0] wd_in[151] (FF, clock tree stage, before repair)

The branch is now a repeated trunk under the macro row with a riser up each
channel (Specification, Clock tree and power), its nets above the leaves on
M4 and M5, and hold is repaired with the kit's HB3xp67 and HB4xp67 delay
cells (21 to 34 ps a cell at FF). The latest macro leads by 29.5 ps at FF,
the way macros need no hold buffer, and the template write data keep 767.

The partition's minimum budgets. The slice's command and scan inputs took a
minimum input delay of 0 (607 hold buffers a slice on command inputs). They
now take 30 ps, which the top guarantees and pads where its layout does not
(Specification, Timing); the command inputs need no hold buffer, and flat
timing passes in both modes and at both corners (below). The slice's
sign-off configurations declared a minimum of zero, and CI's early run of the
slice failed the sdc check on it (``input_delay/func: ... [0.03, 0.5187] ns
as written at SS (min at most 0, ...)``); they now declare 3.2% of the core
period and 0.32% of the shift period, and the check passes.

The top's key and header ports and its cross-region paths. A port's budget
counts from the reference register nearest the mean arrival, and no clock
reconvergence credit is given between that register's path and the port
register's, so the derates act on the whole latency::

  key_data[101] to u_key.key[101], FF, clock tree stage:
    reference u_key.key[156]/CLK 373.70 (early), capture 424.45 (late)
    0.00 clock reconvergence pessimism, slack -37.49

The key inputs keep about 900 hold buffers at any margin; they shrink only
with the latency. The header builder's and the merge tree's buffers stand on
register-to-register paths between regions whose clock branches part early,
and their number follows the skew that global routing adds to the tree (below).

The fall from 10,022 to 5,797. Build D (f7b94ff) and run A (8f370b1) were
rebuilt from clean checkouts and reproduce both counts exactly. The slice's
contact round moved the views by at most 0.02 ps, which changed the top's
timing-driven placement from iteration 120 on; the tree on D's placement was
deeper (22 levels, mean 705.6 ps against 17 and 590.7 ps at SS) and let the
regions part after 3 or 4 levels instead of 8 or 9, so register-to-register
hold paths were derated over twice the unshared clock path. Four placements
taken to the clock tree stage added 3,348 to 6,128 hold buffers, about 30 per
ps of mean arrival at SS. D's ECO round added 1,803 more; run A had none.

Clock latency
-------------

The tree builder balances the top from a point near the middle of the spine
and matches the top's registers to each slice's clk pin plus the view's
insertion delay. Three attempts at a shorter trunk, at the clock tree stage on
run C's placement and views (placement estimates, SS):

==================================================  ==============  ==============
Trunk                                               east tap, in    mean, clk regs
==================================================  ==============  ==============
tree builder as committed                           about 300       638.9
BUFx16f at the port, then every 130 um              284.8           balanced per tap only
BUFx24 every 100 um / every 170 um                  302.1 / 315.8   not built on
top registers behind a buffer of their own (x 390)  (266.4 at it)   651.4
==================================================  ==============  ==============

A repeated M6 and M7 trunk covers about 0.42 ps/um at SS, cells included
(a BUFx16f stage: 21 ps of wire over 135 um and 35 to 43 ps of cell), and the
east slices' clk pins lie about 670 um from the clk pin. The builder does not
balance trees hung on separate tap nets against each other, and registers
behind a buffer of their own took more hold buffers (3,538 and 4,681 against
2,707 at the stage). The slice's own insertion delay was not lowered: twelve
settings of its register tree (cluster size and diameter, root and tree
buffers, slew and skew aims, estimation layer) gave 293.0 to 330.4 ps at the
clock tree stage against 292.3 ps. The target of 450 ps at SS is missed and
listed.

A bound of 15 ps on the builder's skew gave the same tree as 30 ps on build
I1's placement (27.4 ps by the builder, 263 hold buffers on global routes in
both). Global routing added skew that the builder's 30 ps bound did not see: build
I1's base top read 72.4 ps of register skew routed, where the builder had
27.4 ps, with 183 um of its trunk on M4 and M5. The clock nets above the
leaves are now held to M6 and M7 (61.6 ps on the same placement, 10.7 ps more
setup slack). The builder also matches the top's registers to the slices'
latest registers, which the view's insertion delay gives, so the top's
registers come 2.1 to 13.5 ps (FF) after the slices' mean in flat timing.

Results
-------

========================================  ===============  ===============  ===============  ===============
Figure                                    run C, base      new, base        run C, drop      new, drop
========================================  ===============  ===============  ===============  ===============
slice logic cells                         27,729           23,141 (I1)      28,229           24,564 (I1)
slice hold buffers                        5,565            900 (I1)         4,921            1,324 (I1)
slice repair cells                        935              1,005 (I1)       1,644            1,295 (I1)
slice setup / hold, sign-off (ps)         +97.9 / +6.9     +101.8 / +5.0    +60.5 / +7.1     +83.6 / +9.2
slice registers, mean SS / FF (ps)        279.6 / 165.5    280.1 / 166.2    not read         294.2 / 174.5
slice register skew, SS (ps)              27.4             27.9             not read         34.1
top logic cells                           56,439           42,045 (I2)          57,973           40,046 (I2)
top hold buffers                          5,054            2,822 (I2)         5,586            4,511 (I2)
top repair cells                          27,206           14,511 (I2)          27,696           10,627 (I2)
top clk registers, mean SS (ps)           612.9            625.9 (I2)         599.7            656.9 (I2)
top register skew, SS (ps)                31.9             71.1 (I2)         not read         55.8 (I2)
top setup / hold, sign-off (ps)           +12.6 / +5.0     +11.3 / +3.6           +6.9 / +4.0      +8.1 / +3.1
flat timing setup / hold (ps)             +23.4 / +4.1     +18.2 / +3.8            +18.3 / +5.0     +21.0 / +3.5
========================================  ===============  ===============  ===============  ===============

Sign-off figures of the new columns come from ``signoff run --only``
slack, electrical and clocks (the slices of I1, passing all three) and slack
and electrical (the tops of I2). Against the targets of this work: the
slices' hold buffers (at most 2,780) and the tops' repair cells (at most
18,100) are met in both revisions; the tops' hold buffers (at most 2,525),
the mean clock arrival of 450 ps and the register skew of run C are not. The
tops' hold buffers and skew follow the tree that each placement gets: on run
C's placement the same flow gave 2,096 hold buffers and 619.2 ps, and on
I1's placement of the drop 2,638 before the inputs' hold margins were added. The key inputs' window at the top is the
setup slack of ``key_data`` at SS in the top's own sign-off run and the
hold margin that the repairs give them: run C +12.6 ps (base) and +6.9 ps
(drop) with the 5 ps hold margin of every endpoint; build I2 +11.3 ps and
+8.1 ps with 5 ps on the key inputs alone.

Not run
-------

- A whole ``make signoff`` of the new flow: IR, power, the bench on the
  netlists and the equivalence check were not run on I1 or I2. DRC and LVS
  ran on the slice study build with the delay cells (DRC: only the listed
  M4.S.2 rows, 94 markers on 50 windows; LVS passes) and on I2's base top
  (DRC on all 632 windows: only the listed M4.S.2 rows, 330 markers, and
  272,639 markers in 17 rules that stock blocks break too, among them
  V6.M7.AUX.2 4,312 and V7.M8.AUX.2 15,815 at the supply columns; LVS
  passes). On I2's drop top the same run holds only the listed M4.S.2 rows
  (330) and 258,110 markers in 17 such rules, and on I1's slices only the
  listed M4.S.2 rows (94 base, 88 drop, on 50 of 247 windows); LVS passes on
  all three.
- Power: not read for the new flow, so the clock network's share before and
  after is given only for run C (top 2.95 of 16.3 mW of its own cells, slice
  0.85 of 2.2 mW).
- The drop's clock latency report of run C (its slice figures) was not read.
