source [file dirname [info script]]/../flow/settings.tcl

# Every threshold's cells are read, so that a design with SLVT cells can be
# judged even where the flow does not map them.
read_lefs
foreach vt {R L SL} {
  if {$vt ni $cell_vts} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# COUNTS
# Fill, decap and tap cells carry no logic and are left out of the shares.
set logic_cells 0
set per_vt {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    error "check_cells: [$inst getName] is not placed"
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set type [$master getType]
  if {$type eq "CORE_SPACER"} { continue }
  set cell_area [expr {$cell_area + $area}]
  if {$type eq "CORE_WELLTAP"} { continue }
  incr logic_cells
  if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} [$master getName] -> vt]} {
    error "check_cells: [$master getName] has no threshold in its name"
  }
  dict incr per_vt $vt
}
if {$logic_cells == 0} {
  error "check_cells: $::env(CHECK_DEF) holds no standard cells"
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set slvt_share [expr {([dict exists $per_vt SL] ? [dict get $per_vt SL] : 0) / double($logic_cells)}]

# REPORT
set lines {}
lappend lines "design [file tail $::env(CHECK_DEF)]"
lappend lines "logic cells $logic_cells"
dict for {vt count} $per_vt {
  lappend lines [format "  %-4s %6d  %5.1f%%" $vt $count [expr {100.0 * $count / $logic_cells}]]
}
lappend lines [format "SLVT share %.1f%%, limit %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $slvt_limit}]]
lappend lines [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), limit %.0f%%" \
  [expr {100 * $utilization}] $cell_area $macro_area $core_area [expr {100 * $utilization_limit}]]
puts [join $lines \n]

set failed 0
if {$slvt_share > $slvt_limit} {
  puts "FAIL: SLVT share over the limit"
  set failed 1
}
if {$utilization > $utilization_limit} {
  puts "FAIL: utilization over the limit"
  set failed 1
}
exit $failed
