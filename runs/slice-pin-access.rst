Slice pin access at the fakeram pins
====================================

The slice's DRC fails rule M4.S.2 (40 nm between facing ends of M4 shapes)
at the signal pins of the way macros. This record measures one marker on the
routed slice of the current flow and shows that the failing space belongs to
the macro abstract, which no route to the pin can change.

Run
---

``signoff run signoff/scc_slice.toml --only drc -D build=<study> -j 4`` on
the final database and GDS of the current slice flow, 464 s::

  OPEN  drc          3 of 4 items passed, 463 s
        fail rule/M4.S.2: 88 of 'Min. horizontal spacing between M4 : 40nm' at (78.83, 63.28)
        in scc_slice, (78.80, 63.28) in scc_slice, (78.83, 64.43) in scc_slice and 85 more
        note: the deck ran on 50 of the die's 247 windows; --seed draws others

Each marker is one vertical edge, and the 88 come in 44 pairs, one pair for
each signal pin in the sampled windows that shares its track with a supply
bar. All lie at the pin edges of ``ram_a`` and ``ram_b_*`` (x = 17.75, 64.96
and 78.80 um). The template macros have none.

Geometry of one marker
----------------------

``g_way[1].way.ram_a.ram`` (fakeram_256x128, 16.72 x 84.0 um) is placed at
(78.780, 40.176) um in orientation N, so its pins face west. Its pin
``rd_out[80]`` (net ``_05554_``) lies on the M4 track at y = 63.276 um, and
the macro's VSS bar at local y 23.040 to 23.136 um covers the same track.
Coordinates in um, from the LEF transformed to the placement and from the
streamed GDS:

=====================================  ==================================
shape                                  box (x1, y1, x2, y2)
=====================================  ==================================
pin ``rd_out[80]``, LEF 0 to 0.024     78.780, 63.264, 78.804, 63.288
VSS bar, LEF from x 0.048              78.828, 63.216, 95.452, 63.312
router M4 wire                         73.113, 63.264, 78.804, 63.288
router via VIA34 (cut), at wire end    73.116, 63.264, 73.134, 63.288
marker edge 1 (end of pin)             78.804, 63.264, 78.804, 63.288
marker edge 2 (end of bar)             78.828, 63.264, 78.828, 63.288
=====================================  ==================================

The failing space is 78.828 - 78.804 = 0.024 um against the rule's 0.040 um.
Both edges of the marker are edges of the abstract: the inner end of the
pin and the outer end of the bar. The router's wire is exactly as tall as
the pin and ends exactly at the pin's inner end, so it adds no metal toward
the bar, no via stands on the pin and no jog runs beside the bar.

The same holds at every such pin in the die. The six way macros have 274
signal pins on a bar track (every fourth pin, since the pins repeat every
0.288 um and the bars every 0.384 um). At each, the GDS holds one router
wire 24 nm tall that covers the pin and stops at its inner end, 24 nm from
the bar, and no V3 or V4 cut within 30 nm of the pin. Signoff samples 44 of
these pins, and a whole-die check would give about 548 markers.

The three macro abstracts differ only in the space between pin and bar:

=================  ===========  ===========  ========  ===============
abstract           pin x (um)   bar from x   space     M4.S.2 markers
=================  ===========  ===========  ========  ===============
fakeram_256x128    0 to 0.024   0.048        24 nm     44
fakeram_256x64     0 to 0.024   0.048        24 nm     44
fakeram7_64x256    0 to 0.036   0.096        60 nm     0
=================  ===========  ===========  ========  ===============

The template macros are reached the same way, by an M4 wire that ends on
the pin on a bar track (for example at (128.714, 60.000) um), and give no
marker because their abstract leaves 60 nm.

Why no wire can clear it
------------------------

The abstract obstructs M1 to M4 over the whole macro, and the pin is a
24 x 24 nm M4 square at the macro's edge. A connection can only put metal
on the pin from outside the macro on M4, or drop a via onto it from M5. M3
lies under the M3 obstruction at the pin, so VIA34 cannot reach it.

Every such connection joins the pin, and the joined shape keeps the pin's
inner end at 24 nm from the bar. A VIA45 on the pin is worse, because its
M4 landing is 46 nm long and, centred on the pin, ends 13 nm from the bar.
Metal between the pin and the bar would lie inside the M4 obstruction and
either narrow the space or, once it meets the bar, short the signal to VSS.
An unconnected pin keeps the same space as well, and every signal pin of
these macros carries a net (267 of 267 and 139 of 139).

So no wire that connects to these pins can be free of M4.S.2, whatever the
pin-access settings, routing layers or obstructions of the route stage. The
router reports no violation at these pins, because the end-of-line rule of
the technology LEF asks 24 nm, and 40 nm only between two line ends, while
the bar's end is 96 nm wide. The sign-off command counts the marker, which
spans the gap between a signal pin and a supply pin of the abstract rather
than lying within one pin. Only an abstract
with at least 40 nm between pin and bar, as the template macro has, would
pass. The M4.S.2 row therefore stays as a tool row in the pending list.

Not run
-------

No change to the route stage was made, so the route, ECO and final stages
were not rerun, and slack, electrical and routing were not run again. DRC
ran on the command's 50 sampled windows only. The whole-die count of 548 is
derived from the geometry of the 274 pins, not from a deck run.
