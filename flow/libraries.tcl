# ===========================================================================
# libraries.tcl      slow corner Liberty of cells and macros
# ===========================================================================

read_liberty $env(SLOW_LIB)
foreach lib $env(MACRO_SLOW_LIBS) {
    read_liberty $lib
}
