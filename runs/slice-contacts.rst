Slice: router M1 over the cells' contacts
=========================================

The slice's DRC in the make signoff run at f7b94ff (run record Make signoff
at f7b94ff) failed V0.M1.AUX.3 twice::

  fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 along the
  direction perpendicular to the M1 length'
  markers (um): (101.304, 19.566; 101.322, 19.584) and (142.884, 31.446; 142.902, 31.464)

Diagnosis
---------

The deck requires the M1 over a cell's contact (V0) to end at two opposite
sides of the contact. Both markers are exactly one contact of an OR2x2 cell's
B pin, where the pin's own M1 runs horizontally past the contact. On net
``_03939_`` the router joined two M2 tracks 36 nm apart by an M1 piece along
the pin, drawn as two wires of the final DEF::

  NEW M1 ( 101313 19575 ) ( * 19593 )
  NEW M1 ( 101313 19557 ) ( * 19575 )

The pieces, 18 nm wide, cover the contact's full width and run 18 nm past
it at the bottom and the top; with the pin running past it left and right,
M1 passes all four sides of the contact. The router does not see contacts
(the cells' abstracts hold pins and obstructions only), and the slice routes
signals on M1, because its channels are short of vertical tracks, so nothing
in the route stage prevents this.

The final DEF holds 7,783 M1 wire pieces, and 5,823 of them touch a pin of
their own net: entering a pin on M1 is common and legal. 389 pieces cover a
contact fully, but all others leave the M1 ending at one side of the
contact at least (the piece ends at the contact's edge, or runs the way the
pin runs). Only the two that the deck marked leave M1 running past all four
sides.

Fix
---

``flow/lib/contacts.py`` reads the contacts of every cell from the kit's cell
layouts (layer 18/0) into a file of boxes by cell, at build time. The slice's
ECO stage then looks at every contact that a net's routed M1 (a wire, or the
M1 of a VIA12) touches, and judges it with the routed and the pin's own M1
boxes: a contact whose four sides each have M1 running past them is taken
up. Its nets lose their wires and are routed again by the detailed router
with M2 as the lowest layer, so that the router reaches the pins from M2 by
a via alone. This repeats up to three rounds; what is left stands in the ECO
report for the deck to judge.

The search was run on the release build's final database before the fix and
named the two contacts that the deck marked, and no other::

  covered: _03870_ _21526_/B {142884 31446 142902 31464}
  covered: _03939_ _25619_/B {101304 19566 101322 19584}

A first trial routed the nets again with M1 allowed, and the router drew the
same piece on ``_03939_`` in each of three rounds; with M2 as the lowest
layer one round cleared both.

Result
------

The ECO stage was run again on the release build's routed database, then
the final stage, the GDS merge and ``signoff run signoff/scc_slice.toml
--only drc,slack,electrical`` (four layout threads):

==============================  ==================  ==================
Slice                           before (f7b94ff)    contact round
==============================  ==================  ==================
contacts under router M1        2                   0
router markers after the ECO    0                   0
V0.M1.AUX.3 (sign-off DRC)      2                   0
M4.S.2 (tool row)               88                  88
setup WNS, slow, sign-off       +97.9 ps            +97.9 ps
hold WNS, fast, sign-off        +6.9 ps             +6.9 ps
electrical                      pass                pass (13 of 13)
==============================  ==================  ==================

The DRC read 50 of the die's 247 windows, as every whole run of the slice
does. The two rows of the pending list for V0.M1.AUX.3 (slice, and the top
that holds the slices) are removed. The top routes signals from M2 and has
no contact round.
