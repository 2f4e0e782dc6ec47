source flow/settings.tcl

if {[string trim $::env(RTL_FILES)] eq ""} {
  error "synthesis: no RTL files, design.json lists none"
}

read_libs
set_dont_use [concat $dont_use $synth_dont_use]
set_thread_count $threads

# REGISTERS
# Every register of the source keeps its name and polarity, so that the rtl
# check and the equivalence proof pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $top {*}$::env(RTL_FILES)
link_design $top
read_sdc -read_dir /opt/signoff $::env(STAGE_SDC)

synthesize -effort $synth_effort -stages $build/stages

# RESULTS
set reports $build/reports
file mkdir $reports
report_results
report_checks -path_count 10 > $reports/synth_paths.rpt
report_cell_usage -flat > $reports/synth_cells.rpt
write_netlist -flat $build/synth.v
