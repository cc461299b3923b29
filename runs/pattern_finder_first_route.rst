Partition first route
=====================

The partition ``pattern_finder`` was taken from its placed database
(``5_place.odb``: 16,251 cells, 46.3% utilization, WNS +0.276 ns at ss with
ideal clocks) through the clock tree, global route, detailed route, fill and
GDS with ``make pattern_finder-finish``, and its views were written from the
routed database with ``make pattern_finder-views-final`` into
``build/pattern_finder/final``. Every OpenROAD stage ran on eight threads with
both the ss and the ff Liberty loaded. The whole sign-off was then run on the
result.

Flow
----

The tree is built on the placed cells, after which the SDC is read again with
``::clock_tree_built`` set, so that the port budgets count from the
registers' mean clock arrival. Repair then runs at both corners with a hold
margin of 0.05 ns. The tree builder found ten clock nets, one behind each
clock gate, and the repair put in 154 hold buffers:

.. code-block:: text

   stage 6_cts_before_repair: ss setup WNS -0.854 TNS -1.75, hold WNS -0.433 TNS -12.91; ff setup WNS 1.475 TNS 0.00, hold WNS -0.102 TNS -10.32
   [INFO RSZ-0032] Inserted 154 hold buffers.
   stage 6_cts: ss setup WNS 0.063 TNS 0.00, hold WNS 0.333 TNS 0.00; ff setup WNS 1.469 TNS 0.00, hold WNS 0.056 TNS 0.00

Global route uses layer adjustments of 0.6, 0.45, 0.2 and 0.15 on met1 to
met4. It had no overflow, and setup was 0.39 ns short on its estimate before
the incremental repair:

.. code-block:: text

   met1             36718         23123           62.97%             0 /  0 /  0
   met2             54414         30688           56.40%             0 /  0 /  0
   met3             58525         24579           42.00%             0 /  0 /  0
   met4             38962         11532           29.60%             0 /  0 /  0
   stage 7_grt_before_repair: ss setup WNS -0.393 TNS -0.88, hold WNS 0.345 TNS 0.00; ff setup WNS 1.471 TNS 0.00, hold WNS 0.056 TNS 0.00
   [INFO GRT-0015] Inserted 412 diodes.
   stage 7_grt: ss setup WNS 0.169 TNS 0.00, hold WNS 0.360 TNS 0.00; ff setup WNS 1.449 TNS 0.00, hold WNS 0.058 TNS 0.00

Antenna repair at a ratio margin of 30 put in 415 diodes and 15 jumpers. The
detailed router then finished clean, with no net over the antenna ratio, and
the stage's own extraction agrees with sign-off's (+0.222 and +0.050 ns) to
within 1 ps:

.. code-block:: text

   antenna check 0: 0 nets over the ratio
   detailed route: 0 violations, 0 antenna nets, 865 s
   stage 8_route: ss setup WNS 0.223 TNS 0.00, hold WNS 0.320 TNS 0.00; ff setup WNS 1.452 TNS 0.00, hold WNS 0.050 TNS 0.00

The GDS is streamed by KLayout from the DEF, with absolute LEF paths and the
layer map ``flow/common/sky130hd.map``, which puts pins on datatype 16 and
their labels on datatype 5 as the kit's cells have them.

.. list-table:: Run times, eight threads
   :header-rows: 1

   * - stage
     - time
   * - clock tree and repair
     - 27 s
   * - global route, repair and antennas
     - 30 s
   * - detailed route
     - 865 s
   * - fill, database, DEF and netlist
     - 6 s
   * - GDS
     - 9 s
   * - views, three corners
     - 47 s

Failures and fixes
------------------

The first sign-off run was made on a first pass of the same scripts. Three of
its failures were the flow's.

*Electrical.* One gate output was 1 ps over its slew limit and 0.24 fF over
its capacitance limit at ss (``_12523_/Y 1.487 ns (at most 1.486)``). Repair at
global route had seen the net under both limits on its estimated wires, and the
extracted wires loaded it a little more. The global-route repair now runs
``repair_design`` with slew and capacitance margins of 20%. The new run has no
pin over any limit.

*DRC.* Two ``npc.2`` markers, both on the left edge of an ``and2_0`` that
abutted a cell whose NPC reaches its edge (``o21ai_0`` and ``a32oi_1``). Among
the kit's cells only ``and2_0`` (0.16 um) and ``conb_1`` (0.26 um) draw NPC
inside their edge, so ``and2_0`` now gets a free site each side in every
legalisation after placement, as ``conb_1`` already did. In the placed
database 29 sides of the 27 ``and2_0`` cells abutted a neighbour, and after the
clock-tree stage none did.

*Structure.* Four ``hit_beat`` bits and ``test_mode`` are unread, and
``candidate0[9]`` and ``candidate1[9]`` are constant. The seven patterns in use
never reach half-strips 0 and 49 on layers 0, 1, 3 and 4, bit 9 of a candidate
is the pattern number's top bit, and the partition has nothing that reads
``test_mode``. These are the design's own and are listed under ``[[allow]]``
in ``signoff/pattern_finder.toml`` with their reasons.

.. list-table:: Sign-off, first pass against the final run
   :header-rows: 1

   * - item
     - first pass
     - final
   * - setup WNS, ss (ns)
     - +0.258
     - +0.222
   * - hold WNS, ff (ns)
     - +0.048
     - +0.050
   * - slew and capacitance, ss
     - 1 pin over each
     - none
   * - DRC markers
     - 2 (npc.2)
     - 0
   * - LVS
     - pass
     - pass
   * - unlisted unread inputs and constant outputs
     - 7
     - 0
   * - cells, placed
     - 17,395
     - 17,350
   * - utilization
     - 49.9%
     - 49.9%

Open items
----------

The full run on the final database was stopped after eight minutes, because
its gate-simulation and mutant benches together took all 47 GB of the machine
and the power check's bench was killed. The groups were then run again one at
a time with ``--only``. Timing, logic, layout and the decks all pass on the
final database: setup WNS +0.222 ns at ss, hold WNS +0.050 ns at ff, no
router or DRC marker, LVS clean, 10.8 mW and 0.005% drop.

The bench and model were being changed while these runs were made. In the
last function run, eight of the ten bench runs pass on the RTL, and
``test=axi`` and ``test=axi_reset`` still fail for the reasons under
``tb/pending``. Gate simulation fails those two on both netlists too, and
fails ``test=workload``, ``test=readout`` and ``test=both_resets`` from the
first random start only (cycle 74 to 76, a candidate where none is expected).
Both netlists fail alike, so the layout is not the cause. A register that
starts at a random value and reaches the candidates after reset is the likely
one, and it has not been found yet. Mutants and coverage stop at the failing
``test=axi_reset`` on the RTL.

Sign-off accepts only one list of open items, and ``tb/pending`` is already
there, so the rows below could not go into ``signoff/pending``. They still
have to be merged into that list, and the eight ``pattern_finder:bench`` rows
whose runs now pass have to be removed from it::

   pattern_finder:gatesim   test=axi and test=axi_reset fail on both netlists as on the RTL; workload, readout and both_resets fail from one random start on both netlists, cause not found
   pattern_finder:mutants   test=axi_reset does not pass on the RTL with no mutant on
   pattern_finder:coverage  test=axi_reset does not pass on the RTL
   pattern_finder:record    runs/signoff.csv has no row for the partition yet; it is recorded with --record once the bench passes

The views in ``build/pattern_finder/final`` were not read back into the top
level, and the antenna gate areas that they add to the abstract have not yet
been checked by the top's repair. Metal density was not checked.
