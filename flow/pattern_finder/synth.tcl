# Synthesis of the partition, flat, at the slow corner
yosys -import
source flow/common/settings.tcl
source flow/pattern_finder/settings.tcl
set out $build_dir/1_synth

# cells as black boxes, then the RTL
read_liberty -lib $slow_lib
read_slang -D SYNTHESIS --top $design -f $rtl_list
hierarchy -check -top $design

# The clock gates are the only link from clk to each stage, so keep every one.
setattr -set keep 1 t:sky130_fd_sc_hd__sdlclkp_*

# generic synthesis
synth -top $design -flatten -noabc
opt_clean -purge

# flops and logic
set dont_use_args {}
foreach cell $synth_dont_use { lappend dont_use_args -dont_use $cell }
dfflibmap -liberty $slow_lib {*}$dont_use_args
opt

set constraints [open $out.abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load [expr {$abc_load_ff / 1000.0}]"
close $constraints
abc -liberty $slow_lib {*}$dont_use_args -D [expr {round($synth_period * 1000)}] -constr $out.abc.constr

# clean-up and ties
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_cell HI -locell $tie_cell LO
insbuf -buf sky130_fd_sc_hd__buf_2 A X
check -assert -mapped

tee -o $out.stat.txt stat -liberty $slow_lib
write_verilog -noattr -noexpr -nohex -nodec $out.v
