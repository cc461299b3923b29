Correlator integration notes
============================

The correlator is a hard block of 2,952.74 x 1,283.84 um that sits on the
ASIC beside the link receivers. It takes one chamber's comparator hits on its
south edge, in the receivers' board order, and returns the correlated stubs
and the readout stream on the same edge. The AXI4-Lite slave for its
configuration is on the north edge, and its supplies enter on met5 at the west
and east edges. Inside, four copies of the hardened partition ``pattern_finder``
(``u_slice0`` to ``u_slice3``, west to east) sit in one row above the south
strip, and the four SRAMs sit in a row along the north. What the block does at
its ports is specified in Correlator interface.

The views handed off are release 10.0's (478cb8f, release notes): a new
build of the top from RTL that holds the board mask, and release 8.0's
partition with timing views written for its new clock pin edge. The figures
below are from release 10.0's run unless a table names another. Every open
item is under Limits below.

Changes after release 10.0
--------------------------

The RTL after release 10.0 changes what the top does at its pins in four cases
that Correlator interface allows and that release 10.0 gets wrong. None of them
is in release 10.0's views, and the ports, the register map and the SDC do not
change. The next layout is also taller: the flow sizes the south strip for 460
horizontal tracks, so the block grows from 2,952.74 x 1,283.84 um to
2,952.74 x 1,311.04 um, with the width unchanged, as the routed top of ed301ea
measures. The 100 pins on the north edge move 27.2 um north with it, and the
other 665 pins keep their places.

* An anode stub is paired at most once when ``anode_delay`` changes while
  crossings are in flight. The window moves as a whole with the delay, and a
  stub that comes back into it keeps its used bit (Correlator interface, Anode
  window). Release 10.0 can pair a stub again after a raise of the delay.
* A packet held back for more than 4,096 crossings, in the accept queue or by
  ``readout_ready``, has its error flags set for records that were overwritten
  while it waited. Release 10.0 can send other crossings' records with both
  flags clear.
* A phase error in either ``clk`` cycle of a ``STATUS`` clear's handshake
  leaves ``phase_error`` set. Release 10.0 loses one in the first cycle.
* Crossing 0 after a core reset takes the ``board_enable`` of the cycle before
  its ``hit_first``, even when the field changed in the reset's last cycles.
  Release 10.0 can use the older value.

Changes in release 10.0
-----------------------

Release 10.0 is a new build of the top from RTL that holds the board mask,
which release 9.0 added as an edit of release 8.0's layout. Nothing changes at
the pins or in the register map against release 9.0 (``TRIGGER`` bits 12:8
are ``board_enable``, reset 0x1F, Correlator interface, Board mask). Software
that writes ``TRIGGER`` as a whole word must carry the mask in bits 12:8: a
write of 0x0000_0043, correct for release 8.0, masks every board. The partition
is release 8.0's database, and only its timing views are new.

.. list-table::
   :header-rows: 1

   * - view
     - release 10.0 against release 9.0
     - to re-read
   * - GDS and netlist (``correlator.gds``, ``correlator.v``)
     - a new placement and route of the whole top
     - yes, for chip DRC, LVS and gate-level simulation
   * - Liberty and SPEF at ss, tt and ff
     - new timing model and parasitics, with a later clock insertion delay
       (Clocks below)
     - yes, for chip timing
   * - abstract (``correlator.lef``)
     - the same pins and outline
     - only to confirm it
   * - SDC of each mode
     - unchanged
     - no
   * - scan chains
     - new lengths (Test below); the spare flops are on no chain
     - yes, for test patterns
   * - partition views (``pattern_finder_*.lib``)
     - written for 0.22, 0.14 and 0.10 ns of edge at the clock pin at ss, tt
       and ff, against 0.80, 0.53 and 0.38 ns before; the database, GDS,
       abstract and netlist are release 8.0's
     - yes, the Liberty only, where the chip times the partition itself

Each partition clock pin is now driven by a ``clkbuf_16`` of its own, 13.2 to
15.9 um from the pin, which delivers 0.200 to 0.201 ns of edge at ss, 0.124 to
0.125 ns at tt and 0.091 to 0.092 ns at ff. The tree builder balanced the top's
registers against the partitions behind those buffers by delaying the top's
own leaves, so the block's clock insertion delay is about 0.4 ns later than
release 9.0's at ss (Clocks below).

Spare cells
-----------

The top holds 46 groups of spare cells for changes made in metal and vias
alone. Every register of the top's own logic lies within 150 um of a group, by
the Manhattan distance between the register's centre and the group's centre,
and within 100 um by the candidate merge, the coincidence and the readout
registers. A change uses them as follows:

* A gate takes its inputs off the group's tie net (``spare_NN_low``) and onto
  the signals, and its output drives the new load. Its dont-touch mark must be
  cleared first.
* A flop's ``CLK`` joins the nearest leaf of its own clock that clocks
  registers of the same stage, behind the same clock gate where that stage is
  gated, and its ``RESET_B`` moves from the tie to that stage's synchronized
  reset. It is stitched into that clock's chain (``SCD`` from the previous
  flop's ``Q``, its ``Q`` to the next flop's ``SCD``, ``SCE`` on the chain's
  scan enable), so that no chain mixes clocks and the chain lengths below
  grow by one.
* The cells have drive strength 1 and no antenna diode of their own, so a long
  splice may need a second spare as a repeater. Splicing 150 um away adds up to
  about 0.3 mm of wire, roughly 0.36 ns at ss, which the paths with least slack
  (the candidate merge, the coincidence assignment and ``readout_ready``) do
  not have. A change there needs its timing worked out first.

.. include:: spare_groups.rst

Hand-off views
--------------

``make handoff`` collects the views of both levels into ``build/handoff``, and
writes ``MANIFEST`` there with each file's sha256, size and the commit it was
built from, whether the working tree was clean, and whether each file is the
one that the sign-off run read. It goes through the flow's own rules, which
rebuild a stage only when its inputs have changed, and it stops if any view is
missing, older than its database, or of the wrong corner.

.. list-table::
   :header-rows: 1

   * - view
     - ``correlator``
     - ``pattern_finder``
   * - layout (the top's holds the SRAM and partition layouts)
     - ``correlator.gds``
     - ``pattern_finder.gds``
   * - abstract
     - ``correlator.lef``
     - ``pattern_finder.lef``
   * - netlist, partition and SRAMs as instances
     - ``correlator.v``
     - ``pattern_finder.v``
   * - timing model at ss, tt and ff, one corner a session
     - ``correlator_ss.lib`` and so on
     - ``pattern_finder_ss.lib`` and so on
   * - parasitics of the final database at ss, tt and ff
     - ``correlator_ss.spef`` and so on
     - ``pattern_finder_ss.spef`` and so on
   * - constraints of each mode
     - ``correlator.func.sdc``, ``correlator.shift.sdc``
     - ``pattern_finder.func.sdc``, ``pattern_finder.shift.sdc``

The folder also holds the partition budget record (Partition budgets, second
record, with the frozen set). Each SPEF is extracted in the same session as its corner's Liberty.
Their total wire capacitance on the top, 308.7, 285.6 and 252.8 pF at ss, tt and ff, is
the same as the sign-off run's own extraction. The ss, tt and ff
corners are 1.60 V and 100 C, 1.80 V and 25 C, and 1.95 V and -40 C, with
maximum, nominal and minimum RC.

Pins
----

Every signal pin is a 0.28 x 1.0 um rectangle on met2 at the die boundary,
centred on a met2 track (0.46 um pitch, 0.23 um offset). Buses step at 1.84 um,
and the ``hit_data`` pins are spread evenly under the slices that read them.
The west and east edges carry only the supply pins. Positions below are pin
centres from the routed abstract of 66f3c20, counted from the block's
south-west corner; the abstracts of closure run 1, release 2.0 and closure run
2 have the same pin shapes.

.. list-table:: South edge, west to east
   :header-rows: 1

   * - pins
     - x (um)
     - pitch (um)
   * - ``test_mode``
     - 2.07
     -
   * - ``scan_in`` and ``scan_out`` of chains 0 to 7, then 16 to 19, in pairs
     - 3.91 to 46.23
     - 1.84
   * - ``l1a``
     - 48.07
     -
   * - ``anode_stub[0]`` to ``[31]``
     - 49.91 to 106.95
     - 1.84
   * - ``hit_data[0]`` to ``[479]``, 120 bits under each slice
     - 112.93 to 2,721.13
     - 3.68 to 5.98
   * - ``rst_n``, ``clk``, ``hit_first``, in the channel between ``u_slice1``
       and ``u_slice2``
     - 1,474.53, 1,476.37, 1,478.21
     - 1.84
   * - ``correlated_stub[0]`` to ``[63]``
     - 2,724.81 to 2,840.73
     - 1.84
   * - ``readout_data[0]`` to ``[31]``
     - 2,842.57 to 2,899.61
     - 1.84
   * - ``readout_valid``, ``readout_last``, ``readout_ready``
     - 2,901.45 to 2,905.13
     - 1.84
   * - ``scan_in`` and ``scan_out`` of chains 8 to 15, then 20 to 23, in pairs
     - 2,906.97 to 2,949.29
     - 1.84
   * - ``scan_enable``
     - 2,951.13
     -

.. list-table:: North edge, west to east
   :header-rows: 1

   * - pins
     - x (um)
   * - ``s_axi_awaddr[7:0]``, ``awvalid``, ``awready``
     - 1,379.77 to 1,396.33
   * - ``s_axi_wdata[31:0]``, ``wstrb[3:0]``, ``wvalid``, ``wready``
     - 1,398.17 to 1,466.25
   * - ``s_axi_bresp[1:0]``, ``bvalid``, ``bready``
     - 1,468.09 to 1,473.61
   * - ``axi_clk``, ``axi_rst_n``
     - 1,475.45, 1,477.29
   * - ``s_axi_araddr[7:0]``, ``arvalid``, ``arready``
     - 1,479.13 to 1,495.69
   * - ``s_axi_rdata[31:0]``, ``rresp[1:0]``, ``rvalid``, ``rready``
     - 1,497.53 to 1,561.93

Every bus runs from bit 0 in the west. The ``hit_data`` bits follow the link
receiver's board order. Board ``b`` and its strip ``s`` give bit
``96*b + 3*s + l`` for half-strip ``32*b + s`` and layer ``l`` of the beat, so
the half-strips run from west to east. For example, layer 4 of half-strip 70
arrives in beat 1 from board 2, strip 6, on ``hit_data[211]``. Both beats use
the same pins, and ``hit_first`` marks beat 0.

.. list-table:: ``hit_data`` by front-end board
   :header-rows: 1

   * - board
     - half-strips
     - beat
     - layers
     - pins
     - x (um)
   * - 0
     - 0 to 31
     - 0
     - 0 to 2
     - ``hit_data[0]`` to ``[95]``
     - 112.93 to 589.03
   * - 0
     - 0 to 31
     - 1
     - 3 to 5
     - ``hit_data[0]`` to ``[95]``
     - 112.93 to 589.03
   * - 1
     - 32 to 63
     - 0
     - 0 to 2
     - ``hit_data[96]`` to ``[191]``
     - 594.09 to 1,172.77
   * - 1
     - 32 to 63
     - 1
     - 3 to 5
     - ``hit_data[96]`` to ``[191]``
     - 594.09 to 1,172.77
   * - 2
     - 64 to 95
     - 0
     - 0 to 2
     - ``hit_data[192]`` to ``[287]``
     - 1,178.29 to 1,774.45
   * - 2
     - 64 to 95
     - 1
     - 3 to 5
     - ``hit_data[192]`` to ``[287]``
     - 1,178.29 to 1,774.45
   * - 3
     - 96 to 127
     - 0
     - 0 to 2
     - ``hit_data[288]`` to ``[383]``
     - 1,779.97 to 2,335.19
   * - 3
     - 96 to 127
     - 1
     - 3 to 5
     - ``hit_data[288]`` to ``[383]``
     - 1,779.97 to 2,335.19
   * - 4
     - 128 to 159
     - 0
     - 0 to 2
     - ``hit_data[384]`` to ``[479]``
     - 2,339.33 to 2,721.13
   * - 4
     - 128 to 159
     - 1
     - 3 to 5
     - ``hit_data[384]`` to ``[479]``
     - 2,339.33 to 2,721.13

The abstract obstructs every layer from li1 to met5 over the whole outline,
and the wells reach 0.24 um beyond the south and north edges, because the
block's rows run to its outline. The chip must therefore route nothing over the
block, keep its own cells at the PDK's well spacing from those two edges, and
leave the met2 tracks in front of the signal pins free to reach them. The
block sets no wider halo of its own.

Clocks
------

``clk`` (80.16 MHz, 12.475 ns) and ``axi_clk`` (40.08 MHz, 24.95 ns) must come
from one generator. The block assumes that their rising edges are aligned at
its two clock pins and that ``axi_clk`` rises with every second rising edge of
``clk``. Both SDC modes create the two clocks on their pins with these
waveforms and time every path between them as synchronous, so any offset
between the pins beyond the clock uncertainty (0.37 ns setup, 0.05 ns hold)
is not covered. The two trees inside the block are balanced against each
other, because the flow delays the ``axi_clk`` root until its mean arrival
meets that of ``clk``. In scan shift both clocks run at 25 MHz with aligned
edges.

The insertion delay that the block presents at each pin is in its Liberty
(``min_clock_tree_path`` and ``max_clock_tree_path``, rise, with an ideal edge
at the pin). The sign-off run measures the mean arrival at the port registers,
which launch and capture the data at the block's ports, with a
``sky130_fd_sc_hd__buf_2`` driving the clock pin. The port budgets below count from
that mean.

.. list-table:: Clock insertion delay, ns (Liberty and sign-off run of release 10.0)
   :header-rows: 1

   * - corner
     - ``clk`` Liberty min / max
     - ``clk`` mean at port registers
     - ``clk`` farthest port register from the mean
     - ``axi_clk`` Liberty min / max
     - ``axi_clk`` mean at port registers
   * - ss
     - 2.027 / 5.247
     - 5.667
     - 0.444
     - 5.177 / 5.210
     - 5.235
   * - tt
     - 1.162 / 2.937
     - 3.132
     - 0.253
     - 2.890 / 2.910
     - 2.921
   * - ff
     - 0.769 / 1.955
     - 2.063
     - 0.160
     - 1.932 / 1.946
     - 1.952

The wide spread of ``clk`` between the Liberty's minimum and maximum is
inside the block and is timed there. The chip's tree must match the arrival at
the port registers. The chip registers that drive or capture the block's ports
must be clocked at the block's pin arrival plus the mean above (5.7 ns at ss),
and the two clock pins must be reached with aligned edges. A tree builder that
reads ``max_clock_tree_path`` from the Liberty gets close to this by itself.
The spread at the port registers is within the sign-off limit of 0.5 ns at
every corner. The two clocks' means now differ by 0.43 ns at ss (0.21 ns at tt,
0.11 ns at ff), against 0.005 ns in closure run 2, because the ``clk`` leaves
were delayed to meet the partitions behind their pin buffers. The SDC times
every path between the clocks with this offset included, and the top meets
them all.

Resets
------

``rst_n`` resets the core (``clk``) and ``axi_rst_n`` the control registers
(``axi_clk``). Both are asynchronous and active low, and each passes through a
two-stage synchronizer in its own domain, so the domain enters and leaves
reset on its own clock edge, two cycles after the pin. The SDC bounds each pin
to its synchronizer by one ``clk`` period (12.475 ns).

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - ports while in reset
   * - ``rst_n`` alone
     - 100 ns (8 ``clk`` cycles), both clocks running
     - ``correlated_stub`` zero, ``readout_valid`` and ``readout_last`` low,
       hits, anode stubs and ``l1a`` ignored, status reads answer SLVERR
   * - ``axi_rst_n`` alone
     - 100 ns (4 ``axi_clk`` cycles), both clocks running
     - ``s_axi_awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid``
       low, a transaction in progress is lost, the trigger path runs on
   * - both together
     - 100 ns each, in any order, both clocks running
     - as for each reset alone

The first access after a reset may come in the first cycle after the
synchronized reset is released. Correlator interface, Resets lists what each
reset clears and keeps. In scan test (``test_mode`` high) the synchronizers are
bypassed and the pins clear their domains directly, so both resets must stay
high while the chains shift.

Port budgets
------------

A budget is the time used outside the block, counted from the mean clock
arrival at the block's port registers. An input budget is the latest arrival
after that edge, and an output budget is the time that the chip needs after the
pin. Every input is modelled as driven by ``sky130_fd_sc_hd__buf_2`` and every
output as loaded with 15 fF. The minimum input and output delay is 0 ns on every
port, so the chip must hold each input until the mean clock arrival.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func``
     - ``shift``
     - edge
   * - ``hit_data``, ``hit_first``, ``l1a``
     - ``clk``
     - input 5.6 ns
     - input 16 ns
     - south
   * - ``anode_stub``
     - ``clk``
     - input 5.0 ns
     - input 16 ns
     - south, west end
   * - ``readout_ready``
     - ``clk``
     - input 5.6 ns
     - input 16 ns
     - south, east end
   * - ``correlated_stub``
     - ``clk``
     - output 6.2 ns
     - output 16 ns
     - south, east end
   * - ``readout_data``, ``readout_valid``, ``readout_last``
     - ``clk``
     - output 4.4 ns
     - output 16 ns
     - south, east end
   * - ``scan_in[22:0]`` / ``scan_out[22:0]``
     - ``clk``
     - input 5.6 / output 6.2 ns
     - 16 ns
     - south, both ends
   * - ``scan_in[23]`` / ``scan_out[23]``
     - ``axi_clk``
     - input 5.6 / output 6.2 ns
     - 16 ns
     - south, east end
   * - ``s_axi_*``
     - ``axi_clk``
     - input and output 11.2 ns
     - 16 ns
     - north
   * - ``rst_n``, ``axi_rst_n``
     - asynchronous
     - 12.475 ns to the synchronizer
     - 12.475 ns
     - south, north
   * - ``test_mode``, ``scan_enable``
     - static in each mode
     - held low
     - held high
     - south, both corners

As an example, a hit register of the link receiver that is clocked 5.7 ns
after the ``clk`` pin at ss has 5.6 ns for its clock-to-output delay and its
wire to ``hit_data``. The top meets setup and hold at every port with these
budgets, at every corner and in both modes (release 10.0's sign-off).

Test
----

``test_mode`` is high for the whole scan test and selects the bypass of both
reset synchronizers. ``scan_enable`` is high while the chains shift, and the
clock gates pass the clock while it is high. The scan flops are muxed
(``sky130_fd_sc_hd__sdfrtp`` and ``sdfxtp``), and the chains shift at 25 MHz
(40 ns) on both clocks. The chain lengths below were traced and flushed in the
scan shift simulation of release 10.0's routed netlist. Release 10.0 stitches
its chains anew by placement, so their order and lengths differ from release
9.0's. The 92 spare flops are on no chain.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - length (flops)
     - where
   * - 0 to 15
     - ``clk``
     - 645 each
     - through the slices, four per slice (``u_slice0`` has 0 to 3)
   * - 16 to 21
     - ``clk``
     - 381 each
     - top
   * - 22
     - ``clk``
     - 379
     - top
   * - 23
     - ``axi_clk``
     - 75
     - top, control registers

That is 13,060 scan flops in all. No chain mixes the two clocks or ends on a
synchronizer's first stage.

Power
-----

The block has one supply pair, ``VPWR`` (1.80 V nominal) and ``VGND``, and the
SRAMs' ``vccd1`` and ``vssd1`` are joined to it inside. The top carries its
grid on met5 straps across the whole die, 47 for ``VPWR`` and 47 for ``VGND``.
They are horizontal and 3.2 um wide, and the two nets alternate, each at a
pitch of 27.2 um. The first ``VGND`` strap is centred at y = 13.6 um and the
first ``VPWR`` strap at y = 27.2 um. Each strap ends in a 6.4 um pin on the west edge and one on the east edge, and the block
must be fed at both ends of every strap, because its IR analysis takes its
supply there and nowhere else.

The static drop limit of 3% per rail is shared between the levels, since their
drops add. The top's grid takes 2% from those feed points, and a partition
takes 1% inside it.

.. list-table::
   :header-rows: 1

   * - run
     - power
     - worst drop, ``VPWR`` / ``VGND``
     - limit
   * - top sign-off, workload power (release 10.0)
     - 121.1 mW with the macros (10.8 mW in the clock trees)
     - 0.236% / 0.285%
     - 2%
   * - own check on the top, vectorless at ss (release 10.0)
     - 40.6 mW own cells, 150.4 mW macros
     - 0.448% / 0.462%
     - 2%
   * - partition sign-off, workload power (release 2.0)
     - 10.8 mW
     - 0.0044% / 0.0048%
     - 1%
   * - own check on the partition, vectorless at ss (release 10.0)
     - 28.0 mW
     - 0.0092% / 0.0101%
     - 1%

Note that the two shares already add up to the whole 3%, so the budget leaves
the chip's own grid nothing in front of the feed points. With the drops
measured so far the block uses at most 0.48% (top and partition together,
the vectorless figures of release 10.0), and the chip grid could take up to
about 2.52% at the feed points. That margin holds for this layout and power only. A fixed share
for the chip's grid needs the block's limits to be lowered first.

SRAMs
-----

The four ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros come with a typical
Liberty only (1.8 V, 25 C), which the block reads at every corner, its ss and ff
views included. Their cell delays are derated by 10% (0.90 early, 1.10 late) in
place of the 5% used elsewhere. The model's 0.04 ns transition limit on the
address and mask pins, which no cell meets, is left out, and those pins are
held to 1.0 ns like every other net. Every figure that rests on SRAM timing,
such as the read capture in half a cycle, is therefore an estimate. For IR each
SRAM is counted at 6 mA on ``VPWR``.

Partition port budgets
----------------------

The partition is timed alone against one set of budgets, which must hold in
all four places. The set below was revised once, from flat timing of release
1.0's layout (Partition budgets, first record): the candidate outputs went
from 10.1 to 10.4 ns and nothing else changed. It is frozen at commit ea855f7,
and the record that goes with the hand-off's views is Partition budgets,
second record, which gives each instance's port slack before and after the
revision in both modes. Budgets count from the mean clock arrival inside the
partition, inputs are driven by ``sky130_fd_sc_hd__buf_2`` and outputs load
15 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - other end
     - ``func``
     - ``shift``
     - worst slack in place, setup / hold (ns)
   * - ``hit_beat``
     - top's hit registers below the slice
     - input 1.2 ns
     - input 1.2 ns
     - +4.266 / +0.415
   * - ``hit_first``
     - top, near the row centre
     - input 2.8 ns
     - input 2.8 ns
     - +4.721 / +0.768
   * - ``rst_n``
     - top's core reset synchronizer
     - input 2.8 ns
     - input 2.8 ns
     - +5.012 / +0.584
   * - ``cfg_threshold``, ``cfg_stretch``
     - control registers
     - input 2.8 ns
     - input 2.8 ns
     - +5.887 / +1.002
   * - ``dead_west_in``, ``dead_east_in``
     - neighbouring slice
     - input 3.2 ns
     - input 3.2 ns
     - +3.032 / +0.914
   * - ``dead_west_out``, ``dead_east_out``
     - neighbouring slice
     - output 10.1 ns
     - output 10.1 ns
     - +3.032 / +0.914
   * - ``candidate0``, ``candidate1``
     - ``candidate_merge``
     - output 10.4 ns
     - output 10.4 ns
     - +0.416 / +0.270
   * - ``scan_in``
     - top's pins
     - input 7.6 ns
     - input 18.0 ns
     - +1.865 / +0.126
   * - ``scan_out``
     - top's pins
     - output 8.2 ns
     - output 18.0 ns
     - +1.651 / +0.539

The slack column is the worst of the four instances in ``func``, setup at ss
and hold at the worse of ss and ff, from flat timing of release 10.0 (the
partition of release 8.0 and the top of 478cb8f). Every port of every instance
meets both in both modes.

The partition's timing views are written for a transition at its clock pin
of 0.22 ns at ss, 0.14 ns at tt and 0.10 ns at ff, a little over the most that
release 10.0's routed top delivers there through the pin buffers (0.201, 0.125
and 0.092 ns). The top's views stage fails where its tree gives a partition
more. Until release 9.0 the pins were driven from shared leaves up to 874 um
away, with up to 0.72 ns of edge at ss, and the views were written for 0.80,
0.53 and 0.38 ns (run record Partition clock pin transition). The top's clock
trees are built against views with an ideal edge, which the partition writes
beside these, and the repair after the trees, sign-off and flat timing read the
views for the pin's edge. The budgets above did not change.

Limits
------

The top's sign-off is open on its die-area goal, so the block is not
signed off for tape-out. Its views are good for floorplanning, pin and grid
planning and chip timing. Every item open in the sign-off configuration's
pending list is below with its figure and run.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
   * - top utilization
     - 22.6% of the area outside the macro rows, against 44%
     - release 10.0, routed check (22.3% in release 9.0)
   * - outline
     - 2,952.7 x 1,283.8 um, 2.30:1 against about 2:1
     - Top-level first route, 66f3c20 (unchanged since)
   * - die area
     - 3,790,846 um2 against at most 3,251,000 um2
     - release 10.0 sign-off (the same outline since release 3.0)
   * - spare distance by the near units
     - 101.0 um against at most 100 um, in the placement that CI makes on the
       placed partition's views; release 10.0's routed top meets it
     - CI at 58746e8

Release 10.0's top sign-off passed every check but the die-area goal (30
passed): setup +0.280 ns (``readout_ready`` into the stream slice, ``func`` at
ss) and hold +0.061 ns (the coincidence into the hit input's registers at ff),
at every corner and in both modes. Flat timing, with the partitions' cells
timed in place, met setup and hold in both modes at ss and ff (setup +0.416 ns
in ``func`` at ss, hold +0.061 ns at ff), and every port of every instance met
both. The partition is signed off (``SIGNOFF PASS``) in the same run. The
partition channels carry 28, 55 and 55 signal nets against the plan's 64. The
``readout_ready`` input has the least setup slack of the block's ports, 0.280
ns with its 5.6 ns budget, so the chip must keep its arrival within that
budget.
