Release 11.0 build
==================

Release 11.0 mends four places where the top broke Correlator interface at the
pins with input the interface allows, and times the control reset's clear paths
into the running core. The repairs change the top's RTL and flow, so the top is
built again from RTL. The partition's RTL and flow are release 10.0's, and it
is built from them unchanged. This record covers the repairs and their testbench
evidence, the placement that failed with the clear arcs, and the builds of
the top: the earlier ones, whose detailed routes left violations or whose
global routes took south-strip nets round the partition row, the trials
against those faults, and the build of the head's flow (ec96cce) from an empty
build folder.

Repairs
-------

Anode window. The window positions were a history fed from the delay tap, and
the used bits belonged to window positions. Raising ``anode_delay`` by ``k``
moved the tap ``k`` crossings back, and the stubs of the last ``k`` crossings
came into the history a second time without their used bits. Now every stub
runs along one 22-place line with its used bit, and the seven positions are
loaded from the line at the delay in force (Correlator plan, ``anode_window``).
The unit grew from 964 to 3,638 cells after synthesis, once a single shift of the
whole line replaced seven indexed reads (4,266 cells).

Written window. The header's and the trailer's window tests worked on 12-bit
distances, so after 4,096 crossings the record of crossing ``r + 4096`` passed
for ``r``. Each queue entry now counts the epochs of 1,024 written crossings
that begin while it waits, the header and the fetch carry the count on, and two
epochs force the flag (Correlator plan, Record buffer and readout).

Phase error and board hold. ``hit_input`` finds a slip from the registered
``hit_first``, a cycle after the pins, so a slip at the pins in the first
``clk`` cycle of a ``STATUS`` clear's handshake set the flag just before the
clear wiped it. The clear now gives way to a slip found in the cycle before.
Before the lock the board hold loaded only in cycles with ``hit_first`` low,
although ``hit_first`` means nothing in a core reset, so a ``board_enable``
change in the reset's last cycles missed crossing 0. The hold now loads in
every cycle of a core reset.

Each repair has a testbench check that failed on release 10.0's RTL and passes
on the mended RTL. The four were run on 6292774's RTL and again on 8ad2b53's.

.. list-table::
   :header-rows: 1

   * - run
     - check
     - release 10.0's RTL
   * - ``ranking``
     - ``anode_delay`` raised from 4 to 15 at beat 0 of crossing 39, then
       lowered to 5 and raised to 10, no stub paired twice
     - 16 stubs paired a second time (crossings 39 to 49 and 140 to 144), 48
       errors, the first ``crossing 39 slot 0: correlated_stub
       00000000c3c81880, expected 00000000bbc81800``
   * - ``readout``
     - ``readout_ready`` low for 4,156 crossings from an accept at crossing
       668 (latency 16, window 7), with 16 accepts in the queue
     - 47 errors, the first ``trailer 5a28ce00 of accept 668 lacks the error
       flag for an overwritten record``
   * - ``phase``
     - a wrong ``hit_first`` from two cycles before to one cycle into a
       ``STATUS`` clear's handshake, at both lock levels
     - 2 errors, ``wrong hit_first at offset 0 ... STATUS 00000000, expected
       phase_error 1`` at each lock level
   * - ``mask_resets``
     - ``board_enable`` changed in the last cycles of a core reset in three
       ways, with ``hit_first`` high until the lock
     - 9 errors, crossing 0 masked with 0x01 in all three

The mutant draw of the mended RTL left two survivors, the age of one accept
queue entry and a place constant in the anode window's used-bit marking. The
held-back readout now fills all 16 queue entries, and a sweep in ``ranking``
picks a lone stub at every position under every delay. With both, the draw
caught 30 of 30 and 20 of 20 (``signoff run --only coverage,mutants`` at
8edf5bf's bench, coverage 3 of 3 items).

Control reset clear paths
-------------------------

OpenSTA times through clear and preset arcs only with
``sta_preset_clear_arcs_enabled`` set, so the paths from the synchronized
control reset through the configuration registers' clear arcs into their
``clk`` readers had no check anywhere. The top's settings now set it, so every
repair of the flow sees those paths, and each functional flat-timing session
counts them, times them at its corner and reports the worst in
``control_reset.rpt``. The summary fails when a functional session finds none
or one misses, and its negative case gives it a session with none and one with
-0.100 ns of hold. On the partition's synthesized netlist, with the arcs off a
search through its 835 clear pins found only the recovery checks at the pins,
and with them on 1,167 paths beyond them. The session's search and report ran
on the top's global-routed database with estimated parasitics (Top build
below). No routed top of the new RTL exists yet, so ``make flat-timing`` and
its negative case have not run. The summary alone was run on two sets of
hand-written session files: it passed the set with the figures of the global
route and failed the set with no setup path in ``func_ss`` and -0.100 ns of
hold in ``func_ff``, with the two lines that the negative case looks for.

Placement with the clear arcs
-----------------------------

The first build of the new RTL ran its timing-driven global placement with the
arcs on. Its top-level region stopped at the iteration limit (GPL-1010), the
routability inflation reached 27% of the cell area, and the repair after it
found 5,989 slew and 1,866 capacitance misses and put in 17,860 buffers. The
stage was stopped 68 minutes in, during its setup repair. Three placements of the
same flow then separated the causes.

.. list-table::
   :header-rows: 1

   * - placement
     - global placement
     - repair after it
   * - new RTL, arcs on (first build)
     - top-level region at its limit, inflation 26.6%, timing 25.0%
     - 5,989 slew and 1,866 capacitance misses, 17,860 buffers
   * - release 10.0's RTL, arcs on
     - converged, inflation 17.6%, timing 22.8%
     - 149 slew and 91 capacitance misses, 381 buffers
   * - new RTL, arcs on, no reset read in ``hit_input``
     - diverged (GPL-0305)
     - none
   * - new RTL, arcs off
     - converged, inflation 3.9%, timing 16.9%
     - 94 slew and 81 capacitance misses, 393 buffers

Through the reset nets, which nothing has buffered yet, the arcs put every
register behind a path of many ns, and the placement's timing weights and
virtual repair worked on those. Global placement now runs with the arcs off,
and they are on again for the repair that follows it and for every later stage
(76c04b9). The release build's placement repeated the last row, and its
functional setup after repair was +0.069 ns.

Top build
---------

The partition was built from release 10.0's RTL and flow in about 40 minutes, and its
sign-off gave ``SIGNOFF PASS pattern_finder: 29 passed`` with setup +0.284 ns
and hold +0.062 ns, release 10.0's figures (2,326 s, held to seven cores). Both
``size`` checks pass at the limits set to the specification's estimates: the
partition's 14,903 logic cells (15,749 synthesized) against 25,500, and the
top's 10,895 (11,986 synthesized) against 22,500.

The top was built on those views from 8edf5bf, from placement on.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - placement
     - 15,773 cells; functional setup +0.069 ns at ss after repair; south
       strip 25.7%, band 19.7%; spare distance 134.2 um at most, 90.6 um by
       the near units (floorplan check)
   * - tree
     - 286 trim cells; furthest port register +0.264 ns from the mean at ss
       (``u_hit_input``) and +0.101 ns at ff, bound 0.45 ns
   * - repair after the trees
     - functional setup -0.197 ns and ff hold -0.489 ns before, +0.078 and
       -0.111 ns after; the hold misses left are scan links from
       ``u_coincidence`` and ``u_anode_window`` into ``u_record_builder``'s
       ``SCD`` pins, whose clock comes 0.43 ns later
   * - global route
     - no overflow after steering (channels 46, 47 and 56 nets in the guides)
       and after each repair round; functional setup -0.121 ns and ff hold
       -0.145 ns after the antenna round. The setup miss is a core reset path
       through a readout buffer register's clear arc into the read sequencer's
       distance arithmetic, which the clear arcs bring into timing.
   * - control reset clear paths on the global routes
     - 359 ``clk`` endpoints behind the 73 clear pins of ``axi_clk``
       registers; setup +1.070 ns at ss (into the anode window through
       ``cfg_anode_delay``), hold +1.105 ns at ff

The detailed route converged far more slowly than release 10.0's, which took
36 iterations and 6,855 s in all. Its wire is 1,863,550 um after iteration 7,
against release 10.0's 1,534,993 um routed, and most violations are met1
shorts and spacing.

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it
     - time (s)
   * - 0
     - 43,061
     - 455
   * - 1
     - 31,655
     - 484
   * - 2
     - 30,902
     - 455
   * - 3
     - 15,046
     - 959
   * - 4
     - 8,757
     - 751
   * - 5
     - 5,465
     - 663
   * - 6
     - 4,549
     - 485
   * - 7
     - 3,892
     - 420
   * - 8
     - 3,125
     - 776
   * - 9
     - 2,241
     - 1,361
   * - 10
     - 1,449
     - 1,076
   * - 11
     - 1,070
     - 976

From iteration 9 on the router kept fewer than two of its eight threads busy
(54 minutes of CPU time in 22 minutes for iteration 9, 28 in 16 for iteration
11), which points to a few dense regions. The build was stopped with the
session, after 150 minutes of detailed route. The ECO rounds, the final stage,
the top's sign-off, the own checks and the hand-off have not run on the new
RTL.

Detailed route hotspots
~~~~~~~~~~~~~~~~~~~~~~~

The stopped route's global-routed database was routed again for two iterations
only, at twelve threads, to write the router's markers (a diagnostic, outside
the flow). Iteration 0 again ended at 43,061 violations. The 16,297 markers
written after iteration 1 lie as follows:

.. list-table::
   :header-rows: 1

   * - where
     - markers
     - nets of
   * - south strip (y below 170 um)
     - 11,508
     - anode window 4,951, coincidence 2,002, candidate merge 1,324,
       hit input 516, supply 1,115
   * - band (y 700 to 900 um)
     - 4,418
     - readout buffer 4,168
   * - north strip
     - 370
     - control 234

By type they are met1 shorts (8,145) and spacing (3,771), then met2 (2,883)
and met3 (1,381). In the south strip they fill x 860 to 2,300 um, where the
placement put the strip's logic: measured in 20 um squares, the cells there
cover 40 to 60% of the area and up to 104%, while the strip as a whole is at
about 28% and its two ends are nearly empty. The global router saw no overflow,
since the top's layer adjustments leave met1 almost wholly to it; the detailed
router meets the cells' met1 pins there. The new anode window alone has 3,638
cells and a 704-bit line whose loads lie 32 bits apart, in that part of the
strip.

Four changes aimed at those regions were tried on the same RTL and partition
views, each from the stage that it changes, and judged at global route or at
the detailed route's first iterations. Each also aimed the spare cover 20 um
inside its limits instead of 10 um.

.. list-table::
   :header-rows: 1

   * - trial
     - placement
     - global route
     - outcome
   * - global placement pads each cell by two sites (a91db6b)
     - south strip logic from x 500 to 2,350 um at 20 to 40% per square;
       functional setup +0.022 ns; 70 spare groups
     - 2,828,551 um of guides (2,216,176 um at 8edf5bf); overflow 573, 499 of
       it in cells with no capacity over the partitions next to channel 2-3
       and over the SRAMs by the middle gap; 253 nets cross the partition
       row (169 at 8edf5bf), and no channel had room to steer into
     - stopped at global route
   * - global placement pads each cell by one site
     - functional setup +0.063 ns; 63 spare groups
     - 2,435,596 um; overflow 9, and 1 after three steering passes; 186
       crossing nets; functional setup -1.144 ns (TNS -84.66 ns) and ff hold
       -0.166 ns after the repair rounds
     - stopped at global route
   * - the last legalization of placement keeps one site free on either side
       of every cell
     - functional setup -0.059 ns; 58 spare groups
     - 2,216,728 um, no overflow, channels 41, 49 and 58; functional setup
       +0.015 ns, ff hold -0.166 ns. A diode of the antenna rounds filled a
       two-site gap beside an npc-padded ``and2_0`` and broke its padding, so
       the diodes were padded too.
     - detailed route 42,774 and 30,993 violations after iterations 0 and 1,
       against 43,061 and 31,655 without the free sites; stopped
   * - the same, and the global router holds back 40% of met1 instead of 10%
     - as above
     - 2,520,894 um; overflow 714 (met3 306, met1 229, met2 122, met4 85)
       before steering
     - stopped during steering

Spreading the cells along the strips lengthens the nets that fan out along
them and takes more of them across the partition row, and holding met1 back
leaves the strips short of horizontal tracks; free sites between the cells did
not change the router's start. None of the four goes into the flow, which is
8edf5bf's, and 8edf5bf's detailed route was run on from its global-routed
database (Continued detailed route, below).

One more trial changes the floorplan: the south strip is sized for 460
horizontal tracks instead of 400 (``strip_tracks`` in the top's settings), which
makes it 193.12 um high instead of 168.64 um and the die 2,952.74 x 1,311.04 um.
Its placement had functional setup +0.068 ns and 52 spare groups; its global
route had no overflow before or after steering, 2,179,068 um of guides,
channels 60, 45 and 65, and functional setup -0.074 ns and ff hold -0.165 ns
after the repair rounds (3,132 s for the stage). Its detailed route began with
35,105 violations after iteration 0 (17,398 met1 shorts), against 43,061
(23,173) at 8edf5bf, 24,687 after iteration 1 against 31,655, and 22,661
after iteration 2 against 30,902; it was stopped with the session. Channel 2-3's 65 nets in the guides stand
above the plan's 64, and the die grows by 2.1%, so this trial is a candidate for
the next build of the top, not a change of the flow.

Continued detailed route
~~~~~~~~~~~~~~~~~~~~~~~~

8edf5bf's detailed route was run again from the same global-routed database
(the stages before it unchanged), beside the trials above. It repeated the
first run's counts to iteration 11 and went on as follows.

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it
     - time (s)
   * - 12
     - 856
     - 1,064
   * - 13
     - 642
     - 813
   * - 14
     - 588
     - 541
   * - 15
     - 532
     - 604
   * - 16
     - 475
     - 450
   * - 17
     - 1,030
     - 617
   * - 18
     - 365
     - 1,435
   * - 19
     - 124
     - 624
   * - 20
     - 102
     - 358
   * - 21
     - 95
     - 318
   * - 22
     - 86
     - 738

Its iterations 0 to 22 took 17,532 s. From iteration 13 on each took 5 to 24
minutes, and the count rose once, at iteration 17, as the router changed its
rip-up. Iteration 22 ran on one thread (738 s of CPU time in 738 s). The run
was still in detailed route, at 86 violations after iteration 22, when the
session had to land; the ECO rounds, the final stage, the top's
sign-off, the own checks and the hand-off of release 11.0 have not run.

Build from the taller south strip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow now sizes the south strip for 460 horizontal tracks, as in the trial
above, since of the five trials it alone met both global route without overflow
and timing within 0.1 ns, and it cut the detailed route's violations by a fifth
to two fifths at each of its iterations 0 to 4 (the trial's route ran on to
10,397 and 5,477 violations after iterations 3 and 4, against 15,046 and 8,757,
before it was stopped). The strip's expected utilization falls to 24.6%,
which gives global placement more room to spread the dense places that the
route's markers showed, and the global router more tracks over them. The floorplan stage gives the strips 193.12, 116.74 and
40.64 um and a die of 2,952.74 x 1,311.04 um (aspect ratio 2.25:1), against
168.64 um for the south strip and 2,952.74 x 1,283.84 um before. The placement
places 52 spare groups over 3,023 registers with at least 11.9 um to spare.

The stages up to global route are the trial's: the same settings give the same
input stamps, so its databases were taken as they stood. The detailed route
takes fourteen threads, fixed, since it is the longest stage and runs alone;
the other stages keep eight.

Its detailed route ran at fourteen threads from the trial's global-routed
database and repeated the trial's counts to iteration 4. It then went on as
follows (elapsed time of each iteration).

.. list-table::
   :header-rows: 1

   * - iterations
     - violations after them
     - time (s)
   * - 0 to 4
     - 35,105, 24,687, 22,661, 10,397, 5,477
     - 2,175
   * - 5 to 9
     - 4,133, 3,053, 2,474, 2,185, 1,872
     - 2,334
   * - 10 to 16
     - 819, 650, 422, 380, 339, 318, 268
     - 2,536
   * - 17 to 21
     - 693, 145, 137, 107, 99
     - 1,895
   * - 22 to 28
     - 53, 52, 52, 56, 44, 44, 12
     - 651
   * - 29 to 52
     - 12 to iteration 31, then 11
     - 4,176
   * - 53
     - still 11 at 70% of the iteration after 35 minutes on one thread
     - 

Iterations 0 to 28 took 9,599 s. The violations left from iteration 32 on
were 11 met1 shorts, which some twenty further iterations did not mend.
Iterations 43 and 46 took 1,361 and 1,228 s, nearly all on one thread, and
iteration 53 was at 70% after 35 minutes. The run
was stopped in iteration 53 when the session had to land, so no routed
database of this build exists.

Mending the last violations
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Since the router's last iterations neither mend a few shorts nor end in a
bounded time, the route stage ends the router's iterations at 29 and mends
what is left on the routed database in sessions of its own
(``flow/correlator/route_fix.tcl``, four at most). A route that fails keeps
its database with its input stamp, so that a change to the mending alone does
not route the top again.

The route stage of f1d9b8b ran from the global-routed database of the build
above at fourteen threads. It repeated that build's counts to iteration 28
and stopped after iteration 29 with 12 violations: 11 met1 shorts and one met4
short. Iterations 0 to 29 took 9,709 s and the stage 10,324 s. The routed wires
have 111 nets over the antenna ratio, which the ECO rounds would take. The
eleven met1 shorts lie in x 1,607 to 1,628 um, y 78 to 83 um, in the
coincidence logic of the south strip, over six cells (the clock buffer
``clkbuf_3_5_0`` and ``u_coincidence/_0819_``, ``_1421_``, ``_0891_``,
``_1490_``, ``_0959_``). They involve nine signal nets, two of them bits of
the anode window's ``window`` bus into the coincidence, and two are
met1 jogs across a row's supply rail. The met4 short lies between
``VPWR`` and the tie net of an SRAM pin (``net96``).

The mending stage of f1d9b8b moved the six cells under the violations (one of
them the clock buffer ``clkbuf_3_5_0``, by up to 15.5 um), followed their nets
with an incremental global route, took out the wires of 142 nets and routed
again. The router began at 18,146 violations after its first iteration, close
to a new route of the whole top, and fell to 3,157 after iteration 6 and 99
after iteration 19 (9,729 s). It was stopped in iteration 20 when the
session ended.

The failed route's database was then read in new sessions outside the flow
(scripts in ``runs/trials/route_mend``, four to fourteen threads), to see what
the router does with each way of taking wires out. In a new session on a
routed database the router's first three iterations route only the nets that
have no wires and keep every other wire; later iterations rip up and route
again around each violation.

.. list-table::
   :header-rows: 1

   * - wires taken out, cells moved
     - violations after each iteration
   * - none
     - 12 after iterations 0 and 1 (177 s); with the order of nets shuffled
       (three seeds), 12 to iteration 3 and 11 after iterations 4 and 5, the
       same in all three, stopped after 35 minutes; with five access points
       a pin (``-min_access_points 5``), 12 to iteration 3 and 11 after
       iterations 4 to 10 (``router_options.tcl``)
   * - the 8 signal nets named in the violations, the two ``window`` bits
       not found by their names without the escapes
     - 132, 99, 86, 83, 83, 52, 52, 34, 27, 27, 27, 18, 18 (2,310 s)
   * - the 10 named nets, ``window`` bits too (the mending stage as it now
       is, session 1)
     - 163, 167, 272, 246, 171, 168, 168, 168, 162, 162, 59, 59, 31 (1,285 s
       for the session); session 2, with the 19 nets of those 31: 359, 182,
       178, 164, 161, 160, stopped
   * - the named nets and every net with a pin within 10 um whose pins span
       30 um at most (139 nets)
     - 310, 224, 222, 169, 166, 165, 165, stopped
   * - 142 nets with a pin within 10 um across and two rows up or down
     - 2,493 after iteration 0, stopped
   * - the same with the six cells moved as the stage of f1d9b8b did, no
       incremental global route
     - 2,672 after iteration 0, stopped
   * - five of the cells moved to free places with two sites either side
       (by 3.2 to 13.6 um, x plus y; the clock buffer kept), their nets and the
       named ones
       (32 nets)
     - 700, 709, 658, 639, 551, 478, stopped
   * - the same and the nets with a pin within 6 um that span 25 um at most
       (129 nets)
     - 768, 720, 702, 589, 557, 555, stopped
   * - the six cells mirrored in place, their nets and the named ones (33 nets)
     - 515, 417, 336, 229, 207, 145, 145, 145, 138, stopped

So every wire that the router takes out and routes again beside the kept
wires of this place leaves violations that its later iterations mend only in
part, and a moved cell lands under wires that are not routed again. Capacity
is not short there. Counted on the failed route's wires, 20 um of the strip
there is crossed by 23 to 29 vertical met2 wires at y = 80 and 86 um, against
14 to 35 in the other 20 um steps from x = 1,400 to 1,820 um, and 27 and 29
horizontal met1 wires cross y = 70 to 90 um there, against 14 to 30
elsewhere. What sets the place apart is its cells: the six small cells
under the shorts sit among two ``clkbuf_16`` of the anode window's clock, an
``inv_16`` and an ``inv_8`` of the tree's load cells, hold delay cells and
repair buffers, most of them abutting, so the shorts are taken to come from
reaching those pins, not from a lack of tracks.

The mending stage now takes out only the wires of the signal nets named in
the violations, moves no cell, runs no global route and ends the router's
iterations at 12 in a session (a ``window`` name is looked up with and without
its escapes). This is the third row above; it does not mend this route
either, so the release's layout needs a placement that leaves the router room
at such places.

A free site beside every cell
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One such placement was built, from the floorplan on: every legalization from
the end of placement on keeps a free site on either side of every cell
(``runs/trials/cell_padding.diff`` on f1d9b8b, with the mending stage of
bd25168; outside the flow). It was judged at global route.

.. list-table::
   :header-rows: 1

   * - stage
     - with the free sites
     - the build above
   * - placement
     - functional setup -0.004 ns; 52 spare groups, 11.9 um to spare; south
       strip 22.5%
     - +0.069 ns; 52 groups
   * - trees
     - 154 trim cells; furthest port register +0.321 ns at ss, +0.125 ns at ff
     - 286 trim cells; +0.264 and +0.101 ns
   * - repair after the trees
     - functional setup -0.624 ns (one endpoint), ff hold -0.110 ns
     - +0.078 and -0.111 ns
   * - global route and its repair
     - overflow 1 after steering (channels 61, 46 and 62 nets), 8 after the
       three repair rounds; functional setup -2.904 ns before repair
     - overflow 0 after steering, 4 after repair; -1.497 ns before repair
   * - first antenna round
     - 2,863 diodes, then the global router stopped on congestion
       (GRT-0232); 3,761 s, overflow 23
     - 2,875 diodes, 976 s, overflow 4

The stage was stopped 40 minutes into its second antenna round. Ten of its
23 overflowing routing cells lie in one column, x = 1,607.7 to 1,614.6 um, in
the south strip and the band (horizontal capacity 12 to 19, one more in use),
the x at which the route above keeps its shorts, though the placements
differ; two lie at x = 1,504 um and eleven along y = 1,269.6 um in the north
strip, where the build above has its four. With overflow the detailed route
was not started, and the free sites do not go into the flow.

CI at 2a30cfd (beside the route) and at 10c8270 (beside the route's last
iterations on one thread), ``.ci/run`` from a clean clone with an empty HOME,
gave ``ci: 9 passed, 0 failed`` both times, the second in about 1,460 s. Its
placement on the placed partition's views has 47 spare groups, and the
furthest register of the near units lies 94.3 um from its group, against
100 um; at 8edf5bf it was 101.0 um.

Free sites beside the clock tree's cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow of e97f4e7 keeps two free sites on either side of each clock tree
cell (every cell that drives a clock net, and the tree builder's dummy loads)
in every legalization from the trees on, since the shorts that the route of
f1d9b8b kept lay over small cells that abutted the tree's cells. Only those
cells get room, since room beside every cell overflowed the global route. The
stages up to placement are unchanged. The whole flow ran from an empty build
folder on a new machine: the partition from release 10.0's RTL and flow again
(about 30 minutes), whose sign-off gave ``SIGNOFF PASS pattern_finder: 29
passed`` with setup +0.284 ns and hold +0.062 ns, as before (1,484 s with six
jobs, beside the top's stages), and the top from synthesis.

.. list-table::
   :header-rows: 1

   * - stage
     - e97f4e7
     - the build with the taller south strip (2a30cfd)
   * - placement
     - functional setup +0.068 ns at ss after repair; 405 s of placement
     - +0.068 ns
   * - trees
     - 658 clock cells padded after the builder and 809 after the trim and
       the ``axi_clk`` root delay; 145 trim cells; furthest port register
       +0.326 ns from the mean at ss, +0.126 ns at ff
     - 286 trim cells; +0.264 and +0.101 ns
   * - repair after the trees
     - functional setup -0.803 ns (TNS -0.97 ns), ff hold -0.155 ns; 842
       hold buffers
     - +0.078 and -0.111 ns
   * - global route and its repair
     - no overflow after steering (channels 59, 44 and 64 nets) and after the
       three timing rounds; 2, 7 and 6 after the three antenna rounds;
       functional setup -1.049 ns (TNS -19.97 ns) and ff hold -0.225 ns at the
       stage's end; 3,876 s
     - no overflow after steering, 4 after repair and the first antenna
       round; -0.074 and -0.165 ns; 3,132 s

The setup miss after the trees is one path from ``hit_first`` into
``u_hit_input``: hold repair put a ``dlygate4sd3_1`` (1.53 ns at ss) on the
input's shared segment, ahead of both a register 0.56 ns before the port
reference at ss and a late one that needed the delay at ff. Hold repair runs
with the test pins free, where the shift paths miss setup by several ns, so
setup slack does not hold it back on a functional path. The global route's
repair mended that path; the misses at the stage's end are five paths from
``u_slice0`` into ``u_candidate_merge``, whose worst has an ``o221ai_1``
taking 1.99 ns on its wire after the antenna rounds. They are left to the ECO
rounds, whose setup repair works on the extracted wires.

The detailed route ran at fourteen threads from that global-routed database
(elapsed time of each iteration; the build with the taller south strip in the
last column).

.. list-table::
   :header-rows: 1

   * - iterations
     - violations after them
     - time (s)
     - 2a30cfd's build
   * - 0 to 4
     - 35,791, 25,501, 23,633, 9,850, 4,368
     - 1,371
     - 35,105 to 5,477 in 2,175 s
   * - 5 to 9
     - 2,566, 1,797, 1,297, 1,124, 959
     - 1,187
     - 4,133 to 1,872 in 2,334 s
   * - 10 to 16
     - 585, 369, 192, 161, 93, 69, 62
     - 676
     - 819 to 268 in 2,536 s
   * - 17 to 21
     - 60, 34, 26, 13, 13
     - 203
     - 693 to 99 in 1,895 s
   * - 22 to 29
     - 3 to iteration 26, then 2
     - 190
     - 53 to 12 in 651 s (22 to 28), 12 after 29

The stage took 3,718 s, against 10,324 s at f1d9b8b. It left two violations:
a met1 short at x 1,364.7 um, y 88.8 um in the coincidence logic between
``u_coincidence/net6322`` and the anode window's ``window[139]``, and a met4
spacing violation in the band between ``VPWR`` and ``u_sram2/net9048``, the
net from a hold delay cell to the SRAM's ``din0[25]``. The routed wires have
119 nets over the antenna ratio, left to the ECO rounds.

The mending stage took out the wires of those three nets. Its first session
stopped in the router's first iteration with DRT-1231, no access point on
``u_anode_window/_5733_/RESET_B``, a pin of a net that it had not taken out,
at x 1,825 um, y 171 um: a new session computes the pins' access points with
the kept wires in place. The stage now does what the ECO rounds do on that
error (ed301ea): it takes out the wires of the nets with a pin within 10 um
across and two rows up or down, here 61 nets, and ends for a new session,
which takes nothing more out and routes the nets that have no wires. The
second session went from 587 violations after its first iteration to 0 after
its ninth (427 s). So the route of the new RTL is clean, in 3,718 s and two
mending sessions of some 10 minutes, where f1d9b8b's ended on shorts that no
mending removed. Functional setup on the extracted wires is -1.263 ns
(TNS -27.56 ns) at ss and ff hold -0.326 ns, for the ECO rounds.

ECO rounds
~~~~~~~~~~

The first ECO round read those wires: 119 antenna nets, 157 slew pins, one
capacitance pin, functional setup -1.263 ns and ff hold -0.326 ns. It put in
diodes, split 16 nets by a repeater halfway along their route and inserted 118
hold buffers, 568 cells in all, and its repair estimated functional setup at
-0.115 ns. Its detailed route began at 2,442 violations, stayed at 62 from
iteration 17 to 31 and reached 0 at iteration 32 (3,088 s for the round). On
the extracted wires after it, functional setup was -1.674 ns (TNS -35.01 ns)
and ff hold -0.334 ns, with 14 antenna nets, 74 slew and 2 capacitance pins
left for the next round.

The worst paths run from ``u_slice0``'s candidate outputs into
``u_candidate_merge``. On the worst, a net from ``place6638`` at x 1,026 um,
y 150 um to three loads at x 1,905 to 2,057 um, y 120 to 128 um, takes 2.75 ns
to the load ``_0880_``, and the round's split repeater on it stands at
x 1,528.6 um, y 1,302.9 um, at the die's north edge. Counted on the routed
database of the route stage, six signal nets whose pins all lie in the south
strip have wires above y 400 um, up to y 800 to 1,311 um: they go up through
the partition channels and back. Their guides before the global route's
antenna rounds (``7_grt_before_antennas.odb``) stay below y 200 um; after the
three rounds, which added three to nine diodes to each and updated the routes
incrementally with congestion allowed (overflow 2, 7 and 6), they reach y 821
to 1,311 um. So the antenna rounds' route updates, not the placement, put
these nets round the partition row, and the ECO rounds' repair, which
estimates the nets it changes from placement, does not see their length.

Hold repair in the trees' stage also put a ``dlygate4sd3_1`` on the shared
segment of ``hit_first`` into ``u_hit_input``, ahead of a register 0.56 ns
before the port reference at ss (setup -0.803 ns after the trees) and of a
late one that needed it at ff. That repair runs with the test pins free, where
the shift paths miss setup by several ns, so setup slack does not hold it
back on a functional path; the global route's repair mended that path.

A new global route from scratch of the same global-routed database, with the
diodes in place (``runs/trials/fresh_grt.tcl``, outside the flow, four
threads), left one of the six nets above y 400 um, an overflow of 6 as before,
and functional setup +0.037 ns (TNS 0) with ff hold -0.154 ns, against
-1.049 ns and -0.225 ns on the stage's own routes. It drops the jumpers of
the antenna rounds: a check on its guides counted 306 nets over the ratio,
which the ECO rounds' diodes and buffers would take. The global route stage
now ends with such a new route after the antenna rounds (3732247). The second
ECO round of ed301ea (120 cells added, its repair estimating -0.143 ns) was at
268 violations after iteration 9 of its route when it was stopped for that
change.

The global route stage of 3732247 ran from the trees' database of e97f4e7
(3,884 s). Its steps up to the antenna rounds repeated those of e97f4e7, to
-1.049 ns of functional setup after the three rounds. The new route after
them had an overflow of 2, no signal net of the south strip with guides above
y 400 um, functional setup -0.203 ns (TNS -1.05 ns) and ff hold -0.243 ns.
Its worst setup paths run from the core reset's register through clear arcs
to ``correlated_stub`` outputs and a read sequencer register. The probe's
+0.037 ns came from a new route in a session of its own at four threads; in
the stage's session the route differs. The detailed route and the ECO rounds
of the same flow are in the next section.

Build of the head's flow
~~~~~~~~~~~~~~~~~~~~~~~~

The flow of ec96cce (e97f4e7's free sites beside the clock tree's cells,
ed301ea's mending and 3732247's new route after the antenna rounds) ran from
an empty build folder on a new machine, stage by stage, with the partition
from release 10.0's RTL and flow again. The partition's sign-off gave
``SIGNOFF PASS pattern_finder: 29 passed`` with setup +0.284 ns and hold
+0.062 ns (2,290 s with four jobs, beside the top's stages). The top's stages
up to the global route repeated the figures of the builds above to the last
digit: functional setup +0.068 ns after placement, 145 trim cells and the
furthest port register +0.326 ns from the mean at ss and +0.126 ns at ff
after the trees, -0.803 ns and ff hold -0.155 ns after their repair, -1.049 ns
after the antenna rounds, and after the new route an overflow of 2,
functional setup -0.203 ns (TNS -1.05 ns) and ff hold -0.243 ns (3,485 s for
the global route stage).

The detailed route at fourteen threads went from 34,247 violations after
iteration 0 to 5,036 after iteration 4, 612 after iteration 10, 8 from
iteration 21 to 25, and 0 after iteration 29 (4,309 s for the stage), so the
mending stage did not run. On the extracted wires functional setup was
-0.227 ns (TNS -1.16 ns) at ss, on paths from the core reset's register
through clear arcs, and ff hold -0.317 ns, on scan paths from
``u_coincidence`` into ``u_hit_input``; 261 nets were over the antenna ratio,
44 pins over the slew limit and one over the capacitance limit. Counted on
the routed database, no signal net whose pins all lie below y 200 um has a
wire or guide above y 207 um. The die is 2,952.74 x 1,311.04 um, as before.

The first ECO round read those wires. Its repair put in diodes for the 261
nets, split 5 nets by a repeater halfway along their route, inserted 46 hold
buffers and upsized 28 cells for setup, 1,009 cells in all, and estimated
functional setup at +0.001 ns; its hold repair reported that some hold checks
stayed under the margin (RSZ-0064). With the router's default end at
iteration 64 (ec96cce's flow) its detailed route went from 7,560 violations
after iteration 0 to 38 after iteration 15, and held 2 or 3 from iteration 22
on, at about 2.5 minutes an iteration; it was stopped in iteration 43 with 2.
The flow of c1da8ab ends a round's iterations at 29, as the route stage's, and
mends what is left with ``route_fix.tcl``, as for the route stage. Its
change to ``route_fix.tcl`` came after the route stage, which had left nothing
to mend, so that stage's database was kept and its mending stamp written
again. Run so, the round's repair repeated the same 1,009 cells, and its route
repeated the counts and ended after iteration 29 with 2 violations (3,794 s
for the route session). One mending session took out the wires of the four
nets named in them (``u_coincidence/net6329``, ``u_coincidence/net10693``,
``window[124]``, ``net5341``) and routed to 0 violations in 543 s. On the
extracted wires after the round, functional setup is -0.078 ns (TNS -0.20 ns)
at ss and ff hold -0.316 ns, with 15 antenna nets and 15 slew pins left; the
cell area is 244,441 um2. So the round took setup from -0.227 ns to
-0.078 ns, and hold, which its repair did not bring within the margin, not at
all; why the hold repair leaves the worst scan paths has not been read yet.

The second round (68 cells added, among them 2 antenna buffers and 2 split
repeaters; its repair estimating -0.078 ns) was in its detailed route when
the session ended. The later rounds, the final stage, the top's sign-off, the
own checks and the hand-off have not run on this build. Beside the rounds, the
floorplan check passed with its two utilization open items and rejected the
flipped partition, and the tree stage's bound rejected a hit register clocked
three delay cells late (+2.602 ns from the mean at ss).

Antenna view of the diode, and the build on it
----------------------------------------------

A sign-off of b6a4ce2's flow through all five ECO rounds failed the top on
slew, hold, the port registers' spread and the hold goal, and the partition's
GDS had a met3 antenna ratio of 3,115 against 2,774 on ``net1028`` into
``_26825_/D``. On the partition routed here from b6a4ce2's flow,
``check_antennas -verbose`` put that net's met3 side-area ratio at 818: the
net has one ``diode_2``, whose pin the kit's LEF gives a gate area of 0.4347
um2, and the check adds it to the 0.159 um2 of the flop's ``D``. Read with a
copy of the LEF without that line, the same routed partition has 3,053 on
that net and one more net over (3,111 against 2,952), and 0 with the kit's.

The partition rebuilt from an empty build folder with the copy (2225c34): its
global-route antenna rounds found 166, then 29, 6, 3 and 0 nets; its route
stage 0 routing violations, 3 antenna nets, one round of diodes, 0 (2,027 s);
``net1028`` has twelve diodes. ``signoff run signoff/pattern_finder.toml -j 4``
on it: 28 passed, ``lock`` failed, since that commit changed
``flow/common/settings.tcl``, a locked file (setup +0.327 ns, hold +0.060 ns).
The copy is now given to the flow's OpenROAD sessions as a run-time view of
the kit (``build/kit``), with the locked file as it was; ``signoff lock``
passes. The databases of this build read the same LEF; the build of the
partition with the view is in the next section.

The top on that partition: after the trees' repair functional setup -1.159 ns
at ss and ff hold -0.136 ns; global route overflow 2, functional setup
+0.082 ns, hold -0.199 ns at ss and -0.127 ns at ff (1,103 s). Its detailed
route ended after iteration 29 with 17 violations and 299 nets over the
antenna ratio (10,091 s, beside the partition's build and sign-off).
Its mending is in the next section.

A delay cell beside each register pin that the hold repair leaves
(``runs/trials/hold_delay_pins.tcl``) ran once on the routed partition with a
margin of 0.12 ns, where it put 1,734 cells in the first pass and found 1,997
pins below the margin in the second; it has not run on the top.

Partition from the view, and the top's diodes
---------------------------------------------

The partition built from an empty build folder with 375bedb's flow, which
reads the kit through the view (``build/kit``): its databases from synthesis
to the final stage, its timing views, abstract and latency table are
byte-identical to those of 2225c34's build above, and its SPEF and GDS differ
from them only in their date stamps. Its route stage: 0 routing violations,
3 antenna nets, one round of diodes, 0 (2,017 s).
``signoff run signoff/pattern_finder.toml -j 4`` on it: ``SIGNOFF PASS
pattern_finder: 29 passed``, with setup +0.327 ns and hold +0.060 ns, lock
included (about 3,600 s, beside the top's stages).

The top's floorplan and power grid, built again on that partition, are
byte-identical to those of 2225c34's build, and the inputs of its later
stages differ from that build's only in the path by which they read the same
cell LEF. Its placed, tree and clock-tree databases were therefore taken from
that build, with their stage stamps written for the head's rules (the
partition's and the floorplan's identity was checked; those three stages were
not run again).

On the global routes of that build, before its antenna rounds, the antenna
check found 591 nets and 638 pins over the ratio. 225 pins on 216 nets had a
side-area ratio over 1,942, the kit's limit with one antenna diode (2,774)
less the diode rounds' margin of 30%, so no single diode could clear them.
The rounds put 4,679 diodes on 523 nets: 223 nets had ten or more, and 4,388
diodes sat on nets with four or more. On the detailed route (before its
mending), with its wires extracted at both corners, 62 pins were over the
slew limit at ss, all on four nets in ``u_control`` loaded with 13 to 24
diodes each; the port registers came within 0.409 ns of the mean at ss and
0.154 ns at ff, and hold was -0.011 ns at ss and -0.123 ns at ff. Its mending
(``route_fix.tcl``) went from 17 violations to 235 after its first iteration,
then 88, 98, 95, 95, 59 and 31, at up to 14 minutes an iteration, and was
stopped in its eighth iteration.

Antenna buffers on the global routes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The global route stage now gives each gate pin whose ratio on its global
routes is above 1,942 a ``buf_8`` beside it, after the design repair and
before the timing rounds (``flow/correlator/antenna.tcl``, the procedure
that the ECO rounds already used for pins that a round of diodes did not
clear). Its diode rounds then take the rest. On the same clock-tree database:

.. list-table::
   :header-rows: 1

   * - global route
     - diodes (nets; nets with ten or more)
     - cells
     - overflow
     - functional setup at ss (ns)
     - hold at ss / ff (ns)
     - stage (s)
   * - 2225c34's flow
     - 4,679 (523; 223)
     - 23,065
     - 2
     - +0.082
     - -0.199 / -0.127
     - 1,103
   * - with the antenna buffers
     - 1,829 (392; 81)
     - 20,508
     - 5
     - -0.461
     - -0.287 / -0.135
     - 1,813

The check before the buffers found 570 nets over the ratio and 228 pins over
1,942, which took a buffer each. The diode rounds then found 94, 37 and 28
nets after their jumpers. The worst functional setup path runs from the
``hit_first`` input through a hold delay cell (``dlygate4sd3_1``, 1.455 ns at
ss) put in by the timing rounds into ``u_hit_input/_1265_/D``; the worst hold
at ss is the write enable of ``u_sram1``.

Slow nets and their drivers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the extracted detailed route of 2225c34's flow, the largest size of each
slow net's driver gave: ``u_control/place7006`` ``buf_12`` to ``buf_16``,
1.395 to 1.333 ns; ``place7024`` ``buf_6`` to ``buf_16``, 1.373 to 0.939 ns;
``_267_`` ``mux2i_1`` to ``mux2i_4``, 1.363 to 0.525 ns; ``_297_``
``a21oi_1`` to ``a21oi_4``, 1.166 to 0.432 ns; 23 pins stayed over the limit.
The ECO rounds now size a slow net's driver up, to the smallest larger size
that brings its pins to 0.85 ns or the largest, before they split what is
still over; run with the rounds' own procedures on that route, it sized the
four drivers (``_297_`` to ``a21oi_2``, 0.697 ns) and left one net to split.
No ECO round has run with it yet.


Hold repair and the clear arcs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the same extracted detailed route, the ECO rounds' hold repair
(``repair_timing -hold`` with the rounds' margin of 0.06 ns and setup margin
0) found 293 endpoints below the margin, inserted 7 hold buffers and left
hold at -0.011 ns at ss and -0.123 ns at ff. Its trace shows why: the worst
endpoints are scan inputs such as ``u_record_builder/_215_/SCD``, fed
straight from a flop with a clear (``u_anode_window/_5994_/Q``), whose
setup slack is 10.876 ns on the rising edge but 1.014 ns on the falling one.
That falling edge is the core reset's path from ``rst_n`` through the flop's
clear arc, which the flow times (the clear arcs are on). The resizer puts a
hold buffer on a pin only where the setup slack of each edge is above the
buffer's delay at ss, and the delay cell that it picks (``dlygate4sd3_1``,
1.2 to 1.45 ns at ss) is slower than that.

With the slower delay cells barred in a second pass (``dlygate4sd2_1``,
``dlygate4sd3_1``, ``dlymetal6s4s_1``, ``dlymetal6s6s_1``,
``clkdlybuf4s50``), it found 81 endpoints, inserted 24 buffers and reached
+0.240 ns at ss and -0.036 ns at ff; a third pass with every delay cell
barred inserted 13 more and left the worst at -0.036 ns on
``u_record_builder/_211_/SCD``, whose falling edge has 0.288 ns of setup
slack. The ECO rounds now repair hold in these three passes, each run only
while hold is below the margin. These figures come from sessions on that
database; no ECO round has run with the passes yet.
