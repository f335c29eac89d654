# Liberty for the slow and fast corners, for the stages after placement
#
# The memories and the slice have one view a corner; the kit's memories
# have only a typical view, which serves both corners (the SDC derates it
# twice as much).

proc read_corner_libraries {kit macro_libs {corners {ss ff}}} {
  # A database from an older floorplan may lack the SLVT cells
  if {[[ord::get_db] findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
    read_lef -library $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  }
  define_corners {*}$corners
  set ::flow_corners $corners
  foreach corner $corners {
    set suffix [string toupper $corner]
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      foreach flavor {L R SL} {
        foreach lib [lsearch -all -inline -not [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_${suffix}_nldm_2*.lib] *_250407.lib] {
          read_liberty -corner $corner $lib
        }
      }
    }
    foreach lib $macro_libs {
      # A slice view is named by its corner, emulator_slice_ss.lib
      if {[regexp {_(ss|tt|ff)\.lib$} $lib -> view_corner]} {
        if {$view_corner ne $corner} {
          continue
        }
      }
      read_liberty -corner $corner $lib
    }
  }
}

# Every cell of the kit that the stages may add: no x1p and xp cells (weak),
# no DFFHQx4 (no scan twin), and no new clock gates. SLVT stays free for
# timing repair; the share is measured at each level.
proc set_flow_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}
}

# Routed parasitics for timing
#
# extract_parasitics annotates nothing without a process corner, and timing
# then runs on pin loads alone. It also drops the router's patches from the
# wires in memory (57,493 RECT patches were missing from the slice's DEF), so
# a session that goes on to write a database extracts in a child process on
# a written copy. The SPEF is read into each corner, as one read serves only
# the first.
proc read_routed_parasitics {spef} {
  foreach corner $::flow_corners {
    read_spef -corner $corner $spef
  }
}

proc extract_routed {kit spef} {
  if {![info exists ::extraction_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::extraction_corner 1
  }
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $spef
  read_routed_parasitics $spef
}

proc extract_routed_apart {kit odb spef} {
  set script [file rootname $spef]_extract.tcl
  set file [open $script w]
  puts $file "read_db $odb"
  puts $file "define_process_corner -ext_model_index 0 X"
  puts $file "extract_parasitics -ext_model_file $kit/rcx_patterns.rules"
  puts $file "write_spef $spef"
  close $file
  exec openroad -threads $::env(THREADS) -no_init -no_splash -exit $script > [file rootname $spef]_extract.log 2>@1
  if {![file exists $spef]} {
    error "extract_routed_apart: no SPEF from $odb, see [file rootname $spef]_extract.log"
  }
  read_routed_parasitics $spef
}

# Scan enable in the flow
#
# The func SDC holds scan_en at 0. The stages free it, so that shift paths
# get hold repair, and give it the shift SDC's hold budget against the core
# clock, which the func SDC leaves out (an SE pin missed hold by 8 ps at SS
# in shift mode).
proc free_scan_enable {port} {
  unset_case_analysis [get_ports $port]
  set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports $port]
}

# Hold repair with the kit's hold buffers
#
# The dont-use list bars every *xp* cell, the kit's HB delay cells among
# them. Hold repair gets them alone: HB4xp67 gives about 34 ps at FF for the
# 12.8 of a BUFx2, which took chains of seven BUFx2 at the top's inputs.
proc repair_hold {margin} {
  set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $margin -setup_margin 0 -repair_tns 100
  set_dont_use $hold_cells
}
