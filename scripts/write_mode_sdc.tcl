foreach name {SDC_SETTINGS SDC_MODE_FILE SDC_DEF SDC_SPEF SDC_OUT STAGE_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
foreach name {SDC_SETTINGS SDC_MODE_FILE SDC_DEF SDC_SPEF} {
  if {![file readable $::env($name)]} {
    puts "FAIL: $name: cannot read $::env($name)"
    exit 1
  }
}

source $::env(SDC_SETTINGS)
set_thread_count 1

# LAYOUT
# The router's database has a newer schema than this tool reads, so the
# layout comes in through the final DEF, which the same stage wrote.
read_lefs
read_corner_libs
read_def $::env(SDC_DEF)
foreach corner [dict keys $corners] {
  read_spef -corner $corner $::env(SDC_SPEF)
}

# MODE CONSTRAINTS
# Read as the final stage and the views read them, after the parasitics and
# with the tree marked as built, so that each port budget names the same
# reference register.
set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC_MODE_FILE)} message]} {
  puts "FAIL: read_sdc $::env(SDC_MODE_FILE): $message"
  exit 1
}
set_propagated_clock [all_clocks]

# The stamp line of the date is left out, so that one layout always gives one file.
set raw $::env(SDC_OUT).raw
if {[catch {write_sdc -no_timestamp $raw} message]} {
  puts "FAIL: write_sdc: $message"
  exit 1
}

# LIBRARY CELL DERATES
# The timer writes the derates of library cells in the order of its own
# table, which changes from run to run. Each run of them is sorted, as they
# do not depend on their order.
set source_file [open $raw]
set lines [split [string trimright [read $source_file] \n] \n]
close $source_file
set sorted {}
set derates {}
foreach line [concat $lines [list ""]] {
  if {[string match {set_timing_derate *get_lib_cells*} $line]} {
    lappend derates $line
    continue
  }
  lappend sorted {*}[lsort $derates]
  set derates {}
  lappend sorted $line
}
set output [open $::env(SDC_OUT) w]
puts -nonewline $output [join $sorted \n]
close $output
file delete $raw
puts "SDC written: $::env(SDC_OUT)"
