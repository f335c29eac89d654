# Release 1.4: the routed 1.3.2 top (revision 0xCE02 with the core reset
# state fix) with the 1.4 slice inside

CORE14_DIR ?= $(BUILD)/core14
CORE14_BASE ?= $(FIX_DIR)
CORE14_SLICE ?= $(SLICE14_DIR)
CORE14_SLICE_LEF = $(CORE14_SLICE)/views/emulator_slice.lef
CORE14_MACRO_LEFS = $(CORE14_SLICE_LEF) $(PNR_KIT)/lef/fakeregfile_128x64.lef
CORE14_FINAL := 6_final.odb 6_final.def 6_final.v

.PHONY: core14 core14-final core14-synth signoff-core14

core14: $(CORE14_DIR)/6_final.gds
core14-final: $(CORE14_DIR)/6_final.gds $(CORE14_DIR)/reports/6_final.png

# The final stage writes the netlist beside the database
$(CORE14_BASE)/6_final.v: $(CORE14_BASE)/6_final.odb ;

# Final stage of the 1.3.2 top, copied unchanged
# The top was placed and routed against the 1.2 slice's abstract, so the
# 1.4 slice's must be the same file byte for byte before anything is copied.
# core14_copy LEF, FOLDER
core14_copy = { { cmp $(1) $(CORE_SLICE_LEF) || \
  { echo "core14: FAIL, $(1) differs from the 1.2 abstract $(CORE_SLICE_LEF)"; false; }; } && \
  echo "core14: $(1) is the same as $(CORE_SLICE_LEF)" && \
  cp $(addprefix $(CORE14_BASE)/,$(CORE14_FINAL)) $(2)/; }

$(eval $(call stage,$(addprefix $(CORE14_DIR)/,$(CORE14_FINAL)),$(CORE14_BASE)/6_final.odb,\
  $(addprefix $(CORE14_BASE)/,$(CORE14_FINAL)) $(CORE14_SLICE_LEF) $(CORE_SLICE_LEF),\
  $(call core14_copy,$(CORE14_SLICE_LEF),$(CORE14_DIR)),$(CORE14_DIR)/logs/6_final.log))

# GDS: the 1.3.2 top's, with the slice cell replaced by the 1.4 slice's
#
# A fresh stream of the top merges the slice's copies of the standard cells
# that both levels use, so 20 of the top's cell definitions came out with
# other pin texts than in the top it was built on. The replacement keeps
# every cell that the 1.3.2 top holds and adds only the cells new to the
# slice.
$(eval $(call stage,$(CORE14_DIR)/6_final.gds,$(CORE14_DIR)/6_final.odb,\
  area/replace_slice_gds.py $(CORE14_BASE)/6_final.gds $(CORE14_SLICE)/6_final.gds,\
  $(PYTHON_EXE) area/replace_slice_gds.py $(CORE14_BASE)/6_final.gds $(CORE14_SLICE)/6_final.gds $(CORE14_DIR)/6_final.gds,\
  $(CORE14_DIR)/logs/6_stream.log))

$(eval $(call stage,$(CORE14_DIR)/reports/6_final.png,$(CORE14_DIR)/6_final.gds,flow/gds_picture.py,\
  $(call gds_picture,$(CORE14_DIR),1000,640),$(CORE14_DIR)/logs/6_final_picture.log))

# Sources and netlist of 1.4: those of the fixed top (eco/reset_fix.mk),
# since 1.4 changes the slice's layout alone. A patch of the slice's RTL
# (area/rtl*.patch) would leave that design with the unpatched slice, so
# none may exist.
CORE14_NETLIST = $(FIX_NETLIST)
CORE14_RTL_PATCHES = $(wildcard area/rtl*.patch)

.PHONY: core14-rtl-guard
core14-rtl-guard:
	@test -z "$(strip $(CORE14_RTL_PATCHES))" || { echo "core14-rtl-guard: FAIL, $(strip $(CORE14_RTL_PATCHES))" \
	  "would change the slice's RTL, and the 1.4 top's design is the fixed top's sources" >&2; exit 1; }
	@echo "core14-rtl-guard: no slice RTL patch, the 1.4 top's design is the fixed top's sources"

core14-synth: core14-rtl-guard fix-synth

# Sign-off of the 1.4 top. Its check of levels reads the 1.4 slice's own
# run, so that run must be done first.
signoff-core14: core14-final core14-synth
	$(SIGNOFF) run signoff/core14.toml -j $(SIGNOFF_THREADS) --record
