# Power grid

set_thread_count 6
source $::env(SETTINGS)
set level $::env(LEVEL)

read_db $::env(RESULTS)/2_floorplan.odb

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
  -pitch $strap_m5_pitch -offset $strap_m5_offset
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -spacing $strap_m6_spacing \
  -pitch $strap_m6_pitch -offset $strap_m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Upper grid of the core
#
# The vias between M6 and M7 and between M8 and M9 get a wider cut pitch,
# because the default arrays break the via spacing rules of the kit.
if {$level eq "core"} {
  add_pdn_stripe -grid core -layer M7 -width $strap_m7_width -spacing $strap_m7_spacing \
    -pitch $strap_m7_pitch -offset $strap_m7_offset
  add_pdn_stripe -grid core -layer M8 -width $strap_m8_width -spacing $strap_m8_spacing \
    -pitch $strap_m8_pitch -offset $strap_m8_offset
  add_pdn_stripe -grid core -layer M9 -width $strap_m9_width -spacing $strap_m9_spacing \
    -pitch $strap_m9_pitch -offset $strap_m9_offset
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}
}

# Memories
#
# Their supply pins are M4 rails, reached by the M5 straps that cross them.
set memory_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [string match fake* [$master getName]]} {
    lappend memory_masters [$master getName]
  }
}
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells [lsort -unique $memory_masters] -halo [list $macro_halo_x $macro_halo_y]
add_pdn_connect -grid memories -layers {M4 M5}

# Slices
#
# Each slice has its supply pins on M6, reached by the M7 straps over it.
if {$level eq "core"} {
  define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_master
  add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(RESULTS)/2_pdn.odb
