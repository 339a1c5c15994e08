Bench: the unit slice in the top's draw, and three surviving mutants
====================================================================

The ``tables`` run drives a slice of its own (the unit slice) through the
template sequences with ``+unit=1``. It ran in the slice's draw only,
because in the top's mutant draw, with no mutant on, the unit slice missed
its first lookup. Three mutants survived the last whole runs: the slice's
``write_3`` stuck at 1 in the enable of ``payload_4_gate``, and the top's
``u_apb.op`` load condition stuck at 1 and ``u_control.request_seen``
inverted.

The unit slice's miss
---------------------

The baseline of the top's draw failed from every start state::

  cycle 43221: template 21: slice cand_valid 1, cand_hit 0 6 cycles after its lookup, expected a hit

A trace of the draw showed the unit slice's command clock gate with its
enable at 0 from time 0, although ``cmd_write`` rose, so the mask, secret,
rules and templates were never written. In the top's draw the design is
flattened and the bench's unit slice is the only instance of ``scc_slice``,
which the simulator then inlines. The gate's enable, an OR of two pins that
class tasks of the bench wrote, became a net evaluated only at start-up and
never again. In the slice's own draw and in the plain bench there are nine
instances, nothing is inlined and the enable is evaluated in the gate's
latch process. This is a fault of the bench, not of the design: the class
tasks now set a variable, and a module process drives the unit slice's pins
from it 0.2 ns after the edge. ``tables +unit=1`` now runs in both draws and
passes in their baselines.

The APB pins of the bench are still written from class tasks. No clock gate
enable depends on APB pins alone today, so the same fault cannot arise
there, but it would if one did.

Mutants
-------

The slice's mutant 19 reloads register 4 in idle cycles, so after a write it
holds the command data under the mask rather than the write word. Every
functional reader of register 4 is enabled only in the cycle after a real
load, so no lookup could see it. Test mode opens every clock gate, and one
cycle of it loads the secret from register 4. The unit sequence now sends a
lone template word 0 (which writes nothing), one cycle of test mode, then a
rule under the mask and secret that this word loads, and looks it up::

  cycle 43566: after one cycle of test mode: slice cand_valid 1, cand_hit 0 6 cycles after its lookup, expected a hit

The new step fails on ``tests/cases/mutants/payload_gate_stuck.patch`` and
passes on the design (``make bench-bad-case`` runs both patches).

The two survivors of the top stay listed, each with the reason that no test
within the specification can see it:

- Mutant 92 (``u_apb.op`` loads in every APB cycle). The core reads ``op``
  only when an operation starts, within 3.8 ns of the first access-phase
  edge, and APB requires ``pwdata`` to hold from the setup phase to that
  edge. A reset that cuts the access puts the core side into reset before
  the start takes effect. ``writes``, ``reset_min``, ``reset_apb`` and
  ``apb_errors`` gave the same bubbles and completions with the mutant on.
- Mutant 96 (``request_seen`` inverted). Each operation starts one core
  cycle later, which the design does whenever the request synchronizer
  resolves one edge late, and the specification bounds no operation's
  latency. All 195 bubbles of ``writes`` moved by exactly one edge. Killing
  it would need an exact operation latency, which would fix a
  synchronizer's resolution in the specification.

==========  ========================  ========================
draw        before                    after
==========  ========================  ========================
slice, all  29 of 30 (survivor 19)    30 of 30
slice,      20 of 20 (1 set aside)    20 of 20
control
top, all    30 of 30                  30 of 30
top,        18 of 20 (92, 96)         18 of 20 (92, 96)
control
==========  ========================  ========================

Runs: ``signoff run ... --only mutants -j 2`` on both levels before and
after, and ``--only design,bench,coverage`` on both (12 of 12 runs pass;
top lines 100%, branches 99.4%; slice 100% and 100%). Gate simulation of
the slice passed 24 of 24; the top's was not run in this study.
