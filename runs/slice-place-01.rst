Slice placement 01: planned floorplan
=====================================

The first placement of the slice RTL used the planned floorplan: one row of
upright macros against the north edge, channels split 470 : 470 : 1000 by the
planned mouth wires, and candidate pins spread over the whole south edge with
the merge-select fields in the middle. Source: commit 56c46fe, ``make
place-slice``.

The outline follows the requirement (50% utilization of the scan netlist at
1.5:1):

==============================  ==============
cell area with scan flops       2,939.4 um2
macro area                      10,286.2 um2
die                             158.76 x 105.84 um
utilization with scan           49.4%
free width in the macro row     23.2 um
channels                        5.62, 5.62, 11.93 um
==============================  ==============

Results
-------

==============================  ==============
logic cells after placement     20,904
flip-flops                      3,617
setup WNS / TNS, slow           -192.8 / -890.4 ps
hold WNS, fast (ideal clocks)   -13.9 ps
global-route overflow           45,186
==============================  ==============

Nearly all overflow is horizontal (M2 21,545, M4 23,014), worst at 693% near
(78.7, 19.4) um, in the register strip under the macros. The strip is 19.7 um
deep and carries the candidate bits that leave the template macros at the east
end for pins at the west end, about 320 header bits, on top of the key and
write data that run to both rule channels. A placement with ideal clocks
before the routing study gave -27.7 ps; the swing to -192.8 ps came with the
port buffers, in the crowded strip.

Variants tried in scratch builds with the same netlist, none of them kept:

=================================  ===========  ========  ==========  =======
variant                            utilization  overflow  die over    WNS
                                                          capacity
=================================  ===========  ========  ==========  =======
planned arrangement                50%          56,893    66%         -28 ps
template pair at the east edge     50%          20,733    40%         -33 ps
planned arrangement                40%          20,603    34%         -97 ps
planned arrangement                35%          10,196    22%         +1 ps
=================================  ===========  ========  ==========  =======

The next run moves the candidate pins beneath the templates (run slice
placement 02).
