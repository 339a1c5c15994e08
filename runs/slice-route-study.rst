Slice routing study: fences and the smallest routable outline
=============================================================

Two questions were taken further after placement 03: whether keeping each
way's logic in its own channel routes the required outline, and which 1.5:1
outline routes with the planned macro row. Runs in study build folders with
``SLICE_OUTLINE`` and ``SLICE_FENCES``; not the default flow.

Fences at the required outline
------------------------------

Each way's registers and macros, and the logic cones between them, were
fenced into the way's channel.

=====================================  ========  ================
run, 158.76 x 105.84 um                overflow  WNS at placement
=====================================  ========  ================
no fences, M2 to M5 (placement 02)     20,784    +23.1 ps
fences                                 21,884    -362.5 ps
fences and M1 open to signals          18,751    not read
no fences, M1 to M5 (default flow)     17,600    +26.0 ps
=====================================  ========  ================

The fences cut the wires leaving channel 1 from 792 to 572, but the three
mouths still need about 2,100 vertical tracks against about 1,100 in the
23.2 um the macros leave, and the channels are too narrow for the logic the
fences put there. Fences stay off at the required outline.

Smallest routable outline
-------------------------

=======================  ===========  ===========
outline (um), fences on  M2 to M5     M1 to M5
=======================  ===========  ===========
171.72 x 114.48          995          not run
174.96 x 116.64          563          95
178.2 x 118.8            35           0
181.44 x 120.96          18           0
=======================  ===========  ===========

At 178.2 x 118.8 um the scan netlist stands at 28.7% utilization.

Full flow at 178.2 x 118.8 um
-----------------------------

``make route-slice gds-slice views-slice BUILD=<study> SLICE_OUTLINE="178.2
118.8" SLICE_FENCES=1``, about 12 minutes on four threads, 631 s of it in
detailed routing.

==========================  =============================================
stage                       result
==========================  =============================================
synthesis                   17,794 cells
placement                   WNS +96.3 ps, overflow 0
clock tree                  setup +34.5 ps, hold +10.0 ps, insertion
                            264 to 275 ps, skew 10.8 ps, 1,437 hold
                            buffers
global route, repaired      overflow 0, setup -624.8 ps, hold +10.3 ps
detailed route              20 violations (8 end-of-line keep-out, 2
                            end-of-line spacing, 4 spacing, 6 shorts)
final, extracted            setup -262.8 ps (TNS -503.4 ps), hold +10.4
                            ps at the fast corner, 279,573 um of wire
final size                  24,862 logic cells, 34.7%, SLVT 2.6%
views                       LEF and slow, fast and typical Liberty;
                            cand_hit clock-to-output 346, 203 and 255 ps
==========================  =============================================

Both failing endpoints are on one net (``payload_4[231]`` to ``wd_in[39]`` of
both ``ram_b_high`` macros), which the router took on a 745 ps loop over the
macros; every other path has at least +6.7 ps. The router violations lie at
the rule-channel mouths, in the thin strip above the macro row and beside the
template pair's pin edge. Extraction ran with the router's leftovers allowed,
so the final timing rests on a layout that still has six shorts. The macros
clock about 200 ps before the gated write-data flops; hold is met, but the
skew costs setup at the macro inputs.

Not run: ``signoff``, whose configuration reads the default build folder.
The hold-buffer count (1,437) replaces the estimate of 754 in the sizing
record; with it the slice comes to about 24,900 placed cells at this outline.
