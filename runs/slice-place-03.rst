Slice placement 03: macros paired by codeword
=============================================

The third attempt at the required outline (158.76 x 105.84 um, 49.4%) pairs
the rule macros by codeword instead of by way: way 0's and way 1's 256x128
face each other across channel 0, and the two 256x64 pairs across channel 1.
Both macros of a channel then take the same write-data nets, so a channel's
mouth carries one copy of the write data where the planned row carried two.
The third template moves west of channel 2 and the template pair stands
against the east edge, so the wires bound for the templates cross beneath the
third template (56.9 um of open height) instead of the 10.1 um strip beneath
the pair. Channels were split 300 : 250 : 700 by the estimated mouth demand.
Run in a scratch copy of the flow with the same netlist; not kept.

=================================  ===============  ===============
figure                             placement 02     placement 03
=================================  ===============  ===============
channels (um)                      5.6, 5.6, 11.9   5.6, 4.6, 13.0
setup WNS, slow                    +23.1 ps         -103.8 ps
setup TNS, slow                    0.0 ps           -750.8 ps
global-route overflow              20,784           10,127
=================================  ===============  ===============

The overflow halves but stays over the rule macros (x = 20 to 80 um, all
heights), now because each way's logic joins its codeword-A channel and its
codeword-B channel, which 33 um of macros separate. The worst paths run from
way 1's 256x64 macros to the flags of way 1 (``corrected_6``, ``exact_6``),
placed between the two channels.

Outcome
-------

Three arrangements at the required outline overflow: the planned row
(45,186, and 20,784 with the candidate pins beneath the templates) and the
codeword pairing (10,127). A capacity count agrees: at 50% the three channels
share 23.2 um, about 1,130 vertical tracks on M3 and M5, against 1,660 to
2,000 wires at the channel mouths for the planned row and about 1,080 for the
codeword pairing. The 50% utilization target is listed as missed, and the
outline is decided at RTL freeze from the smallest 1.5:1 outline that routes.
