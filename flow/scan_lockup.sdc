# SCAN PATHS IN THE FUNCTIONAL MODES
# The flow's timer keeps the scan input of a scan flop timed with scan_en at 0, where the sign-off's
# disables it, so these paths exist for the flow alone and the sign-off does not read this file.

# Where a chain passes between the core and ring trees, a lockup latch on the launching tree feeds the
# scan input of the next flop. clk and rr_clk are asynchronous, and each direction keeps the one-cycle
# bound of the other crossings, so that a chain hop never stretches across the die.
set scan_lockups [get_pins -quiet scan_chain*_lockup*/Q]
if {[llength $scan_lockups]} {
  # Ring tree to core tree through a lockup latch.
  set_max_delay 709.2 -ignore_clock_latency -from [get_clocks rr_clk] -through $scan_lockups -to [get_clocks clk]
  # The two trees are asynchronous in the functional modes, so there is no hold relation.
  set_false_path -hold -from [get_clocks rr_clk] -through $scan_lockups -to [get_clocks clk]
  # Core tree to ring tree through a lockup latch.
  set_max_delay 709.2 -ignore_clock_latency -from [get_clocks clk] -through $scan_lockups -to [get_clocks rr_clk]
  # The two trees are asynchronous in the functional modes, so there is no hold relation.
  set_false_path -hold -from [get_clocks clk] -through $scan_lockups -to [get_clocks rr_clk]
}

# The scan inputs carry the tck budget of the scan modes in every mode. In the functional modes they
# reach only the scan inputs of the first flops, which scan_en at 0 never selects.
set_false_path -from [get_ports scan_in*] -to [get_clocks {clk rr_clk}]
