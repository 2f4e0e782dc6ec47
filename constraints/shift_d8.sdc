# scan_en is timed in shift and capture, as the shift and capture transitions.
source [file join [file dirname [info script]] scan_enable.sdc]

# FEATURE STORES
# The 256x64 store of the derivative has a typical view only, like the other macros, so it takes the same 10% derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
