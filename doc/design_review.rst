Design review
=============

The design plan, kept as the Specification, was reviewed twice against the
requirements by reviewers who had no part in it, and each case below is one
that they worked through to a failure (DR from the first review, R2 from the
second). Changes made after the first placement of the slice were reviewed the
same way (R3).

Rows R4 belong to the final RTL drop (Specification, Symmetric service
chains, Pipeline of the final drop and Build of the final drop). Rows R4-1
to R4-6 hold cases worked through while its plan was written. The plan was
then reviewed against the requirements and the plan alone, and fixed. Rows
R4-7 to R4-16 hold the faults of that review, one row each. The model tests
run with the reference model's symmetric switch set and pass. The drop's
bench runs, its synthesis and its layout with the frozen and macro place
checks have run in study builds of the drop's patches and pass; a make
signoff of both revisions has not yet run.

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
     - SRAM clock pins on a branch of the register tree that leads the
       registers, channel room for the buffers,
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
   * - R4-1
     - Placed behind the write select of register 4, as the base masking is,
       the pair comparator (about 240 ps) and the swap select's tree stand in
       series with the write select's five-stage tree, about 30 ps over the
       343.6 ps of slack that the routed base slice has there.
     - high
     - The comparator works on command data and mask alone, beside the write
       select, and loads replicated swap flags at register 4. The exchange is
       made in the next cycle (R4-10 and R4-11, Specification, Compare and
       exchange).
     - first synthesis and routed slice of the drop, sign-off slack of both
       levels and flat timing (study build: slice +60.5 ps, top +3.8 ps, flat
       timing passes)
   * - R4-2
     - An order taken on the unmasked fields lets the bits that the mask
       clears decide it. Under a /24 mask on both addresses with ports,
       10.0.2.254:5 to 10.0.2.1:6 is exchanged by its host bytes and
       10.0.2.1:5 to 10.0.2.254:6 is not, so two packets with one masked key
       give two stored keys and one of them misses.
     - high
     - The slice compares masked values, with the mask AND as the first level
       of the comparator (Interface, Symmetric lookup).
     - model tests test_cleared_bits_do_not_order and
       test_one_sided_mask_orders_masked_values; bench run symmetric (passes on the drop, study build)
   * - R4-3
     - Table write words pass register 4's stage unmasked. A rule write whose
       codeword A bits 31:0 exceed bits 63:32 would be exchanged there and
       stored with data that no longer matches its check bits.
     - high
     - The swap select includes the lookup valid of register 3, so a write
       word is never exchanged (Specification, Pipeline of the final drop).
     - bench runs writes and symmetric on the drop (pass, study build)
   * - R4-4
     - The base way corrects only entry bits 206:160. Spare fields used as
       read would let one flipped orientation bit return the other
       direction's SPI and template on every hit of that rule, while only a
       corrected error is counted.
     - high
     - The reverse SPI (bits 230:207), reverse template index (236:231),
       orientation (237) and reverse valid (238) lie in codeword B and are
       corrected like the base fields, with two more values in the upper
       syndrome group (Interface, Reverse fields of a rule).
     - model tests test_spare_bit_layout and test_code_covers_spare_bits;
       bench run symmetric_ecc (passes on the drop, study build)
   * - R4-5
     - With an exchange on greater or equal, every key under a mask that
       clears both pairs (tenant VNI, DSCP) is a tie that counts as
       exchanged, so the base rules of those slices, with zero spare bits,
       return SPI 0, template 0 and SI 255.
     - high
     - Only a greater source side is exchanged. A tie counts as forward for
       orientation 0, and software writes orientation 0 for a rule whose
       flow ties (Interface, Canonical order and Writing a symmetric rule).
     - model tests test_tie_is_forward,
       test_tie_with_orientation_set_is_reverse and
       test_mask_without_pairs_never_swaps; bench run symmetric (passes on the drop, study build)
   * - R4-6
     - The base flow hash is taken over the key as received, so the two
       directions of a flow leave with different UDP source ports and the
       underlay's multipath hashing can split them.
     - medium
     - The flow hash is taken over the key with its pairs in canonical order
       (and, after R4-7, with the ingress port and DSCP as zero). The
       compare and exchange load a pair register at register 3 and the CRC
       is completed at register 4, in the delay line's free stage
       (Specification, Flow hash at the top).
     - model tests test_symmetric_source_port and test_base_flow_hash_unchanged;
       bench run symmetric (passes on the drop, study build)
   * - R4-7
     - A TCP flow 10.0.0.2:5000 to 10.0.0.1:80 enters on ingress port 3 and
       its reply on port 7. With the flow hash over the whole ordered key the
       two directions get 0xBDAB and 0x1357, so they leave on different UDP
       source ports and the underlay can split them. The top has no mask that
       could clear the port.
     - high
     - The flow hash is taken over the ordered key with the ingress port and
       DSCP (bits 117:104) as zero. VLAN stays in as the chosen reading. A
       key already in order keeps the base value only where those bits are
       zero (Interface, Symmetric flow hash).
     - model test test_flow_hash_ignores_ingress_port_and_dscp; symmetric
       vectors, whose reverse keys have their own ingress port and DSCP;
       bench run symmetric (passes on the drop, study build)
   * - R4-8
     - Under a mask of source /24 and destination /16, the rules 10.1.0.0/24
       to 20.3.0.0/16 (priority 10, SPI 100, SI 254) and 20.3.0.0/24 to
       10.1.0.0/16 (priority 20, SPI 200, SI 250) share one canonical key.
       The packet 10.1.0.5 to 20.3.9.9 hit the second rule in reverse and got
       SPI 0, template 0 and SI 255, in every layout of the rules. Base rules
       for the two directions of one flow under a five-tuple mask failed the
       same way, and a rule with zero spare bits took reverse traffic that in
       the base fell through to a lower-priority rule.
     - high
     - Entry bit 238 (staging bit 246) is reverse valid, and a way hits in
       the reverse direction only where it is set, so a rule with zero spare
       bits behaves as in the base revision. Two entries of one canonical key
       may stand in the two ways. The insert first looks for an entry of the
       same canonical key to take the reverse fields (Interface, Symmetric
       lookup and Writing a symmetric rule).
     - model tests test_unrelated_rules_with_one_canonical_key,
       test_base_rules_for_both_directions,
       test_zero_spare_bits_leave_reverse_to_other_rules and
       test_insert_joins_reverse_direction; symmetric vectors, slices 0, 2
       and 6; bench run symmetric (passes on the drop, study build)
   * - R4-9
     - A mask that keeps all 160 key bits meets the stated condition for
       symmetry (bits 31:0 equal to 63:32, bits 79:64 equal to 95:80). The
       reply of a flow on another ingress port still gives another masked
       key, hashes to other buckets and misses.
     - medium
     - The condition is a mask that covers both sides of a pair alike and
       clears every field that differs by direction (ingress port and DSCP,
       and VLAN where it differs), given in Interface, Writing a symmetric
       rule.
     - model test test_mask_must_clear_direction_fields; symmetric vectors,
       slice 5 (whole key) and slice 7 (whole key less bits 117:104); bench
       run symmetric (passes on the drop, study build)
   * - R4-10
     - Recomputed with the base slice's own 45.6 ps a level and its write
       select tree scaled to 288 loads (228 x ln 288 / ln 768, about
       194 ps), the compare and swap in front of register 4 arrive at about
       837 ps and leave 11 ps, not the 200 ps that 30 ps a comparator level
       and 130 ps for the tree gave.
     - medium
     - Every figure of the drop's budget uses 45.6 ps a level and the scaled
       tree. Register 4 no longer carries the exchange (R4-11), and the
       slack of each endpoint is stated (Specification, Pipeline of the
       final drop).
     - first synthesis and routed slice of the drop, sign-off slack of both
       levels and flat timing (study build: slice +60.5 ps, top +3.8 ps, flat
       timing passes)
   * - R4-11
     - The fallback for a miss at register 4, a multiplexer at the head of
       the next cycle driven by one registered swap select, puts that
       select's tree to the hash copy's 96 multiplexers and the multiplexer
       itself, 121 to 192 ps, on the rule macro address pins, which have
       92.5 ps of slack. The plan counted 35 ps.
     - medium
     - Taken as the design from the start. The comparator loads 12 swap
       flags beside the hash copy, 8 multiplexers each, and one beside each
       way's copy through a two-level tree. The hash copy is exchanged by a
       2:1 multiplexer in front of the Toeplitz hash and each way's copy
       ahead of its register 5 key copy. Slack is about 185 ps at the flags,
       47 ps at the macro address pins and 440 ps at the key copies
       (estimates, Specification, Compare and exchange).
     - as R4-10
   * - R4-12
     - The plan did not say how make keeps building the base revision once
       the drop changes the slice and the top, which sign-off configuration
       and limits each revision uses, or what shows that outlines and pins
       are unchanged.
     - medium
     - The base RTL and scripts stay as they are. The drop is a patch in
       eco/ that make applies to a copy in its own build folder, with its own
       targets and sign-off configurations at both levels, the same locked
       limits, and a frozen table on pins, pin order and outline against the
       base's database. The floorplan check holds slices and SRAM macros to
       their places in the base (Specification, Build of the final drop).
     - make signoff of both revisions (not yet run); the frozen check of the
       drop at both levels and the macro place check (pass, study build)
   * - R4-13
     - The two-cycle flow hash is the XOR of a share over the ordered pairs
       and a share over the other bits. Built with the initial value 0xFFFF
       in both shares, the constant 0xF6B8 cancels: key 0 leaves with source
       port 0xC000 instead of 0xF6B8, and every key is off by 0xF6B8.
     - low
     - Both shares are linear, and the constant (0x36B8 in the 14 kept
       bits) is added once, in the partial register of the first cycle
       (Specification, Flow hash at the top).
     - model test test_flow_hash_constant_applied_once; symmetric vectors
       with key 0, a key with only its pairs and a key without them; bench
       run symmetric (passes on the drop, study build)
   * - R4-14
     - The plan put the compare of the ordered key at register 6 in its text
       and in the cycle that ends at register 7 in the pipeline table.
     - low
     - Text and table follow the slice RTL. Each way compares its register 5
       key copy with the stored key, before correction, in the cycle that
       ends at register 6, and the correction completes the match in the
       cycle that ends at register 7 (Specification, Pipeline and Hash and
       rule read).
     - a fault of the text, no test
   * - R4-15
     - The size of the drop was given twice, as about 1,700 cells a slice and
       300 at the top in one place and as 800 and 360 in another.
     - low
     - It is given once, with the requirement's estimate beside the plan's
       own of about 1,000 a slice and 360 at the top (Specification, Size).
     - first synthesis of the drop: 754 more cells a slice and 309 at the
       top (commit of the drop's RTL patch)
   * - R4-16
     - The rule for a slice "whose mask covers a pair" also takes in a mask
       on the source address alone. Every rule there has orientation 1 and
       every hit has ``d`` = 0, so the rule never answers the reverse
       direction as stated.
     - low
     - The text says "covers both sides of a pair alike" and describes the
       one-sided mask (Interface, Writing a symmetric rule).
     - model test test_one_sided_mask_orders_masked_values


The first review also corrected the header output budget to 519 ps less the
28 ps setup uncertainty. It found sound the entry widths and the SEC-DED
code, the spare bits for the final drop, the 14-cycle latency and the
alignment of the delay line, the ordering of single writes, the pin counts
on the slice edge, the routing capacity of the spine, the wire delays of B1
and the final merge, and the key and header budgets.
