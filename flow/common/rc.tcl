# Wire RC per corner
# Nominal values correlated to extraction, per um, scaled to the kit's max and min extraction rules
# (resistance 1.35 and 0.75, capacitance 1.15 and 0.90 of nominal, read from rules.openrcx.sky130A.*.calibre).
set nominal_wire_rc {
    li1  1.499e-04   7.176e-02
    met1 1.72375e-04 8.929e-04
    met2 1.36233e-04 8.929e-04
    met3 2.14962e-04 1.567e-04
    met4 1.48128e-04 1.567e-04
    met5 1.54087e-04 1.781e-05
}
set nominal_via_r {
    mcon 9.249146e-3
    via  4.5e-3
    via2 3.368786e-3
    via3 0.376635e-3
    via4 0.00580e-3
}
set rc_scales {ss {1.35 1.15} tt {1.0 1.0} ff {0.75 0.90}}

foreach corner $corners {
    lassign [dict get $rc_scales $corner] r_scale c_scale
    foreach {layer c r} $nominal_wire_rc {
        set_layer_rc -corner $corner -layer $layer -capacitance [expr {$c * $c_scale}] -resistance [expr {$r * $r_scale}]
    }
    foreach {via r} $nominal_via_r {
        set_layer_rc -corner $corner -via $via -resistance [expr {$r * $r_scale}]
    }
    set_wire_rc -corner $corner -signal -layers {met2 met3}
    set_wire_rc -corner $corner -clock -layers {met3 met4}
}
