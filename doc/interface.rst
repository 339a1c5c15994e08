Interface
=========

This document specifies what is seen at the ports and registers of the
service-chain classifier. A testbench or driver is written from it alone.
Cycle counts refer to rising edges of ``clk``. Edge 1 is the edge at which a
descriptor is accepted (``key_valid`` and ``key_ready`` both sampled high).

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - west
     - core clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - west
     - core reset, active low, asynchronous input
   * - ``key_valid``
     - in
     - 1
     - west
     - descriptor offered
   * - ``key_data``
     - in
     - 192
     - west
     - descriptor, see `Descriptor`_
   * - ``key_ready``
     - out
     - 1
     - west
     - descriptor can be accepted in this cycle
   * - ``hdr_valid``
     - out
     - 1
     - east
     - one beat per accepted descriptor, no backpressure
   * - ``hdr_data``
     - out
     - 640
     - east
     - outer header, first byte in bits 639:632
   * - ``hdr_len``
     - out
     - 7
     - east
     - header length in bytes, 0 on a miss
   * - ``hdr_tag``
     - out
     - 16
     - east
     - tag of the descriptor
   * - ``apb_pclk``
     - in
     - 1
     - north
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``apb_presetn``
     - in
     - 1
     - north
     - APB reset, active low, asynchronous input
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - north
     - APB4 control
   * - ``apb_paddr``
     - in
     - 12
     - north
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - north
     - write data
   * - ``apb_pstrb``
     - in
     - 4
     - north
     - byte strobes
   * - ``apb_pprot``
     - in
     - 3
     - north
     - accepted and ignored
   * - ``apb_prdata``
     - out
     - 32
     - north
     - read data
   * - ``apb_pready``
     - out
     - 1
     - north
     - access completes
   * - ``apb_pslverr``
     - out
     - 1
     - north
     - access failed
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - north
     - scan shift enable, test mode (clock gates open)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 80 each
     - north
     - ``8N+16`` chains, 80 for N = 8: chain ``8s+c`` is chain ``c`` of
       slice ``s`` with one top-level register before and one after it,
       the last 16 are the top's own

Descriptor
----------

.. list-table::
   :header-rows: 1

   * - Bits of ``key_data``
     - Field
   * - 31:0
     - IPv4 source address
   * - 63:32
     - IPv4 destination address
   * - 79:64
     - L4 source port
   * - 95:80
     - L4 destination port
   * - 103:96
     - IP protocol
   * - 109:104
     - DSCP
   * - 117:110
     - ingress port
   * - 141:118
     - tenant VNI
   * - 153:142
     - VLAN ID
   * - 159:154
     - reserved, part of the key like any other bit
   * - 175:160
     - packet length in bytes
   * - 191:176
     - tag

Bits 159:0 are the key. The source and destination fields of each pair are
adjacent and equal in width, so that a later revision can order them.

Key interface
-------------

``key_data`` and ``key_valid`` are registered with no logic in front, and
``key_ready`` comes from a flip-flop. A descriptor is accepted at every edge
at which ``key_valid`` and ``key_ready`` are both high. ``key_ready`` is high
in every cycle except:

* while the core domain is in reset (see `Resets`_);
* one cycle for each command word of a commit (see `Table writes`_);
* the cycles already taken by a commit that an APB reset abandons, which can
  stay empty (see `Resets`_).

Throughput is therefore one descriptor per cycle, less three cycles for a
template commit and one for every other table write.

Header interface
----------------

Every accepted descriptor gives exactly one beat with ``hdr_valid`` high, in
acceptance order. The beat is sampled by the receiver at edge 15, that is 14
cycles after the edge at which the descriptor was accepted, in every case.
The latency is fixed and never above 17 cycles. ``hdr_tag`` carries bits
191:176 of the descriptor on hits and misses. On a miss ``hdr_len`` is 0 and
``hdr_data`` is all zero. While ``hdr_valid`` is low, ``hdr_data``,
``hdr_len`` and ``hdr_tag`` have no meaning.

On a hit, ``hdr_data`` is the template image of the winning rule (see
`Template entry`_) with the fields below written over it. Bytes are numbered
from 0, byte ``k`` in ``hdr_data[639-8k:632-8k]``, and multi-byte fields are
big-endian. ``L`` is the template length, ``P`` the packet length from the
descriptor, ``o`` the IPv4 offset, 18 if the template's VLAN flag is set and 14
otherwise. Sums are modulo 65536.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
     - Value
   * - ``o+2``, ``o+3``
     - IPv4 total length
     - ``L - o + P``
   * - ``o+10``, ``o+11``
     - IPv4 header checksum
     - ones' complement of the ones' complement sum of the ten 16-bit words
       of bytes ``o`` to ``o+19``, taken with the total length above and with
       the checksum field as zero
   * - ``o+20``, ``o+21``
     - UDP source port
     - ``0xC000 | (F & 0x3FFF)``, where ``F`` is the flow hash
   * - ``o+24``, ``o+25``
     - UDP length
     - ``L - o - 20 + P``
   * - ``o+40`` to ``o+42``
     - NSH service path identifier
     - SPI of the winning rule
   * - ``o+43``
     - NSH service index
     - SI of the winning rule

All other bytes, the Ethernet and VLAN headers, the rest of the IPv4 and UDP
headers (UDP checksum included), the VXLAN-GPE header at ``o+28`` and the NSH
base header and context at ``o+36`` and ``o+44``, are the template's own.
``hdr_len`` is ``L``. The fields above are written wherever they fall, also
at or beyond ``L``. Every other byte at and beyond ``L`` is taken from the
template image, in which software keeps it zero.

The flow hash ``F`` is CRC-16 with polynomial 0x1021 and initial value 0xFFFF,
without reflection or final XOR, over key bits 159 down to 0, most
significant bit first. It is computed on the unmasked key.

Lookup
------

Slice ``s`` (0 to N-1) holds a 160-bit mask ``M``, a 175-bit secret ``S``, two
ways of 256 rule entries and 64 templates, and the top holds an enable bit for
it. For each descriptor every slice computes:

* the masked key ``K = key & M``;
* the Toeplitz hash ``h``, 16 bits: for ``i`` from 0 to 159, if
  ``K[159-i]`` is set, ``h`` is XORed with ``S[174-i:159-i]``;
* the bucket indices ``i0 = h[15:8]`` for way 0 and ``i1 = h[7:0]`` for way 1.

Way ``w`` hits when its entry at ``iw``, after correction, is valid, has no
uncorrectable error, and holds a masked key equal to ``K``. When both ways
hit, the higher priority wins and way 0 wins a tie. The slice's candidate is
then a hit with that rule's priority, SPI, SI and template, unless the
template has an uncorrectable error, in which case the slice misses.

Across the slices whose enable bit is set, the candidate with the highest
priority wins; a tie goes to the lowest slice number. A disabled slice always
misses. If no enabled slice hits, the descriptor misses.

Slices are numbered column by column from west to east, north row first:
slice ``s`` stands in column ``s/2``, in the north row for even ``s``.

Rule entry
----------

A rule entry holds 240 data bits ``D``:

.. list-table::
   :header-rows: 1

   * - Bits of ``D``
     - Field
   * - 159:0
     - masked key
   * - 167:160
     - priority, 255 highest
   * - 168
     - valid
   * - 192:169
     - SPI
   * - 200:193
     - SI
   * - 206:201
     - template index
   * - 239:207
     - spare, written as zero in this revision and covered by the code

The entry is stored as two codewords of the code in `SEC-DED code`_: codeword
A holds ``D[119:0]`` and codeword B holds ``D[239:120]``. Codeword A is in the
way's 256x128 macro; codeword B is in its two 256x64 macros, bits 63:0 in the
first and bits 127:64 in the second.

Template entry
--------------

A template holds 720 data bits ``T`` in six codewords, codeword ``c`` holding
``T[120c+119:120c]``. Codewords ``2k`` and ``2k+1`` form word ``k``, stored in
template macro ``k`` (bits 127:0 and 255:128).

.. list-table::
   :header-rows: 1

   * - Bits of ``T``
     - Field
   * - 639:0
     - header image, byte ``k`` in ``T[639-8k:632-8k]``
   * - 646:640
     - length ``L`` in bytes, 74 or 78 in normal use; software stores 1 to
       80 only, because a hit with ``L`` = 0 cannot be told from a miss
   * - 647
     - VLAN flag: the image carries one 802.1Q tag
   * - 719:648
     - reserved, zero

SEC-DED code
------------

Each codeword ``C`` is 128 bits: ``C[119:0]`` data, ``C[126:120]`` check bits
``c[6:0]`` and ``C[127]`` overall parity. Data bit ``j`` has the column
``v(j)``, the ``j``-th number, counted from 0, in the increasing sequence of
the integers from 3 to 127 that are not powers of two. Check bit ``c[b]`` is
the XOR of the data bits whose column has bit ``b`` set. ``C[127]`` is the XOR
of ``C[126:0]``.

On a read the syndrome ``s`` is the XOR of the stored check bits and those
recomputed from the stored data, and ``p`` is the XOR of all 128 bits.

.. list-table::
   :header-rows: 1

   * - ``s``
     - ``p``
     - Outcome
   * - 0
     - 0
     - no error
   * - any
     - 1
     - single error, corrected: data bit ``j`` with ``v(j) = s`` is inverted;
       a check or parity bit in error leaves the data as read
   * - not 0
     - 0
     - uncorrectable

Table writes
------------

Software writes a command through APB (`Registers`_): it fills the staging
register, writes ``CMD`` with the slice, target and address, and writes 1 to
``OP``. The ``OP`` access is held with ``apb_pready`` low until the core has
finished the operation in every slice, and then ends with ``apb_pslverr`` low.

.. list-table::
   :header-rows: 1

   * - ``CMD.target``
     - Operation
     - Words
     - Staging bits used
   * - 0
     - rule, way 0, entry ``CMD.addr``
     - 1
     - 255:0, codeword A in 127:0, B in 255:128
   * - 1
     - rule, way 1, entry ``CMD.addr``
     - 1
     - as target 0
   * - 2
     - template ``CMD.addr[5:0]``
     - 3
     - 767:0, word ``k`` in ``256k+255:256k``
   * - 3
     - mask of slice ``CMD.slice``
     - 1
     - 159:0
   * - 4
     - Toeplitz secret of slice ``CMD.slice``
     - 1
     - 174:0
   * - 5
     - slice enables, ``CMD.slice`` ignored
     - 1
     - ``N-1:0``, bit ``s`` for slice ``s``
   * - 6, 7
     - none; the access ends at once with ``apb_pslverr``
     - 0
     -

Unless ``CTRL.raw`` is set, the top replaces bits 127:120 of every codeword of
a rule or template with the check and parity bits of its data. With
``CTRL.raw`` set the staging bits are written as they are, so that tests can
store errors.

Each word takes one cycle with ``key_ready`` low, and the words of one
operation take consecutive cycles. A descriptor accepted before the first of
these cycles sees every table, mask, secret and enable as before the
operation; one accepted after the last sees them as after it. A template is
written to its three macros in one cycle, so no lookup sees part of one.

Occupancy and insertion
-----------------------

A rule with masked key ``K`` can stand only at way 0 entry ``i0(K)`` or way 1
entry ``i1(K)``, one rule an entry, so the 512 entries of a slice are slots.
With keys that are arbitrary for the hash and the procedure below, the usable
occupancy is 192 rules a slice (37.5% of the slots). At that load about one
insert a slice fails on average, and 256 rules give about five failures
(simulation of the procedure over 2,000 random rule sets, ``make occupancy``).
A rule whose insert fails goes to another slice that holds the same mask.

To insert rule ``R``:

1. If way 0 entry ``i0(R)`` is free, write ``R`` there.
2. Else if way 1 entry ``i1(R)`` is free, write ``R`` there.
3. Else, for the occupant ``Q`` of way 0 entry ``i0(R)``, if way 1 entry
   ``i1(Q)`` is free: write ``Q`` there first, then write ``R`` over way 0
   entry ``i0(R)``. Likewise for the occupant of way 1 entry ``i1(R)``, moved
   to way 0 entry ``i0``.
4. Else the insert fails.

The SRAM contents are undefined after power-up and kept by every reset.
They are also undefined after scan shift, because the macro enables and
write data come from scan flops and the shifted values write the tables.
Software writes every rule entry, with the valid bit clear where no rule
stands, and every template a rule can name, before it enables a slice.
Until then the slice can report error events from the unwritten entries.

During a move ``Q`` stands in both ways for a while; a lookup that hits both
gets the same result. A rule is deleted by writing its entry with the valid
bit clear. Software changes a slice's mask or secret only while the slice is
disabled or holds no valid rule, because a rule stored under the old mask can
hit a key under the new one.

Registers
---------

Byte addresses on ``apb_paddr``. All registers are 32 bits, and ``apb_pstrb``
selects the bytes written of a read-write register. Bits not listed read as 0
and are ignored on writes, and ``OP`` decodes bits 1:0 only. Every access
completes with no wait state, except one that starts in an APB reset (see
`Resets`_) and a write of 1 to 3 to ``OP`` that is passed to the core. A read
returns the value that the register holds in the cycle before ``apb_pready``
is asserted. An access to an address not listed, and a write to a read-only
register, end with ``apb_pslverr`` and change nothing.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - APB reset
     - Bits
   * - 0x000
     - ``ID``
     - RO
     - 
     - 31:16 0x5CC0, 15:8 revision (1 in the base, 2 in the final drop),
       7:0 N
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - 0 ``raw``
   * - 0x008
     - ``STATUS``
     - RO
     - 
     - 0 core domain in reset, 1 operation open
   * - 0x00C
     - ``CMD``
     - RW
     - 0
     - 2:0 ``slice``, 6:4 ``target``, 15:8 ``addr``
   * - 0x010
     - ``OP``
     - WO
     - after it, a commit ends at once with ``apb_pslverr`` and writes
       nothing until ``CMD`` has been written, with any strobes
     - 1:0 operation: 1 commit, 2 snapshot, 3 clear error capture (2 and 3
       ignore ``CMD``), reads 0
   * - 0x040 + 4j, j = 0 to 23
     - ``STAGE[j]``
     - RW
     - kept
     - staging bits ``32j+31:32j``
   * - 0x100
     - ``HEADERS``
     - RO
     - 
     - header beats, at the last snapshot
   * - 0x104
     - ``HITS``
     - RO
     - 
     - header beats with ``hdr_len`` not 0, at the last snapshot
   * - 0x108
     - ``WORDS``
     - RO
     - 
     - command words sent to the slices, at the last snapshot (a target 5
       operation takes a bubble but sends no word)
   * - 0x10C
     - ``CORRECTED``
     - RO
     - 
     - corrected-error events, at the last snapshot
   * - 0x110
     - ``UNCORRECTABLE``
     - RO
     - 
     - uncorrectable-error events, at the last snapshot
   * - 0x114
     - ``ERRCAP``
     - RO
     - 
     - first uncorrectable error since the last clear, the lowest slice
       number first within one cycle: 31 valid, 10:8 slice, 13:12 table
       (0 way 0, 1 way 1, 2 template), 7:0 entry
   * - 0x118
     - ``ENABLES``
     - RO
     - 
     - slice enables, at the last snapshot

The counters are 32 bits, count in the core domain and wrap. A snapshot
copies them, ``ERRCAP`` and the enables in one core cycle; the copies read
through APB are those of the last snapshot, zero after a core reset. The
snapshot takes the counter values as they stand at the start of that cycle,
so an event in the same cycle appears in the next snapshot.

Each slice reports at most one event per lookup: an uncorrectable error if any
of way 0, way 1 or the template read for that lookup has one, else a corrected
error if any has one, naming the first such table in that order. The template
is read, and can report, only when the slice has a rule hit. An event counts
once, whichever slice wins, and a disabled slice still reports its errors.

The copies change only in a snapshot and in the first ``clk`` cycle after a
core reset ends, in which the core clears them. A snapshot is made before the
core acknowledges its ``OP`` access, so no read meets it. While ``STATUS`` bit
0 is set, ``HEADERS`` to ``ENABLES`` read as zero. With a core reset of at
least the minimum length (see `Resets`_), bit 0 is set before ``rst_n`` rises
and clears no sooner than one ``apb_pclk`` cycle (10 ns) after it, while the
core clears the copies at most four ``clk`` cycles (3.8 ns) after it. No read
therefore meets the clear either. From ``rst_n`` falling until bit 0 is set,
the copies read their old values.

``OP`` values 1 to 3 are operations in the core domain. A write of 0, a write
while ``STATUS`` bit 0 is set, and a commit that its target (see `Table
writes`_) or the APB reset column above refuses end at once with
``apb_pslverr``. Any other write of 1 to 3 is passed to the core. The access
waits with ``apb_pready`` low until the core acknowledges, and ends with
``apb_pslverr`` if the core domain enters reset before the acknowledge has
reached the APB domain. After a failed commit the addressed entry holds
either its old or its new contents, whole, and software writes it again.
``apb_pstrb`` is ignored on a write to ``OP``. With N below 8, a commit to a
slice number of N or above writes nothing and completes normally. A clear of
the capture and a new uncorrectable error in the same core cycle leave the
error captured. ``ERRCAP`` reads 0 while bit 31 is clear. Because APB has one access outstanding, no
other access can meet an open operation; the staging register and ``CMD`` are
stable while the core reads them.

``STATUS`` bit 1 shows the handshake of an operation with the core. It is set
from the start of an ``OP`` access that is passed to the core until the core's
acknowledge has returned to the APB domain, which is after the access has
completed. It is clear one ``apb_pclk`` cycle after the edge at which that
access completes, so only an access that follows the ``OP`` access with no
idle cycle reads it set. The bound assumes that four ``clk`` cycles, the time
the core takes to drop its acknowledge once the APB domain has withdrawn the
request, fit in one ``apb_pclk`` cycle (3.8 ns against 10 ns). An ``OP``
access that starts while bit 1 is set passes its operation to the core only
after the acknowledge has returned.

Resets
------

``rst_n`` and ``apb_presetn`` are asynchronous inputs. Each is synchronized
into its own domain and into the other one. Both clocks must run while either
reset is asserted. ``apb_pclk`` may stop between APB accesses.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
   * - ``rst_n``
     - every lookup in flight (no header beat is sent for it), ``key_ready``
       (low), counters and error capture, and their copies as the reset ends
       (see `Registers`_), slice enables (every slice misses until software
       sets them), masks and secrets (zero), the core side of an open
       operation (the ``OP`` access ends with ``apb_pslverr``)
     - SRAM contents, staging register, ``CTRL``, ``CMD``
   * - ``apb_presetn``
     - ``CTRL``, ``CMD`` and the record of a write to it (see ``OP`` in
       `Registers`_), the APB side of an open operation and the core's copy
       of it, which is abandoned; an access open when the reset is asserted
       gets no response, and the master starts it again after the reset
     - staging register, SRAM contents, every core-domain register; lookups
       go on

An operation abandoned by an APB reset stops at any point. Any cycle already
taken from the key interface for one of its words can stay empty, ``WORDS``
counts only the words sent, and the entry is written only if all its words
were sent, so a template is left wholly old or wholly new. A commit that the
master starts again after that reset ends with ``apb_pslverr``, because
``CMD`` has not been written since. Software then writes ``CMD``, and ``CTRL``
if it used raw mode, and commits again. A snapshot or a clear of the error
capture is started again as it is.

Each reset must be held low for at least 4 cycles of ``apb_pclk`` (40 ns),
the slower clock, which covers the two-stage synchronizers of both domains.

A core reset acts through the two-stage synchronizer of the core domain. Edges
of ``clk`` are counted here from the first one at which that synchronizer
samples ``rst_n`` low, which is the first edge after ``rst_n`` falls, or the
second when ``rst_n`` falls within the setup window of the first. At edges 1
to 3 ``key_ready`` and ``hdr_valid`` are as without the reset, so descriptors
can still be accepted and header beats still sampled. From edge 4
``key_ready`` and ``hdr_valid`` are low, and every lookup still in flight is
dropped, including those accepted at edges 1 to 3. ``STATUS`` bit 0 follows
``rst_n`` through the two-stage synchronizer of the APB domain, both as
``rst_n`` falls and as it rises, and changes at the second ``apb_pclk`` edge
that samples the new level.

After ``rst_n`` rises, ``key_ready`` rises within 5 ``clk`` cycles; a
descriptor offered in the first cycle with ``key_ready`` high is accepted and
looked up normally (with every slice disabled it misses). An APB access
started while the APB domain is in reset, including the first cycle after
``apb_presetn`` rises, waits with ``apb_pready`` low until the synchronized
reset ends, at most 3 ``apb_pclk`` cycles after ``apb_presetn`` rises, and is
then served.

Port timing
-----------

The budgets of the Timing section of the specification count from the mean
arrival of ``clk`` at the port registers, not from the ``clk`` pin: the
block's insertion delay is stated by its timing view, and the chip balances
the clocks of the parser and the packet editor to it. Port registers are
within 30 ps of that mean arrival at every corner.

Mask slice
----------

The slice ``scc_slice`` is hardened once and placed N times. Its inputs are
registered next to their pins and its outputs come from flip-flops.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - core clock; reset already synchronized to ``clk``
   * - ``cmd_valid``
     - in
     - 1
     - lookup, key in ``cmd_data[159:0]``
   * - ``cmd_write``
     - in
     - 1
     - write to this slice (never with ``cmd_valid``)
   * - ``cmd_target``
     - in
     - 3
     - 0 way 0, 1 way 1, 2 template, 3 mask, 4 secret
   * - ``cmd_addr``
     - in
     - 8
     - entry; for a template, 5:0 template and 7:6 word
   * - ``cmd_data``
     - in
     - 256
     - key or write word
   * - ``cand_valid``
     - out
     - 1
     - a lookup's result
   * - ``cand_hit``
     - out
     - 1
     - the slice hits
   * - ``cand_priority``, ``cand_spi``, ``cand_si``
     - out
     - 8, 24, 8
     - winning rule
   * - ``cand_hdr``, ``cand_len``
     - out
     - 640, 7
     - its template image and length
   * - ``cand_flags``
     - out
     - 2
     - 0 VLAN flag of the template, 1 zero in this revision
   * - ``evt_corrected``, ``evt_uncorrectable``
     - out
     - 1 each
     - the lookup's event
   * - ``evt_table``, ``evt_addr``
     - out
     - 2, 8
     - its table and entry
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 
     - 1, 1, 8, 8
     - eight chains

A command at the slice's pins sampled at edge ``e`` gives its candidate and
event from edge ``e+6``, sampled by the top at edge ``e+7``. While
``cand_valid`` is low the other outputs have no meaning; while ``cand_hit``
is low the candidate fields have none either, and ``evt_table`` and
``evt_addr`` have none while both event bits are low. A command with target
5 to 7, or a template word numbered 3, writes nothing.

A rule write reaches its way's macros at edge ``e+2``, a mask write takes
effect at edge ``e+1`` and a secret write at edge ``e+2``. Each is the edge at
which a lookup sampled at the same edge ``e`` would have used that table, so a
lookup sampled before the write uses the old contents and one sampled after it
the new.

A template arrives as words 0, 1 and
2 in three consecutive commands; the slice holds words 0 and 1 and writes all
three macros with word 2, at edge ``e+4`` of word 2. Word 2 that does not
follow words 0 and 1 of the same template in the two cycles before it writes
nothing.

Final RTL drop
--------------

The final drop, which reads revision 2 in ``ID``, makes the service chains
symmetric. It changes the lookup, the use of the spare bits of a rule entry
and the flow hash. Everything else in this document holds for it unchanged:
the ports, the register map, the table write operations, the latency of 14
cycles, the throughput, the ordering of writes against lookups and the
resets.

Canonical order
~~~~~~~~~~~~~~~

For a 160-bit value ``x`` the source side is the pair (``x[31:0]``,
``x[79:64]``) and the destination side the pair (``x[63:32]``,
``x[95:80]``), each field an unsigned number. The source side is greater
when its address is greater, or when the addresses are equal and its port is
greater. The exchange ``E(x)`` swaps ``x[31:0]`` with ``x[63:32]`` and
``x[79:64]`` with ``x[95:80]`` and leaves every other bit as it is.

The order ``O(x)`` gives ``E(x)`` with the exchange flag ``e`` = 1 when the
source side is greater, and ``x`` with ``e`` = 0 otherwise. A value whose
two sides are equal is a tie, with ``e`` = 0. Both directions of a flow give
one value of ``O``, and the direction with ``e`` = 0 is the one already in
canonical order.

Symmetric lookup
~~~~~~~~~~~~~~~~

For each descriptor slice ``s`` computes ``K`` and ``e`` as ``O(key & M)``,
so a bit that the mask clears is zero on both sides and never changes the
order. The hash and the bucket indices are those of `Lookup`_, with this
``K``. For the entry of way ``w`` the direction is ``d = e XOR`` its
orientation bit, and way ``w`` hits when its entry, after correction:

* is valid and has no uncorrectable error;
* holds a masked key equal to ``K``;
* has ``d`` = 0, or has its reverse valid bit set.

When both ways hit, the higher priority wins and way 0 wins a tie, as in
`Lookup`_. The ``d`` of the winning way selects the fields of the slice's
candidate.

.. list-table::
   :header-rows: 1

   * - ``d``
     - Hit
     - SPI
     - SI
     - Template
   * - 0
     - forward
     - SPI
     - SI
     - template index
   * - 1
     - reverse
     - reverse SPI
     - 255
     - reverse template index

The candidate carries the rule's priority and the fields above. The template
named there is the one read and checked. An uncorrectable error in it makes
the slice miss, and the event names that template. The merge across slices,
the tie rule and the enables are those of `Lookup`_.

An entry with reverse valid clear answers only the direction with ``d`` = 0,
with its own fields, exactly as in the base revision. A key that it does not
answer can hit the other way's entry or another slice. Two valid entries with
one canonical key can therefore stand in the two ways of a slice, and each
answers the directions that the rules above give it.

Reverse fields of a rule
~~~~~~~~~~~~~~~~~~~~~~~~

The spare bits of `Rule entry`_ hold four fields. Bits 206:0 are as in the
base revision.

.. list-table::
   :header-rows: 1

   * - Bits of ``D``
     - Staging bits (target 0 or 1)
     - Field
   * - 230:207
     - 238:215
     - reverse SPI
   * - 236:231
     - 244:239
     - reverse template index
   * - 237
     - 245
     - orientation
   * - 238
     - 246
     - reverse valid
   * - 239
     - 247
     - spare, written as zero

All four fields lie in codeword B (bits 118:87), which the way's second
256x64 macro holds in its bits 54:23. The code covers them as any data bit,
and unless ``CTRL.raw`` is set the top computes their check bits. An entry
whose bits 239:207 are all zero is a rule of the base revision.

Writing a symmetric rule
~~~~~~~~~~~~~~~~~~~~~~~~

Software writes a rule through `Table writes`_ like any other. For the flow
of key ``k``, in the direction that the rule's SPI, SI and template serve,
the rule's masked key is ``O(k & M)`` and its orientation is the ``e`` of
that order. Where the rule also serves the other direction, software writes
the reverse SPI and reverse template index and sets reverse valid. That
direction is then answered at the rule's priority, with SI 255.

Symmetry needs a mask that covers both sides of a pair alike and clears every
field that differs by direction:

* bits 31:0 of ``M`` equal its bits 63:32;
* bits 79:64 of ``M`` equal its bits 95:80;
* bits 117:104 of ``M`` (ingress port and DSCP) are zero.

Where the two directions of a flow can also carry different VLAN IDs, bits
153:142 must be zero as well. Under any other mask the order is taken in the
same way, on the masked values, but the two directions of a flow can give
different keys, and the reverse direction misses the rule. With a mask on the
source address alone, for example, every nonzero masked source address is
exchanged into bits 63:32. The rule is then written with that key and
orientation 1, every key that hits it has ``d`` = 0, and its reverse fields
are never used.

Under a mask that covers the two sides of a pair unequally, unrelated flows
can give one canonical key. With source bits 31:8 and destination bits 63:48,
the rules 10.1.0.0/24 to 20.3.0.0/16 and 20.3.0.0/24 to 10.1.0.0/16 have one
key. Such rules are written with reverse valid clear, and each then answers
only its own packets. The same holds for two rules that serve the two
directions of one flow with priorities or SI values of their own.

The insert procedure of `Occupancy and insertion`_ uses the bucket indices of
the canonical key, with one step ahead of it. Before rule ``R`` is inserted,
software looks in its copy of way 0 entry ``i0(R)`` and way 1 entry
``i1(R)`` for a valid rule ``Q`` with the same canonical key, the other
orientation and reverse valid clear. If there is one, and ``R`` can be
answered at ``Q``'s priority with SI 255, software writes ``Q`` again with
``R``'s SPI and template index as its reverse fields and reverse valid set,
and ``R`` takes no entry of its own. Otherwise ``R`` is inserted by the steps
of `Occupancy and insertion`_. The rewrite is one table operation, so each
lookup sees the entry wholly before or after it. To remove the reverse
direction alone, software writes the entry again with reverse valid clear.

A few keys need care:

* A rule for a tie is written with orientation 0 and answers with its
  forward fields. With orientation 1 it answers every lookup with its
  reverse fields if reverse valid is set, and never hits otherwise.
* A stored key that is not in canonical order never hits.
* A slice whose mask clears both pairs sees only ties, so its rules with
  zero spare bits return what they return in the base revision.

Symmetric flow hash
~~~~~~~~~~~~~~~~~~~

The flow hash ``F`` of `Header interface`_ is taken, with the same CRC, over
``O(k')``, where ``k'`` is key bits 159:0 with bits 117:104 (ingress port
and DSCP) set to zero. For every key ``k``, ``F(k) = F(j)`` for each key
``j`` that equals ``E(k)`` outside bits 117:104, so both directions of a flow
give one UDP source port even where they arrive on different ingress ports
or with different DSCP. The VLAN ID stays in the hash, on the reading that
both directions of a service chain carry one VLAN. A chip whose flows change
VLAN with direction needs bits 153:142 cleared as well, which changes the
RTL and the test vectors.

A key that is already in canonical order (``e`` = 0) gives the base
revision's ``F`` only where its bits 117:104 are zero. Key 0 gives
``F`` = 0xF6B8 and the source port 0xF6B8.

Ports and registers of the drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No port is added, removed or widened at either level, and no register
address or field changes. ``ID`` bits 15:8 read 2. Bit 1 of the slice's
``cand_flags``, zero in the base revision, is ``d`` of the winning way on a
hit and has no meaning on a miss. The top does not use it.
