Top placement 01: stand-in slice view
=====================================

The top's floorplan and placement scripts were brought up on the top RTL with
the slice as a black box, before the slice had timing views. The slice
abstract was written from the placed slice (158.76 x 105.84 um); its timing
view was a stand-in with 120 ps clock-to-output and 40 ps setup at every
pin. Every timing figure below rests on that stand-in.

================================  ===========================
die                               670.68 x 335.34 um (2:1)
spine                             123.66 um
channels between slices           six of 11.88 um
scan flops                        8,691, in 14 chains of 561 to 562 on clk
                                  and 2 of 413 to 414 on apb_pclk
setup WNS / TNS, slow             -71.5 ps / -1.84 ns
hold WNS, fast                    +6.6 ps
global-route overflow             0, tightest 122% beside the builder
================================  ===========================

The floorplan check passed on the placed DEF, and ``signoff run --early``
passed lock, placement, exceptions, constrained and sdc. Not run: clock tree,
routing, IR drop and DRC of the top's grid. The pass-through scan outputs of
the outer slices missed 50% of the period by 58 to 67 ps at placement with the
stand-in view; this depends on the slice's real clock-to-output.
