include = "signoff/pattern_finder.limits.toml"
design = "designs/pattern_finder.json"

# the top's SRAMs, for the bench that tests the partition in place
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[files]
synth = "build/pattern_finder/1_synth.v"
odb = "build/pattern_finder/9_final.odb"
gds = "build/pattern_finder/9_final.gds"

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
