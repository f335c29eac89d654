# Latency balancing after the tree
#
# The tree builder balances gated branches against the free clock only
# coarsely: at the top, flops behind a clock gate were clocked up to 250 ps
# before the free ones, and a slice's flops 100 ps before. Each gate's
# clock pin, each slice's clock pin and each regional root's input gets a
# chain of clock buffers until its registers' mean latency at the slow
# corner is within a step of the latest group's.

# The clock gate or macro that a register clock pin hangs from, or "free"
proc balance_group {inst_name pin_name} {
  global balance_groups
  if {[info exists balance_groups($inst_name)]} {
    return $balance_groups($inst_name)
  }
  set balance_groups($inst_name) [balance_trace $inst_name $pin_name]
  return $balance_groups($inst_name)
}

proc balance_trace {inst_name pin_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {[[$inst getMaster] isBlock]} {
    return $inst_name
  }
  set net [[$inst findITerm $pin_name] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return free
    }
    if {[string match ICG* [[$driver getMaster] getName]] || [string match clkbuf_region_* [$driver getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return free
}

# Mean latency in ps of each group's registers on the clock at the corner;
# a slice counts its clock pin plus the midpoint of its view's insertion.
proc balance_means {clock corner insertion} {
  set sums {}
  set latencies [::clock_arrival::latencies {}]
  if {![dict exists $latencies $clock]} {
    error "balance: no latency for $clock"
  }
  dict for {pin corners} [dict get $latencies $clock] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [[$iterm getInst] getName]
    set pin_name [[$iterm getMTerm] getName]
    set group [balance_group $inst $pin_name]
    set time [expr {[dict get $corners $corner] * 1e12}]
    if {[[[[ord::get_db_block] findInst $inst] getMaster] isBlock]} {
      # Memories hang on the register tree; only hardened blocks count
      if {![dict exists $insertion $group]} {
        continue
      }
      set time [expr {$time + [dict get $insertion $group]}]
    }
    dict lappend sums $group $time
  }
  set means {}
  dict for {group times} $sums {
    dict set means $group [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $means
}

# Midpoint of a hardened block's insertion delay (ps) from its view
proc view_insertion {lib_file pin} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "balance: no pin $pin in $lib_file"
  }
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first $kind $text $start]
    if {$at < 0 || ![regexp -start $at {cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $text -> value]} {
      error "balance: no $kind on $pin in $lib_file"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

proc balance_clock {clock corner buffer step insertions report} {
  set block [ord::get_db_block]
  set out [open $report w]
  set insertion [dict get $insertions $corner]
  set means [balance_means $clock $corner $insertion]

  # Every group is brought to the latest one, since a branch can only be
  # delayed
  set target ""
  dict for {group mean} $means {
    if {$target eq "" || $mean > $target} {
      set target $mean
    }
  }
  if {[dict size $means] < 2} {
    close $out
    return
  }
  puts $out "clock target [format %.1f $target] ps at $corner"
  set added 0
  dict for {group mean} $means {
    if {$group eq "free"} {
      continue
    }
    set inst [$block findInst $group]
    if {[[$inst getMaster] isBlock]} {
      set pin $clock
    } elseif {[string match clkbuf_region_* $group]} {
      set pin A
    } else {
      set pin CLK
    }
    set start $mean
    set count 0
    while {$target - $mean > $step / 2.0 && $count < 30} {
      set location [$inst getLocation]
      set x [expr {[lindex $location 0] / 1000.0}]
      set y [expr {[lindex $location 1] / 1000.0}]
      set name balance_[string map {. _ / _ [ _ ] _} $group]_$count
      insert_buffer -buffer_cell $buffer -load_pins [get_pins $group/$pin] -location [list $x $y] \
        -buffer_name $name -net_name ${name}_net
      incr count
      incr added
      estimate_parasitics -placement
      set mean [dict get [balance_means $clock $corner $insertion] $group]
    }
    puts $out "$group: [format %.1f $start] -> [format %.1f $mean] ps with $count buffers"
  }
  foreach name $::flow_corners {
    if {$name eq $corner} {
      continue
    }
    dict for {group mean} [balance_means $clock $name [dict get $insertions $name]] {
      puts $out "at $name: $group [format %.1f $mean] ps"
    }
  }
  close $out
  puts "balance: $added buffers on $clock"
}
