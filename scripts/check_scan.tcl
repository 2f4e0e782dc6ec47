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

# CHAIN LIST
set chains {}
set list_file [open $::env(CHECK_CHAINS)]
foreach line [split [read $list_file] \n] {
  if {$line eq "" || [string index $line 0] eq "#" || [string match chain\t* $line]} { continue }
  lassign [split $line \t] chain position kind name root inverted
  dict lappend chains $chain [list $position $kind $name $root $inverted]
}
close $list_file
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
set scan_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
  incr scan_flops
  set name [$inst getName]
  if {![dict exists $listed $name]} {
    fail "$name is in no chain"
  } elseif {[dict get $listed $name] > 1} {
    fail "$name is listed [dict get $listed $name] times"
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

foreach text [lrange $failures 0 19] { puts "FAIL: $text" }
if {[llength $failures] > 20} { puts "FAIL: [expr {[llength $failures] - 20}] more" }
exit [expr {[llength $failures] > 0}]
