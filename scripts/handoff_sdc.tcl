# Hand-off SDC of one level and mode, with the port references resolved on the final layout

proc stop {message} {
  puts "HANDOFF ERROR $message"
  exit 2
}

foreach name {ODB SDC OUT SHARED_LIBERTY LIBERTY_SS LIBERTY_TT LIBERTY_FF SPEF_SS SPEF_TT SPEF_FF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set_thread_count 1

read_db $::env(ODB)

# Every corner at once, so that the reference register is the one nearest
# the mean arrival at all three. The memories' one typical view is read
# for each corner.
define_corners SS TT FF
foreach corner {SS TT FF} {
  foreach library [concat $::env(LIBERTY_$corner) $::env(SHARED_LIBERTY)] {
    read_liberty -corner $corner $library
  }
  read_spef -corner $corner $::env(SPEF_$corner)
}

# The project's SDC, read after the tree as in sign-off
set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC)} message]} {
  stop "read_sdc $::env(SDC): $message"
}
write_sdc -no_timestamp -digits 4 $::env(OUT)
puts "HANDOFF written $::env(OUT)"
puts "HANDOFF done"
