source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/spares_common.tcl

# GRADE: SPARE CELLS AT PLACEMENT
# The base's plan and ties on a placed layout that has no fill yet. Each
# spare is created at its target and the detailed placer legalizes the spares
# with the logic around them, so that a logic cell may give way by a few
# sites. A spare that lands outside its window stops the stage.
read_lefs
read_db $build/spares_start.odb
set_thread_count $threads
set reports $build/reports
file mkdir $reports
spares_read_plan $::env(SPARES_PLAN)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $reports/spares_place.rpt w]

set windows {}
dict for {cluster fields} $::spare_clusters {
  lassign $fields type x y half
  dict set windows $cluster [list \
    [expr {round(($x - $half) * $dbu)}] [expr {round(($y - $half) * $dbu)}] \
    [expr {round(($x + $half) * $dbu)}] [expr {round(($y + $half) * $dbu)}]]
}

# SPARES
set locations {}
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [$inst getLocation]
}
dict for {name fields} $::spare_cells {
  lassign $fields master_name cluster kind x y
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "spares: no master $master_name" }
  if {[$block findInst $name] ne "NULL"} { error "spares: $name exists already" }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# The spares keep free sites on either side for their tie net, as in the base.
set pad [expr {[info exists ::env(SPARES_PAD)] ? $::env(SPARES_PAD) : 2}]
set spare_insts {}
dict for {name fields} $::spare_cells { lappend spare_insts [$block findInst $name] }
set_placement_padding -instances $spare_insts -left $pad -right $pad
detailed_placement

# A spare that the legalizer put outside its window goes to the nearest
# free run of sites inside it, and is held there.
proc spares_astray {} {
  global windows block
  set astray {}
  dict for {name fields} $::spare_cells {
    set box [[$block findInst $name] getBBox]
    lassign [dict get $windows [lindex $fields 1]] x0 y0 x1 y1
    if {!([$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1)} {
      lappend astray $name
    }
  }
  return $astray
}
proc spares_blocked {x0 y0 x1 y1 skip} {
  global block
  foreach inst [$block getInsts] {
    if {$inst eq $skip} { continue }
    set box [$inst getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} { return 1 }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { continue }
    set box [$blockage getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} { return 1 }
  }
  return 0
}
set row_spans {}
foreach placement_row [$block getRows] {
  set box [$placement_row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
proc spares_in_row {x y width} {
  global row_spans
  if {![dict exists $row_spans $y]} { return 0 }
  foreach span [dict get $row_spans $y] {
    if {$x >= [lindex $span 0] && $x + $width <= [lindex $span 1]} { return 1 }
  }
  return 0
}
set site [expr {round(0.054 * $dbu)}]
set row [expr {round(0.27 * $dbu)}]
set core_box [$block getCoreArea]
set origin_x [$core_box xMin]
set origin_y [$core_box yMin]
set astray [spares_astray]
foreach name $astray {
  set inst [$block findInst $name]
  lassign [dict get $::spare_cells $name] master_name cluster kind x y
  lassign [dict get $windows $cluster] x0 y0 x1 y1
  set width [[$inst getMaster] getWidth]
  set candidates {}
  for {set py [expr {$origin_y + (($y0 - $origin_y + $row - 1) / $row) * $row}]} {$py + $row <= $y1} {incr py $row} {
    for {set px [expr {$origin_x + (($x0 - $origin_x + $site - 1) / $site) * $site}]} {$px + $width <= $x1} {incr px $site} {
      lappend candidates [list [expr {hypot($px - $x * $dbu, $py - $y * $dbu)}] $px $py]
    }
  }
  set placed 0
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance px py
    if {![spares_in_row $px $py $width]} { continue }
    if {[spares_blocked [expr {$px - $pad * $site}] $py [expr {$px + $width + $pad * $site}] [expr {$py + $row}] $inst]} { continue }
    $inst setOrient [expr {(($py - $origin_y) / $row) % 2 ? "MX" : "R0"}]
    $inst setLocation $px $py
    $inst setPlacementStatus LOCKED
    puts "grade_spares: $name to [expr {$px / double($dbu)}] [expr {$py / double($dbu)}] [$inst getOrient]"
    set placed 1
    break
  }
  if {!$placed} { puts "grade_spares: no free place for $name in its window" }
}
if {[llength $astray]} {
  puts "grade_spares: [llength $astray] spares placed again inside their windows"
  detailed_placement
  foreach inst $spare_insts { $inst setPlacementStatus PLACED }
}
set_placement_padding -instances $spare_insts -left 0 -right 0
check_placement -verbose

# REPORT
set astray 0
dict for {name fields} $::spare_cells {
  lassign $fields master_name cluster kind
  set inst [$block findInst $name]
  set box [$inst getBBox]
  lassign [dict get $windows $cluster] x0 y0 x1 y1
  set inside [expr {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1}]
  if {!$inside} { incr astray }
  puts $report [format "spare %s %s %s at %.3f %.3f %s" $name $master_name $cluster \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {$inside ? "" : "OUTSIDE its window"}]]
}
set moved 0
set moved_um 0.0
dict for {name location} $locations {
  set now [[$block findInst $name] getLocation]
  if {$now ne $location} {
    incr moved
    set moved_um [expr {$moved_um + (abs([lindex $now 0] - [lindex $location 0]) + abs([lindex $now 1] - [lindex $location 1])) / double($dbu)}]
  }
}
puts $report [format "logic cells moved %d, %.1f um in all" $moved $moved_um]
puts $report "spares placed [dict size $::spare_cells] in [dict size $::spare_clusters] clusters, $astray outside their window"
close $report
if {$astray > 0} { error "spares: $astray spares outside their window, see $reports/spares_place.rpt" }
puts "grade_spares: [dict size $::spare_cells] spares in [dict size $::spare_clusters] clusters, $moved logic cells moved"
write_checkpoint_views spares_place

# CHAIN LIST
# The ordered chains with each spare flop named as a spare in a comment line,
# as the base's chain list has them, which the readers of the chain list pass
# over and scripts/check_scan.tcl reads. The next stage ties them to these nets.
set start [open $build/scan_chains_ordered.txt]
set lines [split [string trimright [read $start] \n] \n]
close $start
set chains [open $build/scan_chains_spares.txt w]
puts $chains "# Scan chains of the 1.5 GHz grade, as flow/scan_stitch.tcl and flow/grade_scan_order.tcl wrote them,"
puts $chains "# and the spare flops, in no chain, each on a line '# spare<TAB>INSTANCE<TAB>CLUSTER<TAB>TIE NET'"
puts $chains "# written by flow/grade_spares.tcl. Every input of a spare flop is tied to its cluster's TIELO net."
foreach line $lines { puts $chains $line }
set spare_flops 0
dict for {name fields} $::spare_cells {
  lassign $fields master cluster kind
  if {![string match SDFH* $master]} { continue }
  puts $chains "# spare\t$name\t$cluster\t[spares_tie_net $cluster]"
  incr spare_flops
}
close $chains
puts "grade_spares: $spare_flops spare flops listed in $build/scan_chains_spares.txt"
