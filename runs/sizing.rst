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
