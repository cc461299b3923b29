Correlator interface
====================

The correlator takes one chamber's comparator hits and anode stubs every bunch
crossing and sends the best two correlated stubs to the sector link. This
document gives everything that is seen at the ports and registers of the
``correlator`` top level and of the ``pattern_finder`` partition. It is the
reference for the testbench and the reference model.

Clocks and cycles
-----------------

``clk`` runs at 80.16 MHz (12.475 ns). ``axi_clk`` runs at 40.08 MHz
(24.95 ns) and its rising edges coincide with every second rising edge of
``clk``. Both come from one clock generator and are timed together. In scan
shift both clocks run at 25 MHz.

A bunch crossing lasts two ``clk`` cycles and is delivered as two beats. In
this document cycle 0 of a crossing is the ``clk`` cycle in which its beat 1 is
at the pins. The beat is captured by the rising edge that ends cycle 0. A
register "at cycle k" captures at the edge that ends cycle k-1 and drives its
value during cycle k. Beat 0, the anode stubs and ``l1a`` are at the pins in
cycle -1.

Top-level ports
---------------

All ports are synchronous to the clock given, except the two resets.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``axi_clk``
     - in
     - 1
     -
     - control clock
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - control reset, active low
   * - ``hit_data``
     - in
     - 480
     - ``clk``
     - one beat of comparator hits
   * - ``hit_first``
     - in
     - 1
     - ``clk``
     - high while ``hit_data`` carries beat 0
   * - ``anode_stub``
     - in
     - 32
     - ``clk``
     - two anode stubs, sampled with beat 0
   * - ``l1a``
     - in
     - 1
     - ``clk``
     - level-1 accept, sampled with beat 0
   * - ``correlated_stub``
     - out
     - 64
     - ``clk``
     - best (bits 31:0) and second (bits 63:32) correlated stub
   * - ``readout_data``
     - out
     - 32
     - ``clk``
     - readout stream word
   * - ``readout_valid``
     - out
     - 1
     - ``clk``
     - stream word valid
   * - ``readout_last``
     - out
     - 1
     - ``clk``
     - marks the trailer, the last word of a packet
   * - ``readout_ready``
     - in
     - 1
     - ``clk``
     - the receiver takes the word
   * - ``s_axi_*``
     - 
     - 
     - ``axi_clk``
     - AXI4-Lite slave, listed below
   * - ``test_mode``
     - in
     - 1
     - static
     - scan test; bypasses the reset synchronizers
   * - ``scan_enable``
     - in
     - 1
     - both
     - shift enable of every chain
   * - ``scan_in``
     - in
     - 24
     - both
     - chain inputs
   * - ``scan_out``
     - out
     - 24
     - both
     - chain outputs

The AXI4-Lite ports are ``s_axi_awaddr[7:0]``, ``s_axi_awvalid``,
``s_axi_awready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``,
``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_bresp[1:0]``, ``s_axi_bvalid``,
``s_axi_bready``, ``s_axi_araddr[7:0]``, ``s_axi_arvalid``,
``s_axi_arready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``,
``s_axi_rvalid`` and ``s_axi_rready``. The protection signals are not
implemented.

Scan chains 0 to 15 belong to the partitions (``u_slice0`` takes chains 0 to 3,
``u_slice1`` 4 to 7 and so on), chains 16 to 22 are the top's own chains on
``clk`` and chain 23 is the top's chain on ``axi_clk``. Until the chains are
stitched, ``scan_out`` reads zero.

Comparator hits
---------------

A crossing carries 6 layers of 160 half-strips. Beat 0 carries layers 0 to 2
and beat 1 carries layers 3 to 5. Within a beat, bit ``3*h + l`` of
``hit_data`` is half-strip ``h`` (0 to 159) of layer ``l`` of beat 0, or of
layer ``l + 3`` of beat 1. Written by front-end board ``b`` (0 to 4) and its
strip ``s`` (0 to 31), that is bit ``96*b + 3*s + l`` for half-strip
``32*b + s``, so the board order and the half-strip order are the same. The
``hit_data`` pins lie on the south edge in bit order from west to east.

``hit_first`` is high in the cycle in which beat 0 is at the pins. After a core
reset the block ignores hits until it sees the first ``hit_first``, which locks
the crossing phase: that cycle carries beat 0 of crossing 0. From then on the
phase runs free, one crossing every two cycles, and ``hit_first`` is only
checked. A missing ``hit_first`` (low in a beat 0 cycle) or an extra one (high
in a beat 1 cycle) changes nothing in the processing and sets the sticky
``phase_error`` status flag. To realign the phase, the core is reset. The
crossing number counts the crossings since the lock and wraps at 4096.

Anode stubs
-----------

``anode_stub[15:0]`` is stub 0 and ``anode_stub[31:16]`` is stub 1. They are
sampled in the cycle of beat 0.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15
     - valid
   * - 14:13
     - quality (0 to 3)
   * - 12
     - accelerator flag (stored in the record, not used for matching)
   * - 11:5
     - key wire group
   * - 4:0
     - bunch crossing

Level-1 accept
--------------

``l1a`` is sampled in the cycle of beat 0, once per crossing, and its value in
beat 1 cycles is ignored. An accept in crossing ``A`` asks for the records of
crossings ``A - L`` to ``A - L + W - 1``, where ``L`` is the accept latency and
``W`` the record window at the time of the accept. Accepts are ignored before
the phase lock and while the core is in reset.

Pattern finder
--------------

Each partition (slice ``i``, 0 to 3 from west to east) owns keys ``40*i`` to
``40*i + 39`` and sees half-strips ``40*i - 5`` to ``40*i + 44``. Half-strips
outside 0 to 159 read as zero. Keys are numbered within the slice from 0 to 39
(local key ``k`` is half-strip ``40*i + k``).

Hit stretch
~~~~~~~~~~~

Each hit is held for ``S`` crossings, where ``S`` is 1 to 4 (field
``stretch + 1``). The stretched hit in crossing ``N`` is the OR of the hits in
crossings ``N - S + 1`` to ``N``. ``S`` is the stretch in force in crossing
``N``, so a change also applies to hits already held.

Patterns
~~~~~~~~

``PATTERNS`` patterns are used, numbered from 0, of the nine below. A pattern
gives each layer a range of half-strip offsets from the key. The pattern finds
a layer when any stretched hit of that layer lies in its range, and its layer
count is the number of layers found (0 to 6). Layer 2 is the key layer, and
every pattern takes only the key half-strip there, so a track lights its own
key with one layer more than the keys beside it. A lower pattern number is the
better rank. Patterns above 0 come in pairs of opposite bend.

.. list-table::
   :header-rows: 1

   * - pattern
     - layer 0
     - layer 1
     - layer 2
     - layer 3
     - layer 4
     - layer 5
   * - 0
     - -1..1
     - -1..1
     - 0..0
     - -1..1
     - -1..1
     - -1..1
   * - 1
     - -2..0
     - -2..0
     - 0..0
     - -1..1
     - 0..2
     - 0..2
   * - 2
     - 0..2
     - 0..2
     - 0..0
     - -1..1
     - -2..0
     - -2..0
   * - 3
     - -3..-1
     - -2..0
     - 0..0
     - 0..2
     - 1..3
     - 2..4
   * - 4
     - 1..3
     - 0..2
     - 0..0
     - -2..0
     - -3..-1
     - -4..-2
   * - 5
     - -4..-2
     - -3..-1
     - 0..0
     - 0..2
     - 2..4
     - 3..5
   * - 6
     - 2..4
     - 1..3
     - 0..0
     - -2..0
     - -4..-2
     - -5..-3
   * - 7
     - -5..-3
     - -3..-1
     - 0..0
     - 1..3
     - 3..5
     - 5..5
   * - 8
     - 3..5
     - 1..3
     - 0..0
     - -3..-1
     - -5..-3
     - -5..-5

Candidate order
~~~~~~~~~~~~~~~

Candidates are compared by more layers first, then the lower pattern number,
then the lower key. This order is total, and it is used by ``key_select``,
``best_two`` and ``candidate_merge`` alike.

Key selection
~~~~~~~~~~~~~

For each key and crossing ``N``:

1. The key's best pattern is the pattern with the most layers, the lower
   pattern number on a tie. The key is *above threshold* when that layer count
   is at least the threshold ``T`` (1 to 6).
2. The key is *new* when it is above threshold in crossing ``N`` and was not in
   crossing ``N - 1``. In the first crossing after the lock, every key above
   threshold is new.
3. The key is *eligible* when it is new and not dead.
4. An eligible key is *reported* unless another eligible key of the same slice
   within two keys (``|k - k'| <= 2``) comes before it in the candidate order.
5. When key ``k`` is reported in crossing ``N``, keys ``k - 2`` to ``k + 2``
   are dead in crossings ``N + 1`` to ``N + S``. ``S`` is the stretch in force
   in crossing ``N``. A key can be made dead again while it is dead, and the
   count then starts afresh.
6. The keys that are dead because of a neighbouring slice follow the same rule
   through the ports ``dead_west_in`` and ``dead_east_in``: a report of the
   west neighbour's key 38 makes local key 0 dead, one of its key 39 makes
   local keys 0 and 1 dead, a report of the east neighbour's key 0 makes local
   keys 38 and 39 dead, and one of its key 1 makes local key 39 dead. The end
   slices get zeros on their outer inputs.

The slice sends the best two reported keys in the candidate order.

Candidate merge
~~~~~~~~~~~~~~~

The merge takes the eight slice candidates of one crossing and makes their
keys absolute (``40*i + k``). A candidate is dropped when a valid candidate of
a neighbouring slice lies within two half-strips of it and comes before it in
the candidate order. The merged candidates are the best two of the rest.

Coincidence
-----------

Anode window
~~~~~~~~~~~~

The anode stubs of each crossing are kept for 22 crossings, and each stub
carries a used bit for as long as it is kept. For the merged candidates of
crossing ``N``, window position ``p`` (0 to 6) holds the two stubs of crossing
``N + 3 - D - p`` with their used bits, where ``D`` (0 to 15) is the
``anode_delay`` in force for crossing ``N``. A change of the delay therefore
moves the whole window at once, and a stub that comes back into it keeps its
used bit. Entry ``e = 2*p + s`` is stub ``s`` of position ``p``, 14 entries in
all, and position 3 is the window centre. Before the lock and after a core
reset the window holds invalid stubs.

An entry takes part when its stub is valid, its position is enabled in the
window mask (bit ``p``) and it is not used. A stub becomes used when it is
paired, so one anode stub is paired at most once, whatever the delay does in
between. For example, with a delay of 4 crossing 28 may pair a stub of crossing
24, and if the delay is raised to 15 from crossing 39, crossing 39 sees
crossing 24 at the centre again but can pair only its stub that is still
unused.

Pair assignment and ranking
~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. Anode entries are ordered by the distance ``|p - 3|`` from the centre, then
   the higher anode quality, then the earlier crossing (the higher ``p``),
   then the lower entry (stub 0 before stub 1).
2. Merged candidate 0, if valid, takes the first entry in this order that
   takes part. Merged candidate 1, if valid, takes the first of the others.
   A candidate with no entry left forms no pair.
3. Each pair gets the combined quality: the candidate's layer count plus the
   anode quality (1 to 9).
4. The pairs leave in the order of the higher combined quality, then the
   merge order of their candidates. The first pair goes to
   ``correlated_stub[31:0]``, the second to ``correlated_stub[63:32]``. A slot
   without a pair reads zero.

The used bits set for crossing ``N`` apply from crossing ``N + 1``.

Correlated stub
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31
     - valid
   * - 30:27
     - combined quality
   * - 26:19
     - key half-strip (0 to 159)
   * - 18:15
     - pattern
   * - 14:8
     - key wire group, from the anode stub
   * - 7:3
     - bunch crossing, from the anode stub
   * - 2:0
     - zero

The stubs of a crossing are at the pins in cycles 13 and 14, so the latency
from the last beat at the pins is 13 cycles. Every other cycle pair carries the
next crossing's stubs.

Record buffer and readout
-------------------------

Records
~~~~~~~

Each crossing ``N`` leaves a 128-bit record at buffer address ``N mod 512``:

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - content
   * - 0
     - 31:0
     - the crossing's ``anode_stub`` as sampled
   * - 1
     - 15:0
     - merged candidate 0
   * - 1
     - 31:16
     - merged candidate 1
   * - 2
     - 31:0
     - ``correlated_stub[31:0]`` of the crossing
   * - 3
     - 31:0
     - ``correlated_stub[63:32]`` of the crossing

A merged candidate is ``{valid, layers[2:0], pattern[3:0], key[7:0]}`` with an
absolute key, all zero when invalid.

The record of crossing ``N`` is written at the end of its cycle 15 and
overwritten by the record of crossing ``N + 512``. The *written window* at a
given time is the set of crossings whose record has been written since the
last core reset and not overwritten since. Crossings are counted here without
the wrap at 4096, so a record that has been overwritten stays outside the
window however long its packet waits.

Accept queue
~~~~~~~~~~~~

An accepted ``l1a`` stores its crossing ``A``, the start crossing
``A - L mod 4096`` and the window ``W`` in a queue of 16 entries. Only these
stored values are used for its packet, so a later change of the latency or
window register, or a control reset, does not affect a queued accept. An
accept that finds 16 entries queued is dropped. The packet being sent keeps its
entry until its trailer is sent, so it counts towards the 16 and towards
``queue_level``.

A drop increments the count carried in the next header (saturating at 255),
increments the status counter ``dropped`` (saturating at 65535) and sets the
sticky ``overflow`` flag. A drop in the cycle in which a header starts is
carried by that header or the next, never by both.

Packets
~~~~~~~

Each queued accept produces one packet: a header, the ``W`` records in crossing
order (words 0 to 3 of each) and a trailer. ``readout_last`` is high with the
trailer only. ``readout_last``, like ``readout_data``, has a meaning only while
``readout_valid`` is high. The stream follows the valid and ready rule: a word
is taken in a cycle in which ``readout_valid`` and ``readout_ready`` are both
high, and while ``readout_valid`` is high without ``readout_ready`` the word and
``readout_last`` hold. Packets leave in accept order. The stream's pins are
driven from registers, and ``readout_ready`` goes only into registers beside
its pin, so the receiver may take the stream's words in every cycle.

.. list-table:: Header
   :header-rows: 1

   * - bits
     - field
   * - 31:24
     - marker ``0xA5``
   * - 23:12
     - accept crossing ``A``
   * - 11:9
     - record count ``W``
   * - 8
     - error: a record of the packet was outside the written window at a time
       between the accept and the taking of the header
   * - 7:0
     - accepts dropped since the previous header (saturating at 255)

.. list-table:: Trailer
   :header-rows: 1

   * - bits
     - field
   * - 31:24
     - marker ``0x5A``
   * - 23:12
     - start crossing ``A - L``
   * - 11:9
     - record count ``W``
   * - 8
     - error: a record of the packet was outside the written window when it
       was read from the buffer
   * - 7:0
     - zero

A record read in the same crossing as the write to its address returns the
newly written record. A record that was overwritten while its packet waited,
or while the receiver held ``readout_ready`` low, is still sent, and the
trailer's error flag is set. The header's flag is settled when the header
enters the stream's output stage, at least two cycles before it is first driven
valid and earlier while ``readout_ready`` holds the stream, so a record
overwritten after that shows in the trailer's flag only. A core reset ends the stream at once: a packet
that was cut short has no trailer, and the next packet starts with its header.

Legal settings
~~~~~~~~~~~~~~

The accept latency ``L`` is legal from 16 to 255 crossings. At 16 the last
record that a packet can ask for, crossing ``A - 10`` with a window of 7, is
written at the end of cycle -5 of crossing ``A``, before ``l1a`` is sampled in
cycle -1. At 255 a packet at the back of a full queue waits for the 15 packets
ahead of it, the one being sent among them. That is at most 15 packets of 15
crossings each with ``readout_ready`` high, and the packet is still read
before its first record is overwritten (``255 + 225 + 15 < 512``). The record
window ``W`` is legal from 1 to 7.

Control registers
-----------------

The AXI4-Lite slave has an 8-bit address, and address bits 1:0 are ignored.
Each register is 32 bits wide, and unlisted bits read zero.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - field
     - reset
   * - 0x00
     - ``ID``
     - RO
     - 31:0
     - identifier ``0x544D4201``
     - 
   * - 0x04
     - ``TRIGGER``
     - RW
     - 2:0
     - ``threshold``, layers (1 to 6)
     - 4
   * - 
     - 
     - 
     - 5:4
     - ``stretch``, crossings minus one
     - 3
   * - 
     - 
     - 
     - 12:8
     - ``board_enable``, one bit per front-end board
     - 0x1F
   * - 0x08
     - ``WINDOW``
     - RW
     - 3:0
     - ``anode_delay``, crossings
     - 0
   * - 
     - 
     - 
     - 14:8
     - ``window_mask``, one bit per window position
     - 0x7F
   * - 0x0C
     - ``READOUT``
     - RW
     - 7:0
     - ``latency``, crossings (16 to 255)
     - 128
   * - 
     - 
     - 
     - 10:8
     - ``record_window``, records (1 to 7)
     - 1
   * - 0x10
     - ``STATUS``
     - RO, W1C
     - 0
     - ``phase_error``, sticky
     - 0
   * - 
     - 
     - 
     - 1
     - ``overflow``, sticky
     - 0
   * - 
     - 
     - 
     - 12:8
     - ``queue_level``, accepts queued (0 to 16)
     - 0
   * - 
     - 
     - 
     - 31:16
     - ``dropped``, accepts dropped (saturating)
     - 0
   * - 0x14
     - ``CROSSING``
     - RO
     - 11:0
     - ``crossing``, number of the crossing last sampled at the pins
     - 0
   * - 
     - 
     - 
     - 16
     - ``locked``, the crossing phase is locked
     - 0

Access rules:

* A write to ``TRIGGER`` or ``READOUT`` whose result, after the byte strobes
  are applied, holds an illegal value (``threshold`` 0 or 7, ``latency``
  below 16, ``record_window`` 0) answers SLVERR and leaves the whole register
  unchanged. For ``TRIGGER`` that includes ``board_enable``.
* Writing 1 to ``STATUS`` bit 0 clears ``phase_error``. Writing 1 to bit 1
  clears ``overflow`` and ``dropped``. An event in the same cycle as the clear
  wins, so the flag stays set, and a drop in that cycle leaves ``dropped``
  at 1.
* ``STATUS`` and ``CROSSING`` belong to the core. A read of either returns the
  core's values of the last ``clk`` cycle of its handshake, and answers SLVERR
  with data zero if the core is in reset in that cycle. A write to ``STATUS``
  while the core is in reset answers SLVERR and does nothing. Their reset
  values apply once the core reset ends.
* A write to ``ID`` or ``CROSSING`` answers OKAY and does nothing.
* Any other address answers DECERR, reads with data zero, and writes change
  nothing.

The slave handles one write and one read at a time. In the cycle after one in
which both ``s_axi_awvalid`` and ``s_axi_wvalid`` are high and no write
response is waiting, it raises ``s_axi_awready`` and ``s_axi_wready`` together
for one cycle, and the write takes place in that cycle. In the same way it
raises ``s_axi_arready`` for one cycle in the cycle after one in which
``s_axi_arvalid`` is high and no read response is waiting. As AXI requires,
the master holds each valid until its ready. The ready outputs come from
registers, so no path runs from an AXI input pin to an output pin. The
response follows in the cycle after the handshake and holds until it is
taken.

Board mask
~~~~~~~~~~

From release 9.0 (the board mask ECO) on, ``TRIGGER`` bits 12:8 hold
``board_enable``, which lets us keep a noisy front-end board or link out of
the trigger without touching the others. While bit ``b`` is 0, the 96 bits of
board ``b`` in each beat are taken as zero at the top's hit registers. The
trigger then sees that board's half-strips as empty in all six layers, so the
board's own hits give no candidates, no overlap hits into a neighbouring slice
and no dead-time flags across a slice edge. A candidate can still be keyed
inside a masked board near its edge, because a bent pattern there reaches live
hits of the next board, and hits that the stretch already holds fade out over
up to the programmed stretch. The mask sits in the first register
stage, so the latency stays at 13 cycles.

.. list-table::
   :header-rows: 1

   * - board
     - half-strips
     - ``hit_data`` bits, both beats
     - slices fed
   * - 0
     - 0 to 31
     - 95:0
     - 0
   * - 1
     - 32 to 63
     - 191:96
     - 0 and 1
   * - 2
     - 64 to 95
     - 287:192
     - 1 and 2
   * - 3
     - 96 to 127
     - 383:288
     - 2 and 3
   * - 4
     - 128 to 159
     - 479:384
     - 3

The mask is held for a whole crossing. Each crossing uses the value that
``board_enable`` has in the cycle before its beat 0 is at the pins (the cycle
of the previous crossing's beat 1), and it uses that value for both beats. A
write never applies to one beat of a crossing alone.

A write changes the field at the ``axi_clk`` edge that ends its handshake
cycle. The first crossing to use the new value is the first one whose beat 0
is at the pins at least one full ``clk`` cycle after that edge. Because the
lock fixes where the crossings fall within ``axi_clk``, there are two cases:

* When the handshake edge ends the cycle of beat 1 of crossing ``N``, crossing
  ``N + 1`` still uses the old value (its beat 0 comes right after the edge),
  and the new value applies from crossing ``N + 2``.
* When the handshake edge ends the cycle of beat 0 of crossing ``N``, crossing
  ``N`` keeps the old value for both beats and the new value applies from
  crossing ``N + 1``.

Before the lock the held value follows the field, so crossing 0 uses the value
from the cycle before its ``hit_first``.

A write of byte 1 alone (``s_axi_wstrb`` 0b0010) keeps the threshold in force,
which is always legal, so it is always taken and changes ``board_enable``
only. A write whose threshold after the byte strobes is 0 or 7 answers SLVERR
and leaves ``board_enable`` as it was, even when byte 1 was written too.

A control reset alone returns ``board_enable`` to 0x1F at the ``axi_clk``
edge where its synchronized reset asserts (see Resets), and the crossings take
it from there as they would take a write at that edge. The hold register that
carries the mask through a crossing has no reset of its own. It takes 0x1F at
its first load after that edge, at the end of a beat 1 cycle, so the crossing
in flight keeps the old mask in both beats. A core reset alone leaves the field
as written, and the mask acts on crossing 0 after the lock and on every
crossing after it.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a write and a read of one register accepted in the same cycle
     - the read returns the value from before the write
   * - a write to a configuration register while crossings are in flight
     - crossings whose beat 0 is at the pins in a cycle that begins at least
       two ``clk`` cycles after the ``axi_clk`` edge that ends the write's
       handshake use the new value in every unit, and crossings whose
       correlated stubs were at the pins before the write handshake used the
       old one. A crossing that is in the pipeline during the write may see
       either value at each unit, because each unit reads the register as the
       crossing passes it
   * - a write to ``board_enable`` while crossings are in flight
     - it applies from one crossing boundary on, to both beats, as given
       under Board mask
   * - a ``STATUS`` clear in the same cycle as a new event
     - as given under Access rules
   * - ``l1a`` during a core reset
     - ignored, and not counted as dropped
   * - ``l1a`` when the queue is full
     - dropped and counted, as above
   * - a record read in the crossing in which its address is written
     - as given under Packets
   * - a status read during a core reset
     - as given under Access rules
   * - a configuration write during a core reset
     - taken normally; the core uses the value once it leaves reset

Resets
------

Each reset input is taken through a two-stage synchronizer in its own clock
domain, and every register with a reset in that domain takes the
synchronizer's output, which both asserts and releases on the domain's clock
edge. So the whole domain enters and leaves reset in the same cycle, two
cycles after the pin, and an output register never captures a half-cleared
value. Each reset must be held low for at least 100 ns (8 ``clk`` cycles,
4 ``axi_clk`` cycles), and both clocks must run during it. In scan test
(``test_mode`` high) the synchronizers are bypassed.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
     - ports while in reset
   * - ``rst_n`` alone
     - the phase lock and crossing number, the trigger pipeline, the dead
       times, the anode history and used bits, the record count, the accept
       queue, the stream and the core status
     - the configuration registers and the AXI slave
     - ``correlated_stub`` zero, ``readout_valid`` and ``readout_last`` low,
       hits, anode stubs and ``l1a`` ignored, status reads SLVERR
   * - ``axi_rst_n`` alone
     - the configuration registers and the AXI slave
     - the trigger pipeline, the record buffer and the core status; the core
       takes the reset configuration as it takes a write
     - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
       ``s_axi_bvalid`` and ``s_axi_rvalid`` low; a transaction in progress is
       lost
   * - both
     - everything above
     -
     - as for each

After a core reset, ``correlated_stub`` reads zero until the stubs of crossing
0, and a partition's candidates and ``dead_*_out`` read zero until those of its
crossing 0.

The synchronized reset asserts at the second rising edge of the domain's clock
after the pin falls, when the pin falls at least a setup time before the first
of them. The first access after a reset may come in the first cycle after the
synchronized reset is released. When the pin rises at least a setup time
before a rising edge of the domain's clock, that is the cycle after the second
edge that samples it high, and one cycle later otherwise.

Partition ports
---------------

``pattern_finder`` has the ports below. All are synchronous to ``clk``, and
all signal pins are on its south edge, with the ``hit_beat`` bits in the same
west-to-east order as the top's ``hit_data`` pins.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronized core reset, active low, asserts and releases on ``clk``
   * - ``hit_first``
     - in
     - 1
     - high while ``hit_beat`` carries beat 0
   * - ``hit_beat``
     - in
     - 150
     - bit ``3*j + l``: half-strip ``40*i - 5 + j``, layer ``l`` (beat 0) or
       ``l + 3`` (beat 1)
   * - ``cfg_threshold``
     - in
     - 3
     - layer threshold
   * - ``cfg_stretch``
     - in
     - 2
     - stretch, crossings minus one
   * - ``dead_west_in``
     - in
     - 2
     - bit 0: west neighbour reported its key 38; bit 1: its key 39
   * - ``dead_east_in``
     - in
     - 2
     - bit 0: east neighbour reported its key 0; bit 1: its key 1
   * - ``dead_west_out``
     - out
     - 2
     - bit 0: local key 0 reported; bit 1: local key 1
   * - ``dead_east_out``
     - out
     - 2
     - bit 0: local key 38 reported; bit 1: local key 39
   * - ``candidate0``
     - out
     - 14
     - best candidate ``{valid, layers[2:0], pattern[3:0], key[5:0]}``
   * - ``candidate1``
     - out
     - 14
     - second candidate, same format
   * - ``test_mode``
     - in
     - 1
     - scan test
   * - ``scan_enable``
     - in
     - 1
     - shift enable
   * - ``scan_in``
     - in
     - 4
     - chain inputs
   * - ``scan_out``
     - out
     - 4
     - chain outputs

Before the phase lock the top holds each partition's ``hit_first`` low and its
``hit_beat`` at zero. A partition moves a crossing through its stages only
behind a ``hit_first``, so each stage captures once per crossing, in the cycle
that the pipeline table gives.

A candidate that is not valid is all zero. Relative to the crossing's cycle 0
at the top's pins, ``hit_beat`` carries beat 0 in cycle 0 and beat 1 in cycle
1, the ``dead_*_out`` flags of the crossing are driven in cycles 6 and 7 and
the candidates in cycles 8 and 9. A slice uses its neighbours' flags of
crossing ``N`` in its dead-time update for crossing ``N + 1``, two cycles
later.

Pipeline and latency
--------------------

.. list-table::
   :header-rows: 1

   * - cycle
     - register stage
   * - 1
     - top hit registers at the pins
   * - 2
     - slice input registers (beat 1; beat 0 is held from cycle 1)
   * - 3
     - stretched hits
   * - 4
     - layer counts, all keys and patterns
   * - 5
     - best pattern per key, new-key test
   * - 6
     - neighbour suppression and dead time, ``dead_*_out``
   * - 7
     - best two of each group of eight keys
   * - 8
     - slice candidates (partition outputs)
   * - 9
     - merged candidates
   * - 10
     - entry order and window flags
   * - 11
     - first assignment stage
   * - 12
     - pairs in output order
   * - 13
     - ``correlated_stub`` registers at the pins

The specification's limit is 15 cycles. The testbench measures the latency and
prints it as ``FIGURE latency_cycles``.
