source [file dirname [info script]]/../flow/settings.tcl

read_lefs
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ROUTED LENGTHS
# The length of each net's routes is read from the DEF text: every piece of
# a route runs between points, and a star repeats the coordinate before it.
set routed {}
set def_file [open $::env(CHECK_DEF)]
set in_nets 0
set net_name ""
while {[gets $def_file line] >= 0} {
  if {!$in_nets} {
    if {[regexp {^NETS } $line]} { set in_nets 1 }
    continue
  }
  if {[regexp {^END NETS} $line]} { break }
  if {[regexp {^\s*- (\S+)} $line -> name]} { set net_name $name }
  if {![regexp {(ROUTED|NEW) \S+ (.*)$} $line -> kind path]} { continue }
  set previous ""
  foreach {-> x y} [regexp -all -inline {\( (\S+) (\S+)(?: \S+)? \)} $path] {
    if {$previous ne ""} {
      lassign $previous px py
      if {$x eq "*"} { set x $px }
      if {$y eq "*"} { set y $py }
      dict incr routed $net_name [expr {abs($x - $px) + abs($y - $py)}]
    }
    set previous [list $x $y]
  }
}
close $def_file

proc wire_length {net} {
  set name [$net getName]
  if {![dict exists $::routed $name]} { return 0.0 }
  return [expr {double([dict get $::routed $name]) / $::dbu}]
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# SCAN PINS
# A load serves scan alone if it is a scan input, a scan enable, the data
# input of a lockup latch or the chain input of a scan output gate, or a
# buffer whose own loads all serve scan alone.
array set scan_only {}
proc is_buffer {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}
proc serves_scan {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match SDFH* $master] && $pin in {SI SE}} { return 1 }
  if {[string match ICG* $master] && $pin eq "SE"} { return 1 }
  if {[string match scan_chain*_lockup* $name] && $pin eq "D"} { return 1 }
  if {[string match scan_chain*_out_gate $name] && $pin eq "A"} { return 1 }
  if {[is_buffer $inst] && $pin eq "A"} {
    # A spare inverter or buffer has its output open and serves nothing.
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} { return 0 }
    return [net_serves_scan $output]
  }
  return 0
}
proc net_serves_scan {net} {
  if {[info exists ::scan_only([$net getName])]} { return $::scan_only([$net getName]) }
  set loads 0
  set result 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    incr loads
    if {![serves_scan $iterm]} { set result 0 }
  }
  foreach port [$net getBTerms] {
    if {![string match scan_out* [$port getName]]} { set result 0 }
  }
  set ::scan_only([$net getName]) [expr {$loads > 0 && $result}]
  return $::scan_only([$net getName])
}

# LENGTHS
# A net that serves scan alone counts in full. On a net shared with the
# function (a flop output that also feeds the next scan input) the scan
# branch is taken as the distance from its pin to the nearest other pin.
set total 0.0
set scan 0.0
set full_nets 0
set shared_branches 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  set length [wire_length $net]
  set total [expr {$total + $length}]
  set scan_ports 0
  foreach port [$net getBTerms] {
    if {[string match scan_in* [$port getName]]} { incr scan_ports }
  }
  if {[net_serves_scan $net] || ($scan_ports && [llength [$net getITerms]] > 0)} {
    set scan [expr {$scan + $length}]
    incr full_nets
    continue
  }
  set scan_pins {}
  set other_pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [serves_scan $iterm]} {
      lappend scan_pins [pin_xy $iterm]
    } else {
      lappend other_pins [pin_xy $iterm]
    }
  }
  foreach pin $scan_pins {
    lassign $pin x y
    set nearest ""
    foreach other $other_pins {
      lassign $other ox oy
      set distance [expr {abs($x - $ox) + abs($y - $oy)}]
      if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    if {$nearest ne ""} {
      set scan [expr {$scan + double($nearest) / $dbu}]
      incr shared_branches
    }
  }
}

# REPORT
if {$total <= 0} {
  puts "FAIL: $::env(CHECK_DEF) has no routed signal wire"
  exit 1
}
set share [expr {$scan / $total}]
puts [format "routed signal wire %.0f um" $total]
puts [format "scan wire %.0f um (%d nets in full, %d branches of shared nets), %.2f%%, limit %.0f%%" \
  $scan $full_nets $shared_branches [expr {100 * $share}] [expr {100 * $scan_wire_limit}]]
if {$full_nets == 0} {
  puts "FAIL: no scan net found"
  exit 1
}
if {$share > $scan_wire_limit} {
  puts "FAIL: scan wire over the limit"
  exit 1
}
