# Hold buffers of the top's clock-tree stage, by endpoint class

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc stop {message} {
  puts stderr "hold buffers: ERROR, $message"
  exit 2
}

proc require_file {path} {
  if {![file isfile $path]} {
    stop "there is no file $path"
  }
}

proc number {value what} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    stop "$what is '$value', no path was timed"
  }
  return $value
}

# Inputs
set kit [setting KIT build/kit/asap7]
set odb [setting HOLD_ODB build/core/4_cts.odb]
set place_odb [setting HOLD_PLACE_ODB build/core/3_place.odb]
set macro_libs [setting MACRO_LIBS "build/slice/views/emulator_slice_ss.lib build/slice/views/emulator_slice_ff.lib\
  $kit/lib/NLDM/fakeregfile_128x64.lib"]
set sdc [setting SDC constraints/core_func.sdc]
set settings [setting SETTINGS flow/core_floorplan.tcl]
set corners [string tolower [setting CORNERS ff]]
set out [setting OUT build/hold-work]
set sample_count [setting SAMPLES 3]
set pattern [setting HOLD_PATTERN hold*]
set tag [join $corners _]

foreach path [list $odb $place_odb $sdc $settings $kit/setRC.tcl {*}$macro_libs] {
  require_file $path
}
foreach corner $corners {
  if {$corner ni {ss tt ff}} {
    stop "corner '$corner' is none of ss, tt and ff"
  }
}
if {![string is integer -strict $sample_count] || $sample_count < 1} {
  stop "SAMPLES is '$sample_count', not a positive count"
}
file mkdir $out

# Design, as the clock-tree stage times it
source $settings
source flow/libraries.tcl
read_db $odb
read_corner_libraries $kit $macro_libs $corners
read_sdc $sdc
source $kit/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set ::clock_tree_built 1
read_sdc $sdc
unset_case_analysis [get_ports $scan_enable_port]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$odb holds no block"
}

# Hold buffers, by name and against the placed database
set place_db [odb::dbDatabase_create]
odb::read_db $place_db $place_odb
set place_block [[$place_db getChip] getBlock]
set placed_names {}
foreach inst [$place_block getInsts] {
  dict set placed_names [$inst getName] 1
}

set hold {}
set added {}
set already_placed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed_names $name]} {
    regexp {^([A-Za-z_]*[A-Za-z])} $name -> prefix
    dict incr added $prefix
  }
  if {![string match $pattern $name]} {
    continue
  }
  if {[dict exists $placed_names $name]} {
    lappend already_placed $name
    continue
  }
  set master [$inst getMaster]
  if {[llength [$inst getITerms]] > 4 || [$inst findITerm A] eq "NULL" || [$inst findITerm Y] eq "NULL"} {
    stop "$name ([$master getName]) matches $pattern but is no buffer"
  }
  dict set hold $name $inst
}
if {![dict size $hold]} {
  stop "no instance of $odb matches $pattern and is new since $place_odb"
}

# Chains
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Repair buffers (input*, wire*) that sit inside a chain count as links of it
proc plain_buffer {inst} {
  set master [$inst getMaster]
  return [expr {![$master isSequential] && ![$master isBlock] && [string match BUF* [$master getName]]
    && [$inst findITerm A] ne "NULL" && [$inst findITerm Y] ne "NULL"}]
}

proc hold_driver {inst} {
  global hold
  set driver [net_driver [[$inst findITerm A] getNet]]
  if {$driver eq ""} {
    return ""
  }
  set above [$driver getInst]
  if {[dict exists $hold [$above getName]]} {
    return $above
  }
  if {[plain_buffer $above]} {
    set further [net_driver [[$above findITerm A] getNet]]
    if {$further ne "" && [dict exists $hold [[$further getInst] getName]]} {
      return [$further getInst]
    }
  }
  return ""
}

proc chain_head {inst} {
  for {set depth 0} {$depth < 200} {incr depth} {
    set above [hold_driver $inst]
    if {$above eq ""} {
      return $inst
    }
    set inst $above
  }
  stop "the chain above [$inst getName] does not end"
}

# Pins where a path ends: register, memory and slice inputs and output ports.
# Logic between a chain and its endpoints is crossed, up to a limit.
proc hold_loads {inst} {
  global hold
  set found {}
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [dict exists $hold [[$iterm getInst] getName]]} {
      lappend found [$iterm getInst]
    }
  }
  return $found
}

proc chain_ends {head} {
  global hold
  set members {}
  set links {}
  set ends {}
  set queue [list $head]
  while {[llength $queue]} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend members [$inst getName]
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      stop "hold buffer [$inst getName] drives no net"
    }
    foreach bterm [$net getBTerms] {
      lappend ends [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[dict exists $hold [$load getName]]} {
        lappend queue $load
      } elseif {[plain_buffer $load] && [llength [hold_loads $load]]} {
        lappend queue {*}[hold_loads $load]
        lappend links [$load getName]
      } else {
        lappend ends {*}[logic_ends $iterm]
      }
    }
  }
  return [list $members [lsort -unique $ends] $links]
}

proc logic_ends {iterm} {
  set ends {}
  set visited {}
  set queue [list $iterm]
  while {[llength $queue] && [dict size $visited] < 400} {
    set pin [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set inst [$pin getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      lappend ends [list pin [$inst getName]/[[$pin getMTerm] getName]]
      continue
    }
    if {[dict exists $visited [$inst getName]]} {
      continue
    }
    dict set visited [$inst getName] 1
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach bterm [[$output getNet] getBTerms] {
        lappend ends [list port [$bterm getName]]
      }
      foreach next [[$output getNet] getITerms] {
        if {![$next isOutputSignal]} {
          lappend queue $next
        }
      }
    }
  }
  if {[llength $queue]} {
    lappend ends [list cone [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  return $ends
}

# Endpoint kinds
proc end_kind {end} {
  global block
  lassign $end type name
  if {$type eq "port"} {
    return "output port"
  }
  if {$type eq "cone"} {
    return "logic cone"
  }
  set slash [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    stop "no instance for the endpoint $name"
  }
  set pin [string range $name [expr {$slash + 1}] end]
  set master [[$inst getMaster] getName]
  if {$master eq "emulator_slice"} {
    return "slice pin"
  }
  if {[string match fakeregfile* $master]} {
    return "snapshot bank"
  }
  if {[string match ICG* $master]} {
    return "clock gate"
  }
  if {[string match *sync* [$inst getName]]} {
    return "crossing"
  }
  if {$pin eq "SI" || $pin eq "SE"} {
    return "scan $pin"
  }
  if {$pin eq "D"} {
    return register
  }
  return other
}

proc port_group {name} {
  foreach group {snapshot bs user ring scan_in scan_en tdd} {
    if {[string match ${group}_* $name] || [string match ${group}\\\[* $name] || $name eq $group} {
      return $group
    }
  }
  return ""
}

# Worst hold path through a chain: start, end, slack and the chain's delay
proc chain_path {head members} {
  set path_ends [find_timing_paths -through [get_pins [$head getName]/A] -path_delay min \
    -group_path_count 1 -endpoint_path_count 1]
  if {![llength $path_ends]} {
    return {}
  }
  set path_end [lindex $path_ends 0]
  set start [get_property $path_end startpoint]
  set start_name [get_full_name $start]
  set start_port [$start is_top_level_port]
  set end_name [get_full_name [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  set first ""
  set last ""
  set after 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$after} {
      set last $arrival
      set after 0
    }
    set pin_name [get_full_name $pin]
    set slash [string last / $pin_name]
    if {$slash < 0 || [string range $pin_name 0 [expr {$slash - 1}]] ni $members} {
      continue
    }
    set terminal [string range $pin_name [expr {$slash + 1}] end]
    if {$first eq "" && $terminal eq "A"} {
      set first $arrival
    }
    set after [expr {$terminal eq "Y"}]
  }
  set delay [expr {$first ne "" && $last ne "" ? $last - $first : ""}]
  return [list $start_name $start_port $end_name $slack $delay]
}

# The clock gate or regional root that a register's clock hangs from, as the
# balancing step groups them
proc clock_group {inst} {
  global clock_groups
  set name [$inst getName]
  if {[info exists clock_groups($name)]} {
    return $clock_groups($name)
  }
  set pin ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk wclk}} {
      set pin $iterm
      break
    }
  }
  set group ""
  set net [expr {$pin eq "" ? "NULL" : [$pin getNet]}]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      set group [$net getName]
      break
    }
    set above [$driver getInst]
    if {[string match ICG* [[$above getMaster] getName]] || [string match clkbuf_region_* [$above getName]]} {
      set group [$above getName]
      break
    }
    set input [$above findITerm A]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  }
  set clock_groups($name) $group
  return $group
}

# Whether a timed path starts and ends on registers of different clock groups
proc across_groups {start end} {
  if {$start eq "" || $end eq "" || [llength [get_ports -quiet $start]] || [llength [get_ports -quiet $end]]} {
    return 0
  }
  set launch [clock_group [[sta::sta_to_db_pin [get_pins $start]] getInst]]
  set capture [clock_group [[sta::sta_to_db_pin [get_pins $end]] getInst]]
  return [expr {$launch ne "" && $capture ne "" && $launch ne $capture}]
}

set class_order {
  "input port: snapshot" "input port: bs" "input port: user" "input port: ring" "input port: tdd"
  "input port: scan_in" "input port: scan_en" "input port: other"
  "slice pin" "snapshot bank" crossing "scan SI" "scan SE" "clock gate" register "output port" other
}

proc chain_class {start start_port end ends} {
  if {$start ne "" && $start_port} {
    set group [port_group $start]
    return "input port: [expr {$group eq {} ? {other} : $group}]"
  }
  if {$end ne "" && [llength [get_ports -quiet $end]]} {
    return "output port"
  }
  if {$end ne ""} {
    set iterm [sta::sta_to_db_pin [get_pins $end]]
    set kind [end_kind [list pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    if {$kind ne "other"} {
      return $kind
    }
  }
  set kinds [lmap end $ends {end_kind $end}]
  foreach kind {"slice pin" "snapshot bank" crossing "scan SI" "scan SE" "clock gate" register "output port"} {
    if {$kind in $kinds} {
      return $kind
    }
  }
  return other
}

set chains {}
dict for {name inst} $hold {
  set head [chain_head $inst]
  dict set chains [$head getName] 1
}

set rows {}
set others {}
set untimed 0
foreach head_name [lsort [dict keys $chains]] {
  set head [dict get $hold $head_name]
  lassign [chain_ends $head] members ends links
  set timed [chain_path $head $members]
  if {![llength $timed]} {
    incr untimed
    set timed [list "" 0 "" "" ""]
  }
  lassign $timed start start_port end slack delay
  set class [chain_class $start $start_port $end $ends]
  if {$class eq "other"} {
    lappend others "$head_name: [join [lmap end $ends {lindex $end 1}] {, }]"
  }
  lappend rows [list $class $head_name [llength $members] $ends $start $end $slack $delay [across_groups $start $end]]
}

# Breakdown
set report [open $out/hold_buffers_$tag.txt w]
proc say {text} {
  global report
  puts $text
  puts $report $text
}

say "Hold buffers in $odb: [dict size $hold] ($pattern, new since $place_odb)"
say "Corners loaded: $corners"
if {[llength $already_placed]} {
  say "Named $pattern but in the placed database already: [llength $already_placed] ([join [lrange $already_placed 0 9] {, }])"
}
say "New instances since placement, by name: [join [lmap {prefix count} [lsort -stride 2 -index 1 -integer -decreasing $added] {string cat $prefix " " $count}] {, }]"
say ""
say [format "%-22s %8s %7s %10s %12s %12s %8s" class buffers chains endpoints "delay (ps)" "slack (ps)" across]
set total_buffers 0
foreach class $class_order {
  set buffers 0
  set count 0
  set endpoints {}
  set delay 0.0
  set worst ""
  set across 0
  foreach row $rows {
    lassign $row row_class head members ends start end slack chain_delay crossing
    if {$row_class ne $class} {
      continue
    }
    incr count
    incr across $crossing
    incr buffers $members
    foreach item $ends {
      dict set endpoints [lindex $item 1] 1
    }
    if {$chain_delay ne ""} {
      set delay [expr {$delay + $chain_delay}]
    }
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  if {!$count} {
    continue
  }
  incr total_buffers $buffers
  say [format "%-22s %8d %7d %10d %12.0f %12s %8d" $class $buffers $count [dict size $endpoints] $delay \
    [expr {$worst eq "" ? "-" : [format %.1f $worst]}] $across]
}
say [format "%-22s %8d %7d" total $total_buffers [dict size $chains]]
if {$total_buffers != [dict size $hold]} {
  stop "the chains hold $total_buffers buffers, against [dict size $hold] found"
}
say ""
say "Delay is the chains' share of the worst min path through each, summed, and slack that path's slack, at the loaded corners."
say "Across counts the chains whose path starts and ends on registers under different clock gates or regional roots."
if {$untimed} {
  say "Chains with no timed path through them: $untimed"
}
if {[llength $others]} {
  say "Unclassified chains (other):"
  foreach line $others {
    say "  $line"
  }
}

# Samples: the longest chains of each class
set samples {}
foreach class $class_order {
  set members [lsearch -all -inline -index 0 -exact $rows $class]
  set members [lsort -index 2 -integer -decreasing [lsort -index 1 $members]]
  foreach row [lrange $members 0 [expr {$sample_count - 1}]] {
    lassign $row row_class head count ends start end slack delay
    if {$start eq "" || $end eq ""} {
      continue
    }
    lappend samples [list $class $head $count $start $end]
  }
}

if {![llength $samples]} {
  close $report
  stop "no chain has a timed path through it, so no slack was read"
}

proc pair_slack {start end scene} {
  set arguments [list -from [get_pins_or_ports $start] -to [get_pins_or_ports $end] -path_delay min \
    -group_path_count 1 -endpoint_path_count 1]
  if {$scene ne ""} {
    lappend arguments -scenes $scene
  }
  set path_ends [find_timing_paths {*}$arguments]
  if {![llength $path_ends]} {
    return unconstrained
  }
  return [format %.1f [number [get_property [lindex $path_ends 0] slack] "hold slack from $start to $end"]]
}

proc get_pins_or_ports {name} {
  set port [get_ports -quiet $name]
  if {[llength $port]} {
    return $port
  }
  return [get_pins $name]
}

proc sample_slacks {} {
  global samples corners
  set scenes [expr {[llength $corners] > 1 ? [concat [list ""] $corners] : [list ""]}]
  set found {}
  foreach sample $samples {
    lassign $sample class head count start end
    dict set found $head [lmap scene $scenes {pair_slack $start $end $scene}]
  }
  return $found
}

set with_buffers [sample_slacks]
report_checks -path_delay min -through [get_pins [lmap sample $samples {string cat [lindex $sample 1] /A}]] \
  -group_path_count [llength $samples] -format full_clock_expanded > $out/paths_with_buffers_$tag.rpt

# The same paths with every hold buffer taken out again. remove_buffers keeps
# the buffer that a chain starts with, so each buffer's loads are moved to
# its input net here, and the buffer is deleted.
foreach name [dict keys $hold] {
  set inst [dict get $hold $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {[llength [$output getBTerms]]} {
    stop "hold buffer $name drives a port, and is not bypassed"
  }
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
estimate_parasitics -placement
set left 0
foreach name [dict keys $hold] {
  if {[$block findInst $name] ne "NULL"} {
    incr left
  }
}
if {$left} {
  stop "$left hold buffers were not removed, so the slack before repair is unknown"
}
set without_buffers [sample_slacks]
set sample_pins [lsort -unique [lmap sample $samples {lindex $sample 4}]]
report_checks -path_delay min -to [get_pins_or_ports $sample_pins] -group_path_count [llength $samples] \
  -endpoint_path_count 1 -format full_clock_expanded > $out/paths_without_buffers_$tag.rpt

say ""
set heading [expr {[llength $corners] > 1 ? "all [join $corners { }]" : $corners}]
say "Hold slack (ps) of sample paths with the chain and with every hold buffer removed, at $heading"
foreach sample $samples {
  lassign $sample class head count start end
  say "  $class: $start -> $end ($count buffers from $head)"
  say "    with [join [dict get $with_buffers $head] { / }], without [join [dict get $without_buffers $head] { / }]"
}
say ""
say "Worst hold slack with no hold buffer: [format %.1f [number [sta::worst_slack -min] {worst hold slack}]] ps"
close $report
