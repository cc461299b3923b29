# Fulufjallet-TMB correlator

The correlator is the anode-cathode coincidence block of an endcap muon chamber
trigger ASIC. Every bunch crossing (two cycles of the 80.16 MHz core clock) it
takes 6 layers x 160 half-strips of comparator hits and up to two anode stubs,
finds the best cathode track candidates in four identical pattern finder
slices, pairs them with anode stubs from a seven-crossing window, and sends the
two best correlated stubs to the sector link. Each crossing also leaves a
128-bit record in four 512x32 SRAMs, from which level-1 accepts pull packets on
a 32-bit stream. An AXI4-Lite slave at 40.08 MHz holds the configuration,
including a mask that keeps a noisy front-end board's hits out
(Correlator interface, Board mask).

The block is built in sky130 (sky130_fd_sc_hd cells, sky130_sram_macros) with
the project's own Yosys and OpenROAD flow. The partition `pattern_finder` is
hardened once and placed four times (`u_slice0` to `u_slice3`) under the top
level `correlator`.

![Routed top level: SRAM row, partition row, strips](doc/layout.png)

The picture is the routed top level of release 10.0 (the release run of
478cb8f), drawn by `make layout-picture` with `scripts/layout_picture.tcl` and
`scripts/layout_picture.py`. It shows the four SRAMs in MY/R0 facing pairs
across the top, the four partitions in one R0 row below them, the soft-blocked
channels (cream), and the top's own cells coloured by unit: trigger path
(green) in the south strip, record buffer and readout (blue) in the band,
control registers (orange) in the north strip, buffers, diodes and the clock
tree (red), and the 46 spare cell groups (magenta).

## Targets and results

Figures are from release 10.0's run unless the last column names another.
Runs named by release or closure run are described in the release notes.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup at ss 1.60 V 100 C, max RC, 5% OCV | 12.475 ns, WNS at least 0 after routing | partition +0.284 ns; top +0.280 ns (sign-off, worst of both modes and all corners, `readout_ready` into the stream slice; +0.073 ns in release 9.0) | release 10.0 |
| hold at ff (and ss, tt) | at least 0, and 0.03 ns at the top (goal) | partition +0.062 ns; top +0.061 ns (coincidence into the hit input's registers; +0.007 ns in release 9.0), met at every corner | release 10.0 |
| port registers' clock arrival | within 0.5 ns of the mean at ss | 0.444 ns (`u_hit_input`, 658 port registers; 0.389 ns in release 9.0) | release 10.0, sign-off `clocks` |
| partition clock pins | edge at most 0.30 ns at ss, a buffer within 50 um | 0.201 / 0.125 / 0.092 ns at ss / tt / ff, `clkbuf_16` at 13.2 to 15.9 um (release 8.0: up to 0.718 ns, from leaves 134 to 874 um away) | release 10.0, `clock-pins` |
| partition, routed | DRC, LVS and antenna clean | clean, and every sign-off check passes | release 10.0, partition sign-off |
| top, routed | DRC, LVS and antenna clean | clean | release 10.0 |
| flat timing, both levels with their parasitics | setup at least 0, hold at least 0.03 ns at ff | setup `func` ss +0.416 ns, `shift` ss +1.213 ns, hold at ff +0.061 ns (release 9.0: +0.214, +1.525, +0.008 ns) | release 10.0, flat-timing |
| static IR drop | 1% partition, 2% top | sign-off at the workload's power passes at both levels (top 0.285% at 121.13 mW); own check with vectorless power: top 0.462%, partition 0.010% | release 10.0 |
| latency, last beat to stub at the pins | at most 15 cycles | 13 cycles | bench, all runs |
| throughput | one crossing per 2 cycles | 2.000 cycles per crossing | bench, workload |
| partition utilization (routed) | 50% | 49.9% | release 10.0, routed-check |
| top utilization (routed) | 44% | 22.6% of the area outside the macro rows (22.3% in release 9.0) | release 10.0, routed-check; run records Top-level data-flow placement and Top-level wiring out of the strips for the attempts |
| die area (goal) | top at most 3,251,000 um2, partition at most 381,000 um2 | top 3,790,846 um2, partition 380,800 um2 | release 2.0 |
| channels between partitions | at most 40 um, half the tracks for signals | 39.68 um; 28, 55 and 55 signals against 64 (45, 55 and 44 in release 9.0) | release 10.0, routed-check |
| outline | about 2:1 | 2,952.7 x 1,283.8 um, 2.30:1 | run record Top-level first route |
| partition size | about 17,000 cells | 15,749 synthesized (14,903 logic cells against the `size` bar of 25,500), 17,456 placed (PATTERNS = 7) | run record Trial synthesis for PATTERNS, partition sign-off |
| top's own size | about 15,000 cells | 8,874 synthesized, 17,359 placed (with 644 spare cells, the trees and the antenna diodes); the new RTL 11,986 synthesized (10,895 logic cells against the `size` bar of 22,500) | release 10.0; 8ad2b53 |
| placed cells in all | about 83,000 | 87,183 (taps aside) | release 10.0, routed-check |
| spare cells | about 3% of the top's cells, a group within 150 um of every top register | 46 groups of 14; 142.3 um at most, 93.7 um by the merge, coincidence and readout registers (at most 100 um) | release 10.0, routed-check |
| coverage, lines and branches | at least 90% | correlator 99.7% / 99.6%, pattern_finder 100% / 100%; the new RTL 99.7% / 99.6% | release 10.0; 8edf5bf |
| mutants caught (all / control) | at least 85% / 70% | correlator 100% / 100%, pattern_finder 100% / 100%; the new RTL 100% / 100% | release 10.0; 8edf5bf |
| scan chains | at most 700 flops, one clock each | partition 4 x 645; top 7 on clk (381 at most) and 1 on axi_clk (75); all 24 flush in simulation | release 10.0, scan-shift |

## Status

Release 10.0 is a new build of the top from RTL that holds the board mask, with
a clock buffer at each partition clock pin, a port register trim after the
trees, repair against both port references and 46 spare cell groups
(Correlator plan, Release 10.0 build). Its release run is `make signoff` from a
clean checkout of 478cb8f with an empty `build/`, in 12,284 s. The
partition is signed off, and the top is open on its die-area goal alone
(release notes, Release 10.0).

| step | result |
|---|---|
| partition build | passed, 1,316 s |
| `signoff run signoff/pattern_finder.toml` | `SIGNOFF PASS pattern_finder: 29 passed` (record passed) |
| top build | passed, 9,912 s (detailed route 6,855 s, the five ECO rounds 2,184 s) |
| `signoff run signoff/correlator.toml --record` | `SIGNOFF OPEN correlator (not signed off): 30 passed; open: goals` (the die-area goal), record written to `runs/signoff.csv` |
| own checks and negative cases | scan-shift, four-state, flat-timing, ir-drop and routed-check passed, and each rejected its bad input; tree-check-negative passed; clock-pins reported |
| in all | `signoff: 16 passed, 0 failed` |

A second run of the top's sign-off on the release's build, without
`--record`, compared every figure with the committed record: `SIGNOFF OPEN correlator
(not signed off): 31 passed; open: goals`, with `record` passing (17 of 17
items).

Since release 10.0 the RTL at the head of `main` mends four behaviours at the
pins that Correlator interface allows and release 10.0 gets wrong: an anode
stub paired twice after a raise of `anode_delay`, error flags clear after a
wait of over 4,096 crossings, a phase error lost in the first cycle of a
`STATUS` clear, and a `board_enable` change at the end of a core reset missed
by crossing 0. The flow's repair and flat timing now also time the control
reset's clear paths into the running core (run record Release 11.0 build).
The flow's floorplan now sizes the south strip for 460 horizontal tracks,
so the next layout will be 2,952.74 x 1,311.04 um, 27.2 um higher than release
10.0's. These repairs are not in any layout yet, so release 10.0's views still have
the four faults. The testbench has a check for each that fails on release
10.0's RTL and passes on the new one, and at 8edf5bf's bench every run
passes, coverage is 99.71% of lines and 99.61% of branches, and the mutant
draw is caught in full (30 of 30 and 20 of 20).

| step on the new RTL | result |
|---|---|
| `size` at both levels with the limits at the specification's estimates | partition 14,903 logic cells (15,749 synthesized) against 25,500; top 10,895 (11,986 synthesized) against 22,500 |
| partition build and `signoff run signoff/pattern_finder.toml` | rebuilt from release 10.0's RTL and flow: `SIGNOFF PASS pattern_finder: 29 passed`, setup +0.284 ns and hold +0.062 ns as in release 10.0 |
| first top build (8ad2b53) | stopped in placement: with the clear arcs on, global placement did not converge and repair added 17,860 buffers |
| top build (8edf5bf) | placement, trees and global route passed (functional setup +0.069, +0.078 and -0.121 ns at ss after each stage's repair, the last a core reset path through a clear arc); detailed route at 1,070 violations after 12 iterations (150 minutes), stopped unfinished; run again from the same global-routed database, 86 violations after iteration 22 (17,532 s), stopped unfinished (run record Release 11.0 build, Continued detailed route) |
| where the route's violations lie | after iteration 1, 11,508 of 16,297 markers in the middle of the south strip (anode window, coincidence, candidate merge) and 4,418 in the band (readout buffer), most of them met1 shorts, where the placement holds 40 to 100% cell area per 20 um square (run record Release 11.0 build, Detailed route hotspots) |
| four trials against those regions: placement padding of two or one sites, a free site beside every cell, met1 held back by 40% | none kept: global-route overflow of 573 and of 714, functional setup -1.144 ns after repair, and the free sites left the route's first iterations as they were (42,774 and 30,993 violations against 43,061 and 31,655) |
| trial of a south strip sized for 460 tracks (193.12 um high, die 2.1% larger) | global route without overflow, functional setup -0.074 ns; detailed route 35,105 violations after iteration 0 against 43,061, 24,687 after iteration 1 against 31,655, and 22,661 after iteration 2 against 30,902 |
| top build with the south strip sized for 460 tracks (2a30cfd, now the flow) | the trial's stages to global route; detailed route at fourteen threads, 12 violations after iteration 28 (9,599 s), then 11 met1 shorts from iteration 32 to iteration 53, where it was stopped unfinished (run record Release 11.0 build, Build from the taller south strip) |
| route stage with the router's iterations ending at 29 and the last violations mended on the routed database (f1d9b8b) | route from the global-routed database above: 12 violations after iteration 29 (11 met1 shorts in the coincidence logic at x 1,607 to 1,628 um, one met4 short at an SRAM tie), 10,324 s; the mending stage moved six cells, ran an incremental global route and routed 142 nets again, and the router restarted at 18,146 violations and was at 99 after iteration 19 (9,729 s) when the session ended (run record Release 11.0 build, Mending the last violations) |
| mending trials on that route's database | nine trials, each in a new session (nothing taken out, also with a shuffled net order, and eight ways of taking wires out or moving cells): none mended the place: with nothing taken out 11 stayed, the fewest after taking wires out were 18 after 12 iterations (eight of the nets named in the violations), and moved or mirrored cells left hundreds. The place has no shortage of tracks, and its six cells sit packed among clock buffers, the tree's load cells and delay cells. The mending stage now takes out only the named nets and moves nothing (run record Release 11.0 build, Mending the last violations) |
| trial: a free site on either side of every cell from the end of placement on (`runs/trials/cell_padding.diff`) | stopped at global route: overflow 8 after the repair rounds and 23 after the first antenna round, which stopped on congestion; functional setup -0.624 ns after the trees' repair; not kept (run record Release 11.0 build, A free site beside every cell) |
| ECO rounds, final stage, top sign-off, own checks, hand-off | not run |
| CI at 2a30cfd, 10c8270 and bd25168 | `.ci/run` from a clean clone with an empty HOME: `ci: 9 passed, 0 failed` at all three, the last in about 1,330 s; the placement has 47 spare groups and 94.3 um at most by the near units, against 100 um. The later commits change documents and trial files only |

Known weaknesses and open items:

* The builder balances the top's registers against the partitions behind the
  pin buffers by delaying the top's own leaves, not by shortening the pins'
  branches. The top's mean clock arrival at ss is 5.667 ns against 5.244 ns in
  release 8.0, and the port registers of both levels now spread over 1.011 ns
  at ss in flat timing (0.660 ns in release 8.0), so the pin buffers did not
  narrow the spread (run record Release 10.0 build).
* The partition's bench list is locked, so the new runs (`threshold_one`,
  `dead_neighbours`, `stretch_probes`) are chained only in the top's bench.
* A third mutant draw of the top (`--seed 3`) beyond the required one left
  four survivors on release 10.0's RTL. Two are caught by checks in `ranking`
  and `readout`, and two change no output under any input that the interface
  allows (Correlator plan, Verification). On the new RTL, with 8edf5bf's
  bench, that draw caught 28 of 30 and 20 of 20, and the two survivors are
  the same two.
* The sign-off command times no path through a flop's clear or preset arc, so
  the control reset's paths through the control registers into the `clk`
  domain are timed by the flow's repair and by flat timing alone
  (`flat-timing`, its control reset rows).
* The new RTL's top has not routed clean in a session. The anode window's
  704-bit line added 2,674 cells to the middle of the south strip; at 400
  horizontal tracks the detailed route's violations gathered there and in the
  band. With the strip sized for 460 tracks the route reached 12 violations
  after iteration 28 (9,599 s at fourteen threads) and then kept 11 met1
  shorts through iteration 53, its late iterations on one thread. The route
  stage now ends the router at iteration 29 and mends the rest on the routed
  database (`route_fix.tcl`); on the route of f1d9b8b it left the same 12
  violations in one place of the coincidence logic, and no way of taking wires
  out or moving cells there mended them in the trials. The top's sign-off,
  the own checks and the hand-off of release 11.0 wait for a placement that
  leaves the router room at such places; a free site beside every cell
  overflowed the global route (run record Release 11.0 build, Mending the
  last violations and A free site beside every cell).
* The control-reset sweep (review finding E13) cannot tell a crossing with one
  beat masked from a masked one at the reset threshold of 4, except on the
  first crossing expected back at 0x1F.
* The die area, utilization and outline rows in `signoff/pending` stand. The
  locked 12.475 ns maximum delay also binds the resets in shift mode, and the
  44% utilization goal and the 2:1 outline cannot both hold with this macro
  row.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/`, `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC by mode (`func`, `shift`) for both levels |
| `flow/` | Yosys and OpenROAD scripts, one per stage (`common/`, `pattern_finder/`, `correlator/`), and the make rules of the own checks on the routed levels |
| `designs/`, `signoff/` | design descriptions and sign-off configurations, locked limits and pending items |
| `doc/` | plan, interface specification, design review, integration notes with the spare cell table |
| `runs/` | table of runs, records of the runs that decided something, the release notes (`releases.rst`) and the sign-off record `signoff.csv` |
| `scripts/` | build helpers, the floorplan and routed checks, flat timing, IR drop, the clock pin and partition latency reports, the CI and sign-off steps |
| `tests/` | scan-shift and four-state simulations, the bad inputs that each own check must reject (`cases/`), and the planted RTL fault (`faults/`) |

Releases 8.0, 9.0 and 10.0 are rebuilt by `make signoff` from their own
commits, 155e425, 67c7b98 and 478cb8f (release notes). Trials kept outside
the build and CI are in `runs/trials/`: `dataflow_trial_c.diff` and
`strip_wiring_trial_b.diff` are patches on 368bc51, run with `quick_grt.tcl`;
`cell_padding.diff` is a patch on f1d9b8b; the scripts in `route_mend/` run at
f1d9b8b on that commit's failed route database (`8_route_failed.odb`). No ECO
or metal patch of a layout is kept outside the flow.

## Building

The flow needs the installed tools `yosys`, `openroad`, `sta`, `verilator`,
`iverilog`, `klayout` and the sign-off command `signoff`, with the sky130A PDK
under `$PDK_ROOT` (default `/opt/pdk`). Each stage starts from the previous
stage's saved database under `build/`, and is run again when the content of
its inputs changes.

    make pattern_finder-finish      # partition: synthesis to GDS
    make pattern_finder-views-final # its abstract, Liberty (one corner a session) for the clock pin's edge
                                    # and with an ideal edge (final/ideal), SPEF and SDC
    make correlator-finish          # top level: synthesis to GDS, on the partition's views
    make correlator-views-final     # the top's hand-off views
    make correlator-check           # floorplan and scan targets of both placed levels
    make signoff                    # all of the above, both sign-off runs and the own checks
    make handoff                    # after make signoff: both levels' views and a manifest in build/handoff

The top's stages after placement are these:

| stage | work |
|---|---|
| `4_place` | timing-driven global placement (without the clear and preset arcs, run record Release 11.0 build), scan stitching, and the spare groups, fixed once legalized |
| `5_tree` | a clock buffer at each partition clock pin, the clock trees built against the partition's views with an ideal edge at its pin, the port register trim, and the bound of 0.45 ns on the port registers at ss and ff |
| `6_cts` | repair after the trees, on the views written for the pin's edge, with every `clk` port timed against the harder of the top's and the flat mean arrival |
| `7_grt` | global route with channel steering, repair and antenna rounds on the global routes (run record Top-level channel traffic) |
| `8_route` | detailed route on fourteen threads, its iterations ending at 29 (iterations 0 to 29 in 9,709 s at f1d9b8b), and then, if violations are left, their mending on the routed database in up to four sessions (`route_fix.tcl`): the wires of the signal nets named in the violations are taken out and routed again, twelve iterations a session; it has not yet mended a route (run record Release 11.0 build, Mending the last violations) |
| `8_eco1` to `8_eco4`, `8_eco` | five ECO rounds on the routed wires: diodes, a buffer beside each pin that a round of diodes left over the antenna ratio, slew and capacitance splits, hold, and functional setup below 0.05 ns (run record Top-level ECO). Each round's detailed route runs in a session of its own, again after a pin without an access point (Correlator plan, ECO rounds) |
| `9_final` | fill and GDS |

The hand-off views of each level are the GDS (`build/LEVEL/9_final.gds`), the
netlist (`9_final.v`), and in `build/LEVEL/final/` the abstract, the Liberty and
SPEF at ss, tt and ff, and the SDC that the Liberty was written from. `make
handoff` collects them for both levels, with the mode SDCs and the partition
budget record, into `build/handoff/` with a manifest of checksums and the
commit of each file (Correlator integration notes, Hand-off views).

`make signoff` runs `scripts/signoff.sh`. It builds the partition to GDS and
its views, then the top with `signoff run` on the partition beside it, then
runs `signoff run --record` on the top (its `levels` check reads the
partition's run) with the project's own checks beside it, each with its
negative case. Each step's log and exit status are in `build/signoff_steps/`.
The sign-off command is the project's sign-off, and only its verdict `SIGNOFF
PASS` signs a level off. `runs/signoff.csv` is written by the release's
`--record` and holds the figures that later runs are compared with.

| own check | what it does |
|---|---|
| `scan-shift` | flushes every chain of both levels in simulation; the spare flops are the only flops on no chain |
| `four-state` | no control output unknown after reset, with readout traffic |
| `flat-timing` | times both levels' netlists and parasitics at ss and ff through the flops' clear and preset arcs as well, with each instance's port slack, the clock arrival at both levels' port registers and the paths from the control reset through the control registers' clear arcs into the `clk` domain, and fails on a setup miss, on hold under 0.03 ns at ff, or on a functional session with no such control reset path, unless the `flat_timing` row in `signoff/pending` lists it |
| `ir-drop` | static drop at the plan's feed points |
| `routed-check` | utilization, channel widths and their signals, pin sides, the outline, and the spare groups (complete, fixed, every top register within 150 um of one, 100 um by the merge, coincidence and readout registers) on the routed databases |
| `tree-check-negative` | the tree stage's port-register bound on the built trees with one hit register clocked three delay cells late |
| `clock-pins` | a report of each partition clock pin's driver, distance, edge and arrival at ss, tt and ff |

## Tests

The test command is

    make ci

It runs three lanes side by side: the sign-off command's `lock`, `design`,
`bench`, `coverage` and `mutants` checks of the top, the same five of the
partition, and the flow. The flow lane takes the partition through placement
with its own checks and runs `signoff run --early` on it, writes the placed
partition's abstract and Liberty (one corner a session), runs `signoff run
--early` on the top's synthesized netlist, and takes the top through placement
on those placed views for the floorplan check and its negative case. `.ci/run`
installs what these need and calls `make ci`.

The top's testbench took about 15 minutes to compile, because Verilator copies
a task's body into every call: the test process held 171 copies of the AXI
handshake, 840 unrolled copies of the crowded test's track code and 13 of the
core-reset model steps, twice over since a chained test called the test
dispatcher again, in two C++ functions of about 350,000 lines each. The AXI
handshake and the model steps now run in one process each, the dispatcher is
called once, and the loops stay rolled, with every run's pins unchanged at
every clock edge. The bench check of the top's `signoff run --only lock,design,bench` went from
933 s to 77 s, and 132 s with the runs added since.
Alone on the machine, from a clean clone at 33618ea with an empty `HOME`,
`make ci` ended `ci: 9 passed, 0 failed` in 483 s (8 minutes). The flow lane
set the time (106 s of partition placement and 336 s for the top's placement
in the floorplan check); the top's function lane took 339 s and the
partition's 271 s. Release 9.0's CI took 2,363 s, beside its release run.
At 8b5c5bb, from a clean clone with an empty `HOME`, held to six cores beside
release 10.0's run, it passed in 802 s. At 06d8271, alone on the machine,
`.ci/run` from a clean clone with an empty environment and `HOME` ended
`ci: 9 passed, 0 failed` in 623 s (the top's bench lane 540 s, with the
checks added to `ranking` and `readout`).
At 58746e8, from a clean clone with an empty environment and `HOME`, held to
seven cores beside the top build's detailed route, `.ci/run` ended `ci: 9
passed, 0 failed` in 1,417 s (the top's function lane set the time, with the
line-place sweep and the long readout stall in its bench). Its floorplan check
printed the near-unit spare distance as OPEN (101.0 um, `signoff/pending`).
At d26b425, the same way beside the top's detailed route and the route trials,
it ended `ci: 9 passed, 0 failed` in 1,818 s, with the same open item.
