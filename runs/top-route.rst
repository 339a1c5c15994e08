Top clock tree, routing and GDS
===============================

The top was taken through its clock tree, routing, final stage and GDS
first on the routing study's slice views (178.2 x 118.8 um), then on the
frozen slice (187.92 x 125.28 um), in study build folders on eight threads,
and last (run 5) in the default build from the committed scripts on the
slice of its whole sign-off run. Run 4 read the views of an earlier routing
of the frozen slice (run 8 of the slice record, same outline and pins);
run 5, on the final slice's views, came out 37 ps worse at the slow corner,
with the mean clock arrival at 758 ps against 702 ps, and was not taken
further in this pass.
Sign-off figures are from ``signoff run signoff/scc.toml --only
slack,electrical,clocks[,routing,placement,macros]`` on each build.

Clock tree
----------

The tree builder reads the slice views' ``max_clock_tree_path`` and
balances each slice's clk pin that far ahead of the top's registers. After
extraction the slice clk pins arrived at 314 to 327 ps at the slow corner;
with the views' 329 to 331 ps inside, the slice registers see the clock at
644 to 658 ps against a top register mean of 639 ps, and at the fast
corner at 413 to 422 ps against 399 ps. Bounding the skew at 30 ps halved
the hold buffers after the tree (5,288 to 2,780). The price is latency: the
top's registers sit 640 to 700 ps after the clock port.

Runs
----

=====================  ==========  ==========  ========  =======  =====================================
run                    flow setup  flow hold   markers   cells    sign-off
=====================  ==========  ==========  ========  =======  =====================================
1, study slice         +15.3 ps    -1.3 ps     82        50,087   hold -2.0 ps, 157 slew misses
2, study slice         -11.9 ps    +6.6 ps     65        49,750   setup -15.1 ps, 122 slew misses
3, frozen slice        -45.0 ps    -0.2 ps     0         59,588   setup -30.2 ps on 20 endpoints
4, frozen slice        -17.3 ps    +5.4 ps     0         60,477   setup -3.5 ps on 1 endpoint
5, default build       -54.0 ps    -0.7 ps     0         59,535   whole run (Sign-off runs at the frozen outline)
=====================  ==========  ==========  ========  =======  =====================================

Causes and fixes
----------------

Run 1's 82 router markers stood where pdngen ran every second spine M5
strap to within 0.1 um of the north slices' pin edge; pins above such a
strap were entered from M6 and broke its end-of-line and V5 spacing. The
spine straps are cut back to the rows, and the rows end 4.32 um short of
the slices' pin edges.

The test nets (``scan_en``, ``test_mode``) are held constant by case
analysis, so neither the port buffering nor repair built a tree on them,
and the slices' test pins and the clock gates' test enables read up to 2.1
ns of slew against 0.32 ns. The case analysis is now lifted for one repair
after placement and one on global routes.

Run 2's 65 markers lay at the east end, where the 664 header pins were
packed into 48 um of the edge and the port buffers piled at the east
fence. The pins now spread over nine tenths of the spine edge and the
fence stops 4.32 um short of the edge.

On global routes the layout tool priced the clock trunks by the per-layer
values alone (mean arrival 824 ps against 690 ps extracted), and repair
put six hold buffers on ``key_ready`` for skew that the layout does not
have. It now takes the extraction rules, and the port constraints are read
again once wires are estimated, because sign-off picks the port reference
register on extracted wires.

Run 4 left one merge path 3.5 ps short::

  fail setup/func/SS: -0.003484 ns (at least 0), u_merge_col2.win_priority[2]$_DFF_P_/QN
    to u_merge_pair1.win_payload[678]$_DFF_P_/D; 1 of 19893 endpoints miss

It runs through the priority compare and a select fanout buffered by
repair (about 210 ps of buffers) to a payload register whose D pin shares
two hold buffers (64 ps) with the short path from the slice.

Not run on these builds: drc, lvs, grid, ir, power and the other checks of
a whole sign-off run; those ran on the default build (run record Sign-off
runs at the frozen outline).

An open constraint question: the reset input's delay is set against the
mean-arrival reference register, so its latency (751.7 ps at final) counts
into the arrival and ``-ignore_clock_latency`` does not remove it. The
wire then has about 166 ps, not the core period that the constraint's
comment gives. It met by 59.5 ps in run 4.
