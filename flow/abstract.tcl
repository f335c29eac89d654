# Slice views for the core: abstract LEF and one Liberty view a corner
#
# Each corner is written in a session of its own. With several corners
# loaded, every view gets the slow corner's clock-to-output, which hides
# hold misses at the top.

set_thread_count $::env(THREADS)
set kit $::env(KIT)
set corner $::env(CORNER)
set results $::env(RESULTS)
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "$results/views"}]
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$results/6_final.odb"}]
file mkdir $views

read_db $odb

set suffix [string toupper $corner]
foreach group {AO INVBUF OA SIMPLE SEQ} {
  foreach flavor {L R SL} {
    foreach lib [lsearch -all -inline -not [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_${suffix}_nldm_2*.lib] *_250407.lib] {
      read_liberty $lib
    }
  }
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

# The SDC's driving cells would be counted into every arc of the model, the
# clock's too, so the views are written from a copy without them.
set sdc_in [open $::env(SDC)]
set sdc_text [read $sdc_in]
close $sdc_in
set sdc_out [open $views/view_$corner.sdc w]
foreach line [split $sdc_text "\n"] {
  if {![string match "set_driving_cell*" $line]} {
    puts $sdc_out $line
  }
}
close $sdc_out
set ::clock_tree_built 1
read_sdc $views/view_$corner.sdc
set_propagated_clock [all_clocks]
source $kit/setRC.tcl

# Early views, from a database before the final one, so that the core can
# be placed while the slice is routed. An unrouted database gets estimated
# wires, whose latency differs, so the core's tree waits for routed views.
#
# extract_parasitics alone leaves every driver unannotated, and such a view
# has no wires: the slice's clock insertion read 150.9 ps at SS for the
# routed 204.5, and the hold arcs at its inputs were 43 ps short at FF. The
# extraction is written as SPEF and read back, and any driver left without
# parasitics stops the run.
if {[file tail $odb] in {5_route.odb 5_3_eco.odb 6_final.odb}} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $views/emulator_slice_$corner.spef
  read_spef $views/emulator_slice_$corner.spef
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set unannotated {}
  set counted 0
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
      incr counted
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
      # Unused memory outputs drive no load and have no wire to extract
      set net [[sta::find_pin $name] net]
      set loads 0
      if {$net ne "NULL"} {
        set pins [$net connected_pin_iterator]
        while {[$pins has_next]} {
          set pin [$pins next]
          if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
            incr loads
          }
        }
        $pins finish
      }
      if {$loads > 0} {
        lappend unannotated $name
      }
    } elseif {[string trim $line] ne ""} {
      error "abstract: unparsed line of report_parasitic_annotation: $line"
    }
  }
  if {$counted != 2} {
    error "abstract: report_parasitic_annotation gave no counts"
  }
  if {[llength $unannotated]} {
    error "abstract: [llength $unannotated] loaded drivers without parasitics, first [lrange $unannotated 0 4]"
  }
} else {
  estimate_parasitics -placement
}
report_clock_latency -include_internal_latency > $views/clock_latency_$corner.rpt

write_timing_model -library_name emulator_slice_$corner $views/emulator_slice_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/emulator_slice.lef
}
