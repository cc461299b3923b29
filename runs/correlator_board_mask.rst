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
