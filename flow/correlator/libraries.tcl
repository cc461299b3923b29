# Timing views of the top level: kit cells, the SRAM and the partition, at the slow and fast corners
source flow/common/open.tcl

# The SRAM has a typical view only, read once for each corner; the second read warns that the
# library exists (STA-1140).
read_libraries {ss ff}
foreach corner {ss ff} {
    read_liberty -corner $corner $sram_lib
    read_liberty -corner $corner [dict get $partition_libs $corner]
}
