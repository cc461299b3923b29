Correlator plan
===============

The correlator is the coincidence stage of one chamber's trigger. In every bunch
crossing it takes the comparator hits of six cathode layers and up to two anode
stubs, finds cathode track candidates, pairs the best two with anode stubs from
a short window around their crossing and sends the two best pairs to the sector
link. A new crossing arrives every two core cycles and the trigger path never
stalls. Every crossing also leaves a record in a buffer of 512 crossings, from
which level-1 accepts pull packets out on a 32-bit stream. An AXI4-Lite slave
holds the configuration and status. Everything seen at the ports and registers
is specified in Correlator interface, and this plan does not repeat it.

We build the block in sky130 with the sky130_fd_sc_hd cells. The pattern finder
is hardened once as the partition ``pattern_finder`` and placed four times,
``u_slice0`` to ``u_slice3`` from west to east. The rest of the trigger path,
the record buffer with its four ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros and
the control registers are top-level logic in ``correlator``.

Targets
-------

``clk`` runs at 80.16 MHz, twice the crossing rate, and ``axi_clk`` at
40.08 MHz. Both come from one generator and we time them together as one
synchronous domain, so no path between them needs a synchronizer. In scan shift
both clocks run at 25 MHz.

.. list-table::
   :header-rows: 1

   * - item
     - target
   * - setup corner
     - ss, 1.60 V, 100 C, maximum RC, 5% OCV
   * - hold corners
     - the setup corner and ff, 1.95 V, -40 C, minimum RC
   * - clock uncertainty
     - 0.37 ns setup and 50 ps hold, in ``func`` and ``shift``
   * - utilization of the routed design
     - partition 50%, top 44%
   * - channels between partitions
     - at most 40 um
   * - static IR drop
     - 3% per rail, of which 2% for the top and 1% inside a partition
   * - latency
     - at most 15 ``clk`` cycles from the last beat at the pins to the
       correlated stub at the pins
   * - throughput
     - one crossing every two ``clk`` cycles, sustained

The IR limit is split because the drop inside a partition adds to the drop of
the top's grid in front of it.

Port budgets count from the mean clock arrival at the registers. Inputs are
driven by ``sky130_fd_sc_hd__buf_2`` and outputs drive 15 fF. The two reset
inputs are asynchronous and are bounded by a maximum delay of one ``clk``
period.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget in ``func``
     - pins
   * - ``hit_data``, ``hit_first``
     - ``clk``
     - input 5.6 ns
     - south, across the partition row
   * - ``anode_stub``
     - ``clk``
     - input 5.0 ns
     - south, west end
   * - ``l1a``
     - ``clk``
     - input 5.6 ns
     - south, west end
   * - ``correlated_stub``
     - ``clk``
     - output 6.2 ns
     - south, east end
   * - ``readout_data``, ``readout_valid``, ``readout_last``
     - ``clk``
     - output 4.4 ns
     - south, east end
   * - ``readout_ready``
     - ``clk``
     - input 5.6 ns
     - south, east end
   * - ``s_axi_*``
     - ``axi_clk``
     - input and output 11.2 ns
     - north, middle
   * - ``clk``, ``rst_n``
     -
     -
     - south, centre
   * - ``axi_clk``, ``axi_rst_n``
     -
     -
     - north, centre
   * - ``test_mode``, ``scan_enable``, ``scan_in``, ``scan_out``
     - both
     - 16 ns in and out in ``shift``
     - south, both ends

Any other input gets 5.6 ns and any other output 6.2 ns.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - placed in
     - cycles
   * - ``hit_input``
     - top
     - south strip
     - 1
   * - ``pattern_finder`` with ``hit_stretch``, ``pattern_layers``,
       ``key_select``, ``best_two``
     - partition
     - partition row
     - 2 to 8
   * - ``candidate_merge``
     - top
     - south strip, centre
     - 9
   * - ``anode_window``
     - top
     - south strip, west
     - feeds 10
   * - ``coincidence``
     - top
     - south strip
     - 10 to 13
   * - ``readout_buffer`` with four ``sram_512x32``
     - top
     - band and SRAM row, stream registers in the south strip
     - after 13
   * - ``control_registers``
     - top, ``axi_clk``
     - north strip
     -
   * - ``clock_gate``, ``reset_synchronizer``
     - wrappers
     - beside their users
     -

``hit_input`` registers both beats at the pins in every cycle. These are the
only registers of the trigger path that cannot be gated to alternate cycles,
because both beats of a crossing pass through them. The unit locks the crossing
phase on the first ``hit_first`` after a core reset, counts crossings and flags
phase errors. For slice ``i`` it drives half-strips ``40*i - 5`` to
``40*i + 44`` of each beat, 150 bits with zeros beyond the chamber's ends, and
until the lock it holds the slices' ``hit_first`` low and their beats at zero.
It also samples ``anode_stub`` and ``l1a`` with beat 0 and turns an accepted
``l1a`` into a pulse with its crossing number for the readout buffer.

``pattern_finder`` is the bulk of the design. Each slice has two 150-bit input
banks of opposite phase, one for beat 0 and one for beat 1, so the whole
crossing of 300 bits is present in cycle 2. ``hit_stretch`` keeps a short
history of each hit bit and ORs it over the programmed stretch.
``pattern_layers`` checks, for each of the 40 keys and each of the ``PATTERNS``
patterns, which layers have a stretched hit inside the pattern's range, and
counts them. With five patterns that is 200 layer counts of six inputs each per
crossing. ``key_select`` keeps each key's best pattern, tests whether the key is
new, drops a key that a better eligible neighbour within two keys beats, and
runs the dead time. It registers the report flags of its two keys at each edge
as ``dead_west_out`` and ``dead_east_out``. ``best_two`` takes the best two of
each group of eight keys and then the best two of the slice. Every comparison
uses the one candidate order of Correlator interface, Candidate order.

The dead time has to cross slice boundaries, because a track near a boundary is
seen by both slices through the overlap. Without the exchange of edge flags, a
late hit can push the neighbouring slice's edge key over threshold one crossing
later and the track is reported twice (Correlator design review, S3). A slice
uses its neighbours' flags of crossing ``N`` for crossing ``N + 1``, two cycles
after they are registered, so this is an ordinary one-cycle path between
neighbouring partitions.

``candidate_merge`` makes the eight slice candidates' keys absolute, drops a
candidate that a better one of the neighbouring slice beats within two
half-strips, and keeps the best two. It sits near the centre of the south strip,
so the end slices have the longest candidate wires.

``anode_window`` keeps the stubs of the last 22 crossings in one line that
advances once per crossing, with a used bit beside each stub. At each advance
the seven window positions are loaded from the line at the delay then in
force, so the window moves as a whole when the delay changes and the used bits
stay with their stubs. Twenty-two places cover the furthest position at the
longest delay, place 21 (15 + 6) counted from 0.

``coincidence`` pairs the two merged candidates with anode entries. Each
entry's take-part flag and its place in the assignment order are registered at
the end of cycle 9, from the window that ``anode_window`` loaded at the end of
cycle 8. In cycle 10 candidate 0 picks the first entry that takes part and
candidate 1 the first of the others, and the picks are registered at the end of
cycle 10 together with the anode data of the picked entries. In cycle 11 the
combined qualities are formed and the pairs are put in output order, and the
``correlated_stub`` registers at the pins capture at the end of cycle 12 and
hold the pairs from cycle 13, each stamped with the wire group and bunch
crossing of its anode stub.

The picks for crossing ``N`` must reach the take-part flags of crossing
``N + 1``, which are registered one cycle later, at the end of ``N``'s cycle
11, and this loop is why flags and picks take one stage each. ``anode_window``
marks the picked stubs used in its line at the end of cycle 11, before the line
is read for crossing ``N + 2`` at the end of cycle 12, and until then passes
the picks straight to crossing ``N + 1``'s flags. A stub at position ``p`` for
crossing ``N`` is at position ``p + 1 + D(N) - D(N + 1)`` for crossing
``N + 1``, where both delays are the ones that the two windows were loaded
with, and positions outside 0 to 6 drop out. For example, at a constant delay
the pick at position 3 masks position 4 of the next crossing, and a raise from
4 to 15 moves every pick out of the next window. The anode data is registered with
the picks because by cycle 11 the window has been loaded for the next crossing,
possibly at another delay.

``readout_buffer`` and ``control_registers`` are described below. The wrappers
hide the kit cells: ``clock_gate`` holds a ``sky130_fd_sc_hd__sdlclkp`` whose
test enable is ``scan_enable``, ``reset_synchronizer`` is two flip-flops without
a clear plus a bypass for ``test_mode``, and ``sram_512x32`` holds one SRAM
macro with its port 1 tied off.

Pair assignment
~~~~~~~~~~~~~~~

The order in which candidates take anode entries, and the order in which the
pairs leave, are given in Correlator interface, Pair assignment and ranking.
Distance from the window centre comes first on purpose. A candidate's own
anode stub is normally in the centre, since the anode delay is set to line the
two up. If the higher anode quality came first instead, a candidate could take
a better stub from another muon two crossings away, the other muon would then
take the first one's stub, and both would leave with the wrong bunch crossing
and wire group. Correlator design review, S1 gives the case. Quality only
breaks ties between entries at the same distance.

Pipeline and latency
--------------------

The register stages are listed in Correlator interface, Pipeline and latency.
Cycles 2 to 8 are inside the partition and the others in the top. A crossing
needs 13 cycles from its last beat at the pins to its stubs at the pins, so 2
of the 15 cycles allowed are spare. We keep them for a stage that timing
closure may need, for example between the hit registers at the pins and the
slices or after the merge. No stage can be added inside the assignment loop of
``coincidence``. An added stage changes the interface's table and shows up in
the bench's latency figure.

Every stage except the hit registers at the pins captures once per crossing
through its own ``clock_gate``. In a slice the enables come from a shift
register of ``hit_first``, and in the top from the crossing phase that
``hit_input`` keeps. Stage ``k + 1`` captures one cycle after stage ``k``, so
every stage-to-stage path gets exactly one ``clk`` cycle and no path has a
multicycle exception. Gating the banks this way halves their clock power and
keeps each stage's value stable for the whole crossing.

Record buffer and readout
-------------------------

The top builds each crossing's 128-bit record (Correlator interface, Records)
and sends it north to the band in two 64-bit halves over the crossing's two
cycles, words 1 and 0 first. The band writes all four SRAMs, one per record
word, in the first cycle of a crossing and reads one whole record in the
second. A single port per SRAM is therefore enough at the crossing rate, and
port 1 of every macro is tied off. Read data is valid after the falling edge of
the read cycle, so the capture register has half a cycle. The SRAM comes with a
typical timing view only, so we time it with a 10% derate and every figure that
rests on it is an estimate.

To decide whether a record is in the written window, the band keeps the last
crossing written and the number of records written since the core reset,
saturating at 512. The header's error flag is the result of that test in the
cycle in which the header is loaded into the read sequencer's output register,
which feeds the stream slice at the pins, and the
trailer's flag collects the test made at each record's read. The test works on
12-bit distances, which wrap after 4,096 crossings, so each queue entry also
counts the epochs that begin while it waits, where an epoch starts with the
write of a crossing whose number is a multiple of 1,024. The header about to be
sent and the record fetch take over the count of their entry and go on
counting, so each packet counts from its accept to its last read. Two epochs mean at least 1,025
crossings, after which every record of the packet has been overwritten, and the
flag is then set whatever the distance says. Below that the wait is under 2,049
crossings, and with a latency of at most 255 every distance stays well under
4,096, so the 12-bit test is exact. The second test exists because a record can be overwritten after the
header has left, for example while the receiver holds ``readout_ready`` low
(Correlator design review, S2).

An accepted ``l1a`` stores its crossing, its start crossing and the record
window in the accept queue at the time of the accept, so a later change of
either register cannot make a queued packet read the wrong records
(Correlator design review, S4). The queue-full outcome and the header and
trailer formats are in Correlator interface, Accept queue and Packets. The
fixed markers let a receiver find the next header after a core reset has cut
a packet short.

The legal range of the accept latency ``L`` follows from the buffer. At the
low end, the latest record a packet can ask for is crossing ``A - L + 6`` with
a window of 7. Records are written within 8 crossings, so that record is in the
buffer by the accept when ``L`` is at least 14, and the floor of 16 leaves two
crossings of margin. At the high end, a packet is at most 30 words (the header,
seven records of four words and the trailer), which is 15 crossings at one
word per cycle. An accept at the back of a full queue waits for the 15 packets
ahead of it, the one being sent among them, at most 15 x 15 = 225 crossings.
Its first record, crossing ``A - L``, is overwritten by crossing
``A - L + 512``. Counting its own packet's 15 crossings as well, the packet is
read in time when ``L + 225 + 15`` is below 512, that is up to ``L`` = 271, and
the 8-bit register stops at 255.

The stream leaves through a register slice, ``stream_slice``, at the east end
of the south strip beside its pins. The read sequencer's output register stays
in the band, and its words travel south through a partition channel to the
slice with a whole cycle. ``readout_ready`` steers only the slice, whose own
ready travels north to the sequencer from a register. The slice holds two
words, the one on the pins and the one that left the sequencer in the cycle in
which ``readout_ready`` fell, so the stream still runs at one word a cycle and
each packet starts one cycle later (Correlator design review, I6).

Control registers
-----------------

``control_registers`` is the only logic on ``axi_clk``. It holds the register
map of Correlator interface, Control registers. The configuration fields drive
the core straight from their ``axi_clk`` registers, and the status fields come
back straight from ``clk`` registers. Both are ordinary synchronous paths of
one ``clk`` period, and the long ones run from the north strip to the south
strip and the partitions. The unit also takes the core's synchronized reset, so
that it can answer a status access with SLVERR while the core is in reset.

Resets
------

Each clock domain has one ``reset_synchronizer``, and every register with a
reset in that domain takes its output as the asynchronous clear. The four
partitions get the core synchronizer's output on their ``rst_n`` ports. The
synchronizer's two stages have no clear of their own, so its output both
asserts and releases just after an edge of the domain's clock. The clear
therefore changes only where a data signal would. It is timed as recovery and
removal at the clear pins, and, with the timer's clear and preset arcs turned
on in the flow and in flat timing, onward through the cleared registers into
the registers that read them, which matters for the control reset because
the core keeps running through it. No register is cleared between edges while
another register of the domain captures. A reset that asserted straight from the pin would clear
part of the logic just before an edge while the output registers captured from
it, and a half-cleared stub could leave (Correlator design review, S5). In scan
test ``test_mode`` bypasses both synchronizers.

A core reset alone clears the core's state at once. The trigger pipeline needs
no flushing. Its valid bits and stage enables clear and stay low until the next
phase lock, so the data registers behind the closed clock gates, which carry no
reset, are never used. The SRAM contents stay, but the record count
restarts, so none of the old records is in the written window. The
configuration stays in ``control_registers``, which answers status accesses
with SLVERR until the core leaves reset.

A control reset alone returns the configuration and the AXI slave to their
reset values. The core reads the configuration fields directly, so the reset
values reach it as a write at the reset's first ``axi_clk`` edge would: a
crossing in the pipeline may see either value at each unit, and the board mask
changes at a crossing boundary. Queued accepts keep the start
and window they stored, and the trigger path runs on.

Both resets together need no ordering. Each domain clears its own registers
from its own synchronizer, and the core reads the reset configuration as soon
as it leaves reset. Correlator interface, Resets lists what each reset clears
and what every port does while its logic is in reset.

The minimum length of 100 ns is 8 ``clk`` cycles and 4 ``axi_clk`` cycles, so
a reset pulse spans at least 8 rising edges of ``clk`` and 4 of ``axi_clk``.
The first of them can find the synchronizer's first stage metastable, so the
synchronized reset is asserted for at least 7 ``clk`` cycles and 3 ``axi_clk``
cycles. One cycle would be enough to clear a domain, because every state
register clears at once and everything else is held by a cleared enable or
valid bit. The rest of the length covers the paths between the domains. The
core reset must be seen by ``control_registers`` on at least one ``axi_clk``
edge, and 7 ``clk`` cycles contain at least 3 of them. Every unit of the core
reads the reset configuration within two ``clk`` cycles of the control reset's
assertion, so it already uses the reset values when the AXI slave accepts its
first access. Both clocks must run during a reset, because
neither synchronizer can assert without its clock.

Clocks and test
---------------

``clk`` enters at the south centre pin and its tree feeds the top's registers,
the four partitions' clock pins and the SRAMs. We take each partition's
insertion delay from its timing views and balance the top's port registers and
the SRAM clocks against it. Each pair of SRAMs that face each other across a
channel has its own leaf buffer: one leaf across the whole SRAM row (1,550 um
of wire) left their clock pins over the 1 ns slew limit at ss (run record
Top-level ECO). Flat timing with the parasitics of both levels checks the
result. ``axi_clk`` enters at the north centre and feeds only the
control registers. Since the two clocks are timed as one domain, the
difference between the long ``clk`` tree and the short ``axi_clk`` tree is skew
on every configuration and status path.

Scan uses muxed flip-flops (``sky130_fd_sc_hd__sdfrtp`` and ``sdfxtp``). The
clock gates pass the clock while ``scan_enable`` is high, so every gated bank
shifts. The assignment of the 24 chains to the partitions and the top is given
in Correlator interface, Top-level ports. No chain mixes the two clocks, no
chain ends on a synchronizer's first stage and no chain is longer than 700
flip-flops.

Floorplan
---------

The floorplan follows the data flow from the south edge northwards.

.. list-table::
   :header-rows: 1

   * - row, south to north
     - contents
   * - south edge
     - the pins, hits in board order across the partition row
   * - south strip
     - ``hit_input``, ``candidate_merge``, ``anode_window``, ``coincidence``
       and the stream's output registers
   * - partition row
     - ``u_slice0`` to ``u_slice3``, all R0, channels of 40 um
   * - band
     - record write, accept queue, read sequencer, read capture and word
       select, under the SRAMs' port-0 pins
   * - SRAM row
     - SRAM 0 (MY) and SRAM 1 (R0) facing each other across a 60 um channel,
       a gap of 20 um, SRAM 2 (MY) and SRAM 3 (R0) across another 60 um
       channel, and 20 um to each die edge
   * - north strip, at least 40 um
     - ``control_registers``, the AXI pins over the middle of the edge and the
       ties of the SRAMs' port-1 pins

The hit pins run in board order, which is also the order of the half-strips.
Each half-strip takes three pins, about 18 um of edge, while a slice spends
about 17.5 um of width per key, so every slice's own hits enter right below it
and only the five half-strips of overlap on each side come from further away.
The ``hit_beat`` pins of each partition are on its south edge in the same
order. ``l1a`` and ``anode_stub`` are at the west end, ``correlated_stub`` and
the stream at the east end and the test pins at both ends. All partition
signal pins are on the partition's south edge.

Mirroring SRAM 0 and SRAM 2 puts the port-0 control pins of each pair on the
two sides of one 60 um channel, and the port-0 data pins on the bottom edge of
every macro face the band. Port 1 has pins on the east, north and bottom
edges. They are only tied off, which is what the 20 um gaps and the north strip
are for. The gaps and channels hold repeaters only and are soft-blocked for
other cells.

Partitions route on met1 to met4. The top routes signals on met1 to met4 in its
own area and the channels, and carries its grid on met5. A partition has met1
rails and met4 straps, with its ``VPWR`` and ``VGND`` pins on met4. The top has
met1 rails and met4 straps in its own area and met5 straps across the whole
die, which join the partitions' met4 pins and the SRAMs' ``vccd1`` and
``vssd1``. The block is fed at both ends of every met5 strap, on the west and
east edges, and the IR analysis uses those feed points with 6 mA per SRAM on
``VPWR``.

Sizes and outline
-----------------

Every size here is a first estimate until it is measured, and the die area is
fixed from the measured placed areas at RTL freeze. Utilization is the
standard-cell area, with taps, buffers and the clock tree and without fill and
decap, over the core area less the partitions, the SRAMs and their keep-outs.
We count the channels and SRAM gaps as keep-outs, because they take repeaters
only.

.. list-table::
   :header-rows: 1

   * - item
     - estimate
   * - partition, ``PATTERNS`` = 5
     - 17,000 cells, about 190,000 um2 with scan
   * - partition after taps, clock tree and repair
     - about 225,000 um2
   * - partition core at 50%
     - about 450,000 um2, about 700 x 645 um
   * - top's own logic
     - 15,000 cells, about 185,000 um2 with scan and about 220,000 um2 after
       taps, clock tree and repair
   * - top area needed at 44%
     - about 500,000 um2
   * - SRAM
     - 683.1 x 416.54 um, 1.14 mm2 for all four
   * - SRAM row with channels and gaps
     - about 2,910 um
   * - strips (south, band, north)
     - about 170 um of full die width
   * - die
     - about 2,930 x 1,240 um, 3.6 mm2

The SRAM row sets the width. Four macros take 4 x 683.1 = 2,732.4 um, the two
channels between facing pairs 2 x 60 = 120 um and the three gaps 3 x 20 =
60 um, which makes 2,912.4 um. The four partitions and their three 40 um
channels should fill the same width, so each partition is (2,912 - 120) / 4,
about 700 um wide, and its 450,000 um2 core is then about 645 um high. The
partition row is 4 x 700 + 120 = 2,920 um, and with its margins the die is
about 2,930 um wide.

The utilization targets set the height. The top needs 220,000 / 0.44, about
500,000 um2, and across 2,930 um that is about 170 um of strips, at least 40 um
of which is the north strip. The die is then 170 + 645 + 416.5, about 1,232 um
high, or about 1,240 um with the core margins. Its aspect ratio is about
2.4:1, not 2:1. A 2:1 die of the same width would be 1,465 um high, its strips
would grow to about 400 um and 1.18 mm2, and the top would sit near 19%
utilization (near 16% if the channels and gaps were counted as free area).
With the SRAMs north of the partitions, no arrangement reaches 2:1 at 50% and
44%, so we keep the utilization targets and accept the outline.

Routing changed that picture. Strips sized for their cells overflowed in
global routing, because their height has to carry their horizontal wiring.
Measured on the routed top of 66f3c20 (run record Top-level data-flow
placement), the south strip carries about 413 tracks at its densest cut, most
of them the merge and coincidence nets and the candidates, and the band about
290, mostly the SRAM buses. At about 2.4 usable tracks per um that is some
300 um of strips, against the 140 um that 44% leaves at this width, so the
routed top sits at 19.1% with a 2.30:1 outline and a die of 3,790,846 um2
against the goal of 3,251,000 um2. Placing the south strip's logic by data
flow lengthened its wiring, and moving the stub and stream pins to the middle
of the south edge saved only 0.8% of the die (run record Top-level wiring out
of the strips). Reaching 44% needs less wire across those cuts, which means a
readout split per SRAM, a merge in two stages near the channels or met4
corridors through the partition. Even then 2:1 and 44% cannot both hold with
this macro row. Both stay open items.

Release 11.0's anode window line added about 2,700 cells to the middle of the
south strip. At 400 tracks the detailed route gathered most of its violations
there, as met1 shorts where the placement filled 40 to 100% of each 20 um
square, and it did not finish within a session. The south strip is therefore
sized for 460 tracks, 193.12 um, and the die is 2,952.74 x 1,311.04 um,
3,871,160 um2, 2.1% larger, as measured on the routed top of ed301ea (run
record Release 11.0 build). The die-area goal and the 2:1 outline stay open
items at that size.

The partition channels carry all of the top's north-south traffic. A 40 um
channel holds 86 met2 tracks at 0.46 um and 43 met4 tracks at 0.92 um, 129
vertical tracks in all, and we plan half of them, 64 a channel, for signals.
The three channels then take 192 signals on 387 vertical tracks, of which
about 250 remain usable after the global router's usual layer adjustments.
The full record north and a full record read back south would need about 256
alone, which is why the record goes north in two 64-bit
halves, the accept queue, read sequencer and word select sit in the band, and
only the 32-bit stream with its valid, last and ready signals comes back. The
configuration going south and the status coming north make up most of the
rest. The floorplan check script counts the signals through each channel.

Left to itself, the router does not spread this traffic evenly. The record
builder sits in the middle of the south strip and the read sequencer above
channel 2-3, so in release 7.0 channels 1-2 and 2-3 carried 80 and 83 nets
and channel 0-1 carried one. The top's global route stage therefore counts
the crossings after its first route, and while channel 1-2 or 2-3 is over 56
it takes record bits through channel 0-1 and stream bits round the
partition row's east end, each through a repeater placed in its new
crossing. These paths had 3.6 ns or more of setup slack, which easily pays
for a detour of up to about 1.2 mm. Release 8.0 routed 45, 51 and 44 nets
through the three channels (run record Top-level channel traffic).

Area after release 8.0
~~~~~~~~~~~~~~~~~~~~~~

Release 8.0's top misses its die-area goal by 17% (3,790,846 against
3,251,000 um2), and its utilization and outline rows miss with it, while the
partition is signed off and every other check of the top passes. At the routed
width of 2,952.7 um the macro rows take 960.5 um of height, so the goal leaves
140.5 um for the strips, about 344 routed tracks at 2.45 tracks per um. The
routed top needs 413 tracks at the south strip's densest cut, 290 in the band
and 110 in the north strip.

We sized a microarchitecture change against those cuts. It keeps
``control_registers`` in the north strip but moves the record and scan out of
it, gives each SRAM its own write and read-capture registers with a single
32-bit word passed along the band, and merges the candidates in two levels
under channels 0-1 and 2-3. Counted cut by cut, the north strip stays at its
40 um floor, the band falls to about 150 tracks (61 um for the word, half a
record, the address, configuration, scan and clock) and the south strip to 330
to 385 tracks (135 to 157 um). The two-level merge halves the 60 candidate
wires but leaves the 178 nets of the merge and coincidence cluster. That gives
236 to 258 um of strips and a die of 3.53 to 3.60 mm2, still 9 to 11% over the
goal. These figures are an estimate from the track counts, not a run, and
2.45 tracks per um is the routed top's figure (the floorplan is sized at 2.4). A denser partition or signal wiring on met5 would break other targets.
We therefore change no RTL for area. The die-area goal stays a listed miss at
release 8.0's figure with this cause, and so do utilization and outline.

Partition port budgets
----------------------

The partition is timed alone with one set of port budgets, and that one set
must hold in all four locations, so every budget is taken for the location
with the longest wire. An input budget is the time used outside the partition
before the port, the driving register's clock-to-output delay plus the wire. An
output budget is the time needed after the port, the wire plus whatever logic
and setup the capturing side has. At ss we count 0.8 ns from clock to output,
0.5 ns of setup and 1.2 ns per mm of buffered wire. The budgets below are those
of ``constraints/pattern_finder.func.sdc``.

.. list-table::
   :header-rows: 1

   * - ports
     - other end
     - wire
     - budget
   * - ``hit_beat``
     - the top's hit registers below the slice
     - 0.3 mm
     - input 1.2 ns
   * - ``hit_first``, ``rst_n``, ``cfg_threshold``, ``cfg_stretch``
     - the top's registers near the row centre
     - 1.6 mm
     - input 2.8 ns
   * - ``dead_west_in``, ``dead_east_in``
     - the neighbouring slice
     - 0.95 mm
     - input 3.2 ns
   * - ``dead_west_out``, ``dead_east_out``
     - the neighbouring slice
     - 0.95 mm
     - output 10.1 ns
   * - ``candidate0``, ``candidate1``
     - ``candidate_merge`` near the row centre
     - 1.6 mm
     - output 10.4 ns (10.1 ns before the one revision)
   * - ``scan_in``
     - the top's pins
     - 1.6 mm
     - input 7.6 ns
   * - ``scan_out``
     - the top's pins
     - 1.6 mm
     - output 8.2 ns

The hit beats get 0.8 + 0.3 x 1.2, about 1.2 ns, and the signals from the row
centre 0.8 + 1.6 x 1.2, about 2.8 ns, because 1.6 mm is roughly the distance
from the centre to the far end of an end slice. The merge needs most of the
cycle for its wire and its logic, so a slice has 2.0 ns from its clock to its
candidate pins, and 12.475 - 0.37 - 2.0 leaves 10.1 ns outside. The dead flags
share one cycle between two partitions around their 1.14 ns of wire. They leave
the driving slice from registers, so it gets the same 2.0 ns from its clock to
the pin as the candidates (an output budget of 10.1 ns), and the flags reach the
receiving slice's pin after 2.0 + 1.14, about 3.2 ns. That leaves the receiving
slice 12.475 - 3.2 - 0.37, about 8.9 ns, for its dead-time logic. The
scan pins take the top's own 5.6 and 6.2 ns plus 2.0 ns of wire.

The configuration actually comes from ``control_registers`` in the north strip
and reaches the partitions through the channels, a longer route than the
1.6 mm assumed for it. The budgets were revised once from flat timing with
extracted parasitics on both levels (run record Partition budgets, first
record): the configuration arrived with 3.8 ns to spare, and only the end
slices' candidates missed, by up to 0.19 ns. The candidates' budget went from
10.1 to 10.4 ns, so a slice now has 1.7 ns from its clock to those pins, and
every other budget stayed. The partition was closed again against that set
and the top rebuilt on its views. The set is frozen at commit ea855f7, and
the run record Partition budgets, second record gives each instance's port
slack before and after, in both modes.

Size parameter
--------------

``PATTERNS`` sets how many of the nine patterns of Correlator interface,
Patterns a slice evaluates. It is legal from 3 to 9 and planned at 5. The
pattern logic grows with it and the rest of the slice does not, so we set it
from the cell count measured in trial synthesis against the partition estimate
above. An odd value keeps every bent pattern together with its opposite.

Trial synthesis gave 10,619, 14,140, 16,235, 17,374 and 19,642 cells at 3, 5,
7, 8 and 9 patterns (runs/patterns_trial.rst). We set ``PATTERNS`` to 7, the
nearest odd value to the 17,000-cell estimate. The measured sizes replace the
first estimates above as follows: the partition synthesizes to 15,749 cells
with scan flops and places in a core of 688.6 x 533.1 um at 46.3%, and the
top's own logic synthesizes to 8,220 cells, about half the estimate. The die of
the trial placement is 2,919.2 x 1,117.9 um (runs/correlator_trial_place.rst).
These are trial figures, and the die area is fixed at RTL freeze (below).

Verification
------------

The reference model, ``model/correlator_model.sv``, is written from Correlator
interface alone. It works crossing by crossing and keeps the stretch, new-key,
dead-time, anode history and used-bit state, and the record buffer, queue and
written window. The self-checking top-level testbench compares the design's
stubs, records and stream words with it in every run. Every run prints the
latency measured at the pins as ``FIGURE latency_cycles``, and the workload run
also prints the sustained cycles per crossing as ``FIGURE cycles_per_crossing``,
which must not exceed 2.

.. list-table::
   :header-rows: 1

   * - run
     - covers
   * - ``workload``
     - sustained random tracks, anode stubs and accepts with ``readout_ready``
       mostly high over thousands of crossings, the throughput figure and the
       activity for power
   * - ``tracks``
     - single and neighbouring tracks, tracks on each slice boundary and at the
       chamber's ends, dead time inside a slice and across slice edges
   * - ``ranking``
     - anode assignment by distance, ties at equal distance, window mask and
       anode delay, a slice's second key just above another group's first key,
       ``anode_delay`` raised from 4 to 15 at beat 0 of crossing 39 and then
       lowered and raised again with no stub paired twice, and a lone stub
       picked at every position under every delay and left alone by the
       candidates that see it next (after a raise of four for positions 5 and
       6)
   * - ``readout``
     - lowest and highest legal latency, an illegal latency write, accepts
       just after a core reset, record windows above one, overwrites flagged in
       the trailer, latency and window changes while accepts wait, headers
       loaded at set cycles around the far end of the written window with the
       record count saturated, and ``readout_ready`` held low for 4,156
       crossings with one packet being sent, one at the sequencer and 14
       queued, every later packet flagged in its header and every packet in its
       trailer
   * - ``overflow``
     - a full accept queue, drops counted in the header and in ``STATUS``
   * - ``core_reset``
     - core reset alone in mid-traffic and mid-packet, at each phase of the
       clock pair and in each cycle of an AXI transfer, status access during it
       and the first access after it, and every half-strip of every layer hit
       just before a reset at threshold 1 and stretch 4
   * - ``axi_reset``
     - control reset alone in mid-traffic, at each phase and in each cycle of an
       AXI transfer, and the first access after it
   * - ``both_resets``
     - both resets together at the minimum length, first from whatever state
       several hundred cycles of junk at every input leave, then three times
       in traffic, each followed by an accept, a stream word and an AXI write
       and read in the first cycle after the release
   * - ``reset_cycles``
     - each reset alone at the minimum length, its pin falling in each of ten
       ``clk`` cycles around a transfer between the clocks, and the accesses
       of the first cycle after each release
   * - ``axi``
     - colliding write and read, byte strobes, unmapped addresses, status clear
       against an event, configuration writes during traffic
   * - ``phase``
     - missing and extra ``hit_first``, and a wrong ``hit_first`` from two
       cycles before to one cycle into a ``STATUS`` clear's handshake at both
       lock levels, where an event in either cycle of the handshake must win
   * - ``mask_boards``, after ``tracks``
     - each board masked alone in traffic and all five together, with the
       masked board's hits and their overlap into the neighbouring slice gone
       from the exact crossing that Correlator interface, Board mask gives
   * - ``mask_edges``, after ``ranking``
     - a noisy masked board beside tracks at its edges
   * - ``mask_resets``, after ``axi_reset``
     - a control reset and a core reset while boards are masked, and a
       ``board_enable`` change in the last cycles of a core reset (a write
       ending two cycles before the release, a control reset asserting there,
       and a write four cycles earlier) with ``hit_first`` high until the lock,
       which crossing 0 must take
   * - ``mask_register``, after ``axi``
     - byte strobes and legality of ``TRIGGER`` writes that carry the mask
   * - ``mask_phase``, after ``phase``
     - mask writes at both crossing phases
   * - ``mask_reset_sweep``, after ``reset_cycles``
     - the control reset pin falling in each of ten cycles around a hold load
       with ``board_enable`` at 0x1B, at both lock phases
   * - ``trigger_read_write``, after ``readout``
     - a ``TRIGGER`` read accepted in the cycle of a ``TRIGGER`` write returns
       the old value (whole word, byte 1 alone, a refused write)
   * - ``threshold_one``, after ``overflow``
     - one- and two-layer tracks on keys 18 and 19 of every slice at threshold
       1, and lone hits at threshold 2
   * - ``field_strobes``, after ``both_resets``
     - each byte strobe of every register field on its own
   * - ``dead_neighbours``, after ``core_reset``
     - dead time onto every neighbouring key, and a key new again inside its
       own dead time
   * - ``stretch_probes``, after ``crowded``
     - hits at the end of a stretch of three and four crossings

A mask run follows its base run in the same simulation (``+then=NAME``),
because the sign-off tool takes at most twelve runs for a bench.

Sign-off draws its mutants once. A third draw of the top (``--seed 3``) left
four survivors, and two are now caught: a stuck rank bit in a slice's
best-two compare (the second key check in ``ranking``) and the low bit of the
saturated records-written count toggling (the window-end pairs in
``readout``). The other two change no output under any input that the
interface allows, so no test is written for them, and the same draw on the RTL
after release 10.0 leaves the same two:

* The term of slice 3's second candidate for candidate 2 in the merge's
  second-place selection only matters when exactly two candidates, one of
  them candidate 2, are ahead of candidate 7. A candidate of index 4 or above
  is always ahead of it (slice 3's first candidate, or the slice 2 candidate
  that suppressed it), so the same count is already reached. The proof in
  sign-off does not know that ``best_two`` always gives a valid first
  candidate graded at least as high as its second.
* Slice 1's ``stage_enable`` without its reset is loaded from
  ``crossing_start``, which the core reset holds at 0, so it is clear after
  the 8 ``clk`` cycles of reset that the interface requires. Only a core reset
  of one to six cycles, which the interface forbids, would show it.

Sign-off runs the same testbench on the RTL and on the netlists. Beside it we
run a scan shift simulation through every chain, a four-state simulation in
which no control output is unknown after reset, flat timing across both levels,
the floorplan check script on the placed design and the utilization figures of
both levels' routed designs.

Reset runs
~~~~~~~~~~

Every reset rule of Correlator interface, Resets has a self-checking run. In
all of them the stubs, records and stream words are compared with the model.
``correlated_stub`` and the stream must be quiet from the fourth cycle after
the core reset pin falls until the release, and the AXI ready and response
outputs from the sixth cycle after the control reset pin falls. AXI responses
are checked against the cycles in which the synchronized core reset is surely
asserted or surely released. No reset pin edge lands within 0.4 ns of a
rising clock edge, so the bench knows the first cycle after each release.

.. list-table::
   :header-rows: 1

   * - requirement
     - run
     - how it is checked
   * - each reset alone, in mid-traffic
     - ``core_reset``, ``axi_reset``, ``reset_cycles``
     - random tracks, anode stubs and accepts run through the reset, and in
       ``core_reset`` a packet is cut after its header and two record words
   * - nothing of the trigger path survives a core reset
     - ``core_reset``
     - all 960 hits of a crossing are set just before the reset at threshold 1
       and stretch 4, so a single stretch counter left set reports a key in
       the first crossings after the lock, where the model has none. This
       catches the mutant in which one stretch counter of ``u_slice2`` loses
       its reset.
   * - access in the first cycle after the release, AXI write and read
     - ``both_resets``, ``reset_cycles``
     - a write and a read are at the pins in the first ``axi_clk`` cycle after
       the synchronized control release and must be accepted in the next one
   * - the same after a core reset, at the ports the core owns
     - ``core_reset``, ``both_resets``, ``reset_cycles``
     - ``hit_first`` locks the phase in the first cycle, that crossing carries
       an accept whose packet is checked, ``readout_ready`` is high from the
       release, and a ``STATUS`` clear and read at the pins as the pin rises
       must answer OKAY at the first handshake
   * - minimum length, each reset alone
     - ``reset_cycles``
     - 40 pulses of exactly 100 ns
   * - minimum length, both together
     - ``both_resets``
     - four pulses of exactly 100 ns at random offsets
   * - reset from a random state
     - ``both_resets``, and every run in sign-off's netlist simulations
     - the first reset follows junk at every input, the AXI slave included,
       which fills the accept queue and sets the status flags, and ``STATUS``
       must read no overflow and no drops after it. The netlist simulations
       start every run from three random states and from all ones.
   * - a reset in each cycle of a transfer between the clocks
     - ``reset_cycles``
     - each pin falls in each of ten ``clk`` cycles around two transfers, so
       the synchronized reset asserts in every cycle from before the request
       to after the response. One transfer writes ``TRIGGER`` (configuration
       to the core) and reads ``STATUS`` (status to the slave), the other
       clears ``STATUS`` (a pulse to the core) and reads ``CROSSING``. The
       configuration is read back after each reset.
   * - no unknown from SRAM read data reaches a control output
     - ``make four-state``
     - the gate-level run below, with packets that carry X words from the
       SRAMs while ``readout_ready`` stalls

A control reset in ``reset_cycles`` writes only the values the registers
already hold, because a write that the pin cuts short may still take effect
for a cycle before the synchronized reset, and the model cannot know it.

Four-state simulation
~~~~~~~~~~~~~~~~~~~~~

The four-state simulation of both routed netlists starts from all X with both
resets low for 200 ns and then runs 120 crossings with a six-layer track in
every fourth one. At the top, ``readout_ready`` stalls about half the time.
Seven accepts at the reset latency of 128 ask for records that were never
written, so the SRAM model returns X and those words reach ``readout_data``.
``READOUT`` is then set to latency 16 and window 7, and two more accepts read
written records. Besides every control output being known from 100 ns on, the
run fails unless each accept gives a packet and at least one word with X data
reaches the stream. Its negative case ties ``l1a`` low in a copy of the top's
netlist.

On the routed netlists of 66f3c20 the top fails this run. ``readout_valid``
and ``readout_last`` turn X after the first packet, because the read
sequencer's ``fetch_remaining`` counter has no reset and the synthesized logic
of its bit 0 reads the old value on both sides of an OR when the counter loads,
which a four-state simulation cannot resolve. In silicon the counter is always
loaded before it is used. The miss stays open until the counter gets a reset
or the netlist no longer has that structure.

RTL freeze
----------

The RTL is frozen at commit 799edf9, the last commit that changed ``rtl/``,
after the first routing of both levels. From here on an RTL change needs a
reason from a report, a review finding or a failing test, and its commit
message names it. The run record Top-level first route gives two such
candidates: the ``readout_ready`` input reaches the read sequencer's state
logic through about 4 ns of logic and misses setup by 1.26 ns, and the record
halves cross the partition row into the band with 1.0 ns too little. The first
is an RTL change, the stream slice (Correlator design review, I6), made with
the sign-off slack report of release 1.0 as its reason. The second is an
undriven long wire (a buffer on 0.9 pF), which repair on the global routes
fixes in the layout. The four-state run with readout traffic gave a third
reason, and the read sequencer's fetch count gained its reset (Correlator
design review, I7). Both changes are in commit 5c7d4a9, which was the RTL's
frozen state up to release 9.0. Release 10.0 takes the board mask into the RTL
(Board mask below) in commit 3fa0a23, which is its frozen state now.

The measured areas fix the die as a goal:

.. list-table::
   :header-rows: 1

   * - level
     - placed cell area
     - routed cell area
     - outline
   * - ``pattern_finder``
     - 163,790 um2, 16,251 cells
     - 177,054 um2, 17,350 cells
     - 700.0 x 544.0 um
   * - ``correlator`` (own cells)
     - 144,212 um2, 11,092 cells
     - 164,049 um2, 12,511 cells
     - 2,952.7 x 1,283.8 um, 3.79 mm2

The die is 23 um wider than the first estimate because the gap between the
SRAM pairs grew from 20 to 60 um, and 44 um higher because each strip is as
high as its horizontal wiring needs (Correlator design review, I4). The top's own cells fill 19.1% of the area outside
the macro rows, against the 44% target.


Board mask
----------

A front-end board or its link can turn noisy in operation, and the trigger then
needs a way to keep that board's hits out without a new layout. Release 9.0
adds ``board_enable`` in ``TRIGGER`` bits 12:8 (Correlator interface, Control
registers). While bit ``b`` is 0, the 96 bits of board ``b`` in each beat are
taken as zero at the hit registers. Masking the hits rather than the slices
matters because boards 1 to 3 each feed two slices, and because a masked board
then gives no candidates, no overlap into its neighbour and no dead-time flags
(Correlator design review, E1 and E2). The mask is held for a whole crossing,
so a write never splits the two beats of one crossing (E5). Latency stays at
13 cycles.

Release 9.0 made this change as a netlist edit on release 8.0's routed top, so
that the rest of that layout stayed as signed off (run record Board mask ECO).
From release 10.0 the RTL holds the mask, and the top is built from it like
any other RTL. The 569 cells of the mask logic sit in the south strip beside
the hit registers, and the five ``board_enable`` bits in the north strip.

The hold has no reset. It loads ``board_enable`` at the clock edge that ends the cycle in which
the pins carry a crossing's second beat. Once the phase is locked that is the
cycle with ``crossing_start`` high, since ``crossing_start`` is high while the
pin registers hold beat 0. Before the lock the hold follows the field in every
cycle except the one in which the ``hit_first`` pin (not its register) starts
the first crossing. The field's register changes at the ``axi_clk`` edge that
ends the write's handshake cycle, and the hold samples the old value at that
same edge. A new value therefore applies from the first crossing whose beat 0
is at the pins in a cycle that begins after that edge. With beat 0 in the cycles
that begin on an ``axi_clk`` edge, the crossing whose beat 0 begins at the
write's edge keeps the old value and the next one takes the new value. With
beat 0 in the other cycles, the crossing whose beat 0 begins one ``clk`` cycle
after the write's edge takes the new value. A write that changes the threshold
and the mask together changes the threshold for the crossings already in the
pipeline, as before, and the mask from the next crossing boundary.

Only the hits are masked. Candidates near a board's edge can still be keyed
inside a masked board, because a bent pattern at half-strip 32 reaches live
hits at half-strips 27 to 31 of board 0. Hits that the stretch already holds
also fade out over up to the programmed stretch after the mask applies.

The field's path from the north strip to the hold is an ``axi_clk`` to ``clk``
path of one ``clk`` period, like every other configuration field, and the
hold's fanout to the mask gates is a ``clk`` path of a full period. None of
the new paths has an exception.

Release 10.0 build
------------------

Release 10.0 builds the top again from the RTL with the mask. The partition is
not rebuilt, and the floorplan, pins, macro places, power grid, channel plan
and global-route steering are release 8.0's. The build fixes three weaknesses
that an edit of release 8.0's layout could not reach: the partitions' clock
pins, the hold margin at the ports and the lack of spare cells.

Partition clock pins
~~~~~~~~~~~~~~~~~~~~

In release 8.0 one leaf buffer drove the clock pins of ``u_slice0`` and
``u_slice1`` from 874 um away, and they saw 0.72 ns of edge at ss. The
partition's views were written for 0.80 ns, so every path through a partition
carried that slow edge. Each clock pin now has a ``clkbuf_16`` of its own,
placed 8 um south of the pin in the south strip (13 to 16 um away after
legalization), which drives nothing but the pin. The pin presents 0.114 pF (the
partition's view), and the buffer drives it with 0.20 ns of edge at ss, 0.12 ns
at tt and 0.09 ns at ff on the placed trial. The partition's views are written
for 0.22, 0.14 and 0.10 ns, about 10% over the worst pin, and the views stage
of the top fails where the routed top delivers more.

The buffer goes in before the trees are built, so the builder balances the
partitions' branches with the buffer in them. The builder skips a clock net
that already holds one of its own clock buffers (CTS-0105), so the buffer is
inserted as ``buf_16`` and becomes ``clkbuf_16``, a narrower cell with the same
drive, once the trees are built. The buffer takes 0.35 to 0.49 ns at ss from
its input to the pin, and the sharper edge takes 0.22 ns off the partition's
own mean latency (2.435 ns at 0.80 ns of edge, 2.218 ns at 0.22 ns). The
builder balanced the top's registers against the partitions' later pins by
delaying its own leaves. On the placed trial the top's mean arrival at ss rose
from 5.09 to 5.46 ns and the partitions' pins from 2.75-3.06 to 2.96-3.29 ns,
and the port registers came within 0.415 ns of the mean, against 0.557 ns
without the pin buffers on the same placement. Handing the builder views whose
insertion had the buffer's delay taken off kept the top's leaves at release
8.0's latency, but left the coincidence output registers 0.486 ns from the
mean. That trial failed the bound below, so the flow leaves the latency to the
builder, and the top's leaves do not keep release 8.0's latency.

The builder's own balance was not good enough for the port registers. On the
first build's placement its tree left the anode window's delay line, a gated
bank whose gate sits high in the tree, 0.395 ns before the mean at ss, and
routing took that bank to 0.583 ns before it, which sign-off failed. On the
placement with the spare cells it left hit registers 0.488 ns after the mean,
because one branch reached eight of their leaves over 0.47 pF of wire with
0.70 ns of edge. The tree stage therefore trims the port registers after the
builder, round by round. An early port register's clock gate, or the register
itself where no gate feeds it, gets a ``clkbuf_2`` at its clock input until it
lies within 0.10 ns of the mean at ss. A late register's clock gate takes its
clock from one buffer further up. Delaying a large early bank also moves the
mean later, which brings the late ungated hit registers in. On the first
build's placement the furthest port register went from +0.415 to +0.279 ns
with 139 cells, and on the spare cells' placement from +0.488 to +0.399 ns with
107 cells (placement estimates).

The tree stage fails when a pin buffer lies more than 50 um from its pin, or
when any port register of the top lies more than 0.45 ns from its clock's mean
arrival at ss or ff. The pin buffers are then made dont-touch and fixed, so that
no repair sizes or moves them. Sign-off allows 0.5 ns at every corner, and release 8.0's
furthest port register moved from 0.380 ns at its tree stage to 0.398 ns on
the routed wires, so 0.45 ns leaves room for the routes. The port registers
are found by walking the netlist from each input port to the registers that it
reaches through logic, and from each output port back to the registers that
drive it, leaving out only the test pins. The scan ports count, as in
sign-off, so each chain's first and last flop are port registers.

Hold at the ports
~~~~~~~~~~~~~~~~~

Sign-off counts the ``clk`` port delays from the mean clock arrival of the
top's own registers. Flat timing counts them from the mean of all registers,
and the four partitions hold 4 x 2,580 = 10,320 registers against the top's
2,665, so the partitions weigh 79% in that mean. A path repaired against one
mean can then miss against the other. The flow's repair therefore times every
``clk`` port against the harder of the two. An input's hold and an output's
setup count from the earlier mean, and an input's setup and an output's hold
from the later one. The flat mean is worked out in the flow from the
partitions' clock pin arrivals and the partition's register count and mean
latency behind its pin, which a small STA run measures on the routed partition
at ss and ff (``scripts/partition_latency.tcl``), with the edge that the
partition's views are written for at its pin and the mid-point of early and
late arrival that sign-off takes for its mean. One delay serves both corners,
so each bound takes the most adverse shift over the two: the earliest for an
input's ``-min`` and an output's ``-max``, the latest for an input's ``-max``
and an output's ``-min``, and none where the flat mean is on the other side.
The port budgets' ``-min`` delays are 0 ns. On the placed trial the flat mean
was 0.112 ns earlier than the top's at ss and 0.042 ns earlier at ff, so the
inputs' hold delays and the outputs' setup delays moved by 0.112 ns and the
rest stayed. Using the ss figure at ff repairs the inputs' hold by 0.07 ns more
than flat timing at ff needs.

Every hold path of the top must keep 0.03 ns beyond the 50 ps uncertainty,
at every corner in sign-off (a goal of the top's configuration) and at ff in
flat timing (a bound of its check). The SRAM has a typical view only, with a
10% early derate, so the hold figures of the SRAM's paths are estimates. The flow repairs hold with 0.05 ns of margin
after the trees and on the global routes, and with 0.06 ns in the ECO rounds on
the extracted wires, so 0.03 ns leaves 0.02 to 0.03 ns for the differences
between the flow's timing and sign-off's. Setup stays at zero or above in both.

Spare cells
~~~~~~~~~~~

A metal-only change needs cells that are already placed. The top gets 52
spare groups (26 in the south strip, 23 in the band and 3 in the north strip),
728 cells with their ties, about 4% of the top's own cells. Each group holds two scan flops with
reset (``sdfrtp_1``), two ``nand2_1``, two ``nor2_1``, two ``inv_1``, a
``mux2_1``, an ``and2_1``, an ``a21oi_1``, an ``o21ai_1`` and an ``xor2_1``,
13 cells, with a ``conb_1`` whose low output ties every input. The flops'
clock, reset, data and scan pins are tied too, so they sit off the clock tree
and in reset. The outputs are open. No spare joins a scan chain, and repair
never sizes or uses one (they are marked dont-touch).

A splice costs about twice the distance to the spare in wire, out and back,
and 0.5 mm of met2 and met3 adds about 0.6 ns at ss. Every register of the
top's own logic must therefore have a group within 150 um (Manhattan distance
from the register's centre to the group's centre), which bounds the added
wire at about 0.3 mm. In the south strip, 193.1 um high, a group at mid-height
covers registers up to 97 um above or below it and so 53 um to either side,
which puts the groups about 107 um apart along the strip. In the band (116.7
um) the reach along it is 92 um, so the groups stand at most 183 um apart, and
the control registers in the north strip need only a few. In the merge and coincidence cluster and beside the readout
registers, where the paths are shortest of slack, the groups cover a radius
of 100 um instead. The cover aims 10 um inside both radii, since later stages
still move the registers a little, which is why it needs more groups than
the radii alone would give. The groups are placed from the registers' places after
global placement and scan stitching, are legalized with the rest and are then
fixed, so that no later stage moves them. The routed check reports the largest
register-to-group distance and fails above 150 um.

A metal change that uses a spare flop joins its clock pin to the nearest leaf
of its own clock that clocks the registers of the same stage, behind the same
clock gate where that stage is gated, moves its reset pin from the tie to the
stage's synchronized reset, and stitches it into that clock's chain, so the
chain rule still holds after the change. The spares are single-drive cells and
carry no antenna diode, so a long splice may need a second spare as a repeater,
and a new wire onto a spare's gate must stay within the antenna ratio on its
own. A change of a few gates and up to two flops can
then be made in metal and vias on paths with some slack. On the paths with the
least slack (the candidate merge, the coincidence assignment and
``readout_ready``) even 150 um of added wire costs more than their margin, so a
change there needs its timing worked out before it is promised.

Last routing violations
~~~~~~~~~~~~~~~~~~~~~~~

The router's last iterations can hold a few violations for hours: on release
11.0's top, 11 met1 shorts stayed from iteration 32 to iteration 53, and some
of those iterations ran over 20 minutes on one thread (run record Release 11.0
build). The route stage therefore ends the router's iterations at 29 and
mends what is left on the routed database in sessions of its own, four at
most. Each session takes out the wires of the signal nets named in the
violations and routes them again, twelve iterations a session, while every
other wire stays; a session that stops on a pin without an access point
(DRT-1231) takes out the wires of the nets around that pin, and the next
session routes them. An ECO round whose detailed route ends with violations
has them mended the same way, from the database that its route session left.

ECO rounds
~~~~~~~~~~

The routed top goes through up to five ECO rounds on its extracted wires:
antenna diodes, slew, hold and functional setup repair, each closed by an
incremental detailed route of the nets that it touched. Each round runs in two
sessions. The repair session makes the edits, legalizes only the new and
resized cells, starts and ends the incremental global route and writes the
database. The route session reads it, runs the detailed route, extracts the
wires and reports. The router keeps its state after an error, so a route that
stops on a pin without an access point (DRT-1231) is not retried in the same
session: the route session takes out the wires of the nets around the pin,
writes the database again and ends, and a new session routes it, four at most.
In the third release 10.0 attempt the retry in the same session began at the
stopped route's 2,402 violations and never came below 2,423; from a new
session the same round routed clean (run record Release 10.0 build).

Antenna diodes in the cell view
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's cell LEF gives the pin of its antenna diode, ``diode_2``, a gate
area equal to its diffusion area (0.4347 um2), though the cell draws no gate.
The router's antenna check and repair add that area to the gates of the net,
so each diode that the repair puts on a net lowers the net's ratio as a gate
would, on top of raising the limit as a diode does. The flow's OpenROAD
sessions of both levels therefore read the kit through a run-time view of it
(``scripts/cell_lef.sh``, under ``build/kit``) in which every entry is a link
to the kit's own except the cell LEF, a copy without that one line; the
partition's abstract, which sums the gate area behind each input from the same
LEF, counts no diode as a gate. On the routed partition of
b6a4ce2's flow, read with the copy, the check finds two nets over the ratio
that it passed with the kit's view: ``net1028`` into ``_26825_/D`` has a met3
side-area ratio of 3,053 against 2,774 with its one diode, which the kit's
view had put at 818. With the copy, the partition's global-route antenna
rounds end at 0 nets and its route stage's antenna check at 0 after one round
of diodes (route stage, 2,027 s); ``net1028`` ends with twelve diodes.
