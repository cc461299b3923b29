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
The new RTL has a routed top from the flow at the head but no finished one,
so none of these repairs is in a finished layout: the last finished layout is
release 10.0's, of 478cb8f, and its views still have the four faults. The
testbench has a check for each that fails on release 10.0's RTL and passes on
the new one, and at 8edf5bf's bench every run passes, coverage is 99.71% of
lines and 99.61% of branches, and the mutant draw is caught in full (30 of 30
and 20 of 20).

The build of the new RTL below ran stage by stage from an empty `build/` on a
new machine with the flow of ec96cce, and of c1da8ab from the ECO rounds on
(run record Release 11.0 build, Build of the head's flow). The earlier builds of the new RTL, whose routes left
violations or whose global routes took south-strip nets round the partition
row, and the trials against those faults are in the same record.

| step on the new RTL | result |
|---|---|
| `size` at both levels with the limits at the specification's estimates | partition 14,903 logic cells (15,749 synthesized) against 25,500; top 10,895 (11,986 synthesized) against 22,500 |
| partition build and `signoff run signoff/pattern_finder.toml` | rebuilt from release 10.0's RTL and flow: `SIGNOFF PASS pattern_finder: 29 passed`, setup +0.284 ns and hold +0.062 ns as in release 10.0 |
| top placement, trees and global route | functional setup +0.068 ns at ss after placement, -0.803 ns after the trees' repair; the global route: overflow 2 after its new route from scratch following the antenna rounds, no net of the south strip routed above y 400 um, functional setup -0.203 ns (TNS -1.05 ns) and ff hold -0.243 ns (3,485 s) |
| detailed route | 0 violations after iteration 29 (4,309 s), no mending; die 2,952.74 x 1,311.04 um = 3,871,160 um2; on the extracted wires functional setup -0.227 ns (TNS -1.16 ns; core reset paths through clear arcs) and ff hold -0.317 ns, 261 antenna nets, 44 slew pins and one capacitance pin |
| ECO rounds (c1da8ab) | round 1: 1,009 cells added (diodes for the 261 antenna nets, 5 splits, 46 hold buffers, 28 cells upsized); its route ended after iteration 29 with 2 violations (3,794 s), and one mending session routed them to 0 (543 s); on the extracted wires functional setup -0.078 ns (TNS -0.20 ns) and ff hold -0.316 ns, 15 antenna nets and 15 slew pins left. Round 2 was in its detailed route when the session ended |
| floorplan check, tree-check-negative | on this build: the floorplan check passed with its two utilization open items and rejected the flipped partition; the tree stage's bound rejected a hit register three delay cells late |
| final stage, top sign-off, own checks but tree-check-negative, hand-off | not run on the new RTL |
| CI | at e9f89a7, `.ci/run` from a clean clone with an empty HOME: `ci: 9 passed, 0 failed` in about 1,700 s, beside the top's detailed route; CI does not run the top's stages from the clock trees on |

A sign-off of b6a4ce2's flow run through all five ECO rounds, from a clean
checkout, fails the top on slew (12 pins over 1 ns at ss, the worst the input
of a split repeater of the last round at 1.826 ns and the input of
`clkbuf_leaf_116_clk_regs` at 1.227 ns), on hold in both modes (-0.599 ns at
ss, -0.434 ns at tt and -0.321 ns at ff, `u_coincidence/_1734_/Q` into the
scan input `u_hit_input/_1580_/SCD`; 14, 29 and 36 endpoints), on the port
registers' spread (`u_hit_input/_1268_` 0.711 ns after the mean at ss, 72 of
658 over 0.5 ns) and on the hold goal; and that partition's GDS has a met3
antenna ratio of 3,115 against 2,774 on `net1028`. Where each stands (run
record Release 11.0 build, from Partition from the view, and the top's
diodes):

* The antenna fault is the kit's view of its diode (Correlator plan, Antenna
  diodes in the cell view). The partition built from an empty `build/` with
  375bedb's flow, which reads the kit through the run-time view, routed with
  0 antenna nets and 0 violations, and `signoff run
  signoff/pattern_finder.toml` on it gave `SIGNOFF PASS pattern_finder: 29
  passed` (setup +0.327 ns, hold +0.060 ns). The flow of the partition is the
  same at the head, so this is the partition that the head builds.
* The top: the antenna diode counted as a gate had hidden how many diodes its
  long nets need. With the view, its global route stage stacked 4,679 diodes
  on 523 nets, and on the detailed route of that build all 62 slew pins were
  on four such nets; that route ended with 17 violations after 10,091 s and
  its mending was stopped at 31. The global route stage now buffers every pin
  that one diode cannot clear (228 pins); its global route then has 1,829
  diodes, overflow 5, functional setup -0.461 ns at ss (`hit_first` through a
  hold delay cell into `u_hit_input`) and hold -0.287 ns at ss and -0.135 ns
  at ff. Its detailed route was running when this was written; nothing after
  it has run on the head's flow.
* Hold: the ECO rounds' hold repair left the scan inputs because their
  falling edge carries the core reset's path through the launching flop's
  clear arc, at about 1 ns of setup slack, less than the delay of the hold
  cell that the resizer picks. The rounds now repair hold in three passes
  with shorter hold cells each time; on the detailed route above that took
  hold from -0.011 ns at ss and -0.123 ns at ff to +0.240 ns and -0.036 ns in
  trial sessions, and the pin left has 0.288 ns of setup slack on its falling
  edge.
* Slew and the port registers' spread: the ECO rounds now size a slow net's
  driver up, clock nets included, before they split what is still over; a
  resized driver keeps its extracted wire, so its slew is timed in the same
  round, which a split of the last round is not. On the detailed route above
  the port registers were within 0.409 ns of the mean at ss. No ECO round has
  run with these changes.
* `runs/trials/hold_delay_pins.tcl`, a delay cell beside each register pin
  that the repair leaves, runs at 375bedb on a routed database and has run
  only once, on the routed partition.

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
* The new RTL's routed top has no finished ECO rounds yet. A scan input
  whose launching flop has a clear can't take a hold cell longer than its
  falling edge's setup slack through that clear arc; where that slack is
  below the shortest buffer's delay, hold stays short (-0.036 ns at ff on
  one pin in the trial above). Hold repair in the trees' stage and the global
  route has the same limit and runs with the test pins free, where shift
  paths miss setup by several ns.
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
f1d9b8b on that commit's failed route database (`8_route_failed.odb`), and
`fresh_grt.tcl` at ed301ea on that commit's global-routed database, and
`hold_delay_pins.tcl` at 375bedb on a routed database. No ECO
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
| `5_tree` | a clock buffer at each partition clock pin, the clock trees built against the partition's views with an ideal edge at its pin, the port register trim, the bound of 0.45 ns on the port registers at ss and ff, and two free sites on either side of each clock tree cell in every legalization from here on |
| `6_cts` | repair after the trees, on the views written for the pin's edge, with every `clk` port timed against the harder of the top's and the flat mean arrival |
| `7_grt` | global route with channel steering, repair and antenna rounds on the global routes (run record Top-level channel traffic), then a new route from scratch with the diodes in place (run record Release 11.0 build, ECO rounds) |
| `8_route` | detailed route on fourteen threads, its iterations ending at 29, and then, if violations are left, their mending on the routed database in up to four sessions (`route_fix.tcl`): the wires of the signal nets named in the violations are taken out and routed again, twelve iterations a session, and a session that stops on a pin without an access point takes out the wires of the nets around that pin for the next one. At ec96cce: 0 violations after iteration 29, 4,309 s, no mending (run record Release 11.0 build) |
| `8_eco1` to `8_eco4`, `8_eco` | five ECO rounds on the routed wires: diodes, a buffer beside each pin that a round of diodes left over the antenna ratio, slew and capacitance splits, hold, and functional setup below 0.05 ns (run record Top-level ECO). Each round's detailed route runs in a session of its own, again after a pin without an access point, and violations that it leaves are mended as the detailed route's are, by `route_fix.tcl` (Correlator plan, ECO rounds and Last routing violations) |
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
