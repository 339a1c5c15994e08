Top placement 03: scan pipeline, early final select, registered count enables
=============================================================================

Same set-up as top placement 02 (the routed slice study's views, die 748.44 x
374.22 um, ideal clocks, wires estimated at placement), with the RTL and
floorplan changes of commit 459d216:

- a head and a tail register on each of the 64 pass-through chains, in a
  region under the north pins, so that the scan ports meet their 50% budget
  in mode func;
- the merge winner chosen at register 11 from the column results, each west
  column against each east column, with eight copies of the select at the
  spine centre, each driving about 85 payload multiplexers;
- count enables registered next to the counters, loading at the edge that
  loads ``hdr_valid``, so the snapshot rule of the interface holds;
- chains that start at the free flop nearest their ``scan_in`` pin.

=====================================  ==============  ==============
figure                                 placement 02    placement 03
=====================================  ==============  ==============
setup WNS, slow                        -157.5 ps       +15.5 ps
setup TNS, slow                        -11.96 ns       0
hold WNS, fast                         +8.9 ps         +9.8 ps
global-route overflow                  0               0
cells / registers after synthesis      22,598 / 8,694  22,765 / 8,816
placed logic cells                     38,582          38,756
worst scan port path                   -157.5 ps       +195 ps
final merge payload                    -124.1 ps       +103.5 ps
counters                               -112.7 ps       +79.4 ps
latency                                14              14
=====================================  ==============  ==============

The thinnest paths left are the stage-13 checksum partial sums
(``u_builder.word_sum_13``, +15.5 to +37.6 ps) and the checksum fold into
``hdr_data`` (+41 ps). After the change the bench passed all twelve runs,
``signoff --early`` passed on the new netlist, the scan flush passed all 80
chains of the placed netlist (slice chains two flops longer, 454 and 455)
and the floorplan check passed. The new counters were compared with the old
ones over two million random cycles and the new select with the old merge
tree exhaustively, in scratch harnesses that are not kept. Not run: the
equivalence check, gate-level simulation, shift-mode timing, and the top's
clock tree and routing.
