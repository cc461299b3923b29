Top-level flow repeatability
============================

The record check compares a sign-off run's figures with ``runs/signoff.csv``,
and holds ``excepted_endpoints`` exactly. That count was 1,286 at closure
run 1, 1,284 at release 2.0 and 1,294 at closure run 2. In sign-off's own
timing reports those are the endpoints of paths from ``rst_n`` and
``axi_rst_n``: 4 in ``func``, 638 (release 2.0) or 643 (closure run 2) in
``shift``, where the resets reach every flop, each counted once for setup and
once for hold. 32 and 37 of the ``shift`` endpoints are antenna diode pins
on nets that the resets reach, so the count follows the diodes that antenna
repair puts in, and a recorded figure holds only for the layout it came from,
or one that repeats it exactly.

Each stage's saved database was compared by checksum between runs of the same
scripts on the same input database, all at the committed thread counts (four
for the partition, eight for the top):

.. list-table::
   :header-rows: 1

   * - stage
     - runs compared
     - result
   * - partition, floorplan to global route
     - release 2.0 (6ae6618) and run A (17cbccd, ``make signoff``)
     - identical
   * - top floorplan, power grid, placement
     - release 2.0 and run A
     - identical
   * - top global route (``7_grt``)
     - release 2.0's, and again from its clock tree database
     - identical
   * - top detailed route (``8_route``)
     - release 2.0's, and again from its global route database
     - identical
   * - top global route (``7_grt``)
     - closure run 2's, and again from the same clock tree database
     - identical
   * - top clock tree (``6_cts``)
     - four runs from run A's placed database: closure run 2's (70dbb5a,
       same clock tree scripts), run A's, and two reruns with the scripts of
       17cbccd (one of them with address randomization off)
     - two results: three runs alike, run A's apart

The clock tree stage's two results agree line for line in the stage's log
until its last ``optimize_mirroring``, which mirrored 5,541 instances in
three runs and 5,542 in run A, from the same half-perimeter wire length
before it. Everything after that differs, so a clean rebuild gives one of at
least two layouts.

Until the stage repeats, the record is written from a layout that the clock
tree's majority result leads to (run B's plan in the runs table), and a clean
``make signoff`` that takes the other result fails the record check on
``excepted_endpoints`` alone. Not yet tried: the stage without its last
mirroring pass, or that pass on one thread, each checked by repeated runs.
