Top placement 02: real slice views
==================================

The top was placed with the timing views of the routed slice study (run
slice routing study, slice 178.2 x 118.8 um, so the die grows to 748.44 x
374.22 um with a 136.62 um spine and 11.88 um channels). Synthesis of the top
at commit 6f7693f, the floorplan and placement scripts at that commit, run in
a study folder. Clocks are ideal and wires estimated from the placement.

==================================  ================
setup WNS, slow                     -157.5 ps
setup TNS, slow                     -11.96 ns
hold WNS, fast                      +8.9 ps
global-route overflow               0
==================================  ================

Three groups of paths miss:

=========================================  ===========  =======================
path                                       worst slack  cause
=========================================  ===========  =======================
slice scan_out to ``scan_out`` ports,      -157.5 ps    the pass-through chains
``scan_in`` ports to the slices (func)                  cross the die to the
                                                        north-centre pins within
                                                        50% of the period
column-pair merges to                      -124.1 ps    long wires from the west
``u_merge_final.win_payload``                           pair and the 8-bit
                                                        compare fanning out to
                                                        about 690 mux selects
``u_counters.headers``, ``hits``           -112.7 ps    count enables from the
                                                        east end into 32-bit
                                                        counters at the centre
=========================================  ===========  =======================

Sample path (slow corner)::

  g_slice7.u_slice7/scan_out[7] (scc_slice)    431.10  106.80
  rebuffer10997/Y (BUFx6f_ASAP7_75t_SL)         27.31  134.11
  ...
  scan_out[63] (out)                            76.26  601.03
  output external delay                      -471.50  443.50
  slack (VIOLATED)                                     -157.53

The fixes are registers on the pass-through scan paths next to the pins,
placement of the merges, and a registered count enable; the run after them is
recorded separately.
