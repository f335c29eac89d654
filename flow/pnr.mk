# Floorplan, power grid, placement, routing, GDS and slice views

BUILD ?= build
PNR_KIT ?= $(BUILD)/kit/asap7
PNR_THREADS := 6
OPENROAD ?= openroad
OPENROAD_RUN = THREADS=$(PNR_THREADS) $(OPENROAD) -threads $(PNR_THREADS) -no_init -no_splash -exit

# Detailed routing is most of a level's run time and runs alone, so it
# takes more threads. The ECO stage routes again and takes as many.
ROUTE_THREADS := 12
OPENROAD_ROUTE = THREADS=$(ROUTE_THREADS) $(OPENROAD) -threads $(ROUTE_THREADS) -no_init -no_splash -exit

STREAM := flow/stream.sh
STREAM_FILES = $(STREAM) $(FLOW_HOME)/util/def2stream.py $(FLOW_HOME)/util/generate_klayout_tech.py

# A failed stage shows the end of its log
run_stage = $(1) > $(2) 2>&1 || { tail -n 40 $(2); exit 1; }

SLICE_NETLIST ?= $(BUILD)/slice/synth/emulator_slice.v
SLICE_SDC ?= constraints/slice_func.sdc
SLICE_SHIFT_SDC ?= constraints/slice_shift.sdc
CORE_NETLIST ?= $(BUILD)/core/synth/emulator_core.v
CORE_SDC ?= constraints/core_func.sdc
CORE_SHIFT_SDC ?= constraints/core_shift.sdc

SLICE_DIR := $(BUILD)/slice
CORE_DIR := $(BUILD)/core
SLICE_VIEWS := $(SLICE_DIR)/views
SLICE_SETTINGS := flow/slice_floorplan.tcl
CORE_SETTINGS := flow/core_floorplan.tcl

SLICE_ENV = LEVEL=slice DESIGN=emulator_slice KIT=$(PNR_KIT) RESULTS=$(SLICE_DIR) \
  SETTINGS=$(SLICE_SETTINGS) NETLIST=$(SLICE_NETLIST) SDC=$(SLICE_SDC) \
  MACRO_LEFS="$(PNR_KIT)/lef/fakeram_256x64.lef $(PNR_KIT)/lef/fakeregfile_64x64.lef" \
  MACRO_LIBS="$(PNR_KIT)/lib/NLDM/fakeram_256x64.lib $(PNR_KIT)/lib/NLDM/fakeregfile_64x64.lib"

# The 1.2 top's layout stages read its layout constraints (flow/pnr_sdc.sh):
# the sign-off constraints with no setup uncertainty at the slices' clock
# pins, as the released top was built. Its final stage, whose timing
# reports change no layout, reads the sign-off constraints.
CORE_PNR_SDC := $(BUILD)/core/constraints/pnr_func.sdc

CORE_ENV = LEVEL=core DESIGN=emulator_core KIT=$(PNR_KIT) RESULTS=$(CORE_DIR) \
  SETTINGS=$(CORE_SETTINGS) NETLIST=$(CORE_NETLIST) SDC=$(CORE_PNR_SDC) \
  MACRO_LEFS="$(SLICE_VIEWS)/emulator_slice.lef $(PNR_KIT)/lef/fakeregfile_128x64.lef" \
  MACRO_LIBS="$(SLICE_VIEWS)/emulator_slice_ss.lib $(SLICE_VIEWS)/emulator_slice_ff.lib \
  $(PNR_KIT)/lib/NLDM/fakeregfile_128x64.lib"

# Routing of the top (flow/channels.tcl, flow/global_route.tcl): M3 and M5
# closed in the channels between slices, and resistance-aware global
# routing of the 5% of nets with the worst slack. On the top of flow
# e8f972f, global routes read setup -118.9 ps without either, -100.7 ps
# with the channels closed and -60.6 ps with both.
CORE_ROUTE_ENV = GRT_CHANNEL_MASTER=emulator_slice GRT_CHANNEL_LAYERS="M3 M5"
CORE_CRITICAL_NETS := 5

# The top's ECO (flow/eco.tcl). On the top of flow e707e34 the ECO left
# setup -8.8 ps, hold -1.0 ps at an input port and 9 slew pins at sign-off.
# The constraints are read once the extraction is in, so that the port
# budgets count from the register that sign-off would choose, and the
# repair keeps 15 ps of setup margin for the full reroute that follows it
# (setup went from +0.8 to -8.8 ps there). Two more settings were tried and
# are left out (runs/closure.rst, Fifth round): a slew margin of 40% took
# 1,424 buffers instead of 393, and the reroute then moved setup to
# -32.5 ps; and the M7 spacing rule for nets across the slices, set in the
# routing session after the router's first run, was not applied by it.
CORE_ECO_ENV = ECO_SDC_ON_EXTRACTION=1 ECO_SETUP_MARGIN=15

# The top's touch-up after its ECO (flow/touchup.tcl), in a session of its
# own on the ECO's routed database: hold repair with 8 ps more margin at
# the input ports, a spacing rule of twice the minimum on M5 to M7 for the
# nets whose slew at a load reaches 200 ps, with a BUFx4 or larger driving
# them and the driver doubled where one of x4 or more still gives 240 ps
# (a BUFx6f driving 24 loads in the release run of 1.2), the buffers of
# such nets that cross the slices moved out of the slices' pin fields,
# incremental routing of what that touches, and threshold-voltage swaps
# for setup with 10 ps of margin on the new extraction. The figures that
# set these are in runs/closure.rst (Fifth and Sixth rounds, and Release
# 1.2 for the move and the doubling).
CORE_TOUCHUP_ENV = TOUCHUP_PORT_HOLD_MARGIN=8 TOUCHUP_SLEW=200 TOUCHUP_SPACING="M5:M7 *2" TOUCHUP_MOVE_CROSSING=1 \
  TOUCHUP_DRIVER_SIZE=4 TOUCHUP_UPSIZE_SLEW=240 TOUCHUP_SETUP_MARGIN=10

# Slice views that the core's stages read
CORE_SLICE_LEF := $(SLICE_VIEWS)/emulator_slice.lef
CORE_SLICE_LIBS := $(SLICE_VIEWS)/emulator_slice_ss.lib $(SLICE_VIEWS)/emulator_slice_ff.lib

.PHONY: slice-floorplan slice-pdn slice-place slice-views core-floorplan core-pdn core-place slice-cts core-cts \
  slice-route core-route slice-eco core-eco core-touchup slice-final core-final \
  pnr check-floorplan clean-pnr

slice-floorplan: $(SLICE_DIR)/2_floorplan.odb
slice-pdn: $(SLICE_DIR)/2_pdn.odb
slice-place: $(SLICE_DIR)/3_place.odb $(SLICE_DIR)/reports/3_place.png
slice-views: $(SLICE_VIEWS)/emulator_slice.lef $(SLICE_VIEWS)/emulator_slice_ss.lib \
  $(SLICE_VIEWS)/emulator_slice_tt.lib $(SLICE_VIEWS)/emulator_slice_ff.lib
core-floorplan: $(CORE_DIR)/2_floorplan.odb
core-pdn: $(CORE_DIR)/2_pdn.odb
core-place: $(CORE_DIR)/3_place.odb $(CORE_DIR)/reports/3_place.png
slice-cts: $(SLICE_DIR)/4_cts.odb
core-cts: $(CORE_DIR)/4_cts.odb
slice-route slice-eco: $(SLICE_DIR)/5_3_eco.odb
core-route core-eco: $(CORE_DIR)/5_3_eco.odb
core-touchup: $(CORE_DIR)/5_4_touchup.odb
slice-final: $(SLICE_DIR)/6_final.gds $(SLICE_DIR)/reports/6_final.png $(SLICE_DIR)/reports/6_final_units.png
core-final: $(CORE_DIR)/6_final.gds $(CORE_DIR)/reports/6_final.png $(CORE_DIR)/reports/6_final_units.png
pnr: slice-place slice-views core-place

# stage OUTPUTS, EARLIER_OUTPUT, FILES, COMMAND, LOG
#
# The stage's stamp stands for the database of the stage before, which is
# not hashed because that takes seconds for the routed core. Every output
# must be newer than that database when the command is done. A stage with
# one output gets a plain rule, because a dry run of GNU make 4.4 does not
# pass the remake of a grouped target on to the targets after it.
define stage
$(call stamped,$(1),$(2),$(3),$(4))
$(1) $(if $(word 2,$(1)),&:,:)
	@mkdir -p $(sort $(dir $(1) $(5)))
	$(call run_stage,$(strip $(4)),$(5))
	@$(foreach output,$(1),test $(output) -nt $(firstword $(2)) && )true
endef

# Slice
$(eval $(call stage,$(SLICE_DIR)/2_floorplan.odb,$(SLICE_NETLIST),$(SLICE_NETLIST) $(SLICE_SETTINGS) flow/floorplan.tcl,\
  $(SLICE_ENV) $(OPENROAD_RUN) flow/floorplan.tcl,$(SLICE_DIR)/logs/2_floorplan.log))

$(eval $(call stage,$(SLICE_DIR)/2_pdn.odb,$(SLICE_DIR)/2_floorplan.odb,$(SLICE_SETTINGS) flow/pdn.tcl,\
  $(SLICE_ENV) $(OPENROAD_RUN) flow/pdn.tcl,$(SLICE_DIR)/logs/2_pdn.log))

$(eval $(call stage,$(SLICE_DIR)/3_place.odb,$(SLICE_DIR)/2_pdn.odb,$(SLICE_SETTINGS) $(SLICE_SDC) flow/place.tcl flow/boxes.tcl flow/spares.tcl flow/spare_mix.tcl scripts/spare_targets.py scripts/check_floorplan.py,\
  $(SLICE_ENV) $(OPENROAD_RUN) flow/place.tcl,$(SLICE_DIR)/logs/3_place.log))

$(eval $(call stage,$(SLICE_DIR)/4_cts.odb,$(SLICE_DIR)/3_place.odb,\
  $(SLICE_SETTINGS) $(SLICE_SDC) flow/cts.tcl flow/scan.tcl flow/balance.tcl flow/libraries.tcl,\
  $(SLICE_ENV) $(OPENROAD_RUN) flow/cts.tcl,$(SLICE_DIR)/logs/4_cts.log))

$(eval $(call stage,$(SLICE_DIR)/5_1_global_route.odb,$(SLICE_DIR)/4_cts.odb,\
  $(SLICE_SETTINGS) $(SLICE_SDC) flow/global_route.tcl flow/channels.tcl flow/libraries.tcl,\
  $(SLICE_ENV) $(OPENROAD_RUN) flow/global_route.tcl,$(SLICE_DIR)/logs/5_1_global_route.log))

# Detailed routing and the ECO, in one session (flow/detail_route.tcl).
# The slice's ECO keeps 10 ps of setup margin: its port budgets count from
# the register nearest the mean arrival with both corners loaded, and
# sign-off, one corner at a time, may choose another. With the spare cells
# in, a development run of the slice met setup by 2.8 ps in the flow and
# missed it by 0.8 ps at sign-off on the input path sample_data[5] to
# u_lane2.staging[5], where the input arrived 3.6 ps later at sign-off.
SLICE_ECO_ENV = ECO_SETUP_MARGIN=10

$(eval $(call stage,$(SLICE_DIR)/5_3_eco.odb,$(SLICE_DIR)/5_1_global_route.odb,\
  $(SLICE_SETTINGS) $(SLICE_SDC) flow/detail_route.tcl flow/eco.tcl flow/fences.tcl flow/channels.tcl flow/libraries.tcl,\
  $(SLICE_ENV) $(SLICE_ECO_ENV) $(OPENROAD_ROUTE) flow/detail_route.tcl,$(SLICE_DIR)/logs/5_2_detail_route.log))

$(eval $(call stage,$(SLICE_DIR)/6_final.odb $(SLICE_DIR)/6_final.def,$(SLICE_DIR)/5_3_eco.odb,\
  $(SLICE_SETTINGS) $(SLICE_SDC) flow/final.tcl flow/libraries.tcl flow/spare_mix.tcl,\
  $(SLICE_ENV) $(OPENROAD_RUN) flow/final.tcl,$(SLICE_DIR)/logs/6_final.log))

$(eval $(call stage,$(SLICE_DIR)/6_final.gds,$(SLICE_DIR)/6_final.odb,$(STREAM_FILES),\
  $(SLICE_ENV) $(STREAM) $(SLICE_DIR) emulator_slice $(PNR_KIT),$(SLICE_DIR)/logs/6_stream.log))

# One session a corner, so that each view gets its own corner's arcs
$(eval $(call stage,$(SLICE_VIEWS)/emulator_slice.lef $(SLICE_VIEWS)/emulator_slice_ss.lib,$(SLICE_DIR)/6_final.odb,\
  $(SLICE_SDC) flow/abstract.tcl,\
  $(SLICE_ENV) CORNER=ss $(OPENROAD_RUN) flow/abstract.tcl,$(SLICE_DIR)/logs/views_ss.log))

$(foreach corner,tt ff,$(eval $(call stage,$(SLICE_VIEWS)/emulator_slice_$(corner).lib,$(SLICE_DIR)/6_final.odb,\
  $(SLICE_SDC) flow/abstract.tcl,\
  $(SLICE_ENV) CORNER=$(corner) $(OPENROAD_RUN) flow/abstract.tcl,$(SLICE_DIR)/logs/views_$(corner).log)))

# Core
$(CORE_PNR_SDC): $(CORE_SDC) flow/pnr_sdc.sh
	flow/pnr_sdc.sh $(CORE_SDC) $@

$(eval $(call stage,$(CORE_DIR)/2_floorplan.odb,$(CORE_NETLIST),\
  $(CORE_NETLIST) $(CORE_SLICE_LEF) $(CORE_SETTINGS) flow/floorplan.tcl,\
  $(CORE_ENV) $(OPENROAD_RUN) flow/floorplan.tcl,$(CORE_DIR)/logs/2_floorplan.log))

$(eval $(call stage,$(CORE_DIR)/2_pdn.odb,$(CORE_DIR)/2_floorplan.odb,$(CORE_SETTINGS) flow/pdn.tcl,\
  $(CORE_ENV) $(OPENROAD_RUN) flow/pdn.tcl,$(CORE_DIR)/logs/2_pdn.log))

$(eval $(call stage,$(CORE_DIR)/3_place.odb,$(CORE_DIR)/2_pdn.odb,\
  $(CORE_SLICE_LIBS) $(CORE_SETTINGS) $(CORE_PNR_SDC) flow/place.tcl flow/boxes.tcl flow/spares.tcl flow/spare_mix.tcl scripts/spare_targets.py scripts/check_floorplan.py,\
  $(CORE_ENV) $(OPENROAD_RUN) flow/place.tcl,$(CORE_DIR)/logs/3_place.log))

$(eval $(call stage,$(CORE_DIR)/4_cts.odb,$(CORE_DIR)/3_place.odb,\
  $(CORE_SLICE_LIBS) $(CORE_SETTINGS) $(CORE_PNR_SDC) flow/cts.tcl flow/scan.tcl flow/balance.tcl flow/libraries.tcl,\
  $(CORE_ENV) $(OPENROAD_RUN) flow/cts.tcl,$(CORE_DIR)/logs/4_cts.log))

$(eval $(call stage,$(CORE_DIR)/5_1_global_route.odb,$(CORE_DIR)/4_cts.odb,\
  $(CORE_SLICE_LIBS) $(CORE_SETTINGS) $(CORE_PNR_SDC) flow/global_route.tcl flow/channels.tcl flow/libraries.tcl,\
  $(CORE_ENV) $(CORE_ROUTE_ENV) GRT_CRITICAL_NETS=$(CORE_CRITICAL_NETS) $(OPENROAD_RUN) flow/global_route.tcl,$(CORE_DIR)/logs/5_1_global_route.log))

# Detailed routing and the ECO, in one session (flow/detail_route.tcl)
$(eval $(call stage,$(CORE_DIR)/5_3_eco.odb,$(CORE_DIR)/5_1_global_route.odb,\
  $(CORE_SLICE_LIBS) $(CORE_SETTINGS) $(CORE_PNR_SDC) flow/detail_route.tcl flow/eco.tcl flow/fences.tcl flow/channels.tcl flow/libraries.tcl,\
  $(CORE_ENV) $(CORE_ROUTE_ENV) $(CORE_ECO_ENV) $(OPENROAD_ROUTE) flow/detail_route.tcl,$(CORE_DIR)/logs/5_2_detail_route.log))

# Touch-up after the ECO, in a session of its own (flow/touchup.tcl), at
# the placement stages' thread count
$(eval $(call stage,$(CORE_DIR)/5_4_touchup.odb,$(CORE_DIR)/5_3_eco.odb,\
  $(CORE_SLICE_LIBS) $(CORE_SETTINGS) $(CORE_PNR_SDC) flow/touchup.tcl flow/vt_swap.tcl flow/fences.tcl flow/channels.tcl flow/libraries.tcl,\
  $(CORE_ENV) $(CORE_ROUTE_ENV) $(CORE_TOUCHUP_ENV) $(OPENROAD_RUN) flow/touchup.tcl,$(CORE_DIR)/logs/5_4_touchup.log))

$(eval $(call stage,$(CORE_DIR)/6_final.odb $(CORE_DIR)/6_final.def,$(CORE_DIR)/5_4_touchup.odb,\
  $(CORE_SLICE_LIBS) $(CORE_SETTINGS) $(CORE_SDC) flow/final.tcl flow/libraries.tcl flow/spare_mix.tcl,\
  $(CORE_ENV) SDC=$(CORE_SDC) FINAL_INPUT=$(CORE_DIR)/5_4_touchup.odb $(OPENROAD_RUN) flow/final.tcl,$(CORE_DIR)/logs/6_final.log))

# The stream reads the slice LEF for its layer map and merges the slice GDS
$(eval $(call stage,$(CORE_DIR)/6_final.gds,$(CORE_DIR)/6_final.odb,$(STREAM_FILES) $(CORE_SLICE_LEF) $(SLICE_DIR)/6_final.gds,\
  $(CORE_ENV) $(STREAM) $(CORE_DIR) emulator_core $(PNR_KIT) $(SLICE_DIR)/6_final.gds,$(CORE_DIR)/logs/6_stream.log))

# Layout pictures
KLAYOUT ?= klayout
picture = QT_QPA_PLATFORM=offscreen $(KLAYOUT) -z -nc -rx -r flow/picture.py \
  -rd boxes=$(1)/reports/3_place_boxes.txt -rd image=$(1)/reports/3_place.png -rd width=$(2) -rd height=$(3)
gds_picture = QT_QPA_PLATFORM=offscreen $(KLAYOUT) -z -nc -rx -r flow/gds_picture.py \
  -rd gds=$(1)/6_final.gds -rd image=$(1)/reports/6_final.png -rd width=$(2) -rd height=$(3)

# units_picture DIR, SETTINGS, WIDTH, HEIGHT: the routed level's floorplan,
# with macros, flops coloured by unit and the other cells in grey, and no
# straps, fill or wires (flow/boxes.tcl)
units_picture = { ODB=$(1)/6_final.odb SETTINGS=$(2) BOXES=$(1)/reports/6_final_boxes.txt \
  $(OPENROAD) -threads 1 -no_init -no_splash -exit flow/unit_boxes.tcl && \
  QT_QPA_PLATFORM=offscreen $(KLAYOUT) -z -nc -rx -r flow/picture.py \
  -rd boxes=$(1)/reports/6_final_boxes.txt -rd image=$(1)/reports/6_final_units.png -rd width=$(3) -rd height=$(4); }

$(eval $(call stage,$(SLICE_DIR)/reports/6_final_units.png,$(SLICE_DIR)/6_final.odb,\
  flow/unit_boxes.tcl flow/boxes.tcl flow/picture.py $(SLICE_SETTINGS),\
  $(call units_picture,$(SLICE_DIR),$(SLICE_SETTINGS),300,600),$(SLICE_DIR)/logs/6_final_units.log))

$(eval $(call stage,$(CORE_DIR)/reports/6_final_units.png,$(CORE_DIR)/6_final.odb,\
  flow/unit_boxes.tcl flow/boxes.tcl flow/picture.py $(CORE_SETTINGS),\
  $(call units_picture,$(CORE_DIR),$(CORE_SETTINGS),800,490),$(CORE_DIR)/logs/6_final_units.log))

$(eval $(call stage,$(SLICE_DIR)/reports/3_place.png,$(SLICE_DIR)/3_place.odb,flow/picture.py,\
  $(call picture,$(SLICE_DIR),400,800),$(SLICE_DIR)/logs/3_place_picture.log))

$(eval $(call stage,$(CORE_DIR)/reports/3_place.png,$(CORE_DIR)/3_place.odb,flow/picture.py,\
  $(call picture,$(CORE_DIR),1000,640),$(CORE_DIR)/logs/3_place_picture.log))

$(eval $(call stage,$(SLICE_DIR)/reports/6_final.png,$(SLICE_DIR)/6_final.gds,flow/gds_picture.py,\
  $(call gds_picture,$(SLICE_DIR),400,800),$(SLICE_DIR)/logs/6_final_picture.log))

$(eval $(call stage,$(CORE_DIR)/reports/6_final.png,$(CORE_DIR)/6_final.gds,flow/gds_picture.py,\
  $(call gds_picture,$(CORE_DIR),1000,640),$(CORE_DIR)/logs/6_final_picture.log))

# Floorplan targets
#
# The scan chains are stitched on a scratch copy of the placed database, as
# the clock tree stage would stitch them. A later database already holds its
# chains and is checked as it is, with for example
#   make check-floorplan-slice SLICE_SCAN_ODB=build/slice/4_cts.odb
FLOORPLAN_WORK := $(BUILD)/check-floorplan
FLOORPLAN_THREADS := 4
SLICE_SCAN_ODB ?=
CORE_SCAN_ODB ?=

# stitch_copy SETTINGS, DATABASE, FOLDER
stitch_copy = rm -rf $(3) && mkdir -p $(3) && \
  $(call run_stage,SETTINGS=$(1) INPUT=$(2) OUTPUT=$(3) timeout 600 \
  $(OPENROAD) -threads $(FLOORPLAN_THREADS) -no_init -no_splash -exit scripts/stitch_check.tcl,$(3)/stitch.log) && \
  test -s $(3)/scan.odb -a -s $(3)/scan_chains.txt

# scan_arguments LEVEL, LATER_DATABASE
scan_arguments = --$(1)-scan $(or $(2),$(FLOORPLAN_WORK)/$(1)/scan.odb) \
  --$(1)-chains $(if $(2),$(BUILD)/$(1)/scan_chains.txt,$(FLOORPLAN_WORK)/$(1)/scan_chains.txt)

check-floorplan: $(SLICE_DIR)/3_place.odb $(CORE_DIR)/3_place.odb
	$(if $(SLICE_SCAN_ODB),,$(call stitch_copy,flow/slice_floorplan.tcl,$(SLICE_DIR)/3_place.odb,$(FLOORPLAN_WORK)/slice))
	$(if $(CORE_SCAN_ODB),,$(call stitch_copy,flow/core_floorplan.tcl,$(CORE_DIR)/3_place.odb,$(FLOORPLAN_WORK)/core))
	$(OPENROAD) -python -no_splash -threads $(FLOORPLAN_THREADS) scripts/check_floorplan.py \
	  --slice $(SLICE_DIR)/3_place.odb --slice-settings flow/slice_floorplan.tcl \
	  $(call scan_arguments,slice,$(SLICE_SCAN_ODB)) \
	  --core $(CORE_DIR)/3_place.odb --core-settings flow/core_floorplan.tcl \
	  $(call scan_arguments,core,$(CORE_SCAN_ODB))

clean-pnr:
	rm -rf $(SLICE_DIR)/2_*.odb $(SLICE_DIR)/3_*.odb $(SLICE_VIEWS) $(SLICE_DIR)/logs $(SLICE_DIR)/reports \
	  $(CORE_DIR)/2_*.odb $(CORE_DIR)/3_*.odb $(CORE_DIR)/logs $(CORE_DIR)/reports

# The layout constraints' generator on the sign-off constraints, which it
# must change in that one line, and on two bad copies of them, one without
# the line and one with it twice, which it must refuse
PNR_SDC_TESTS := $(BUILD)/pnr_sdc_tests
PNR_SDC_LINE := set_clock_uncertainty -setup 28 [get_pins u_slice*/core_clk]
.PHONY: test-pnr-sdc
test-pnr-sdc:
	@rm -rf $(PNR_SDC_TESTS) && mkdir -p $(PNR_SDC_TESTS)
	@flow/pnr_sdc.sh $(CORE_SDC) $(PNR_SDC_TESTS)/good.sdc
	@changed=$$(diff $(CORE_SDC) $(PNR_SDC_TESTS)/good.sdc | grep -c '^[<>]'); \
	test "$$changed" = 3 || { echo "test-pnr-sdc: FAIL, $$changed lines changed, not 3 (the header, and the setup line out and in)"; exit 1; }; \
	grep -qxF 'set_clock_uncertainty -setup 0 [get_pins u_slice*/core_clk]' $(PNR_SDC_TESTS)/good.sdc || \
	  { echo "test-pnr-sdc: FAIL, the copy has no setup value of 0 at the slices' clock pins"; exit 1; }; \
	echo "test-pnr-sdc: the copy of $(CORE_SDC) differs in the setup line alone"
	@grep -vxF '$(PNR_SDC_LINE)' $(CORE_SDC) > $(PNR_SDC_TESTS)/missing.sdc
	@{ cat $(CORE_SDC); echo '$(PNR_SDC_LINE)'; } > $(PNR_SDC_TESTS)/twice.sdc
	@for case in missing twice; do \
	  if flow/pnr_sdc.sh $(PNR_SDC_TESTS)/$$case.sdc $(PNR_SDC_TESTS)/$$case.out > $(PNR_SDC_TESTS)/$$case.log 2>&1; then \
	    echo "test-pnr-sdc: FAIL, the $$case case passed"; exit 1; fi; \
	  grep -q 'not once' $(PNR_SDC_TESTS)/$$case.log || { echo "test-pnr-sdc: FAIL, the $$case case failed for another reason:"; cat $(PNR_SDC_TESTS)/$$case.log; exit 1; }; \
	  echo "test-pnr-sdc: the $$case case fails as it must: $$(cat $(PNR_SDC_TESTS)/$$case.log)"; done
