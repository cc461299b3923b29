Correlator design review
========================

This table keeps the faults found by working concrete cases through the plan.
R1 to R14 were found in the first plan, S1 to S5 in the plan as revised, and
I1 to I7 during the implementation. E1 to E6 were found while the board mask
ECO was planned, and E7 to E17 in the review of the changed plan, which was
held as the first plan's was: one reviewer, given only the requirements and
the plan with its new sections (Board mask ECO, Area after release 8.0). N1 to
N3 were found in the trial builds before release 10.0, and N4 to N16 in the
review of the plan for that release, held the same way with the sections
Board mask and Release 10.0 build. N17 and N18 were found in the release 10.0
attempts. D1 to D5 are the defects at the pins found after release 10.0, and
D6 to D11 were found in the review of the plan as changed for them, held the
same way with the sections on ``anode_window``, ``coincidence``, Record buffer
and readout and Resets. Each row gives the failing case, its
severity, the fix now in Correlator plan and Correlator interface, and the
testbench run or implementation check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 14 34 8 30 14

   * - finding
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1. One track reported in several crossings steals anode stubs
     - With a stretch of 4, a 6-layer track at half-strip 50 in crossing 100
       scores the same key in crossings 100 to 103, and four stubs with bunch
       crossing 100 leave. A second track in crossing 103 then loses its centred
       anode stub to a leftover copy of the first.
     - serious
     - A key is reported only in the crossing in which it becomes new and is
       then held dead with its neighbours, and an anode entry stays used while
       it is in the window (Correlator interface, Key selection and Anode
       window).
     - ``tracks``
   * - R2. A neighbouring key's ghost takes the second slot
     - A straight 6-layer track at half-strip 40 also gives slice 0 a 5-layer
       candidate at key 39. A real 5-layer track at key 100 ties with it on
       layers and pattern, loses on the lower key and is dropped.
     - serious
     - Neighbour suppression in ``key_select`` and across slice boundaries in
       ``candidate_merge`` (Correlator interface, Key selection and Candidate
       merge).
     - ``tracks``
   * - R3. The partition channels cannot carry the north-south traffic
     - The first plan sent about 300 signals through the three channels (the
       128-bit record north, 128 read bits south, address, configuration,
       clock and scan), more than their usable tracks. Keeping top cells out of
       the channels left the strips at 57%.
     - serious
     - The record goes north in two 64-bit halves, the queue, read sequencer
       and word select sit in the band so only the 32-bit stream comes back,
       the channels hold repeaters only, and the strips are sized for all of
       the top's logic. The top's global route stage steers part of the
       record through channel 0-1 and part of the stream round the row's east
       end (Correlator plan, Sizes and outline).
     - top global route with no overflow, the floorplan check script
   * - R4. No room north of the SRAMs
     - With the SRAM row flush with the north edge, the AXI pins,
       ``control_registers`` and the ties of the port-1 pins on the SRAMs'
       north edges (``clk1``, ``addr1[1:0]``) had no place.
     - serious
     - A north strip above the SRAM row (Correlator plan, Floorplan).
     - the floorplan check script
   * - R5. Cores sized from synthesized area
     - Taps, the clock tree and repair add 7 to 10 points, so a partition core
       sized for 50% of its synthesized area ends at 57 to 60%.
     - serious
     - Utilization is measured on the routed design, and the cores are sized
       from placed area.
     - the utilization figures of the routed design, the die-area goal at RTL
       freeze
   * - R6. A reset asserted mid-cycle changes signals that the other domain
       samples
     - ``axi_rst_n`` falling 0.2 ns before a ``clk`` edge clears the
       configuration between edges, so the threshold compare and the SRAM read
       address capture a mix of old and new bits. A core reset during a status
       read does the same to the read data.
     - serious
     - Configuration, status and output registers take a reset that asserts and
       releases on their own clock (made general by S5), a status access during
       a core reset answers SLVERR, and each reset has a minimum length.
     - ``core_reset``, ``axi_reset``, ``both_resets``, ``reset_cycles``
   * - R7. Records outside their window leave unflagged
     - An accept 20 crossings after a core reset with a latency of 100 reads a
       record not written since the reset. With a latency of 500, a burst of 16
       accepts reads records that were overwritten while they waited.
     - serious
     - The queue keeps each accept's crossing, the buffer counts the records
       written since the reset, the header flags a record outside the written
       window, and the latency register takes only its legal range.
     - ``readout``
   * - R8. An accept on a full queue has no defined outcome
     - With ``readout_ready`` held low, the 17th accept has no place, and the
       receiver's event count goes out of step without any sign.
     - serious
     - The accept is dropped, counted and reported in the next header
       (Correlator interface, Accept queue).
     - ``overflow``
   * - R9. One record per accept misses stubs in a neighbouring crossing's
       record
     - A stub stamped with anode crossing 100 whose cathode pattern came one
       crossing later is stored in record 101.
     - minor
     - Each accept streams a programmable window of consecutive records.
     - ``readout``
   * - R10. The ranking order is not total
     - Equal-quality anode stubs at window positions 2 and 4, either side of
       the centre, had no rule.
     - minor
     - The order runs down to the anode entry and the candidates' merge order.
       Its present form comes from S1.
     - ``ranking``
   * - R11. A core reset cuts a packet short
     - After a header and two words, a core reset clears the stream, and the
       next packet's words follow with nothing to mark the cut.
     - minor
     - The header starts with a marker and carries the accept crossing and the
       record count, and the specification states the cut.
     - ``core_reset``
   * - R12. SRAM gaps too narrow
     - The first SRAM row left 97.6 um for all three gaps, and logic placed in
       them overflowed routing at their mouths.
     - minor
     - Facing pairs share a wide channel for their port-0 pins, the other gaps
       keep room for the port-1 ties, and all gaps are soft-blocked
       (Correlator plan, Floorplan).
     - top global route with no overflow
   * - R13. The top's hit registers cannot be gated to alternate cycles
     - Both beats of a crossing pass them, so a bank enabled every second cycle
       loses beat 1.
     - minor
     - They capture every cycle, and each slice has two 150-bit banks of
       opposite phase.
     - ``workload``
   * - R14. The outline is not 2:1
     - The SRAM row sets the width and the two utilization targets set the
       area, so the outline comes out well beyond 2:1. A 2:1 outline at that
       width leaves the top far below its utilization target.
     - minor
     - None. The utilization targets are kept and the departure is derived in
       Correlator plan, Sizes and outline.
     - the die-area goal at RTL freeze
   * - S1. Quality-first ranking swaps anode stubs between two muons
     - Muon 1 leaves candidate C1 and anode stub A1 of quality 1 in crossing
       100, and muon 2 leaves C2 and A2 of quality 3 in crossing 102. Ranked by
       quality first, C1 takes A2 and C2 takes A1, so both stubs carry the
       other muon's wire group and a bunch crossing 2 off.
     - serious
     - Anode entries are taken by distance from the window centre first
       (Correlator interface, Pair assignment and ranking).
     - ``ranking``
   * - S2. Records overwritten after the header was sent leave unflagged
     - With a latency of 200 and a window of 7, the receiver holds
       ``readout_ready`` low for 400 crossings after the header. The records
       are overwritten before they are read, and the header's flag, set when
       the header left, is clear.
     - serious
     - A trailer word ends every packet, with an error flag from the test made
       when each record is read.
     - ``readout``
   * - S3. Dead time stops at slice boundaries
     - With a threshold of 4 and a stretch of 4, a track reaches 4 layers at
       key 39 in crossing N, and a late hit brings key 40 to 4 layers in
       crossing N + 1. Key 40 belongs to slice 1, where it is new and not dead,
       so the track is reported twice.
     - serious
     - Neighbouring slices exchange the report flags of their edge keys for
       the next crossing's dead time (Correlator interface, Key selection).
     - ``tracks``
   * - S4. Queued accepts read the wrong records when the latency or window
       changes
     - An accept with a latency of 128 waits behind 15 others, and the latency
       is written to 16 before its packet starts. A start computed from the
       register then reads records 112 crossings too late.
     - serious
     - The queue stores the start crossing and the record count at the accept.
     - ``readout``
   * - S5. Asynchronously cleared logic feeding live output registers can send
       a corrupt stub
     - ``rst_n`` falls 0.3 ns before a ``clk`` edge. The coincidence stages
       clear at once under their asynchronous reset, while the
       ``correlated_stub`` registers, on the clock-synchronized reset, capture
       from the half-cleared logic, and a valid stub with cleared fields leaves.
     - serious
     - Every reset in a domain comes from one synchronizer that both asserts
       and releases on the domain's clock.
     - ``core_reset``, ``axi_reset``, ``both_resets``, ``reset_cycles``
   * - I1. A straight track is reported one half-strip low
     - With every layer of every pattern three half-strips wide, a straight
       6-layer track at half-strip h lights keys h - 1, h and h + 1 with six
       layers each, and the lower-key rule reports h - 1.
     - serious
     - Layer 2 is the key layer, and every pattern takes only the key
       half-strip there (Correlator interface, Patterns).
     - ``tracks``
   * - I2. AXI ready outputs combinational from valid inputs
     - With 11.2 ns of input and of output budget on a 24.95 ns clock, a
       path from ``s_axi_awvalid`` to ``s_axi_awready`` has 2.18 ns inside the
       block, less than the input buffer, the decision and the output buffer
       take at the slow corner.
     - serious
     - The ready outputs come from registers and rise in the cycle after the
       request (Correlator interface, Control registers).
     - ``axi``; top placement timing
   * - I3. Four scan chains cannot hold the partition at seven patterns
     - At ``PATTERNS`` = 7 the partition had 2,820 flip-flops, so its four
       chains needed 705 each against the limit of 700.
     - serious
     - The group sort reads the best-pattern registers directly, since every
       stage holds its crossing for two cycles, which removes 280 copies
       (2,580 flip-flops, chains of 645).
     - the partition's placement stage, which traces the chains
   * - I4. Strips sized at 44% cannot be routed on met1 to met4
     - The placed trial's south strip (70.7 um) and band (45.9 um) hold the
       top's logic at 44%, but the nets along them need about 400 and 280
       horizontal tracks where the logic is densest, and the strips had about
       170 and 110. Global route overflowed by 93,468 and ran wires straight
       over the partitions and SRAMs.
     - serious
     - Each strip is as high as the larger of its cell area at the target and
       its wiring at 2.4 usable tracks per um (south 168.6 um, band 113.6 um),
       and the gap between the SRAM pairs is 60 um. Utilization falls to
       17.0% of the placed area, an open item.
     - the top's global-route stage, which stops on an overflow above 500
   * - I5. The short ``axi_clk`` tree makes every configuration path a hold
       path
     - ``clk`` is balanced against the partitions' 2 ns of internal insertion
       and reaches the top's registers after about 5.5 ns at ss, while
       ``axi_clk`` reaches its 70 registers after about 1.3 ns. Both are timed
       as one synchronous pair, so a configuration register launches 4.2 ns
       before the core registers that capture it.
     - minor
     - Delay cells at the ``axi_clk`` root bring its mean arrival to within
       half a cell of ``clk``'s (five cells, 0.06 ns left).
     - the top's clock-tree stage, which prints the gap
   * - I6. ``readout_ready`` cannot reach the read sequencer in its cycle
     - The input has a budget of 5.6 ns at the east end of the south strip,
       and it steered the read sequencer's state in the band through about
       4 ns of logic after a wire across the partition row. Sign-off of the
       first routed top missed setup there by 1.136 ns at ss (93 endpoints).
     - serious
     - A register slice (``stream_slice``) at the stream's pins: the pins
       are driven from its registers, ``readout_ready`` steers only the
       slice, and the sequencer sees a ready that comes from a register. The
       slice holds two words, so the valid and ready rule is kept at full
       rate, and a packet leaves one cycle later (Correlator interface,
       Packets).
     - ``readout``, ``workload``, ``crowded``; the top's slack check
   * - I7. An unknown start value of the fetch count reaches the stream
     - In four-state simulation of the routed top, ``readout_valid`` and
       ``readout_last`` turned X after the first packet: the read
       sequencer's ``fetch_remaining`` had no reset, and its bit 0 logic read
       the unknown old value on both sides of an OR as it loaded.
     - minor
     - ``fetch_remaining`` is reset with the rest of the sequencer's control
       state.
     - the four-state run with readout traffic
   * - E1. A masked slice still sets dead time in its neighbours
     - With ``u_slice1`` masked at the merge only, its noisy key 0 still sent
       ``dead_west_out`` into ``u_slice0`` and killed a real track at
       half-strip 39, and a model patched to the same rule would agree.
     - serious
     - The mask acts on the hits at the pin registers, so a masked board gives
       no candidates, overlap or dead-time flags (Correlator plan, Board mask
       ECO).
     - ``mask_edges`` (chained after ``ranking``): a masked board full of
       noise beside tracks on the nearest live keys on both sides
   * - E2. One slice bit does not cover one board
     - Board 2 (half-strips 64 to 95) feeds ``u_slice1`` and ``u_slice2``, so
       a slice mask leaves a noisy board half live for boards 1 to 3.
     - serious
     - ``board_enable`` in ``TRIGGER`` bits 12:8 zeroes a board's 96 bits of
       each beat at the top's hit registers (Correlator interface, Board
       mask).
     - ``mask_boards`` (chained after ``tracks``): each board masked alone in
       traffic, then all five, against the patched model
   * - E3. Copying the merge's fan-in cone would reopen the worst setup path
     - The merged registers' cone is the whole merge back to the partition
       candidate pins (+0.084 ns in release 8.0), and legalizing a large cone
       among locked cells once moved a repeater 202 um on this database.
     - serious
     - The ECO is a netlist edit of the new register bits, the hold flops,
       one gate per hit register and the mask buffers, with cells removed and
       moved bounded at 0 and equivalence against the patched RTL.
     - the ECO's sign-off (``equiv``, ``rtl``, ``frozen``, ``slack``,
       ``goals``)
   * - E4. New flops would be left out of scan
     - Plain flops from synthesis escape the chain check and leave X in
       capture.
     - moderate
     - The ten new flops are scan flops stitched into the chains of their own
       clocks, ahead of their nearest neighbour.
     - the scan shift simulation through every chain of the ECO's database
   * - E5. A mask change could split a crossing
     - A write landing between beat 0 and beat 1 would mask one beat of a
       crossing, so a six-layer track would arrive with three layers.
     - serious
     - The mask is held for a whole crossing and loads only at the edge after
       a crossing's second beat.
     - ``mask_phase`` (chained after ``phase``): writes at both crossing
       phases, with a six-layer track in every crossing
   * - E6. The ECO's repair would act on ``readout_ready``
     - The flow's ECO rounds repair hold below their margin, and that path
       (+0.009 ns at release 8.0's sign-off) is outside the edit.
     - minor
     - The ECO runs no timing repair. Its antenna repair acts only on nets
       that its own route changed, and the path's figure comes from the
       ECO's sign-off run.
     - the ECO's sign-off (``slack`` at ff)
   * - E7. Software that writes zeros to bits 12:8 masks every board
     - A slow-control write of 0x0000_0043 to ``TRIGGER``, correct for
       release 8.0, sets ``board_enable`` to 0 and silences all 960 hit bits
       of each crossing.
     - serious
     - The field's sense and reset value are the specification's, so the
       interface tells software to write bits 12:8 with the field or to
       strobe byte 0 alone, and the integration notes list the change. Every
       ``TRIGGER`` write of the patched testbench carries 0x1F.
     - ``mask_register`` (a byte-0-only write keeps the field); every run of
       the patched testbench
   * - E8. Which crossing a new value reaches was ambiguous
     - With beat 0 in the cycles that begin on an ``axi_clk`` edge, the
       crossing whose beat 0 begins at the write's edge keeps the old value,
       while "first beat after the change" reads as if it took the new one.
     - moderate
     - The plan and the interface give the rule in terms of the write's
       handshake edge for both alignments, and say what a write that changes
       the threshold and the mask together does.
     - ``mask_phase`` at both alignments, against the model's rule
   * - E9. Strobes, legality and a same-cycle read were not stated for the
       field
     - A byte-1 write with an illegal but unstrobed threshold, a write with an
       illegal strobed threshold, and a read accepted in the cycle of a write.
     - moderate
     - The interface states all three: the first is legal and writes the
       field, the second is refused as a whole with SLVERR, and the read
       returns the old value.
     - ``mask_register`` for the first two; ``trigger_read_write`` (chained
       after ``readout``) for the same-cycle read, with the whole word, byte 1
       alone, a new threshold and stretch, and a refused write. The ``axi`` run
       already read ``TRIGGER`` in the cycle of a write, for the threshold and
       stretch only.
   * - E10. "No candidates and no dead-time flags" was not exact
     - A bent pattern keyed at half-strip 32 still reaches live hits at 27 to
       31 of board 0, and hits that the stretch holds fade out over up to the
       programmed stretch after the mask applies.
     - minor
     - The plan says that only the hits are masked and names both effects.
     - ``mask_boards`` (no key more than 5 half-strips inside a masked
       board), against the model
   * - E11. The ECO cannot repair timing
     - With no timing repair, a hold miss on a new scan net or a rerouted
       neighbour at ff would stay.
     - moderate
     - No timing repair is run, so that ``readout_ready`` stays outside the
       edit. The ECO's sign-off gives hold before and after at every corner.
     - the ECO's sign-off (``slack``), and the run record Board mask ECO
   * - E12. The new flops' clock source was not stated
     - A neighbour behind a clock gate would give a new flop a clock that only
       runs when that gate is open.
     - moderate
     - The stage checks that each neighbour's leaf reaches ``clk`` or
       ``axi_clk`` through buffers alone, and stops otherwise.
     - the ECO stage's check; gate-level simulation of the ECO's netlist
   * - E13. The reset runs did not move a changing mask across a control
       reset
     - With ``board_enable`` at 0x1B, a control reset asserted in each of ten
       cycles around a hold load must never split a crossing, and 0x1F must
       apply from the next crossing boundary.
     - moderate
     - The interface now states when a synchronized reset asserts and that
       the hold has no reset of its own, so 0x1F applies from the first
       crossing whose beat 0 comes a full ``clk`` cycle after that edge. At
       the reset threshold of 4 a crossing with one beat masked shows no stub
       either way, so a split is caught only on the first crossing expected
       back at 0x1F.
     - ``mask_reset_sweep`` (chained after ``reset_cycles``), with the control
       reset pin falling in each of ten cycles around a hold load at both lock
       phases and 619 crossings judged; ``mask_resets``
   * - E14. The scan change was not documented
     - Two chains grow by five flops, and the chain table and the limit of
       700 flops were not revisited.
     - minor
     - The integration notes give the new chain lengths, from the scan shift
       simulation of the ECO's database.
     - the scan shift simulation of the ECO's database
   * - E15. The bound on nets rerouted did not follow from a count
     - The edit changes about 1,060 nets by itself, and the bound of 2,276
       came from a rate per synthesized cell.
     - minor
     - The plan gives the direct count and the router's allowance beside the
       bound.
     - the ECO's sign-off (``goals``)
   * - E16. Routing margins of the new nets
     - Channel 1-2 reaches 56 of its 64 signals, and the mask trunks run up to
       1.1 mm along the south strip's densest cut.
     - minor
     - The routed check counts the channels on the ECO's database, and the
       stage reports slew and capacitance on the extracted wires.
     - the routed check of the ECO's database; the stage's electrical report
   * - E17. The area estimate is not a run
     - The microarchitecture change behind the die-area decision is sized from
       track counts, and the plan used 2.4 and 2.45 tracks per um.
     - minor
     - The plan marks the figures as an estimate and says which track rate is
       the routed top's. The three floorplan attempts behind the listed miss
       were runs (release notes).
     - none: an estimate
   * - N1. Raising the partitions' insertion delay pushes port registers outside sign-off's skew bound
     - A ``clkbuf_16`` at each pin adds about 0.30 ns at ss, and a real edge of
       0.2 to 0.3 ns at the pin about 0.14 ns more. A builder that balances the
       top against that insertion moved its target by 0.30 to 0.44 ns, and two
       builds left a hit register 1.07 ns after the mean and 32 port registers
       0.63 ns before it, against 0.5 ns.
     - serious
     - The pin buffers are in the tree when the builder balances it, and the
       tree stage fails when a port register lies more than 0.45 ns from the
       mean at ss or ff (Correlator plan, Partition clock pins). The builder
       delays the top's own leaves instead of shortening the pins' branches,
       which the plan records.
     - the tree stage's bound and its negative case; sign-off's ``clocks``
   * - N2. A hold repair to sign-off's reference misses in flat timing
     - Flat timing counts port delays from a mean that includes the partitions'
       registers, sign-off from the top's own. On a tree balanced against the
       partitions' real insertion the two were 0.203 ns apart at ff, and
       ``hit_data`` paths repaired to +0.06 ns missed by 0.131 ns on 315
       endpoints in flat timing.
     - serious
     - Repair times each ``clk`` port against the harder of the two means
       (Correlator plan, Hold at the ports), and every hold path keeps 0.03 ns.
     - flat timing's 0.03 ns bound at ff and its negative case; the sign-off
       goal ``hold_slack_ns``
   * - N3. Spares 250 um away cannot serve any site, and plain spare flops break the chain rule
     - Splicing a gate 250 um away adds up to 0.5 mm of wire, about 0.6 ns,
       against +0.073 ns on the candidate merge, and a plain spare flop used in
       metal would stay out of scan.
     - moderate
     - About 40 groups with every top register within 150 um of one, closer in
       the merge, coincidence and readout clusters; the spare flops are
       ``sdfrtp`` so that a metal change stitches them into their clock's
       chain; no change is promised on the paths with least slack.
     - the routed check's distance figure and its negative case; the scan
       shift simulation of the next metal change
   * - N4. Tied spare flops may trip the timing checks
     - 80 ``sdfrtp_1`` with their clock pins tied give the timer register
       clock pins without a clock and data pins without a constraint, and the
       placement stage's chain check sees scan flops on no chain.
     - serious
     - The spares are named ``spare_*``, the placement stage's clock and chain
       checks leave exactly those out, and the sign-off run on the built top
       shows whether its own checks accept them.
     - the placement stage's checks; sign-off's ``constrained`` on the release
       build
   * - N5. The flat mean must be measured at the edge that the views assume
     - The partition's mean latency is 2.435 ns at 0.80 ns of edge and 2.218 ns
       at 0.22 ns. Measured at the wrong edge, the flat mean moves by about
       0.17 ns and the hold shift changes sign.
     - moderate
     - The latency run reads the edge from the same setting as the views and
       takes the mid-point of early and late arrival, as sign-off does. The
       flow's figure is compared with flat timing's means in the run record.
     - flat timing's means against the flow's figure (run record Release 10.0
       build)
   * - N6. The mask needs runs of its own
     - No run in the plan's table wrote ``board_enable``, and a checker that
       took either value during a write would pass a mask that applies one
       crossing late.
     - moderate
     - The plan lists the five mask runs, chained after their base runs, and
       their exact first crossing.
     - ``mask_boards``, ``mask_edges``, ``mask_resets``, ``mask_register``,
       ``mask_phase``
   * - N7. The hold register's reset was not stated
     - A hold cleared by the core reset would pass board 0's hits in the first
       crossing after a reset with the field at 0x1E.
     - moderate
     - The plan states that the hold has no reset and follows the field in
       every cycle before the lock.
     - ``mask_resets``
   * - N8. A whole-word ``TRIGGER`` write from an old driver masks every board
     - In release 8.0 bits 12:8 read zero, so a write of 0x0000_0034 now sets
       ``board_enable`` to 0 with an OKAY response.
     - moderate
     - Kept as specified. The integration notes tell software to carry bits
       12:8 in every ``TRIGGER`` write.
     - ``mask_register``
   * - N9. The later leaves move the hand-off's insertion delay
     - The top's mean arrival at ss rose by about 0.37 ns on the placed trial
       and by 0.42 ns on the routed top of release 10.0, which a chip timed
       against release 9.0's views sees on every port.
     - moderate
     - ``axi_clk``'s root delay follows ``clk``'s mean, as before. The
       integration notes give the new insertion delay per corner, and the run
       record gives clock buffers and power before and after.
     - the hand-off views; sign-off's ``clocks``
   * - N10. The views' pin edge has thin margin at ff
     - The views are written for 0.10 ns at ff against 0.09 ns on the placed
       trial, and the routed wire or the buffer swap can add more.
     - moderate
     - The pin buffers are dont-touch and fixed after the tree, the edges are
       read on the routed top, and the views are written for the routed
       figures with margin before the release build.
     - the views stage's check on the routed top
   * - N11. Single-drive spares and the antenna rule limit a splice
     - A ``nor2_1`` at ss driving 150 um back while its source runs 150 um
       more can exceed the 0.6 ns per 0.5 mm figure, and a new wire onto a
       spare's gate has no diode.
     - moderate
     - Kept as specified. The plan states the limits and the rule for a spare
       flop's clock, reset and chain, and a change is timed before it is
       promised.
     - none until the next metal change's own sign-off
   * - N12. Spare count and spacing were misstated
     - A group holds 13 cells, not 15, and the band's groups must stand at most
       186 um apart, not 190.
     - minor
     - Corrected in the plan. The routed check measures every top register
       against the 150 um bound.
     - the routed check
   * - N13. The status of release 9.0's edit was open
     - With the mask in ``rtl/``, the edit would land on a database that already
       holds the mask, and the plan's RTL freeze named 5c7d4a9.
     - moderate
     - The edit leaves the main line, releases 8.0 and 9.0 are rebuilt from
       their own commits (release notes), and the RTL freeze names 3fa0a23.
     - none needed
   * - N14. The hold goal and the SRAM's typical view
     - The goal was stated at ff only, and the SRAM's paths rest on a typical
       view with a 10% derate.
     - moderate
     - The goal holds at every corner in sign-off, and the plan marks the
       SRAM's hold figures as estimates.
     - sign-off ``goals``
   * - N15. Output setup and the shift per corner were misstated
     - The plan said that only the inputs' hold delays moved, while the outputs'
       setup delays move with them, and "the larger of the two corners" could
       pick the wrong sign.
     - minor
     - The plan gives the rule per bound (earliest or latest over both
       corners), which the flow applies.
     - flat timing
   * - N16. The skew bound was checked at ss only
     - Cells speed up more than wires from ss to ff, so a branch balanced at ss
       can drift at ff, and the swap to ``clkbuf_16`` changes branch delays.
     - minor
     - The tree stage checks both corners after the swap, and sign-off checks
       every corner on the routed top.
     - the tree stage's bound; sign-off's ``clocks``
   * - N17. An ECO round's route retried in the session that had failed
     - After DRT-1231 on a pin without an access point, the round ripped up the
       wires around the pin and called the detailed route again in the same
       session, which began at the stopped route's 2,402 violations and never
       came below 2,423.
     - serious
     - Each round's detailed route runs in a session of its own, and a route
       that meets DRT-1231 ends its session after the rip-up so that a new
       session routes again (Correlator plan, ECO rounds).
     - the ECO rounds of the release run
   * - N18. Antenna repair unfixed spare cells
     - Diodes on 17 groups' tie nets at global route left 25 spare flops
       placed rather than fixed, so a later legalization could have moved them
       and the routed check failed.
     - moderate
     - Every spare cell is fixed again after each antenna repair, at global
       route, detailed route and in the ECO rounds.
     - the routed check's spare groups item
   * - D1. A stub was paired twice after ``anode_delay`` was raised
     - With a delay of 4 crossing 28 paired a stub of crossing 24. After a
       raise to 15 from crossing 39, the history took the last 11 crossings'
       stubs from the new tap a second time, without their used bits, and
       crossing 39 paired the same stub again.
     - serious
     - The stubs and their used bits run along one line, and the window is
       loaded from it at the delay in force (Correlator interface, Anode
       window).
     - bench ``ranking``: the delay raise of the failing case, and a lone stub
       picked at every position under every delay
   * - D2. A packet held back for over 4,096 crossings sent other records
       unflagged
     - The window tests used 12-bit distances, so the records of the crossings
       4,096 later passed for the packet's own.
     - serious
     - Each packet counts epochs of 1,024 written crossings from its accept,
       and two force the flags (Correlator plan, Record buffer and readout).
     - bench ``readout``: ``readout_ready`` low for 4,156 crossings with a
       packet held, one at the sequencer and 14 queued
   * - D3. A phase error in the first cycle of a ``STATUS`` clear was lost
     - The slip is found a cycle after the pins, so an event in the
       handshake's first ``clk`` cycle set the flag just before the clear
       acted.
     - moderate
     - The clear gives way to a slip found in the cycle before it.
     - bench ``phase``: a wrong ``hit_first`` two cycles before to one cycle
       into a clear's handshake, at both lock levels
   * - D4. A ``board_enable`` change at the end of a core reset missed
       crossing 0
     - The hold loaded only in cycles with ``hit_first`` low, although
       ``hit_first`` is ignored in reset.
     - moderate
     - The hold loads in every cycle of a core reset.
     - bench ``mask_resets``: a write, a control reset and an earlier write
       ending in the reset's last cycles, with ``hit_first`` high
   * - D5. The control reset's clear paths into the core were untimed
     - The timer times through clear and preset arcs only when told to, so the
       paths from the control reset through the configuration registers into
       their ``clk`` readers had no check.
     - moderate
     - The flow and flat timing turn the arcs on, and flat timing reports the
       paths in each functional session.
     - flat timing's control reset rows
   * - D6. The plan's cycles for the picks left the mark of the used bits
       open
     - Read as "candidate 1 picks in cycle 12", the mark one cycle later would
       come after the line is read for crossing ``N + 2``, which could then
       pair the same stub.
     - minor (document)
     - The plan gives each stage as the edge that registers it: picks at the
       end of cycle 10, the mark at the end of cycle 11 and the next read at
       the end of cycle 12.
     - bench ``ranking``
   * - D7. The shift of the picks passed to the next crossing was misstated
     - "The difference of the delays" omits the one position that every stub
       moves per crossing, which at a constant delay would mask the wrong
       entry.
     - minor (document)
     - The plan gives ``p + 1 + D(N) - D(N + 1)`` with the delays the windows
       were loaded with.
     - bench ``ranking``
   * - D8. The anode data held from cycle 10 was said to serve cycle 13
     - The plan's stage list suggested the held data had to last until the
       output registers capture, after the next crossing's picks overwrite it.
     - minor (document)
     - The pairs are formed in cycle 11 and registered with the data, and the
       plan says so.
     - bench, every run
   * - D9. The epoch count could restart at the header or the fetch
     - Counting from the header's or the fetch's own start would let a packet
       wait about 6,000 crossings in three parts without a forced flag.
     - serious as read, none in the design
     - The header and the fetch take over their entry's count, and the plan
       says so.
     - bench ``readout``: the queued packets of the long stall
   * - D10. The header's error flag could not follow the receiver's take
     - A header held for 600 crossings cannot change its flag, so "until the
       taking of the header" was open to a reading the stream rule forbids.
     - minor (document)
     - Correlator interface, Packets says that the flag is settled when the
       header enters the stream's output stage, at least two cycles before it
       is first driven valid, and later overwrites show in the trailer.
     - bench ``readout``
   * - D11. The control reset was said to act at the next crossing boundary
     - Each unit reads the configuration as the crossing passes, so a
       crossing in flight can see either value.
     - minor (document)
     - The plan and Correlator interface, Resets treat it as a write.
     - bench ``axi_reset``
