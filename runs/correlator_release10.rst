Release 10.0 build
==================

Release 10.0 builds the top again from RTL that holds the board mask, with a
clock buffer at each partition clock pin, repair against both port references
and 46 spare groups (Correlator plan, Release 10.0 build). The partition is
release 8.0's database. This record covers the tree trials on the first
placement, the first full build, the release attempts that stopped, and the
release build.

Partition clock pins
--------------------

All trials ran the tree stage on the placed top of 3fa0a23's netlist without
spare cells. Figures are placement estimates at ss.

.. list-table::
   :header-rows: 1

   * - trial
     - furthest port register from the mean (ns)
     - mean arrival of the top's registers (ns)
     - partition pins: arrival (ns), edge (ns)
     - delay buffers from the builder
   * - release 8.0's tree (no pin buffers)
     - +0.557 (coincidence output registers)
     - 5.094
     - 2.75 to 3.06, 0.25 to 0.83
     - 35
   * - ``clkbuf_16`` inserted ahead of the trees
     - no ``clk`` tree was built (CTS-0105, the net already holds a clock
       buffer), and ``-clk_nets clk`` did not help
     - 15.6
     - 4.55 to 5.01
     - 64
   * - ``buf_16`` inserted ahead of the trees, ``clkbuf_16`` after them
     - +0.415 (hit registers)
     - 5.456
     - 2.96 to 3.29, 0.20
     - 45
   * - as above, with the buffer's delay (0.42 ns at ss, 0.15 at ff) taken off the
       partition's insertion in the views that the builder reads
     - +0.486 (coincidence output registers), over the stage's 0.45 ns
     - 4.977
     - 3.05 to 3.28, 0.20
     - 35

The builder balances the top's registers against the partitions' pins plus
their insertion delay. With the buffer in the branch the pins arrive about
0.3 ns later, and the builder delays the top's own leaves to match, through
ten more delay buffers at the register tree's root. Taking the buffer's delay
off the insertion kept the top's leaves at release 8.0's latency, but the
coincidence output registers then came 0.486 ns late. The flow uses the third
trial's tree. The pin buffer takes 0.35 to 0.49 ns at ss from its input to the
pin (0.14 to 0.17 ns at ff), the larger figure on the two western pins, whose
buffers see 0.42 ns of edge at their inputs.

First build
-----------

The first full build (d144f75, without spare cells and without the trim below)
met every stage's target. Its routed partition pins saw 0.200 ns of edge at ss
and 0.091 to 0.092 ns at ff, the same as on placement. Functional setup at ss
and hold at ff by stage:

.. list-table::
   :header-rows: 1

   * - stage
     - release 8.0
     - first build
   * - tree repair
     - +0.006 / +0.051
     - +0.154 / +0.049
   * - global route
     - +0.017 / +0.043
     - +0.071 / -0.001
   * - detailed route
     - -0.063 / +0.022
     - +0.382 / -0.013
   * - ECO rounds
     - +0.084 / +0.061
     - +0.381 / +0.061

The flow's hold figures count the inputs' hold from the earlier mean, which
was 0.165 ns earlier than the top's at ss and 0.067 ns at ff on the routed
wires. Flat timing measured 0.178 and 0.071 ns (5.395 against 5.573 ns, and
1.959 against 2.030 ns), so the flow's stand-in was within 13 ps. Flat timing
met setup (+0.571 ns in ``func`` at ss) and hold (+0.061 ns at ff).

Its sign-off failed ``clocks`` on one item, port skew in ``func`` at ss:
``u_anode_window/_0900_/CLK`` at 4.996 ns against a mean of 5.572, 0.576 ns
(at most 0.5), 2 of 658 port registers over. The register is the last flop of
a scan chain in the anode window's delay line. The tree stage had passed at
+0.415 ns because its walk left out the scan ports, and because the anode
window's bank stood at -0.395 ns there and moved 0.19 ns earlier once routed,
while the mean moved 0.12 ns later. Without a run of the partition's own in
that folder, ``lvs`` and ``levels`` could not judge the partition, and
``record`` failed on figures that the release records anew. Everything else
passed: setup +0.459 ns, hold +0.061 ns.

The first release attempt (df64ba9, with spare cells) stopped at the tree
stage: hit registers 0.488 ns after the mean, over 0.45 ns. One branch,
``clkbuf_4_0_0_clk_regs``, reached eight of their leaves over 0.47 pF with
0.70 ns of edge at ss.

Port register trim
------------------

The tree stage now trims after the builder (Correlator plan, Partition clock
pins). On the first build's placement the furthest port register went from
+0.415 to +0.279 ns at ss with 139 cells, the order and assign gates of the
coincidence moved up one buffer, and the anode window's bank moved later. On
the spare cells' placement it went from +0.488 to +0.399 ns with 107 cells.

Third release attempt
---------------------

The third attempt (65138d0, with the trim and with the spare tie nets no
longer dont-touch) passed every stage up to the first ECO round. Its partition
build took 1,445 s and the partition's sign-off passed as before.

.. list-table::
   :header-rows: 1

   * - stage
     - first build (no spares, no trim)
     - third attempt
   * - tree
     - +0.415 ns furthest port register, 45 delay buffers
     - +0.399 ns at ss and +0.142 ns at ff after 107 trim cells
   * - tree repair, functional setup / ff hold
     - +0.154 / +0.049 ns
     - +0.154 / +0.050 ns
   * - global route
     - +0.071 / -0.001 ns, 159 s
     - +0.360 / +0.041 ns, 215 s
   * - detailed route
     - 0 violations in 23 iterations, 96 antenna nets, 3,353 s
     - 0 violations in 36 iterations, 99 antenna nets, 5,862 s
   * - first ECO round
     - 388 cells added, route converged in 11 iterations
     - 393 cells added and 274 diodes; the incremental detailed route
       stood at 2,423 to 2,489 violations from its 15th to its 18th
       iteration (shorts 907 on met1, 560 on met2, 638 on met3; spacing 122,
       106 and 96) and was stopped

The first round's incremental route did not converge, so this attempt has no
routed top, no sign-off of the top and no own checks on it.

Cause and fix
~~~~~~~~~~~~~

The round's log gives the cause. Its first ``detailed_route`` stopped in the
first iteration, at 2,402 violations, with DRT-1231 (no access point on
``u_coincidence/_1508_/RESET_B``). The round then took out the wires of the 43
nets around that flop and called ``detailed_route`` again in the same session,
as it had done since release 5.0. That second route began its first iteration
at 2,402 violations, the first one's count, before it had routed anything: the
router had kept the stopped route's state. It then never came below 2,423. No
earlier round had met DRT-1231, so the retry in the same session had never
run.

The detailed route of a round now runs in a session of its own (Correlator
plan, ECO rounds). A route session that meets DRT-1231 takes out the wires
around the pin, writes the database again and ends, and make starts a new
session on it, four at most.

On the third attempt's routed top (its clone, the stages up to the detailed
route unchanged, the ECO rounds run again at fb445f8), the first round's
repair session added the same 393 cells. The first route session stopped with
DRT-1231 on the same pin, and the second, from the written database, went from
3,572 violations to 0 in 17 iterations (1,232 s).

Continuation of the third attempt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` in that clone, fast-forwarded to fb445f8, redid the stages
whose inputs' content had changed: the ECO rounds on, then both sign-offs and
the own checks. This is not a release (its stages up to the detailed route
ran at 65138d0), and it served to find what the release would meet.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - first ECO round
     - 393 cells (274 diodes, 116 hold buffers, 3 split repeaters); routed in
       a second session after DRT-1231, 0 violations
   * - second ECO round
     - 26 cells (12 diodes, 14 hold buffers), 0 violations in 4 iterations;
       then 0 antenna nets, ff hold +0.061 ns, functional setup +0.231 ns
   * - third to fifth rounds
     - nothing to repair
   * - partition sign-off
     - ``SIGNOFF PASS pattern_finder: 29 passed``
   * - top sign-off (``--record``)
     - ``SIGNOFF OPEN correlator (not signed off): 30 passed; open: goals``
       (the die-area goal); record written, not compared
   * - own checks
     - every check and negative case passed but ``routed-check``: its spare
       groups item failed on 17 groups

The routed check found 25 spare flops in 17 groups placed but not fixed. Each
of them had antenna diodes on its group's tie net, on its ``CLK``, ``D``,
``RESET_B``, ``SCD`` and ``SCE`` pins. They were fixed up to the clock tree
stage and placed from global route on, and they were the spare cells whose
tie nets had been given diodes there: the antenna repair leaves a cell whose
pin it gives a diode ``PLACED``, though it was fixed. None had moved
(all 644 spare cells stood where placement had fixed them), since no stage
after the global-route antenna rounds legalizes a placed cell that it did not
lock. The flow now fixes every spare cell again after each antenna repair, at
global route, detailed route and in the ECO rounds (478cb8f).

Release build
-------------

The release (478cb8f) built the partition and the top from a clean checkout
with an empty ``build/`` and signed both off in 12,284 s (release notes,
Release 10.0).

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - partition build
     - 1,316 s; ``SIGNOFF PASS pattern_finder: 29 passed`` (setup +0.284 ns,
       hold +0.062 ns, record passed)
   * - tree
     - 107 trim cells; furthest port register +0.399 ns from the mean at ss
       and +0.142 ns at ff (``u_hit_input/_1775_``), bound 0.45 ns
   * - repair after the trees
     - functional setup -0.080 ns and ff hold -0.306 ns before, +0.154 and
       +0.050 ns after
   * - global route
     - +0.360 / +0.041 ns, 219 s; each of its three antenna rounds left 24
       or 25 spare cells placed, which were fixed again
   * - detailed route
     - 0 violations in 36 iterations, 99 antenna nets, 6,855 s
   * - first ECO round
     - 393 cells (274 diodes, 116 hold buffers, 3 split repeaters); the first
       route session stopped with DRT-1231 on
       ``u_coincidence/_1508_/RESET_B``, and the second routed with 0
       violations in 17 iterations
   * - second ECO round
     - 26 cells (12 diodes, 14 hold buffers), 0 violations
   * - third to fifth rounds
     - nothing to repair (0 antenna nets, ff hold +0.061 ns, functional setup
       +0.231 ns)
   * - top build in all
     - 9,912 s, beside the partition's sign-off

Partition clock pins
~~~~~~~~~~~~~~~~~~~~

Each pin's driver, its distance from the pin, the edge at the pin and the
clock arrival there, from the routed top's hand-off parasitics (``make
clock-pins``). Release 8.0's figures come from its routed top (155e425), which
release 9.0 kept.

.. list-table::
   :header-rows: 1

   * - pin
     - release 8.0 driver, distance
     - release 8.0 edge ss / tt / ff (ns)
     - release 8.0 arrival ss / tt / ff (ns)
     - release 10.0 driver, distance
     - release 10.0 edge ss / tt / ff (ns)
     - release 10.0 arrival ss / tt / ff (ns)
   * - ``u_slice0``
     - ``clkbuf_leaf_3_clk``, 873.6 um
     - 0.718 / 0.460 / 0.332
     - 2.824 / 1.587 / 1.048
     - ``u_slice0_clock_pin8593``, 13.2 um
     - 0.200 / 0.125 / 0.092
     - 3.095 / 1.722 / 1.113
   * - ``u_slice1``
     - ``clkbuf_leaf_3_clk``, 133.9 um
     - 0.704 / 0.448 / 0.324
     - 2.793 / 1.565 / 1.032
     - ``u_slice1_clock_pin8594``, 13.2 um
     - 0.201 / 0.125 / 0.092
     - 3.073 / 1.706 / 1.103
   * - ``u_slice2``
     - ``clkbuf_leaf_2_clk``, 179.6 um
     - 0.276 / 0.170 / 0.122
     - 2.902 / 1.594 / 1.053
     - ``u_slice2_clock_pin8595``, 13.2 um
     - 0.200 / 0.124 / 0.091
     - 3.516 / 1.937 / 1.269
   * - ``u_slice3``
     - ``clkbuf_leaf_1_clk``, 395.2 um
     - 0.329 / 0.209 / 0.149
     - 2.957 / 1.628 / 1.077
     - ``u_slice3_clock_pin8596``, 15.9 um
     - 0.200 / 0.124 / 0.091
     - 3.354 / 1.851 / 1.212

Every driver is a ``clkbuf_16``. The pins now get a third to a quarter of
their old edge, and ``clock_pin.tcl`` is written for 0.22, 0.14 and 0.10 ns.
Their arrival is 0.15 to 0.61 ns later at ss than in release 8.0, the most
on ``u_slice2``.

Port registers of both levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Clock arrival at the port registers in ``func`` from flat timing (ns). The
spread runs from the earliest to the latest port register of either level.

.. list-table::
   :header-rows: 1

   * - run, corner
     - top's registers, mean
     - top's port registers, min / mean / max
     - partitions' port registers, min / mean / max
     - spread
   * - release 8.0, ss
     - 5.167
     - 4.893 / 5.329 / 5.553
     - 4.041 / 5.171 / 5.391
     - 0.660 (release 9.0: 0.669)
   * - release 10.0, ss
     - 5.668
     - 5.480 / 5.864 / 6.111
     - 5.100 / 5.438 / 5.878
     - 1.011
   * - release 10.0, ff
     - 2.064
     - 1.976 / 2.141 / 2.224
     - 1.841 / 1.974 / 2.155
     - 0.383

The pin buffers did not narrow the spread. The partitions' earliest port
registers moved from 4.04 to 5.10 ns at ss, but the top's own leaves were
delayed to balance against the later pins, so the top's registers moved by
about 0.5 ns as well, and the trim left the latest top port register (a hit
input register, 6.111 ns) 0.444 ns after the top's mean, close to the 0.45 ns
bound of the tree stage and the 0.5 ns of sign-off. Every port still meets
setup and hold in flat timing, with the partitions' cells timed in place.

Before and after
~~~~~~~~~~~~~~~~

From each release's sign-off and own checks on the same flow of checks.

.. list-table::
   :header-rows: 1

   * - figure
     - release 8.0
     - release 9.0 (the board mask edit)
     - release 10.0
   * - setup, worst of modes and corners (ns)
     - +0.084
     - +0.073
     - +0.280
   * - hold, worst (ns)
     - +0.009
     - +0.007
     - +0.061
   * - flat timing, ``func`` setup at ss / hold at ff (ns)
     - +0.231 / +0.009
     - +0.214 / +0.008
     - +0.416 / +0.061
   * - port register furthest from the mean at ss (ns)
     - 0.388
     - 0.389
     - 0.444
   * - mean ``clk`` arrival at the port registers at ss (ns)
     - 5.244
     - 5.259
     - 5.667
   * - partition clock pin edge at ss, worst (ns)
     - 0.718
     - 0.718
     - 0.201
   * - power, workload at tt (mW)
     - 120.87 (clock 10.28)
     - 120.96 (clock 10.30)
     - 121.13 (clock 10.82)
   * - placed cells of the top
     - 16,407
     - 17,068
     - 17,359 (644 spare)
   * - wire length (um)
     - 1,555,339
     - 1,585,919
     - 1,534,993
   * - DRC, routing violations, antenna nets
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0

What failed or went unchecked
-----------------------------

* The pin buffers' branches were not shortened by the buffer's delay (N1):
  with the shortened branches the trial put the coincidence output registers
  0.486 ns late, so the top's own leaves are later than in release 8.0 by
  about 0.4 ns at ss, and the port register spread grew (above).
* The furthest top port register is 0.444 ns from the mean at ss, 0.056 ns
  inside sign-off's limit.
* Release 8.0's pin figures come from its own routed top, with the same
  scripts, not from this run.
