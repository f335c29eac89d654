# Read-back of one level's hand-off netlist, Liberty, SPEF and SDC at one corner and mode

proc stop {message} {
  puts "HANDOFF ERROR $message"
  exit 2
}

proc require_file {path} {
  if {![file isfile $path]} {
    stop "there is no file $path"
  }
}

foreach name {TOP CORNER MODE KIT_LIBERTY SHARED_LIBERTY NETLIST SPEF SDC WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set top $::env(TOP)
set view_liberty [expr {[info exists ::env(VIEW_LIBERTY)] ? $::env(VIEW_LIBERTY) : ""}]
foreach path [concat $::env(KIT_LIBERTY) $::env(SHARED_LIBERTY) $view_liberty \
    $::env(NETLIST) $::env(SPEF) $::env(SDC)] {
  require_file $path
}
file mkdir $::env(WORK)

# The messages of a command, or a stop when it fails
proc captured {what command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$status} {
    set first [lindex [split [string trim $text] "\n"] 0]
    stop "$what: [string trim "$message $first"]"
  }
  return $text
}

# Fails on any message line but those the pattern allows
proc clean {what text {allowed {}}} {
  foreach line [split $text "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {$allowed ne "" && [regexp $allowed $line]} {
      continue
    }
    stop "$what: $line"
  }
}

# Kit Liberty
# The kit's SIMPLE libraries carry timing groups from output ports, which
# the reader reports and skips. Nothing else may be said about them.
foreach library [concat $::env(KIT_LIBERTY) $::env(SHARED_LIBERTY)] {
  set text [captured "read_liberty $library" [list read_liberty $library]]
  clean "read_liberty $library" $text {^Warning 1212: \S+ line \d+, timing group from output port\.$}
}

# Hand-off Liberty
foreach library $view_liberty {
  set text [captured "read_liberty $library" [list read_liberty $library]]
  clean "read_liberty $library" $text
  set cells [get_lib_cells -quiet */emulator_slice]
  if {[llength $cells] != 1} {
    stop "read_liberty $library: [llength $cells] cells named emulator_slice, not 1"
  }
  set channel [open $::env(WORK)/liberty_ports.txt w]
  foreach port [get_lib_pins -quiet */emulator_slice/*] {
    puts $channel [get_full_name $port]
  }
  close $channel
  puts "HANDOFF liberty [file tail $library]"
}

# Netlist
set text [captured "read_verilog $::env(NETLIST)" [list read_verilog $::env(NETLIST)]]
clean "read_verilog $::env(NETLIST)" $text
set text [captured "link_design $top" [list link_design -no_black_boxes $top]]
clean "link_design $top" $text
set leaves 0
set hierarchical {}
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical]} {
    lappend hierarchical [get_full_name $instance]
  } else {
    incr leaves
  }
}
if {[llength $hierarchical]} {
  stop "link_design $top: [llength $hierarchical] instances without a Liberty cell, first [lindex $hierarchical 0]"
}
if {$top eq "emulator_core"} {
  set slices [get_cells -quiet -filter "ref_name == emulator_slice" *]
  if {[llength $slices] != 4} {
    stop "link_design $top: [llength $slices] instances of emulator_slice, not 4"
  }
}
puts "HANDOFF netlist $leaves"

# Parasitics
set channel [open $::env(SPEF) r]
set design ""
for {set line 0} {$line < 50 && [gets $channel header] >= 0} {incr line} {
  if {[regexp {^\*DESIGN\s+"?([^"\s]+)"?} $header -> design]} {
    break
  }
}
close $channel
if {$design ne $top} {
  stop "$::env(SPEF) is a SPEF of '$design', not of $top"
}
set text [captured "read_spef $::env(SPEF)" [list read_spef $::env(SPEF)]]
clean "read_spef $::env(SPEF)" $text

# A driver that reaches no load (an unused memory or slice output) is
# listed as unannotated and carries nothing, so only loaded ones count.
proc loads_of {name} {
  set driver [sta::find_pin $name]
  if {$driver eq "NULL"} {
    stop "report_parasitic_annotation names '$name', which is no pin or port"
  }
  if {[$driver is_top_level_port]} {
    set net [[$driver term] net]
  } else {
    set net [$driver net]
  }
  if {$net eq "NULL"} {
    return 0
  }
  set loads 0
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_top_level_port]} {
      incr loads [expr {[get_property $pin direction] eq "output"}]
    } elseif {![get_property $pin is_hierarchical]} {
      incr loads [expr {[get_property $pin direction] eq "input"}]
    }
  }
  $pins finish
  return $loads
}

set text [captured report_parasitic_annotation {report_parasitic_annotation -report_unannotated}]
set section ""
set unannotated {}
set partial {}
set idle 0
foreach line [split $text "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp {^Found \d+ unannotated drivers\.$} $line]} {
    set section drivers
  } elseif {[regexp {^Found \d+ partially unannotated drivers\.$} $line]} {
    set section partial
  } elseif {$section eq "drivers" && [regexp {^ (\S+)$} $line -> name]} {
    if {[loads_of $name]} {
      lappend unannotated $name
    } else {
      incr idle
    }
  } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> driver]} {
    continue
  } elseif {$section eq "partial" && [regexp {^  (\S+)$} $line -> load]} {
    lappend partial "$driver to $load"
  } else {
    stop "report_parasitic_annotation: unparsed line '$line'"
  }
}
if {$section ne "partial"} {
  stop "report_parasitic_annotation gave no count of partially annotated drivers"
}
if {[llength $unannotated]} {
  stop "[llength $unannotated] loaded drivers without parasitics, first [lrange $unannotated 0 4]"
}
if {[llength $partial]} {
  stop "[llength $partial] loads that the parasitics do not reach, first [join [lrange $partial 0 4] {, }]"
}
puts "HANDOFF parasitics $idle"

# Constraints
set channel [open $::env(SDC) r]
gets $channel first_line
close $channel
if {![string match "# Generated by *" $first_line]} {
  stop "$::env(SDC) does not begin with its generation line: '$first_line'"
}
set text [captured "read_sdc $::env(SDC)" [list read_sdc $::env(SDC)]]
clean "read_sdc $::env(SDC)" $text
# The reset pins have no input delay, only a bound from set_max_delay, so
# input delays are checked port by port after the session, not here.
set text [captured check_setup {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock \
  -loops -generated_clocks}]
# The spare flops (flow/spare_mix.tcl) have their clock pins tied low, so
# they are the only registers that may be unclocked. The warning and the
# pins it lists are taken out when every pin is a spare's and the count
# agrees; anything else is left for clean to stop on.
source $::env(SPARE_MIX)
set kept {}
set listed -1
set spares 0
foreach line [split $text "\n"] {
  if {[regexp {^Warning: There (?:are|is) (\d+) unclocked register/latch pins?\.$} $line -> listed]} {
    continue
  }
  if {$listed >= 0 && [regexp {^  (\S+)$} $line -> pin]} {
    if {[string match "${spare_prefix}*" $pin]} {
      incr spares
      continue
    }
    stop "check_setup: unclocked register pin $pin is not a spare's (${spare_prefix}*)"
  }
  if {$listed >= 0 && $spares != $listed} {
    stop "check_setup: $listed unclocked register pins announced, $spares spare pins listed"
  }
  set listed -1
  lappend kept $line
}
if {$listed >= 0 && $spares != $listed} {
  stop "check_setup: $listed unclocked register pins announced, $spares spare pins listed"
}
clean check_setup [join $kept "\n"]
puts "HANDOFF unclocked_spares $spares"
write_sdc -no_timestamp -digits 4 $::env(WORK)/as_read.sdc
puts "HANDOFF constraints [llength [all_clocks]]"

# Paths
# The worst path of each check is kept beside the session's log.
foreach {check side} {setup max hold min} {
  set text [captured "report_checks -path_delay $side" \
    [list report_checks -path_delay $side -group_path_count 5 -format end -digits 1]]
  set channel [open $::env(WORK)/$check.rpt w]
  puts $channel $text
  close $channel
  set text [captured "report_worst_slack -$side" [list report_worst_slack -$side -digits 1]]
  if {![regexp {^worst slack(?: \S+)? (-?[0-9.]+)\s*$} [string trim $text] -> slack]} {
    stop "report_worst_slack -$side: unparsed output '[string trim $text]'"
  }
  puts "HANDOFF $check $slack"
}
puts "HANDOFF done"
