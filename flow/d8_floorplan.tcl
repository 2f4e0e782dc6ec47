source [file dirname [info script]]/settings.tcl

read_lefs
read_libs
read_verilog $build/synth.v
link_design $top
read_sdc $::env(STAGE_SDC)
set_thread_count $threads
stage_hook floorplan_pre

set db [ord::get_db]
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc snap_up {value grid} { return [expr {ceil($value / $grid - 1e-9) * $grid}] }
proc snap_down {value grid} { return [expr {floor($value / $grid + 1e-9) * $grid}] }
proc master_area {master} { return [expr {[um [$master getWidth]] * [um [$master getHeight]]}] }
proc area_of {name} { return [master_area [$::db findMaster $name]] }

# MEASURED NETLIST
set cell_area 0.0
set macro_area 0.0
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
    incr logic_cells
  }
}

# MACROS BY ROLE
# Feature stores are 256x64 at D = 8, leaf-value stores stay 256x128.
set feature_master fakeram_256x64
set leaf_master fakeram_256x128
set bank_master_name fakeregfile_128x64
set stores {}
set banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq $feature_master && [regexp {^u_core\.u_fs_([eo])([01])\.} $name -> lane buffer]} {
    dict set stores fs$lane$buffer $inst
  } elseif {$master eq $leaf_master && [regexp {^u_core\.u_lv_([eo])([01])\.} $name -> lane buffer]} {
    dict set stores lv$lane$buffer $inst
  } elseif {$master eq $bank_master_name && [regexp {^u_core\.g_bank_([eo])\\?\[([0-9]+)\\?\]\.} $name -> lane index]} {
    dict set banks $lane$index $inst
  } elseif {[[$inst getMaster] isBlock]} {
    error "floorplan: macro $name ($master) has no place in the derivative's tiers"
  }
}
foreach key {fse0 fse1 fso0 fso1 lve0 lve1 lvo0 lvo1 e0 e1 e2 e3 o0 o1 o2 o3} {
  if {![dict exists $stores $key] && ![dict exists $banks $key]} {
    error "floorplan: no macro for $key among [dict size $stores] stores and [dict size $banks] banks"
  }
}
if {[dict size $stores] + [dict size $banks] != $floorplan_macros} {
  error "floorplan: [expr {[dict size $stores] + [dict size $banks]}] macros, $floorplan_macros planned"
}

set site_width 0.054

# CHANNEL WIDTHS
# A channel holds a BIST mux and the hold buffer budget for every macro input
# and a bypass mux for every output that opens into it, at the channel fill,
# and gives the router a vertical track on M3, M5 or M7 for every such pin.
# The feature-store channel takes the pins of both stacks, four macros.
set vertical_tracks_per_um 0.0
foreach layer_name {M3 M5 M7} {
  set vertical_tracks_per_um [expr {$vertical_tracks_per_um + 1 / [um [[$tech findLayer $layer_name] getPitch]]}]
}
set per_input_area [expr {[area_of $bist_mux] + $hold_buffers_per_input * [area_of $hold_buffer]}]
set per_output_area [area_of $bist_mux]
set hold_buffer_area [area_of $hold_buffer]

proc signal_pins {master_name} {
  set inputs 0
  set outputs 0
  foreach mterm [[$::db findMaster $master_name] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} { continue }
    if {[$mterm getIoType] eq "INPUT"} { incr inputs } else { incr outputs }
  }
  return [list $inputs $outputs]
}

# Returns the width and its parts for the macros that open into one channel
# along a length of rows.
proc channel_need {masters length} {
  global per_input_area per_output_area channel_fill channel_route_share vertical_tracks_per_um macro_halo site_width
  set inputs 0
  set outputs 0
  foreach master_name $masters {
    lassign [signal_pins $master_name] in out
    incr inputs $in
    incr outputs $out
  }
  set cell_room [expr {$inputs * $per_input_area + $outputs * $per_output_area}]
  set for_cells [expr {$cell_room / ($length * $channel_fill) + 2 * $macro_halo}]
  set for_routes [expr {($inputs + $outputs) / ($vertical_tracks_per_um * $channel_route_share)}]
  set width [snap_up [expr {max($for_cells, $for_routes)}] $site_width]
  return [dict create width $width cells $for_cells routes $for_routes pins [expr {$inputs + $outputs}] \
    inputs $inputs outputs $outputs length $length]
}

set feature_height [um [[$db findMaster $feature_master] getHeight]]
set store_width [um [[$db findMaster $leaf_master] getWidth]]
set store_height [um [[$db findMaster $leaf_master] getHeight]]
set bank_width [um [[$db findMaster $bank_master_name] getWidth]]
set bank_height [um [[$db findMaster $bank_master_name] getHeight]]
if {abs(2 * $feature_height - $store_height) > 1e-6 || abs([um [[$db findMaster $feature_master] getWidth]] - $store_width) > 1e-6} {
  error "floorplan: two $feature_master do not stack to the size of one $leaf_master"
}
set channels [dict create \
  feature [channel_need [lrepeat 4 $feature_master] $store_height] \
  leaf [channel_need [lrepeat 2 $leaf_master] $store_height] \
  bank [channel_need [lrepeat 2 $bank_master_name] $bank_height]]
set feature_channel [dict get $channels feature width]
set leaf_channel [dict get $channels leaf width]
set bank_channel [dict get $channels bank width]

# OUTLINE
# The derivative keeps the 1.0 core height, a whole number of 4.32 um steps
# (row pairs and M4 tracks), and takes its width from the measured netlist
# at the starting utilization, so its long side stays south. Where that
# width leaves the store tier less than its floor for the middle, the core
# widens to the floor, as long as the start utilization stays within the
# floorplan check's tolerance; the fit below fails it otherwise.
set store_tier_width [expr {6 * $store_width + $feature_channel + 2 * $leaf_channel}]
if {[llength $frozen_core] == 2} {
  lassign $frozen_core core_width core_height
  set utilization_width $core_width
} else {
  set core_height [snap_down $kept_core_height 4.32]
  set utilization_width [snap_up [expr {($cell_area + $macro_area) / $utilization / $core_height}] $site_width]
  set core_width [expr {max($utilization_width, [snap_up [expr {$store_tier_width + $store_middle_min}] $site_width])}]
}
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux [expr {$core_ux + $core_margin}]
set die_uy [expr {$core_uy + $core_margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform/openRoad/make_tracks.tcl

proc place_at {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus FIRM
}

# Placement may fill a channel only so far that the hold buffers of its
# macro inputs still find room after clock tree synthesis. The reserve is a
# partial blockage, which the place stage removes before legalization.
proc reserve_channel {inputs x0 x1 y0 y1} {
  global hold_buffers_per_input hold_buffer_area macro_halo
  set row_area [expr {($x1 - $x0 - 2 * $macro_halo) * ($y1 - $y0)}]
  set budget [expr {$inputs * $hold_buffers_per_input * $hold_buffer_area}]
  set density [expr {max(20, min(70, int(100 * (1 - $budget / $row_area))))}]
  create_blockage -region [list $x0 $y0 $x1 $y1] -max_density $density
  return $density
}

# STORE TIER
# Flush with the north edge. The four 42 um feature stores stand in two
# stacks, E over O, face to face at the west edge; the leaf-value stores form
# two pairs at the east edge. The kit's pins are on the west edge of each
# macro, so a west macro is mirrored (MY) to face east.
# The O store stands one macro grid step below the E store, because abutting
# stores put the top pin of one and the bottom pin of the other 48 nm apart on
# M4, and their wires then break the M4 spacing rule.
set store_y [expr {$core_uy - $store_height}]
set stack_gap $macro_grid_y
set feature_o_y [expr {$store_y - $stack_gap}]
set x $core_lx
place_at [dict get $stores fse0] $x [expr {$store_y + $feature_height}] MY
place_at [dict get $stores fso0] $x $feature_o_y MY
set x [expr {$x + $store_width + $feature_channel}]
place_at [dict get $stores fse1] $x [expr {$store_y + $feature_height}] R0
place_at [dict get $stores fso1] $x $feature_o_y R0
set feature_density [reserve_channel [dict get $channels feature inputs] [expr {$x - $feature_channel}] $x $feature_o_y $core_uy]
set store_west_end [expr {$x + $store_width}]

set store_east_start [expr {$core_ux - 4 * $store_width - 2 * $leaf_channel}]
set x $store_east_start
foreach {left right} {lve0 lve1 lvo0 lvo1} {
  place_at [dict get $stores $left] $x $store_y MY
  set x [expr {$x + $store_width + $leaf_channel}]
  place_at [dict get $stores $right] $x $store_y R0
  set leaf_density [reserve_channel [dict get $channels leaf inputs] [expr {$x - $leaf_channel}] $x $store_y $core_uy]
  set x [expr {$x + $store_width}]
}
set store_middle [expr {$store_east_start - $store_west_end}]

# BANK TIER
# The gap between the tiers takes a third of the height left beside the bank
# tier, at least the floor, in whole 2.16 um steps; the south band the rest.
set room [expr {$store_y - $core_ly - $bank_height}]
set tier_gap [snap_up [expr {max($tier_gap_min, $room / 3.0)}] $macro_grid_y]
set south_band [snap_down [expr {$room - $tier_gap}] $macro_grid_y]
set bank_y [expr {$core_ly + $south_band}]
# The gap is least under the feature stacks.
set tier_gap [expr {$feature_o_y - $bank_y - $bank_height}]

# Four face-to-face pairs, bank E west and bank O east, each lane flush with
# its core edge. The middle holds compare, row registers, BIST and select.
set x $core_lx
foreach {left right} {e0 e1 e2 e3} {
  place_at [dict get $banks $left] $x $bank_y MY
  set x [expr {$x + $bank_width + $bank_channel}]
  place_at [dict get $banks $right] $x $bank_y R0
  set bank_density [reserve_channel [dict get $channels bank inputs] [expr {$x - $bank_channel}] $x $bank_y [expr {$bank_y + $bank_height}]]
  set x [expr {$x + $bank_width}]
}
set bank_west_end $x
set bank_east_start [expr {$core_ux - 4 * $bank_width - 2 * $bank_channel}]
set x $bank_east_start
foreach {left right} {o0 o1 o2 o3} {
  place_at [dict get $banks $left] $x $bank_y MY
  set x [expr {$x + $bank_width + $bank_channel}]
  place_at [dict get $banks $right] $x $bank_y R0
  reserve_channel [dict get $channels bank inputs] [expr {$x - $bank_channel}] $x $bank_y [expr {$bank_y + $bank_height}]
  set x [expr {$x + $bank_width}]
}
set bank_middle [expr {$bank_east_start - $bank_west_end}]

# SOUTH BAND CONTENTS
# The units that meet the south pins: the registers named for them and the
# logic of their input cones, back to the next register, macro or port.
# Cells in more than one cone count once.
set band_units {u_core.u_ingest.* u_core.u_feature_loader.* u_core.u_leaf_loader.* u_core.u_score_out.* u_ring.*}
proc is_register {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK GCLK}} { return 1 }
  }
  return 0
}
set band_cells {}
set band_area 0.0
set queue {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { continue }
  foreach pattern $band_units {
    if {[string match $pattern [$inst getName]]} {
      dict set band_cells [$inst getName] 1
      set band_area [expr {$band_area + [master_area $master]}]
      lappend queue $inst
      break
    }
  }
}
while {[llength $queue]} {
  set inst [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL"} { continue }
    foreach driver [$net getITerms] {
      if {[$driver getIoType] ne "OUTPUT"} { continue }
      set source [$driver getInst]
      set master [$source getMaster]
      if {[$master isBlock] || [is_register $master] || [dict exists $band_cells [$source getName]]} { continue }
      dict set band_cells [$source getName] 1
      set band_area [expr {$band_area + [master_area $master]}]
      lappend queue $source
    }
  }
}
set band_rows [expr {$core_width * $south_band}]
set band_density [expr {$band_area / $band_rows}]

# SPARE CELLS
# The 1.2 plan, at most 1.5% of the logic cells: a small cluster in every
# pin channel, beside the macro wrappers, and full clusters for the rest.
set channel_count 7
set small_cluster_area 0.0
foreach name $spare_channel_cluster {
  set small_cluster_area [expr {$small_cluster_area + [area_of ${name}_ASAP7_75t_R]}]
}
set spare_cells [expr {int(ceil($spare_share * $logic_cells))}]
set spare_area [expr {$spare_cells * $cell_area / $logic_cells}]

# CHANNEL FILL
# The wrapper muxes, the hold buffer budget and a small spare cluster over
# the rows of each channel. It must stay within the placement density.
proc channel_fill_of {kind} {
  global channels per_input_area per_output_area macro_halo small_cluster_area
  set need [dict get $channels $kind]
  set rows [expr {([dict get $need width] - 2 * $macro_halo) * [dict get $need length]}]
  set cells [expr {[dict get $need inputs] * $per_input_area + [dict get $need outputs] * $per_output_area}]
  return [expr {($cells + $small_cluster_area) / $rows}]
}

# PIN ACCESS
# Pitch of each edge's ports over the span that pins.tcl gives them, in
# tracks of the pin layer, before the supply straps take their share.
set port_counts {south 0 north 0 west 0 east 0}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  if {[string match rr_out_* $name]} {
    dict incr port_counts east
  } elseif {[regexp {^(rr_clk|rr_rst_n|rr_in_.*)$} $name]} {
    dict incr port_counts west
  } elseif {[regexp {^(tck|tms|tdi|tdo|trst_n|test_mode|scan_en|scan_in.*|scan_out.*)$} $name]} {
    dict incr port_counts north
  } else {
    dict incr port_counts south
  }
}
set vertical_pitch [um [[$tech findLayer $pin_layer_vertical] getPitch]]
set horizontal_pitch [um [[$tech findLayer $pin_layer_horizontal] getPitch]]
set spans [dict create \
  south [list [expr {$core_width - 2.0}] $vertical_pitch] \
  north [list [expr {$store_middle - 2.0}] $vertical_pitch] \
  west [list [expr {$south_band - 2.0}] $horizontal_pitch] \
  east [list [expr {$south_band - 2.0}] $horizontal_pitch]]

# FIT
set utilization_now [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set lines {}
set misses {}
lappend lines [format "die %.3f x %.3f um (%.0f um2), core %.3f x %.3f um" \
  $die_ux $die_uy [expr {$die_ux * $die_uy}] $core_width $core_height]
lappend lines [format "cell area %.1f um2, macro area %.1f um2, utilization %.1f %%" \
  $cell_area $macro_area [expr {100 * $utilization_now}]]
lappend lines [format "logic cells %d" $logic_cells]
lappend lines [format "core width %.3f um at %.1f %% utilization, %.3f um with the store tier middle at its floor" \
  $utilization_width [expr {100 * $utilization}] [expr {$store_tier_width + $store_middle_min}]]
if {$utilization_now < $utilization - $floorplan_utilization_tolerance} { lappend misses "start utilization" }
dict for {kind need} $channels {
  lappend lines [format "%s channel %.2f um (cells %.2f, routes %.2f, %d pins, %d inputs)" \
    $kind [dict get $need width] [dict get $need cells] [dict get $need routes] [dict get $need pins] [dict get $need inputs]]
}
lappend lines [format "channel reserve: feature %d%%, leaf %d%%, bank %d%% placement density" \
  $feature_density $leaf_density $bank_density]
foreach kind {feature leaf bank} {
  set fill [channel_fill_of $kind]
  lappend lines [format "%s channel fill with the hold buffer budget and a spare cluster %.1f %% (at most %.0f %%)" \
    $kind [expr {100 * $fill}] [expr {100 * $place_density}]]
  if {$fill > $place_density} { lappend misses "$kind channel fill" }
}
lappend lines [format "store tier middle %.2f um (at least %.2f), bank tier middle %.2f um" \
  $store_middle $store_middle_min $bank_middle]
if {$store_middle < $store_middle_min} { lappend misses "store tier middle" }
if {$bank_middle < 0} { lappend misses "bank tier" }
lappend lines [format "tier gap %.2f um (at least %.2f)" $tier_gap $tier_gap_min]
if {$tier_gap < $tier_gap_min} { lappend misses "tier gap" }
lappend lines [format "south band %.2f um (at least %.2f), %.0f um2" $south_band $south_band_min $band_rows]
if {$south_band < $south_band_min} { lappend misses "south band height" }
lappend lines [format "south band contents %.0f um2 in %d cells (ingest, loaders, ring stop, score output), density %.1f %% (at most %.0f %%)" \
  $band_area [dict size $band_cells] [expr {100 * $band_density}] [expr {100 * $place_density}]]
if {$band_density > $place_density} { lappend misses "south band contents" }
lappend lines [format "spares %d cells, about %.0f um2: %d channel clusters of %.2f um2, the rest in full clusters" \
  $spare_cells $spare_area $channel_count $small_cluster_area]
dict for {edge span} $spans {
  lassign $span length track_pitch
  set count [dict get $port_counts $edge]
  set pitch [expr {$length / max(1, $count)}]
  lappend lines [format "%s pins %d at %.3f um (%.1f tracks of %.3f um)" $edge $count $pitch [expr {$pitch / $track_pitch}] $track_pitch]
  if {$pitch < 2 * $track_pitch} { lappend misses "$edge pin access" }
}

file mkdir $build/reports
foreach file [list $build/reports/floorplan_fit.rpt $build/floorplan.rpt] {
  set report [open $file w]
  puts $report [join $lines \n]
  close $report
}
puts [join $lines \n]
if {[llength $misses]} {
  error "floorplan: the derivative's tiers miss a floor: [join $misses {, }]"
}

stage_hook floorplan_post
write_checkpoint_views floorplan
