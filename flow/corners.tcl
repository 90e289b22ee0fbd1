# Slow and fast corners
# The RAM and register file views are typical only, so they serve both corners.
define_corners slow fast
foreach lib [concat $::env(LIB_CELL_FILES) $::env(LIB_MACRO_FILES) $::env(REPAIR_SLVT_SLOW_FILES)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(CTS_FAST_CELL_FILES) $::env(CTS_FAST_MACRO_FILES) $::env(REPAIR_SLVT_FAST_FILES)] {
  read_liberty -corner fast $lib
}
