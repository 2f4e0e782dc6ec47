source [file dirname [info script]]/../flow/settings.tcl

read_lefs
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set failures {}
proc fail {text} { lappend ::failures $text }

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# Walks back from a net over buffers and inverters. Returns the first other
# driver (an instance pin or a port) and the number of inversions.
proc net_source {net} {
  set inversions 0
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      set port [lindex [$net getBTerms] 0]
      if {$port eq ""} { return [list none $inversions] }
      return [list [list port [$port getName]] $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^BUF|^HB} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } else {
      return [list [list pin [$inst getName] [[$driver getMTerm] getName]] $inversions]
    }
  }
  return [list none $inversions]
}

proc source_of {iterm} {
  return [net_source [$iterm getNet]]
}

proc read_chains {file} {
  set chains {}
  set list_file [open $file]
  foreach line [split [read $list_file] \n] {
    if {$line eq "" || [string index $line 0] eq "#" || [string match chain\t* $line]} { continue }
    lassign [split $line \t] chain position kind name root inverted
    dict lappend chains $chain [list $position $kind $name $root $inverted]
  }
  close $list_file
  return $chains
}

# Each hop runs from one flop to the next flop of its chain, with a flag for a
# lockup between them.
proc chain_hops {chains} {
  set hops {}
  dict for {chain elements} $chains {
    set previous ""
    set latched 0
    foreach element $elements {
      lassign $element position kind name
      if {$kind eq "port"} {
        set previous ""
      } elseif {$kind eq "lockup"} {
        set latched 1
      } else {
        if {$previous ne ""} { lappend hops [list $chain $position $previous $name $latched] }
        set previous $name
        set latched 0
      }
    }
  }
  return $hops
}

proc center_of {inst} {
  set box [$inst getBBox]
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Spare flops stand in the chain list as comment lines
# '# spare<TAB>INSTANCE<TAB>CLUSTER<TAB>TIE NET', which other readers pass over.
proc read_spares {file} {
  set spares {}
  set list_file [open $file]
  foreach line [split [read $list_file] \n] {
    if {[string match "# spare\t*" $line]} {
      lassign [split $line \t] - name cluster tie
      dict set spares $name [list $cluster $tie]
    }
  }
  close $list_file
  return $spares
}

# CHAIN LIST
set chains [read_chains $::env(CHECK_CHAINS)]
set spares [read_spares $::env(CHECK_CHAINS)]
if {[dict size $chains] != $scan_chain_count} {
  fail "[dict size $chains] chains listed, $scan_chain_count expected"
}

# CHAINS IN THE NETLIST
set listed {}
set lengths {}
dict for {chain elements} $chains {
  set flops 0
  set previous ""
  set previous_root ""
  foreach element $elements {
    lassign $element position kind name root inverted
    if {$kind eq "port"} {
      if {$previous eq ""} {
        if {$name ne "scan_in\[$chain\]"} { fail "chain $chain starts at $name" }
        set previous [list port $name]
        set previous_inverted $inverted
        continue
      }

      # The end must pass an AND gate that test_mode opens, then reach the port.
      if {$name ne "scan_out\[$chain\]"} { fail "chain $chain ends at $name" }
      set port [$block findBTerm $name]
      if {$port eq "NULL"} { fail "chain $chain: no port $name"; continue }
      set gate_pin [lindex [net_source [$port getNet]] 0]
      set gate_inst [expr {[lindex $gate_pin 0] eq "pin" ? [$block findInst [lindex $gate_pin 1]] : "NULL"}]
      if {$gate_inst eq "NULL" || ![string match AND2* [[$gate_inst getMaster] getName]]} {
        fail "chain $chain: $name is not driven by an AND gate"
        continue
      }
      set gate_inputs {}
      foreach pin {A B} {
        lappend gate_inputs [lindex [source_of [$gate_inst findITerm $pin]] 0]
      }
      if {[list port test_mode] ni $gate_inputs} {
        fail "chain $chain: the gate of $name is not opened by test_mode"
      }
      if {$previous ni $gate_inputs} {
        fail "chain $chain: the gate of $name does not read the last element"
      }
      continue
    }

    set inst [$block findInst $name]
    if {$inst eq "NULL"} { fail "chain $chain: no instance $name"; continue }
    set master [[$inst getMaster] getName]
    set input [expr {$kind eq "flop" ? "SI" : "D"}]
    lassign [source_of [$inst findITerm $input]] source inversions
    if {$source ne $previous} {
      fail "chain $chain position $position: $name/$input is driven by [lrange $source 1 end], not by [lrange $previous 1 end]"
    }
    set expected [expr {($previous_inverted + ([lindex $previous 0] eq "pin" && [lindex $previous 2] eq "QN") + $inversions) % 2}]
    if {$expected != $inverted} {
      fail "chain $chain position $position: inversion $inverted listed, $expected found"
    }
    if {[dict exists $spares $name]} { fail "chain $chain position $position: the spare flop $name is in a chain" }
    if {$kind eq "flop"} {
      if {![string match SDFH* $master]} { fail "chain $chain: $name is a $master" }
      if {[matches_any $name $scan_keep_out]} { fail "chain $chain: $name is kept out of scan" }
      if {$previous_root ne "" && $root ne $previous_root && [lindex $previous 0] eq "pin" && [lindex $previous 2] eq "QN"} {
        fail "chain $chain position $position: $name follows another clock tree without a lockup"
      }
      dict incr listed $name
      incr flops
      set previous [list pin $name QN]
      set previous_root $root
    } else {
      if {![string match DLL* $master]} { fail "chain $chain: lockup $name is a $master" }
      set previous [list pin $name Q]
    }
    set previous_inverted $inverted
  }
  set last_flop [lindex [lsearch -all -inline -index 1 $elements flop] end 2]
  if {[matches_any $last_flop $scan_sync_first]} {
    fail "chain $chain ends on the synchronizer stage $last_flop"
  }
  lappend lengths $flops
}

# EVERY SCAN FLOP ONCE
# A spare flop is in no chain, and every input of it (CLK, SE, SI and D) is on
# its cluster's tie net, driven by a TIELO with no inversion on the way.
set scan_flops 0
set spare_flops 0
set spare_failures [llength $failures]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
  set name [$inst getName]
  if {[dict exists $spares $name]} {
    incr spare_flops
    if {[dict exists $listed $name]} { continue }
    lassign [dict get $spares $name] cluster tie
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} { continue }
      set pin [$mterm getName]
      set net [$iterm getNet]
      if {$net eq "NULL"} { fail "spare flop $name: $pin is open, not tied low"; continue }
      lassign [net_source $net] source inversions
      set tie_inst [expr {[lindex $source 0] eq "pin" ? [$block findInst [lindex $source 1]] : "NULL"}]
      if {$tie_inst eq "NULL" || ![string match TIELO* [[$tie_inst getMaster] getName]] || $inversions % 2} {
        fail "spare flop $name: $pin is on [$net getName], not tied low"
      } elseif {[$net getName] ne $tie} {
        fail "spare flop $name: $pin is on [$net getName], not on its cluster's tie net $tie"
      }
    }
    continue
  }
  incr scan_flops
  if {[string match spare_* $name]} {
    fail "$name is named as a spare but is not listed as a spare flop"
  } elseif {![dict exists $listed $name]} {
    fail "$name is in no chain"
  } elseif {[dict get $listed $name] > 1} {
    fail "$name is listed [dict get $listed $name] times"
  }
}
dict for {name fields} $spares {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
    fail "spare flop $name of the chain list is no scan flop of the layout"
  }
}
if {[dict size $spares] > 0} {
  set spare_failures [expr {[llength $failures] - $spare_failures}]
  if {$spare_failures == 0} {
    puts "$spare_flops spare flops, in no chain, all inputs tied low"
  } else {
    puts "$spare_flops spare flops, $spare_failures faults among them"
  }
}

# LENGTHS
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {100.0 * ($longest - $shortest) / $longest}]
puts "chains [llength $lengths], $scan_flops scan flops, lengths $shortest to $longest ([format %.2f $spread]% apart)"
if {$longest - $shortest > 0.01 * $longest} {
  fail "chain lengths differ by more than 1%"
}

# HOP LENGTHS
# The stitch puts a lockup wherever two flops of one tree lie more than
# scan_lockup_distance apart. Hops of the chain list given in
# CHECK_START_CHAINS are left out of the rule where CHECK_HOP_SCOPE is new,
# so that an ECO can be held to it without the hops that it did not touch.
set hop_scope [expr {[info exists ::env(CHECK_HOP_SCOPE)] ? $::env(CHECK_HOP_SCOPE) : "all"}]
set start_hops {}
if {$hop_scope eq "new"} {
  if {![info exists ::env(CHECK_START_CHAINS)] || ![file readable $::env(CHECK_START_CHAINS)]} {
    fail "hop scope new needs a readable chain list in CHECK_START_CHAINS"
  } else {
    foreach hop [chain_hops [read_chains $::env(CHECK_START_CHAINS)]] {
      dict set start_hops [lrange $hop 2 4] 1
    }
    if {[dict size $start_hops] == 0} { fail "no hop in $::env(CHECK_START_CHAINS)" }
  }
} elseif {$hop_scope ne "all"} {
  fail "hop scope $hop_scope is neither all nor new"
}
# Long hops pass as listed only where CHECK_HOP_PENDING names a row of the
# pending list in CHECK_PENDING.
set hops_listed 0
set listed_hops {}
if {[info exists ::env(CHECK_HOP_PENDING)]} {
  if {![info exists ::env(CHECK_PENDING)] || ![file readable $::env(CHECK_PENDING)]} {
    fail "CHECK_HOP_PENDING is set, but there is no readable pending list in CHECK_PENDING"
  } else {
    set pending [open $::env(CHECK_PENDING)]
    foreach line [split [read $pending] \n] {
      if {[lindex [split [string trim $line]] 0] eq $::env(CHECK_HOP_PENDING)} { set hops_listed 1 }
    }
    close $pending
    if {!$hops_listed} { fail "$::env(CHECK_HOP_PENDING) is not a row of $::env(CHECK_PENDING)" }
  }
}
set hop_count 0
set latched_hops 0
set long_hops 0
set held_hops 0
set held_long 0
set longest_hop 0.0
set longest_chain -
foreach hop [chain_hops $chains] {
  lassign $hop chain position from to latched
  set from_inst [$block findInst $from]
  set to_inst [$block findInst $to]
  if {$from_inst eq "NULL" || $to_inst eq "NULL"} { continue }
  lassign [center_of $from_inst] from_x from_y
  lassign [center_of $to_inst] to_x to_y
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  incr hop_count
  if {$length > $longest_hop} {
    set longest_hop $length
    set longest_chain $chain
  }
  if {$latched} {
    incr latched_hops
    continue
  }
  set held [expr {$hop_scope eq "all" || ![dict exists $start_hops [lrange $hop 2 4]]}]
  incr held_hops $held
  if {$length <= $scan_lockup_distance} { continue }
  incr long_hops
  if {$held} {
    incr held_long
    set text [format "chain %s position %s: hop of %.1f um from %s to %s without a lockup (limit %.1f um)" \
      $chain $position $length $from $to $scan_lockup_distance]
    if {$hops_listed} {
      lappend listed_hops $text
    } else {
      fail $text
    }
  }
}
foreach text [lrange $listed_hops 0 9] { puts "LISTED: $text" }
if {[llength $listed_hops] > 10} { puts "LISTED: [expr {[llength $listed_hops] - 10}] more" }
if {$hops_listed && [llength $listed_hops] == 0} {
  fail "$::env(CHECK_HOP_PENDING) is listed as pending, but no hop breaks the rule"
}
puts [format "hops %d, longest %.1f um in chain %s, %d over a lockup, %d over %.1f um without one" \
  $hop_count $longest_hop $longest_chain $latched_hops $long_hops $scan_lockup_distance]
if {$hop_scope eq "new"} {
  puts "hop rule on the $held_hops unlatched hops not in the start list: $held_long over the limit"
} else {
  puts "hop rule on all $held_hops unlatched hops: $held_long over the limit"
}
if {$hop_count == 0} { fail "no hop measured" }

foreach text [lrange $failures 0 19] { puts "FAIL: $text" }
if {[llength $failures] > 20} { puts "FAIL: [expr {[llength $failures] - 20}] more" }
exit [expr {[llength $failures] > 0}]
