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
report was not run on it. The run of 45bcac5 (a new route from the clock tree
stage on) has 1, 77 and 85 (routed check).

What would close it, not yet built: steer about 40 of the record's nets
through the west channel, for example with a register stage or fixed
repeaters for part of the record placed in that channel, so that each channel
stays within its 64. The two channel rows stay open in ``signoff/pending``.

Steering trials on global routes
--------------------------------

From bb4d0f7 the global route stage holds back met2 in the middle third of
the partition row's height in channels 1-2 and 2-3 (region adjustments,
``flow/correlator/backend.tcl``), so that the router spreads the crossing nets
over all three channels. The trials below were run in scratch builds at four
threads from one clock tree stage of 45bcac5's flow on release 4.0's placed
top (its functional figures at the clock tree stage, +0.037 ns of setup at ss
and +0.049 ns of hold at ff, equal those of the eight-thread build). The
counts are of nets whose global-route guides span the cut line halfway up
the row, on ``x`` inside each channel and at each end of the row; a guide
is a whole routing cell (6.9 um), so these counts run above the routed
check's, which counts routed wires (release 4.0: 79 and 85 routed against
87 and 88 in guides). "First route" trials stop after the first global
route; "stage" trials run the whole stage with its repairs and new routes.

.. list-table:: Crossing nets in guides, by channel and row end
   :header-rows: 1

   * - trial
     - held back (adjustment), in the channels' middle
     - run
     - west end
     - 0-1
     - 1-2
     - 2-3
     - east end
     - overflow
     - functional setup / ff hold at the end (ns)
   * - none (45bcac5's flow)
     - 
     - stage
     - 0
     - 3
     - 87
     - 88
     - 1
     - 0
     - +0.047 / +0.049
   * - a
     - met2 and met4 0.5 in 1-2 and 2-3
     - first route
     - 
     - 81
     - 37
     - 36
     - 
     - 0
     - 
   * - b
     - met2 and met4 0.4 in 1-2 and 2-3, the whole row height
     - first route
     - 
     - 
     - 
     - 
     - 
     - 102
     - 
   * - c
     - met2 and met4 0.6 in 1-2 and 2-3, the middle fifth
     - first route
     - 
     - 90
     - 34
     - 28
     - 
     - 0
     - 
   * - d
     - met2 and met4 0.5 in all three
     - stage
     - 15
     - 56
     - 43
     - 41
     - 25
     - 0
     - -2.661 / -0.156
   * - e
     - met2 and met4 0.35 in all three
     - first route
     - 
     - 56
     - 28
     - 36
     - 
     - 0
     - 
   * - f
     - met2 and met4 0.25 in all three
     - first route
     - 
     - 47
     - 31
     - 45
     - 
     - 19
     - 
   * - g
     - met2 and met4 0.3 in 1-2 and 2-3
     - first route
     - 
     - 99
     - 30
     - 36
     - 
     - 2
     - 
   * - h
     - met2 and met4 0.2 in 1-2 and 2-3
     - first route
     - 
     - 94
     - 28
     - 43
     - 
     - 14
     - 
   * - j
     - met2 0.75 in 1-2 and 2-3
     - stage
     - 0
     - 39
     - 65
     - 58
     - 14
     - 0
     - -0.001 / +0.041
   * - k
     - met2 0.7 in all three
     - first route
     - 
     - 50
     - 55
     - 46
     - 
     - 0
     - 
   * - l
     - met2 0.85 in 1-2, 0.75 in 2-3
     - stage
     - 0
     - 40
     - 61
     - 53
     - 24
     - 0
     - +0.039 / -0.075
   * - m (the flow from bb4d0f7)
     - met2 0.85 in 1-2, 0.8 in 2-3
     - stage
     - 0
     - 45
     - 59
     - 46
     - 25
     - 0
     - +0.035 / -0.016

What the trials show:

* The counts do not fall smoothly with the adjustment: a cap on met2 and met4
  together tips most of the record into channel 0-1 (a, c, g, h) or, with all
  three channels capped, sends nets round both ends of the row (d). Trial d
  was also unstable in its repairs: its second timing round ended at -12.3 ns
  of setup at ss and -6.1 ns of hold, and the stage at -2.661 ns; the cause
  was not read.
* met4 carries the clock trees' trunks as well as signals. Capping met2 alone
  leaves them their routes and gives the most even split (j, k, l, m). The
  east end of the row takes 14 to 25 nets, mostly of the stream, whose pins
  lie on the die's east side (not traced net by net).
* The steering costs timing before repair: in m, -0.485 ns of setup at ss
  and -0.307 ns of hold at ff, against -0.463 ns and +0.005 ns without it in
  the same trial set. The stage's repairs meet setup, and the ECO rounds take
  the hold that the antenna rounds leave (-0.016 ns at ff at the end of m's
  stage).
* m was chosen for the flow (bb4d0f7): every channel below 64 in guides
  with the largest margin of the stage trials.

The run of bb4d0f7
------------------

``make signoff`` from a clean checkout of bb4d0f7 repeated m's global route
at eight threads (the same figures and guide counts). On its routed wires
(``make channel-report``'s script, ``scripts/channel_nets.tcl``) the channels
carried 37, 51 and 42 nets after detailed route and 35, 56 and 43 after the
fourth ECO round; channel 0-1 took 12 of the record builder's nets and the
configuration (15), channel 2-3 the stream (30). The routed check itself did
not run. Timing held: detailed route +0.144 ns of functional setup at ss and
-0.016 ns of hold at ff, and after the fourth round +0.165 ns and +0.061 ns
with 0 antenna nets. But 13 clock pins were over the 1 ns slew limit at ss
from the first round to the fourth (1.00 to 1.12 ns), all on two clock nets,
``clknet_4_11_0_clk_regs`` and ``clknet_4_10_0_clk_regs``, which run from
tree buffers in the band to leaf buffers in the south strip across the
partition row. The ECO rounds leave clock nets to the clock tree stage, so
they would have failed sign-off's electrical check; the run of 45bcac5, on
the same trees without the steering, had no such pin. Their global routes
show why: in the run of 45bcac5 both nets cross the partition row in channel
2-3 (at x = 2,221 and 2,228 um); in the run of bb4d0f7 both go round the
row's east end (x = 2,932 and 2,939 um), about 700 um further east and back,
so the met2 held back in channel 2-3 sent the clock nets round the row as
well as part of the stream. The run was stopped during its fifth ECO round, and
the steering left the flow again (02bcab6). The two channel rows stay open.

Four more first-route trials (scratch, four threads, same clock tree stage)
looked for a cap that leaves the two clock nets in a channel. None did:

.. list-table::
   :header-rows: 1

   * - trial
     - met2 held back
     - 0-1 / 1-2 / 2-3 in guides
     - ``clknet_4_11_0`` / ``clknet_4_10_0`` cross at x (um)
   * - n
     - 0.85 in 1-2, 0.6 in 2-3
     - 47 / 52 / 54
     - 2,214 (channel 2-3) / 2,925 (east end)
   * - o
     - 0.85 in 1-2, 0.7 in 2-3
     - 49 / 56 / 47
     - 2,932 / 2,925 (both at the east end)
   * - r
     - as m, and met2 and met4 held back by 0.9 at both row ends
     - 54 / 56 / 48
     - 2,201 / 2,925
   * - s
     - 0.8 in 1-2, 0.7 in 2-3, row ends as r
     - 48 / 57 / 49
     - 2,939 / 738 (channel 0-1)

The router treats the clock nets like any other net when it spreads the
crossing demand, so a cap that moves signals moves them too.

What would close them without that cost, not yet tried: the same steering
with the clock nets kept in their channels (for example routed before the
capacity is held back, or with the region left uncapped where a clock trunk
crosses), or the register stage for part of the record in the west channel
named above.

Fixed repeaters in another crossing
-----------------------------------

From 5922beb the global route stage steers signals instead of capacity
(``flow/correlator/steer.tcl``). After the first route it counts the nets
whose guides cross the cut line in each channel and at each row end. While
channel 1-2 or 2-3 is over 56 (8 under the plan's 64, since the guides count
a few more nets than the routed wires), it takes signals out of it by rule:

.. list-table::
   :header-rows: 1

   * - from
     - sources
     - to
     - first taken
   * - 2-3
     - read sequencer (the stream)
     - the row's east end, at most 20 nets there
     - the sources furthest east
   * - 1-2
     - record builder (the record)
     - channel 0-1
     - the sources furthest west
   * - 2-3
     - record builder
     - channel 0-1
     - the sources furthest west

For each signal the buffers that repair hung on it go, and a ``buf_4`` is
placed on a free site just across the cut line from the source, inside the
new crossing, to drive the loads on the far side of the row. A new route
follows, and the count is taken again, up to three passes. The repeaters are
placed, not fixed, so that repair can size them; the stage fails if
legalization has moved one out of its crossing (seen failing once on the
trial's database, with ``steer_0`` moved into the south strip by hand).

The clock nets are not touched, so their routes stay where the router puts
them. The price is wire: a record bit whose sources sit at x = 1,500 um now
runs about 760 um west in the south strip before it climbs. On the routed
top of release 7.0 every path through the record's and the stream's
crossing nets had 3.6 ns or more of setup slack at ss (the record 5.8 ns or
more), so the detour costs no timing that matters.

Scratch trial from release 7.0's clock tree stage at four threads (the flow
runs eight):

.. list-table:: Crossing nets in guides
   :header-rows: 1

   * - step
     - 0-1
     - 1-2
     - 2-3
     - east end
     - overflow
   * - first route
     - 5
     - 84
     - 88
     - 1
     - 0
   * - after pass 1 (19 stream signals east, 28 and 13 record signals to 0-1)
     - 43
     - 63
     - 43
     - 25
     - 0
   * - after pass 2 (7 more record signals to 0-1)
     - 50
     - 55
     - 44
     - 25
     - 0
   * - end of the stage, after repair and the antenna rounds
     - 56
     - 54
     - 48
     - 22
     - 0

The stage ended at +0.017 ns of functional setup at ss and +0.043 ns of
hold at ff, against +0.040 ns and +0.042 ns without steering on the same
clock tree stage. The ECO rounds repair setup below 0.05 ns after detailed
route.

The clean-checkout run of f867895 (eight threads) steered the same 67
signals in the same two passes, with the same counts. On its routed wires:

.. list-table:: Signal nets across each channel, routed check
   :header-rows: 1

   * - run
     - 0-1
     - 1-2
     - 2-3
   * - release 7.0 (no steering)
     - 1
     - 80
     - 83
   * - run of f867895, after detailed route
     - 45
     - 51
     - 46
   * - run of f867895, final database
     - 45
     - 51
     - 44

Detailed route left 0 violations, 99 antenna nets and -0.063 ns of
functional setup at ss on the candidate-merge path that release 6.0 also
missed there. The ECO rounds took it to +0.084 ns with hold +0.061 ns at ff,
0 antenna nets and no slew or capacitance pin. No clock pin was over its
slew limit at sign-off (clocks and electrical passed). The top's sign-off
passed every check but the record, which still held release 7.0's figures,
and the die-area goal. Its hold margin, +0.009 ns on ``readout_ready`` into
the stream slice at ff, is the smallest of any release: the ECO rounds left
no path under +0.061 ns at ff, and sign-off, which takes the input delay at
its own mean clock arrival, sees at least 0.052 ns less on this input. The
picture in the README shows the channel 0-1 repeaters as the red cluster
halfway up that channel.
