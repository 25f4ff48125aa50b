# ===========================================================================
# corners.tcl      slow and fast corner Liberty of cells and macros
# ===========================================================================

# Setup is repaired at the slow corner and hold at both, so every stage
# from the clock tree on loads the two corners into one session.
define_corners slow fast

read_liberty -corner slow $env(SLOW_LIB)
foreach lib $env(MACRO_SLOW_LIBS) {
    read_liberty -corner slow $lib
}

read_liberty -corner fast $env(FAST_LIB)
foreach lib $env(MACRO_FAST_LIBS) {
    read_liberty -corner fast $lib
}
