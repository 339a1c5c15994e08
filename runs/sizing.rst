Sizing and the number of slices
===============================

Cell counts come from the first synthesis of both levels and the first slice
placement (runs slice placement 01 and 02).

==================================  ==========  =========
figure                              slice       top
==================================  ==========  =========
estimate of the requirements        21,000      15,000
cells after synthesis               17,785      22,598
flip-flops                          3,617       8,694
cells after placement               20,904      not placed
hold buffers (estimate, ideal       754
clocks, one repair run)
==================================  ==========  =========

The slice lands within 4% of its estimate once hold buffers are counted. The
top is 51% over its estimate: the seven merge registers of about 690 bits
hold 4,823 of its 8,694 flops.

=====  ===================  ===========================  ======================
N      placed cells, hold   against 183,000              with 1,437 hold
       estimate 754                                      buffers (routed study)
=====  ===================  ===========================  ======================
6      about 151,400        -31,600                      about 171,900 (-11,100)
7      about 174,500        -8,500                       about 196,900 (+13,900)
8      about 196,200        +13,200                      about 221,800 (+38,800)
=====  ===================  ===========================  ======================

Totals take the slice at 21,700 cells (placement and estimated hold buffers)
or 24,900 (routed study at 178.2 x 118.8 um, run slice routing study), and
the top at its synthesis count (about 1,400 fewer for N = 6); the top's
placement growth is not yet measured.

N = 8 is chosen. The requirements give the size as about 183,000 placed cells
and 72 SRAM macros, which is 8 x 21,000 + 15,000 cells and 8 x 9 macros, and
plan 8 mask slices. A smaller N comes nearer the cell figure only because the
top and the hold repair are larger than estimated, and N = 6 or 7 would give
54 or 63 macros and two or one mask shapes fewer. The choice rests on the macro count and the planned N, not on the
nearest cell total, and is to be confirmed with the customer. The first
hold estimate (754) was low against about 1,050 hold-critical macro input
nets; the routed study needed 1,437.

Placed cells by origin
----------------------

``make cell-origin`` counts the logic cells of each level's final database
by the names that the layout steps give them (``scripts/cell_origin.tcl``),
on slice run 16 and top run 6. The same script on each stage's database
shows the step that adds them. Taps, end caps, fill and decaps are not
counted: 2,857 taps and end caps and 260,653 fill cells in the slice, 8,746
and 3,351,193 at the top.

The right-hand pair of columns is the current flow (slice run 17 with the
SRAM clock branch, and top build D of run record Top closure, which
``make signoff`` reproduces), read the same way.

===================================  ======  ======  ======  ======
Origin                               slice   top     slice   top
                                     run 16  run 6   run 17  D
===================================  ======  ======  ======  ======
synthesis, scan flops included       19,910  22,205  19,907  22,553
port buffers                         990     1,072   990     1,073
slew, capacitance and length repair  98      18,913  62      16,968
rebuffering                          854     10,995  873     10,596
logic rebuilt by timing repair       0       656     0       295
hold buffers                         7,002   7,621   5,565   10,022
clock tree                           331     783     332     814
logic cells                          29,185  62,245  27,729  62,321
===================================  ======  ======  ======  ======

At N = 8 the current flow places 8 x 27,729 + 62,321 = 284,153 logic
cells, 55% over the estimate of 183,000. The specification's planned size
is corrected to it (Specification, Sizing).

The layout steps name their cells ``input`` and ``output`` (port buffers),
``load_slew``, ``max_cap``, ``max_length`` and ``wire`` (slew, capacitance
and length repair), ``rebuffer``, ``remap`` and ``hold``, each followed by a
number, and the clock tree's start with ``clkbuf_``. Synthesis gave 19,976
cells in the slice and 22,820 at the top. At the top, timing repair removed
or rebuilt 615 synthesized cells and added 656 rebuilt ones.

============  =========  ======  ======  ======  ======
Level         floorplan  place   cts     route   final
============  =========  ======  ======  ======  ======
slice         19,976     21,731  27,906  29,185  29,185
top           22,820     38,903  42,121  60,274  62,245
============  =========  ======  ======  ======  ======

In the slice, placement adds the port buffers and 789 rebuffers, and the
clock tree stage adds 5,759 of the 7,002 hold buffers. At the top,
placement adds 4,095 slew buffers and 10,916 rebuffers, and the repair on
global routes in the route stage adds 14,251 more slew buffers and 3,999
hold buffers.

Each added cell is assigned to the bus that it serves, by the first cell
ahead of it and the cells behind it that layout did not add, looking through
buffers and inverters of synthesis.

==========================================  ======  ======  ========  ======  =====
Top run 6, final                            slew    rebuf   hold      other   total
==========================================  ======  ======  ========  ======  =====
merge tree (column, pair and final merge)   12,640  5,662   908       504     19,714
key and command broadcast to the slices     2,317   3,035   0         0       5,352
test nets and scan chains                   1,314   773     2,550     155     4,792
header builder and outputs                  7       35      2,656     668     3,366
key register to the broadcast               1,492   428     0         1       1,921
key input                                   0       0       1,096     193     1,289
candidate buses into the merge              388     530     0         7       925
APB and counters                            339     138     115       58      650
other top logic                             416     394     296       142     1,248
==========================================  ======  ======  ========  ======  =====

==========================================  ======  ======  ========  ======  =====
Slice run 16, final                         slew    rebuf   hold      other   total
==========================================  ======  ======  ========  ======  =====
SRAM inputs                                 39      161     3,979     0       4,179
test nets and scan chains                   32      291     1,553     18      1,894
command inputs                              0       0       780       269     1,049
pipeline registers                          25      359     470       1       855
candidate outputs                           0       9       0         702     711
way and template logic, clock net           2       33      128       0       163
SRAM outputs                                0       1       92        0       93
==========================================  ======  ======  ========  ======  =====

The key bus, from the key ports through the key register and the broadcast
to the slices' ``cmd`` pins, holds 8,562 added cells, and the candidate
buses with the merge tree that carries them to the final merge hold 20,639.
The test nets and scan chains take 4,792, of them 2,550 hold buffers. In the
slice, 3,979 of the 7,002 hold buffers are at the SRAM inputs, as the
specification expects, and 1,553 are at scan inputs.

The planned size is 8 x 29,185 + 62,245 = 295,725 placed cells, against the
183,000 of the requirements (8 x 21,000 + 15,000). The slice is 39% over its
estimate and the top 315%, most of it repair on the long wires of the merge
tree and the key broadcast. With the macro clock branch of the study in run
record Clock insertion delay and skew, the slice has 27,729 cells (5,565
hold buffers), which would give about 8 x 27,729 + 62,600 = 284,400; the
top's figure there rests on its clock tree stage only.
