Release notes
=============

These notes hold the sign-off runs of the correlator, newest first. A release
is ``make signoff`` of one commit from a clean checkout with an empty
``build/``. The two closure runs were built and signed off between releases,
and the release 5.0 attempt stopped in its ECO rounds. The current status is
in the README.

Release 10.0
------------

``make signoff`` from a clean checkout of 478cb8f with an empty ``build/``, in
12,284 s. Release 10.0 builds the top again from RTL that holds the board
mask, with a clock buffer at each partition clock pin, a port register trim
after the trees, repair against both port references and 46 spare cell groups
(Correlator plan, Release 10.0 build; run record Release 10.0 build). The
partition is release 8.0's database with views written for the new pin edge.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - partition build
     - passed, 1,316 s
   * - ``signoff run signoff/pattern_finder.toml``
     - ``SIGNOFF PASS pattern_finder: 29 passed`` (setup +0.284 ns, hold +0.062
       ns, as in release 8.0; record passed)
   * - top build
     - passed, 9,912 s, beside the partition's sign-off
   * - ``signoff run signoff/correlator.toml --record``
     - ``SIGNOFF OPEN correlator (not signed off): 30 passed; open: goals``,
       the die-area goal alone. Setup +0.280 ns (``readout_ready`` into the
       stream slice, ``func`` at ss), hold +0.061 ns (the coincidence into the
       hit input's registers at ff), furthest port register 0.444 ns from the
       mean at ss, power 121.13 mW, IR 0.285%, 17,359 cells, 0 DRC, LVS and
       antenna faults; the final netlist matched the RTL (``rtl``) and the synthesized netlist (``equiv``); stuck-mask fault caught;
       figures written to ``runs/signoff.csv``
   * - own checks
     - flat timing setup ``func`` ss +0.416 ns, ``shift`` ss +1.213 ns, hold at
       ff +0.061 ns, every partition port met; channels 28, 55 and 55 against
       64; spare groups 142.3 um at most (93.7 um by the merge, coincidence and
       readout registers); 24 chains flushed; every negative case rejected
   * - totals
     - ``signoff: 16 passed, 0 failed``

A second run of the top's sign-off on that build, without ``--record``,
gave ``SIGNOFF OPEN correlator (not signed off): 31 passed; open: goals``,
with ``record`` passing against the recorded figures. The hand-off (``make
handoff`` on that build) wrote 23 files with the tree at
478cb8f clean, the top's sign-off OPEN and the partition's PASS.

Four earlier attempts stopped: df64ba9 at the tree stage (hit registers 0.488
ns after the mean), 8efd7d8 at global route (antenna repair on a dont-touch
spare tie net), 65138d0 in the first ECO round (a second detailed route in the
session that had met DRT-1231), and that attempt's continuation at fb445f8 in
its routed check (spare flops left placed by antenna repair). The release
commit fixes both of the last two.

Release 9.0
-----------

``make signoff`` from a clean checkout of 67c7b98 with an empty ``build/``, in
11,913 s, with CI beside it for part of that time. Release 9.0 is the board
mask (``TRIGGER`` bits 12:8, Correlator interface, Board mask) made as a
netlist edit on release 8.0's routed top (run record Board mask ECO). That
commit holds the edit's patches, stage and configuration, and ``make signoff``
there rebuilds the partition, release 8.0's top and the edit. From release
10.0 the mask is in the RTL, and the edit has left the main line.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``signoff run signoff/pattern_finder.toml``
     - ``SIGNOFF PASS pattern_finder: 29 passed`` (setup +0.284 ns, hold +0.062
       ns, as in release 8.0)
   * - release 8.0's top, rebuilt
     - ``SIGNOFF OPEN correlator (not signed off): 30 passed; open: goals``, the
       same database as release 8.0, record passed
   * - the edit (``correlator_eco``)
     - ``SIGNOFF OPEN correlator_eco (not signed off): 32 passed; open: goals``.
       Setup +0.073 ns (``u_slice3`` into the candidate merge, ``func`` at ss),
       hold +0.007 ns (``readout_ready`` at ff), power 120.96 mW, IR 0.283%;
       585 cells added, none moved or removed, 2,225 nets rerouted against
       2,276; equivalence to the patched RTL proved; stuck-mask fault caught
   * - own checks on the edit
     - flat timing setup ``func`` ss +0.214 ns, ``shift`` ss +1.525 ns, hold at
       ff +0.008 ns; channels 45, 55 and 44 against 64; chains 17 and 23 at 385
       and 75 flops
   * - totals
     - ``signoff: 21 passed, 0 failed``

Known weaknesses at that release: the control-reset sweep around a hold load
(review finding E13) did not land, a ``TRIGGER`` write and read in the same
cycle (E9) was not run, the check that a new flop's clock leaf is ungated was
never seen to fail, and CI took 2,363 s beside the release run. ``make
handoff`` in that checkout wrote 23 views with their manifest.

Release 8.0
-----------

``make signoff`` from a clean checkout of 155e425 with an empty ``build/``, in
6,223 s (1 h 44 min), and again as part of release 9.0's run of 67c7b98, which
built the same top database. Changes since release 7.0:

- **Channel steering with fixed repeaters** (5922beb). After the top's first
  global route, the stage counts the nets whose guides cross the partition
  row's cut line in each channel. While channel 1-2 or 2-3 has more than 56,
  it takes record builder signals to channel 0-1 and read sequencer signals
  round the row's east end. For each signal, the buffers that repair had hung
  on it go, and a ``buf_4`` placed just across the cut line in the new
  crossing drives the far side's loads. The clock nets are left to the
  router, unlike bb4d0f7's capacity steering. 67 signals moved in two passes
  (19 of the stream east, 48 of the record to channel 0-1), and the stage
  ended with 56, 54 and 48 nets in the guides and no overflow.
- **Two bench runs for release 7.0's surviving mutants** (a23b7fc, 44b38d3;
  README, Tests). Both levels' mutants checks now catch every mutant of their
  draw.
- **Record** (7bce91b): ``runs/signoff.csv`` holds the figures of the run of
  f867895, the same flow, from ``signoff run --record`` on its build. That
  run's own top sign-off failed only the record (1,288 excepted endpoints
  against release 7.0's 1,302).

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - partition, synthesis to GDS and views
     - built in 1,093 s
   * - ``signoff run signoff/pattern_finder.toml``
     - ``SIGNOFF PASS pattern_finder: 29 passed`` (setup +0.284 ns, hold +0.062
       ns)
   * - top, synthesis to GDS and views
     - built in 3,348 s. Functional setup / ff hold by stage: tree repair
       +0.006 / +0.051 ns; global route +0.017 / +0.043 ns; detailed route 0
       violations, 99 antenna nets, -0.063 / +0.022 ns; ECO rounds +0.084 /
       +0.061 ns, 0 antenna nets, no slew or capacitance pin. Partition clock
       pins at most 0.718 / 0.460 / 0.332 ns at ss / tt / ff (views 0.80 / 0.53
       / 0.38)
   * - ``signoff run signoff/correlator.toml``
     - ``SIGNOFF OPEN correlator (not signed off): 30 passed; open: goals``
   * - own checks
     - scan-shift, four-state, flat-timing, ir-drop, routed-check and their
       negative cases pass
   * - totals
     - ``signoff: 14 passed, 0 failed``

- Top sign-off: setup +0.084 ns (``u_slice3/candidate1[5]`` into the
  candidate merge, ``func`` at ss), hold +0.009 ns (``readout_ready`` into the
  stream slice at ff, in both modes), power 120.87 mW, IR 0.283%. The record
  passed against the run of f867895's figures.
- The hold margin is the smallest of any release. The flow's ECO rounds
  left no path under +0.061 ns at ff, and sign-off, which takes the input
  delay at its own mean clock arrival, sees at least 0.052 ns less on this
  input (the ECO settings name this path as the reason for their 0.06 ns
  margin).
- goals: die area 3,790,846 um2 against at most 3,251,000 um2, as before.
- Flat timing: setup ``func`` ss +0.231 ns, ``shift`` ss +1.593 ns, hold at ff
  +0.009 ns, and every partition port met.
- Routed check: channels 45, 51 and 44 nets against 64; utilization 21.8%
  outside the macro rows.

The run of f867895 (release 8.0's flow with release 7.0's bench) wrote the
same databases as release 8.0 at both levels, from the top's floorplan to
its final database, checksum for checksum. Its sign-off passed every check
but the record. CI from a clean clone at 70df1d4 with an empty ``HOME``:
``ci: 9 passed, 0 failed`` in 1,138 s (1,098 s at 44b38d3).

Release 7.0
-----------

``make signoff`` from a clean checkout of 0085d67 with an empty ``build/``, in
8,439 s (2 h 21 min) beside a second build of the same commit. Changes since
release 6.0:

- **Clock tree repair stage without its mirroring pass** (b513843). Its
  result had followed the machine's load (run record Top-level
  repeatability). The two builds of 0085d67, side by side, wrote the same
  floorplan, placed, tree, repair, global-route, routed, ECO and final
  databases, and the same partition database, checksum for checksum (the
  SPEF differ only in their date line, the GDS only in their record time
  stamps).
- **Setup repair in the ECO rounds** (f1eecb8). Each round sizes cells and
  swaps pins, with the test pins held at 0, where functional setup at ss is
  below 0.05 ns. A resized cell keeps its nets, so the extracted wires still
  stand. From release 6.0's detailed route, round 1 took its -0.013 ns to
  +0.231 ns with one cell upsized (run record Top-level ECO). In release 7.0
  setup never fell below the margin, so the rounds sized nothing.
- **Partition views for 0.80 / 0.53 / 0.38 ns at the clock pin** (0085d67,
  up from 0.75 / 0.5 / 0.35). The run of f1eecb8 built release 6.0's placed
  top and trees, and its own repair and routes then gave ``u_slice0``'s clock
  pin 0.764 ns at ss, so its views stage failed. The record Partition clock
  pin transition has that run, and the reading that the views are about
  0.2 ns pessimistic on ``u_slice2``'s and ``u_slice3``'s outputs. That pessimism
  made most of release 6.0's 0.226 ns between the top's timing and flat
  timing on ``u_slice3/candidate1[5]``. The OCV derate is not counted twice: a
  view written without the derates was byte for byte the same.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - partition, synthesis to GDS and views
     - built in 1,113 s
   * - ``signoff run signoff/pattern_finder.toml``
     - ``SIGNOFF PASS pattern_finder: 29 passed``
   * - top, synthesis to GDS and views
     - built in 5,880 s. Functional setup / ff hold by stage: tree repair
       +0.006 / +0.051 ns; global route +0.040 / +0.042 ns; detailed route 0
       violations, +0.062 / -0.071 ns; ECO rounds +0.069 / +0.062 ns, 0 antenna
       nets, no slew or capacitance pin. Partition clock pins at most 0.727 /
       0.466 / 0.333 ns at ss / tt / ff (views 0.80 / 0.53 / 0.38)
   * - ``signoff run signoff/correlator.toml``
     - ``SIGNOFF OPEN correlator (not signed off): 29 passed; open: goals,
       record``
   * - own checks
     - scan-shift, four-state, flat-timing, ir-drop, routed-check and their
       negative cases pass
   * - totals
     - ``signoff: 14 passed, 0 failed``

- Top sign-off: setup +0.069 ns (worst of both modes and all corners), hold
  +0.041 ns, power 120.72 mW. The clocks, electrical, antenna, DRC, LVS,
  routing, gate-level simulation, IR, mutants and levels checks passed.
- record: 1,302 excepted endpoints against the 1,290 of the run of 45bcac5
  (counts must match exactly). The record row was still pending, so this is
  open, not failed. ``signoff run --record`` on this build, from a checkout of
  the same commit, wrote ``runs/signoff.csv`` (1a62aa4). The row is removed.
- goals: die area 3,790,846 um2 against at most 3,251,000 um2, as before.
- Flat timing: setup ``func`` ss +0.306 ns, ``shift`` ss +1.207 ns, hold at ff
  +0.037 ns, and every partition port met.
- Routed check: channels 1, 80 and 83 nets against 64 (open rows);
  utilization 21.8% outside the macro rows.

The other clean-checkout run since release 6.0: f1eecb8 (the same flow with
the views for 0.75 ns) passed the partition (29 passed). Its top was built
to +0.070 ns setup and +0.063 ns hold after the ECO rounds, and then stopped
at its views stage on 0.764 ns at ``u_slice0``'s clock pin (6,410 s in all).

CI from a clean clone at 1a62aa4 (release 7.0's flow and record) with an
empty ``HOME`` ended with ``ci: 9 passed, 0 failed`` in 965 s, beside a
sign-off run. The top's function checks took 964 s on eight jobs, the
partition's 890 s on six beside them, and the flow lane about 8 minutes.
Earlier CI runs took 978 s at 66c09b9, 871 s at 4297944, 935 s at bb4d0f7,
and 1,107 s at fb66072 beside the partition build of release 3.0's
``make signoff``.

Release 6.0
-----------

``make signoff`` from a clean checkout of fdf7d16 with an empty ``build/``, in
7,068 s (118 minutes). Changes since release 4.0:

- **ECO rounds** (09c2e97, 5de97fd): the antenna buffers go in after the
  incremental route starts, every round fails on a signal net without wires,
  and a detailed route that finds a pin without access point is run again
  with the wires around that pin taken out (run record Top-level ECO).
- **Partition views at the clock pin's transition** (45bcac5): the partition's
  Liberty views are written for 0.75 ns at ss, 0.5 ns at tt and 0.35 ns at ff
  at its clock pin, the most that the top delivers, and again with an ideal
  edge. The top's clock trees are a stage of their own (``5_tree``), built on
  the ideal-edge views as before; the repair after them (``6_cts``), every later
  stage, sign-off and the hand-off read the others. The top's views stage
  fails where a partition clock pin gets more transition than the views
  assume (run record Partition clock pin transition).
- **Record** (fdf7d16): ``runs/signoff.csv`` holds the run of 45bcac5's
  figures (``signoff run --record`` on its build).

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - partition, synthesis to GDS and views
     - built, the same databases as in every run of this round
   * - ``signoff run signoff/pattern_finder.toml``
     - ``SIGNOFF PASS pattern_finder: 29 passed``
   * - top, synthesis to GDS and views
     - built; clock tree stage +0.037 ns functional setup, +0.049 ns hold;
       global route +0.047 / +0.049 ns; detailed route 0 violations, -0.013 ns,
       hold -0.072 ns; after the ECO rounds -0.042 ns, hold +0.060 ns, 0
       antenna nets; partition clock pins at most 0.743 ns at ss (views 0.75)
   * - ``signoff run signoff/correlator.toml``
     - ``SIGNOFF FAIL correlator (not signed off): 28 passed; failed: slack,
       record; open: goals``
   * - own checks
     - scan-shift, four-state, flat-timing, ir-drop, routed-check and their
       negative cases pass
   * - totals
     - ``signoff: 13 passed, 1 failed``

- slack: setup at ss in ``func`` -0.042 ns on 1 of 6,256 endpoints,
  ``u_slice3/candidate1[5]`` into ``u_candidate_merge/_1508_/D``. Detailed route
  took 0.060 ns from it against the global route's figure, where in the run of
  45bcac5 it gave 0.102 ns back; the ECO rounds repair hold and not setup, so
  nothing took it back. Flat timing, which times the partitions' cells in
  place, has +0.184 ns on ``candidate1`` of ``u_slice3``, its worst port.
- record: 1,276 excepted endpoints against the 1,290 recorded (counts must
  match exactly). Release 6.0 and the run of 45bcac5 built the same placed top
  and clock trees, checksum for checksum, and parted at the mirroring pass at
  the end of the clock tree repair stage, which mirrored 5,544 cells here and
  5,545 there. Run by hand from one tree database, the pass gave 5,545 on an
  idle machine and 5,544 beside ten busy loops; without the pass the stage
  gave the same database either way (run record Top-level repeatability).
- Passed: clocks (port registers 0.371 ns from the mean at ss, at most 0.5),
  electrical, antenna, DRC, LVS, gate-level simulation, power (120.67 mW), IR
  (0.285%), hold (+0.060 ns at ff).
- Flat timing: setup ``func`` ss +0.184 ns, ``shift`` ss +1.212 ns, hold +0.056
  ns at ff, every partition port met.
- Channels: 1, 79 and 82 nets across the three partition channels against 64
  (routed check).

The other runs of this round, each ``make signoff`` from a clean checkout with
an empty ``build/``:

.. list-table::
   :header-rows: 1

   * - commit
     - flow
     - top sign-off
     - flat timing, ``func`` setup at ss
     - notes
   * - f73a3dc
     - release 4.0's, ideal-edge views, with the ECO fixes
     - 29 passed, failed only the record (1,294 against 1,278); setup +0.214
       ns, hold +0.060 ns, clocks 0.458 ns
     - +0.004 ns
     - ECO rounds clean; 8,226 s beside the next two runs
   * - 45bcac5
     - views at the clock pin's transition
     - 29 passed, failed only the record (1,290 against 1,278); setup +0.119
       ns, hold +0.046 ns, clocks 0.425 ns
     - +0.339 ns
     - recorded in fdf7d16; 7,569 s beside the other runs
   * - bb4d0f7
     - 45bcac5 and channel steering in global route
     - not run: stopped in the fifth ECO round
     - not run
     - channels 35 / 56 / 43 routed, but 13 clock pins over the slew limit (run
       record Top-level channel traffic); the steering left the flow (02bcab6)

A scratch build of the flow after release 6.0 (no mirroring pass), with the
global route's setup margin raised from 0.02 to 0.15 ns, reached +0.084 ns at
global route and -0.014 ns after detailed route: a margin at global route
does not survive detailed route on this path, and the margin is not in the
flow. What would close slack at its cause, not yet built: setup repair on the
extracted wires in the ECO rounds, beside the hold repair.

Release 5.0 attempt
-------------------

``make signoff`` from a clean checkout of d4e371c with an empty ``build/``;
during the top's detailed route its checkout was moved to
09c2e97 (the ECO fix of release 6.0 and the pending row), before any ECO round ran,
so each stage ran once on the scripts of 09c2e97. Changes since release 4.0,
all but the ECO fixes taken out again since (end of this section):

- **Partition views at the clock pin's transition (8310a0f).** The views
  were written with an ideal edge at the clock pin. On release 3.0's routed
  top one leaf drove the clock pins of ``u_slice0`` and ``u_slice1`` with
  0.72 ns of transition at ss, where the partition's clock-to-output is
  0.30 ns longer than at an ideal edge; that is the whole gap between flat
  timing (-0.093 ns) and the top's sign-off (+0.112 ns) on the candidate
  outputs. The views were written for 0.75 ns at ss, 0.5 ns at tt and
  0.35 ns at ff (``flow/pattern_finder/clock_pin.tcl`` at 8310a0f), and from
  da153eb the top's views stage failed where the routed top delivered more. A scratch top
  on these views reached +0.350 ns of flat setup (run record Partition clock
  pin transition).
- **Clock tree stage (8310a0f, d4e371c).** The stage's last mirroring pass,
  the one step whose result had differed between runs, was taken out; the
  stage run by hand and inside this ``make signoff`` gave the same database,
  checksum for checksum. A tree buffer that stood on the far side of a
  macro from all of its sinks moved to their side: on the scratch top one
  such buffer, in the north strip, fed eleven leaf buffers below SRAM 2 with
  1.03 to 1.08 ns of slew. Here the routed top had no pin over the slew limit.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - partition, synthesis to GDS and views
     - built, 1,196 s
   * - ``signoff run signoff/pattern_finder.toml``
     - ``SIGNOFF PASS pattern_finder: 29 passed``, 1,711 s
   * - top, synthesis to the ECO rounds
     - clock tree: 3 tree buffers moved, functional setup +0.122 ns, hold
       +0.051 ns; global route +0.029 / +0.053 ns; detailed route 2,759 s, 0
       violations, 102 antenna nets, 0 slew pins, functional setup +0.141 ns,
       ff hold -0.065 ns; partition clock pins 0.660 ns at ss and 0.305 ns at
       ff at most
   * - ECO round 1
     - stopped: ``[ERROR DRT-1231] Pin u_coincidence/_1585_/RESET_B does not
       have access point``, after 3,466 s of the top's build
   * - totals
     - ``signoff: 2 passed, 1 failed (the top's build failed, so its checks did
       not run)``

The round's incremental detailed route found no access point on the flop
``u_coincidence/_1585_``'s ``RESET_B`` pin and stopped. A new diode stood in the
row above that flop, but with it and its neighbour taken out the route from
the same database stopped the same way; with the wires of the 43 nets around
the flop taken out it went on. From 5de97fd the round's detailed
route runs again after such an error with the wires around the named pin
taken out; in a scratch build from this attempt's detailed route, round 1
then routed to 0 violations with every net routed, and rounds 2 to 5 ended
with 0 antenna nets, no slew or capacitance pin, functional setup +0.147 ns
and ff hold +0.061 ns in the flow (run record Top-level ECO). Sign-off of
that layout has not been run.

The attempt's layout was then taken on in a scratch build through all five
ECO rounds, the finish and flat timing (run record Partition clock pin
transition): flat setup +0.507 ns with every partition port positive, but
flat hold -0.293 ns on ``hit_data`` into the hit input registers, which the new
tree clocks 1.07 ns after the mean arrival at ss in the top's own timing,
against the 0.5 ns that sign-off allows port registers. The views and clock
tree changes therefore left the flow again, which is back at release 4.0's
views and clock tree stage; the ECO fixes (09c2e97, 5de97fd) stay. The views came back in release 6.0 with the trees built on ideal-edge
views (45bcac5).

Release 4.0
-----------

Made by ``make signoff`` from a clean checkout of commit b31cf29 with an empty
``build/``, in 8,303 s (138 minutes). One change since release 3.0: from the
second ECO round on, a pin that a round of diodes left over the antenna ratio
gets a ``buf_8`` of its own beside it, and there is a fifth round (run record
Top-level ECO).

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - partition, synthesis to GDS and views
     - built, 1,260 s, the same databases as release 3.0's
   * - ``signoff run signoff/pattern_finder.toml``
     - ``SIGNOFF PASS pattern_finder: 29 passed``, 1,491 s
   * - top, synthesis to GDS and views
     - built, 5,380 s; clock tree, global and detailed route and ECO round 1
       equal to release 3.0's, checksum for checksum; rounds 2 to 5: 4 pin
       buffers, 0 antenna nets, no slew or capacitance pin, ff hold +0.062 ns
       in the flow
   * - ``signoff run signoff/correlator.toml``
     - ``SIGNOFF FAIL correlator (not signed off): 26 passed; failed: routing,
       antenna, lvs, parasitics; open: goals``, 1,663 s
   * - own checks
     - scan-shift, four-state, ir-drop, routed-check and their negative cases
       pass; flat-timing and its negative case fail (below)
   * - totals
     - ``signoff: 11 passed, 3 failed``

The record check passed this time (``excepted_endpoints`` 1,278, as recorded
from release 3.0), as did slack (setup +0.089 ns at ss, hold +0.062 ns at
ff), clocks (0.414 ns), electrical, DRC, gate-level simulation, power
(120.7 mW) and IR (0.285%). Two of the new buffers' output nets had no wires:
each joins a buffer to a pin 3 um away in the same routing cell, and the
buffers had gone in before the incremental route started, so the router never
took those nets up and reported no violation. That failed routing, LVS and
parasitics, and stopped flat timing, which refuses a driver without
parasitics. antenna failed only on its pending row, since no net was over the
ratio; the row is gone. The fix (09c2e97) puts the buffers in after the
incremental route starts and makes every round fail on a signal net without
wires; rounds 2 to 5 run again from release 4.0's round 1 with it routed every
net and ended clean (run record Top-level ECO).

Release 3.0
-----------

Made by ``make signoff`` from a clean checkout of commit 72fe251 with an empty
``build/``, in 9,673 s (161 minutes). What changed since closure run 2, each at its cause
(run records Top-level ECO and Top-level flow repeatability):

- **Hold margin of the ECO rounds, 0.06 ns (17cbccd).** Input delays count
  from the registers' mean clock arrival, which the flow works out with both
  corners loaded and sign-off with one; on closure run 2's layout
  ``readout_ready`` had +0.019 ns at ff in the flow and -0.006 ns at sign-off.
  Run 3a (a clean ``make signoff`` of 17cbccd) then passed hold at sign-off,
  +0.061 ns at ff.
- **Split repeaters (e11a6f1, 9ec5e25, 009c6d4).** Run 3a failed on three
  faults of the ECO rounds: a top-level split repeater named ``8_eco1_split_N``
  made the written netlist unreadable, since a Verilog name cannot start with
  a digit; a net with four loads beside its driver and one across the SRAM
  row was split for all five, so each round split its far half again until
  the near loads had 3.35 ns of slew; and an SRAM data pin over its
  capacitance limit was skipped because its bus net's name is escaped in the
  database. Split cells are now named ``split_<round>_N``, only loads more than
  100 um from the driver go behind the repeater, and the net is taken from
  the pin.
- **``make signoff`` in less time.** The partition's sign-off runs beside the
  top's build, and the own checks beside the top's sign-off.
- **Fixed addresses (72fe251).** The top's clock tree stage gave two results
  from one placed database (5,541 or 5,542 cells mirrored by its last pass).
  OpenROAD now runs under ``setarch -R``. The runs record was written from the
  layout of the result that four of four runs outside ``make signoff`` took
  (run 3b); release 3.0, like run 3a, took the other one.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - partition, synthesis to GDS and views
     - built, 1,435 s; the same databases as release 2.0's and run 3a's,
       checksum for checksum
   * - ``signoff run signoff/pattern_finder.toml``, beside the top's build
     - ``SIGNOFF PASS pattern_finder: 29 passed``, 1,797 s
   * - top, synthesis to GDS and views
     - built, 6,458 s (beside the partition's sign-off, and during detailed
       route a scratch run of the ECO rounds): clock tree as run 3a's, detailed
       route 82 antenna nets, 16 slew pins, hold -0.060 ns at ff; ECO rounds:
       306 diodes, 9 nets split, 102 hold buffers, ending with 2 antenna nets,
       no slew or capacitance pin, hold +0.065 ns at ff in the flow's view
   * - ``signoff run signoff/correlator.toml``
     - ``SIGNOFF FAIL correlator (not signed off): 28 passed; failed: antenna,
       record; open: goals``, 1,780 s
   * - scan-shift, four-state, ir-drop, routed-check and their negative cases
     - pass (routed-check with its open rows)
   * - flat-timing
     - fails: ``func`` ss setup -0.093 ns; its negative case fails as it should
   * - totals
     - ``signoff: 12 passed, 2 failed`` (failed: correlator_signoff,
       flat-timing)

The top passed slack (setup +0.112 ns at ss on ``candidate1`` of ``u_slice1``
into the candidate merge, hold +0.065 ns at ff), clocks (port registers within
0.411 ns of the mean), electrical (0 pins), DRC, LVS, gate-level simulation,
power (120.7 mW) and IR (0.285%). It failed:

- **antenna**: 2 nets. ``net5579``, a hit beat that ``u_slice2`` and ``u_slice3``
  both take, has a met3 side-area ratio of 859 against 400 at ``u_slice2``'s
  pin ``hit_beat[138]``: the partition's abstract gives its inputs no diode
  area, and the checker counts none of the net's diodes at that pin. A record
  bit, ``second_half[42]``, has 401.7 against 400 on met1 at a hold buffer's
  input. Four ECO rounds did not clear them (run record Top-level ECO).
- **record**: ``excepted_endpoints`` 1,278 against 1,294 recorded from run 3b.
  The count takes in the antenna diodes that the resets reach in ``shift``,
  and release 3.0's clock tree took the other of the stage's two results
  (run record Top-level flow repeatability), so its layout is not run 3b's.
  ``runs/signoff.csv`` now holds release 3.0's figures, from `signoff run
  signoff/correlator.toml --record` on the same build folder, beside its
  sign-off run (the same verdict apart from record).

Flat timing of both levels with their extracted parasitics misses setup at ss
by 0.093 ns in ``func``, on ``candidate1`` of ``u_slice1`` into the candidate merge
(``u_slice0``'s by 0.033 ns); hold is met in every session (+0.062 ns at ff) and
``shift`` has +1.207 ns. The partition's Liberty times these ports at 10.4 ns
of output budget and the top's sign-off passes them, so the miss is the
budget's against this layout: on closure run 2's layout the same check had
+0.049 ns. IR at the top 0.489% / 0.509% (vectorless, ss), partition
0.009% / 0.010%; routed check: utilization 21.7%, channels 1-2 and 2-3 at 79
and 85 signal nets against 64, outline 2.30:1.

Closure run 2, after release 2.0
--------------------------------

The clock tree fix of 70dbb5a, built stage by stage from release 2.0's placed
top with ``make correlator-finish correlator-views-final``, which rebuilt the
top from its clock tree on (the partition and everything before the tree are
release 2.0's, unchanged), then `signoff run signoff/correlator.toml
--record` and the own checks on that layout. It is not a clean-checkout
release.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - top, clock tree to views
     - built, 4,794 s: the tree as closure run 1's except the SRAM leaf (hold
       -0.221 ns at ff before repair, 746 hold buffers); detailed route 2,727 s
       (91 antenna nets, hold -0.052 ns at ff, no slew or capacitance pin); ECO
       rounds of 962 and 599 s (262 and 28 diodes, 73 hold buffers), then two
       with nothing to repair; 16,607 cells, 188,217 um2
   * - ``signoff run signoff/correlator.toml --record``
     - ``SIGNOFF FAIL correlator (not signed off): 26 passed; failed: lvs,
       slack, levels; open: goals``, 1,731 s
   * - own checks and their negative cases
     - scan-shift, four-state, ir-drop and routed-check pass; flat-timing fails
       on hold at ff (-0.004 ns, the same path); each negative case fails as it
       should

The clocks check passes: the port registers' clock is at most 0.462 ns from
the mean at ss (0.631 ns at release 2.0, 0.355 ns at closure run 1). Antenna
(0 nets), electrical (0 pins), setup (+0.259 ns ``func``, +1.508 ns ``shift`` at
ss) and DRC pass. What failed:

- **slack**: hold -0.006 ns at ff on ``readout_ready`` into
  ``u_stream_slice/_268_/D``, 1 of 6,252 endpoints, both modes. The ECO rounds
  had stopped at +0.019 ns in the flow's view, since a round started only on
  a negative hold slack. From 05952d3 a round also starts below the hold
  margin (0.03 ns). That change has not been through sign-off.
- **lvs** (``inside/pattern_finder``) and **levels**: the partition's sign-off
  run of release 2.0 was copied into this build folder, and the checks need a
  run of the partition's own on the GDS that this folder holds. The partition
  is the same (its files and views equal release 2.0's), but this run does not
  show it. For the same reason the power check counted no partition power
  (77.5 mW against release 2.0's 120.7 mW), and the run's ``--record`` wrote
  that figure, so its ``runs/signoff.csv`` is not committed; the file still
  holds closure run 1's figures.

Flat timing misses hold at ff by 0.004 ns on the same path (its pending row);
setup is met (``func`` ss +0.049 ns, ``shift`` +1.463 ns). IR at the top 0.489% /
0.507% (vectorless, ss); routed check: utilization 21.6%, channels 1-2 and
2-3 at 79 and 82 signal nets against 64. The record check would also have
failed a clean rebuild: ``excepted_endpoints`` was 1,286 at closure run 1,
1,284 at release 2.0 and 1,294 here, and the global route did not repeat
figure for figure between two runs of the same flow (run record Top-level
ECO), so a recorded exact count holds only for the layout it came from.

Release 2.0
-----------

Made by ``make signoff`` from a clean checkout of commit 6ae6618 with an empty
``build/``, in 9,612 s (160 minutes). Since closure run 1 the top's flow ends in
four ECO rounds on the routed wires, and its clock tree gives the SRAMs' far
clock pins leaf buffers of their own (run record Top-level ECO):

- **ECO rounds (b76918f to 6ae6618).** Each round reads the routed database
  and its extracted SPEF, puts diodes on the nets over the antenna ratio,
  splits every signal net over the slew or capacitance limit with a repeater
  halfway along its route, repairs hold at ff without setup loss, legalizes
  only the new cells and routes only the nets that they touch. The route
  stage lost its two diode rounds, each of which had routed the whole die
  again (45 minutes each).
- **SRAM clock leaf.** The tree builder had put all four SRAM clock pins on
  one leaf net across 1,550 um of the macro row; routed on met1 and met2, it
  gave two of them 1.08 ns of slew at ss.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - partition, synthesis to GDS and views
     - built, 1,285 s; the same views as closure run 1's
   * - top, synthesis to GDS and views
     - built, 4,351 s: detailed route 2,142 s (94 antenna nets, 15 slew pins,
       hold -0.043 ns at ff), then ECO rounds of 943, 338, 103 and 23 s (291,
       32 and 10 diodes, 3 nets split, 24 hold buffers)
   * - ``signoff run signoff/pattern_finder.toml``
     - ``SIGNOFF PASS pattern_finder: 29 passed``, 1,582 s
   * - ``signoff run signoff/correlator.toml``
     - ``SIGNOFF FAIL correlator (not signed off): 28 passed; failed: clocks,
       record; open: goals``, 1,781 s
   * - scan-shift, four-state, flat-timing, ir-drop, routed-check and their
       negative cases
     - all pass
   * - totals
     - ``signoff: 13 passed, 1 failed``

The top passed antenna (0 nets), electrical (0 slew, capacitance or fanout
pins at any corner), slack (setup +0.175 ns ``func`` and +1.091 ns ``shift`` at
ss; hold +0.241 ns at ss, +0.034 ns at tt, +0.022 ns at ff), DRC, LVS,
gate-level simulation, power (120.7 mW) and IR (0.285%). It failed two checks:

- **clocks**: 32 of 653 port registers of the anode window came 0.631 ns
  before the mean clock arrival at ss (``u_anode_window/_0560_/CLK`` at
  4.492 ns, mean 5.123 ns; at most 0.5). The clock tree stage had also given
  the partitions' clock pins leaf buffers of their own, which took their
  wire off leaves that drive the anode window's clock gate, and the gate's
  clock came 0.25 ns earlier. Fixed in 70dbb5a: only SRAM clock pins get
  leaf buffers (Closure run 2).
- **record**: ``excepted_endpoints`` 1,284 against the 1,286 recorded at
  closure run 1; the other figures were within their tolerance. The layout
  changed, so the record is renewed with ``--record`` on the layout that is
  signed off.

The own checks on this layout: flat timing of both levels meets setup and
hold in every session (``func`` ss +0.034 ns, ``shift`` ss +0.967 ns, hold at ff
+0.031 ns), so its open row is gone; the IR check gives 0.49% / 0.51% at the
top and 0.009% / 0.010% in the partition (vectorless, ss); every scan chain
flushes; the four-state run passes; the routed check leaves the project's rows
top utilization (21.7%), outline (2.30:1) and the channels between
``u_slice1`` and ``u_slice2`` (79 signal nets) and ``u_slice2`` and ``u_slice3`` (86)
open, against 64.

Closure run 1, after release 1.0
--------------------------------

What changed, each at its cause (run records Top-level repair on global routes
and Partition budgets, second record):

- **RTL (5c7d4a9).** A register slice, ``stream_slice``, drives the stream pins
  from the south strip, so ``readout_ready`` steers only its registers (release
  1.0 missed setup there by 1.136 ns); the read sequencer's fetch count has a
  reset, which the four-state run with readout traffic asked for (Correlator
  design review, I6 and I7). A packet starts one cycle later; the handshake is
  unchanged. RTL bench 16 of 16, coverage and mutants pass.
- **Partition (ea855f7).** The reset that timing-driven placement had buffered
  as a chain of up to 14 buffers is a balanced tree
  (``flow/common/fanout_tree.tcl``), and the candidates' output budget went from
  10.1 to 10.4 ns, the one revision. The set is frozen at ea855f7. Routed:
  ss setup +0.284 ns, ff hold +0.062 ns, ``SIGNOFF PASS``.
- **Top global route (febc6f1, 396fd20).** The route now ends with no
  overflow, which is what the resizer's route updates needed: repair and hold
  repair read the global routes, and three rounds of diodes and jumpers run on
  them (858, 37 and 2 nets). The stage takes three minutes and ends at
  functional ss setup +0.101 ns, ff hold +0.047 ns. The route stage adds two
  rounds of diodes on the routed wires (103, then 20, then 6 nets left).
- **Clock tree (febc6f1).** Repeaters every 100 um on the tree's branches;
  the port registers' clock now stays within 0.5 ns of the mean at every
  corner (0.85 ns at ss before).
- **Finish (27811a2).** A register net that carried a port's name is renamed,
  which had shorted it to the port in the written netlist.

.. list-table::
   :header-rows: 1

   * - check
     - release 1.0 (cafbb8f)
     - closure run 1
   * - top setup, ss
     - -1.136 ns (``func``), -0.024 ns (``shift``)
     - +0.225 ns, worst of both modes and all corners
   * - top hold
     - -0.135 ff, -0.193 ss, -0.215 tt (ns)
     - -0.049 ns at ff (10 scan-input endpoints); ss and tt met
   * - top antenna
     - 571 nets
     - 6 nets
   * - top slew and capacitance at ss
     - 364 pins, 75 drivers
     - 17 pins (worst 1.117 ns), 0 drivers
   * - port registers' clock from the mean, ss
     - up to 0.85 ns
     - within 0.5 ns (clocks passes)
   * - flat timing, both levels
     - ``func`` ss -1.026 / hold -0.293; ``shift`` ss -2.473 ns
     - ``func`` ss +0.019 / ff hold -0.051; ``shift`` ss +1.364 / ff hold
       -0.051 ns
   * - four-state run at the top
     - fails (``readout_valid`` X)
     - passes
   * - channels 1-2 and 2-3
     - 54 and 73 signals (at most 64)
     - 80 and 86 signals
   * - top sign-off
     - 26 passed; open antenna, slack, clocks, electrical, goals
     - 26 passed; open antenna, slack, electrical, goals

The own checks on this layout: scan-shift, four-state, routed-check and
ir-drop pass with their negative cases; flat timing reports the 10 hold paths
at ff as its open row. The routed check's negative case crowded a channel
that is now itself over its limit, so it had stopped failing; it now crowds
the nearly empty channel 0-1, and each channel has its own open item.
Detailed routing of the top took 8,049 s with the two diode rounds (first
pass to 0 violations in about an hour, slower than release 1.0's 35 minutes).

The sign-off run with ``--record`` on the same databases (after the stale
``correlator:clocks`` row was removed) ended `SIGNOFF OPEN correlator (not signed
off): 26 passed; open: antenna, slack, electrical, goals` and wrote its figures
to ``runs/signoff.csv``: setup +0.225 ns (``func``) and +1.782 ns (``shift``) at ss,
hold +0.220 ns at ss, +0.022 ns at tt and -0.049 ns at ff, IR drop 0.285% at
120.6 mW, coverage 99.7% / 99.6%, mutants 96.7% / 100%.

Release 1.0
-----------

Made by ``make signoff`` from a clean checkout of commit cafbb8f with an empty
``build/``, in 131 minutes. Its routed databases match those of 66f3c20
figure for figure.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - partition, synthesis to GDS and views
     - built, 18 minutes
   * - top, synthesis to GDS and views
     - built, 52 minutes, 0 routing violations, 571 antenna nets
   * - ``signoff run signoff/pattern_finder.toml``
     - ``SIGNOFF PASS pattern_finder: 29 passed``
   * - ``signoff run signoff/correlator.toml``
     - ``SIGNOFF OPEN correlator (not signed off): 26 passed; open: antenna,
       slack, clocks, electrical, goals``
   * - scan-shift, four-state, flat-timing, ir-drop and their negative cases
     - pass (flat timing then reported its misses without judging them; it
       fails on them since 751d55b)
   * - routed-check
     - fails on the channel between ``u_slice2`` and ``u_slice3`` (73 signals
       against 64); its negative case passes
   * - totals
     - ``signoff: 13 passed, 1 failed``

The block is not signed off at release 1.0. The open rows at cafbb8f were the
top's antenna, electrical, slack and clocks items and its die area goal, and
the project's rows for utilization, outline, the crowded channel and the
shift-mode reset path. A shift SDC that bounded the resets by the 40 ns shift
period (c91c6c3) was withdrawn again, since the locked limits allow no maximum
delay above 12.475 ns in either mode, so the shift-mode reset path stays open.
The routed check now reports the crowded channel as its open item (9a4b4d2). The bench gained the reset runs and a check that kills the
surviving ``hit_stretch`` mutant, and the four-state run gained readout traffic,
under which it now fails at the top (0c21e32, row ``four_state_readout``).
None of these changes the layout.

``make handoff`` in the release checkout, moved on to 6f091af after the
release run, rebuilt nothing and collected 23 files. It warned that the shift
SDC was no longer the one that the sign-off run read (the change of c91c6c3,
since withdrawn).
