Board mask ECO
==============

Release 9.0 is release 8.0's routed top with the board mask added as a
netlist edit (Correlator plan, Board mask ECO). The stage
(``flow/eco/eco.tcl``) reads ``build/correlator/9_final.odb`` and the hand-off
SPEF of both corners, takes the fill out, adds the new cells with every start
cell locked, takes the wires off each net that gained or lost a pin, and routes
incrementally. It runs no timing repair. An antenna round follows each route,
and it may only act on nets whose wires that route changed. Fill, the final
database, GDS and the hand-off views come from release 8.0's own scripts.

The run recorded here is ``make eco-finish eco-views-final`` on the build of
release 8.0 (155e425), at commit 9df09bc, with the sign-off run ``signoff run
signoff/correlator_eco.toml --record`` and the own checks on its database.

Trials
------

The first complete trial destroyed and rerouted far more than the edit needed.
Its detailed route started from 7,870 violations, and after it the antenna
check found 38 nets over the ratio, among them
``u_anode_window/delay_data[100]``, which the edit never touched. Comparing the
routing of each net in the start's DEF and the new one showed why: 2,456 start
nets had new wires, of which only 568 had a new or lost pin. The router had
moved the rest to clear its shorts. Once their antennas were repaired (141
diodes), the sign-off's ``frozen`` check counted 3,043 nets rerouted against
the bound of 2,276.

Two causes came out of the violations of the route's first pass (7,511, of
which 6,808 shorts):

* The stage also took the wires off the scan and output nets of all 480 hit
  registers, whose pins had not changed. Those nets run from the pin registers
  to the slices, so their new routes crossed the whole south strip.
* The repeaters placed in the band between the partition row and the SRAM row
  put their pins among the readout's wires. 1,791 of the violations lay in the
  band, most of them between readout nets.

With both removed, the route started from 5,834 violations, and 2,225 nets had
new wires in the end, 585 of them the edit's own.

.. list-table:: Trials, on release 8.0's final database
   :header-rows: 1

   * - trial
     - cells added
     - nets with wires taken out
     - violations after the first pass
     - antenna nets (rounds)
     - diodes
     - nets with new wires
     - stage's ss setup / ff hold (ns)
   * - first complete trial, script before 9df09bc (all hit register nets taken out, band repeaters)
     - 590
     - 1,008
     - 7,870
     - 38, 4, 0
     - 141
     - 3,046
     - +0.081 / +0.036
   * - recorded run
     - 585
     - 525
     - 5,834
     - 28, 5, 0
     - 76
     - 2,225
     - +0.073 / +0.056

The stage's figures are from its own timer, on the extracted wires with the
test pins held at 0 for setup. The stage's lines of the recorded run::

    stage eco_before functional: ss setup WNS 0.084 TNS 0.00, ff hold WNS 0.061
    eco: 28 antenna nets after route 0, 2041 nets with new wires
    eco: 5 antenna nets after route 1, 2210 nets with new wires
    eco: 0 antenna nets after route 2, 2225 nets with new wires
    eco: 661 cells added, 0 routing violations, 1047 s
    stage eco functional: ss setup WNS 0.073 TNS 0.00, ff hold WNS 0.056
    eco: 0 slew and 0 capacitance pins

The 661 cells are the 585 of the edit and 76 antenna diodes.

Sign-off
--------

``signoff run signoff/correlator_eco.toml --record`` on the recorded build
ended ``SIGNOFF OPEN correlator_eco (not signed off): 31 passed; open:
goals``. The one open item is the die-area goal, which the ECO keeps at
release 8.0's figure (``correlator_eco:goals:die_area_um2`` in
``signoff/pending``). Equivalence proved the edited netlist equal to the
patched RTL's synthesis, the ``frozen`` check found no change to ports, pins,
outline, placement or the clock tree beyond the ten new flops, and the goals
on the edit read::

    figures: cells_added=585 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=2225
    pass cells_added: 585 (at most 626)
    pass nets_rerouted: 2225 (at most 2276)

The fault that sticks bit 2 of the hold failed the bench, as it must.

.. list-table:: Release 8.0's top and the ECO, from their sign-off runs
   :header-rows: 1

   * - figure
     - release 8.0 (155e425)
     - ECO (9df09bc)
   * - setup, ``func`` at ss (``u_slice3`` into ``u_candidate_merge/_1508_``)
     - +0.084 ns
     - +0.073 ns
   * - setup, ``shift`` at ss
     - +1.669 ns
     - +1.631 ns
   * - hold at ff (``readout_ready`` into ``u_stream_slice/_268_``)
     - +0.009 ns
     - +0.007 ns
   * - hold at tt
     - +0.083 ns
     - +0.080 ns
   * - power on the workload
     - 120.87 mW
     - 120.96 mW
   * - static IR drop
     - 0.283%
     - 0.283%
   * - cell area, placed cells
     - 189,991 um2, 16,407
     - 194,353 um2, 17,068
   * - synthesized cells, registers
     - 8,396, 2,730
     - 8,874, 2,740
   * - wire length
     - 1,555,339 um
     - 1,585,919 um
   * - coverage (lines, branches), mutants (all, control)
     - 99.7%, 99.6%, 30 of 30, 20 of 20
     - 99.7%, 99.6%, 30 of 30, 20 of 20

Both slack changes come from paths that the edit does not contain. Input
delays count from the mean clock arrival of the top's registers, which the
five new ``clk`` flops move, and the rerouted neighbours change some wires'
parasitics. The ECO runs no timing repair, so the hold figure on
``readout_ready`` stands as the sign-off measured it (Correlator plan, Board
mask ECO).

The own checks on the ECO's database (``make eco-scan-shift`` and the others)
all passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - 24 chains flushed; chain 17 has 385 flops and chain 23 has 75
   * - four-state
     - 9 of 9 control outputs known after reset
   * - flat timing
     - setup ``func`` ss +0.214 ns (+0.231 in release 8.0), ``shift`` ss
       +1.525 ns, hold at ff +0.008 ns, every partition port met
   * - IR drop (vectorless power)
     - ``VPWR`` 0.482%, ``VGND`` 0.486%
   * - routed check
     - channels 45, 55 and 44 signal nets against 64 (45, 51 and 44 in
       release 8.0); 22.3% utilization outside the macro rows

The stage's antenna guard rests on ``flow/eco/rerouted.py``. Given a copy of
release 8.0's DEF with one met2 segment of ``crossing[1]`` moved by one track,
it named that net and no other, as it must (run by hand, not scripted).

Not checked here:

* The reset sweep and the same-cycle ``TRIGGER`` read of findings E13 and E9
  (Correlator design review) did not land.
* The stage's check that a new flop's clock leaf is ungated (E12) has not been
  seen to fail on a bad input.
* The nets rerouted figure (2,225) is 51 under its bound, so a later edit of
  this size has little room left.
