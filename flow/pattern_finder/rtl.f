rtl/clock_gate.sv
rtl/hit_stretch.sv
rtl/pattern_layers.sv
rtl/key_select.sv
rtl/best_two.sv
rtl/pattern_finder.sv
