# Synthesis of the patched RTL for the board mask ECO. The steps are the top's own
# (flow/correlator/synth.tcl), on the copies that eco/rules.mk patches; the result is the
# reference that the ECO's netlist edit is proved against, and gives the patch's size.
yosys -import
source flow/common/settings.tcl
source flow/correlator/settings.tcl
set rtl_files [lsort [glob build/eco/src/rtl/*.sv]]
set out build/eco/1_synth

# kit cells and the SRAM as black boxes
read_liberty -lib $slow_lib
read_liberty -lib $sram_lib_typical

read_slang -D SYNTHESIS --top $design --keep-hierarchy --blackboxed-module $partition {*}$rtl_files
hierarchy -check -top $design
setparam -unset PATTERNS t:$partition
setattr -set keep 1 t:sky130_fd_sc_hd__sdlclkp_*

# generic synthesis
synth -top $design -noabc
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

# reports and netlist
tee -o $out.stat.txt stat -liberty $slow_lib -liberty $sram_lib_typical
tee -a $out.stat.txt log "own cells of the top level:"
tee -a $out.stat.txt select -count */t:sky130_fd_sc_hd__*
write_verilog -noattr -noexpr -nohex -nodec $out.v
