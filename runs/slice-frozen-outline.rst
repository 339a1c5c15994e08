Slice at the frozen outline
===========================

The routing study had routed the slice at 178.2 x 118.8 um with an earlier
netlist (17,794 cells), and that outline was taken up for the freeze. The
netlist of the same RTL as synthesized now (17,979 cells, 3,617 flops) did
not route there. These runs, in the default build folder on four threads,
found the outline and the RTL change that close the slice.

Runs
----

Runs 1 to 5 use the netlist without per-way copies, runs 6 onwards the one
with them; runs 8 to 12 (below) changed the stacking of macros and the ECO
stage. Channel widths are those of channels 0, 1 and 2.

===  ==============  ===================  ========  ========  ===========================
run  outline (um)    channels (um)        tree      overflow  result
===  ==============  ===================  ========  ========  ===========================
1    178.2 x 118.8   10.15, 11.61, 20.79  +50.6 ps  62        stopped at global route
2    178.2 x 118.8   11.23, 11.23, 20.14  -39.6 ps  37        stopped at global route
3    178.2 x 118.8   11.61, 11.61, 19.39  +13.8 ps  619       stopped at global route
4    181.44 x 120.96 12.10, 12.10, 21.65  +21.4 ps  46        detailed route stopped
5    187.92 x 125.28 13.77, 13.77, 24.73  -65.6 ps  0         -669.9 ps after routing
6    187.92 x 125.28 13.77, 13.77, 24.73  +13.7 ps  965       copies fenced, stopped
7    187.92 x 125.28 13.77, 13.77, 24.73  +24.4 ps  0         +37.9 ps, 3 router markers
13   187.92 x 125.28 13.77, 13.77, 24.73  +37.8 ps  0         +76.9 ps, no marker
===  ==============  ===================  ========  ========  ===========================

"Tree" is the setup slack at the slow corner after the clock tree and its
repair, with placement parasitics.

Overflow along the pin walls
----------------------------

Runs 1 to 3 overflowed on M4 in the gcells along the macros' pin walls: in
channel 0 at 10.15 um, in channel 1 at 11.23 um and in channel 2 beside the
template pair (1,040 pins on 93.6 um) at 19.39 um::

  M4   380250   154663   40.67%   1 /  0 / 62      (run 1)
  [INFO GRT-9011] Tightest area (27.4, 35.3) (29.6, 37.6) um

Channels 0 and 1 face the same 548 macro pins, so they now take equal
widths. At 181.44 x 120.96 um (run 4), 46 gcells still overflowed, the
repair on global routes ended at -843.7 ps (TNS -10.5 ns), and the detailed
router went from 74,153 violations to 19,528 in five iterations; the run was
stopped. At 187.92 x 125.28 um (run 5) global routing had no overflow and
the detailed router left 120 markers.

The broadcast to both ways
--------------------------

Run 5 routed but missed timing by 669.9 ps after extraction, on paths from
the shared stage 4 and 5 registers to both ways::

  payload_5[0]    -> g_way[0].way.repaired_6[0]   -669.93
  payload_5[55]   -> g_way[1].way.exact_6[0]      -459.20
  payload_4[117]  -> g_way[0].way.ram_a.ram       -429.33
  payload_4[233]  -> g_way[0].way.ram_b_high.ram  -329.62

One register drove the write data or the compare key of both ways, whose
macros face opposite channels, so every such net crossed the slice and
turned up two channels before its first gate. The same cause had left one
net 262.8 ps short in the routing study. Each way now holds its own copy of
the stage 4 word and the stage 5 key (832 flops in the slice), clocked by the
same gates, so the distance lies on the copies' inputs, which have the
cycle to themselves. Fencing the copies into the channels (run 6) filled
them and overflowed 965 gcells; left unfenced (run 7), the placer puts them
at the channel mouths. The bench, coverage and mutants were run again on
the changed RTL.

Router markers and the ECO round
--------------------------------

Run 7 left three router markers, each where a wire to the end pin of one of
two stacked macros met the other macro's obstruction (for example net
``_04642_`` beside ``g_way[0].way.ram_b_low.ram`` at 31.57, 82.18 um on M4).
Stacked macros 0.192 um apart (run 9) moved the crowding to the template
pair's joint (26 markers at x = 125 to 130 um, y = 75 to 80 um); 0.96 um apart
(runs 10 to 13) the detailed router finished with none.

The ECO stage first repaired everything that extraction showed, with the
route stage's margins; that rerouted 2,432 nets and left 59 markers (run 7).
With no timing margin and a 15% slew margin on global routes it rerouted 203
nets and left 7. Run 12, whose route was clean, had three slew misses after
extraction; the round resized 8 cells and rerouted 11 nets, and those went
round the crowded pin walls::

  extracted: 3 slew and 0 capacitance misses, 0 nets with router markers
  round 1: 8 cells changed, 11 nets rerouted, 0 router markers left
  after: 15 slew and 0 capacitance misses
  setup wns, slow     -41.1 ps        (before the round +76.9 ps)

The stage then ran a round only for a timing miss or a router marker. Two
changes were tried and taken back: second and third rounds for the markers
that a round leaves (18, then 25, then 33 markers), and repair buffers that
join the fence of the cells they connect (14 slew misses after extraction
and 5 router markers, against 3 and none, because the buffers crowded the
channels' pin walls). Repair on global routes keeps a 30% slew and
capacitance margin.

Final layout (runs 13 and 15)
---------------------

==========================  =========================================
stage                       result
==========================  =========================================
synthesis                   19,985 cells, 4,449 registers
clock tree                  setup +37.8 ps, hold +9.8 ps
global route, repaired      overflow 0, setup +39.7 ps, hold +10.1 ps
detailed route              no marker
extracted                   setup +76.9 ps (slow), hold +8.1 ps
                            (fast), 3 slew misses (worst 383 ps at
                            hold9756/A against 320 ps)
ECO stage                   no round: timing met and no router markers
final size                  29,185 logic cells, 4,449 flops, 33.6%,
                            SLVT 0.9%
wire                        284,609 um
==========================  =========================================

Run 15 repeated run 13 from the committed scripts with the same result to
the um of wire. The whole flow from synthesis to the views takes about six
to ten minutes on four threads, most of it in detailed routing. At this outline the scan netlist
fills 26.6% of the core, against the specification's 50%, which stays a
listed miss, as do the three slew misses.

Slew misses by resizing (run 16)
--------------------------------

The pin that sign-off failed, ``hold9756/A``, is the input of a hold buffer
on a write-data input of way 1's wide macro (``wd_in[9]``, on channel 1's pin
wall at 65.0, 103.9 um). Channel 1 is fenced over its full height, the
buffer joined no fence, and legalization put it in channel 2 beyond the
template pair (130.0, 104.0 um), so its input net runs 177 um and its output
net 289 um round and over the macro row, where M5 is the only free layer.

A layout that meets timing and has no router markers but misses a slew or
capacitance limit now gets up to three resize rounds in the ECO stage. The
driver of each net that misses takes the smallest stronger cell of its own
library with the same pins and function, which adds no cell and keeps the
threshold voltage. A size is kept only if the pin ends 5% inside its slew
limit and setup, hold and every other limit still hold. The resized cells'
nets keep their wires and the router only joins them to the new pins; with
their wires destroyed, the incremental global route took two of them over
the strip above the macro row and the router left 6 markers. The layout is
extracted again after each round.

==============================  =====  =======  =======  ======  ======  =========
ECO stage                       cells  nets     markers  slew    setup   hold
==============================  =====  =======  =======  ======  ======  =========
no round (run 15)               0      0        0        3       +76.9   +8.1
repair round, forced (run 12)   8      11       0        15      -41.1   +8.0
resize, wires destroyed         3      5        6        0       +77.0   +8.0
resize rounds (run 16)          5      9 kept   0        0       +76.7   +7.1
==============================  =====  =======  =======  ======  ======  =========

Slack in ps from the extracted layout. Run 16 resized ``_23891_`` (INVx2 to
INVx8, SLVT), ``rebuffer2377`` (INVx2 to INVx3) and ``hold9756`` (BUFx2 to
BUFx3) in its first round, and ``rebuffer2391`` and ``hold9759`` in its
second, after the router had pushed the first of these to 372.5 ps. Sign-off
on the run 16 layout (``--only slack,electrical,routing,clocks``): no slew
or capacitance pin over its limit in either mode at any corner (worst slew
304 ps at ``hold4195/A``), setup +73.2 ps, hold +5.9 ps, routing and clocks
pass. The stage takes about 70 s. Not run on this layout: the other checks
of a whole sign-off run.

