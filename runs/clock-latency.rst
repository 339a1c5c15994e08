Clock insertion delay and skew
==============================

``make clock-latency`` on slice run 16 and top run 6, with the extracted
parasitics of their final stages, one corner a session. The four sessions
took 13 seconds on two threads. Arrivals are midway between the early and
the late arrival of the rising edge, as the port budgets count them, and
every figure that involves an SRAM rests on the typical-only macro views.

=======================================  ========================  ========================
Sinks                                    SS, ps (min, mean, max)   FF, ps (min, mean, max)
=======================================  ========================  ========================
slice, registers                         303.9, 317.2, 339.8       187.6, 196.8, 212.3
slice, SRAM clock pins                   181.3, 208.5, 241.0       127.6, 148.6, 169.6
top, ``clk`` registers                   649.7, 674.1, 716.2       401.0, 418.6, 451.3
top, slice ``clk`` pins                  349.0, 368.3, 387.7       224.7, 239.4, 255.7
top, slice registers (pin plus view)     670.9, 690.8, 710.2       429.7, 444.6, 460.9
top, ``apb_pclk`` registers              210.8, 218.9, 231.6       120.4, 128.6, 139.6
=======================================  ========================  ========================

The register skew is 35.9 ps in the slice and 66.6 ps over the top's own
registers at SS. The top's tree is 18 levels deep and holds 101 buffers that
drive a single load, 2,797 ps of delay in all.

Where the latency comes from
----------------------------

The mean register path of each level, split by the script into the wire from
the port to the first cell, the buffers, the clock gates and all later wires
(SS):

=====  =====  =======  =====  =====  =================  ==========================
Level  port   buffers  gates  wires  buffers on path    of these, single-load
=====  =====  =======  =====  =====  =================  ==========================
slice  18.7   222.2    25.3   51.0   8.0, one gate      1.6, 40.1 ps
top    23.0   515.2    22.4   113.5  16.6, 0.8 gates    8.3, 253.2 ps
=====  =====  =======  =====  =====  =================  ==========================

In the slice, the clk pin is at the south-west corner, and two buffers carry
the edge to the register cloud. The nine SRAM clock buffers hang on the
second of them, as the tree script picks the nearest net that leads the
registers by 120 ps and only the first two levels do. Their wires, 84 to 216
um each, load the net that feeds every register. The wire from that net to
the next level takes 30.8 ps at SS and 31.0 ps at FF, where a wire of that
length elsewhere in the tree takes about 5 ps, and the clock net repair of
the tree stage added a buffer (``wire2225``) on it::

  clkbuf_1_0__f_clk  level 2  fanout 8  out 66.9:76.1 ps (early:late, SS)
  clkbuf_leaf_0_clk  level 3  fanout 3  in  94.8:109.8 ps

Below that, the 15 clock gates each drive a subtree of their own, and the
subtrees of the smaller gates are padded to the larger ones (1.6 single-load
buffers a path).

At the top, the clock enters at the middle of the west edge. The trunk is
built as a balanced tree from a point at x = 302 um: seven stages of about
45 ps reach the four column taps at 315 to 348 ps, and one more stage
reaches each slice's clk pin. The west columns are reached through the same
point, 600 um of wire, so the taps arrive together. The tree builder then
places every top register the slice's view insertion (321.5 to 323.4 ps at
SS) after the slice pins. Each region's registers leave the trunk at a
column tap and take 10 or 11 further stages. Of each path's delay, 206 to
327 ps lie in single-load buffers. This padding is the matching to the
slices, and it shrinks with the slice's own insertion delay.

===============  =======  ==============  ==============  ==============
Region (SS)      sinks    leaves trunk    mean arrival    single-load
===============  =======  ==============  ==============  ==============
key              194      348.2           689.2           327.0
broadcast        276      315.2           673.8           248.9
merge_col0 to 3  4 x 673  315.2 to 348.2  666.2 to 702.9  224.4 to 259.5
merge_pair0, 1   2 x 665  348.2, 319.3    707.2, 675.8    262.1, 273.8
east (header)    2,030    319.3           653.0           239.0
===============  =======  ==============  ==============  ==============

Because the padding lies after the column taps, registers in different
columns share only the first three stages. On the worst setup paths of the
two flat timing runs, the derates leave about 70 ps after reconvergence at
SS: ``u_key.key[104]`` to ``u_broadcast.cmd_data[104]``
split at 170.2 ps with 20.5 ps of derate spread, and reach 87.6 and 90.5 ps
at the registers (68.6 ps left); ``u_merge_pair0.win_payload[16]`` to
``final_payload[16]`` leave 71.4 ps. Registers in the same column merge keep
13.5 ps.

Macro clock branch in the slice
-------------------------------

The slice's clock tree script was changed in a study build to hang the SRAM
clock buffers on one buffer of their own at the clk port
(``clkbuf_sram_root``), and the slice was rebuilt from its placement through
route, ECO, final and views on two threads (route 375 s, the rest under a
minute). The top's clock tree stage was then run on top run 6's placement
with the new views, against the same stage with the old views.

==========================================  ===================  ===================
Slice, extracted                            run 16               macro branch
==========================================  ===================  ===================
register mean arrival, SS / FF              317.2 / 196.8        279.6 / 165.5
register skew, SS                           35.9                 27.4
SRAM clock pins, SS (min, mean, max)        181.3, 208.5, 241.0  147.4, 183.2, 232.0
view insertion at the lowest slew, SS / FF  318.2 / 203.3        268.4 / 165.2
setup WNS, slow                             +76.7                +95.6
hold WNS, fast                              +7.1                 +7.6
hold buffers                                7,002                5,565
logic cells                                 29,185               27,729
==========================================  ===================  ===================

=========================================  ==================  ==================
Top clock tree stage, placement estimates  slice run 16 views  macro branch views
=========================================  ==================  ==================
``clk`` mean arrival, SS / FF              685.4 / 424.3       632.3 / 394.8
tree latency (tree builder), SS            365.4 to 710.2      352.7 to 659.1
hold buffers at the stage                  3,023               3,393
logic cells after the stage                42,121              42,485
=========================================  ==================  ==================

The register insertion falls by 37.6 ps at SS and 31.3 ps at FF, and the
top's registers follow by 53 and 30 ps. The SRAM clock pins lead the
registers by 96 ps on average, against 109 before, but the repair of the
long branch net put the three template macros behind a buffer of their own,
so they lead by 48 to 57 ps, against 76 to 81 ps before. The slice's clk pin
now drives two buffers, and the slew at the slice pins in the top rose from
11 to 19 ps to 23 to 31 ps.

The top's tree options were tried at the clock tree stage on top run 6's
placement. None lowered the mean arrival:

=========================================  ==================
Top clock tree stage                       mean, SS / FF (ps)
=========================================  ==================
as committed                               685.4 / 424.3
``-distance_between_buffers 200``          685.4 / 424.3
``-distance_between_buffers 60``           765.0 / 470.4
``-buf_list`` of BUFx12f and BUFx16f only  691.9 / 451.4
slew aim at the leaves doubled to 65 ps    768.8 / 478.7
=========================================  ==================

A buffer of its own at the port for the top's registers, to move the padding
ahead of the column taps, gave the same latency (374.2 to 707.5 ps in the
tree builder's log, against 365.4 to 710.2), because the builder balanced
the registers against the slices through it. That study stage stopped at
the supply check, since the study left the buffer's supply pins
unconnected, so its mean was not read.

The slice's tree script change is a change of the clock plan, and the
specification now places the SRAM clock pins on a branch of their own off
the register tree (Specification, Clock tree and power). It also describes
the top's tree as it is built, balanced from a point near the middle of the
spine.

Current flow
------------

The branch was committed, and the top was built anew on it with the via
arrays of run record Top closure (build D, which ``make signoff``
reproduces). ``make clock-latency`` on that layout:

=======================================  ========================  ========================
Sinks                                    SS, ps (min, mean, max)   FF, ps (min, mean, max)
=======================================  ========================  ========================
slice, registers                         267.6, 279.6, 295.0       157.3, 165.5, 177.2
top, ``clk`` registers                   690.6, 705.6, 733.7       437.8, 448.4, 465.4
top, slice ``clk`` pins                  431.6, 442.8, 458.1       286.2, 292.8, 302.0
top, slice registers (pin plus view)     706.5, 717.8, 733.0       454.5, 461.2, 470.7
top, ``apb_pclk`` registers              202.0, 218.4, 227.5       120.0, 128.9, 139.2
=======================================  ========================  ========================

The slice's own insertion delay fell by 37.6 ps, but the top's mean rose by
31.5 ps against top run 6. On this placement the branch to each slice pin
holds 7.6 buffers of fanout one (212.6 ps at SS), and each top register
11.1 (293.4 ps): the tree builder padded the slices' pins as well as the
top's registers, to a depth that neither needs. Without that padding the
slices' pins would see the edge near 230 ps and the top's registers would
need about 507 ps. Why the builder chose the deeper balance point was not
found, and the top's insertion delay stays open.

Not run
-------

The top's studies of the tree options rest on placement estimates at the
clock tree stage; the top with the macro branch was routed once (build D),
and its sign-off checks are those of ``make signoff``. The template macros' later clock under the branch
was not tried with a second buffer level at the macro row.
