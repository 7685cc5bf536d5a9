# ----------------------------------------------------------------------------
# libraries.tcl    Kit views and corners
# ----------------------------------------------------------------------------
set_thread_count $threads

# ============================================================================
# Corners
# ============================================================================
define_corners ss ff
read_liberty -corner ss $slow_lib
read_liberty -corner ff $fast_lib
foreach lib $sram_libs_ss {
    read_liberty -corner ss $lib
}
foreach lib $sram_libs_ff {
    read_liberty -corner ff $lib
}

# ============================================================================
# Physical views
# ============================================================================
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
