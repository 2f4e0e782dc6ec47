source [file dirname [info script]]/../flow/settings.tcl

foreach name {REPORT_DEF REPORT_SDC REPORT_OUT REPORT_STORE_READ} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
foreach file [list $::env(REPORT_DEF) $::env(REPORT_SDC)] {
  if {![file readable $file]} {
    puts "FAIL: cannot read $file"
    exit 1
  }
}

read_lefs
read_libs
read_def $::env(REPORT_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
set core [$block getCoreArea]

# TIERS FROM THE MACROS
# The bank tier is the row of register-file macros, and its middle the
# widest gap between them. The store tier's middle is the widest gap
# between the stores.
set banks {}
set stores {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} { continue }
  set box [$inst getBBox]
  if {[string match fakeregfile_* [$master getName]]} {
    lappend banks [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  } else {
    lappend stores [list [$box xMin] [$box xMax] [$box yMin]]
  }
}
if {[llength $banks] == 0 || [llength $stores] == 0} {
  puts "FAIL: no bank or store tier in $::env(REPORT_DEF)"
  exit 1
}
proc widest_gap {spans low high} {
  set best {0 0}
  set cursor $low
  foreach span [lsort -integer -index 0 $spans] {
    set x0 [lindex $span 0]
    if {$x0 - $cursor > [lindex $best 1] - [lindex $best 0]} { set best [list $cursor $x0] }
    set cursor [expr {max($cursor, [lindex $span 1])}]
  }
  if {$high - $cursor > [lindex $best 1] - [lindex $best 0]} { set best [list $cursor $high] }
  return $best
}
set bank_low [tcl::mathfunc::min {*}[lmap bank $banks {lindex $bank 2}]]
set bank_high [tcl::mathfunc::max {*}[lmap bank $banks {lindex $bank 3}]]
set store_low [tcl::mathfunc::min {*}[lmap store $stores {lindex $store 2}]]
lassign [widest_gap $banks [$core xMin] [$core xMax]] bank_x0 bank_x1
lassign [widest_gap $stores [$core xMin] [$core xMax]] store_x0 store_x1
set regions [dict create \
  "south band" [list [$core xMin] [$core yMin] [$core xMax] $bank_low] \
  "bank tier middle" [list $bank_x0 $bank_low $bank_x1 $bank_high] \
  "tier gap" [list [$core xMin] $bank_high [$core xMax] $store_low] \
  "store tier middle" [list $store_x0 $store_low $store_x1 [$core yMax]]]

# UNITS
set units {
  ingest u_core.u_ingest.*
  feature_loader u_core.u_feature_loader.*
  leaf_loader u_core.u_leaf_loader.*
  score_out u_core.u_score_out.*
  ring_stop u_ring.*
  registers u_regs.*
  compare u_core.u_compare_*
  extract u_core.u_extract.*
  mbist u_mbist.*
  tap u_tap.*
}
proc unit_of {name} {
  foreach {unit pattern} $::units {
    if {[string match $pattern $name]} { return $unit }
  }
  return ""
}
proc is_register {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

# DENSITY AND REGISTERS BY REGION
dict for {region box} $regions {
  dict set area $region 0.0
}
set totals {}
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { continue }
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  set where ""
  dict for {region bounds} $regions {
    lassign $bounds x0 y0 x1 y1
    if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
      set where $region
      dict set area $region [expr {[dict get $area $region] + [um [$master getWidth]] * [um [$master getHeight]]}]
      break
    }
  }
  if {![is_register $master]} { continue }
  set unit [unit_of [$inst getName]]
  if {$unit eq ""} { continue }
  dict incr totals $unit
  if {$where ne ""} { dict incr counts "$unit,$where" }
}

set out [open $::env(REPORT_OUT) w]
puts $out "Density counts every standard cell, taps included, by its centre."
puts $out ""
puts $out [format "%-18s %16s %10s %10s %8s" region box_um area_um2 cells_um2 density]
dict for {region bounds} $regions {
  lassign $bounds x0 y0 x1 y1
  set rows [expr {[um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
  set cells [dict get $area $region]
  puts $out [format "%-18s %16s %10.0f %10.0f %7.1f%%" $region \
    [format "%.1fx%.1f" [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]]] $rows $cells [expr {$rows > 0 ? 100 * $cells / $rows : 0}]]
}
puts $out ""
puts $out "Registers of each unit by region, of all the unit's registers."
puts $out ""
set header [format "%-16s %7s" unit registers]
dict for {region bounds} $regions { append header [format " %18s" $region] }
puts $out $header
foreach {unit pattern} $units {
  if {![dict exists $totals $unit]} {
    close $out
    puts "FAIL: no register of $unit ($pattern)"
    exit 1
  }
  set total [dict get $totals $unit]
  set line [format "%-16s %7d" $unit $total]
  dict for {region bounds} $regions {
    set count [expr {[dict exists $counts "$unit,$region"] ? [dict get $counts "$unit,$region"] : 0}]
    append line [format " %11d %5.1f%%" $count [expr {100.0 * $count / $total}]]
  }
  puts $out $line
}
close $out

# FEATURE-STORE READ
# The worst read of each 256x64 store, on wires estimated from placement
# and ideal clocks, with the derates of the mode files.
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
read_sdc $::env(REPORT_SDC)
set clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend clock_pins [get_pins [$inst getName]/clk]
  }
}
if {[llength $clock_pins] == 0} {
  puts "FAIL: no fakeram_256x64 in $::env(REPORT_DEF)"
  exit 1
}
report_checks -path_delay max -from $clock_pins -group_path_count 4 -endpoint_path_count 1 \
  -fields {input_pins slew cap} -digits 1 > $::env(REPORT_STORE_READ)
exit 0
