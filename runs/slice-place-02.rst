Slice placement 02: candidate pins beneath the templates
========================================================

The candidate bus is built from the template read data, beneath the third
template and at the mouth of channel 2. Its pins were moved from the whole
south edge to the part beneath the template macros, and the command, clock and
scan pins to the part beneath the rule macros, where the key is used. The
merge-select fields stay in the middle of the candidate span. Source: commit
after 56c46fe ("Slice pins: candidate bus beneath the template macros").

=================================  ===============  ===============
figure, same netlist and outline   placement 01     placement 02
=================================  ===============  ===============
setup WNS, slow                    -192.8 ps        +23.1 ps
setup TNS, slow                    -890.4 ps        0.0 ps
hold WNS, fast (ideal clocks)      -13.9 ps         -14.2 ps
global-route overflow              45,186           20,784
die share over capacity            60%              35%
=================================  ===============  ===============

The remaining overflow is horizontal on M2 (10,389) and M4 (9,868), at x = 20
to 60 um over the full macro height: in channels 0 and 1 and across the two
back-to-back 256x64 pairs, whose M1 to M4 are blocked. Wires that join the two
rule channels are forced across those macros instead of around them.

A capacity estimate explains it. Each rule channel's mouth passes the read
and write data of one 256x128 and two 256x64 macros, 512 wires, plus the key,
while a 5.6 um channel holds about 270 vertical tracks on M3 and M5. At the
required outline the three channels share 23.2 um, against about 60 um that
the mouths need when the way logic sits below the macros.

Outline study
-------------

The same scripts at larger 1.5:1 outlines (``SLICE_OUTLINE``), to find where
the floorplan routes:

=====================  ===========  ==============  ========  ========
die (um)               utilization  channels (um)   overflow  WNS
=====================  ===========  ==============  ========  ========
158.76 x 105.84        49.4%        5.6, 5.6, 11.9  20,784    +23 ps
165.24 x 110.16        40.1%        7.2, 7.2, 15.3  7,272     +94 ps
173.34 x 115.56        32.2%        9.1, 9.1, 19.4  2,673     +92 ps
181.44 x 120.96        26.7%        11.1, 11.1, 23.7  538     +44 ps
=====================  ===========  ==============  ========  ========

The requirement fixes the slice outline at 50% utilization of the base
netlist. At that outline the planned single macro row does not route; this is
listed as open until the outline is decided at RTL freeze.
