# Fulufjallet-TMB correlator

The correlator is the anode-cathode coincidence block of an endcap muon chamber
trigger ASIC. Every bunch crossing (two cycles of the 80.16 MHz core clock) it
takes 6 layers x 160 half-strips of comparator hits and up to two anode stubs,
finds the best cathode track candidates in four identical pattern finder
slices, pairs them with anode stubs from a seven-crossing window, and sends the
two best correlated stubs to the sector link. Each crossing also leaves a
128-bit record in four 512x32 SRAMs, from which level-1 accepts pull packets on
a 32-bit stream. An AXI4-Lite slave at 40.08 MHz holds the configuration.

The block is built in sky130 (sky130_fd_sc_hd cells, sky130_sram_macros) with
the project's own Yosys and OpenROAD flow. The partition `pattern_finder` is
hardened once and placed four times (`u_slice0` to `u_slice3`) under the top
level `correlator`.

![Routed top level: SRAM row, partition row, strips](doc/layout.png)

The picture is the routed top level of the run of f867895, whose databases release 8.0 repeats (below), drawn by `make
layout-picture` with `scripts/layout_picture.tcl` and
`scripts/layout_picture.py`: the four SRAMs in MY/R0 facing pairs across the
top, the four partitions in one R0 row below them, the soft-blocked channels
(cream), and the top's own cells coloured by unit: trigger path (green) in the
south strip, record buffer and readout (blue) in the band, control registers
(orange) in the north strip, and buffers, diodes and the clock tree (red).

**Status: partition signed off; top open on its die-area goal alone.**
Release 8.0 (below), `make signoff` of 155e425 from a clean checkout, ended
`signoff: 14 passed, 0 failed`: `SIGNOFF PASS pattern_finder: 29 passed`,
and `SIGNOFF OPEN correlator (not signed off): 30 passed; open: goals`, with
every own check and its negative case passing. Every top check passed,
the record included (setup +0.084 ns, hold +0.009 ns, clocks, electrical,
antenna, DRC, LVS, gate-level simulation, power, IR, mutants), but the
die-area goal, which is open under its pending row. The partition channels
now carry 45, 51 and 44 signal nets against 64, since the global route stage
takes part of the record through channel 0-1 and part of the stream round
the partition row's east end (run record Top-level channel traffic). What is
open, with its figure, is in `signoff/pending`: the die-area goal, and the
top's utilization and outline, which follow from the same floorplan.

## Release 8.0

`make signoff` from a clean checkout of 155e425 with an empty `build/`, in
6,223 s (1 h 44 min). Changes since release 7.0:

- **Channel steering with fixed repeaters** (5922beb). After the top's first
  global route, the stage counts the nets whose guides cross the partition
  row's cut line in each channel. While channel 1-2 or 2-3 has more than 56,
  it takes record builder signals to channel 0-1 and read sequencer signals
  round the row's east end. For each signal, the buffers that repair had hung
  on it go, and a `buf_4` placed just across the cut line in the new
  crossing drives the far side's loads. The clock nets are left to the
  router, unlike bb4d0f7's capacity steering. 67 signals moved in two passes
  (19 of the stream east, 48 of the record to channel 0-1), and the stage
  ended with 56, 54 and 48 nets in the guides and no overflow.
- **Two bench runs for release 7.0's surviving mutants** (a23b7fc, 44b38d3;
  see Tests). Both levels' mutants checks now catch every mutant of their
  draw.
- **Record** (7bce91b): `runs/signoff.csv` holds the figures of the run of
  f867895, the same flow, from `signoff run --record` on its build. That
  run's own top sign-off failed only the record (1,288 excepted endpoints
  against release 7.0's 1,302).

| step | result |
|---|---|
| partition, synthesis to GDS and views | built in 1,093 s |
| `signoff run signoff/pattern_finder.toml` | `SIGNOFF PASS pattern_finder: 29 passed` (setup +0.284 ns, hold +0.062 ns) |
| top, synthesis to GDS and views | built in 3,348 s. Functional setup / ff hold by stage: tree repair +0.006 / +0.051 ns; global route +0.017 / +0.043 ns; detailed route 0 violations, 99 antenna nets, -0.063 / +0.022 ns; ECO rounds +0.084 / +0.061 ns, 0 antenna nets, no slew or capacitance pin. Partition clock pins at most 0.718 / 0.460 / 0.332 ns at ss / tt / ff (views 0.80 / 0.53 / 0.38) |
| `signoff run signoff/correlator.toml` | `SIGNOFF OPEN correlator (not signed off): 30 passed; open: goals` |
| own checks | scan-shift, four-state, flat-timing, ir-drop, routed-check and their negative cases pass |
| totals | `signoff: 14 passed, 0 failed` |

- Top sign-off: setup +0.084 ns (`u_slice3/candidate1[5]` into the
  candidate merge, `func` at ss), hold +0.009 ns (`readout_ready` into the
  stream slice at ff, in both modes), power 120.87 mW, IR 0.283%. The record
  passed against the run of f867895's figures.
- The hold margin is the smallest of any release. The flow's ECO rounds
  left no path under +0.061 ns at ff, and sign-off, which takes the input
  delay at its own mean clock arrival, sees at least 0.052 ns less on this
  input (the ECO settings name this path as the reason for their 0.06 ns
  margin).
- goals: die area 3,790,846 um2 against at most 3,251,000 um2, as before.
- Flat timing: setup `func` ss +0.231 ns, `shift` ss +1.593 ns, hold at ff
  +0.009 ns, and every partition port met.
- Routed check: channels 45, 51 and 44 nets against 64; utilization 21.8%
  outside the macro rows.

The run of f867895 (release 8.0's flow with release 7.0's bench) wrote the
same databases as release 8.0 at both levels, from the top's floorplan to
its final database, checksum for checksum. Its sign-off passed every check
but the record. CI from a clean clone at 70df1d4 with an empty `HOME`:
`ci: 9 passed, 0 failed` in 1,138 s (1,098 s at 44b38d3).

## Release 7.0

`make signoff` from a clean checkout of 0085d67 with an empty `build/`, in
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
  top and trees, and its own repair and routes then gave `u_slice0`'s clock
  pin 0.764 ns at ss, so its views stage failed. The record Partition clock
  pin transition has that run, and the reading that the views are about
  0.2 ns pessimistic on `u_slice2`'s and `u_slice3`'s outputs. That pessimism
  made most of release 6.0's 0.226 ns between the top's timing and flat
  timing on `u_slice3/candidate1[5]`. The OCV derate is not counted twice: a
  view written without the derates was byte for byte the same.

| step | result |
|---|---|
| partition, synthesis to GDS and views | built in 1,113 s |
| `signoff run signoff/pattern_finder.toml` | `SIGNOFF PASS pattern_finder: 29 passed` |
| top, synthesis to GDS and views | built in 5,880 s. Functional setup / ff hold by stage: tree repair +0.006 / +0.051 ns; global route +0.040 / +0.042 ns; detailed route 0 violations, +0.062 / -0.071 ns; ECO rounds +0.069 / +0.062 ns, 0 antenna nets, no slew or capacitance pin. Partition clock pins at most 0.727 / 0.466 / 0.333 ns at ss / tt / ff (views 0.80 / 0.53 / 0.38) |
| `signoff run signoff/correlator.toml` | `SIGNOFF OPEN correlator (not signed off): 29 passed; open: goals, record` |
| own checks | scan-shift, four-state, flat-timing, ir-drop, routed-check and their negative cases pass |
| totals | `signoff: 14 passed, 0 failed` |

- Top sign-off: setup +0.069 ns (worst of both modes and all corners), hold
  +0.041 ns, power 120.72 mW. The clocks, electrical, antenna, DRC, LVS,
  routing, gate-level simulation, IR, mutants and levels checks passed.
- record: 1,302 excepted endpoints against the 1,290 of the run of 45bcac5
  (counts must match exactly). The record row was still pending, so this is
  open, not failed. `signoff run --record` on this build, from a checkout of
  the same commit, wrote `runs/signoff.csv` (1a62aa4). The row is removed.
- goals: die area 3,790,846 um2 against at most 3,251,000 um2, as before.
- Flat timing: setup `func` ss +0.306 ns, `shift` ss +1.207 ns, hold at ff
  +0.037 ns, and every partition port met.
- Routed check: channels 1, 80 and 83 nets against 64 (open rows);
  utilization 21.8% outside the macro rows.

The other clean-checkout run since release 6.0: f1eecb8 (the same flow with
the views for 0.75 ns) passed the partition (29 passed). Its top was built
to +0.070 ns setup and +0.063 ns hold after the ECO rounds, and then stopped
at its views stage on 0.764 ns at `u_slice0`'s clock pin (6,410 s in all).

## Release 6.0

`make signoff` from a clean checkout of fdf7d16 with an empty `build/`, in
7,068 s (118 minutes). Changes since release 4.0:

- **ECO rounds** (09c2e97, 5de97fd): the antenna buffers go in after the
  incremental route starts, every round fails on a signal net without wires,
  and a detailed route that finds a pin without access point is run again
  with the wires around that pin taken out (run record Top-level ECO).
- **Partition views at the clock pin's transition** (45bcac5): the partition's
  Liberty views are written for 0.75 ns at ss, 0.5 ns at tt and 0.35 ns at ff
  at its clock pin, the most that the top delivers, and again with an ideal
  edge. The top's clock trees are a stage of their own (`5_tree`), built on
  the ideal-edge views as before; the repair after them (`6_cts`), every later
  stage, sign-off and the hand-off read the others. The top's views stage
  fails where a partition clock pin gets more transition than the views
  assume (run record Partition clock pin transition).
- **Record** (fdf7d16): `runs/signoff.csv` holds the run of 45bcac5's
  figures (`signoff run --record` on its build).

| step | result |
|---|---|
| partition, synthesis to GDS and views | built, the same databases as in every run of this round |
| `signoff run signoff/pattern_finder.toml` | `SIGNOFF PASS pattern_finder: 29 passed` |
| top, synthesis to GDS and views | built; clock tree stage +0.037 ns functional setup, +0.049 ns hold; global route +0.047 / +0.049 ns; detailed route 0 violations, -0.013 ns, hold -0.072 ns; after the ECO rounds -0.042 ns, hold +0.060 ns, 0 antenna nets; partition clock pins at most 0.743 ns at ss (views 0.75) |
| `signoff run signoff/correlator.toml` | `SIGNOFF FAIL correlator (not signed off): 28 passed; failed: slack, record; open: goals` |
| own checks | scan-shift, four-state, flat-timing, ir-drop, routed-check and their negative cases pass |
| totals | `signoff: 13 passed, 1 failed` |

- slack: setup at ss in `func` -0.042 ns on 1 of 6,256 endpoints,
  `u_slice3/candidate1[5]` into `u_candidate_merge/_1508_/D`. Detailed route
  took 0.060 ns from it against the global route's figure, where in the run of
  45bcac5 it gave 0.102 ns back; the ECO rounds repair hold and not setup, so
  nothing took it back. Flat timing, which times the partitions' cells in
  place, has +0.184 ns on `candidate1` of `u_slice3`, its worst port.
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
- Flat timing: setup `func` ss +0.184 ns, `shift` ss +1.212 ns, hold +0.056
  ns at ff, every partition port met.
- Channels: 1, 79 and 82 nets across the three partition channels against 64
  (routed check).

The other runs of this round, each `make signoff` from a clean checkout with
an empty `build/`:

| commit | flow | top sign-off | flat timing, `func` setup at ss | notes |
|---|---|---|---|---|
| f73a3dc | release 4.0's, ideal-edge views, with the ECO fixes | 29 passed, failed only the record (1,294 against 1,278); setup +0.214 ns, hold +0.060 ns, clocks 0.458 ns | +0.004 ns | ECO rounds clean; 8,226 s beside the next two runs |
| 45bcac5 | views at the clock pin's transition | 29 passed, failed only the record (1,290 against 1,278); setup +0.119 ns, hold +0.046 ns, clocks 0.425 ns | +0.339 ns | recorded in fdf7d16; 7,569 s beside the other runs |
| bb4d0f7 | 45bcac5 and channel steering in global route | not run: stopped in the fifth ECO round | not run | channels 35 / 56 / 43 routed, but 13 clock pins over the slew limit (run record Top-level channel traffic); the steering left the flow (02bcab6) |

A scratch build of the flow after release 6.0 (no mirroring pass), with the
global route's setup margin raised from 0.02 to 0.15 ns, reached +0.084 ns at
global route and -0.014 ns after detailed route: a margin at global route
does not survive detailed route on this path, and the margin is not in the
flow. What would close slack at its cause, not yet built: setup repair on the
extracted wires in the ECO rounds, beside the hold repair.

## Release 5.0 attempt

`make signoff` from a clean checkout of d4e371c with an empty `build/`;
during the top's detailed route its checkout was moved to
09c2e97 (the ECO fix above and the pending row), before any ECO round ran,
so each stage ran once on the scripts of 09c2e97. Changes since release 4.0,
all but the ECO fixes taken out again since (end of this section):

- **Partition views at the clock pin's transition (8310a0f).** The views
  were written with an ideal edge at the clock pin. On release 3.0's routed
  top one leaf drove the clock pins of `u_slice0` and `u_slice1` with
  0.72 ns of transition at ss, where the partition's clock-to-output is
  0.30 ns longer than at an ideal edge; that is the whole gap between flat
  timing (-0.093 ns) and the top's sign-off (+0.112 ns) on the candidate
  outputs. The views were written for 0.75 ns at ss, 0.5 ns at tt and
  0.35 ns at ff (`flow/pattern_finder/clock_pin.tcl` at 8310a0f), and from
  da153eb the top's views stage failed where the routed top delivered more. A scratch top
  on these views reached +0.350 ns of flat setup (run record Partition clock
  pin transition).
- **Clock tree stage (8310a0f, d4e371c).** The stage's last mirroring pass,
  the one step whose result had differed between runs, was taken out; the
  stage run by hand and inside this `make signoff` gave the same database,
  checksum for checksum. A tree buffer that stood on the far side of a
  macro from all of its sinks moved to their side: on the scratch top one
  such buffer, in the north strip, fed eleven leaf buffers below SRAM 2 with
  1.03 to 1.08 ns of slew. Here the routed top had no pin over the slew limit.

| step | result |
|---|---|
| partition, synthesis to GDS and views | built, 1,196 s |
| `signoff run signoff/pattern_finder.toml` | `SIGNOFF PASS pattern_finder: 29 passed`, 1,711 s |
| top, synthesis to the ECO rounds | clock tree: 3 tree buffers moved, functional setup +0.122 ns, hold +0.051 ns; global route +0.029 / +0.053 ns; detailed route 2,759 s, 0 violations, 102 antenna nets, 0 slew pins, functional setup +0.141 ns, ff hold -0.065 ns; partition clock pins 0.660 ns at ss and 0.305 ns at ff at most |
| ECO round 1 | stopped: `[ERROR DRT-1231] Pin u_coincidence/_1585_/RESET_B does not have access point`, after 3,466 s of the top's build |
| totals | `signoff: 2 passed, 1 failed (the top's build failed, so its checks did not run)` |

The round's incremental detailed route found no access point on the flop
`u_coincidence/_1585_`'s `RESET_B` pin and stopped. A new diode stood in the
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
flat hold -0.293 ns on `hit_data` into the hit input registers, which the new
tree clocks 1.07 ns after the mean arrival at ss in the top's own timing,
against the 0.5 ns that sign-off allows port registers. The views and clock
tree changes therefore left the flow again, which is back at release 4.0's
views and clock tree stage; the ECO fixes (09c2e97, 5de97fd) stay. The views came back in release 6.0 with the trees built on ideal-edge
views (45bcac5).

## Release 4.0

Made by `make signoff` from a clean checkout of commit b31cf29 with an empty
`build/`, in 8,303 s (138 minutes). One change since release 3.0: from the
second ECO round on, a pin that a round of diodes left over the antenna ratio
gets a `buf_8` of its own beside it, and there is a fifth round (run record
Top-level ECO).

| step | result |
|---|---|
| partition, synthesis to GDS and views | built, 1,260 s, the same databases as release 3.0's |
| `signoff run signoff/pattern_finder.toml` | `SIGNOFF PASS pattern_finder: 29 passed`, 1,491 s |
| top, synthesis to GDS and views | built, 5,380 s; clock tree, global and detailed route and ECO round 1 equal to release 3.0's, checksum for checksum; rounds 2 to 5: 4 pin buffers, 0 antenna nets, no slew or capacitance pin, ff hold +0.062 ns in the flow |
| `signoff run signoff/correlator.toml` | `SIGNOFF FAIL correlator (not signed off): 26 passed; failed: routing, antenna, lvs, parasitics; open: goals`, 1,663 s |
| own checks | scan-shift, four-state, ir-drop, routed-check and their negative cases pass; flat-timing and its negative case fail (below) |
| totals | `signoff: 11 passed, 3 failed` |

The record check passed this time (`excepted_endpoints` 1,278, as recorded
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

## Release 3.0

Made by `make signoff` from a clean checkout of commit 72fe251 with an empty
`build/`, in 9,673 s (161 minutes). What changed since closure run 2, each at its cause
(run records Top-level ECO and Top-level flow repeatability):

- **Hold margin of the ECO rounds, 0.06 ns (17cbccd).** Input delays count
  from the registers' mean clock arrival, which the flow works out with both
  corners loaded and sign-off with one; on closure run 2's layout
  `readout_ready` had +0.019 ns at ff in the flow and -0.006 ns at sign-off.
  Run 3a (a clean `make signoff` of 17cbccd) then passed hold at sign-off,
  +0.061 ns at ff.
- **Split repeaters (e11a6f1, 9ec5e25, 009c6d4).** Run 3a failed on three
  faults of the ECO rounds: a top-level split repeater named `8_eco1_split_N`
  made the written netlist unreadable, since a Verilog name cannot start with
  a digit; a net with four loads beside its driver and one across the SRAM
  row was split for all five, so each round split its far half again until
  the near loads had 3.35 ns of slew; and an SRAM data pin over its
  capacitance limit was skipped because its bus net's name is escaped in the
  database. Split cells are now named `split_<round>_N`, only loads more than
  100 um from the driver go behind the repeater, and the net is taken from
  the pin.
- **`make signoff` in less time.** The partition's sign-off runs beside the
  top's build, and the own checks beside the top's sign-off.
- **Fixed addresses (72fe251).** The top's clock tree stage gave two results
  from one placed database (5,541 or 5,542 cells mirrored by its last pass).
  OpenROAD now runs under `setarch -R`. The runs record was written from the
  layout of the result that four of four runs outside `make signoff` took
  (run 3b); release 3.0, like run 3a, took the other one.

| step | result |
|---|---|
| partition, synthesis to GDS and views | built, 1,435 s; the same databases as release 2.0's and run 3a's, checksum for checksum |
| `signoff run signoff/pattern_finder.toml`, beside the top's build | `SIGNOFF PASS pattern_finder: 29 passed`, 1,797 s |
| top, synthesis to GDS and views | built, 6,458 s (beside the partition's sign-off, and during detailed route a scratch run of the ECO rounds): clock tree as run 3a's, detailed route 82 antenna nets, 16 slew pins, hold -0.060 ns at ff; ECO rounds: 306 diodes, 9 nets split, 102 hold buffers, ending with 2 antenna nets, no slew or capacitance pin, hold +0.065 ns at ff in the flow's view |
| `signoff run signoff/correlator.toml` | `SIGNOFF FAIL correlator (not signed off): 28 passed; failed: antenna, record; open: goals`, 1,780 s |
| scan-shift, four-state, ir-drop, routed-check and their negative cases | pass (routed-check with its open rows) |
| flat-timing | fails: `func` ss setup -0.093 ns; its negative case fails as it should |
| totals | `signoff: 12 passed, 2 failed` (failed: correlator_signoff, flat-timing) |

The top passed slack (setup +0.112 ns at ss on `candidate1` of `u_slice1`
into the candidate merge, hold +0.065 ns at ff), clocks (port registers within
0.411 ns of the mean), electrical (0 pins), DRC, LVS, gate-level simulation,
power (120.7 mW) and IR (0.285%). It failed:

- **antenna**: 2 nets. `net5579`, a hit beat that `u_slice2` and `u_slice3`
  both take, has a met3 side-area ratio of 859 against 400 at `u_slice2`'s
  pin `hit_beat[138]`: the partition's abstract gives its inputs no diode
  area, and the checker counts none of the net's diodes at that pin. A record
  bit, `second_half[42]`, has 401.7 against 400 on met1 at a hold buffer's
  input. Four ECO rounds did not clear them (run record Top-level ECO).
- **record**: `excepted_endpoints` 1,278 against 1,294 recorded from run 3b.
  The count takes in the antenna diodes that the resets reach in `shift`,
  and release 3.0's clock tree took the other of the stage's two results
  (run record Top-level flow repeatability), so its layout is not run 3b's.
  `runs/signoff.csv` now holds release 3.0's figures, from `signoff run
  signoff/correlator.toml --record` on the same build folder, beside its
  sign-off run (the same verdict apart from record).

Flat timing of both levels with their extracted parasitics misses setup at ss
by 0.093 ns in `func`, on `candidate1` of `u_slice1` into the candidate merge
(`u_slice0`'s by 0.033 ns); hold is met in every session (+0.062 ns at ff) and
`shift` has +1.207 ns. The partition's Liberty times these ports at 10.4 ns
of output budget and the top's sign-off passes them, so the miss is the
budget's against this layout: on closure run 2's layout the same check had
+0.049 ns. IR at the top 0.489% / 0.509% (vectorless, ss), partition
0.009% / 0.010%; routed check: utilization 21.7%, channels 1-2 and 2-3 at 79
and 85 signal nets against 64, outline 2.30:1.


## Release 2.0

Made by `make signoff` from a clean checkout of commit 6ae6618 with an empty
`build/`, in 9,612 s (160 minutes). Since closure run 1 the top's flow ends in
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

| step | result |
|---|---|
| partition, synthesis to GDS and views | built, 1,285 s; the same views as closure run 1's |
| top, synthesis to GDS and views | built, 4,351 s: detailed route 2,142 s (94 antenna nets, 15 slew pins, hold -0.043 ns at ff), then ECO rounds of 943, 338, 103 and 23 s (291, 32 and 10 diodes, 3 nets split, 24 hold buffers) |
| `signoff run signoff/pattern_finder.toml` | `SIGNOFF PASS pattern_finder: 29 passed`, 1,582 s |
| `signoff run signoff/correlator.toml` | `SIGNOFF FAIL correlator (not signed off): 28 passed; failed: clocks, record; open: goals`, 1,781 s |
| scan-shift, four-state, flat-timing, ir-drop, routed-check and their negative cases | all pass |
| totals | `signoff: 13 passed, 1 failed` |

The top passed antenna (0 nets), electrical (0 slew, capacitance or fanout
pins at any corner), slack (setup +0.175 ns `func` and +1.091 ns `shift` at
ss; hold +0.241 ns at ss, +0.034 ns at tt, +0.022 ns at ff), DRC, LVS,
gate-level simulation, power (120.7 mW) and IR (0.285%). It failed two checks:

- **clocks**: 32 of 653 port registers of the anode window came 0.631 ns
  before the mean clock arrival at ss (`u_anode_window/_0560_/CLK` at
  4.492 ns, mean 5.123 ns; at most 0.5). The clock tree stage had also given
  the partitions' clock pins leaf buffers of their own, which took their
  wire off leaves that drive the anode window's clock gate, and the gate's
  clock came 0.25 ns earlier. Fixed in 70dbb5a: only SRAM clock pins get
  leaf buffers (closure run 2, below).
- **record**: `excepted_endpoints` 1,284 against the 1,286 recorded at
  closure run 1; the other figures were within their tolerance. The layout
  changed, so the record is renewed with `--record` on the layout that is
  signed off.

The own checks on this layout: flat timing of both levels meets setup and
hold in every session (`func` ss +0.034 ns, `shift` ss +0.967 ns, hold at ff
+0.031 ns), so its open row is gone; the IR check gives 0.49% / 0.51% at the
top and 0.009% / 0.010% in the partition (vectorless, ss); every scan chain
flushes; the four-state run passes; the routed check leaves the project's rows
top utilization (21.7%), outline (2.30:1) and the channels between
`u_slice1` and `u_slice2` (79 signal nets) and `u_slice2` and `u_slice3` (86)
open, against 64.

## Closure run 2 (after release 2.0)

The clock tree fix of 70dbb5a, built stage by stage from release 2.0's placed
top with `make correlator-finish correlator-views-final`, which rebuilt the
top from its clock tree on (the partition and everything before the tree are
release 2.0's, unchanged), then `signoff run signoff/correlator.toml
--record` and the own checks on that layout. It is not a clean-checkout
release.

| step | result |
|---|---|
| top, clock tree to views | built, 4,794 s: the tree as closure run 1's except the SRAM leaf (hold -0.221 ns at ff before repair, 746 hold buffers); detailed route 2,727 s (91 antenna nets, hold -0.052 ns at ff, no slew or capacitance pin); ECO rounds of 962 and 599 s (262 and 28 diodes, 73 hold buffers), then two with nothing to repair; 16,607 cells, 188,217 um2 |
| `signoff run signoff/correlator.toml --record` | `SIGNOFF FAIL correlator (not signed off): 26 passed; failed: lvs, slack, levels; open: goals`, 1,731 s |
| own checks and their negative cases | scan-shift, four-state, ir-drop and routed-check pass; flat-timing fails on hold at ff (-0.004 ns, the same path); each negative case fails as it should |

The clocks check passes: the port registers' clock is at most 0.462 ns from
the mean at ss (0.631 ns at release 2.0, 0.355 ns at closure run 1). Antenna
(0 nets), electrical (0 pins), setup (+0.259 ns `func`, +1.508 ns `shift` at
ss) and DRC pass. What failed:

- **slack**: hold -0.006 ns at ff on `readout_ready` into
  `u_stream_slice/_268_/D`, 1 of 6,252 endpoints, both modes. The ECO rounds
  had stopped at +0.019 ns in the flow's view, since a round started only on
  a negative hold slack. From 05952d3 a round also starts below the hold
  margin (0.03 ns). That change has not been through sign-off.
- **lvs** (`inside/pattern_finder`) and **levels**: the partition's sign-off
  run of release 2.0 was copied into this build folder, and the checks need a
  run of the partition's own on the GDS that this folder holds. The partition
  is the same (its files and views equal release 2.0's), but this run does not
  show it. For the same reason the power check counted no partition power
  (77.5 mW against release 2.0's 120.7 mW), and the run's `--record` wrote
  that figure, so its `runs/signoff.csv` is not committed; the file still
  holds closure run 1's figures.

Flat timing misses hold at ff by 0.004 ns on the same path (its pending row);
setup is met (`func` ss +0.049 ns, `shift` +1.463 ns). IR at the top 0.489% /
0.507% (vectorless, ss); routed check: utilization 21.6%, channels 1-2 and
2-3 at 79 and 82 signal nets against 64. The record check would also have
failed a clean rebuild: `excepted_endpoints` was 1,286 at closure run 1,
1,284 at release 2.0 and 1,294 here, and the global route did not repeat
figure for figure between two runs of the same flow (run record Top-level
ECO), so a recorded exact count holds only for the layout it came from.


## Closure run 1 (after release 1.0)

What changed, each at its cause (run records Top-level repair on global routes
and Partition budgets, second record):

- **RTL (5c7d4a9).** A register slice, `stream_slice`, drives the stream pins
  from the south strip, so `readout_ready` steers only its registers (release
  1.0 missed setup there by 1.136 ns); the read sequencer's fetch count has a
  reset, which the four-state run with readout traffic asked for (Correlator
  design review, I6 and I7). A packet starts one cycle later; the handshake is
  unchanged. RTL bench 16 of 16, coverage and mutants pass.
- **Partition (ea855f7).** The reset that timing-driven placement had buffered
  as a chain of up to 14 buffers is a balanced tree
  (`flow/common/fanout_tree.tcl`), and the candidates' output budget went from
  10.1 to 10.4 ns, the one revision. The set is frozen at ea855f7. Routed:
  ss setup +0.284 ns, ff hold +0.062 ns, `SIGNOFF PASS`.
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

| check | release 1.0 (cafbb8f) | closure run 1 |
|---|---|---|
| top setup, ss | -1.136 ns (`func`), -0.024 ns (`shift`) | +0.225 ns, worst of both modes and all corners |
| top hold | -0.135 ff, -0.193 ss, -0.215 tt (ns) | -0.049 ns at ff (10 scan-input endpoints); ss and tt met |
| top antenna | 571 nets | 6 nets |
| top slew and capacitance at ss | 364 pins, 75 drivers | 17 pins (worst 1.117 ns), 0 drivers |
| port registers' clock from the mean, ss | up to 0.85 ns | within 0.5 ns (clocks passes) |
| flat timing, both levels with their parasitics | at least 0 | setup `func` ss +0.306 ns, `shift` ss +1.207 ns, hold at ff +0.037 ns, every partition port met; +0.184 ns setup in release 6.0 | release 7.0; runs/partition_clock_pin |
| four-state run at the top | fails (`readout_valid` X) | passes |
| channels 1-2 and 2-3 | 54 and 73 signals (at most 64) | 80 and 86 signals |
| top sign-off | 26 passed; open antenna, slack, clocks, electrical, goals | 26 passed; open antenna, slack, electrical, goals |

The own checks on this layout: scan-shift, four-state, routed-check and
ir-drop pass with their negative cases; flat timing reports the 10 hold paths
at ff as its open row. The routed check's negative case crowded a channel
that is now itself over its limit, so it had stopped failing; it now crowds
the nearly empty channel 0-1, and each channel has its own open item.
Detailed routing of the top took 8,049 s with the two diode rounds (first
pass to 0 violations in about an hour, slower than release 1.0's 35 minutes).

The sign-off run with `--record` on the same databases (after the stale
`correlator:clocks` row was removed) ended `SIGNOFF OPEN correlator (not signed
off): 26 passed; open: antenna, slack, electrical, goals` and wrote its figures
to `runs/signoff.csv`: setup +0.225 ns (`func`) and +1.782 ns (`shift`) at ss,
hold +0.220 ns at ss, +0.022 ns at tt and -0.049 ns at ff, IR drop 0.285% at
120.6 mW, coverage 99.7% / 99.6%, mutants 96.7% / 100%.

## Release 1.0

Made by `make signoff` from a clean checkout of commit cafbb8f with an empty
`build/`, in 131 minutes. Every figure in the table below that names the
sign-off runs comes from this run, whose routed databases match those of
66f3c20 figure for figure.

| step | result |
|---|---|
| partition, synthesis to GDS and views | built, 18 minutes |
| top, synthesis to GDS and views | built, 52 minutes, 0 routing violations, 571 antenna nets |
| `signoff run signoff/pattern_finder.toml` | `SIGNOFF PASS pattern_finder: 29 passed` |
| `signoff run signoff/correlator.toml` | `SIGNOFF OPEN correlator (not signed off): 26 passed; open: antenna, slack, clocks, electrical, goals` |
| scan-shift, four-state, flat-timing, ir-drop and their negative cases | pass (flat timing then reported its misses without judging them; it fails on them since 751d55b) |
| routed-check | fails on the channel between `u_slice2` and `u_slice3` (73 signals against 64); its negative case passes |
| totals | `signoff: 13 passed, 1 failed` |

The block is not signed off at release 1.0. The open rows at cafbb8f were the
top's antenna, electrical, slack and clocks items and its die area goal, and
the project's rows for utilization, outline, the crowded channel and the
shift-mode reset path. A shift SDC that bounded the resets by the 40 ns shift
period (c91c6c3) was withdrawn again, since the locked limits allow no maximum
delay above 12.475 ns in either mode, so the shift-mode reset path stays open.
The routed check now reports the crowded channel as its open item (9a4b4d2). The bench gained the reset runs and a check that kills the
surviving `hit_stretch` mutant, and the four-state run gained readout traffic,
under which it now fails at the top (0c21e32, row `four_state_readout`).
None of these changes the layout.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup at ss 1.60 V 100 C, max RC, 5% OCV | 12.475 ns, WNS at least 0 after routing | partition +0.284 ns; top +0.084 ns (sign-off, worst of both modes and all corners; -0.042 ns in release 6.0) | release 8.0 |
| hold at ff (and ss, tt) | at least 0 | partition +0.062 ns at ff; top +0.009 ns at ff (`readout_ready` into the stream slice), met at every corner | release 8.0 |
| partition, routed | DRC, LVS and antenna clean | clean, and every sign-off check passes | partition sign-off |
| top, routed | DRC, LVS and antenna clean | clean | release 8.0 |
| flat timing, both levels with their parasitics | at least 0 | setup `func` ss +0.231 ns, `shift` ss +1.593 ns, hold at ff +0.009 ns; +0.306 ns setup in release 7.0, +0.004 ns in the run of f73a3dc (ideal-edge partition views) | release 8.0; runs/partition_clock_pin |
| static IR drop | 1% partition, 2% top | sign-off at the workload's power passes at both levels (top 0.283% at 120.87 mW); own check with vectorless power: top 0.499%, partition 0.010% | release 8.0 |
| latency, last beat to stub at the pins | at most 15 cycles | 13 cycles | bench, all runs |
| throughput | one crossing per 2 cycles | 2.000 cycles per crossing | bench, workload |
| partition utilization (routed) | 50% | 49.9% | runs/pattern_finder_first_route |
| top utilization (routed) | 44% | 21.8% of the area outside the macro rows | release 8.0, routed-check; runs/correlator_dataflow_placement and runs/correlator_strip_wiring for the attempts |
| die area (goal) | top at most 3,251,000 um2, partition at most 381,000 um2 | top 3,790,846 um2, partition 380,800 um2 | release 2.0 |
| channels between partitions | at most 40 um, half the tracks for signals | 39.68 um; 45, 51 and 44 signals against 64 (1, 80 and 83 in release 7.0) | release 8.0, routed-check; runs/correlator_channels |
| outline | about 2:1 | 2,952.7 x 1,283.8 um, 2.30:1 | runs/correlator_first_route |
| partition size | about 17,000 cells | 15,749 synthesized, 17,350 routed (PATTERNS = 7) | runs/patterns_trial, partition sign-off |
| top's own size | about 15,000 cells | 8,396 synthesized, 16,607 routed (with the antenna diodes) | closure run 2 |
| placed cells in all | about 83,000 | 81,911 (taps aside) | runs/correlator_first_route |
| coverage, lines and branches | at least 90% | correlator 99.7% / 99.6%, pattern_finder 100% / 100% | release 2.0 sign-off runs |
| mutants caught (all / control) | at least 85% / 70% | correlator 100% / 100%; pattern_finder 100% / 100% (96.7% / 100% at each level in release 7.0; Tests) | release 8.0 sign-off runs |
| scan chains | at most 700 flops, one clock each | partition 4 x 645; top 7 on clk (380 each) and 1 on axi_clk (70); all 24 flush in simulation | release 2.0, scan-shift |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/`, `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC by mode (`func`, `shift`) for both levels |
| `flow/` | Yosys and OpenROAD scripts, one per stage (`common/`, `pattern_finder/`, `correlator/`), and the make rules of the own checks on the routed levels |
| `designs/`, `signoff/` | design descriptions and sign-off configurations, locked limits, pending items |
| `doc/` | plan, interface specification, design review |
| `runs/` | table of runs, records of the runs that decided something, and the sign-off record `signoff.csv` |
| `scripts/` | build helpers, the floorplan and routed checks, flat timing, IR drop, the CI and sign-off steps |
| `tests/` | scan-shift and four-state simulations, and the bad inputs that each own check must reject (`cases/`) |

## Building

The flow needs the installed tools `yosys`, `openroad`, `sta`, `verilator`,
`iverilog`, `klayout` and the sign-off command `signoff`, with the sky130A PDK
under `$PDK_ROOT` (default `/opt/pdk`). Each stage starts from the previous
stage's saved database under `build/`, and is run again when the content of its
inputs changes. The top's stages after placement are the clock trees
(`5_tree`, built against the partition's views with an ideal edge at its
clock pin), the repair after them (`6_cts`, on the views written for the
transition that the top delivers there, as every later stage and sign-off;
run record Partition clock pin transition), global route with channel
steering, repair and antenna rounds on the global routes (`7_grt`; run
record Top-level channel traffic), detailed route (`8_route`), five ECO rounds on the routed wires
(`8_eco1` to `8_eco4`, `8_eco`: diodes, a buffer beside each pin that a
round of diodes left over the antenna ratio, slew and capacitance splits,
hold, and functional setup below 0.05 ns by cell sizing and pin swaps, each
with an incremental route; run record Top-level ECO) and the
finish (`9_final`, fill and GDS). Detailed routing takes about 45 minutes on
eight threads, and the ECO rounds about half an hour.

    make pattern_finder-finish      # partition: synthesis to GDS
    make pattern_finder-views-final # its abstract, Liberty (one corner a session) for the clock pin's transition
                                    # and with an ideal edge (final/ideal), SPEF and SDC
    make correlator-finish          # top level: synthesis to GDS, on the partition's views
    make correlator-views-final     # the top's hand-off views
    make correlator-check           # floorplan and scan targets of both placed levels
    make signoff                    # all of the above, both sign-off runs and the own checks
    make handoff                    # after make signoff: both levels' hand-off views and a manifest in build/handoff

The hand-off views of each level are the GDS (`build/LEVEL/9_final.gds`), the
netlist (`9_final.v`), and in `build/LEVEL/final/` the abstract, the Liberty and
SPEF at ss, tt and ff, and the SDC that the Liberty was written from. `make handoff`
collects them for both levels, with the mode SDCs and the partition budget
record, into `build/handoff/` with a manifest of checksums and the commit of
each file (Correlator integration notes, Hand-off views). In the release
checkout, moved on to 6f091af after the release run, it rebuilt nothing and
collected 23 files, and it warned that the shift SDC is no longer the one that
the sign-off run read (the change of c91c6c3, since withdrawn).

`make signoff` runs `scripts/signoff.sh`: the partition to GDS and its views,
then the top's build with `signoff run` on the partition beside it, then
`signoff run` on the top (its `levels` check reads the partition's run) with
the project's own checks beside it, one after another, each with its negative
case. Each step's log and exit status are in `build/signoff_steps/`. The own
checks are:
`scan-shift` (every chain of both levels flushed in simulation),
`four-state` (no control output unknown after reset, with readout traffic),
`flat-timing` (both
levels' netlists and parasitics at ss and ff, with each instance's port
slack; it fails on any setup or hold miss unless the `flat_timing` row in
`signoff/pending` lists it), `ir-drop` (static drop at the plan's feed points) and `routed-check`
(utilization, channel widths and their signals, pin sides and the outline on
the routed databases). The sign-off command is the project's sign-off, and only
its verdict `SIGNOFF PASS` signs a level off. `runs/signoff.csv` is written by
`signoff run ... --record` and holds the figures that later runs are compared
with.

## Tests

The test command is

    make ci

In release 8.0 each level's mutants check caught every mutant of its draw
(30 of 30, and 20 of 20 control mutants), since two runs were added for
release 7.0's two survivors:

- top, survivor 9: `u_readout_buffer.clear_seen` stuck at 0 (the drop
  status). The clear pulse spans two clk cycles and must act in its first
  only, and the core's lock decides in which of them a drop lands. The
  overflow run now clears STATUS while drops keep coming, once at each
  `axi_clk` level at beat 0, and checks the exact dropped count. The mutant
  reports 8 drops where 9 are expected.
- partition, survivor 12: a `reach_any` bit inverted in key 18's `at_best`
  for pattern 2 (`rtl/key_select.sv`). Every other run uses a threshold of
  3 to 5, so a key with exactly two layers was never reported. The threshold
  run (`+test=threshold +seed=13`, partition bench only, since the top's
  bench already has the twelve runs that the tool allows) sets the threshold
  to 2 and gives key 18 of each slice a track that only patterns 3 and 5
  find. The mutant reports pattern 2 where 3 is expected.

A weakness remains: the threshold run covers key 18 at threshold 2 only, so
the same change at another key, or a pattern mix-up at threshold 1, would
likely survive a draw that picked it.

It runs three lanes side by side: the sign-off command's `lock`, `design`,
`bench`, `coverage` and `mutants` checks of the top, the same checks of the
partition, and the flow. The flow lane takes the partition through placement
with its own checks (unconstrained endpoints, unmatched constraints, illegal
placement, unconnected supplies), runs `signoff run --early` on the placed
partition, writes the placed partition's abstract and Liberty
(`make pattern_finder-views`, one corner a session), runs `signoff run --early`
on the top's synthesized netlist, and takes the top through placement on those
placed views for the floorplan check and its negative case
(`make correlator-check PARTITION_VIEWS=build/pattern_finder
PARTITION_IDEAL_VIEWS=build/pattern_finder
PARTITION_ODB=build/pattern_finder/5_place.odb`; the placed views have an
ideal edge at the clock pin). The floorplan check reads
only the partition's outline, pins and row, which the placed abstract already
has, so CI does not route the partition. `.ci/run` installs what these need and
calls `make ci`. The routed levels, their sign-off and the own checks on them
are left to `make signoff`. From a clean clone at commit 1a62aa4 (the flow
as it stands; later commits change only documents) with an empty `HOME` it
ended with `ci: 9 passed, 0 failed` in 965 s, beside a sign-off run: the
top's function checks 964 s on eight jobs, the partition's 890 s on six
beside them, and the flow lane about 8 minutes. It took 978 s at 66c09b9,
871 s at 4297944, 935 s at bb4d0f7, and 1,107 s at fb66072 beside the
partition build of release 3.0's `make signoff`.
