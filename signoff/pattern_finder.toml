include = "signoff/pattern_finder.limits.toml"
design = "designs/pattern_finder.json"

# the top's SRAMs, for the bench that tests the partition in place
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# another build of the partition can be judged with -D build=FOLDER
[vars]
build = "build/pattern_finder"

[files]
synth = "$build/1_synth.v"
odb = "$build/9_final.odb"
gds = "$build/9_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pattern_finder.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pattern_finder.shift.sdc"]

# the partition's own budgets, from constraints/pattern_finder.func.sdc; the tightest input is hit_beat and the tightest output scan_out
[[timing.port]]
name = "*"
input_ns = [0, 1.2]
output_ns = [0, 8.2]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

# scan, added after synthesis
[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan stage swaps in scan flops and stitches the chains after synthesis; the RTL ties scan_out low"

# what the seven patterns leave unused
[[allow]]
what = "unread_input"
names = ["hit_beat[0]", "hit_beat[1]", "hit_beat[147]", "hit_beat[148]"]
reason = "half-strips 0 and 49 of layers 0, 1, 3 and 4 lie outside every window of patterns 0 to 6; only layer 5 reaches the window's edges"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no reset synchronizer to bypass, and its clock gates pass the clock on scan_enable"

[[allow]]
what = "constant_output"
names = ["candidate0[9]", "candidate1[9]"]
reason = "bit 9 is pattern[3], which is always 0 with patterns 0 to 6"
