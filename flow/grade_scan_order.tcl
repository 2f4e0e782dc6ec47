source [file dirname [info script]]/settings.tcl

# GRADE: SYNCHRONIZER STAGES IN THE CHAINS
# The stitch keeps a chain from ending on the first stage of a synchronizer,
# but a group of flops on a minority tree can still end on one, and the
# lockup latch into the next tree then loads that stage with a live pin. Such
# a first stage changes places with the flop before it on the same tree, so
# that it passes its bit to a scan input only, which test mode alone selects.
# It reads the placed database with its lockup latches, from the folder of
# the lockup stage, and that stage's chain list.
set lockups $build/lockups
read_lefs
read_db $lockups/eco1_scan.odb
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# CHAIN LIST
set header {}
set elements {}
set list_file [open $lockups/scan_chains.txt]
while {[gets $list_file line] >= 0} {
  if {[string index $line 0] eq "#" || [string match "chain\t*" $line]} {
    lappend header $line
  } elseif {$line ne ""} {
    lappend elements [split $line \t]
  }
}
close $list_file

proc output_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "grade_scan_order: [$inst getName]/$pin drives no net" }
  return $net
}

# SWAPS
set report [open $reports/scan_order.rpt w]
set swaps 0
for {set i 1} {$i < [llength $elements] - 1} {incr i} {
  lassign [lindex $elements $i] chain position kind name root
  if {$kind ne "flop" || ![matches_any $name $scan_sync_first]} { continue }
  set next [lindex $elements [expr {$i + 1}]]
  if {[lindex $next 2] ne "lockup"} { continue }

  # The nearest flop of its tree before it that is not a first stage itself,
  # since two first stages can stand next to each other.
  set other_index [expr {$i - 1}]
  while {1} {
    lassign [lindex $elements $other_index] before_chain before_position before_kind before_name before_root
    if {$other_index < 0 || $before_chain ne $chain || $before_kind ne "flop" || $before_root ne $root} {
      error "grade_scan_order: $name feeds [lindex $next 3] and has no flop of its tree before it"
    }
    if {![matches_any $before_name $scan_sync_first]} { break }
    incr other_index -1
  }

  # ... -> other -> first stage -> lockup becomes ... -> first stage -> other -> lockup, and
  # any first stages between the two keep their places.
  set first [$block findInst $name]
  set other [$block findInst $before_name]
  set latch [$block findInst [lindex $next 3]]
  if {$first eq "NULL" || $other eq "NULL" || $latch eq "NULL"} {
    error "grade_scan_order: $name, $before_name or [lindex $next 3] is not in the design"
  }
  set into_other [[$other findITerm SI] getNet]
  set from_other [output_net $other QN]
  set into_first [[$first findITerm SI] getNet]
  set from_first [output_net $first QN]
  if {$other_index == $i - 1} {
    foreach iterm [list [$other findITerm SI] [$first findITerm SI] [$latch findITerm D]] { $iterm disconnect }
    [$first findITerm SI] connect $into_other
    [$other findITerm SI] connect $from_first
    [$latch findITerm D] connect $from_other
  } else {
    set after_other [$block findInst [lindex [lindex $elements [expr {$other_index + 1}]] 3]]
    foreach iterm [list [$other findITerm SI] [$first findITerm SI] [$after_other findITerm SI] [$latch findITerm D]] {
      $iterm disconnect
    }
    [$first findITerm SI] connect $into_other
    [$after_other findITerm SI] connect $from_first
    [$other findITerm SI] connect $into_first
    [$latch findITerm D] connect $from_other
  }

  lset elements $other_index 3 $name
  lset elements $i 3 $before_name
  puts $report "chain $chain: $name moved before $before_name, ahead of [lindex $next 3]"
  incr swaps
}
puts $report "first synchronizer stages moved $swaps"
close $report
puts "grade_scan_order: $swaps first synchronizer stages moved"

set list_file [open $build/scan_chains_ordered.txt w]
lappend header "# Synchronizer first stages moved ahead of a lockup latch by flow/grade_scan_order.tcl: $swaps."
puts $list_file [join [concat $header [lmap element $elements { join $element \t }]] \n]
close $list_file

write_checkpoint_views scan_order
