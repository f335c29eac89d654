# Setup at the slices' inputs of a top database, under given constraints
#
# env: THREADS, KIT, ODB, SETTINGS, MACRO_LIBS, SDC, OUT, and SPEF for an
# extraction (without it, wires are estimated from the placement). Writes
# the worst setup slack at SS over all endpoints and over the slices' input
# pins, and how many of those pins have less than 0 and less than 28 ps.

set_thread_count $::env(THREADS)
foreach name {KIT ODB SETTINGS MACRO_LIBS SDC OUT} {
  if {![info exists ::env($name)]} {
    error "slice_pin_setup: $name is not set"
  }
}
foreach file [list $::env(ODB) $::env(SETTINGS) $::env(SDC) {*}$::env(MACRO_LIBS)] {
  if {![file readable $file]} {
    error "slice_pin_setup: $file not found"
  }
}
source $::env(SETTINGS)
source flow/libraries.tcl
set kit $::env(KIT)

read_db $::env(ODB)
read_corner_libraries $kit $::env(MACRO_LIBS) ss
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $kit/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set wires "extraction $::env(SPEF)"
} else {
  estimate_parasitics -placement
  set wires "placement estimate"
}

# The slices' data inputs; their clock pins are left out
set pins {}
foreach pin [get_pins -of_objects [get_cells u_slice*] -filter "direction == input"] {
  if {[get_property $pin lib_pin_name] ne "core_clk"} {
    lappend pins $pin
  }
}
if {[llength $pins] == 0} {
  error "slice_pin_setup: no input pins on u_slice*"
}
set checked 0
set under_0 0
set under_28 0
set worst ""
set worst_pin ""
foreach pin $pins {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || ![string is double -strict $slack] || abs($slack) > 1e20} {
    continue
  }
  incr checked
  if {$slack < 0} { incr under_0 }
  if {$slack < 28} { incr under_28 }
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
    set worst_pin [get_full_name $pin]
  }
}
if {$checked == 0} {
  error "slice_pin_setup: no slice input pin has a setup slack"
}

set out [open $::env(OUT) w]
puts $out "database       $::env(ODB)"
puts $out "constraints    $::env(SDC)"
puts $out "wires          $wires, SS"
# worst_slack_cmd gives seconds
puts $out "worst setup    [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps over all endpoints"
puts $out "slice inputs   $checked with a setup check, worst [format %.1f $worst] ps at $worst_pin"
puts $out "under 0 ps     $under_0"
puts $out "under 28 ps    $under_28"
sta::redirect_string_begin
report_checks -path_delay max -group_path_count 1 -format end
puts $out [sta::redirect_string_end]
close $out
