# Scan chain stitching by location
#
# The floorplan swapped every flop but the synchronizers for its scan twin,
# with SI tied low by a cell of its own (scan_tie_N). After placement, each
# chain in the settings' scan_chains, as {scan_in scan_out clock share}, is
# given its share of the scan flops of its clock: the flops of a clock are
# cut into vertical strips, one per chain, from west to east in the order of
# the list. A chain runs up the west half of its strip and down the east
# half, in rows of scan_row_height, so that it starts and ends at the foot
# of the die, where the scan ports are. The ties are then removed.
#
# SDFH has only QN, so every flop inverts the shifted bit; the chain file
# gives each chain's flops in shift order and its length, from which a
# shift test predicts the output.

proc scan_clock_root {iterm} {
  # The clock port that reaches a register's clock pin, through buffers,
  # inverters and clock gates
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set inst [$driver getInst]
        foreach pin {CLK A} {
          set input [$inst findITerm $pin]
          if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            set next [$input getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# Clock group of a register ahead of the tree: the clock gate that drives
# its clock pin, else the part of the clock region grid it stands in (where
# the settings give one), else its clock alone
proc scan_clock_group {inst clock} {
  set net [[$inst findITerm CLK] getNet]
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      return [[$driver getInst] getName]
    }
  }
  if {![info exists ::clock_region_grid]} {
    return $clock
  }
  lassign $::clock_region_grid columns rows
  set core [[ord::get_db_block] getCoreArea]
  lassign [scan_center $inst] x y
  set column [expr {min($columns - 1, int(($x - [$core xMin]) / (([$core xMax] - [$core xMin]) / double($columns))))}]
  set row [expr {min($rows - 1, int(($y - [$core yMin]) / (([$core yMax] - [$core yMin]) / double($rows))))}]
  return "${clock}_${column}_$row"
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine order of {name x y} items in rows of the given height, going
# up (direction 1) or down (-1)
proc scan_serpentine {items row direction} {
  set rows {}
  foreach item $items {
    lassign $item name x y
    dict lappend rows [expr {int(floor($y / double($row)))}] $item
  }
  set order {}
  set keys [lsort -integer [dict keys $rows]]
  if {$direction < 0} {
    set keys [lreverse $keys]
  }
  set flip 0
  foreach key $keys {
    set members [lsort -integer -index 1 [dict get $rows $key]]
    if {$flip} {
      set members [lreverse $members]
    }
    lappend order {*}$members
    set flip [expr {!$flip}]
  }
  return $order
}

proc scan_port_net {block bterm_name} {
  set bterm [$block findBTerm $bterm_name]
  if {$bterm eq "NULL"} {
    error "scan: no port $bterm_name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $bterm_name]
    $bterm connect $net
  }
  return [list $bterm $net]
}

# A buffer beside a scan port, legalized later
proc scan_port_buffer {block master bterm} {
  set name [string map {[ _ ] ""} [$bterm getName]]_buffer
  set inst [odb::dbInst_create $block $master $name]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$pin_box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$pin_box yMin]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# A net left with only tie cells on it goes, with the ties
proc scan_remove_constant {net} {
  if {$net eq "NULL"} {
    return
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] || ![regexp {^TIE(HI|LO)x} [[[$iterm getInst] getMaster] getName]]} {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
}

proc scan_stitch {chains row_height buffer_master chain_file} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set row [expr {round($row_height * $dbu)}]

  # Scan flops by clock
  set flops {}
  foreach inst [$block getInsts] {
    if {![regexp {^SDFHx} [[$inst getMaster] getName]]} {
      continue
    }
    set root [scan_clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
      error "scan: no clock port reaches [$inst getName]"
    }
    lassign [scan_center $inst] x y
    dict lappend flops $root [list [$inst getName] $x $y [scan_clock_group $inst $root]]
  }

  # Chains of each clock, in the order of the settings
  set by_clock {}
  foreach chain $chains {
    lassign $chain in out clock
    dict lappend by_clock $clock $chain
  }
  foreach clock [dict keys $flops] {
    if {![dict exists $by_clock $clock]} {
      error "scan: [llength [dict get $flops $clock]] scan flops on $clock, and no chain for it"
    }
  }

  set file [open $chain_file w]
  puts $file "# Scan chains, written by flow/scan.tcl: chain IN OUT CLOCK LENGTH, then the flops from IN to OUT"
  set buffer [$db findMaster $buffer_master]
  set stitched 0
  dict for {clock members} $by_clock {
    if {![dict exists $flops $clock]} {
      error "scan: no scan flop on $clock"
    }
    set items [lsort -integer -index 1 [dict get $flops $clock]]
    set count [llength $members]
    set total [llength $items]
    set start 0
    set index 0
    foreach chain $members {
      lassign $chain in out
      incr index
      set end [expr {($total * $index) / $count}]
      set strip [lrange $items $start [expr {$end - 1}]]
      set start $end
      set half [expr {[llength $strip] / 2}]
      set order [concat \
        [scan_serpentine [lrange $strip 0 [expr {$half - 1}]] $row 1] \
        [scan_serpentine [lrange $strip $half end] $row -1]]

      # Group by group in the order of first visit, so that the chain
      # changes clock branch only at a group's end. Hopping between gated
      # branches and regional roots at every flop took 1,453 hold buffers.
      set groups {}
      foreach item $order {
        dict lappend groups [lindex $item 3] $item
      }
      set order [concat {*}[dict values $groups]]

      # scan_in to the first flop through a buffer at the port, each QN to
      # the next SI
      lassign [scan_port_net $block $in] in_bterm in_net
      set in_buffer [scan_port_buffer $block $buffer $in_bterm]
      [$in_buffer findITerm A] connect $in_net
      set previous [odb::dbNet_create $block [$in_buffer getName]_net]
      [$in_buffer findITerm Y] connect $previous
      set names {}
      foreach item $order {
        set inst [$block findInst [lindex $item 0]]
        set si [$inst findITerm SI]
        set tie_net [$si getNet]
        $si disconnect
        if {$tie_net ne "NULL" && [string match scan_tie_* [$tie_net getName]]} {
          foreach iterm [$tie_net getITerms] {
            set tie [$iterm getInst]
            if {[string match scan_tie_* [$tie getName]]} {
              odb::dbInst_destroy $tie
            }
          }
          odb::dbNet_destroy $tie_net
        }
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block [$inst getName]_scan_qn]
          [$inst findITerm QN] connect $previous
        }
        lappend names [$inst getName]
      }

      # The last QN drives scan_out through a buffer at the port. Synthesis
      # left the port a constant, from a tie cell or through a port buffer,
      # which is removed or reused.
      lassign [scan_port_net $block $out] out_bterm out_net
      set loads 0
      set drivers {}
      foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers [$iterm getInst]
        } else {
          incr loads
        }
      }
      set reused ""
      if {$loads == 0 && [llength [$out_net getBTerms]] == 1 && [llength $drivers] == 1} {
        set driver [lindex $drivers 0]
        set driver_master [[$driver getMaster] getName]
        if {[regexp {^TIE(HI|LO)x} $driver_master]} {
          odb::dbInst_destroy $driver
        } elseif {[regexp {^BUFx} $driver_master]} {
          set input [$driver findITerm A]
          set constant [$input getNet]
          $input disconnect
          scan_remove_constant $constant
          $input connect $previous
          set reused $driver
        } else {
          error "scan: $out is driven by [$driver getName] ($driver_master), not by a constant"
        }
      } elseif {[llength $drivers] > 0 || $loads > 0} {
        $out_bterm disconnect
        set out_net [odb::dbNet_create $block ${out}_scan]
        $out_bterm connect $out_net
      }
      if {$reused eq ""} {
        set driver [scan_port_buffer $block $buffer $out_bterm]
        [$driver findITerm A] connect $previous
        [$driver findITerm Y] connect $out_net
      }

      puts $file "chain $in $out $clock [llength $names]"
      foreach name $names {
        puts $file "  $name"
      }
      puts "scan: chain $in to $out on $clock, [llength $names] flops"
      incr stitched [llength $names]
    }
  }
  close $file

  # Every tie is gone
  foreach inst [$block getInsts] {
    if {[string match scan_tie_* [$inst getName]]} {
      error "scan: [$inst getName] is left, so a scan flop is not on a chain"
    }
  }
  puts "scan: $stitched flops on [llength $chains] chains"
  return $stitched
}
