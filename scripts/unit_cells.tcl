# Synthesis of one level as in flow/synth.tcl, with its units kept apart
yosys -import

set kit $::env(KIT)
set top $::env(DESIGN)
set reports $::env(REPORTS)
set library $kit/lib/NLDM
file mkdir $reports

# Libraries
set flop_lib $library/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set logic_libs {}
foreach vt {LVT RVT} {
  lappend logic_libs \
    $library/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib \
    $library/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib \
    $library/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib \
    $library/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib
}
set gate_lib $library/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set macro_libs {}
foreach macro {fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64} {
  lappend macro_libs $library/$macro.lib
}
foreach lib [concat $flop_lib $logic_libs $gate_lib $macro_libs] {
  if {![file exists $lib]} {
    error "missing Liberty file $lib"
  }
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Sources
set slang_args [list --threads $::env(THREADS) -D SYNTHESIS --ignore-assertions --top $top --blackboxed-module clock_gate \
  --keep-hierarchy]
foreach module [split [string trim $::env(BLACKBOXES)]] {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(SOURCES)

# read_slang marks registers with initial values that no kit flop can hold.
setattr -unset init
hierarchy -check -top $top

# Clock gates
techmap -map flow/clock_gate_map.v
select -assert-none t:clock_gate

# Units
# read_slang names every instance's module by its path (for example
# lane$emulator_slice.u_lane2). The units one level down keep their
# hierarchy and everything below them is flattened into them.
set units "*\$$top.*"
set below_units "*\$$top.*.*"
setattr -mod -set keep_hierarchy 1 $units $below_units %d
select -assert-min 1 A:keep_hierarchy

# Generic synthesis
synth -top $top -flatten -booth -noabc -run :fine
synth -top $top -flatten -booth -noabc -run fine:check \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt_clean -purge
select -assert-none $below_units

# Flops
splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty $flop_lib -dont_use DFFHQx4* -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*
opt
setundef -zero

# Logic
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* ICG* SDF* DFF* DHL* DLL* TIE* FILL* DECAP* TAPCELL*} {
  lappend dont_use -dont_use $pattern
}
set liberty_args {}
foreach lib $logic_libs {
  lappend liberty_args -liberty $lib
}
set constraints $reports/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel
abc -script $::env(FLOW_HOME)/scripts/abc_area.script {*}$liberty_args {*}$dont_use \
  -constr $constraints -D $::env(PERIOD_PS)

# Clean-up and ties
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# Reports
set stat_args {}
foreach lib [concat $flop_lib $logic_libs $gate_lib $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -o $reports/check.txt check -mapped
tee -o $reports/stat.txt stat {*}$stat_args
check -assert -mapped
