# Transition at the partition's clock pin for which its timing views are written, by corner, in ns:
# the most that the top delivers there, a budget of the top's (Correlator integration notes, Clocks).
#
# The views had been written with an ideal edge at the pin. On release 3.0's routed top, one leaf
# buffer drove the clock pins of u_slice0 and u_slice1 (0.114 pF each in the view) across the
# partition row, and they had 0.72 ns of transition at ss and 0.33 ns at ff (u_slice2 and u_slice3
# 0.27 and 0.34 ns at ss). At 0.72 ns the partition's clock-to-output is 0.30 ns longer than at an
# ideal edge. The views hid that from the top's clock tree, which balances the top's registers
# against their insertion delay, and from the top's timing: flat timing missed setup on candidate1
# by 0.093 ns where the top's sign-off, on the views, had +0.112 ns (run record Partition clock pin
# transition). Flat timing holds the top to these figures.
set clock_pin_transition [dict create ss 0.75 tt 0.5 ff 0.35]
