Slice sign-off run on the routing study
=======================================

A whole ``signoff run signoff/scc_slice.toml -D build=<study> -j 4`` on the
slice routed at the study outline 178.2 x 118.8 um (run slice routing study),
at commit 356cc84 with the configuration of the next commit. It took 20
minutes and ended ``SIGNOFF FAIL``: 21 checks passed, six failed and routing
stayed open under its pending row. This is not the required outline, so the
run judges the flow, not a candidate for hand-off.

Passed: lock, design, bench, coverage, mutants, gatesim (24 of 24), size,
equiv, rtl, structure, crossings, placement, macros, grid, parasitics,
corners, clocks, sdc, constrained, exceptions, power (68.7 mW).

Failed, with the report's lines::

  FAIL  slack        34 of 36 items passed
        fail setup/func/SS: -0.2103 ns (at least 0), payload_4[231]$_DFF_P_/QN to
        g_way[0].way.ram_b_high.ram/wd_in[39]; 2 of 12245 endpoints miss
  FAIL  electrical   1 of 13 items passed
        fail slew/func/SS: 3 pins over; worst rebuffer4831/A 0.4312 ns (at most 0.32)
        fail capacitance/func/SS: 1 pins over; worst rebuffer1808/Y 100.6 fF (at most 92.16)
  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 0.65543 % (at most 0.5), 4.59 mV at clkbuf_sram_0 (19.494, 117.45)
        fail drop/VSS: 0.58671 % (at most 0.5), 4.11 mV at clkbuf_sram_0 (19.494, 117.18)
  FAIL  drc          3 of 4 items passed
        fail rule/M4.S.2: 64 of 'Min. horizontal spacing between M4 : 40nm' at (28.00, 38.36)
  FAIL  lvs          6 of 7 items passed
        fail shorts: 5 shorts: _07529_ to _11382_, net1809 to net562, ...
  OPEN  routing      3 of 11 items passed (20 router markers: M4 end-of-line keep-out 12,
        end-of-line spacing 1, metal spacing 4, shorts 6)
  FAIL  record       no runs/signoff.csv yet

Diagnosis
---------

The setup miss, the slew and capacitance misses and the shorts share one
cause: the long loop of ``payload_4[231]`` over the macros and the congested
strip near the rule channels' mouths (x = 18 to 28 um). The IR drop peaks at
the SRAM clock buffer at the north edge, at the far end of the M5 straps from
the pins, 0.66% against the slice's share of 0.5%. The M4 spacing markers
lie at the west 256x64 pair's pin edge.

Next: an ECO on the routed database for the one net and the last markers,
and denser M5 straps or a second supply entry near the north edge for the
drop. Whether this outline is the one kept is decided at RTL freeze.
