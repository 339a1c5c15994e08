Design review
=============

The design plan, kept as the Specification, was reviewed twice against the
requirements by reviewers who had no part in it, and each case below is one
that they worked through to a failure (DR from the first review, R2 from the
second). Changes made after the first placement of the slice were reviewed the
same way (R3).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Templates (46.8 um deep) placed in front of the rule macros (84 um)
       need 131 um of depth in a slice about 111 um deep. The macros cannot
       be turned, because their M4 pins must face a channel, and no slice
       layer crosses them.
     - high
     - One row of upright macros against the far edge, three channels facing
       the pins, a register strip along the pin edge, and the third template
       against the far edge with logic beneath it (Specification, Slice
       floorplan).
     - first placement of the slice, floorplan check in CI
   * - DR-2
     - With one commit per 256-bit word, at least 200 ns apart, a few hundred
       descriptors used a template of mixed old and new words, such as a new
       MAC address with an old outer IPv4 address. ECC and the checksum both
       pass on such an image. A mask changed under valid rules fails the same
       way.
     - high
     - A 768-bit staging register and one commit that sends the three words
       in consecutive bubbles. The mask or secret of a slice is changed only
       while the slice is disabled or holds no valid rule (Interface, Table
       writes and Occupancy and insertion).
     - bench run writes
   * - DR-3
     - About 320 mW of macro power and 80 mW of clock on some 37,000 scan
       flops give at least 1.5 W/mm2. With one feed point per bump at a
       50 um pitch the top read 2.7% of static drop, over the 2.0% share
       then planned.
     - high
     - Feed points along the M9 straps under each pad, and the share changed
       to 2.5% at the top and 0.5% in the slice, whose drop was estimated
       under 0.2% (Integration notes, Power).
     - sign-off ir check of the top and of the slice
   * - DR-4
     - The APB side sees a core reset 2 to 3 APB cycles late. A commit
       written in that window ended without an error and was then cleared,
       and an acknowledge given as the write entered the broadcast could
       come before a slice reset lost it. Software's copy of the tables then
       differs from the SRAM contents.
     - medium
     - The commit access waits until the core acknowledges, after the last
       word has passed its macro stage in every slice, and ends with
       ``apb_pslverr`` if a core reset clears the request first (Interface,
       Registers).
     - bench run reset_min
   * - DR-5
     - Registers behind a clock gate whose enable is held low in reset did not
       see the synchronous reset, so masks and secrets kept old or random
       values after a core reset.
     - medium
     - The gate wrapper adds the domain's reset to the enable of each gate in
       front of registers that have a reset value.
     - bench runs reset_core and reset_apb from a random start state, on RTL
       and netlist
   * - DR-6
     - An uncorrectable error was to be captured with its address, but the
       slice had only a one-bit event pulse. The top cannot recompute the
       bucket, which depends on the slice's mask and secret, and the pins
       freeze with the base revision.
     - medium
     - ``evt_table`` and ``evt_addr`` beside the event pulses, and a
       first-error capture register at the top (Interface, Registers).
     - bench run ecc
   * - DR-7
     - With one entry per bucket and two choices, about 83 of 512 random
       rules find no place, and about two pairs of rules share both indices.
     - medium
     - The 512 entries are treated as slots, and the usable occupancy and an
       insert procedure that writes a moved rule to its new way before
       clearing the old entry are stated (Interface, Occupancy and
       insertion).
     - bench run occupancy
   * - DR-8
     - N is chosen by the nearest cell count and can come out as 7, for
       which two rows of N/2 columns do not exist. An empty slot would leave
       a 178 um gap.
     - medium
     - At N = 7 the N = 8 outline is kept, and the empty slot holds the
       final merge, the header builder and the output registers
       (Specification, Top floorplan).
     - sizing record in the run records, and the floorplan check in CI if
       N = 7 is chosen
   * - DR-9
     - The 1,364 macro inputs of a slice need about 50 ps of hold at every
       corner with the typical-view models, which can add several thousand
       hold buffers a slice. A synthesis count alone understates the placed
       count.
     - medium
     - SRAM clock pins on the register tree, channel room for the buffers,
       and N set from the first synthesis count and the growth at the first
       slice placement (Specification, Sizing).
     - sizing record in the run records, with both counts
   * - R2-1
     - A reset during a template write could leave a template of mixed words
       that live traffic then uses.
     - high
     - The slice holds words 0 and 1 and writes all three template macros in
       one cycle with word 2. It ignores a word 2 that does not follow words
       0 and 1 in the two cycles before (Interface, Mask slice), so an
       abandoned commit leaves the template wholly old.
     - bench runs reset_min (a core reset in each cycle of the commit
       handshake) and writes
   * - R2-2
     - A core reset clears the masks to zero but keeps the rules, so a rule
       kept in SRAM can hit a key masked by the cleared mask or by a new one
       written before the rules.
     - high
     - An enable bit for each slice in the top, cleared by the core reset.
       A disabled slice misses (Interface, Lookup and Resets).
     - bench run reset_core
   * - R2-3
     - Counted from the ``clk`` pin, the insertion delay of the clock tree
       comes out of the port budgets, and no budget allowed for it.
     - medium
     - Port budgets count from the mean clock arrival at the port
       registers. The insertion delay is stated in the block's timing view
       and balanced by the chip (Interface, Port timing, and Integration
       notes, Clocks).
     - sign-off clocks and sdc checks, with the port registers within 30 ps
       of the mean arrival
   * - R2-4
     - Two slices that hit with equal priority had no defined winner, so the
       result depended on how the merge tree was wired.
     - medium
     - The highest priority wins and a tie goes to the lowest slice number.
       Slices are numbered column by column, so that the first-input
       preference of each merge gives that result (Interface, Lookup).
     - bench run priority
   * - R3-1
     - The slice's single macro row does not route at 50% utilization. Each
       rule channel's mouth must pass about 480 wires (write data, key,
       address, results) and the template channel at least 704, against
       about 1,130 vertical tracks in the 23.2 um that the macros leave. The
       plan's own 470, 470 and 1,000 wires over 32 um already exceeded the
       48.6 tracks per um of M3 and M5.
     - high
     - None at the required outline: three arrangements overflow (runs slice
       placement 01 to 03). The 50% target is listed as missed, and the
       outline is frozen at 187.92 x 125.28 um, the smallest 1.5:1 outline
       at which the base netlist routed without overflow (26.6%).
     - runs slice placement 01, 02 and 03, the routing study and the
       frozen outline runs
   * - R3-2
     - With the candidate pins beneath the template macros and the command
       pins beneath the rule macros, the template write data and the rule
       fields cross beneath the template pair, a 10.1 um strip holding about
       210 M4 tracks, for about 330 wires.
     - medium
     - The template pair moves to the east edge and the third template west
       of channel 2, so the crossing runs beneath the third template (run
       slice placement 03).
     - run slice placement 03
   * - R3-3
     - The key compare moved into cycle 6 as two flags per codeword (no key
       bit differs, or exactly one differs and the codeword with the lookup
       key has a zero syndrome). The review showed by algebra and by an
       exhaustive model of every error pattern up to two bits that the hit
       equals correct-then-compare, and that a key one bit away from an
       error-free entry never hits.
     - none
     - No change.
     - bench runs ecc and vectors
   * - R3-4
     - The plan chooses N by the total nearest 183,000 cells. With the top
       at 22,598 cells, 51% over its estimate, N = 7 comes nearer than N = 8,
       and hold repair can move the choice again.
     - medium
     - N = 8, from the 72 macros and 8 slices of the requirements, recorded
       with the counts in the sizing record, to be confirmed with the
       customer.
     - run record Sizing and the number of slices

   * - R3-5
     - Placed against real slice views, the pass-through scan ports missed
       their 50% budget in mode func by up to 157.5 ps, the final merge by
       124 ps and the counters by 113 ps.
     - medium
     - Head and tail registers on each slice chain under the north pins, the
       merge winner chosen one cycle early from the column results with
       copied select registers, and registered count enables. Latency stays
       at 14 cycles.
     - runs top placement 02 and 03, bench runs counters and workload, scan
       flush


The first review also corrected the header output budget to 519 ps less the
28 ps setup uncertainty. It found sound the entry widths and the SEC-DED
code, the spare bits for the final drop, the 14-cycle latency and the
alignment of the delay line, the ordering of single writes, the pin counts
on the slice edge, the routing capacity of the spine, the wire delays of B1
and the final merge, and the key and header budgets.
