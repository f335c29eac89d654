# Read-back of a hand-off abstract LEF: its macro's size and pins

proc stop {message} {
  puts "HANDOFF ERROR $message"
  exit 2
}

foreach name {TECH_LEF LEF MACRO PINS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach path [list $::env(TECH_LEF) $::env(LEF)] {
  if {![file isfile $path]} {
    stop "there is no file $path"
  }
}

read_lef $::env(TECH_LEF)
puts "HANDOFF tech"
read_lef $::env(LEF)
puts "HANDOFF read"

set master [[ord::get_db] findMaster $::env(MACRO)]
if {$master eq "NULL"} {
  stop "$::env(LEF) has no macro $::env(MACRO)"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts "HANDOFF macro [$master getType] [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]"

# One line a pin: name, use, direction and its shapes as layer and box in um
set channel [open $::env(PINS) w]
foreach term [$master getMTerms] {
  set shapes {}
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      lappend shapes [$layer getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
    }
  }
  puts $channel [list [$term getName] [$term getSigType] [$term getIoType] $shapes]
}
close $channel
puts "HANDOFF pins [llength [$master getMTerms]]"
puts "HANDOFF done"
