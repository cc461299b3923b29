Top-level repair on global routes
=================================

Release 1.0 left the top with no repair on its real wires: repair ran on
placement estimates because the resizer's route updates never finished, and
the antenna repair was left out for the same reason (run records Top-level
first route and Top-level ECO). These trials find why, and change the
global-route stage so that repair, hold repair and the antenna diodes all
work on the global routes. Every trial below started from ``6_cts.odb`` of
release 1.0 (commit 66f3c20's layout, rebuilt by the release run of cafbb8f),
on eight threads unless noted, with the scripts of commit 9dc320b changed as
each row says.

Why the earlier repairs did not finish
--------------------------------------

The first route of the stage ended with an overflow of 160 (283 after the
second route). Most of it, 203 of 283, sat in routing cells with no capacity
at all, just inside the edges of the partitions and SRAMs, where channel nets
were pushed in; the rest was in the band beside ``u_sram2``. The resizer's
estimate of a net that it has changed asks the global router to update the
dirty routes, and with overflow present the router reroutes through the
congested cells each time. A stack sample of the stalled repair shows it:

.. code-block:: text

   grt::FastRouteCore::mazeRouteMSMD
   grt::FastRouteCore::run
   grt::GlobalRouter::findRouting
   grt::GlobalRouter::updateDirtyRoutes
   est::EstimateParasitics::updateParasitics
   rsz::RepairDesign::repairNet

So the route must end clean before anything repairs on it.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - 1
     - ``global_route -start_incremental``, ``repair_design`` on the
       global routes, the stage's layer adjustments (met1 0.3, met2 0.3,
       met3 0.1, met4 0.1)
     - first route 292 s, overflow as above; ``repair_design`` still at its
       first iteration after ten minutes, in the stack above. Stopped.
   * - 2a
     - first route only, adjustments 0 on met1 to met4
     - overflow 0, 19 s
   * - 2b
     - first route only, met1 0.2, met2 0.2, met3 0.05, met4 0.05
     - overflow 0, 88 s
   * - 2c
     - first route only, met1 0.1, met2 0.1, met3 0, met4 0
     - overflow 0, 27 s
   * - 3
     - 2b, then incremental ``repair_design`` (slew margin 50)
     - 1,612 slew and 55 capacitance misses found, 1,246 cells resized and
       991 buffers put in, then more than ten minutes in the router's
       incremental update (maze routing) after legal placement. Stopped.
   * - 4a
     - 2b, ``repair_design`` without incremental routing (the changed nets
       estimated from placement), legal placement, a new route
     - overflow 14 in the band beside ``u_sram2``; the stage stopped on it
   * - 4b
     - 4a with 2c's adjustments, then ``repair_timing`` and a new route,
       then ``repair_antennas``
     - ``repair_design`` and its route 57 s, overflow 0 (1,548 slew and 33
       capacitance misses, 712 buffers); ``repair_timing`` and its route
       21 s, overflow 0. The antenna repair found 922 nets, put 520
       jumpers on 486 of them, placed 2,840 diodes for the other 455, and
       the router's update then stopped with GRT-0232 (congestion too high)
   * - 5
     - 4b's database before the diodes; the GRT-0232 caught and a new route
       from scratch
     - overflow 3 after 7 s, but the new route dropped the jumpers: the
       next round found 577 nets again
   * - 6
     - as 5, but the routes kept by an empty incremental round
       (``-start_incremental``, ``-end_incremental -allow_congestion``)
     - overflow 3, functional ss setup -0.088 ns, ff hold -0.091 ns; the
       second round found 79 nets, 40 took jumpers and 248 diodes went on
       the other 43

The stage now does 2c's first route, 4b's repair with a new route after each
round (up to three timing rounds), three rounds of 6's antenna repair, and a
last hold repair with the routes updated in place. The route stage adds up
to two rounds of diodes on the routed wires, with every other cell locked.

Clock tree
----------

The port registers' clock reached them up to 0.85 ns after the mean at ss on
the routed top of release 1.0, where 0.5 ns is allowed. The tree's branch
nets were long and slow (one buffer drove 0.56 pF with 0.84 ns of slew).
Each trial below rebuilt the tree on release 1.0's ``4_place.odb`` and read
the spread from placement estimates at ss, against the mean of all of the
top's registers, for the 642 registers on the paths of the core's data pins:

.. list-table::
   :header-rows: 1

   * - tree options added
     - port registers from the mean (ns)
     - all registers from the mean (ns)
   * - none (release 1.0)
     - -0.220 to +0.459
     - -0.712 to +0.490
   * - ``-sink_clustering_size 10 -sink_clustering_max_diameter 40``
     - -0.031 to +0.426
     - -0.310 to +0.519
   * - ``-distance_between_buffers 100``
     - -0.153 to +0.367
     - -0.276 to +0.454
   * - both
     - -0.374 to +0.394
     - -0.505 to +0.410

The flow takes repeaters every 100 um. Release 1.0's spread at the tree
stage (+0.459 ns) grew to +0.85 ns once routed, so this is a better start and
not yet a proof; the sign-off's clocks check decides.

Closure run 1 (commit 396fd20)
------------------------------

The RTL of 5c7d4a9 (stream slice, fetch count reset), the partition
re-closed on its revised budgets (ea855f7, run record Partition budgets,
second record) and the stage above, built with ``make correlator-finish
correlator-views-final`` in the working build folder, eight threads.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - clock tree
     - 63 s; functional ss setup +0.045 ns, ff hold +0.049 ns on placement
       estimates
   * - global route, first route
     - overflow 0; functional ss setup -0.588 ns on the global routes
   * - ``repair_design``
     - 1,593 slew and 37 capacitance misses, 729 buffers on 516 nets; with
       its new route 70 s, overflow 0
   * - ``repair_timing``
     - round 1: 2 setup buffers, 29 hold buffers, 23 s; round 2: 4 hold
       buffers, 20 s, and nothing left (functional setup and hold at ss and
       ff all met on the global routes)
   * - antenna rounds
     - 858 nets, then 37, then 2 (487, 26 and 0 jumpers; 2,725, 85 and 10
       diodes), 20 s in all, overflow 0
   * - whole global-route stage
     - 184 s; functional ss setup +0.101 ns, ff hold +0.047 ns
   * - detailed route
     - 0 violations after about an hour (slower to converge than release
       1.0's 35 minutes: 676 violations after the 8th iteration against
       230); then 103 nets over the ratio on the routed wires
   * - diodes on the routed wires
     - round 1: 341 diodes, 38 minutes of routing, 20 nets left; round 2:
       49 diodes, 35 minutes, 6 nets left; 0 routing violations. 8,049 s
       for the stage.
   * - routed, extracted
     - functional ss setup +0.225 ns; ff hold -0.049 ns in the flow's
       constraints (test pins free, so shift paths are included); 16,577
       cells, 187,803 um2
