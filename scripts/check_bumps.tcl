source [file dirname [info script]]/../flow/settings.tcl

read_lefs
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FEED POINTS
# The sign-off configuration lists each bump as points on the supply strap
# under its pad, one bracketed triple of layer, x and y (um) each.
set config [open $::env(CHECK_POWER_CONFIG)]
set net_name ""
set points {}
while {[gets $config line] >= 0} {
  if {[regexp {^sources\.(\w+)\s*=\s*\[} $line -> net_name]} { continue }
  if {[regexp {^\]} $line]} { set net_name "" }
  if {$net_name eq ""} { continue }
  foreach {-> layer x y} [regexp -all -inline {\["(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\]} $line] {
    lappend points [list $net_name $layer $x $y]
  }
}
close $config
if {[llength $points] == 0} {
  puts "FAIL: no feed points found"
  exit 1
}

# STRAPS
# Each point must lie on a strap of its own net and layer, and on none of
# the other net.
proc covered {net_name layer_name x y} {
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} { return 0 }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer_name} { continue }
      if {$x >= [$shape xMin] && $x <= [$shape xMax] && $y >= [$shape yMin] && $y <= [$shape yMax]} {
        return 1
      }
    }
  }
  return 0
}
set failed 0
set counts {}
foreach point $points {
  lassign $point net_name layer_name x y
  set dx [expr {round($x * $dbu)}]
  set dy [expr {round($y * $dbu)}]
  set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
  if {![covered $net_name $layer_name $dx $dy]} {
    puts "FAIL: $net_name point ($x, $y) on $layer_name lies on no $net_name strap"
    set failed 1
  } elseif {[covered $other $layer_name $dx $dy]} {
    puts "FAIL: $net_name point ($x, $y) on $layer_name lies on a $other strap"
    set failed 1
  } else {
    dict incr counts $net_name
  }
}
dict for {net_name count} $counts {
  puts "$net_name: $count feed points on their straps"
}
exit $failed
