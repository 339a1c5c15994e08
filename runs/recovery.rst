Recovery of clock latency, hold and repair buffers
===================================================

Release 1.0 (run C of run record Make signoff from a clean checkout, commit
3946dff) closed both revisions with far more cells than the function needs:
5,565 hold buffers in each slice, 5,054 hold buffers and 27,206 repair cells
at the top, and a top clock that reaches its registers 612.9 ps after the
``clk`` pin at SS. This record gives the causes by class, the fixes in the
flow, and the figures of the study builds that judged them and of the release
run. The RTL, the outlines, the pins and the places of the slices and the
SRAM macros are unchanged. Run D of run record Make signoff from a clean
checkout (commit b7a52ca, release 1.1) built and signed off the new flow;
its layouts equal those of builds I1 (slices) and I2 (tops) below, cell for
cell and in the flow's timing, so the study figures are also release
figures, and the sign-off figures of the results table come from run D.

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
setup slack). A third attempt priced the clock wires of the tree builder
on M6 instead of M5, on the grounds that the trunks are routed on M6 and M7:
the clock tree stage on run D's base placement wrote a layout identical to
run D's, because the layout tool already prices clock trunks by the layers
on which they will be routed, so the attempt changed nothing and was not
taken further. Run D's routed base top splits its 71.1 ps at SS between the
trunk, where the regions leave it from 305.4 to 328.2 ps, and the branches
below it, which take 299 to 331 ps (``make clock-latency``, registers by
region). The builder also matches the top's registers to the slices'
latest registers, which the view's insertion delay gives, so the top's
registers come 2.1 to 13.5 ps (FF) after the slices' mean in flat timing.

Results
-------

Run C against run D (release 1.1). Cell counts come from ``make
cell-origin``, clock figures from ``make clock-latency``, slack, power and
IR from the sign-off runs, flat timing from ``make flat-timing``; the drop's
own checks ran in the drop's copy of the same run.

Figures marked r were not read in run C and come from its layouts rebuilt
from a clean clone of 3946dff, both revisions, after run D. The rebuild
reproduces run C: the same flow timing and mean ``clk`` arrival (612.9 and
599.7 ps at SS) and, in ``signoff run --only slack``, the same slack (+12.6
/ +5.0 ps base, +6.9 / +4.0 ps drop); the marked figures were read on it
with ``make clock-latency`` and ``signoff run --only slack,power`` (the
drop's top without the slices' runs, so its power there is the top's own
cells only).

=======================================  ================  =============  ===============  =============
Figure                                   run C, base       run D, base    run C, drop      run D, drop
=======================================  ================  =============  ===============  =============
slice logic cells                        27,729            23,141         28,229           24,564
slice hold buffers (at most 2,780)       5,565             900            4,921            1,324
slice repair cells                       935               1,005          1,644            1,295
slice setup / hold, sign-off (ps)        +97.9 / +6.9      +101.8 / +5.0  +60.5 / +7.1     +83.6 / +9.2
slice registers, mean SS / FF (ps)       279.6 / 165.5     280.1 / 166.2  295.1 / 174.8 r  294.2 / 174.5
slice register skew, SS (ps)             27.4              27.9           31.1 r           34.1
top logic cells                          56,439            42,045         57,973           40,046
top hold buffers (at most 2,525, 2,793)  5,054             2,822 (miss)   5,586            4,511 (miss)
top repair cells (at most 18,100)        27,206            14,511         27,696           10,627
top clk registers, mean SS (450 ps)      612.9             625.9 (miss)   599.7            656.9 (miss)
top clk registers, mean FF (ps)          380.0             389.9          370.4            407.0
top register skew, SS (run C's)          31.9              71.1 (miss)    43.7 r           55.8 (miss)
top setup / hold, sign-off (ps)          +12.6 / +5.0      +11.3 / +3.6   +6.9 / +4.0      +8.1 / +3.1
flat timing setup / hold (ps)            +23.4 / +4.1      +18.2 / +3.8   +18.3 / +5.0     +21.0 / +3.5
key inputs, setup SS / hold FF (ps)      +12.6 / +13.9 r   +11.3 / +8.1   +6.9 / +21.8 r   +8.1 / +18.8
power, slice / block (mW)                69.1 / 569.2      69.1 / 568.4   69.4 / 573.4     69.4 / 573.2
clock network, slice (mW of cells)       0.85 of 2.24 r    0.89 of 2.20   0.93 of 2.54 r   0.96 of 2.51
clock network, top's own (mW of cells)   2.95 of 16.30     2.79 of 15.76  2.92 of 17.95 r  3.12 of 18.04
static IR, slice / top VDD (%)           0.22 / 1.81       0.22 / 1.81    0.22 / 1.82      0.22 / 1.82
placed logic cells, N = 8                278,271           227,173        283,805          236,558
latency, key to header (cycles)          14                14             14               14
=======================================  ================  =============  ===============  =============

Against the targets of this work: the slices' hold buffers (at most 2,780)
and the tops' repair cells (at most 18,100) are met in both revisions; the
tops' hold buffers (at most half of run C's: 2,525 and 2,793), the mean clock
arrival of 450 ps and the register skew of run C are missed in both, and
each stands in ``signoff/pending`` with its best figure and what limits it.
The tops' hold buffers and skew follow the tree that each placement gets: on
run C's placement the same flow gave 2,096 hold buffers and 619.2 ps, and on
I1's placement of the drop 2,638 before the inputs' hold margins were added.
The latency stays at 14 cycles in both revisions (bench, at most 17).

The key inputs' window is the worst setup slack over the ``key_data``
endpoints at SS and the worst hold slack over them at FF, read from the
per-endpoint slack tables of the top's sign-off runs. In run D it is +11.3 /
+8.1 ps (base) and +8.1 / +18.8 ps (drop), against +12.6 / +13.9 ps and
+6.9 / +21.8 ps in run C (rebuilt): 19.4 ps of setup and hold slack together
against 26.5 ps in the base, and 26.9 against 28.7 ps in the drop. The
window did not widen, because the insertion delay did not fall: the budget
of 302 ps less the register's setup time is what the derates on the whole
insertion delay leave (run record Top closure), and the key registers of
run D see ``clk`` at 616.7 ps (base) at SS on mean, where run C's top
registers saw it at 612.9 ps. Why its hold side fell by 5.8 ps (base) and
3.0 ps (drop) was not studied.

The clock network's power is sign-off's figure for the cells that drive a
clock net (tree buffers and clock gates), against the power of all standard
cells of that level, from the bench's workload at TT; the slice's total
includes its nine SRAM macros and the block's the eight slices. The clock
network's power changed little: in the slices it rose from 0.85 to 0.89 mW
(base) and from 0.93 to 0.96 mW (drop), at the top it fell from 2.95 to 2.79
mW (base) and rose from 2.92 to 3.12 mW (drop), whose tree has more buffers
(844 against 810). Run C's figures are sign-off's on the rebuilt layouts
(the base top's 2.95 of 16.3 mW equals what run C's own power table gave).

The tree of ``apb_pclk`` reaches its registers at 381.8 ps at SS in run D's
base against 258.5 ps in run C. The cause is one register: the first flop of
the synchronizer that brings the core reset into the ``apb_pclk`` domain
(``u_core_reset_apb_sync.first``) is placed beside the ``rst_n`` pin at the
die's west edge in run D (x = 6.9 um), where run C's placement had it at x =
266.5 um, and the tree builder balances every ``apb_pclk`` register to it:
the gates of the APB stages are reached at 271.6 ps against 150.7 ps, and the
APB registers themselves stand where they stood. No limit fails on it
(``apb_pclk`` runs at 10 ns and its port budgets count from its own mean
arrival); a region for the synchronizer beside the APB block would remove it
and has not been made.

Placed cells by origin
----------------------

``make cell-origin`` on the final databases of run C and run D (the drop's
with the databases of the drop's build folder):

=====================================  =======  =======  =======  =======  =======  =======  =======  =======
Origin                                 slice,   slice,   top,     top,     slice,   slice,   top,     top,
                                       C base   D base   C base   D base   C drop   D drop   C drop   D drop
=====================================  =======  =======  =======  =======  =======  =======  =======  =======
synthesis, scan flops included         19,907   19,907   22,286   22,809   20,300   20,574   22,810   23,002
port buffers                           990      990      1,072    1,104    991      991      1,071    1,062
slew, capacitance and length repair    62       64       16,370   5,041    68       65       16,919   10,057
other repair buffers, rebuilt logic    873      941      10,836   9,470    1,576    1,230    10,777   570
hold buffers                           5,565    900      5,054    2,822    4,921    1,324    5,586    4,511
clock tree                             332      339      821      799      373      380      810      844
logic cells                            27,729   23,141   56,439   42,045   28,229   24,564   57,973   40,046
=====================================  =======  =======  =======  =======  =======  =======  =======  =======

At N = 8, run D places 8 x 23,141 + 42,045 = 227,173 logic cells in the
base and 8 x 24,564 + 40,046 = 236,558 in the drop, against 278,271 and
283,805 in run C. By the bus table of ``make cell-origin``, run D's base top
holds 899 hold buffers at the key inputs, 789 on the merge tree, 636 at the
header builder and outputs and 442 on the scan chains, and the slice 768 of
its 900 at the SRAM inputs; the drop top's 4,511 are 1,483 at the
header builder, 1,176 at the key inputs, 1,123 on the merge tree and 588 on
the scan chains.

Common path of the worst paths
------------------------------

Read from the routed tops' final timing reports of run D (the layout tool's
timing on its own extraction, paths with their clock paths expanded):

- Worst setup, both tops: a key input, ``key_data[98]`` to
  ``u_key.key[98]`` (base, +14.5 ps in the flow, +11.3 ps in sign-off) and
  ``key_data[54]`` to ``u_key.key[54]`` (drop). The input's budget counts
  from the reference register ``u_merge_pair0.win_payload[474]``, whose
  clock path shares its first 15 of 21 pins with the key register's (the
  tree down to ``clkbuf_13_5_0_clk`` at 511.0 ps of 665.9 ps at SS, base; 11
  pins, to 455.2 ps of 705.2 ps, in the drop), but the credit for that common path
  is 0.00 ps, since a budget's reference pin takes no clock reconvergence
  credit. The derates act on the whole insertion delay.
- Worst hold at FF among ``clk`` registers, base: ``u_delay.tag_stage[10][1]``
  to ``u_delay.tag_stage[11][1]`` (+4.6 ps). Launch and capture share the
  first 14 pins of the tree, down to ``clkbuf_leaf_8_clk`` at 279.0 ps of
  368.4 ps, and part into branches of six buffers each (89.5 ps early on the
  launch side, 107.4 ps late on the capture side); the common path gives
  37.8 ps of credit. In the drop,
  ``u_merge_pair0.win_payload[434]`` to ``win_payload[529]`` shares 16 pins,
  down to the first buffer behind a clock gate at 350.6 ps of 383.4 ps (47.8
  ps of credit).
- The worst hold of the whole top (sign-off, FF) is a scan chain path between
  two register stages of ``u_apb`` on ``apb_pclk`` (+3.6 ps): launch and
  capture share seven pins, to ``clkbuf_leaf_3_apb_pclk`` at 155.8 ps, and
  part through two clock gates (22.3 ps of credit). In the drop it is
  ``u_apb.apb_pready`` to a stage register's scan input (+3.1 ps), also on
  ``apb_pclk``.

Not run
-------

- Run C's own tables did not hold the figures marked r above; they were
  read on its rebuilt layouts.
