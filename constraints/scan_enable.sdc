source /opt/signoff/sdc.tcl
set constraints [file dirname [info script]]

# CASE ANALYSIS
# test_mode at 1 makes the clock muxes pass tck to the core and ring trees, so tck is the only clock.
set_case_analysis 1 [get_ports test_mode]
# scan_en has no case analysis here, unlike shift and capture, which hold it. The tester changes it
# at a falling edge of tck and the next rising edge shifts or captures, so this mode times its net to
# every scan enable and clock-gate test enable against tck, with the input delay of scan.tcl.

source $constraints/environment.tcl
source $constraints/tap.tcl
source $constraints/scan.tcl
