# Slice views for the core: abstract LEF and one Liberty view a corner

set_thread_count 6
set kit $::env(KIT)
set corner $::env(CORNER)
set views $::env(RESULTS)/views
file mkdir $views

read_db $::env(RESULTS)/3_place.odb

switch $corner {
  ss { set suffix SS }
  tt { set suffix TT }
  ff { set suffix FF }
  default { error "unknown corner $corner" }
}
foreach group {AO INVBUF OA SIMPLE SEQ} {
  foreach flavor {L R} {
    foreach lib [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_${suffix}_nldm_2*.lib] {
      read_liberty $lib
    }
  }
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_sdc $::env(SDC)
source $kit/setRC.tcl
set_wire_rc -clock -layer M5

# Estimated clock tree
#
# The placed slice has no tree yet, and the model would time the bare clock
# net of every flop (over 7 ns). A tree is built in this session only, so
# that the view carries a realistic insertion delay. It is not saved.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -include_internal_latency > $views/clock_latency_$corner.rpt

# The SDC's driving cells would be counted into every arc of the model, the
# clock's too, so every input is given an ideal edge instead.
set_input_transition 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name emulator_slice_$corner $views/emulator_slice_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/emulator_slice.lef
}
