read_liberty $::env(LIB_SLOW)
foreach lib $::env(SRAM_LIBS) { read_liberty $lib }
