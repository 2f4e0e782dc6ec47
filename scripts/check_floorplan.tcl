source [file dirname [info script]]/../flow/settings.tcl

read_lefs
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
proc fail {text} { lappend ::failures $text }
proc um {value} { return [expr {double($value) / $::dbu}] }

set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# OUTLINE
# The start utilization is that of the synthesized cells and the macros,
# which the floorplan stage measured, over the core of this layout.
set floorplan_report [open $::env(CHECK_FLOORPLAN_REPORT)]
set text [read $floorplan_report]
close $floorplan_report
if {![regexp {cell area ([0-9.]+) um2, macro area ([0-9.]+) um2} $text -> cell_area macro_area]} {
  fail "no cell and macro area in $::env(CHECK_FLOORPLAN_REPORT)"
  set cell_area 0
  set macro_area 0
}
set start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {abs($start_utilization - $utilization) > $floorplan_utilization_tolerance} {
  fail [format "start utilization %.1f%%, %.1f%% planned" [expr {100 * $start_utilization}] [expr {100 * $utilization}]]
}
set core_aspect [expr {$core_width / $core_height}]
if {$aspect ne "" && abs($core_aspect - $aspect) > 0.02 * $aspect} {
  fail [format "core aspect %.3f, %.2f planned with the long side south" $core_aspect $aspect]
}
# A part without a planned aspect keeps a fixed height and its long side south.
if {$aspect eq ""} {
  if {abs($core_height - $kept_core_height) > 0.001} {
    fail [format "core height %.3f um, %.3f planned" $core_height $kept_core_height]
  }
  if {$core_width < $core_height} {
    fail [format "core %.3f um wide and %.3f um high, the long side not south" $core_width $core_height]
  }
}

# MACROS
# Every macro is fixed inside the core with its pins on the tracks, and faces
# a partner across its pin channel: a mirrored macro (pins east) and, to its
# east at the same height, an unmirrored one (pins west).
set track_pitch [[[ord::get_db_tech] findLayer $pin_layer_horizontal] getPitch]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} { continue }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED}} {
    fail "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {([$box yMin] - [$core yMin]) % $track_pitch != 0} {
    fail "$name is off the $pin_layer_horizontal tracks"
  }
  set low [$box xMax]
  set high [$box xMin]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} { continue }
    set pin [$iterm getBBox]
    set low [expr {min($low, [$pin xMin])}]
    set high [expr {max($high, [$pin xMax])}]
  }
  set pin_side [expr {$low == [$box xMin] ? "west" : ($high == [$box xMax] ? "east" : "inside")}]
  set orient [$inst getOrient]
  if {!($orient eq "MY" && $pin_side eq "east") && !($orient eq "R0" && $pin_side eq "west")} {
    fail "$name is $orient with its pins on the $pin_side side"
  }
}
set macro_count [llength $macros]
if {$macro_count != $floorplan_macros} {
  fail "$macro_count macros, $floorplan_macros planned"
}
foreach inst $macros {
  set box [$inst getBBox]
  set facing [expr {[$inst getOrient] eq "MY" ? "east" : "west"}]
  set partner ""
  set gap 0
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMin] != [$box yMin]} { continue }
    set distance [expr {$facing eq "east" ? [$other_box xMin] - [$box xMax] : [$box xMin] - [$other_box xMax]}]
    if {$distance >= 0 && ($partner eq "" || $distance < $gap)} {
      set partner $other
      set gap $distance
    }
  }
  if {$partner eq ""} {
    fail "[$inst getName] has no macro across its pin channel"
  } elseif {[$partner getOrient] eq [$inst getOrient]} {
    fail "[$inst getName] faces the back of [$partner getName]"
  } elseif {[um $gap] < 2 * $macro_halo} {
    fail "[$inst getName] faces [$partner getName] across [format %.2f [um $gap]] um"
  }
}
foreach first $macros {
  foreach second $macros {
    if {$first eq $second} { continue }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "[$first getName] overlaps [$second getName]"
    }
  }
}

# KEEP-OUTS
# No standard cell stands within the halo of a macro.
set halo [expr {round($macro_halo * $dbu)}]
set keep_out_faults 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  foreach macro $macros {
    set zone [$macro getBBox]
    if {[$box xMin] < [$zone xMax] + $halo && [$box xMax] > [$zone xMin] - $halo &&
        [$box yMin] < [$zone yMax] + $halo && [$box yMax] > [$zone yMin] - $halo} {
      incr keep_out_faults
      if {$keep_out_faults <= 5} { fail "[$inst getName] lies within the halo of [$macro getName]" }
    }
  }
}
if {$keep_out_faults > 5} { fail "[expr {$keep_out_faults - 5}] more cells within macro halos" }

# PIN SIDES
set die [$block getDieArea]
set port_sides {
  south {mdl_* lv_* clk rst_n feat_* score_*}
  west  {rr_clk rr_rst_n rr_in_*}
  east  {rr_out_*}
  north {tck tms tdi tdo trst_n test_mode scan_en scan_in* scan_out*}
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  set name [$bterm getName]
  set side ""
  dict for {edge patterns} $port_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set side $edge }
    }
  }
  if {$side eq ""} {
    fail "port $name belongs to no group"
    continue
  }
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq ""} {
    fail "port $name has no pin"
    continue
  }
  set box [lindex [$pin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  switch $side {
    south { set placed [expr {[$box yMin] == [$die yMin]}]; set wanted $pin_layer_vertical }
    north { set placed [expr {[$box yMax] == [$die yMax]}]; set wanted $pin_layer_vertical }
    west  { set placed [expr {[$box xMin] == [$die xMin]}]; set wanted $pin_layer_horizontal }
    east  { set placed [expr {[$box xMax] == [$die xMax]}]; set wanted $pin_layer_horizontal }
  }
  if {!$placed} { fail "port $name is not on the $side edge" }
  if {$layer ne $wanted} { fail "port $name is on $layer, not $wanted" }
}

# CHAINS
set lengths {}
set chain_file [open $::env(CHECK_CHAINS)]
foreach line [split [read $chain_file] \n] {
  if {$line eq "" || [string index $line 0] eq "#" || [string match chain\t* $line]} { continue }
  lassign [split $line \t] chain position kind name
  if {$kind ne "flop"} { continue }
  dict incr lengths $chain
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "chain $chain: no instance $name"
  } else {
    foreach pattern $scan_keep_out {
      if {[string match $pattern $name]} { fail "chain $chain holds $name, which is kept out of scan" }
    }
  }
}
close $chain_file
if {[dict size $lengths] != $scan_chain_count} {
  fail "[dict size $lengths] chains, $scan_chain_count planned"
} else {
  set counts [dict values $lengths]
  set longest [tcl::mathfunc::max {*}$counts]
  set shortest [tcl::mathfunc::min {*}$counts]
  if {$longest - $shortest > 0.01 * $longest} {
    fail "chain lengths $shortest to $longest differ by more than 1%"
  }
}

# ROUTING LAYERS
# Signals stay on M1 to M7, and M8 and M9 carry the supply alone.
set signal_range [split $signal_layers -]
if {$signal_range ne [list $route_bottom_layer $route_top_layer] || $route_top_layer ne "M7"} {
  fail "signal layers $signal_layers and $route_bottom_layer to $route_top_layer, M2 to M7 planned"
}
set tech [ord::get_db_tech]
set top_signal_level [[$tech findLayer $route_top_layer] getRoutingLevel]
foreach level [split $clock_layers -] {
  if {[[$tech findLayer $level] getRoutingLevel] > $top_signal_level} { fail "clock layers $clock_layers reach above $route_top_layer" }
}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} { continue }
      set level [[$shape getTechLayer] getRoutingLevel]
      if {!$supply && $level > $top_signal_level} { fail "[$net getName] has special wire on [[$shape getTechLayer] getName]" }
    }
  }
}

# Regular nets are read from the DEF text, whose NETS section holds their
# routes once the design is routed.
set def_file [open $::env(CHECK_DEF)]
set in_nets 0
set high_routes 0
while {[gets $def_file line] >= 0} {
  if {[regexp {^NETS } $line]} { set in_nets 1 }
  if {[regexp {^END NETS} $line]} { break }
  if {$in_nets && [regexp {(ROUTED|NEW) (M8|M9|Pad) } $line]} { incr high_routes }
}
close $def_file
if {$high_routes} {
  fail "$high_routes signal route pieces above $route_top_layer"
}
foreach layer_name {M8 M9} {
  set straps 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq $layer_name} { incr straps }
      }
    }
  }
  if {$straps == 0} { fail "no supply straps on $layer_name" }
}

# RESULT
puts [format "core %.3f x %.3f um, start utilization %.1f%%, %d macros, %d chains" \
  $core_width $core_height [expr {100 * $start_utilization}] $macro_count [dict size $lengths]]
foreach text [lrange $failures 0 29] { puts "FAIL: $text" }
exit [expr {[llength $failures] > 0}]
