# Core reset state fix: the paths of the change at one corner, from
# sign-off's database and extraction, for the run record
#
# Sign-off judges every path; this report names the ones the change made or
# touched: the flag's flop (its input, its asynchronous set and the wire to
# the ring's synchronizer), the plain spare flops of the synchronizers, the
# masked BUSY term, the existing nets that gained a load, and the clock leaf
# that gained the flops.

source flow/libraries.tcl
set kit $::env(KIT)
set corner $::env(CORNER)
set nets [open $::env(NETS)]
set changes [read $nets]
close $nets

read_db $::env(ODB)
read_corner_libraries $kit $::env(MACRO_LIBS) [list $corner]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef -corner $corner $::env(SPEF)
sta::set_path_divider /
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The JSON lists are read by name only
proc json_list {text key} {
  if {![regexp "\"$key\": \\\[(\[^\]\]*)\\\]" $text -> body]} {
    error "no list $key in the change's net file"
  }
  return [regexp -all -inline {[^\s",]+} $body]
}
set added [json_list $changes added_spares]
regexp {"clock_leaf": "([^"]+)"} $changes -> leaf
regexp {"extended": \{(.*)\},\s*"clock_leaf"} $changes -> extended_body
set extended [regexp -all -inline {\n  "([^"]+)": \{} $extended_body]
set extended [lmap {match name} $extended {set name}]

set out [open $::env(OUT) w]
proc line {text} {
  puts $::out $text
  puts $text
}
proc slack_of {kind args} {
  set paths [find_timing_paths -path_delay $kind -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return "unconstrained"
  }
  set path [lindex $paths 0]
  return [format "%.1f ps (%s to %s)" [expr {[$path slack] * 1e12}] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

line "reset state fix paths at $corner, func mode, from [file tail $::env(ODB)] and [file tail $::env(SPEF)]"

# The flag's flop
set flop [lsearch -inline $added *flop_async*]
if {$flop eq ""} {
  error "no asynchronous spare flop among the added spares"
}
foreach pin {D SETN} {
  line "endpoint $flop/$pin: setup [slack_of max -to [get_pins $flop/$pin]], hold [slack_of min -to [get_pins $flop/$pin]]"
}
line "startpoint $flop/CLK: setup [slack_of max -from [get_pins $flop/CLK]], hold [slack_of min -from [get_pins $flop/CLK]]"

# The plain spare flops: the first stage of the ring's synchronizer and the
# two stages that take the ring side's view back into core_clk. A first
# stage's input is a crossing, which the SDC leaves unconstrained.
foreach plain [lsearch -all -inline $added *_flop\[0-9\]] {
  line "endpoint $plain/D: setup [slack_of max -to [get_pins $plain/D]], hold [slack_of min -to [get_pins $plain/D]]"
}

# The masked BUSY term into the answer's flop
set busy [get_pins {u_register_ring.answer_busy$_SDFFE_PN0P_/D}]
set term [get_nets eco_held_busy_term]
line "through eco_held_busy_term: setup [slack_of max -through $term], hold [slack_of min -through $term]"
line "endpoint answer_busy/D: setup [slack_of max -to $busy], hold [slack_of min -to $busy]"

# Existing nets that gained a load
foreach name $extended {
  set net [get_nets $name]
  line "through $name ([llength [get_pins -of_objects $net -filter direction==input]] loads): \
setup [slack_of max -through $net], hold [slack_of min -through $net]"
}

# The clock leaf that gained the flop
set sinks [get_pins -of_objects [get_nets $leaf] -filter direction==input]
set arrivals [lmap pin $sinks {get_property $pin arrival_max_rise}]
set slews [lmap pin $sinks {get_property $pin slew_max_rise}]
# Pin properties come in the libraries' unit, picoseconds
line [format "clock leaf %s: %d sinks, arrival %.1f to %.1f ps, worst slew %.1f ps" $leaf [llength $sinks] \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [tcl::mathfunc::max {*}$slews]]
line [format "  %s/CLK arrival %.1f ps" $flop [get_property [get_pins $flop/CLK] arrival_max_rise]]
close $out
