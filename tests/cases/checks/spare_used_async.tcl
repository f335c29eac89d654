# Placed database with the asynchronous spare flop of group 3 in use, as
# the core reset state fix uses one: set from a logic net, its reset moved
# to the group's tie-high, its output into a design buffer. With
# resetn_low set first, the reset stays on its tie-low instead.
read_db $::env(GOOD)
set block [ord::get_db_block]
set inverter [$block findInst eco_spare_g3_inv_small1]
set flop [$block findInst eco_spare_g3_flop_async0]
set clock [$block findNet core_clk]
if {$inverter eq "NULL" || $flop eq "NULL" || $clock eq "NULL"} {
  error "spare_used_async: the spares of group 3 or core_clk are missing"
}

# Last design buffer, by name, whose input net has a cell driver
set buffers {}
foreach inst [$block getInsts] {
  if {[string match BUFx* [[$inst getMaster] getName]] && ![string match eco_spare_* [$inst getName]]} {
    lappend buffers [$inst getName]
  }
}
set target ""
foreach name [lsort -decreasing $buffers] {
  set inst [$block findInst $name]
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set target $inst
      break
    }
  }
  if {$target ne ""} {
    break
  }
}
if {$target eq ""} {
  error "spare_used_async: no design buffer driven by a cell"
}
set source [[$target findITerm A] getNet]
set high [[$flop findITerm SETN] getNet]
set low [[$flop findITerm RESETN] getNet]

# Spare pins off their ties
foreach inst [list $inverter $flop] {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      $net setDoNotTouch 0
      $iterm disconnect
    }
  }
}

# New wiring
set inverted [odb::dbNet_create $block eco_used_set]
set held [odb::dbNet_create $block eco_used_async]
[$inverter findITerm A] connect $source
[$inverter findITerm Y] connect $inverted
[$flop findITerm D] connect $source
[$flop findITerm CLK] connect $clock
[$flop findITerm SETN] connect $inverted
if {[info exists resetn_low]} {
  [$flop findITerm RESETN] connect $low
} else {
  [$flop findITerm RESETN] connect $high
}
[$flop findITerm QN] connect $held
[$target findITerm A] disconnect
[$target findITerm A] connect $held
puts "spare_used_async: [$target getName]/A from [$flop getName], RESETN on [[[$flop findITerm RESETN] getNet] getName]"
write_db $::env(BAD)
