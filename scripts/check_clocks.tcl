source [file dirname [info script]]/../flow/settings.tcl

read_lefs
read_corner_libs
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
foreach corner [dict keys $corners] {
  read_spef -corner $corner $::env(CHECK_SPEF)
}

# The tree itself is judged, so the SDC's derates are taken off.
foreach side {-early -late} {
  set_timing_derate $side 1.0 -cell_delay
  set_timing_derate $side 1.0 -net_delay
}

# LATENCY AND SKEW
# Insertion delay is the earliest and latest arrival at the register clock
# pins of each clock, and skew their difference.
set failed 0
puts [format "%-7s %-5s %9s %9s %8s %8s" clock corner "min (ps)" "max (ps)" "skew" limit]
foreach clock [lsort [lmap object [all_clocks] { get_name $object }]] {
  set period [get_property [get_clocks $clock] period]
  set limit [expr {$clock_skew_share * $period}]
  foreach corner [dict keys $corners] {
    with_output_to_variable text \
      [list report_clock_latency -clock $clock -scenes $corner -digits 2]
    if {![regexp -line {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\s*$} $text -> early late]} {
      puts "FAIL: $clock has no tree at $corner"
      set failed 1
      continue
    }
    set skew [expr {$late - $early}]
    puts [format "%-7s %-5s %9.1f %9.1f %8.1f %8.1f" $clock $corner $early $late $skew $limit]
    if {$skew > $limit} {
      puts "FAIL: $clock skew at $corner over [expr {100 * $clock_skew_share}]% of the period"
      set failed 1
    }
  }
}
exit $failed
