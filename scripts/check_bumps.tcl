source [file dirname [info script]]/../flow/settings.tcl

read_lefs
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# BUMPS
# Bumps whose pad lies wholly on the die. The bump at the offsets is VDD,
# and the nets alternate along rows and columns.
set half_pad [expr {$bump_pad / 2.0}]
set bumps {}
for {set i [expr {-int($bump_offset_x / $bump_pitch)}]} {$bump_offset_x + $i * $bump_pitch + $half_pad <= $die_width} {incr i} {
  for {set j [expr {-int($bump_offset_y / $bump_pitch)}]} {$bump_offset_y + $j * $bump_pitch + $half_pad <= $die_height} {incr j} {
    set x [expr {round(($bump_offset_x + $i * $bump_pitch) * 1000) / 1000.0}]
    set y [expr {round(($bump_offset_y + $j * $bump_pitch) * 1000) / 1000.0}]
    if {$x < $half_pad || $y < $half_pad} { continue }
    lappend bumps [list [expr {($i + $j) % 2 ? "VSS" : "VDD"}] $x $y]
  }
}

proc strap_shapes {net_name layer_name} {
  if {[info exists ::strap_cache($net_name,$layer_name)]} {
    return $::strap_cache($net_name,$layer_name)
  }
  set shapes {}
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} { return $shapes }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer_name} { continue }
      lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  set ::strap_cache($net_name,$layer_name) $shapes
  return $shapes
}

# FEED POINT TABLE
# With CHECK_BUMPS_LIST set, the script writes the [power] sources of the
# sign-off configuration for the grid as built: four points 4 um apart on
# each M9 strap of the bump's net that runs wholly under its pad. The sign-off
# feeds a 1.6 um square around each point, so a point keeps 0.8 um from the
# pad edge.
if {[info exists ::env(CHECK_BUMPS_LIST)]} {
  set out [open $::env(CHECK_BUMPS_LIST) w]
  foreach net_name {VDD VSS} {
    puts $out "sources.$net_name = \["
    set straps [strap_shapes $net_name M9]
    foreach bump $bumps {
      lassign $bump bump_net bump_x bump_y
      if {$bump_net ne $net_name} { continue }
      set label "   # bump ($bump_x, $bump_y)"
      foreach strap [lsort -real -index 0 $straps] {
        lassign $strap xl yl xh yh
        set x [expr {($xl + $xh) / 2.0 / $dbu}]
        if {abs($x - $bump_x) > $half_pad - 0.8} { continue }
        set line {}
        foreach dy {-6.0 -2.0 2.0 6.0} {
          set y [expr {$bump_y + $dy}]
          if {$y * $dbu < $yl || $y * $dbu > $yh} { continue }
          lappend line [format {["M9", %.3f, %.3f]} $x $y]
        }
        if {[llength $line]} {
          puts $out "  [join $line {, }],$label"
          set label ""
        }
      }
    }
    puts $out "\]"
  }
  close $out
  exit 0
}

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
# the other net, and under the pad of a bump of its own net. Every bump must
# have points.
proc covered {net_name layer_name x y} {
  foreach shape [strap_shapes $net_name $layer_name] {
    lassign $shape xl yl xh yh
    if {$x >= $xl && $x <= $xh && $y >= $yl && $y <= $yh} {
      return 1
    }
  }
  return 0
}
proc bump_of {net_name x y} {
  foreach bump $::bumps {
    lassign $bump bump_net bump_x bump_y
    if {$bump_net eq $net_name && abs($x - $bump_x) <= $::half_pad && abs($y - $bump_y) <= $::half_pad} {
      return "$bump_x $bump_y"
    }
  }
  return ""
}
set failed 0
set counts {}
set fed {}
foreach point $points {
  lassign $point net_name layer_name x y
  set dx [expr {round($x * $dbu)}]
  set dy [expr {round($y * $dbu)}]
  set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
  set bump [bump_of $net_name $x $y]
  if {![covered $net_name $layer_name $dx $dy]} {
    puts "FAIL: $net_name point ($x, $y) on $layer_name lies on no $net_name strap"
    set failed 1
  } elseif {[covered $other $layer_name $dx $dy]} {
    puts "FAIL: $net_name point ($x, $y) on $layer_name lies on a $other strap"
    set failed 1
  } elseif {$bump eq ""} {
    puts "FAIL: $net_name point ($x, $y) lies under no $net_name bump"
    set failed 1
  } else {
    dict incr counts $net_name
    dict incr fed $bump
  }
}
foreach bump $bumps {
  lassign $bump net_name x y
  if {![dict exists $fed "$x $y"]} {
    puts "FAIL: $net_name bump ($x, $y) has no feed point"
    set failed 1
  }
}
dict for {net_name count} $counts {
  puts "$net_name: $count feed points on their straps"
}
puts "[llength $bumps] bumps, [dict size $fed] of them fed"
exit $failed
