source [file dirname [info script]]/../flow/settings.tcl

foreach name {PATHS_DEF PATHS_SPEF PATHS_SDC PATHS_CORNER PATHS_SIDE PATHS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
# PATHS_SPEF=estimate times a placed layout on wires estimated from placement.
set estimate [expr {$::env(PATHS_SPEF) eq "estimate"}]
set inputs [concat $::env(PATHS_DEF) $::env(PATHS_SDC)]
if {!$estimate} { lappend inputs $::env(PATHS_SPEF) }
foreach file $inputs {
  if {![file readable $file]} {
    puts "FAIL: cannot read $file"
    exit 1
  }
}
set tag $::env(PATHS_CORNER)
set side $::env(PATHS_SIDE)
set count [expr {[info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 10}]
if {$side ni {max min}} {
  puts "FAIL: PATHS_SIDE must be max or min"
  exit 1
}

# ONE CORNER
# One corner a session, as the sign-off times it.
read_lefs
set lib_dir $platform/lib/NLDM
foreach vt $cell_vts {
  set vt_name [expr {$vt eq "SL" ? "SLVT" : "${vt}VT"}]
  dict for {group date} $liberty_dates {
    set file $lib_dir/asap7sc7p5t_${group}_${vt_name}_${tag}_nldm_$date.lib
    # PATHS_GATE_LIBERTY names the folder of the route check's copies of the
    # sequential Liberty, whose open clock gate arc has no condition: with
    # scan_en held at 1 the kit's own files lose tck behind the clock gate,
    # and shift and capture then time only the TAP.
    if {$group eq "SEQ" && [info exists ::env(PATHS_GATE_LIBERTY)] && $::env(PATHS_GATE_LIBERTY) ne ""} {
      set file $::env(PATHS_GATE_LIBERTY)/[file tail $file]
      if {![file readable $file]} {
        puts "FAIL: cannot read $file"
        exit 1
      }
    }
    if {![file exists $file]} { set file $file.gz }
    read_liberty $file
  }
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}
read_def $::env(PATHS_DEF)
if {$estimate} {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
} else {
  read_spef $::env(PATHS_SPEF)
}
# A placed layout has no clock tree yet, so its clocks stay ideal.
# PATHS_CLOCKS=propagated times a layout with its tree on estimated wires.
set propagated [expr {!$estimate}]
if {[info exists ::env(PATHS_CLOCKS)] && $::env(PATHS_CLOCKS) ne ""} {
  if {$::env(PATHS_CLOCKS) ni {ideal propagated}} {
    puts "FAIL: PATHS_CLOCKS must be ideal or propagated"
    exit 1
  }
  set propagated [expr {$::env(PATHS_CLOCKS) eq "propagated"}]
}
set ::clock_tree_built $propagated
foreach sdc $::env(PATHS_SDC) {
  read_sdc $sdc
}
if {$propagated} { set_propagated_clock [all_clocks] }

# CLASSES
# A path belongs to the first class that fits: a flop's scan input at the
# end, a port at either end, a macro pin at either end, a crossing (two
# clocks, or a maximum-delay bound), else register to register.
proc pin_class {pin} {
  if {[$pin is_top_level_port]} { return port }
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if {[$master isBlock]} { return macro }
  return register
}

proc path_row {path} {
  set start [sta::get_property $path startpoint]
  set end [sta::get_property $path endpoint]
  set launch [sta::get_property $path startpoint_clock]
  set capture [sta::get_property $path endpoint_clock]
  set launch_name [expr {$launch eq "NULL" || $launch eq "" ? "-" : [sta::get_full_name $launch]}]
  set capture_name [expr {$capture eq "NULL" || $capture eq "" ? "-" : [sta::get_full_name $capture]}]
  set classes [list [pin_class $start] [pin_class $end]]
  if {[$end is_top_level_port] == 0 && [get_property $end lib_pin_name] in {SI SE}} {
    set class scan
  } elseif {"port" in $classes} {
    set class port
  } elseif {"macro" in $classes} {
    set class macro
  } elseif {$launch_name ne $capture_name || [$path is_path_delay]} {
    set class crossing
  } else {
    set class register
  }
  return [list [sta::time_sta_ui [$path slack]] $class [sta::get_full_name $start] \
    [sta::get_full_name $end] $launch_name $capture_name]
}

# PATHS_FROM keeps the paths from the ports that it names.
set from {}
if {[info exists ::env(PATHS_FROM)] && $::env(PATHS_FROM) ne ""} {
  set from_ports [get_ports -quiet $::env(PATHS_FROM)]
  if {[llength $from_ports] == 0} {
    puts "FAIL: PATHS_FROM names no port: $::env(PATHS_FROM)"
    exit 1
  }
  set from [list -from $from_ports]
}
# PATHS_TO keeps the paths to the pins that it matches (the lockup latches'
# D pins, say).
if {[info exists ::env(PATHS_TO)] && $::env(PATHS_TO) ne ""} {
  set to_pins [get_pins -quiet $::env(PATHS_TO)]
  if {[llength $to_pins] == 0} {
    puts "FAIL: PATHS_TO matches no pin: $::env(PATHS_TO)"
    exit 1
  }
  lappend from -to $to_pins
}
# PATHS_LOADS_OF keeps the paths to the pins that the port drives through
# buffers and inverters (scan_en: the scan enables and clock-gate test
# enables). A search from the port itself runs on through the transparent
# lockup latches and did not end within 40 minutes.
if {[info exists ::env(PATHS_LOADS_OF)] && $::env(PATHS_LOADS_OF) ne ""} {
  set port [[ord::get_db_block] findBTerm $::env(PATHS_LOADS_OF)]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "FAIL: PATHS_LOADS_OF names no connected port: $::env(PATHS_LOADS_OF)"
    exit 1
  }
  set queue [list [$port getNet]]
  set loads {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
      } else {
        lappend loads [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $loads] == 0} {
    puts "FAIL: $::env(PATHS_LOADS_OF) drives no load"
    exit 1
  }
  puts "loads of $::env(PATHS_LOADS_OF): [llength $loads]"
  lappend from -to [get_pins $loads]
}
set paths [sta::find_timing_paths {*}$from -path_delay $side -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
set rows {}
foreach path $paths {
  lappend rows [path_row $path]
}
set rows [lsort -real -index 0 $rows]
if {[llength $rows] == 0} {
  puts "FAIL: no path timed"
  exit 1
}

# PATHS_LIMIT lists every endpoint under the limit (ps) in place of the
# worst PATHS_COUNT, and PATHS_CHECKS writes their full paths.
set limit [expr {[info exists ::env(PATHS_LIMIT)] && $::env(PATHS_LIMIT) ne "" ? $::env(PATHS_LIMIT) : ""}]
if {$limit ne ""} {
  set count 0
  foreach row $rows { if {[lindex $row 0] < $limit} { incr count } }
  if {$count == [llength $rows]} {
    puts "FAIL: all [llength $rows] endpoints read lie under $limit ps, so the list may be cut"
    exit 1
  }
  if {[info exists ::env(PATHS_CHECKS)] && $::env(PATHS_CHECKS) ne ""} {
    set functional {}
    foreach row [lrange $rows 0 [expr {$count - 1}]] {
      if {[lindex $row 1] eq "scan"} { continue }
      set end [lindex $row 3]
      lappend functional {*}[expr {[llength [get_ports -quiet $end]] ? [get_ports $end] : [get_pins $end]}]
    }
    set checks [open $::env(PATHS_CHECKS) w]
    close $checks
    if {[llength $functional]} {
      report_checks -path_delay $side -to $functional -group_path_count 2000 -endpoint_path_count 1 \
        -digits 1 > $::env(PATHS_CHECKS)
    }
  }
}

set out [open $::env(PATHS_OUT) w]
puts $out "# [llength $rows] endpoints read, worst first; slack in ps"
if {$limit ne ""} {
  puts $out "# $count endpoints under $limit ps"
  foreach class {port macro crossing register scan} {
    set found [llength [lsearch -all -index 1 [lrange $rows 0 [expr {$count - 1}]] $class]]
    puts $out "# $class\t$found"
  }
}
puts $out "# slack\tclass\tstartpoint\tendpoint\tlaunch\tcapture"
set shown 0
foreach row $rows {
  if {$shown == $count} { break }
  puts $out [format "%+.1f\t%s" [lindex $row 0] [join [lrange $row 1 end] \t]]
  incr shown
}
puts $out "# worst of each class"
foreach class {port macro crossing register scan} {
  set found [lsearch -inline -index 1 $rows $class]
  if {$found eq ""} {
    puts $out "$class\tnone among the [llength $rows] worst endpoints"
  } else {
    puts $out [format "%s\t%+.1f\t%s\t%s" $class [lindex $found 0] [lindex $found 2] [lindex $found 3]]
  }
}
close $out
exit 0
