Integration notes
=================

The service-chain classifier is delivered as one hard block, ``scc``, placed
once in each pipe of the switch between the parser and the packet editor. It
contains N placements of the mask slice ``scc_slice`` and is a 2:1
rectangle of 787.32 x 393.66 um at N = 8, the outline frozen at RTL freeze
(Specification, RTL freeze) and carried by the LEF view. Signals are routed
on M1 to M7, and M8 and M9 carry power only. The base revision and the final RTL drop have the
same outline and pins.

Ports
-----

Port widths, formats and the protocol of each interface are given in
Interface, Top-level ports.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Connects to
   * - west, level with the spine
     - ``clk``, ``rst_n``, ``key_valid``, ``key_data``, ``key_ready``
     - core clock and reset, parser
   * - east, level with the spine
     - ``hdr_valid``, ``hdr_data``, ``hdr_len``, ``hdr_tag``
     - packet editor
   * - north, above the channel nearest the centre
     - ``apb_pclk``, ``apb_presetn``, ``apb_*``
     - APB clock, reset and bus
   * - north
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - test controller

The header interface has no backpressure, and the editor must take a beat in
any cycle. The latency from acceptance to the header is fixed and is given in
Interface, Header interface. It stays within the bound of 17 cycles in both
revisions.

Clocks
------

``clk`` has a period of 943 ps. ``apb_pclk`` has a period of 10 ns and is
asynchronous to ``clk``. In scan shift both run at 10 ns.

The port budgets (Specification, Timing) count from the mean arrival of
``clk`` at the port registers, not from the ``clk`` pin. The block's
insertion delay from the pin to that mean arrival is stated in its timing
view for each corner. The chip must balance the clocks of the parser and the
packet editor to it, so that their registers and the block's port registers
see the same edge. The port registers are held within 30 ps of the mean
arrival (see Interface, Port timing).

.. list-table::
   :header-rows: 1

   * - Clock and sinks
     - base, SS, min / mean / max (ps)
     - base, FF
     - drop, SS
     - drop, FF
   * - ``clk``, the top's registers
     - 599.6 / 621.7 / 641.5
     - 376.2 / 388.4 / 406.6
     - 645.1 / 678.5 / 703.4
     - 404.7 / 421.9 / 441.4
   * - ``clk``, the slices' registers (slice pin and the slice's view)
     - 612.0 / 620.6 / 624.6
     - 387.9 / 392.8 / 396.1
     - 671.9 / 684.6 / 694.9
     - 423.2 / 432.3 / 439.2
   * - ``apb_pclk``, registers
     - 339.2 / 353.6 / 358.1
     - 203.3 / 216.5 / 221.2
     - 369.6 / 384.0 / 392.2
     - 218.3 / 228.6 / 233.1

The figures are measured by ``make clock-latency`` on the extracted
parasitics of the layouts that ``make signoff`` built at commit cc1f1af
(run record Make signoff from a clean checkout, run E), for both
revisions. The chip must expect the registers of the block to see the
``clk`` edge about 622 ps after the pin at SS and 388 ps after it at FF in
the base revision, and about 679 ps and 422 ps in the final drop. They
change with any rebuild, and each revision's timing views state its own.
The tree of ``apb_pclk`` reaches its registers later at SS than in release
1.0: 353.6 against 258.5 ps mean in the base and 384.0 against 221.0 ps in
the drop. The first flop of the synchronizer that brings the core reset into
the ``apb_pclk`` domain is placed beside the ``rst_n`` pin at the west edge,
and the tree balances every ``apb_pclk`` register to it (run record
Recovery of clock latency, hold and repair buffers). Its period is 10 ns and
its port budgets count from its own mean arrival, so the APB port timing
holds.

Resets
------

``rst_n`` and ``apb_presetn`` are asynchronous inputs and are synchronized
inside the block. Both clocks must run while either reset is asserted.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - After it rises
   * - ``rst_n``
     - 4 cycles of ``apb_pclk`` (40 ns)
     - ``key_ready`` rises within 5 ``clk`` cycles
   * - ``apb_presetn``
     - 4 cycles of ``apb_pclk`` (40 ns)
     - APB accesses wait with ``apb_pready`` low for at most 3 ``apb_pclk``
       cycles, then are served

The 4 cycles of the slower clock cover the two-stage synchronizers of both
domains. What each reset clears and keeps is given in Interface, Resets.
Note that a core reset clears every mask, secret and slice enable, so
software writes the masks and secrets again before it sets the enables. Both
revisions reset alike.

Scan
----

The block has 80 scan chains on ``scan_in`` and ``scan_out``. Chains 0 to 63
pass through the slices, eight a slice, and chains 64 to 79 are the top's
(see Interface, Top-level ports, for the numbering). No chain crosses a clock
domain or holds more than about 600 flops. Shift runs at 100 MHz with
``scan_en`` high. ``test_mode`` holds the clock gates open.

Power
-----

The supply pins of both rails are the M9 straps of the block's grid, with M8
straps beneath them. The static IR-drop budget of 3% per rail is
taken from the bump pads down, as 2.5% at the top and 0.5% inside each slice
from its M5 supply pins.

The analysis assumes bumps of both rails over the block at a pitch of 50 um,
with 16 um pads. Each bump is modelled as feed points along the M9 straps
under its pad, because a single point per bump overstates the drop at this
power density. A bump map with a coarser pitch, or with pads off the M9
straps, invalidates the result. The sign-off configuration of the top reads
these feed points from the floorplan's output.

M9 repeats each rail every 5.6 um. On M8 a VDD and a VSS strap form a pair
1.0 um apart at an 11.2 um pitch, and each pair straddles the centre line of
a slice row. The analysis draws a slice's current from its M5 straps along
that line, and the thin M5 straps between the line and the nearest M8
crossing of a rail otherwise dominate the drop at the slices. On the M8
strap nearest each slice's centre line, each slice strap therefore meets M8
through a supply column: an M7 bar beside the strap from the line through
the M8 strap, joined to the strap by V5 and V6 pads at the line and every
0.624 um over the M8 strap, and to M8 by V7 along the strap's height (run
record Top: supply columns at the slices' centre lines). A slice abstract
that moves its supply straps, or a top grid without these columns, must be
analysed again.

For IR each 256x128 macro is taken as 6 mW and each 256x64 or 64x256 macro as
4 mW, all read every cycle. This gives 40 mW a slice and 320 mW at N = 8
before any logic. These macro figures are assumed for the analysis, not
characterized, so the IR results are estimates.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off power and IR checks)
     - base revision
     - final drop
   * - power of a slice, the bench's workload
     - 69.0 mW, of which 66.9 mW in the SRAM macros and 0.88 mW in the clock network
     - 69.3 mW, of which 66.9 mW in the SRAM macros and 0.96 mW in the clock network
   * - power of the block, eight slices included
     - 569.0 mW, of which 3.04 mW in the top's own clock network
     - 571.5 mW, of which 2.95 mW in the top's own clock network
   * - static IR drop in a slice, of its 0.5% share
     - 0.22%
     - 0.22%
   * - static IR drop at the top, of its 2.5% share
     - 1.81% VDD, 1.26% VSS
     - 1.81% VDD, 1.27% VSS

The figures come from run E of run record Make signoff from a clean
checkout (commit cc1f1af).

Hand-off views
--------------

``make handoff`` writes the views of both levels under ``build/handoff/``,
and ``make drop-handoff`` those of the final drop under the drop's build
folder. The slice's abstract and its timing models of each revision are
also committed, under ``views/base`` and ``views/drop``; each slice sign-off
run holds them equal to the ones it has just built.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - merged layout of the block, slices and SRAM macros included
   * - LEF
     - abstract of ``scc`` and of ``scc_slice``, with outline, pins,
       supply pins and blockages; the supply pins of ``scc`` are its whole
       M9 straps, where the bumps land, and every layer from M1 to M9 is
       blocked over the outline
   * - Liberty
     - timing model of ``scc`` and of ``scc_slice`` for each corner (SS
       0.63 V 100 C, FF, TT) with the insertion delay, each written in a
       session with that corner alone
   * - netlist
     - gate-level netlist of ``scc`` and ``scc_slice``
   * - SPEF
     - extracted parasitics
   * - SDC
     - constraints for the functional and scan shift modes

The timing models come from the final layout with its extracted
parasitics and the functional constraints less the ports' driving cells,
which the chip supplies. The model leaves out path exceptions that name an
end point, here the bounds between ``clk`` and ``apb_pclk``, which no port
path crosses.

The SRAM macros have typical timing views only and are derated by 10%, so
the block's internal setup and hold results are estimates. No port path
passes through a macro, so the port timing in the Liberty models does not
rest on the SRAM views.

Final RTL drop
--------------

The final drop adds symmetric service chains and changes no port. The
outlines, the pin positions, the placement of the slices and of the SRAM
macros, and the latency bound are frozen from the base revision, so the
chip floorplan and the connections to the block stay as they are.
Everything else is rebuilt, and all views are issued again. The insertion
delay in the new timing view can differ from the base, and the clock
balance of the parser and the editor must be checked against it.
