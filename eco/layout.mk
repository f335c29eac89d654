# Revision 0xCE02: a metal-only change on the routed 1.2 top
#
# The 1.2 top (build/core/6_final.odb) is the start and stays as make built
# it. The change uses spare cells of the south band only, routes the nets
# it touches in a scratch session on M2 to M4 with every other net held,
# and writes the revised top to build/core_eco.

ECO_DIR := $(BUILD)/core_eco
ECO_THREADS := 8
ECO_MACRO_LEFS := $(CORE_SLICE_LEF) $(PNR_KIT)/lef/fakeregfile_128x64.lef
ECO_ENV = LEVEL=core DESIGN=emulator_core KIT=$(PNR_KIT) RESULTS=$(ECO_DIR) \
  SETTINGS=$(CORE_SETTINGS) NETLIST=$(CORE_NETLIST) SDC=$(CORE_SDC) \
  MACRO_LEFS="$(ECO_MACRO_LEFS)" \
  MACRO_LIBS="$(CORE_SLICE_LIBS) $(PNR_KIT)/lib/NLDM/fakeregfile_128x64.lib"
ECO_PYTHON = $(OPENROAD) -python -no_splash -exit

.PHONY: core-eco-ce02 core-eco-ce02-final signoff-core-eco

core-eco-ce02: $(ECO_DIR)/6_final.gds
core-eco-ce02-final: $(ECO_DIR)/6_final.gds $(ECO_DIR)/reports/6_final.png $(ECO_DIR)/reports/7_change.png

# Netlist edit on the spares
$(eval $(call stage,$(ECO_DIR)/7_1_netlist.odb $(ECO_DIR)/7_1_netlist.def $(ECO_DIR)/7_1_nets.json,\
  $(CORE_DIR)/6_final.odb,eco/ce02_netlist.py flow/spare_mix.tcl $(CORE_SETTINGS),\
  START=$(CORE_DIR)/6_final.odb OUT_ODB=$(ECO_DIR)/7_1_netlist.odb OUT_DEF=$(ECO_DIR)/7_1_netlist.def \
  NETS=$(ECO_DIR)/7_1_nets.json SETTINGS=$(CORE_SETTINGS) SPARE_MIX=flow/spare_mix.tcl \
  $(ECO_PYTHON) -threads 4 eco/ce02_netlist.py,$(ECO_DIR)/logs/7_1_netlist.log))

# Scratch routing of the changed nets, every other net held
$(eval $(call stage,$(ECO_DIR)/7_2_scratch.def,$(ECO_DIR)/7_1_netlist.odb,eco/ce02_route.py eco/route_violations.py $(ECO_MACRO_LEFS),\
  KIT=$(PNR_KIT) MACRO_LEFS="$(ECO_MACRO_LEFS)" DEF=$(ECO_DIR)/7_1_netlist.def NETS=$(ECO_DIR)/7_1_nets.json \
  OUT_DEF=$(ECO_DIR)/7_2_scratch.def REPORTS=$(ECO_DIR)/reports THREADS=$(ECO_THREADS) \
  $(ECO_PYTHON) -threads $(ECO_THREADS) eco/ce02_route.py,$(ECO_DIR)/logs/7_2_scratch.log))

# The new wiring spliced into the patched DEF, read back as a database
$(eval $(call stage,$(ECO_DIR)/7_3_spliced.odb,$(ECO_DIR)/7_2_scratch.def,eco/ce02_splice.py eco/ce02_database.tcl,\
  $(PYTHON) eco/ce02_splice.py $(ECO_DIR)/7_1_netlist.def $(ECO_DIR)/7_2_scratch.def $(ECO_DIR)/7_1_nets.json \
  $(ECO_DIR)/7_3_spliced.def --window $(ECO_DIR)/7_3_window.txt && KIT=$(PNR_KIT) MACRO_LEFS="$(ECO_MACRO_LEFS)" DEF=$(ECO_DIR)/7_3_spliced.def \
  OUT_ODB=$(ECO_DIR)/7_3_spliced.odb $(OPENROAD) -threads 1 -no_init -no_splash -exit eco/ce02_database.tcl,\
  $(ECO_DIR)/logs/7_3_spliced.log))

# Final database, netlist and reports, and the GDS, as for the 1.2 top
$(eval $(call stage,$(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.def,$(ECO_DIR)/7_3_spliced.odb,\
  $(CORE_SLICE_LIBS) $(CORE_SETTINGS) $(CORE_SDC) flow/final.tcl flow/libraries.tcl flow/spare_mix.tcl,\
  $(ECO_ENV) FINAL_INPUT=$(ECO_DIR)/7_3_spliced.odb $(OPENROAD_RUN) flow/final.tcl,$(ECO_DIR)/logs/6_final.log))

$(eval $(call stage,$(ECO_DIR)/6_final.gds,$(ECO_DIR)/6_final.odb,$(STREAM_FILES) $(CORE_SLICE_LEF) $(SLICE_DIR)/6_final.gds,\
  $(ECO_ENV) $(STREAM) $(ECO_DIR) emulator_core $(PNR_KIT) $(SLICE_DIR)/6_final.gds,$(ECO_DIR)/logs/6_stream.log))

$(eval $(call stage,$(ECO_DIR)/reports/6_final.png,$(ECO_DIR)/6_final.gds,flow/gds_picture.py,\
  $(call gds_picture,$(ECO_DIR),1000,640),$(ECO_DIR)/logs/6_final_picture.log))

# The change on M2 to M4 against the 1.2 top, in the box around its wiring
$(eval $(call stage,$(ECO_DIR)/reports/7_change.png,$(ECO_DIR)/6_final.gds,eco/change_picture.py $(CORE_DIR)/6_final.gds,\
  QT_QPA_PLATFORM=offscreen $(KLAYOUT) -z -nc -rx -r eco/change_picture.py -rd released=$(CORE_DIR)/6_final.gds \
  -rd new=$(ECO_DIR)/6_final.gds -rd window=$$$$(cat $(ECO_DIR)/7_3_window.txt) -rd image=$(ECO_DIR)/reports/7_change.png \
  -rd width=1400 -rd height=400,$(ECO_DIR)/logs/7_change_picture.log))

# Sign-off of the revised top, with the patched RTL as its design and the
# patched RTL's synthesis as the netlist that equivalence proves it against
signoff-core-eco: core-eco-ce02-final eco-synth
	$(SIGNOFF) run signoff/core_eco.toml -j $(SIGNOFF_THREADS) --record

# The change's paths at the slow and fast corners, from sign-off's
# database and extraction, for the 1.2 top and the revised top
ECO_PATHS = KIT=$(PNR_KIT) NETS=$(ECO_DIR)/7_1_nets.json SDC=$(CORE_SDC) \
  $(OPENROAD) -threads 4 -no_init -no_splash -exit eco/ce02_paths.tcl

.PHONY: eco-paths
eco-paths: $(ECO_DIR)/7_1_nets.json
	@mkdir -p $(ECO_DIR)/reports
	@for level in core core_eco; do for corner in ss ff; do \
	  test -f $(BUILD)/signoff/$$level/layout/final.odb || { echo "eco-paths: no sign-off run of $$level" >&2; exit 1; }; \
	  CORNER=$$corner ODB=$(BUILD)/signoff/$$level/layout/final.odb \
	    SPEF=$(BUILD)/signoff/$$level/parasitics/$$(echo $$corner | tr a-z A-Z).spef \
	    MACRO_LIBS="$(SLICE_VIEWS)/emulator_slice_$$corner.lib $(PNR_KIT)/lib/NLDM/fakeregfile_128x64.lib" \
	    OUT=$(ECO_DIR)/reports/7_paths_$${level}_$$corner.rpt $(ECO_PATHS) > $(ECO_DIR)/logs/7_paths_$${level}_$$corner.log 2>&1 \
	    || { tail -n 20 $(ECO_DIR)/logs/7_paths_$${level}_$$corner.log; exit 1; }; \
	  cat $(ECO_DIR)/reports/7_paths_$${level}_$$corner.rpt; \
	done; done

# Bad inputs of the check on the scratch router's violations, each of
# which must fail for its own reason; a report with only a branch's short
# with its own net, and an empty one, must pass.
ROUTE_VIOLATIONS = $(PYTHON) eco/route_violations.py
ROUTE_CASES := tests/cases/eco_route

# route_case NAME, PASS or FAIL, text of the last line
route_case = \
  out="$$($(ROUTE_VIOLATIONS) $(ROUTE_CASES)/$(1).rpt $(ROUTE_CASES)/branches.json)"; status=$$?; \
  if [ "$(2)" = PASS ]; then [ $$status -eq 0 ]; else [ $$status -eq 1 ] && case "$$out" in *"$(3)"*) true ;; *) false ;; esac; fi \
    || { echo "test-eco-route: FAIL, $(1) gave status $$status: $$out"; exit 1; }; \
  echo "test-eco-route: $(1) $(2) as expected: $$out"

.PHONY: test-eco-route
test-eco-route:
	@$(call route_case,own_short,PASS,)
	@$(call route_case,empty,PASS,)
	@$(call route_case,other_short,FAIL,Short _05524_ eco_ce02_branch2)
	@$(call route_case,spacing,FAIL,Metal Spacing)
	@$(call route_case,unparsed,FAIL,unparsed line)
	@$(call route_case,absent,FAIL,No such file)
	@echo "test-eco-route: PASS, 6 cases as expected"
