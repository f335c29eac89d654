# Revision 0xCE02: patched sources and their synthesis

.PHONY: eco-src eco-synth

# Copy of the frozen sources with the patch applied
# A new copy is made when the patch or a copied file changes, and it
# replaces the old one only if it differs, so that a sign-off run reading
# the copy is not disturbed. Hunks that need an offset or fuzz stop it,
# because the patch is made against the frozen 1.2 files and must match
# them exactly.
ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCH := eco/revision_ce02.patch
ECO_COPIED := rtl tb model designs tests/cases
ECO_SRC_LOG := $(ECO_SRC)/patch.log
ECO_SRC_STAMP := $(ECO_BUILD)/stamps/src.stamp
ECO_APPLY = patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r -

eco-src: $(ECO_SRC_LOG)

$(ECO_SRC_STAMP): FORCE
	@flow/stamp.sh $@ -s '$(ECO_APPLY)' $(ECO_PATCH) $(ECO_COPIED)

$(ECO_SRC_LOG): $(ECO_SRC_STAMP)
	@rm -rf $(ECO_SRC).partial
	@mkdir -p $(ECO_SRC).partial
	@cp -a --parents $(ECO_COPIED) $(ECO_SRC).partial/
	@$(ECO_APPLY) -d $(ECO_SRC).partial -i $(CURDIR)/$(ECO_PATCH) > $(ECO_SRC).partial/patch.log 2>&1 \
	  || { cat $(ECO_SRC).partial/patch.log; echo "eco-src: $(ECO_PATCH) does not apply" >&2; exit 1; }
	@if grep -q '^Hunk' $(ECO_SRC).partial/patch.log; then cat $(ECO_SRC).partial/patch.log; \
	  echo "eco-src: $(ECO_PATCH) applies only with offsets or fuzz" >&2; exit 1; fi
	@if [ -d $(ECO_SRC) ] && diff -rq $(ECO_SRC) $(ECO_SRC).partial > /dev/null; then \
	  rm -rf $(ECO_SRC).partial; touch $@; \
	else \
	  rm -rf $(ECO_SRC); mv $(ECO_SRC).partial $(ECO_SRC); \
	fi
	@echo "eco-src: $(ECO_PATCH) applied in $(ECO_SRC), $$(grep -c '^patching file' $@) files"

# Synthesis of the patched top, with the command of the frozen top
# The kit copy is read and never made here, since its stage stamp lives in
# the frozen build. The stamp of this stage is kept under build/eco, and
# the sources are read from the copy once eco-src has made it.
ECO_NETLIST := $(ECO_BUILD)/synth/emulator_core.v
ECO_SYNTH_STAMP := $(ECO_BUILD)/stamps/synth.stamp
ECO_SOURCES = $(call design_files,$(ECO_SRC)/designs/core.json)
ECO_SYNTH = $(call synth_command,core,$(ECO_NETLIST),emulator_slice,$(ECO_SOURCES))

eco-synth: $(ECO_NETLIST)
	@cat $(dir $(ECO_NETLIST))cells.txt

$(ECO_SYNTH_STAMP): FORCE $(ECO_SRC_LOG)
	@test -f $(KIT_STAMP) || { echo "eco-synth: the kit copy $(KIT_DIR) is missing, run make kit" >&2; exit 1; }
	@flow/stamp.sh $@ -s '$(ECO_SYNTH)' -m $(call stamp_of,$(KIT_STAMP)) $(ECO_SRC)/designs/core.json \
	  $(ECO_SOURCES) $(SYNTH_FILES)

$(ECO_NETLIST): $(ECO_SYNTH_STAMP)
	@test -n "$(ECO_SOURCES)" || { echo "no sources in $(ECO_SRC)/designs/core.json" >&2; exit 1; }
	@mkdir -p $(@D)
	$(ECO_SYNTH)
	flow/check_withdrawn.sh $@.partial
	mv $@.partial $@
	@$(call cell_counts,core,$(@D))
