Runs
====

Each row is one run that decided something. Slack is at ss, 1.60 V, 100 C with
maximum RC and 5% OCV unless the stage is routed, where the fast corner's hold
is given too. A dash marks a figure that the stage does not produce.
Releases and the closure runs between them are described in
:doc:`releases`.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
   * - :doc:`patterns_trial`
     - pattern_finder
     - 898fe8d
     - synthesis, PATTERNS 3 to 9
     - 
     - 
     - 
     - 
     - 
     - 99,679 to 170,748
   * - :doc:`pattern_finder_trial_place` (2,820 flops)
     - pattern_finder
     - d76d882
     - placement, failed on chain length
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`pattern_finder_trial_place` (2,580 flops)
     - pattern_finder
     - 799edf9
     - placement
     - +0.276
     - 0
     - 
     - 
     - 
     - 163,790
   * - :doc:`correlator_trial_place`
     - correlator
     - fb26ffb
     - placement, channels 40.14 um
     - +0.030 (func)
     - 0
     - 
     - 
     - 
     - 144,367
   * - :doc:`correlator_trial_place`
     - correlator
     - 7d79cab
     - placement
     - +0.028 (func)
     - 0
     - 
     - 
     - 
     - 144,497
   * - :doc:`pattern_finder_first_route`
     - pattern_finder
     - cb902c7
     - GDS and views, sign-off open on function checks
     - +0.222
     - 0
     - +0.050 (ff)
     - 0
     - 0
     - 177,054
   * - :doc:`correlator_first_route`, trial 1
     - correlator
     - b384b99
     - global route, strips at 44%
     - 
     - 
     - 
     - 93,468
     - 
     - 
   * - :doc:`correlator_first_route`, trial 3
     - correlator
     - 791972c
     - global route, 60 um between the SRAM pairs
     - 
     - 
     - 
     - 4,547
     - 
     - 
   * - :doc:`correlator_first_route`, trial 4
     - correlator
     - 66f3c20
     - GDS and views, sign-off failing on timing, electrical and antenna
     - -1.257 (func)
     - -50.10
     - -0.118 (ff)
     - 152
     - 0
     - 164,049
   * - :doc:`first_route_checks`
     - both
     - 66f3c20
     - scan shift, four-state, IR, routed floorplan, flat timing
     - -1.026 (flat, func)
     - -39.96
     - -0.293 (flat, ss)
     - 
     - 
     - 
   * - :doc:`partition_budgets`
     - both
     - 66f3c20
     - port slack of each instance from flat timing
     - -0.185 (candidate1, u_slice0)
     - 
     - 
     - 
     - 
     - 
   * - :doc:`correlator_dataflow_placement`, trial c
     - correlator
     - 368bc51 with its trial patch
     - global route, stopped on overflow
     - 
     - 
     - 
     - 24,516
     - 
     - 165,384
   * - :doc:`correlator_strip_wiring`, trial a
     - correlator
     - 368bc51 with its trial patch
     - global route, stopped on overflow
     - 
     - 
     - 
     - 621
     - 
     - 157,482
   * - :doc:`correlator_strip_wiring`, trial b
     - correlator
     - 368bc51 with its trial patch
     - global route, ports in the middle of the south edge (not kept)
     - -2.401 (func)
     - -36.84
     - -0.256 (ff)
     - 61
     - 
     - 161,889
   * - release 1.0, ``make signoff`` on a clean checkout (:doc:`releases`,
       Release 1.0)
     - correlator
     - cafbb8f
     - GDS and sign-off, OPEN
     - -1.136 (func)
     - 
     - -0.135 (ff)
     - 
     - 0
     - 164,049
   * - release 1.0, ``make signoff`` on a clean checkout (:doc:`releases`,
       Release 1.0)
     - pattern_finder
     - cafbb8f
     - GDS and sign-off, PASS
     - +0.222
     - 0
     - +0.050 (ff)
     - 
     - 0
     - 177,054
   * - :doc:`correlator_eco`, round 1
     - correlator
     - 9a4b4d2
     - ECO route, 0 violations, not signed off
     - -8.022 (func)
     - -46.41 (func)
     - -0.049 (ff)
     - 
     - 0
     - 167,768
   * - :doc:`correlator_grt_repair`, trial 6
     - correlator
     - 9dc320b
     - global route with repair and antenna rounds on release 1.0's tree
     - -0.088 (func)
     - 
     - -0.091 (ff)
     - 3
     - 
     - 
   * - :doc:`partition_budgets_second`, partition re-closed on the revised budgets
     - pattern_finder
     - ea855f7
     - GDS and sign-off, PASS
     - +0.284
     - 0
     - +0.062 (ff)
     - 0
     - 0
     - 177,105
   * - :doc:`correlator_grt_repair`, closure run 1
     - correlator
     - 396fd20 (finish of 27811a2)
     - GDS and sign-off, not signed off (antenna, slack, electrical, goals open)
     - +0.225
     - 0
     - -0.049 (ff)
     - 0
     - 0
     - 187,803
   * - :doc:`correlator_eco`, ECO rounds on closure run 1's routed top
     - correlator
     - b76918f
     - two ECO rounds on the routed database
     - +0.227 (func)
     - 0
     - +0.034 (ff)
     - 
     - 0
     - 
   * - :doc:`correlator_eco`, full-flow trial from the placed top
     - correlator
     - b76918f (round 3 of 6ae6618's script)
     - clock tree to three ECO rounds
     - +0.212 (func)
     - 0
     - -0.175 (ff, round 3)
     - 0
     - 0
     - 
   * - :doc:`correlator_eco`, the flow of 6ae6618 from the placed top
     - correlator
     - 6ae6618
     - clock tree to four ECO rounds
     - +0.136 (func)
     - 0
     - +0.032 (ff)
     - 0
     - 0
     - 188,488
   * - release 2.0, ``make signoff`` from a clean checkout
       (:doc:`releases`)
     - correlator
     - 6ae6618
     - GDS and sign-off, FAIL (clocks, record; goals open)
     - +0.175
     - 0
     - +0.022 (ff)
     - 0
     - 0
     - 189,206
   * - closure run 2, stage by stage from release 2.0's placed top
       (:doc:`releases`)
     - correlator
     - 70dbb5a
     - GDS and sign-off, FAIL (slack; lvs and levels without the partition's run)
     - +0.259
     - 0
     - -0.006 (ff)
     - 0
     - 0
     - 188,217
   * - run 3a, ``make signoff`` from a clean checkout (:doc:`correlator_eco`)
     - correlator
     - 17cbccd
     - GDS and sign-off, FAIL (split names broke the netlist; antenna,
       electrical, record)
     - +0.118
     - 0
     - +0.061 (ff)
     - 0
     - 0
     - 188,930
   * - run 3b, from run 3a's placed top, with ``--record``
       (:doc:`correlator_repeatability`)
     - correlator
     - 17cbccd
     - GDS and sign-off, FAIL only on lvs and levels (the partition's GDS
       streamed again after its run), power renewed after; the record's
       layout
     - +0.214
     - 0
     - +0.061 (ff)
     - 0
     - 0
     - 188,687
   * - :doc:`correlator_channels`, closure run 2's routed top
     - correlator
     - 70dbb5a
     - channel report
     - 
     - 
     - 
     - 
     - 
     - 
   * - release 3.0, ``make signoff`` from a clean checkout (:doc:`releases`,
       :doc:`correlator_eco`)
     - correlator
     - 72fe251
     - GDS and sign-off, FAIL (antenna, record; goals open); flat timing -0.093 ns
     - +0.112
     - 0
     - +0.065 (ff)
     - 0
     - 0
     - 
   * - antenna buffers, ECO rounds 2 to 4 again from release 3.0's round 1
       (:doc:`correlator_eco`)
     - correlator
     - b31cf29
     - ECO rounds, 0 antenna nets
     - +0.089 (func)
     - 0
     - +0.062 (ff)
     - 0
     - 0
     - 
   * - pin buffers at the partitions' clock pins, from release 3.0's placed
       top (:doc:`partition_clock_pin`)
     - correlator
     - 0742f94 + trial
     - global route
     - -0.020 (func)
     - -0.03
     - +0.039 (ff)
     - 0
     - 
     - 
   * - partition views at the clock pin's transition, from release 3.0's
       floorplan, six threads (:doc:`partition_clock_pin`)
     - correlator
     - 8310a0f (views), six threads
     - GDS; flat timing setup +0.350 ns, hold -0.131 ns (hit inputs)
     - +0.245 (func)
     - 0
     - +0.062 (ff)
     - 0
     - 0
     - 
   * - release 4.0, ``make signoff`` from a clean checkout (:doc:`releases`,
       :doc:`correlator_eco`)
     - correlator
     - b31cf29
     - GDS and sign-off, FAIL (routing, LVS, parasitics: two unrouted buffer
       nets; antenna on its stale pending row; goals open); record passed
     - +0.089
     - 0
     - +0.062 (ff)
     - 0
     - 0
     - 188,912
   * - release 5.0 attempt, ``make signoff`` from a clean checkout of d4e371c,
       moved to 09c2e97 before the ECO rounds (:doc:`releases`,
       :doc:`partition_clock_pin`, :doc:`correlator_eco`)
     - correlator
     - 09c2e97
     - detailed route, then stopped in ECO round 1 (DRT-1231, a pin without
       access beside a new diode); partition PASS
     - +0.141 (func)
     - 0
     - -0.065 (ff)
     - 0
     - 0
     - 
   * - ECO round 1 with the rip-up after DRT-1231, again from the release
       5.0 attempt's detailed route (:doc:`correlator_eco`)
     - correlator
     - 5de97fd
     - ECO round 1, 0 routing violations, every net routed; 9 antenna nets
     - +0.141 (func)
     - 0
     - +0.026 (ff)
     - 0
     - 0
     - 
   * - the release 5.0 attempt's layout through ECO rounds 2 to 5, the finish
       and flat timing, scratch (:doc:`partition_clock_pin`)
     - correlator
     - 5de97fd
     - GDS; flat setup +0.507 ns, hold -0.293 ns (hit inputs, clocked 1.07 ns
       after the mean at ss); the views change left the flow
     - +0.147 (func)
     - 0
     - +0.061 (ff)
     - 0
     - 0
     - 
   * - views at the clock pin's transition, trees on the ideal-edge views,
       from release 4.0's placed top, scratch (:doc:`partition_clock_pin`)
     - correlator
     - 45bcac5
     - global route, overflow 0
     - +0.047 (func)
     - 0
     - +0.049 (ff)
     - 0
     - 
     - 
   * - channel steering trials a to m on global routes, scratch
       (:doc:`correlator_channels`)
     - correlator
     - bb4d0f7
     - global route; m: 45 / 59 / 46 nets across the channels in guides
     - +0.035 (func, m)
     - 0
     - -0.016 (ff, m)
     - 0
     - 
     - 
   * - ``make signoff`` from a clean checkout of f73a3dc (release 4.0's flow
       with the ECO fixes; :doc:`releases`, :doc:`partition_clock_pin`)
     - correlator
     - f73a3dc
     - sign-off: 29 passed, record failed (1,294 excepted endpoints against
       1,278); flat setup +0.004 ns; partition PASS
     - +0.214
     - 0
     - +0.060 (ff)
     - 0
     - 0
     - 188,700
   * - ``make signoff`` from a clean checkout of 45bcac5 (:doc:`releases`,
       :doc:`partition_clock_pin`); its figures recorded (fdf7d16)
     - correlator
     - 45bcac5
     - sign-off: 29 passed, record failed (1,290 against 1,278); flat setup
       +0.339 ns, hold +0.040 ns; channels 1 / 77 / 85; partition PASS
     - +0.119
     - 0
     - +0.046 (ff)
     - 0
     - 0
     - 189,410
   * - ``make signoff`` from a clean checkout of bb4d0f7, stopped in its fifth
       ECO round (:doc:`correlator_channels`)
     - correlator
     - bb4d0f7
     - ECO round 4: channels 35 / 56 / 43 routed, 13 clock pins over the slew
       limit; partition PASS
     - +0.165 (func)
     - 0
     - +0.061 (ff)
     - 0
     - 
     - 
   * - release 6.0, ``make signoff`` from a clean checkout of fdf7d16
       (:doc:`releases`, :doc:`correlator_repeatability`)
     - correlator
     - fdf7d16
     - sign-off: 28 passed, failed slack (-0.042 ns, one candidate endpoint)
       and record (1,276 against 1,290); flat setup +0.184 ns, hold +0.056
       ns; channels 1 / 79 / 82; partition PASS
     - -0.042
     - -0.04
     - +0.060 (ff)
     - 0
     - 0
     - 188,865
   * - no mirroring pass, global route setup margin 0.15 ns, from the run of
       45bcac5's tree stage, scratch (:doc:`releases`, Release 6.0)
     - correlator
     - b513843 and a margin of 0.15
     - detailed route; the margin is not in the flow
     - -0.014 (func)
     - -0.01
     - -0.055 (ff)
     - 0
     - 0
     - 
   * - ECO round 1 with setup repair, from release 6.0's detailed route,
       scratch (:doc:`correlator_eco`)
     - correlator
     - f1eecb8's scripts on fdf7d16's routed top
     - ECO round 1; one cell upsized, the setup repair went into the flow
     - +0.231 (func)
     - 0
     - +0.059 (ff)
     - 0
     - 0
     - 
   * - ``make signoff`` from a clean checkout of f1eecb8
       (:doc:`partition_clock_pin`)
     - correlator
     - f1eecb8
     - views stage failed: 0.764 ns at ``u_slice0``'s clock pin at ss
       against 0.75; partition PASS
     - +0.070 (func)
     - 0
     - +0.063 (ff)
     - 0
     - 0
     - 189,059
   * - release 7.0, ``make signoff`` from a clean checkout of 0085d67
       (:doc:`releases`)
     - correlator
     - 0085d67
     - sign-off: 29 passed, open goals and record (1,302 against 1,290, then
       recorded in 1a62aa4); flat setup +0.306 ns, hold +0.037 ns; channels
       1 / 80 / 83; partition PASS
     - +0.069
     - 0
     - +0.041
     - 0
     - 0
     - 189,392
   * - second build of 0085d67 from an empty ``build/``, beside release 7.0
       (:doc:`releases`, Release 7.0)
     - correlator
     - 0085d67
     - final database; every top database from the floorplan on the same
       as release 7.0's, checksum for checksum
     - +0.069 (func)
     - 0
     - +0.062 (ff)
     - 0
     - 0
     - 189,392
   * - :doc:`correlator_channels`, steering with fixed repeaters, scratch
       global route from release 7.0's clock tree stage (four threads)
     - correlator
     - 5922beb
     - global route; guides 56 / 54 / 48 across the channels, 22 at the
       east end (5 / 84 / 88 / 1 before)
     - +0.017 (func)
     - 0
     - +0.043 (ff)
     - 0
     - 
     - 
   * - ``make signoff`` from a clean checkout of f867895 (:doc:`releases`,
       Release 8.0)
     - correlator
     - f867895
     - sign-off: 29 passed, failed only the record (1,288 against 1,302),
       then recorded in 7bce91b; flat setup +0.231 ns, hold +0.009 ns;
       channels 45 / 51 / 44; partition PASS
     - +0.084
     - 0
     - +0.009
     - 0
     - 0
     - 189,991
   * - release 8.0, ``make signoff`` from a clean checkout of 155e425
       (:doc:`releases`)
     - correlator
     - 155e425
     - sign-off: 30 passed, open goals, record passed;
       flat setup +0.231 ns, hold +0.009 ns; channels 45 / 51 / 44;
       partition PASS
     - +0.084
     - 0
     - +0.009
     - 0
     - 0
     - 189,991
   * - board mask ECO on release 8.0's build, recorded
       (:doc:`correlator_board_mask`)
     - correlator
     - 9df09bc
     - ECO sign-off: 31 passed, open goals (die area); 585 cells added,
       2,225 nets rerouted; flat setup +0.214 ns, hold +0.008 ns;
       channels 45 / 55 / 44
     - +0.073
     - 0
     - +0.007
     - 0
     - 0
     - 194,353
   * - release 9.0, ``make signoff`` from a clean checkout of 67c7b98
       (:doc:`correlator_board_mask`)
     - correlator
     - 67c7b98
     - 21 steps passed; partition PASS; release 8.0's top OPEN (goals),
       record passed; ECO OPEN (goals, die area only), 32 passed, record
       passed; ECO own checks pass
     - +0.073
     - 0
     - +0.007
     - 0
     - 0
     - 194,353
   * - first build of release 10.0, no spare cells, no trim
       (:doc:`correlator_release10`)
     - correlator
     - d144f75
     - sign-off failed ``clocks`` (port skew 0.576 ns at ss on a chain's
       last flop in the anode window), ``lvs`` and ``levels`` (no partition
       run in its folder) and ``record``; flat setup +0.571 ns, hold +0.061 ns
     - +0.459
     - 0
     - +0.061
     - 0
     - 0
     - 192,480
   * - release 10.0 attempts (:doc:`correlator_release10`)
     - correlator
     - df64ba9, 8efd7d8, 65138d0
     - stopped at the tree stage (hit registers +0.488 ns), at global
       route (antenna repair on a dont-touch spare tie net) and in the first
       ECO round (incremental route not converging, about 2,450 violations)
     - 
     - 
     - 
     - 
     - 
     - 
   * - continuation of the third release 10.0 attempt
       (:doc:`correlator_release10`)
     - correlator
     - 65138d0 to the route, fb445f8 on
     - ECO rounds routed clean from their own sessions; top OPEN (goals),
       30 passed; routed check failed on 25 spare flops left placed
     - +0.280
     - 0
     - +0.061
     - 0
     - 0
     - 197,870
   * - release 10.0, ``make signoff`` from a clean checkout of 478cb8f
       (:doc:`correlator_release10`)
     - correlator
     - 478cb8f
     - 16 steps passed; partition PASS; top OPEN (goals, die area only), 30 passed, record written; own checks and negative cases pass
     - +0.280
     - 0
     - +0.061
     - 0
     - 0
     - 197,870
   * - first build of release 11.0, global placement with the clear arcs
       (:doc:`correlator_release11`)
     - correlator
     - 8ad2b53
     - stopped in placement: top-level region at its iteration limit, 5,989
       slew misses after it and 17,860 repair buffers
     - 
     - 
     - 
     - 
     - 
     - 
   * - placement trials of release 11.0 (:doc:`correlator_release11`)
     - correlator
     - 8edf5bf and variants
     - placement only: release 10.0's RTL with the arcs converged; the new
       RTL diverged with the arcs and converged without them; the release
       build's placement repeated that one, functional setup +0.069 ns after
       repair
     - +0.069
     - 
     - 
     - 
     - 
     - 
   * - top build of the new RTL (:doc:`correlator_release11`)
     - correlator
     - 8edf5bf
     - detailed route stopped unfinished: 1,070 violations after iteration
       11, 150 minutes; run again from the same global-routed database,
       86 violations after iteration 22 (17,532 s), stopped unfinished; partition rebuilt and signed off (PASS, 29 passed)
     - -0.121
     - -0.19
     - -0.145
     - 0
     - 86
     - 
   * - route hotspot trial: global placement padded by two sites
       (:doc:`correlator_release11`)
     - correlator
     - a91db6b
     - stopped at global route: overflow 573, 253 nets across the partition
       row
     - +0.022
     - 
     - 
     - 573
     - 
     - 
   * - route hotspot trial: global placement padded by one site
       (:doc:`correlator_release11`)
     - correlator
     - a91db6b, padding 1
     - stopped at global route: functional setup -1.144 ns after repair
     - -1.144
     - -84.66
     - -0.166
     - 1
     - 
     - 
   * - route hotspot trial: one free site beside every cell in the last
       legalization (:doc:`correlator_release11`)
     - correlator
     - a91db6b, legalization padding
     - detailed route stopped after iteration 1: 42,774 and 30,993
       violations, as without the free sites
     - +0.015
     - 0
     - -0.166
     - 0
     - 30,993
     - 
   * - route hotspot trial: the same, met1 held back by 40%
       (:doc:`correlator_release11`)
     - correlator
     - a91db6b, legalization padding, met1 0.4
     - stopped at global route: overflow 714 before steering
     - 
     - 
     - 
     - 714
     - 
     - 
   * - route hotspot trial: south strip sized for 460 tracks, 193.12 um high
       (:doc:`correlator_release11`)
     - correlator
     - d26b425, ``strip_tracks`` south 460
     - detailed route at 22,661 violations after iteration 2, stopped
     - -0.074
     - -0.08
     - -0.165
     - 0
     - 22,661
     - 
   * - release 11.0 top build, south strip sized for 460 tracks
       (:doc:`correlator_release11`)
     - correlator
     - 2a30cfd, the trial's stages to global route, route at fourteen threads
     - detailed route at 11 violations (met1 shorts) from iteration 32 to 53,
       stopped unfinished; 12 after iteration 28 (9,599 s); slack of the
       global route after repair
     - -0.074
     - -0.08
     - -0.165
     - 0
     - 11
     - 
   * - release 11.0 route stage with the iteration limit and the mending
       stage (:doc:`correlator_release11`)
     - correlator
     - f1d9b8b, from 2a30cfd's global-routed database
     - route failed with 12 violations after iteration 29 (10,324 s); the
       mending stage restarted the router at 18,146 and was at 99 after 19
       iterations, stopped with the session
     - 
     - 
     - 
     - 0
     - 12
     - 
   * - mending trials on the failed route (:doc:`correlator_release11`)
     - correlator
     - f1d9b8b's route database, scripts in ``runs/trials/route_mend``
     - nine trials, none mended the place; the named nets alone left 18 after
       12 iterations, the mending stage's way 31 after a session
     - 
     - 
     - 
     - 
     - 18
     - 
   * - trial: a free site beside every cell from the end of placement on
       (:doc:`correlator_release11`)
     - correlator
     - f1d9b8b with ``runs/trials/cell_padding.diff``
     - stopped at global route: overflow 23 after the first antenna round
       (GRT-0232); slack of the global route before its repair
     - -2.904
     - -8.22
     - -0.265
     - 23
     - 
     - 
   * - top build with free sites beside the clock tree's cells, from an
       empty build folder (:doc:`correlator_release11`)
     - correlator
     - e97f4e7 to global route, ed301ea's mending
     - detailed route 2 violations after iteration 29 (3,718 s), 0 after the
       second mending session; slack on the extracted wires of the route
     - -1.263
     - -27.56
     - -0.326
     - 6
     - 0
     - 241,418
   * - its first ECO round (:doc:`correlator_release11`)
     - correlator
     - ed301ea
     - 0 routing violations after 32 iterations (3,088 s); 14 antenna nets,
       74 slew and 2 capacitance pins left
     - -1.674
     - -35.01
     - -0.334
     - 
     - 0
     - 244,142
   * - global route with a new route after the antenna rounds
       (:doc:`correlator_release11`)
     - correlator
     - 3732247, from e97f4e7's trees
     - global route; no south-strip net above y 400 um
     - -0.203
     - -1.05
     - -0.243
     - 2
     - 
     - 
   * - top build of the head's flow from an empty build folder on a new
       machine (:doc:`correlator_release11`)
     - correlator
     - ec96cce
     - detailed route 0 violations after iteration 29 (4,309 s), no mending;
       slack on the extracted wires of the route
     - -0.227
     - -1.16
     - -0.317
     - 2
     - 0
     - 241,418
   * - its first ECO round, with its route's iterations ending at 29 and
       one mending session (:doc:`correlator_release11`)
     - correlator
     - c1da8ab
     - 2 violations after iteration 29 (3,794 s), 0 after mending (543 s);
       15 antenna nets and 15 slew pins left
     - -0.078
     - -0.20
     - -0.316
     - 
     - 0
     - 244,441
   * - top build on the partition routed with the antenna view of the diode
       (:doc:`correlator_release11`)
     - correlator
     - 2225c34
     - global route (1,103 s); functional setup at ss, ff hold
     - +0.082
     - 0.00
     - -0.127
     - 2
     - 
     - 
   * - top detailed route of 2225c34's build, and its mending
       (:doc:`correlator_release11`)
     - correlator
     - 2225c34
     - 17 violations and 299 antenna nets after iteration 29 (10,091 s);
       mending stopped at 31 violations; 62 slew pins on four diode-laden
       nets; extracted hold at ss and ff
     - 
     - 
     - -0.123
     - 
     - 17
     - 
   * - top global route with antenna buffers (:doc:`correlator_release11`)
     - correlator
     - 6b192df
     - global route (1,813 s), 228 antenna buffers, 1,829 diodes;
       functional setup at ss, ff hold
     - -0.461
     - -0.77
     - -0.135
     - 5
     - 
     - 241,946
   * - partition from 375bedb's flow with the kit view, and its sign-off
       (:doc:`correlator_release11`)
     - pattern_finder
     - 375bedb
     - routed, 0 antenna nets; ``SIGNOFF PASS pattern_finder: 29 passed``
     - +0.327
     - 0.00
     - +0.060
     - 
     - 0
     - 
