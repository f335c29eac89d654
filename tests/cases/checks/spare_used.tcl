# Placed database with a change made on the spares of group 3, as a
# metal-only change would make it: a design buffer's input now comes
# through eco_spare_g3_inv_small0 and eco_spare_g3_flop0
read_db $::env(GOOD)
set block [ord::get_db_block]
set inverter [$block findInst eco_spare_g3_inv_small0]
set flop [$block findInst eco_spare_g3_flop0]
set clock [$block findNet core_clk]
if {$inverter eq "NULL" || $flop eq "NULL" || $clock eq "NULL"} {
  error "spare_used: the spares of group 3 or core_clk are missing"
}

# First design buffer, by name, whose input net has a cell driver
set buffers {}
foreach inst [$block getInsts] {
  if {[string match BUFx* [[$inst getMaster] getName]] && ![string match eco_spare_* [$inst getName]]} {
    lappend buffers [$inst getName]
  }
}
set target ""
foreach name [lsort $buffers] {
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
  error "spare_used: no design buffer driven by a cell"
}
set source [[$target findITerm A] getNet]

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
set inverted [odb::dbNet_create $block eco_used_inverted]
set held [odb::dbNet_create $block eco_used_held]
[$inverter findITerm A] connect $source
[$inverter findITerm Y] connect $inverted
[$flop findITerm D] connect $inverted
[$flop findITerm CLK] connect $clock
[$flop findITerm QN] connect $held
[$target findITerm A] disconnect
[$target findITerm A] connect $held
puts "spare_used: [$target getName]/A from [$source getName] through [$inverter getName] and [$flop getName]"
write_db $::env(BAD)
