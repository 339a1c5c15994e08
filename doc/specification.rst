Specification
=============

The service-chain classifier (``scc``) assigns each packet descriptor of one
switch pipe to a service path and returns the outer header that the packet
editor puts in front of the packet. The header holds Ethernet, an optional
VLAN tag, IPv4, UDP, VXLAN-GPE and an NSH MD Type 1 header that carries the
service path of the winning rule. The block is built on ASAP7 for a core
clock of 943 ps (1.06 GHz).

The design has two levels. The mask slice ``scc_slice`` is hardened once and
placed N times, with N = 8 planned and 6 to 8 allowed. A slice holds one mask
shape, a two-way hash table of 512 rule slots and a store of 64 header
templates. The top ``scc`` holds the key register, the broadcast to the
slices, the priority merge, the header builder and the APB register block.
Ports, registers, entry formats, ordering and resets are specified in
Interface and are not repeated here.

Operation
---------

A descriptor accepted on the key interface is broadcast to all slices. Each
slice masks the key, hashes the masked key to one bucket index per way, reads
both ways, corrects the two entries and compares them with the masked key. A
hit addresses the template store, and the slice returns a candidate with the
rule's priority, SPI, SI and corrected template image. The top merges the N
candidates and writes the service path, the lengths, the IPv4 checksum and
the flow-hash source port into the winning template image (see Interface,
Lookup and Header interface).

The pipeline does not stall. Each accepted descriptor gives one header beat
after a fixed latency, in acceptance order, and a miss gives a beat of zero
length. Throughput is one descriptor a cycle less one cycle for each command
word of a table write, which at 1.06 G/s is above the 595 Mpps of
minimum-size frames at 400 Gb/s.

Pipeline
--------

Registers are numbered by the edge of ``clk`` at which they load a given
descriptor, edge 1 being the edge of acceptance. The output register loads
at edge 14 and the receiver samples the header at edge 15, 14 cycles after
acceptance. The bound is 17 cycles in both revisions, so three stages are
held in reserve for timing closure.

========  ======================  =============================================
Register  Place                   Loads
========  ======================  =============================================
1         top, west end of spine  key register and valid flop
2         top, spine centre       broadcast register B1, or a command word in a
                                  bubble
3         slice, pin edge         command register
4         slice                   masked key
5         slice                   Toeplitz hash, as bucket indices in the rule
                                  macros' input registers
6         slice                   rule read data and syndromes
7         slice                   corrected entries, compare on both ways, way
                                  select, template index in the template
                                  macros' input registers
8         slice                   template read data and syndromes
9         slice, pin edge         corrected template in the candidate register
10        top, under each column  merge of the two slices of the column
11        top, spine              merge of column pairs, select of the final
                                  merge
12        top, east end           final merge
13        top, east end           SPI and SI, IPv4 total length, UDP length,
                                  flow-hash source port, checksum partial sums
14        top, east edge          checksum fold and output register
========  ======================  =============================================

The key register loads every cycle with no logic in front of it, because the
input delay leaves only about 300 ps of the cycle inside the block. A
separate flop records ``key_valid`` and ``key_ready`` together. B1 stands at
the spine centre to halve its longest wire to a slice.

Register 4 is deliberately short in this revision. The final RTL drop puts
its compare-and-swap there at unchanged latency. Each way of a slice holds its
own copy of register 4 (the write word) and of the key in register 5, beside
its macros, because the two ways' macros face opposite channels and one
register for both could not reach either in the cycle.

The final merge is decided at register 11, from the hits and priorities of
the column merges, and its select is held in eight copies at the spine
centre, midway between the column merges and the east end. Register 12 then
only multiplexes the payloads, which arrive over the long wire from the west
pair merge.

The rule read takes about 240 ps with the derate on the typical SRAM views
(an estimate). Its syndromes are therefore registered with the read data, and
correction and the 160-bit compare get register 7 to themselves. The
template read is split the same way across registers 8 and 9.

Delay line
----------

The tag, the packet length and the flow hash travel beside the lookup in a
twelve-stage delay line along the spine, from the key register to the header
builder. The flow hash is computed on the unmasked key within the delay line,
in parallel with the slices. One stage of the delay line is kept free for the
ordering step that the final drop adds to the flow hash.

Memories
--------

Each slice contains nine SRAM macros, 72 in all at N = 8.

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Per slice
     - Size (um)
   * - rule codeword A, one per way
     - ``fakeram_256x128``
     - 2
     - 16.72 x 84.0
   * - rule codeword B, two per way
     - ``fakeram_256x64``
     - 4
     - 16.72 x 42.0
   * - template words 0 to 2
     - ``fakeram7_64x256``
     - 3
     - 33.25 x 46.8

The macros cover 10,286 um2 of a slice. Each is instantiated in a wrapper
module, with its write and chip enables driven from flops. The pins of a
macro are on one vertical edge on M4. The kit ships only an empty stub for
the 64x256 macro, so the project carries a behavioural model of it.

The SRAM models have typical timing views only. The constraints derate them
by 10%, and any figure that rests on them is an estimate.

The rule and template layouts and the (128,120) SEC-DED code are given in
Interface, Rule entry, Template entry and SEC-DED code. A single-bit error is
corrected in the read path and counted. An uncorrectable error makes that way
or template miss, is counted, and has its table and entry captured for
software (see Interface, Registers).

Bits 239:207 of a rule entry (33 bits) are spare. They are written as zero in
this revision and are covered by the code. The final drop stores the reverse
SPI (24 bits), the reverse template index (6 bits) and the rule's orientation
(1 bit) there, which leaves the code, the macros and the entry width as they
are.

The mask (160 bits) and the Toeplitz secret (175 bits) of a slice are held in
flops and written through the same command path as the tables. The usable
occupancy of the two-way table and the insert procedure are given in
Interface, Occupancy and insertion.

Table writes
------------

A table operation is staged through APB and committed with one access (see
Interface, Table writes). The staging register holds 768 bits, a whole
template, so that a template is committed as one operation. Unless raw mode
is set, the top computes the check bits of each codeword.

The core holds ``key_ready`` low for one cycle per command word. The word
enters B1 in the resulting bubble and follows the lookup path, taking the
pipeline slot that a descriptor would have used. Each target is written as
that slot reaches the stage that uses it:

* the mask at register 4
* the secret and the rule ways at register 5, the rule macros' input
  registers
* the template at register 7, the template macros' input registers
* the slice enables, which are held in the top, at the stage that applies
  them

Lookups ahead of the bubble have passed that stage and lookups behind it have
not reached it, so each lookup sees a table wholly before or wholly after the
operation. A template arrives as three words on consecutive cycles. The slice
holds words 0 and 1 and writes the three macros together with word 2, and it
ignores a word 2 that does not follow its words 0 and 1 (see Interface, Mask
slice). A commit cut short by a reset therefore leaves the template old.

The core acknowledges the commit only after the last word has passed its
stage in every slice. A commit lost to a core reset ends with
``apb_pslverr``, so software does not take a lost write for a completed one.

Clocks, resets and crossings
----------------------------

``clk`` runs the whole datapath at both levels. ``apb_pclk`` runs only the APB
register block and is asynchronous to ``clk``.

Four two-stage synchronizers carry the two resets, each into its own domain
and into the other. The flops behind them that have a reset value are reset
synchronously, because the ASAP7 scan flops have no asynchronous reset. A
clock gate in front of such registers has the domain's reset added to its
enable, so the reset reaches them while their functional enable is low.

Operations (commit, snapshot, clear of the error capture) cross from the APB
domain to the core by one four-phase request and acknowledge handshake, with
each direction passing a two-stage synchronizer in the same wrapper. The
staging register and ``CMD`` are held stable while the request is open, and
the core reads them only after it has seen the request. A reset clears its
own side of the handshake, and the other domain clears its side when the
synchronized reset reaches it, so a reset in mid-transfer can neither lose
the other side nor create a transfer.

What each reset clears and keeps, and the minimum reset lengths, are given in
Interface, Resets.

Scan and clock gating
---------------------

Every flop is a scan flop. Chains stay within one clock domain, hold at most
about 600 flops each and shift at 100 MHz, with both clocks at 10 ns in the
shift mode. The slice brings 8 chains to its scan ports. The top has 16
chains and passes 64 more through the slices, 80 in all (see Interface,
Top-level ports).

Each chain through a slice has a register at each end at the top, beside the
scan pins, because a slice can stand across the die from them and the scan
ports keep only half the period in the functional mode. The scan input of
these registers is tied to their data input, so they shift in both modes, and
they are on no chain of the top's own. A chain through a slice is therefore
two flops longer than the slice's chain. The top's own chains begin and end
at the flops nearest their scan pins.

Clock gates are the kit's integrated clock gate cells behind a wrapper, with
the test enable driven by ``test_mode`` or ``scan_en``. Wide pipeline
registers are gated by the valid of the stage that feeds them, and the
staging and configuration registers by their write enables, each with the
reset added as above.

Slice floorplan
---------------

The slice is a rectangle of aspect 1.5:1 routed on M1 to M5. The
requirement fixes its outline at RTL freeze at 50% utilization of the base
netlist after scan insertion, where utilization is the standard-cell area
over the core area less the macro area. The core area is then

   A = 10,286 + 2 x (cell area) um2,

and the width is the square root of 1.5 A, about 159 x 106 um for the
base netlist. That outline does not route with the macro row below (design
review R3-1). The outline is frozen at 187.92 x 125.28 um, the smallest
1.5:1 outline at which the base netlist routed without overflow and met
timing (run record Slice at the frozen outline), where the scan netlist
fills 26.6% of the core. The 50% target is a listed miss. The final drop
adds about 8% of cells in the same outline.

All signal pins are on the long edge that faces the spine of the top, spread
over its whole width. A register strip about 17 to 20 um deep runs along that
edge and holds the command and candidate registers. The macros cannot stand
one behind another, since a 256x128 behind a template needs 131 um of depth,
and no routing layer of the slice crosses a macro. They therefore stand
upright in one row against the far edge, with three channels that their pin
edges face.

==================================================  =========
West to east                                          Pins face
==================================================  =========
way 0, 256x128                                        channel 0
channel 0, way 0 syndromes, correction and compare
way 0, two 256x64 stacked                             channel 0
way 1, two 256x64 stacked                             channel 1
channel 1, way 1 syndromes, correction and compare
way 1, 256x128                                        channel 1
two templates stacked                                 channel 2
channel 2, template syndromes and correction
third template                                        channel 2
==================================================  =========

The macros take 133.4 um of the width. At the frozen outline they leave
52.4 um for the three channels, 13.77 um each for the rule channels, which
face 548 macro pins each, and 24.73 um for the template channel. Each way's
syndromes, correction and compare are fenced into its channel. The template
logic also uses the open area beneath the third template. Stacked macros
stand 0.96 um apart, so that the wires to the end pins of both keep their
spacing. Macro positions and channel widths follow the
congestion maps, and the reasons are recorded in the run records.

Top floorplan
-------------

The top is a rectangle of aspect 2:1. The slices stand landscape in two rows
of N/2 columns, the north row in R0 and the south row mirrored about the x
axis, so that the pin edge of each slice faces a horizontal spine between
the rows. Slices in a row are separated by plain channels at most 12 um wide
that carry wires only. They have no standard-cell rows, because rows that
narrow would get no tap cells.

The spine holds all of the top's logic. The key register is at its west end,
B1 and the APB block at its centre, a column merge under each column, and the
final merge, header builder and output registers at its east end. The
registers at the ends of the chains through the slices stand at the top of
the spine beneath the north pins, above the APB block. The key
pins are on the west edge and the header pins on the east edge, both level
with the spine. The APB pins are on the north edge above the channel nearest
the centre, and their wires run down that channel or over a slice on M6 and
M7.

The top routes signals on M1 to M7 and carries power on M8 and M9. M6 and M7
over the slices are left to the top's long wires.

==  ================  ===============  ==========
N   Columns           Outline (um)     Spine (um)
==  ================  ===============  ==========
8   4 north, 4 south  about 720 x 360  about 118
7   4 north, 3 south  as N = 8         as N = 8
6   3 north, 3 south  about 542 x 271  about 30
==  ================  ===============  ==========

At N = 7 the empty place at the east end of the south row holds the final
merge, the header builder and the output registers, so no gap becomes a plain
channel. The lone slice of the last column goes straight to the column-pair
merge. At N = 6 the top's long wires also use M6 and M7 over the slices. The
merge keeps three levels for each N.

The spine is far larger than the top's logic needs, because the 2:1 outline
and the 1.5:1 slices leave that area. It is used to spread the convergence of
the candidate buses, about 690 bits each and over 5,500 wires at N = 8. No
more than two candidate buses enter any column merge, and each enters over
the whole width of its slice's edge.

Slices are numbered column by column from the west, north row first (see
Interface, Lookup). Each merge prefers its first input on equal priority, and
the lower slice numbers are wired to the first inputs, which gives the tie
rule of the interface.

Clock tree and power
--------------------

The core clock enters at the west edge of the spine and runs east on a
balanced trunk along the spine. A tap under each column feeds the top's
registers there and the clock pins of the column's two slices. The slice's
insertion delay is read from its timing view and matched by the top's tree.
The SRAM clock pins are on the register tree rather than on a separate
tree. This keeps the skew small between the macros and the registers that
drive their 1,364 inputs in a slice, which limits hold buffering.

The static IR-drop limit of 3% per rail is shared as 2.5% at the top and 0.5%
in the slice, measured from the slice's M5 supply pins. The top is fed from
its bumps, each bump modelled as feed points along the M9 straps under its
pad (see Integration notes, Power). For IR each 256x128 macro is taken as
6 mW and each other macro as 4 mW, read every cycle, which is 40 mW a slice
and 320 mW at N = 8 before any logic.

Timing
------

Timing is closed at SS, 0.63 V, 100 C for setup and hold and at FF for hold,
with 5% OCV on cells and wires, 28 ps setup uncertainty and 8 ps hold
uncertainty. The modes are functional and scan shift. Port budgets count from
the mean arrival of ``clk`` at the port registers (see Interface, Port
timing).

.. list-table::
   :header-rows: 1

   * - Path
     - Derivation
     - Budget
   * - ``key_valid``, ``key_data`` to key register
     - 943 - 613 ps, less 28 ps uncertainty and the setup time
     - 302 ps less setup
   * - ``key_ready`` register to pin
     - 943 - 613 ps, less 28 ps uncertainty
     - 302 ps
   * - output registers to ``hdr_*``
     - 943 - 424 ps, less 28 ps uncertainty
     - 491 ps
   * - APB inputs and outputs
     - 10 ns - 5 ns, less 28 ps uncertainty
     - 4.97 ns
   * - B1 to slice command pins, candidate pins to column merge
     - 55% of the period, outside the slice
     - 519 ps
   * - slice pins to command register, candidate register to pins
     - 45% of the period, inside the slice
     - 424 ps
   * - scan ports
     - 50% of the period
     - 471 ps functional, 5 ns shift

The slice budgets are shares of the period, and setup and uncertainty come
out of the whole path. Flat timing across both levels, with the parasitics
of each slice, is the final judge of them.

Threshold voltage
-----------------

LVT is the base flavour and is unrestricted. SLVT may be used for at most 28%
of the cells at each level, counted by a script of the project.

Sizing
------

The estimates are 21,000 cells a slice and 15,000 for the logic of the top,
which at N = 8 gives 183,000 placed cells. N is chosen from the cell count of
the first synthesis together with the growth measured at the first placement
of a slice. The growth comes mostly from hold buffers at the 1,364 macro
inputs, where the typical-view models need about 50 ps of hold at every
corner (an estimate), and can reach several thousand cells a slice. Both
counts and the choice of N are recorded in the run records.

RTL freeze
----------

The base RTL is frozen at commit 9c09a94, whose last change gave each way of
a slice its own copies of register 4 and of the key in register 5 after the
first routed slice at the frozen outline missed setup by 669.9 ps (run
record Slice at the frozen outline). From then on an RTL change needs a
reason from a report, a review or a failing test, and its commit says so.

==========  =======================  ============  =========================
Level       Die                      Area          Run
==========  =======================  ============  =========================
slice       187.92 x 125.28 um       23,542.6 um2  Slice at the frozen outline
top         787.32 x 393.66 um       309,936 um2   default build, top run 5
==========  =======================  ============  =========================

The slice outline misses the required 50% utilization (26.6% of the core
with the scan netlist), as Slice floorplan explains. The top is a 2:1
rectangle around two rows of four slices with 11.88 um channels.

Final RTL drop
--------------

The final drop makes the service chains symmetric. Each slice orders the
address and port pairs under its mask with a compare-and-swap in register 4
before hashing, so both directions of a flow hit one rule. A reverse hit
returns the reverse SPI and template from the spare entry bits, with SI set
to 255. The flow hash of the top becomes symmetric in the free stage of the
delay line. No port changes, because the candidate bus already carries
whichever SPI, SI and template the slice selects.

The drop adds about 1,700 cells a slice (8%) and 300 at the top. The
outlines, pin positions, slice placement, SRAM placement and the latency
bound are frozen from the base, and everything else is rebuilt. The four
points of utilization are recovered by Vt and sizing after closure, not by
the outline.
