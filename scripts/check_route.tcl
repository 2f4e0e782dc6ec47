source [file dirname [info script]]/../flow/settings.tcl
# A mode session times one corner (CHECK_CORNER), as the sign-off does: with
# both corners in one session, the port paths, whose budgets count from a
# register's clock, read 2 ps worse at SS than with one corner loaded.
if {[info exists ::env(CHECK_CORNER)]} {
  if {![dict exists $corners $::env(CHECK_CORNER)]} {
    puts "FAIL: CHECK_CORNER names no corner of the settings: $::env(CHECK_CORNER)"
    exit 1
  }
  set corners [dict filter $corners key $::env(CHECK_CORNER)]
}

foreach name {CHECK_DEF CHECK_SPEF CHECK_DRC_REPORT CHECK_PENDING CHECK_CONFIG} {
  if {![info exists ::env($name)] || [llength $::env($name)] == 0} {
    puts "FAIL: $name names no file"
    exit 1
  }
  foreach file $::env($name) {
    if {![file readable $file]} {
      puts "FAIL: $name: cannot read $file"
      exit 1
    }
  }
}
set def_file $::env(CHECK_DEF)
set spef_file $::env(CHECK_SPEF)
set reports $build/reports
file mkdir $reports

# RESULTS
set out stdout
set failed 0
set details {}
proc detail {text} {
  if {[llength $::details] < 5} { lappend ::details $text }
}
proc result {item figure verdict} {
  puts $::out [format "%-34s %-22s %s" $item $figure $verdict]
  foreach text $::details { puts $::out "    $text" }
  set ::details {}
  if {$verdict eq "FAIL"} { set ::failed 1 }
}

# PENDING LIST
# Rows are NAME:CHECK or NAME:CHECK:ITEM followed by the reason, with * allowed
# in NAME and ITEM. A row without an item covers every item of its check.
set pending_rows {}
set pending [open $::env(CHECK_PENDING)]
while {[gets $pending line] >= 0} {
  set line [string trim $line]
  if {$line ne "" && [string index $line 0] ne "#"} { lappend pending_rows [lindex [split $line] 0] }
}
close $pending

proc pending_row {check item} {
  foreach row $::pending_rows {
    set parts [split $row :]
    if {[llength $parts] < 2 || ![string match [lindex $parts 0] $::top] || [lindex $parts 1] ne $check} { continue }
    if {[llength $parts] == 2 || [string match [join [lrange $parts 2 end] :] $item]} { return $row }
  }
  return ""
}

proc judged {check item missed} {
  if {!$missed} { return PASS }
  set row [pending_row $check $item]
  if {$row eq ""} { return FAIL }
  detail "pending: $row"
  return PENDING
}

# GATE CELL LIBERTY
# The kit's clock gate cells make the arc from CLK to GCLK of the open gate
# conditional on ENA or SE. With scan_en held at 1 by case analysis the timer
# then loses the rising edge of tck at u_cap_gate_core, which left 11,617
# endpoints unconstrained in shift mode. The modes are therefore timed with
# copies of the sequential Liberty in which that arc has no condition.
set liberty_dir $build/check_route/liberty
set open_gate_condition {(ENA) + (!ENA * SE)}

proc liberty_file {group vt tag} {
  global platform liberty_dates liberty_dir
  set name [expr {$vt eq "SL" ? "SLVT" : "${vt}VT"}]
  set file $platform/lib/NLDM/asap7sc7p5t_${group}_${name}_${tag}_nldm_[dict get $liberty_dates $group].lib
  if {$group eq "SEQ"} { return $liberty_dir/[file tail $file] }
  if {![file exists $file]} { return $file.gz }
  return $file
}

proc write_gate_copy {target} {
  set source $::platform/lib/NLDM/[file tail $target]
  if {![file exists $source]} {
    set input [open $source.gz]
    zlib push gunzip $input
  } else {
    set input [open $source]
  }
  set output [open $target w]
  set in_gclk 0
  set in_timing 0
  set dropped 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*pin\s*\(\s*"?(\w+)"?\s*\)} $line -> pin]} {
      set in_gclk [expr {$pin eq "GCLK"}]
      set in_timing 0
    } elseif {[regexp {^\s*(timing|internal_power|cell)\s*\(} $line -> group]} {
      set in_timing [expr {$group eq "timing"}]
    }
    if {$in_gclk && $in_timing && [regexp {^\s*when\s*:\s*"([^"]*)"} $line -> condition]
        && $condition eq $::open_gate_condition} {
      incr dropped
      continue
    }
    puts $output $line
  }
  close $input
  close $output
  return $dropped
}

# MODE SESSION
# Each mode and corner is timed in a session of its own, the modes of a corner
# side by side. The script starts itself once a mode and corner with CHECK_MODE
# and CHECK_CORNER set, and the first session collects the results.
if {[info exists ::env(CHECK_MODE)]} {
  set mode $::env(CHECK_MODE)
  set session_tag [join [dict values $corners] ,]
  set out [open $::env(CHECK_RESULTS) w]
  set_thread_count $::env(CHECK_THREADS)
  read_lefs
  define_corners {*}[dict keys $corners]
  dict for {corner tag} $corners {
    foreach vt $cell_vts {
      foreach group [dict keys $liberty_dates] {
        read_liberty -corner $corner [liberty_file $group $vt $tag]
      }
    }
    foreach macro $macro_masters {
      read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
  }
  read_def $def_file
  foreach corner [dict keys $corners] {
    read_spef -corner $corner $spef_file
  }

  # The SDC is read after the parasitics with the tree marked as built, as
  # the flow and the sign-off read it, so that port budgets count from the
  # same register.
  set ::clock_tree_built 1
  set unmatched 0
  foreach sdc $::env(CHECK_SDC) {
    if {[catch {tee -quiet -variable sdc_text [list read_sdc $sdc]} message]} {
      detail $message
      result "sdc/$mode read" "[file tail $sdc] unread" FAIL
      close $out
      exit 1
    }
    foreach line [split $sdc_text \n] {
      if {[regexp -nocase {not found|no match|matches nothing|does nothing|lists? is empty} $line]} {
        incr unmatched
        detail [string trim $line]
      }
    }
  }
  result "sdc/$mode/$session_tag unmatched" $unmatched [expr {$unmatched ? "FAIL" : "PASS"}]
  set_propagated_clock [all_clocks]

  # UNCONSTRAINED ENDPOINTS
  # check_setup also lists an endpoint that only a set_max_delay from an
  # asynchronous input reaches, since it has no clocked required time. The
  # sign-off takes that bound as its constraint, so such an endpoint counts as
  # constrained when a bounded path to it is found, and fails otherwise.
  tee -quiet -variable setup_text {check_setup -verbose -unconstrained_endpoints}
  set endpoints 0
  set listed 0
  set bounded 0
  set unread 0
  foreach line [split $setup_text \n] {
    if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?} $line -> count]} {
      set endpoints $count
    } elseif {[regexp {^\s+(\S+)$} $line -> pin]} {
      incr listed
      set found [get_pins -quiet [string map {\\ {}} $pin]]
      set path_text ""
      if {[llength $found] == 1} {
        tee -quiet -variable path_text [list report_checks -to $found -path_delay max -format end]
      }
      if {[regexp {\(MET\)|\(VIOLATED\)} $path_text]} {
        incr bounded
        detail "$pin (bounded by a maximum delay)"
      } else {
        detail $pin
      }
    } elseif {[string trim $line] ne ""} {
      detail "unread: $line"
      incr unread
    }
  }
  set open [expr {$endpoints - $bounded}]
  if {$unread || $listed != $endpoints} {
    result "unconstrained/$mode/$session_tag" "$unread lines unread, $listed of $endpoints endpoints listed" FAIL
  } else {
    result "unconstrained/$mode/$session_tag" "$open endpoints ($bounded bounded by a maximum delay)" [expr {$open ? "FAIL" : "PASS"}]
  }

  # SLACK
  # Items are named as the sign-off names them (setup/MODE/CORNER), so that
  # one pending row covers both.
  dict for {corner tag} $corners {
    set scene [sta::find_scene $corner]
    foreach {side path} {setup max hold min} {
      set slack [sta::time_sta_ui [sta::worst_slack_scene $scene $path]]
      set item $side/$mode/$tag
      if {abs($slack) > 1e20} {
        result "slack $item" "no path timed" FAIL
      } else {
        result "slack $item" [format "%+.1f ps" $slack] [judged slack $item [expr {$slack < 0}]]
      }
    }
  }
  close $out
  exit 0
}

# MODES
# Modes and their SDC files come from the sign-off configuration, so that CI
# times every mode that the sign-off times.
set config [open $::env(CHECK_CONFIG)]
set modes {}
set in_mode 0
while {[gets $config line] >= 0} {
  if {[regexp {^\s*\[} $line]} {
    set in_mode [regexp {^\s*\[\[mode\]\]} $line]
    if {$in_mode} { set mode_name "" }
  }
  if {!$in_mode} { continue }
  if {[regexp {^\s*name\s*=\s*"([^"]+)"} $line -> mode_name]} { dict set modes $mode_name {} }
  if {[regexp {^\s*sdc\s*=\s*\[(.*)\]} $line -> files] && $mode_name ne ""} {
    dict set modes $mode_name [regexp -all -inline {[^",\s]+} $files]
  }
}
close $config
if {[dict size $modes] == 0} {
  puts "FAIL: no mode in $::env(CHECK_CONFIG)"
  exit 1
}
dict for {mode sdc_files} $modes {
  if {[llength $sdc_files] == 0} {
    puts "FAIL: mode $mode has no SDC on one line of $::env(CHECK_CONFIG)"
    exit 1
  }
}

file mkdir $liberty_dir
dict for {corner tag} $corners {
  foreach vt $cell_vts {
    set copy [liberty_file SEQ $vt $tag]
    if {[write_gate_copy $copy] == 0} {
      puts "FAIL: [file tail $copy] has no clock gate arc with the condition $open_gate_condition"
      exit 1
    }
  }
}

# The modes of a corner share the thread budget, and the corners run one
# after the other. Each shell prints only the exit status, so its pipe cannot
# fill while this session checks the layout.
set mode_threads [expr {max(1, $threads / [dict size $modes])}]
set mode_time_limit 2400
set script [file normalize [info script]]
set session_keys {}
foreach corner [dict keys $corners] {
  dict for {mode sdc_files} $modes {
    lappend session_keys [list $corner $mode $sdc_files]
  }
}
proc start_session {key} {
  global reports mode_threads mode_time_limit script sessions results_file log_file
  lassign $key corner mode sdc_files
  set results_file($mode/$corner) $reports/check_route_${mode}_$corner.txt
  set log_file($mode/$corner) $reports/check_route_${mode}_$corner.log
  file delete $results_file($mode/$corner)
  set sessions($mode/$corner) [open |[list env CHECK_MODE=$mode CHECK_CORNER=$corner CHECK_SDC=$sdc_files \
    CHECK_RESULTS=$results_file($mode/$corner) CHECK_THREADS=$mode_threads \
    sh -c {timeout "$0" openroad -no_init -exit "$1" > "$2" 2>&1; echo $?} \
    $mode_time_limit $script $log_file($mode/$corner)] r]
}
# The first corner's sessions start now; the next corner's start once the
# last results are read below.
foreach key $session_keys {
  if {[lindex $key 0] eq [lindex [dict keys $corners] 0]} { start_session $key }
}

read_lefs
read_def $def_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# MACROS
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] == 0} {
  result "macros" "none in the DEF" FAIL
}
set unplaced 0
foreach inst $macros {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
    detail [$inst getName]
  }
}
result "macros unplaced" "$unplaced of [llength $macros]" [expr {$unplaced ? "FAIL" : "PASS"}]
set outside 0
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    incr outside
    detail "[$inst getName] reaches to ([expr {[$box xMax] / double($dbu)}], [expr {[$box yMax] / double($dbu)}]) um"
  }
}
result "macros outside the die" "$outside of [llength $macros]" [expr {$outside ? "FAIL" : "PASS"}]
set off_grid 0
foreach inst $macros {
  set box [$inst getBBox]
  set off 0
  foreach value [list {*}[$inst getOrigin] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {$value % $grid != 0} { set off 1 }
  }
  if {$off} {
    incr off_grid
    detail [$inst getName]
  }
}
result "macros off the grid" "$off_grid of [llength $macros]" [expr {$off_grid ? "FAIL" : "PASS"}]
set overlaps 0
foreach first $macros {
  foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      incr overlaps
      detail "[$first getName] and [$second getName]"
    }
  }
}
result "macros overlapping" "$overlaps pairs" [expr {$overlaps ? "FAIL" : "PASS"}]

# SUPPLY
# Every power and ground pin must be on a supply net of its own kind, and the
# shapes of each supply net must form one grid that reaches its pins.
set supply_pins 0
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} { continue }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr unconnected
      detail "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result "supply pins unconnected" "$unconnected of $supply_pins" [expr {$unconnected || !$supply_pins ? "FAIL" : "PASS"}]
set supply_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { lappend supply_nets [$net getName] }
}
if {[llength $supply_nets] == 0} {
  result "supply nets" "none in the DEF" FAIL
}
foreach net_name $supply_nets {
  # The block has no supply ports, because the bumps land on its top straps.
  # The grid check stops with an error on the first net that falls apart, and
  # its marker file then counts the loose shapes.
  set markers $reports/check_route_grid_$net_name.rpt
  file delete $markers
  if {[catch {tee -quiet -variable grid_text [list check_power_grid -net $net_name -dont_require_terminals \
      -error_file $markers]} connected]} {
    detail $connected
    set connected 0
  }
  set loose 0
  if {[file exists $markers]} {
    set marker_file [open $markers]
    set loose [regexp -all -line {^violation type:} [read $marker_file]]
    close $marker_file
  }
  if {$connected == 1 && $loose == 0} {
    result "supply $net_name grid" "connected" PASS
  } else {
    if {$loose} { detail "markers in $markers" }
    result "supply $net_name grid" "$loose loose shapes" FAIL
  }
}

# SIGNAL ROUTES
set signal_nets 0
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
  incr signal_nets
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    detail [$net getName]
  }
}
result "signal nets unrouted" "$unrouted of $signal_nets" [expr {$unrouted || !$signal_nets ? "FAIL" : "PASS"}]

# ROUTER VIOLATIONS
# Each of the router's reports holds one marker a violation, with its sources
# and box on the lines below it. An empty report is a clean route.
set violations 0
set unread 0
foreach file $::env(CHECK_DRC_REPORT) {
  set drc_file [open $file]
  while {[gets $drc_file line] >= 0} {
    if {[regexp {^violation type:\s*(.*)$} $line -> kind]} {
      if {[incr violations] == 1} { detail "first: $kind in [file tail $file]" }
    } elseif {![regexp {^\s+(srcs|bbox|congestion information|comment)\y} $line] && [string trim $line] ne ""} {
      incr unread
      detail "unread: $line"
    }
  }
  close $drc_file
}
if {$unread} {
  result "router violations" "$unread lines unread" FAIL
} else {
  result "router violations" $violations [judged route drc [expr {$violations > 0}]]
}

# MODE RESULTS
# A mode and corner pass only with every item of them present.
set mode_items 4
foreach corner [dict keys $corners] {
  dict for {mode sdc_files} $modes {
    if {![info exists sessions($mode/$corner)]} {
      foreach key $session_keys {
        if {[lindex $key 0] eq $corner} { start_session $key }
      }
    }
  }
  dict for {mode sdc_files} $modes {
    set name $mode/$corner
    if {[gets $sessions($name) status] < 0} { set status "no status" }
    if {[catch {close $sessions($name)} message]} { set status $message }
    set items 0
    if {[file exists $results_file($name)]} {
      set results [open $results_file($name)]
      while {[gets $results line] >= 0} {
        puts $line
        if {[string match " *" $line]} { continue }
        incr items
        if {[regexp {\sFAIL$} $line]} { set failed 1 }
      }
      close $results
    }
    if {$status ne "0" || $items != $mode_items} {
      detail "see $log_file($name)"
      result "mode $mode at $corner" "[expr {$status eq "124" ? "timed out" : "exit $status"}], $items of $mode_items items" FAIL
    }
  }
}
exit $failed
