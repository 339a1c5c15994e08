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
length. Throughput is one descriptor a cycle, less three cycles for a
template commit and one for every other table write. At 1.06 G/s this is
above the 595 Mpps of minimum-size frames at 400 Gb/s. The requirement of one
cycle per table write is missed by the template commit, because the slices'
command port is one 256-bit word wide, a template is written as three words,
and the slices' pins are frozen.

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
6         slice                   rule read data, syndromes and the compare of
                                  each way's key copy with the stored key
7         slice                   corrected fields, match and way select,
                                  template index in the template macros' input
                                  registers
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
(an estimate). Its syndromes are therefore registered with the read data. The
160-bit compare is made in the same cycle on the stored key before
correction. The stored key matches when it equals the lookup key and the
correction leaves it alone, or when it differs in exactly the one bit that the
correction inverts. Correction of the fields, the match and the way select get
register 7. The template read is split the same way across registers 8 and 9.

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
SPI (24 bits), the reverse template index (6 bits), the rule's orientation
(1 bit) and a reverse valid bit there, which leaves the code, the macros and
the entry width as they are.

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

Chains are stitched by location after placement and reordered between their
end flops once the clock tree stands. The flops of each domain are taken leaf
by leaf in the order of the tree and shared out equally among the domain's
chains, so nearly every pair of neighbours hangs on one clock leaf. A shift
path within one leaf sees no skew and no derate of a clock branch of its own,
and needs no hold buffer. The stages of a synchronizer stay together behind
their first stage.

Clock gates are the kit's integrated clock gate cells behind a wrapper, with
the test enable driven by ``test_mode`` or ``scan_en``. Wide pipeline
registers are gated by the valid of the stage that feeds them, the
configuration registers by their write enables with the reset added as
above, and the staging register by its write enables alone, since every
reset keeps it. The snapshot copies are gated by the snapshot and by the
first ``clk`` cycle after a core reset, in which they load the cleared
counters.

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
adds its cells in the same outline (see Pipeline of the final drop, Size).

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
8   4 north, 4 south  787.32 x 393.66  143.10
7   4 north, 3 south  as N = 8         as N = 8
6   3 north, 3 south  587.52 x 293.76  43.20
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

The core clock enters at the west edge of the spine. The top's tree is
balanced from a point near the middle of the spine, and each column's tap
feeds the top's registers there and the clock pins of the column's two
slices. The slice's insertion delay is read from its timing view and matched
by the top's tree, so every ps of the slice's own insertion delay adds one
to the top's. The top's clock nets above the leaf level are routed on M6 and
M7, where the tree builder priced them.

The east column's slice clock pins lie about 670 um from the ``clk`` pin. A
repeated trunk on M6 and M7 covers that at about 0.42 ps/um at SS, cells
included, which with the port's own 25 ps puts the edge at those pins no
earlier than about 305 ps at SS. The top's registers are matched to the
slices' registers, whose edge comes the slice's insertion delay after their
pin, so the top's latency cannot fall much below the sum of the two (run
record Recovery of clock latency, hold and repair buffers).

In the slice, the SRAM clock pins hang on a branch of their own, driven by
one buffer at the ``clk`` port. A trunk of repeaters runs under the macro
row, taps each channel at its mouth and rises up the channel to a buffer
amid the macro clock pins that face it, which drives a buffer beside each
macro. The macros see the edge about 97 ps ahead of the registers on average
at SS, and at least 69 ps ahead at the template macros, the sinks farthest
from the port, which limits hold buffering on their 1,364 inputs and gives
the read paths more time. Clock nets above the leaf level are routed on M4
and M5, as the tree was priced. Hung on the second level of the register
tree instead, the nine long wires to the macros had loaded the net that feeds
every register and added about 35 ps to the slice's insertion delay (run
record Clock insertion delay and skew).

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

The slice's command inputs (``rst_n`` and ``cmd_*``) and scan inputs carry a
minimum input delay of 30 ps. They are driven by registers on the top's
balanced tree (the broadcast registers, the chain-head registers and the
slices' reset registers), so their data leave no sooner than a clock-to-output
and the wire to the slice pin. The budget is enforced at the top: the slice's
timing view carries it in the hold checks of these pins, and the top's hold
repair pads every pin that its layout brings in sooner. In the layout of
release 1.0 at FF with the early derates, 14 of the 2,048 ``cmd_data`` pins
arrived less than 30 ps after the mean arrival of the top's registers (the
earliest 6.2 ps after it), and every other input at least 31.2 ps after it.
Flat timing across both levels in both modes and at both corners is the
proof of the budget.

Hold is repaired to just under zero slack after the clock tree stage at both
levels, and by the ECO stage on the extracted layout. At a margin of zero or
more the repair also pads every endpoint that meets hold narrowly, which at
the top's route stage took 2,203 buffers for 68 failing endpoints. An ECO
round that leaves hold below zero is followed by one with a margin of 2 ps,
which leaves no miss. The slice keeps 10 ps of margin at its clock tree
stage, because flat timing reads hold inside the slice a few ps worse than
the slice's own run. The top's ECO stage repairs against 10 ps of hold
uncertainty and a slew limit of 250 ps, because sign-off's extraction reads
long nets up to 28% slower than the layout's. Flat timing counts the port
budgets from the mean over the slices' registers as well, which came 2.1 to
13.5 ps (FF) before the top's on the study layouts, so the top's repairs
count the key inputs 5 ps and the scan inputs 15 ps earlier for hold.

Threshold voltage
-----------------

LVT is the base flavour and is unrestricted. SLVT may be used for at most 28%
of the cells at each level, counted by a script of the project.

Sizing
------

The plan's estimates were 21,000 cells a slice and 15,000 for the logic of
the top, 183,000 placed cells at N = 8. The layouts that ``make signoff``
built at commit cc1f1af (run E of run record Make signoff from a clean
checkout) hold 23,141 logic cells a slice and 37,643 at the top in the base
revision, so the planned size is corrected to about 223,000 placed cells
(8 x 23,141 + 37,643 = 222,771); the final drop places 8 x 24,564 + 37,827 = 234,339.
Counted as sign-off counts them, the synthesized logic of all levels is
182,516 cells (8 x 19,967 + 22,780). N stays at 8, because the requirements
name eight slices, eight candidates and 72 macros, so the estimate is
corrected and not the design.

.. list-table::
   :header-rows: 1

   * - Origin (base revision)
     - Slice
     - Top
   * - synthesis, scan flops included
     - 19,907
     - 22,619
   * - port buffers
     - 990
     - 1,103
   * - slew, capacitance and length repair
     - 64
     - 9,699
   * - other repair buffers and rebuilt logic
     - 941
     - 246
   * - hold buffers
     - 900
     - 3,139
   * - clock tree
     - 339
     - 837
   * - logic cells
     - 23,141
     - 37,643

The slice's hold buffers stand mostly at its SRAM inputs (768 of 900), where the typical-view models need about 50 ps of hold at every
corner (an estimate). The top's repair buffers stand mostly on the merge
tree and on the broadcast of the key and commands to the slices, which span
the spine, and its hold buffers at the key inputs (1,005), the header
builder (1,021), the scan chains (528) and the merge tree (506). Taps and
fill are not counted. The counts come from ``make cell-origin`` in run E;
run D of release 1.1 placed 8 x 23,141 + 42,045 = 227,173 and run C of
release 1.0 8 x 27,729 + 56,439 = 278,271, and the run record Recovery of
clock latency, hold and repair buffers gives runs C and D by origin, level
and revision. The top's hold buffers
fell from 10,022 to 5,797 between the layouts at f7b94ff and 8f370b1, whose
only change to the slice was the ECO stage's contact round. That round moved
the slice's timing views by at most 0.02 ps, which was enough to change the
top's timing-driven placement, and the clock tree built on the new placement
was 83 ps shallower at SS and split later. Register-to-register hold paths
were then derated over less unshared clock path (same run record).

RTL freeze
----------

The base RTL is frozen at commit 9c09a94, whose last change gave each way of
a slice its own copies of register 4 and of the key in register 5 after the
first routed slice at the frozen outline missed setup by 669.9 ps (run
record Slice at the frozen outline). From then on an RTL change needs a
reason from a report, a review or a failing test, and its commit says so.
The top's RTL changed once since, at commit e2304a4 in both revisions,
after two tests of the bench failed on it (run record Top: a commit after
an APB reset, the copies across a core reset).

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
address and port pairs under its mask before hashing, so both directions of a
flow hit one rule. A reverse hit returns the reverse SPI and template from the
spare entry bits, with SI set to 255. The flow hash of the top becomes
symmetric in the free stage of the delay line. No port changes, because the
candidate bus already carries whichever SPI, SI and template the slice
selects.

The outlines, pin positions, slice placement, SRAM placement and the latency
bound are frozen from the base, and everything else is rebuilt. The four
points of utilization are recovered by Vt and sizing after closure, not by
the outline.

Symmetric service chains
------------------------

In the final drop one rule can serve both directions of a flow. Each slice
puts the address pair and the port pair of its masked key in canonical order
before the hash, so a packet and its reply give one masked key, one pair of
bucket indices and one rule entry. The order compares the masked source
address with the masked destination address as unsigned numbers and, where
they are equal, the masked source port with the masked destination port. A
key whose source side is the greater has both pairs exchanged together, and
every other key is left as it is. Bits that the mask clears are zero on both
sides and never change the order.

A rule holds its key in canonical order, together with an orientation bit
that software sets when the rule's own direction of the flow had to be
exchanged to reach that order. A lookup whose exchange differs from the
rule's orientation is in the rule's reverse direction. A forward hit returns
the rule's SPI, SI and template, as in the base revision. The reverse
direction hits only where the rule's reverse valid bit is set, and it then
returns the reverse SPI and the reverse template index from the spare bits of
the entry, with SI 255. A rule whose spare bits are zero answers its own
direction only, exactly as in the base revision, and the other direction can
hit another rule. Priority, the way select, the merge across slices and the
error handling are those of the base revision, and a reverse hit reads and
checks the template that it names.

Two rules can share one canonical key. Under a mask that treats the two
sides of a pair differently, unrelated flows can give one key, and software
can also keep a rule of its own for each direction of a flow. Each way hits
only for the directions that its entry answers, so such rules stand together
in the two ways of a slice or in different slices.

Symmetry needs a mask that covers both sides of a pair alike and clears every
field that differs by direction, which are the ingress port and DSCP. Under a
mask that keeps the ingress port, the reply of a flow that arrives on another
port gives another key and misses. A mask that covers one side of a pair
only, or the two sides unequally, is ordered in the same way on its masked
values, but the two directions of a flow then give different keys.

A key whose masked addresses and masked ports are both equal is never
exchanged, so it counts as forward for a rule of orientation 0. Both
directions of such a flow carry the same key and cannot be told apart, and
the rule answers them with the fields that it was written for. The same holds
in a slice whose mask clears both pairs (tenant VNI, for example). Every key
is a tie there, and a rule with zero spare bits behaves as in the base
revision.

The flow hash of the top, which gives the UDP source port, is taken over the
key with its ingress port and DSCP as zero and its pairs in canonical order.
The top holds no mask, so this order compares the whole fields. Both
directions of a flow then leave with one source port, even where they arrive
on different ports, and the multipath hashing of the underlay keeps them on
one path. The VLAN ID stays in the hash, on the reading that the two
directions of a service chain share their VLAN. A chip team whose flows
change VLAN with direction can ask for bits 153:142 to be cleared as well. A
key that is already in canonical order keeps the flow hash of the base
revision only where its ingress port and DSCP are zero.

No port changes. Bit 1 of ``cand_flags``, reserved in the base revision,
marks a reverse hit. The exact order, the entry layout and the rules that
software follows are given in Interface, Final RTL drop.

Pipeline of the final drop
--------------------------

The drop adds no register stage. A descriptor still reaches the header
interface 14 cycles after acceptance, against the bound of 17, and the
three reserve stages stay unspent. The compare goes into the slice's
register 4 stage and the exchange into its register 5 stage, the spare
fields into the path of registers 6 and 7, and the ordering of the flow hash
into the free stage of the top's delay line. Registers are numbered as in
Pipeline, by the edge that loads them.

The base slack was read from the routed base slice at the frozen outline, at
the slow corner with extracted parasitics. The drop's figures add the logic
that the drop puts on each path at the base slice's own delay of 45.6 ps a
level (its write select tree, 228 ps over five stages). A buffer tree is
taken as that tree's 228 ps scaled by the logarithm of its load count, so 96
loads cost about 157 ps. All figures rest on typical-only SRAM views and are
estimates, and the first routed slice of the drop replaces them.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Base slack (ps)
     - Drop slack (ps)
     - Added by the drop
   * - register 4, masked key in the hash copy and each way's copy
     - 343.6
     - about 340
     - comparator loads on the command register, no added level
   * - register 4, swap flags
     - none
     - about 185
     - comparator and a two-level tree
   * - rule macro address pins
     - 92.5
     - about 47
     - 2:1 multiplexer in front of the Toeplitz hash
   * - register 5 key copies
     - 642.3
     - about 440
     - flag tree and 2:1 multiplexer
   * - register 6
     - 139.7
     - about 140
     - 32 more field bits a way, no added level
   * - template macro address pins
     - 96.1
     - about 96
     - direction select and reverse valid term, no added level
   * - register 7
     - 268.3
     - about 268
     - as the template address
   * - register 8
     - 97.0
     - 97.0
     - none
   * - top, pair register (delay line register 3)
     - none
     - about 245
     - pair compare, fan-out and exchange
   * - top, flow hash (delay line register 4)
     - plain copy
     - about 400
     - CRC share of the ordered pairs

Compare and exchange
~~~~~~~~~~~~~~~~~~~~

The compare is made in the cycle that ends at register 4, beside the base
logic of that stage, and the exchange in the cycle that ends at register 5.
The command register is loaded at the pins within the 45% input budget, so
no logic can stand in front of it. Register 4 keeps the base path, the write
select's five-stage tree to 768 register inputs and the wire to each way's
copy, and the masked key is registered there unexchanged.

The comparator reads the command data and the mask directly. The mask AND
of the four pair fields forms its first level, so a bit that the mask clears
is zero on both sides and takes no part. Per bit, the comparator forms
greater and equal, and a tree of five levels merges them over the 32 address
bits. The 16-bit port compare runs beside it in four levels and is ready
first. One level combines them into the swap select, which is the address
greater flag, or address equal and port greater, and with the lookup valid
of register 3. The valid term keeps a table write unexchanged. Write words
pass this stage unmasked, and an exchanged word would store its codewords
with exchanged bits.

The swap select drives a two-level tree to the swap flags of register 4:
12 flags beside the hash copy of the masked key, each for 8 of its 96
multiplexers, one flag beside each way's copy, and the order flag of the
lookup.

.. list-table::
   :header-rows: 1

   * - Part of the path to the swap flags
     - ps
   * - clock to output of the command register
     - 80
   * - comparator, 8 levels with the mask AND
     - 365
   * - tree to the flags, 2 levels
     - 91
   * - wire to each way's copy
     - 128
   * - arrival after the clock edge
     - 664
   * - slack against 848 ps
     - about 185

In the next cycle each flag of the hash copy selects, for its 8 pair bits,
between the bit and its partner in a 2:1 multiplexer in front of the
Toeplitz hash. The flag is a local register with 8 loads, so the multiplexer
adds one level to the hash path. With the XOR tree of each hash bit balanced
as in the base, that leaves about 47 ps at the rule macro address pins. The
tree has room for the level, because 96 inputs at depth 7 and 64 at depth 8
fill a tree of the base's depth. A tree built for the later arrival of the
exchanged bits therefore keeps the base's depth, and it is written out in
that form if the routed drop misses at these pins.

Each way's flag drives the 96 multiplexers in front of that way's register 5
key copy through a buffer tree, about 157 ps and one level, which leaves
about 440 ps of the 642.3 ps there. The write word of each way, the secret
and the template words are taken from register 4 as in the base revision,
and a write word is never exchanged.

An exchange in front of register 4 instead would put the comparator and a
288-load select tree ahead of the multiplexers of all three copies, which
leaves about 11 ps at the base's delay a level.

The order flag travels with the valid bits to registers 5 and 6 and reaches
the direction select in cycle 7. Register 4 otherwise keeps its width.

Hash and rule read
~~~~~~~~~~~~~~~~~~

The Toeplitz hash and the rule read take the ordered key. Each way's key copy
of register 5 holds the ordered key, and the compare with the stored
canonical key is made as in the base revision. In the cycle that ends at
register 6 each way forms, beside the syndrome trees, the difference between
its key copy and the stored key and the syndrome of the codeword with the key
copy in its key bits. In the cycle that ends at register 7 the correction
completes the match.

The field register of each way grows from 47 to 79 bits to take the reverse
SPI, reverse template index, orientation and reverse valid (entry bits
238:207) from the read data. The upper one-hot group of codeword B's syndrome
gains the values 6 and 7 for the columns of these bits (95 to 126). These are
register copies of read data beside the existing fields and add no level of
logic.

Direction select
~~~~~~~~~~~~~~~~

In the cycle that ends at register 7, each way corrects its spare fields
like the base fields, with one AND of the two one-hot syndrome groups and
one XOR a bit. The way's direction is the order flag XOR its orientation,
and the way's hit gains the term that the direction is forward or reverse
valid is set. That term is ready after about 4 levels and enters the final
AND of the hit, which is still ready before the 8-bit priority compare of the
way select (about 6 levels), so the select keeps its 7 levels.

The direction then selects the way's template index (reverse or forward),
its SPI (reverse or forward) and its SI (forced to 255 on a reverse hit, one
OR a bit). These selects feed the data inputs of the existing way
multiplexer, about 4 levels against 7 on its select, so the template macro
address path (96.1 ps) and register 7 (268.3 ps) gain no level. One flop is
added at register 7, the direction of the winning way, which travels to
register 8 and into bit 1 of ``cand_flags`` at register 9.

Registers 8 and 9 are otherwise unchanged. The template read uses the index
selected in cycle 7, and a template error event names that index.

Flow hash at the top
~~~~~~~~~~~~~~~~~~~~

In the base the delay line computes the CRC from B1 (register 2) into its
register 3, beside B1 at the spine centre. The drop splits this over
registers 3 and 4, using the stage left free for it. The CRC is affine in its
input, so the flow hash is

   F = L(P) XOR L(Q) XOR C,

where ``P`` is the key with bits 95:0 in canonical order and bits 159:96
zero, ``Q`` the key with bits 95:0 and 117:104 zero, ``L`` the CRC over 160
bits from initial value 0, and ``C`` = 0xF6B8 the CRC of 160 zero bits from
0xFFFF. Only 14 bits of ``F``
reach the header, so ``C`` counts as 0x36B8.

In the cycle that ends at register 3 the unmasked pairs are compared as in
the slice and exchanged into a 96-bit pair register, and ``L(Q) XOR C`` goes
into a 14-bit partial register. Bits 117:104 enter neither. In the cycle that
ends at register 4, ``L(P)`` is formed and XORed with the partial register.
The constant is added once, in the partial register only. Added in both
shares it would cancel, and key 0 would leave with source port 0xC000
instead of 0xF6B8.

Cycle 3 holds about 7 compare levels, a 96-load fan-out and a multiplexer,
about 602 ps of arrival, and cycle 4 about 8 XOR levels, about 445 ps. Neither
has a long wire, and the delay line keeps its 12 stages.

Size
~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Requirement's estimate (cells)
     - This plan's estimate (cells)
     - First synthesis (cells)
   * - slice
     - about 1,700 (8%)
     - about 1,000
     - 754 (19,985 to 20,739)
   * - top
     - about 300
     - about 360
     - 309 (22,828 to 23,137)

The plan's slice figure counts about 380 cells for the comparator, about 290
multiplexers for the exchange in the hash copy and the two way copies, about
40 for the flags and their trees, about 200 for the spare-field registers
and their correction in both ways, and about 90 for the direction select,
the reverse valid term and the added flags. The top's figure counts the
96-bit pair register, its multiplexers, the comparator and the 14-bit
partial register. Placement adds repair and hold buffers to both, as it does
in the base.

Build of the final drop
-----------------------

Both revisions are delivered and signed off, so the base stays buildable as
it was frozen. Its RTL, testbench and flow scripts are not edited for the
drop, and make rebuilds the base database, views and GDS from the checkout
as before.

The drop's changes are patches in eco/ (the RTL, the testbench, and the
top's pins), applied in name order with ``patch -p1`` from the repository
root. Make copies the repository's files into the drop's own build folder,
applies the patches to the copy and builds both levels from it, with the
base's flow scripts and constraints. The slice places its pins one by one
from its ports, so they stay where the base has them. The top's pin placer
follows the netlist and moved 846 of the drop's 1,112 signal pins, so the
drop's top floorplan copies every signal pin shape of the base's floorplan
instead (``BASE_PINS_DEF``). The drop has its own make targets for the slice and the top,
from synthesis to GDS and the hand-off views, and make signoff builds and
signs off both revisions.

Each level of the drop has its own sign-off configuration. It includes the
same locked limits file as the base level and has a frozen table against the
base's final database of that level, which keeps the pins, the pin order and
the outline. The project's floorplan check holds every slice instance of the
top and every SRAM macro of the slice to its place and orientation in the
base database. The testbench measures the latency in both revisions.
