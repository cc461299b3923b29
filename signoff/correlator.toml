include = "signoff/correlator.limits.toml"
design = "designs/correlator.json"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# the hardened partition; its views come from the partition's placed database until the routed views replace them
[[macro]]
name = "pattern_finder"
lef = "build/pattern_finder/pattern_finder.lef"
lib = { slow = "build/pattern_finder/pattern_finder_ss.lib", typical = "build/pattern_finder/pattern_finder_tt.lib", fast = "build/pattern_finder/pattern_finder_ff.lib" }

[files]
synth = "build/correlator/1_synth.v"

[[mode]]
name = "func"
sdc = ["constraints/correlator.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/correlator.shift.sdc"]

[[timing.macro_pin]]
name = ["u_readout_buffer/u_sram*/u_macro/addr*", "u_readout_buffer/u_sram*/u_macro/wmask*"]
reason = "the SRAM view sets a 0.04 ns slew limit on its address and mask pins that no cell meets; the SDC's max transition holds them instead"
