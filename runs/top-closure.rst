Top closure: via arrays, repair fences and the key inputs
==========================================================

Four study builds of the top (A to D) took up the grid's DRC at the stacked
vias, a clock tree stage that missed setup by 333.6 ps, the setup and hold
window of the key inputs, and the clock insertion delay. A, B and C used the
slice of run 16; D used the slice with the SRAM clock branch of the run
record Clock insertion delay and skew. D ran on four layout threads from
synthesis, as ``make signoff`` does, so its layouts are the ones that a
clean build gives.

Via arrays at the stacked vias
------------------------------

The whole run at commit 8d70320 read 2,148 markers of M6.W.2 (0.64 um
maximum M6 width) and 348 of V7.M7.EN.1 at the grid's stacks from M5 to M8,
whose M6 and M7 pads were as tall as the 1.6 um M8 straps. The grid script
now sets seven rows of cuts (``-max_rows 7``) on both connections from M5 to
M8, at the spine and over the slices. The pads are then 0.56 um tall. This
was put into the floorplan stage, so every later stage of the top ran again
and its timing was closed anew (below). Of the first 19 windows of the DRC
read on build A (the read was stopped there to free the machine), none
holds either marker; the whole read is part of ``make signoff`` (run record
Make signoff from a clean checkout).

Repair cells in fences
----------------------

On build A the clock tree stage first ended at setup -333.6 ps (TNS
-118,845 ps) after its repair had met setup at +41.9 ps. The worst path ran
from ``u_merge_col2.win_priority[3]`` to ``final_select[2]``::

  163.72 1062.99 ^ remap18013/Y (AO22x1_ASAP7_75t_SL)
  189.31 1252.30 ^ _37376_/Y (OA332x1_ASAP7_75t_SL)
  124.68 1376.98 ^ remap18041/Y (OR2x2_ASAP7_75t_SL)

``remap18013`` and ``remap18041``, gates that the repair had rebuilt, stood
at x = 617 um in the fence of column merge 3, while their loads stood at
x = 495 um. Each had one input net from a register of that fence and every
other pin on unfenced cells, so the rule that a new cell joins the one fence
that it connects to had sent it there, and the legalizer placed it 120 um
from its loads, twice on one path. A new cell now joins a fence only where
the repair put it inside that fence's box. With this rule the same stage
ended at -0.0 ps, and build A closed at the final stage at setup +5.3 ps and
hold +7.4 ps.

The key inputs
--------------

The key inputs have 943 - 613 - 28 = 302 ps less the register's setup time
at SS, counted from the reference register at the mean clock arrival, and a
minimum input delay of 0, so at FF the key registers' clock must not come
later than the reference's by more than the data path less hold time and
8 ps. The reference register and the key registers share only the first
three levels of the tree, and no common path is credited between an input's
reference pin and its capture clock, so the 5% early and late derates apply
to the whole insertion delay on both sides, about 66 ps at SS and 40 ps at
FF. Adding the two checks gives the window that a data path can use:

  setup slack (SS) + hold slack (FF) = about 150 ps - (path at SS - path at FF)
  - (how much later the key registers' clock is against the reference at FF
  than at SS)

A path that is made long to meet hold loses about 0.6 of its FF delay from
the window, and the hold buffers the repair adds (BUFx2 and BUFx4, 30 to
48 ps each at SS against 10 to 14 ps at FF) lose twice their FF delay. The
key registers were moved to test the placement (key arrival against the
mean clock arrival, midway between early and late, own timing script on the
build's database):

======  ============================  =========  =========  ============  ===========
build   key registers                 SS (ps)    FF (ps)    key setup SS  key hold FF
======  ============================  =========  =========  ============  ===========
A       at the west pins              -2.1       -7.7       -5.5          +24.1
B       over the first channel        -28        +12        -23.8         +5.2
C       centre column, above B1       +2.7       -0.8       -79.5 (cts)   +84.9 (cts)
D       at the west pins              -10.3      -7.9       -11.4         +23.6
======  ============================  =========  =========  ============  ===========

At the centre of the tree (C) the key registers track the mean at both
corners, as the other registers do, but the 390 um from the pins differ by
143 ps between SS and FF, and the window closed to 5 ps. Over the first
channel (B) their branch ran back west from the tree's centre and came 28 ps
early at SS and 12 ps late at FF against the reference. At the west pins
(A and D) the path is shortest and the window widest, so the key registers
stay there. The own script picks its reference register in a session of its
own and reads about 10 ps less setup than the flow and the sign-off command
do: the whole sign-off check on build A reads the key inputs' worst setup at
+7.8 ps (SS), the design's worst, and their hold above the design's worst of
+7.2 ps (FF). The margins of ``make signoff`` are in its run record.

The window is what the derates leave of the 302 ps, and the hold buffers
spend it three times faster than a wire would. What would widen it is a
smaller insertion delay at the top (each 10 ps less gives about 1 ps at each
corner), or a reference register that shares most of the key registers'
branch. Neither was reached: the top's tree builder sets the top's insertion
delay near its own register tree, not at what the slices need (below). The
narrow window stays among the open items of the README.

Insertion delay
---------------

The slice's SRAM clock branch (run record Clock insertion delay and skew)
lowers the slice's insertion delay from 317.2 to 279.6 ps at SS, which a
study on the placement of top run 6 carried into the top's mean arrival at
its clock tree stage (685.4 to 632.3 ps). On build D, placed anew with the
via arrays, the top's tree came out later instead:

========  ===========  ===========  ===========  =================  =================
build     slice view   clk mean SS  clk mean FF  slice clk pins SS  top hold buffers
========  ===========  ===========  ===========  =================  =================
A         run 16       648.7        395.8        360 to 370 (cts)   9,229
D         SRAM branch  705.6        448.4        434 to 456 (cts)   10,022
========  ===========  ===========  ===========  =================  =================

On D the tree builder drove the slices' clk pins 70 to 90 ps later than on
A, although the slices needed 46 ps less lead, because the top's own
registers came out later and the slices were matched to them. The tree's
depth at the top is thus set by its own build and changes from one placement
to the next by more than the slice's change; no option of the tree builder
that was tried lowered it (run record Clock insertion delay and skew).

Timing
------

=====  =====================  =========  =========  =====================
build  stage                  setup      hold       sign-off (slack check)
=====  =====================  =========  =========  =====================
A      final, extracted       +5.3       +7.4       pass: +7.8, +7.2
D      final, extracted       +4.4       +5.9       pass
=====  =====================  =========  =========  =====================

Both builds needed the ECO stage: D came to it at -20.9 ps setup and
-5.0 ps hold, and one round of 2,034 changed cells and 3,098 rerouted nets
closed it with no router markers left. Electrical passed on both; clocks
passed on A.

Not run
-------

The DRC read on build A stopped after 19 of 632 windows. LVS, IR, gate
simulation and flat timing were not run on these builds; ``make signoff``
runs them on the committed flow. The key registers' branch was not rebuilt
by hand, and the top's tree was not built from the slices' pins first.
