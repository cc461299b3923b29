Top-level channel traffic
=========================

The routed check counts the signal nets whose routed wires cross each
partition channel's cut line, halfway up the partition row, and holds each
channel to half of its met2 and met4 tracks, 64 of 129 (Correlator plan,
Partition channels). Two channels are over: 79 and 82 nets on the routed top
of closure run 2 (70dbb5a), 79 and 86 at release 2.0. This record says which
nets they are, from ``make channel-report`` (``scripts/channel_nets.tcl``) on
closure run 2's final database. The script puts each crossing net in a class
by the cell that drives its signal, traced back through repeaters, and notes
on which side of the partition row its pins lie.

.. list-table:: Signal nets across each channel, closure run 2 (70dbb5a)
   :header-rows: 1

   * - driven by
     - channel 0-1
     - channel 1-2
     - channel 2-3
   * - record builder (the record going north)
     - 1
     - 43
     - 28
   * - read sequencer (the stream coming south)
     - 0
     - 1
     - 46
   * - control registers (configuration going south)
     - 1
     - 14
     - 1
   * - hit input (the crossing count going north)
     - 0
     - 12
     - 0
   * - clock tree trunks
     - 1
     - 7
     - 2
   * - reset, scan enable, scan inputs, stream slice
     - 0
     - 2
     - 5
   * - all
     - 3
     - 79
     - 82

What the figures show:

* Every counted net has pins on both sides of the row, or is a repeater
  segment in the channel of a net that has. No net whose pins all lie on one
  side of the row uses a channel, so the repair buffers of nets that stay on
  one side are not the cause.
* The excess is the record and the stream. The record builder sits near the
  middle of the south strip, so its 72 record nets take the two middle
  channels, and the read sequencer's stream takes the east channel, which
  leads to the stream pins. The west channel carries 3 nets.
* The three channels together carry 164 nets against 192 (three times 64), so
  the budget holds in sum but not per channel.

Release 3.0 (72fe251), whose top differs from closure run 2's from the clock
tree on, has 2, 79 and 85 nets across the three channels (routed check); the
report was not run on it.

What would close it, not yet built: steer about 40 of the record's nets
through the west channel, for example with a register stage or fixed
repeaters for part of the record placed in that channel, so that each channel
stays within its 64. The two channel rows stay open in ``signoff/pending``.
