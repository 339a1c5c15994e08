Sign-off runs at the frozen outline
===================================

Whole ``signoff run`` of each level on the default build, one at a time,
with ``--record``.

Slice
-----

``signoff run signoff/scc_slice.toml -j 4 --record`` on the slice of run 15
(run record Slice at the frozen outline), with the flow and RTL of commit
ce63593. It took 22 minutes and ended ``SIGNOFF FAIL``: 24 checks passed,
and electrical, drc and routing failed. Routing failed only because the
pending row for the unroutable 50% outline no longer matched anything; the
row was taken out after the run. The other two stand in signoff/pending.

Passed: lock, design, bench, coverage, mutants, gatesim (24 of 24), size,
equiv, rtl, structure, crossings, placement, macros, grid, lvs, parasitics,
corners, slack (36 of 36), clocks, sdc, constrained, exceptions, power and
ir. Figures::

  setup_slack_ns=0.073397 hold_slack_ns=0.007948 power_mw=69.121
  synth_cells=19976 die_area_um2=23543 cell_area_um2=4226 wire_length_um=2.8451e+05

Failed, with the report's lines::

  FAIL  electrical   9 of 13 items passed
        fail slew/func/SS: 1 pins over; worst hold9756/A 0.3644 ns (at most 0.32)
        fail slew/func/TT: 1 pins over; worst hold9756/A 0.325 ns (at most 0.32)
  FAIL  drc          3 of 4 items passed
        fail rule/M4.S.2: 88 of 'Min. horizontal spacing between M4 : 40nm' at (78.83, 63.28)
        in scc_slice, ... stock blocks have none
        note: the deck ran on 50 of the die's 247 windows
  FAIL  routing      5 of 6 items passed
        fail pending/*: nothing fails under the pending row scc_slice:routing: remove the row

The slew miss is one net, from an inverter at (93.7, 38.1) um to a hold
buffer that legalization put at (130.0, 104.0) um, far from the way 1
channel that its load (``g_way[1].way.ram_b_high.ram/wd_in[9]``) faces; the
buffer joined no fence. An ECO round for it made the layout worse, and
fencing repair buffers crowded the channels (run record Slice at the frozen
outline).

The M4.S.2 markers lie where a router wire reaches a signal pin of a
fakeram macro that the kit's abstract puts 24 nm from the end of the
macro's own M4 supply bar on the same track; any wire on that track meets
the bar's end. The deck's list of rules that stock blocks break comes from
blocks whose fakeram cells are empty in the GDS, so the check has no stock
case for this.

The first whole run on this outline (run 13, same layout) had failed
gatesim in bench run reset_min; the bench fix is described in its commit,
and this run passed it with 24 of 24 items.

Top
---

``signoff run signoff/scc.toml -j 4 --record`` on top run 5 (run record Top
clock tree, routing and GDS) with the final slice's views and GDS, at
commit 6127232. It had not ended when this pass landed, about an hour in:
drc had checked about 140 of some 610 windows of the die and mutants were
still running, so neither has a verdict here (the top's mutants pass in
CI). Passed: lock, design, bench, coverage, size, structure,
equiv, placement, grid, electrical (13 of 13), parasitics, corners, rtl,
macros, lvs, power, exceptions, clocks, constrained, sdc, routing and
gatesim (24 of 24). Failed, with the report's lines::

  FAIL  crossings    1 of 2 items passed
        fail unlisted/func: 4339 crossings with no [[crossing]] entry: apb_presetn
        (asynchronous) to u_apb_reset_core_sync.first (clk), ...
  FAIL  slack        32 of 36 items passed
        fail setup/func/SS: -0.051554 ns (at least 0), u_merge_pair0.win_payload[16]$_DFF_P_/QN
        to final_payload[16]$_DFF_P_/D; 63 of 19893 endpoints miss, by 0.5105 ns in all
        fail hold/func/FF: -0.002744 ns (at least 0), u_delay.length_stage[12][15]$_DFF_P_/QN
        to u_merge_col2.win_payload[488]$_DFF_P_/SI; 1 of 19887 endpoints miss
        fail setup/shift/SS: -0.005449 ns (at least 0), rst_n to u_core_reset_apb_sync.first$_DFF_P_/D
  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 13.496 % (at most 2.5), 94.5 mV at u_slice0 (93.18, 331.02)
        fail drop/VSS: 14.779 % (at most 2.5), 103 mV at g_slice6.u_slice6 (692.748, 331.014)

The configuration had no crossing entries; they were added after the run
(the request and acknowledge synchronizers, both resets, and the staging and
snapshot data qualified by the handshake), and ``signoff run
signoff/scc.toml --only crossings`` then passed 7 of 7. The setup misses are
the merge paths through the priority compare and its buffered select
fanout; the hold miss shares a payload register's D pin with the slice's
short path. The IR drop sits at the slices: their supply enters only where
the top's M8 straps cross the slices' M5 straps, a grid not yet sized for
eight slices of about 69 mW each.
