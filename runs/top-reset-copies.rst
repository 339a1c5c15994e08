Top: a commit after an APB reset, the copies across a core reset
================================================================

Two defects of the top's RTL, present in both revisions, and the hand-off's
missing views of the block, mended in one rebuild of both tops.

Commit repeated after an APB reset
----------------------------------

With ``CMD`` naming slice 2, way 0, entry 0 and a rule R in the staging
register, ``apb_presetn`` fell in the first ``apb_pclk`` cycle of the OP
access, before the core took the request. The access got no response, and
the master's repeated OP committed R to slice 0, way 0, entry 0, because
the APB reset had cleared ``CMD`` and ``CTRL`` and kept the staging
register. The new case of the bench's ``reset_apb`` run failed on the
frozen RTL::

  rule commit repeated after an APB reset without a CMD write ended without
  pslverr; slice 0 returns SPI c14730, expected caf4b0, and slice 2 SPI
  958442, expected c14730

A template commit repeated the same way wrote its word 0 as a rule into the
same entry, and a plain commit after an APB reset was taken with ``CMD`` at
zero. ``scc_apb`` now holds a flag, cleared by the APB reset and set by any
write to ``CMD``, without which OP value 1 ends at once with
``apb_pslverr`` and writes nothing.

Snapshot copies under a core reset
----------------------------------

The copies sat behind a clock gate enabled by ``snapshot || !reset_n`` and
cleared at the first ``clk`` edge with the synchronized core reset low, two
to three cycles after ``rst_n`` fell, while the APB domain loaded
``apb_prdata`` from them at its own edges with no qualification. A clear in
the setup and hold window of such an edge can return any mix of old bits and
zeros, such as an ``ERRCAP`` with bit 31 clear and a slice named. Zero-delay
simulation cannot show it, so the bench's ``reset_core`` run gained a
checker that fails when a copy changes less than one ``clk`` period before
the edge that loads it; on the frozen RTL it failed at the third of 32
resets placed against back-to-back reads::

  copy at 110 changed 0.736 ns before the apb_pclk edge that loads it into
  apb_prdata

The copies now keep their values through a core reset and load the cleared
counters in the first ``clk`` cycle after it, at most 4 cycles (3.8 ns)
after ``rst_n`` rises, and the APB domain reads them as zero while its own
synchronized core reset is asserted, from at most 30 ns after ``rst_n``
falls until at least 10 ns after it rises, given the 40 ns minimum length.
The checker reaches inside ``scc_apb``, which the sign-off bench may not
do, so it is bound in only by ``make copy-timing``; the sign-off runs and
the netlists keep the port-level part (each read returns the snapshot value
or zero, whole). ``make copy-timing-bad-case`` runs it on the clear at the
start of a reset and passes only when it fails.

Key cycles of table writes
--------------------------

The ``writes`` run now counts ``key_ready``-low cycles of each commit with a
descriptor offered in every cycle::

  writes: template commit 3 key cycles, rule commit 1, mask, secret and
  enables commits 1

The template commit's three cycles miss the requirement's one cycle per
table write and are listed (``throughput-template-commit``).

Views of the block
------------------

``make handoff`` delivered no LEF and no Liberty of ``scc``, since only the
slice had a views stage. ``flow/scc/views.tcl`` writes them from the top's
final layout, one corner a session, and both hand-off targets fail without
them.

Result
------

Both tops were laid out again from the mended RTL with the unchanged
flow; the slices are untouched. Study builds in the checkout, judged at
sign-off for timing and crossings alone, gave the base top +13.9 ps setup
and +1.9 ps hold. Run E of run record Make signoff from a clean checkout
(commit cc1f1af) then built and signed off both revisions, with the same
verdicts as run D:

======================  =============  =============  =============  =============
figure                  run D, base    run E, base    run D, drop    run E, drop
======================  =============  =============  =============  =============
top setup SS (ps)       +11.3          +13.9          +8.1           +4.0
top hold FF (ps)        +3.6           +1.9           +3.1           +4.5
top hold buffers        2,822          3,139          4,511          2,772
top logic cells         42,045         37,643         40,046         37,827
clk mean at SS (ps)     625.9          621.7          656.9          678.5
register skew SS (ps)   71.1           41.8           55.8           58.2
block power (mW)        568.4          569.0          573.2          571.5
======================  =============  =============  =============  =============

The copies' new gate adds one register (``reset_delayed``) and the commit
flag another; the rest of the difference between the layouts is the
placement that the changed netlist gets. Not checked: the copy timing check
on the netlists, where the checker cannot be bound.
