# ===========================================================================
# settings.tcl      flow settings of the 150 MHz speed grade
# ===========================================================================

# Sourced after flow/settings.tcl; only the values that differ stand here.

# ---------------------------------------------------------------------------
# Clock tree and timing repair
# ---------------------------------------------------------------------------

# The base layout timed at 6.667 ns left the bank read into b3_read_data
# with 9 ps, so the banks are clocked a quarter nanosecond earlier.
set bank_clock_advance    1.25

# Sign-off reads 67 scan enable pins over 0.8 ns on the base layout.
set scan_enable_repair    1

# The grade's tree clocks the registers about 0.3 ns earlier than the base's
# (1.95 ns mean at the slow corner), and chains of buf_8 every 300 um reached
# bank 3 only 0.67 ns ahead of them. The registers are delayed at the tree's
# root, and the branches take fewer, larger stages, as the trunk does.
set tree_root_delay       2
set branch_buffer         sg13g2_buf_16
set branch_step           700.0
