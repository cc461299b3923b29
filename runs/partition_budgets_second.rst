Partition budgets, second record
================================

The one revision of the partition's port budgets (Correlator plan, Partition
port budgets) moved the candidate outputs from 10.1 to 10.4 ns, because the
first record (run record Partition budgets, first record) showed the end
slices' candidates missing by up to 0.19 ns at the merge. Every other budget
stayed. The partition was then closed again against the revised set (commit
ea855f7: SIGNOFF PASS pattern_finder, 29 passed, ss setup +0.284 ns, ff hold
+0.062 ns), and the top was rebuilt on its new views (closure run 1, run
record Top-level repair on global routes).

**The set is frozen at commit ea855f7.** The constraints
``pattern_finder.func.sdc`` and ``pattern_finder.shift.sdc`` of that commit are
the budgets that the hand-off's partition views were written against.

Each table below gives every instance's port slack before and after, from flat
timing of both routed levels with their extracted parasitics
(``make flat-timing``): before is the layout of release 1.0 (66f3c20, as
rebuilt by cafbb8f), after is closure run 1 (the partition of ea855f7 and the
top of 396fd20 with the finish stage of the commit after it). Setup is at ss
and hold at ff. The tables were written by ``scripts/budget_record.py`` from
the two runs' ``port_slack.tsv`` files and are not edited. A port's slack is
the worst of any path through it, on either side of the boundary; a dash is a
port that the instance does not connect (the row's outer dead flags) or one
held constant in the mode.

``func``: setup at ss and hold at ff in ns, before -> after; budgets as now.

=============  ===========  ================  ================  ================  ================  ================  ================  ================  ================
ports          budget       setup 0           setup 1           setup 2           setup 3           hold 0            hold 1            hold 2            hold 3          
=============  ===========  ================  ================  ================  ================  ================  ================  ================  ================
candidate0     output 10.4  -0.035 -> +0.097  +0.344 -> +0.046  +0.665 -> +1.128  +0.273 -> +0.586  +0.472 -> +0.564  +0.573 -> +0.498  +0.372 -> +0.364  +0.476 -> +0.544
candidate1     output 10.4  -0.185 -> +0.140  -0.125 -> +0.019  +1.009 -> +0.983  +0.157 -> +0.312  +0.547 -> +0.509  +0.567 -> +0.520  +0.367 -> +0.398  +0.555 -> +0.622
cfg_stretch    input 2.8    +5.456 -> +5.797  +6.293 -> +6.415  +5.002 -> +6.041  +4.252 -> +5.423  +1.532 -> +1.335  +1.363 -> +1.161  +1.506 -> +1.397  +1.790 -> +1.530
cfg_threshold  input 2.8    +4.812 -> +5.899  +5.396 -> +6.294  +5.191 -> +5.722  +3.831 -> +4.995  +1.195 -> +1.245  +1.090 -> +1.063  +1.140 -> +1.200  +1.519 -> +1.379
dead_east_in   input 3.2    +3.473 -> +3.798  +3.088 -> +3.914  +3.730 -> +3.559  - -> -            +1.055 -> +1.032  +1.156 -> +0.960  +0.960 -> +1.098  - -> -          
dead_east_out  output 10.1  +3.974 -> +3.805  +3.583 -> +3.679  +3.691 -> +3.831  - -> -            +1.083 -> +1.110  +1.091 -> +1.080  +1.160 -> +1.077  - -> -          
dead_west_in   input 3.2    - -> -            +3.974 -> +3.805  +3.583 -> +3.679  +3.691 -> +3.831  - -> -            +1.083 -> +1.110  +1.091 -> +1.080  +1.160 -> +1.077
dead_west_out  output 10.1  - -> -            +3.473 -> +3.798  +3.088 -> +3.914  +3.730 -> +3.559  - -> -            +1.055 -> +1.032  +1.156 -> +0.960  +0.960 -> +1.098
hit_beat       input 1.2    +3.550 -> +4.567  +5.064 -> +5.814  +4.312 -> +5.495  +3.473 -> +5.084  +0.752 -> +0.671  +0.530 -> +0.437  +0.631 -> +0.459  +0.762 -> +0.514
hit_first      input 2.8    +4.726 -> +5.354  +6.062 -> +6.082  +6.214 -> +6.870  +5.691 -> +6.393  +1.285 -> +1.237  +0.982 -> +1.007  +0.874 -> +0.703  +1.070 -> +0.875
rst_n          input 2.8    +0.900 -> +5.287  +0.920 -> +6.291  +0.882 -> +7.140  +0.476 -> +6.191  +1.243 -> +1.231  +1.238 -> +0.933  +1.185 -> +0.634  +1.345 -> +0.931
scan_enable    -            - -> -            - -> -            - -> -            - -> -            - -> -            - -> -            - -> -            - -> -          
scan_in        input 7.6    +3.313 -> +3.529  +2.182 -> +2.059  +3.174 -> +2.935  +3.387 -> +3.653  +0.277 -> +0.332  +0.557 -> +0.596  +0.199 -> +0.425  +0.212 -> +0.137
scan_out       output 8.2   +1.940 -> +1.989  +1.611 -> +1.227  +1.768 -> +1.833  +3.011 -> +2.939  +0.836 -> +0.820  +0.983 -> +0.964  +0.926 -> +0.772  +0.493 -> +0.545
test_mode      -            - -> -            - -> -            - -> -            - -> -            - -> -            - -> -            - -> -            - -> -          
=============  ===========  ================  ================  ================  ================  ================  ================  ================  ================

``shift``: setup at ss and hold at ff in ns, before -> after; budgets as now.

=============  ===========  ==================  ==================  ==================  ==================  ================  ================  ================  ================
ports          budget       setup 0             setup 1             setup 2             setup 3             hold 0            hold 1            hold 2            hold 3          
=============  ===========  ==================  ==================  ==================  ==================  ================  ================  ================  ================
candidate0     output 10.4  +27.490 -> +27.622  +27.869 -> +27.571  +28.190 -> +28.653  +27.798 -> +28.111  +0.472 -> +0.564  +0.573 -> +0.498  +0.372 -> +0.364  +0.476 -> +0.544
candidate1     output 10.4  +27.340 -> +27.665  +27.400 -> +27.544  +28.534 -> +28.508  +27.682 -> +27.837  +0.547 -> +0.509  +0.567 -> +0.520  +0.367 -> +0.398  +0.555 -> +0.622
cfg_stretch    input 2.8    +32.981 -> +33.322  +33.818 -> +33.940  +32.527 -> +33.566  +31.777 -> +32.948  +1.532 -> +1.335  +1.363 -> +1.161  +1.506 -> +1.397  +1.790 -> +1.530
cfg_threshold  input 2.8    +32.337 -> +33.424  +32.921 -> +33.819  +32.716 -> +33.247  +31.356 -> +32.520  +1.195 -> +1.245  +1.090 -> +1.063  +1.140 -> +1.200  +1.519 -> +1.379
dead_east_in   input 3.2    +30.998 -> +31.323  +30.613 -> +31.439  +31.255 -> +31.084  - -> -              +1.055 -> +1.032  +1.156 -> +0.960  +0.960 -> +1.098  - -> -          
dead_east_out  output 10.1  +31.499 -> +31.330  +31.108 -> +31.204  +31.216 -> +31.356  - -> -              +1.083 -> +1.110  +1.091 -> +1.080  +1.160 -> +1.077  - -> -          
dead_west_in   input 3.2    - -> -              +31.499 -> +31.330  +31.108 -> +31.204  +31.216 -> +31.356  - -> -            +1.083 -> +1.110  +1.091 -> +1.080  +1.160 -> +1.077
dead_west_out  output 10.1  - -> -              +30.998 -> +31.323  +30.613 -> +31.439  +31.255 -> +31.084  - -> -            +1.055 -> +1.032  +1.156 -> +0.960  +0.960 -> +1.098
hit_beat       input 1.2    +31.075 -> +32.092  +32.589 -> +33.339  +31.837 -> +33.020  +30.998 -> +32.609  +0.752 -> +0.671  +0.530 -> +0.437  +0.631 -> +0.459  +0.762 -> +0.514
hit_first      input 2.8    +32.251 -> +32.879  +33.587 -> +33.607  +33.739 -> +34.395  +33.216 -> +33.918  +1.285 -> +1.237  +0.982 -> +1.007  +0.874 -> +0.703  +1.070 -> +0.875
rst_n          input 2.8    -2.148 -> +1.364    -2.086 -> +2.402    -2.250 -> +3.320    -2.473 -> +2.258    - -> -            - -> -            - -> -            - -> -          
scan_enable    -            - -> -              - -> -              - -> -              - -> -              - -> -            - -> -            - -> -            - -> -          
scan_in        input 18.0   +20.438 -> +20.654  +19.307 -> +19.184  +20.299 -> +20.060  +20.512 -> +20.778  +0.277 -> +0.332  +0.557 -> +0.596  +0.199 -> +0.425  +0.212 -> +0.137
scan_out       output 18.0  +19.665 -> +19.714  +19.336 -> +18.952  +19.493 -> +19.558  +20.736 -> +20.664  +0.836 -> +0.820  +0.983 -> +0.964  +0.926 -> +0.772  +0.493 -> +0.545
test_mode      -            - -> -              - -> -              - -> -              - -> -              - -> -            - -> -            - -> -            - -> -          
=============  ===========  ==================  ==================  ==================  ==================  ================  ================  ================  ================

After the revision every port of every instance meets setup and hold in both
modes. The candidates now have +0.019 ns at the least (``u_slice1``), where
they missed by 0.185 ns. The shift-mode ``rst_n`` row went from -2.473 to at
least +1.364 ns: that is the partition's balanced reset tree (run record
Top-level repair on global routes, and the shift constraints' note), not the
budget. The only flat-timing misses left are 10 hold paths at ff inside the
top (-0.051 ns, ``u_anode_window`` into the hit registers' scan inputs), none
through a partition port.
