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

The picture is the routed top level of the run of f867895, whose databases
release 8.0 repeats, drawn by `make layout-picture` with
`scripts/layout_picture.tcl` and `scripts/layout_picture.py`. It shows the
four SRAMs in MY/R0 facing pairs across the top, the four partitions in one R0
row below them, the soft-blocked channels (cream), and the top's own cells
coloured by unit: trigger path (green) in the south strip, record buffer and
readout (blue) in the band, control registers (orange) in the north strip, and
buffers, diodes and the clock tree (red).

## Status

Release 9.0 is the board mask ECO on release 8.0's routed top: `TRIGGER` bits
12:8 (`board_enable`) mask a front-end board's hits at the hit registers
(Correlator interface, Board mask). The partition and release 8.0's top are
unchanged. Earlier releases and the closure runs between them are in the
release notes (`runs/releases.rst`).

### Release 9.0

`make signoff` of 67c7b98 from a clean checkout with an empty `build/` ended
`signoff: 21 passed, 0 failed` in 11,913 s (CI ran beside it for part of that time). It rebuilt the partition, release 8.0's top
and the ECO, and ran the three sign-off runs and the own checks. The ECO's
build and sign-off repeated its recorded run. `make handoff` in that checkout
then wrote the ECO's and the partition's 23 views with their manifest, tree
67c7b98 clean. Later commits change only documents, CI and the wording of one
pending row.

| level | verdict | figures |
|---|---|---|
| `pattern_finder` | `SIGNOFF PASS pattern_finder: 29 passed` | setup +0.284 ns, hold +0.062 ns, as in release 8.0 |
| `correlator` (release 8.0's top, rebuilt) | `SIGNOFF OPEN correlator (not signed off): 30 passed; open: goals` | the same database as release 8.0, the record passed (17 of 17) |
| `correlator_eco` (release 9.0) | `SIGNOFF OPEN correlator_eco (not signed off): 32 passed; open: goals` | setup +0.073 ns (`u_slice3` into the candidate merge, `func` at ss), hold +0.007 ns (`readout_ready` into the stream slice at ff), power 120.96 mW, IR 0.283%; 585 cells added, 0 moved or removed, 2,225 nets rerouted; equivalence to the patched RTL proved; stuck-mask fault caught |
| own checks, release 8.0's top | scan-shift, four-state, flat-timing, ir-drop, routed-check and their negative cases pass | as in release 8.0 |
| own checks, release 9.0 | scan-shift, four-state, flat-timing, ir-drop and routed-check pass on the ECO's database | flat timing setup `func` ss +0.214 ns, `shift` ss +1.525 ns, hold at ff +0.008 ns; channels 45, 55 and 44 against 64; chains 17 and 23 at 385 and 75 flops |

The ECO's only open item is the die-area goal, which it keeps at release 8.0's
figure (`correlator_eco:goals:die_area_um2`). The hold margin on
`readout_ready` is now +0.007 ns. The ECO does not touch that path and runs no
timing repair; the 2 ps came from the mean clock arrival that the input delay
is counted from, which the five new `clk` flops move (run record Board mask
ECO).

Known weaknesses of release 9.0:

* Two review findings are only partly covered (Correlator design review). A
  sweep of the control reset over ten cycles around a hold load (E13) was
  written, but its own expected boundary failed at its first placement (450
  errors, with the model and the RTL agreeing in that run), and it did not
  land. A `TRIGGER` write and read accepted in the same cycle (E9) is stated
  in the interface but not run.
* The nets rerouted figure (2,225) is 51 under its bound of 2,276. Most of it
  is neighbours that the detailed router moved to clear shorts around the new
  cells' pins.
* The stage's check that a new flop's clock leaf is ungated has not been seen
  to fail on a bad input.
* CI took 2,363 s at d81eac1 with the release run beside it, against a target
  near 20 minutes, because the ECO's patched testbench takes about 20 minutes
  to compile before its bench, coverage and mutants checks.

### Release 8.0

The partition is signed off, and the top is open on its die-area goal alone.
`make signoff` of 155e425 from a clean checkout with an empty `build/` ended
`signoff: 14 passed, 0 failed` in 6,223 s.

| level | verdict | figures |
|---|---|---|
| `pattern_finder` | `SIGNOFF PASS pattern_finder: 29 passed` | setup +0.284 ns, hold +0.062 ns |
| `correlator` | `SIGNOFF OPEN correlator (not signed off): 30 passed; open: goals` | setup +0.084 ns (`u_slice3/candidate1[5]` into the candidate merge, `func` at ss), hold +0.009 ns (`readout_ready` into the stream slice at ff, in both modes), power 120.87 mW, IR 0.283% |
| own checks | scan-shift, four-state, flat-timing, ir-drop, routed-check and their negative cases pass | flat timing: setup `func` ss +0.231 ns, `shift` ss +1.593 ns, hold at ff +0.009 ns, every partition port met |

Every top check passed, the record included (slack, clocks, electrical,
antenna, DRC, LVS, gate-level simulation, power, IR and mutants), except the
die-area goal, which is open under its pending row. The record passed against
the figures of the run of f867895. The partition channels now carry 45, 51
and 44 signal nets against 64, because the global route stage takes part of the
record through channel 0-1 and part of the stream round the partition row's
east end (run record Top-level channel traffic).

The hold margin is the smallest of any release. The flow's ECO rounds left no
path under +0.061 ns at ff, but sign-off takes the input delay at its own mean
clock arrival and sees at least 0.052 ns less on `readout_ready`. The ECO
settings name this path as the reason for their 0.06 ns margin.

No RTL is changed for area. A microarchitecture change sized against the
routed top's wiring cuts (a readout split per SRAM and a two-level merge) would
bring the strips to 236 to 258 um and the die to 3.53 to 3.60 mm2, still 9 to
11% over the 3,251,000 um2 goal, so the die-area goal stays a listed miss at
release 8.0's figure, with utilization and outline (Correlator plan, Area
after release 8.0; an estimate from track counts, not a run).

What is open is listed in `signoff/pending`. The three rows follow from the
same floorplan:

| row | measured | target | reason |
|---|---|---|---|
| `correlator:goals:die_area_um2` | 3,790,846 um2 (2,952.7 x 1,283.8 um), release 8.0 | at most 3,251,000 um2 | the strips are sized for their horizontal wiring |
| `top_utilization` | 22.3% of the area outside the macro rows, release 9.0 routed-check (21.8% in release 8.0) | 44% | the strips are as high as their horizontal wiring needs, which global route showed is far more than their cells need at 44% (Correlator design review, I4) |
| `outline_aspect` | 2.30:1, run record Top-level first route (66f3c20), unchanged since | about 2:1 | the SRAM row sets the width, and the strips are sized for their wiring |

The locked limits allow no maximum delay above 12.475 ns in either mode, so
both SDCs bound the asynchronous resets by one `clk` period, in `shift` as
well. A shift SDC that bounded them by the 40 ns shift period (c91c6c3) was
withdrawn for that reason.

## Targets and results

Runs named by release or closure run are described in the release notes.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup at ss 1.60 V 100 C, max RC, 5% OCV | 12.475 ns, WNS at least 0 after routing | partition +0.284 ns; top +0.073 ns (sign-off, worst of both modes and all corners; +0.084 ns in release 8.0) | release 9.0 |
| hold at ff (and ss, tt) | at least 0 | partition +0.062 ns at ff; top +0.007 ns at ff (`readout_ready` into the stream slice; +0.009 ns in release 8.0), met at every corner | release 9.0 |
| partition, routed | DRC, LVS and antenna clean | clean, and every sign-off check passes | partition sign-off |
| top, routed | DRC, LVS and antenna clean | clean, with the ECO's 585 cells | release 9.0 |
| flat timing, both levels with their parasitics | at least 0 | setup `func` ss +0.214 ns, `shift` ss +1.525 ns, hold at ff +0.008 ns (release 8.0: +0.231, +1.593, +0.009 ns) | release 9.0, flat-timing on the ECO's database |
| static IR drop | 1% partition, 2% top | sign-off at the workload's power passes at both levels (top 0.283% at 120.96 mW); own check with vectorless power: top 0.486%, partition 0.010% | release 9.0 |
| latency, last beat to stub at the pins | at most 15 cycles | 13 cycles | bench, all runs |
| throughput | one crossing per 2 cycles | 2.000 cycles per crossing | bench, workload |
| partition utilization (routed) | 50% | 49.9% | run record Partition first route |
| top utilization (routed) | 44% | 22.3% of the area outside the macro rows (21.8% in release 8.0) | release 9.0, routed-check; run records Top-level data-flow placement and Top-level wiring out of the strips for the attempts |
| die area (goal) | top at most 3,251,000 um2, partition at most 381,000 um2 | top 3,790,846 um2, partition 380,800 um2 | release 2.0 |
| channels between partitions | at most 40 um, half the tracks for signals | 39.68 um; 45, 55 and 44 signals against 64 (45, 51 and 44 in release 8.0) | release 9.0, routed-check; run records Top-level channel traffic and Board mask ECO |
| outline | about 2:1 | 2,952.7 x 1,283.8 um, 2.30:1 | run record Top-level first route |
| partition size | about 17,000 cells | 15,749 synthesized, 17,350 routed (PATTERNS = 7) | run record Trial synthesis for PATTERNS, partition sign-off |
| top's own size | about 15,000 cells | 8,396 synthesized, 16,607 routed (with the antenna diodes); the patched RTL of release 9.0 8,874 synthesized | closure run 2; release 9.0 |
| placed cells in all | about 83,000 | 81,911 (taps aside) | run record Top-level first route |
| coverage, lines and branches | at least 90% | correlator 99.7% / 99.6%, pattern_finder 100% / 100% | release 2.0 sign-off runs |
| mutants caught (all / control) | at least 85% / 70% | release 9.0 (ECO's patched bench) 100% / 100%; release 8.0's top 100% / 100%; pattern_finder 100% / 100% | release 9.0 and release 8.0 sign-off runs |
| scan chains | at most 700 flops, one clock each | partition 4 x 645; top 7 on clk (380, and 385 with the ECO's hold) and 1 on axi_clk (75); all 24 flush in simulation | release 9.0, scan-shift on the ECO's database |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/`, `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC by mode (`func`, `shift`) for both levels |
| `flow/` | Yosys and OpenROAD scripts, one per stage (`common/`, `pattern_finder/`, `correlator/`), and the make rules of the own checks on the routed levels |
| `flow/eco/` | the stage scripts of the board mask ECO |
| `eco/` | the board mask patch of the RTL, model and bench (`*.patch`), and the make rules that build the patched copies under `build/eco/src` (`rules.mk`) |
| `designs/`, `signoff/` | design descriptions and sign-off configurations, locked limits and pending items, with the board mask ECO's own (`designs/correlator_eco.json`, `signoff/correlator_eco.toml`) |
| `doc/` | plan, interface specification, design review, integration notes |
| `runs/` | table of runs, records of the runs that decided something, the release notes (`releases.rst`) and the sign-off record `signoff.csv` |
| `scripts/` | build helpers, the floorplan and routed checks, flat timing, IR drop, the CI and sign-off steps |
| `tests/` | scan-shift and four-state simulations, and the bad inputs that each own check must reject (`cases/`) |

## Building

The flow needs the installed tools `yosys`, `openroad`, `sta`, `verilator`,
`iverilog`, `klayout` and the sign-off command `signoff`, with the sky130A PDK
under `$PDK_ROOT` (default `/opt/pdk`). Each stage starts from the previous
stage's saved database under `build/`, and is run again when the content of
its inputs changes.

    make pattern_finder-finish      # partition: synthesis to GDS
    make pattern_finder-views-final # its abstract, Liberty (one corner a session) for the clock pin's transition
                                    # and with an ideal edge (final/ideal), SPEF and SDC
    make correlator-finish          # top level: synthesis to GDS, on the partition's views
    make correlator-views-final     # the top's hand-off views
    make correlator-check           # floorplan and scan targets of both placed levels
    make eco-finish                 # the board mask ECO on the top's final database, to GDS
    make eco-views-final            # the ECO's hand-off views
    make signoff                    # all of the above, the three sign-off runs and the own checks
    make handoff                    # after make signoff: the ECO's and the partition's views and a manifest in build/handoff

The top's stages after placement are these:

| stage | work |
|---|---|
| `5_tree` | clock trees, built against the partition's views with an ideal edge at its clock pin |
| `6_cts` | repair after the trees, on the views written for the transition that the top delivers at the clock pin, as in every later stage and sign-off (run record Partition clock pin transition) |
| `7_grt` | global route with channel steering, repair and antenna rounds on the global routes (run record Top-level channel traffic) |
| `8_route` | detailed route, about 45 minutes on eight threads |
| `8_eco1` to `8_eco4`, `8_eco` | five ECO rounds on the routed wires, about half an hour: diodes, a buffer beside each pin that a round of diodes left over the antenna ratio, slew and capacitance splits, hold, and functional setup below 0.05 ns by cell sizing and pin swaps, each with an incremental route (run record Top-level ECO) |
| `9_final` | fill and GDS |

The board mask ECO (release 9.0) is built from release 8.0's top without
changing any of its files (Correlator plan, Board mask ECO):

| step | work |
|---|---|
| `eco-sources` | copies `rtl/`, `model/` and `tb/` to `build/eco/src` and applies `eco/*.patch` |
| `eco-synth` | synthesizes the patched RTL with the top's own steps (`flow/eco/synth.tcl`), the reference for equivalence |
| `build/eco/8_eco.odb` | the netlist edit on `build/correlator/9_final.odb`, with every start cell locked, an incremental route and antenna repair on the nets that the route changed (`flow/eco/eco.tcl`), about 17 minutes |
| `eco-finish`, `eco-views-final` | fill, GDS and hand-off views from the top's own scripts, run in `build/eco/root`, where `build/correlator` is the ECO's build |

The hand-off views of each level are the GDS (`build/LEVEL/9_final.gds`), the
netlist (`9_final.v`), and in `build/LEVEL/final/` the abstract, the Liberty and
SPEF at ss, tt and ff, and the SDC that the Liberty was written from. `make
handoff` collects them for both levels, with the mode SDCs and the partition
budget record, into `build/handoff/` with a manifest of checksums and the
commit of each file (Correlator integration notes, Hand-off views).

`make signoff` runs `scripts/signoff.sh`. It builds the partition to GDS and
its views, then the top with `signoff run` on the partition beside it, then
runs `signoff run` on the top (its `levels` check reads the partition's run)
with the project's own checks beside it, each with its negative case. Beside
those it builds the ECO and runs `signoff run signoff/correlator_eco.toml`
with the own checks on the ECO's database (`make eco-scan-shift` and so on,
each in its own folder under `build/eco`). Each
step's log and exit status are in `build/signoff_steps/`. The sign-off
command is the project's sign-off, and only its verdict `SIGNOFF PASS` signs a
level off. `runs/signoff.csv` is written by `signoff run ... --record` and
holds the figures that later runs are compared with.

| own check | what it does |
|---|---|
| `scan-shift` | flushes every chain of both levels in simulation |
| `four-state` | no control output unknown after reset, with readout traffic |
| `flat-timing` | times both levels' netlists and parasitics at ss and ff, with each instance's port slack, and fails on any setup or hold miss unless the `flat_timing` row in `signoff/pending` lists it |
| `ir-drop` | static drop at the plan's feed points |
| `routed-check` | utilization, channel widths and their signals, pin sides and the outline on the routed databases |

## Tests

The test command is

    make ci

It makes the ECO's patched copies, then runs four lanes side by side: the
sign-off command's `lock`, `design` and `bench` checks of release 8.0's top,
`lock`, `design`, `bench`, `coverage` and `mutants` of the ECO on the patched
copies, the same five checks of the partition, and the flow. Release 8.0's RTL
and bench are held by the lock, so its own coverage and mutants, which only
those files decide, are left to `make signoff`. The flow lane takes the partition through placement
with its own checks (unconstrained endpoints, unmatched constraints, illegal
placement, unconnected supplies) and runs `signoff run --early` on it. It
writes the placed partition's abstract and Liberty (`make
pattern_finder-views`, one corner a session), runs `signoff run --early` on
the top's synthesized netlist and on the ECO's, and takes the top through placement on those
placed views for the floorplan check and its negative case:

    make correlator-check PARTITION_VIEWS=build/pattern_finder \
        PARTITION_IDEAL_VIEWS=build/pattern_finder \
        PARTITION_ODB=build/pattern_finder/5_place.odb

The placed views have an ideal edge at the clock pin. The floorplan check
reads only the partition's outline, pins and row, which the placed abstract
already has, so CI does not route the partition. The routed levels, their
sign-off and the own checks on them are left to `make signoff`. `.ci/run`
installs what these need and calls `make ci`. From a clean clone at d81eac1
with an empty `HOME`, with the release run of 67c7b98 beside it on the same
machine, it ended `ci: 13 passed, 0 failed` in 2,363 s. The ECO's lane set the
time: its testbench took about 24 minutes to compile and run before coverage
and mutants. At 67c7b98, with that lane after the top's, CI passed the same
way in 2,838 s. Release 8.0's CI (70df1d4, 9 checks) took 1,138 s.

In release 8.0 each level's mutants check caught every mutant of its draw (30
of 30, and 20 of 20 control mutants), since two runs were added for release
7.0's two survivors:

| level | survivor | run that kills it |
|---|---|---|
| top | 9: `u_readout_buffer.clear_seen` stuck at 0 (the drop status) | The clear pulse spans two clk cycles and must act in its first only, and the core's lock decides in which of them a drop lands. The overflow run now clears STATUS while drops keep coming, once at each `axi_clk` level at beat 0, and checks the exact dropped count. The mutant reports 8 drops where 9 are expected. |
| partition | 12: a `reach_any` bit inverted in key 18's `at_best` for pattern 2 (`rtl/key_select.sv`) | Every other run uses a threshold of 3 to 5, so a key with exactly two layers was never reported. The threshold run (`+test=threshold +seed=13`, partition bench only, since the top's bench already has the twelve runs that the tool allows) sets the threshold to 2 and gives key 18 of each slice a track that only patterns 3 and 5 find. The mutant reports pattern 2 where 3 is expected. |

A weakness remains. The threshold run covers key 18 at threshold 2 only, so
the same change at another key, or a pattern mix-up at threshold 1, would
likely survive a draw that picked it.
