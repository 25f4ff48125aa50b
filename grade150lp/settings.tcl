# ===========================================================================
# settings.tcl      flow settings of the 150 MHz grade's low-power revision
# ===========================================================================

# Sourced after flow/settings.tcl and grade150/settings.tcl; only the values
# that differ from the grade's stand here.
