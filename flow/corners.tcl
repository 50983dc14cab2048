# The SRAMs have a typical view only, which serves both corners.
define_corners slow fast
foreach corner {slow fast} lib [list $::env(LIB_SLOW) $::env(LIB_FAST)] {
    read_liberty -corner $corner $lib
    foreach sram $::env(SRAM_LIBS) { read_liberty -corner $corner $sram }
}
