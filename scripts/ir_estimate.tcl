source [file dirname [info script]]/../flow/settings.tcl

foreach name {IR_DEF IR_SOURCES IR_TOTAL_MW IR_MACRO_MW IR_VOLTS IR_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
foreach file [list $::env(IR_DEF) $::env(IR_SOURCES)] {
  if {![file readable $file]} {
    puts "FAIL: cannot read $file"
    exit 1
  }
}
set total_mw $::env(IR_TOTAL_MW)
set macro_mw $::env(IR_MACRO_MW)
set volts $::env(IR_VOLTS)

read_lefs
read_libs
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# GRID RESISTANCE
# The platform's values, and those of pdn.tcl for M8 and M9, which the kit
# leaves without resistance.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# FEED POINTS
# The [power] sources table of the sign-off configuration, as
# scripts/check_bumps.tcl writes it: each point a 1.6 um square on M9.
set table [open $::env(IR_SOURCES)]
set net_name ""
set points {}
while {[gets $table line] >= 0} {
  if {[regexp {^sources\.(\w+)\s*=\s*\[} $line -> net_name]} { continue }
  if {[regexp {^\]} $line]} { set net_name "" }
  if {$net_name eq ""} { continue }
  foreach {-> layer x y} [regexp -all -inline {\["(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\]} $line] {
    dict lappend points $net_name [list $x $y]
  }
}
close $table
foreach net_name {VDD VSS} {
  if {![dict exists $points $net_name]} {
    puts "FAIL: no $net_name feed points in $::env(IR_SOURCES)"
    exit 1
  }
}

# POWER BY INSTANCE
# Each macro takes its figure by master; the standard cells share the rest
# of the total by area, which is a first-order stand-in for their activity.
set macro_total 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set name [$master getName]
    if {![dict exists $macro_mw $name]} {
      puts "FAIL: no power given for macro $name"
      exit 1
    }
    set macro_total [expr {$macro_total + [dict get $macro_mw $name]}]
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set cell_mw [expr {$total_mw - $macro_total}]
if {$cell_mw <= 0} {
  puts [format "FAIL: the macros take %.1f mW of the %.1f mW total" $macro_total $total_mw]
  exit 1
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set mw [dict get $macro_mw [$master getName]]
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    set mw [expr {$cell_mw * double([$master getWidth]) * [$master getHeight] / $cell_area}]
  } else {
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$mw * 1e-3}]
}

# DROP BY RAIL
set out [open $::env(IR_OUT) w]
puts $out [format "power %.1f mW: macros %.1f mW, standard cells %.1f mW by area; supply %.3f V" \
  $total_mw $macro_total $cell_mw $volts]
set failed 0
foreach net_name {VDD VSS} {
  set source_file $::env(IR_OUT).$net_name.vsrc
  set vsrc [open $source_file w]
  set level [expr {$net_name eq "VDD" ? $volts : 0.0}]
  foreach point [dict get $points $net_name] {
    lassign $point x y
    puts $vsrc "$x, $y, 1.6, $level"
  }
  close $vsrc
  set_pdnsim_net_voltage -net $net_name -voltage $level
  set voltage_file $::env(IR_OUT).$net_name.csv
  analyze_power_grid -net $net_name -vsrc $source_file -voltage_file $voltage_file
  set worst 0.0
  set worst_inst ""
  set sum 0.0
  set count 0
  set csv [open $voltage_file]
  gets $csv
  while {[gets $csv line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] < 4} { continue }
    set voltage [lindex $fields end]
    set drop [expr {abs($voltage - $level)}]
    set sum [expr {$sum + $drop}]
    incr count
    if {$drop > $worst} {
      set worst $drop
      set worst_inst [lindex $fields 0]
    }
  }
  close $csv
  if {$count == 0} {
    puts "FAIL: no voltages in $voltage_file"
    set failed 1
    continue
  }
  puts $out [format "%s: %d feed points, worst drop %.1f mV (%.2f %%) at %s, mean %.1f mV over %d pins" \
    $net_name [llength [dict get $points $net_name]] [expr {1000 * $worst}] [expr {100 * $worst / $volts}] \
    $worst_inst [expr {1000 * $sum / $count}] $count]
}
close $out
exit $failed
