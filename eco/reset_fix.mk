# Core reset state fix: a metal-only change on the routed 0xCE02 top
#
# The revised top (build/core_eco/6_final.odb) is the start and stays as
# make built it. The RTL and bench change is eco/core_held.patch, applied
# to a copy of the 0xCE02 sources, and the layout change uses two spare
# groups of the south band, routed on M2 to M4 as 0xCE02 is.

FIX_BUILD := $(BUILD)/fix
FIX_SRC := $(FIX_BUILD)/src
FIX_PATCH := eco/core_held.patch
FIX_SRC_LOG := $(FIX_SRC)/patch.log
FIX_SRC_STAMP := $(FIX_BUILD)/stamps/src.stamp

.PHONY: fix-src fix-synth core-fix core-fix-final signoff-core-fix compare-gds-fix own-checks-fix fix-paths

# Copy of the 0xCE02 sources with the fix applied, made and replaced as
# the 0xCE02 copy is
fix-src: $(FIX_SRC_LOG)

$(FIX_SRC_STAMP): FORCE $(ECO_SRC_LOG)
	@flow/stamp.sh $@ -s '$(ECO_APPLY)' -m $(ECO_SRC_STAMP) $(FIX_PATCH)

$(FIX_SRC_LOG): $(FIX_SRC_STAMP)
	@rm -rf $(FIX_SRC).partial
	@mkdir -p $(FIX_SRC).partial
	@cd $(ECO_SRC) && cp -a --parents $(ECO_COPIED) $(CURDIR)/$(FIX_SRC).partial/
	@$(ECO_APPLY) -d $(FIX_SRC).partial -i $(CURDIR)/$(FIX_PATCH) > $(FIX_SRC).partial/patch.log 2>&1 \
	  || { cat $(FIX_SRC).partial/patch.log; echo "fix-src: $(FIX_PATCH) does not apply" >&2; exit 1; }
	@if grep -q '^Hunk' $(FIX_SRC).partial/patch.log; then cat $(FIX_SRC).partial/patch.log; \
	  echo "fix-src: $(FIX_PATCH) applies only with offsets or fuzz" >&2; exit 1; fi
	@if [ -d $(FIX_SRC) ] && diff -rq $(FIX_SRC) $(FIX_SRC).partial > /dev/null; then \
	  rm -rf $(FIX_SRC).partial; touch $@; \
	else \
	  rm -rf $(FIX_SRC); mv $(FIX_SRC).partial $(FIX_SRC); \
	fi
	@echo "fix-src: $(FIX_PATCH) applied in $(FIX_SRC), $$(grep -c '^patching file' $@) files"

# Synthesis of the fixed top, with the command of the frozen top
FIX_NETLIST := $(FIX_BUILD)/synth/emulator_core.v
FIX_SYNTH_STAMP := $(FIX_BUILD)/stamps/synth.stamp
FIX_SOURCES = $(call design_files,$(FIX_SRC)/designs/core.json)
FIX_SYNTH = $(call synth_command,core,$(FIX_NETLIST),emulator_slice,$(FIX_SOURCES))

fix-synth: $(FIX_NETLIST)
	@cat $(dir $(FIX_NETLIST))cells.txt

$(FIX_SYNTH_STAMP): FORCE $(FIX_SRC_LOG)
	@test -f $(KIT_STAMP) || { echo "fix-synth: the kit copy $(KIT_DIR) is missing, run make kit" >&2; exit 1; }
	@flow/stamp.sh $@ -s '$(FIX_SYNTH)' -m $(call stamp_of,$(KIT_STAMP)) $(FIX_SRC)/designs/core.json \
	  $(FIX_SOURCES) $(SYNTH_FILES)

$(FIX_NETLIST): $(FIX_SYNTH_STAMP)
	@test -n "$(FIX_SOURCES)" || { echo "no sources in $(FIX_SRC)/designs/core.json" >&2; exit 1; }
	@mkdir -p $(@D)
	$(FIX_SYNTH)
	flow/check_withdrawn.sh $@.partial
	mv $@.partial $@
	@$(call cell_counts,core,$(@D))

# Layout
FIX_DIR := $(BUILD)/core_fix
FIX_ENV = LEVEL=core DESIGN=emulator_core KIT=$(PNR_KIT) RESULTS=$(FIX_DIR) \
  SETTINGS=$(CORE_SETTINGS) NETLIST=$(CORE_NETLIST) SDC=$(CORE_SDC) \
  MACRO_LEFS="$(ECO_MACRO_LEFS)" \
  MACRO_LIBS="$(CORE_SLICE_LIBS) $(PNR_KIT)/lib/NLDM/fakeregfile_128x64.lib"

core-fix: $(FIX_DIR)/6_final.gds
core-fix-final: $(FIX_DIR)/6_final.gds $(FIX_DIR)/reports/6_final.png $(FIX_DIR)/reports/7_change.png

# Netlist edit on the spares
$(eval $(call stage,$(FIX_DIR)/7_1_netlist.odb $(FIX_DIR)/7_1_netlist.def $(FIX_DIR)/7_1_nets.json,\
  $(ECO_DIR)/6_final.odb,eco/held_netlist.py flow/spare_mix.tcl $(CORE_SETTINGS) $(ECO_DIR)/7_1_nets.json,\
  START=$(ECO_DIR)/6_final.odb PREVIOUS=$(ECO_DIR)/7_1_nets.json OUT_ODB=$(FIX_DIR)/7_1_netlist.odb \
  OUT_DEF=$(FIX_DIR)/7_1_netlist.def NETS=$(FIX_DIR)/7_1_nets.json SETTINGS=$(CORE_SETTINGS) \
  SPARE_MIX=flow/spare_mix.tcl $(ECO_PYTHON) -threads 4 eco/held_netlist.py,$(FIX_DIR)/logs/7_1_netlist.log))

# Scratch routing of the changed nets, every other net held
$(eval $(call stage,$(FIX_DIR)/7_2_scratch.def,$(FIX_DIR)/7_1_netlist.odb,eco/ce02_route.py eco/route_violations.py $(ECO_MACRO_LEFS),\
  KIT=$(PNR_KIT) MACRO_LEFS="$(ECO_MACRO_LEFS)" DEF=$(FIX_DIR)/7_1_netlist.def NETS=$(FIX_DIR)/7_1_nets.json \
  OUT_DEF=$(FIX_DIR)/7_2_scratch.def REPORTS=$(FIX_DIR)/reports THREADS=$(ECO_THREADS) \
  $(ECO_PYTHON) -threads $(ECO_THREADS) eco/ce02_route.py,$(FIX_DIR)/logs/7_2_scratch.log))

# The new wiring spliced into the patched DEF, read back as a database
$(eval $(call stage,$(FIX_DIR)/7_3_spliced.odb,$(FIX_DIR)/7_2_scratch.def,eco/ce02_splice.py eco/ce02_database.tcl,\
  $(PYTHON) eco/ce02_splice.py $(FIX_DIR)/7_1_netlist.def $(FIX_DIR)/7_2_scratch.def $(FIX_DIR)/7_1_nets.json \
  $(FIX_DIR)/7_3_spliced.def --window $(FIX_DIR)/7_3_window.txt && KIT=$(PNR_KIT) MACRO_LEFS="$(ECO_MACRO_LEFS)" DEF=$(FIX_DIR)/7_3_spliced.def \
  OUT_ODB=$(FIX_DIR)/7_3_spliced.odb $(OPENROAD) -threads 1 -no_init -no_splash -exit eco/ce02_database.tcl,\
  $(FIX_DIR)/logs/7_3_spliced.log))

# Final database, netlist and reports, and the GDS
$(eval $(call stage,$(FIX_DIR)/6_final.odb $(FIX_DIR)/6_final.def,$(FIX_DIR)/7_3_spliced.odb,\
  $(CORE_SLICE_LIBS) $(CORE_SETTINGS) $(CORE_SDC) flow/final.tcl flow/libraries.tcl flow/spare_mix.tcl,\
  $(FIX_ENV) FINAL_INPUT=$(FIX_DIR)/7_3_spliced.odb $(OPENROAD_RUN) flow/final.tcl,$(FIX_DIR)/logs/6_final.log))

$(eval $(call stage,$(FIX_DIR)/6_final.gds,$(FIX_DIR)/6_final.odb,$(STREAM_FILES) $(CORE_SLICE_LEF) $(SLICE_DIR)/6_final.gds,\
  $(FIX_ENV) $(STREAM) $(FIX_DIR) emulator_core $(PNR_KIT) $(SLICE_DIR)/6_final.gds,$(FIX_DIR)/logs/6_stream.log))

$(eval $(call stage,$(FIX_DIR)/reports/6_final.png,$(FIX_DIR)/6_final.gds,flow/gds_picture.py,\
  $(call gds_picture,$(FIX_DIR),1000,640),$(FIX_DIR)/logs/6_final_picture.log))

# The change on M2 to M4 against the 0xCE02 top, in the box around its wiring
$(eval $(call stage,$(FIX_DIR)/reports/7_change.png,$(FIX_DIR)/6_final.gds,eco/change_picture.py $(ECO_DIR)/6_final.gds,\
  QT_QPA_PLATFORM=offscreen $(KLAYOUT) -z -nc -rx -r eco/change_picture.py -rd released=$(ECO_DIR)/6_final.gds \
  -rd new=$(FIX_DIR)/6_final.gds -rd window=$$$$(cat $(FIX_DIR)/7_3_window.txt) -rd image=$(FIX_DIR)/reports/7_change.png \
  -rd width=1400 -rd height=400,$(FIX_DIR)/logs/7_change_picture.log))

# Sign-off of the fixed top, with the fixed RTL as its design and its
# synthesis as the netlist that equivalence proves it against
signoff-core-fix: core-fix-final fix-synth
	$(SIGNOFF) run signoff/core_fix.toml -j $(SIGNOFF_THREADS) --record

# The 0xCE02 top against the fixed one, with V4 and above held
compare-gds-fix:
	@$(MAKE) --no-print-directory compare-gds RELEASED=$(ECO_DIR)/6_final.gds NEW=$(FIX_DIR)/6_final.gds

# The change's paths at the slow and fast corners, from the fixed top's
# sign-off run
fix-paths: $(FIX_DIR)/7_1_nets.json eco/held_paths.tcl
	@mkdir -p $(FIX_DIR)/reports
	@for level in core_fix; do for corner in ss ff; do \
	  test -f $(BUILD)/signoff/$$level/layout/final.odb || { echo "fix-paths: no sign-off run of $$level" >&2; exit 1; }; \
	  CORNER=$$corner ODB=$(BUILD)/signoff/$$level/layout/final.odb NETS=$(FIX_DIR)/7_1_nets.json \
	    SPEF=$(BUILD)/signoff/$$level/parasitics/$$(echo $$corner | tr a-z A-Z).spef KIT=$(PNR_KIT) SDC=$(CORE_SDC) \
	    MACRO_LIBS="$(SLICE_VIEWS)/emulator_slice_$$corner.lib $(PNR_KIT)/lib/NLDM/fakeregfile_128x64.lib" \
	    OUT=$(FIX_DIR)/reports/7_paths_$${level}_$$corner.rpt \
	    $(OPENROAD) -threads 4 -no_init -no_splash -exit eco/held_paths.tcl > $(FIX_DIR)/logs/7_paths_$${level}_$$corner.log 2>&1 \
	    || { tail -n 20 $(FIX_DIR)/logs/7_paths_$${level}_$$corner.log; exit 1; }; \
	  cat $(FIX_DIR)/reports/7_paths_$${level}_$$corner.rpt; \
	done; done

# Own checks of the fixed top, as for 0xCE02, with both changes' spares
# counted as used
own-checks-fix:
	@$(MAKE) --no-print-directory own-checks-eco ECO_LAYOUT=$(FIX_DIR) ECO_SIGNOFF=$(BUILD)/signoff/core_fix \
	  ECO_SPARES_USED=$(FIX_DIR)/7_1_nets.json ECO_SYNTH_NETLIST=$(FIX_NETLIST) ECO_CHECK_DIR=$(FIX_DIR)/checks \
	  ECO_ANALYSIS_DIR=$(BUILD)/analysis-fix ECO_SCAN_SHIFT_WORK=$(BUILD)/scan-shift-fix ECO_CONFIG=signoff/core_fix.toml
