# Kit, synthesis, constraints and sign-off of the channel-emulation core

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := synth

BUILD := build
THREADS := 4
YOSYS ?= yosys
SIGNOFF ?= signoff
PYTHON ?= python3

# Stage stamps
#
# A stage depends on a stamp of its inputs instead of on their dates. The
# stamp lists the SHA-256 of every input file, the stage's command and the
# stamp of the stage before, and flow/stamp.sh rewrites it only when that
# content changes. Stamp recipes start with + so that they also run under
# make -n and make -q, which then tell what a real run would redo. Such a
# dry run cannot hash a file that an earlier stage has yet to make, so it
# leaves that stamp as it is. STAMPS=0 goes back to file dates.
STAMPS := 1
STAMP_TOOL := flow/stamp.sh
STAMP_DRY_RUN := $(if $(findstring n,$(firstword -$(MAKEFLAGS)))$(findstring q,$(firstword -$(MAKEFLAGS))),-n)
stamp_of = $(BUILD)/stamps/$(patsubst $(BUILD)/%,%,$(firstword $(1)))

.PHONY: FORCE
FORCE:

# stamped OUTPUTS, EARLIER_OUTPUT, FILES, COMMAND
#
# The stage before is order-only. Input files under the build root are made
# before they are hashed.
define stamped
ifeq ($(STAMPS),1)
$(1): $(call stamp_of,$(1)) | $(2)
$(call stamp_of,$(1)): FORCE $(if $(strip $(2)),$(call stamp_of,$(2))) $(filter $(BUILD)/%,$(3))
	+@$(STAMP_TOOL) $(STAMP_DRY_RUN) $$@ -s '$(strip $(4))' $(addprefix -m ,$(if $(strip $(2)),$(call stamp_of,$(2))) \
	  $(filter $(BUILD)/%,$(3))) $(filter-out $(BUILD)/%,$(3))
else
$(1): $(2) $(3)
endif
endef

# Kit copy without the withdrawn memory
KIT_DIR := $(BUILD)/kit/asap7
KIT_STAMP := $(BUILD)/kit/asap7.stamp
KIT_LIB_DIR := $(KIT_DIR)/lib/NLDM
KIT_SOURCE := $(FLOW_HOME)/platforms/asap7
KIT_COPY := flow/kit.sh $(KIT_DIR)

# Netlists and constraints, also read by flow/pnr.mk
PNR_KIT := $(KIT_DIR)
SLICE_NETLIST := $(BUILD)/slice/synth/emulator_slice.v
CORE_NETLIST := $(BUILD)/core/synth/emulator_core.v
SLICE_SDC := constraints/slice_func.sdc
SLICE_SHIFT_SDC := constraints/slice_shift.sdc
CORE_SDC := constraints/core_func.sdc
CORE_SHIFT_SDC := constraints/core_shift.sdc

# Sources, in the order of the design files
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
SLICE_SOURCES := $(call design_files,designs/slice.json)
CORE_SOURCES := $(call design_files,designs/core.json)

.PHONY: kit synth synth-slice synth-core link check-withdrawn test-kit \
  signoff-validate signoff-design early-slice early-core early clean-synth

# Kit
kit: $(KIT_STAMP)

$(eval $(call stamped,$(KIT_STAMP),,flow/kit.sh $(KIT_SOURCE),$(KIT_COPY)))
$(KIT_STAMP):
	$(KIT_COPY)
	touch $@

# A stage that names a file of the kit copy gets it from the copy's stage,
# so that a run from an empty folder can take the stages in any order.
$(KIT_DIR)/%: $(KIT_STAMP) ;

# Synthesis
SYNTH_FILES = flow/synth.tcl flow/clock_gate_map.v flow/check_withdrawn.sh \
  $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v $(FLOW_HOME)/scripts/abc_area.script

# synth_command LEVEL, NETLIST, BLACKBOXES, SOURCES
synth_command = KIT=$(KIT_DIR) DESIGN=emulator_$(1) NETLIST=$(2).partial REPORTS=$(dir $(2))reports \
  BLACKBOXES=$(3) PERIOD_PS=930 SOURCES="$(4)" THREADS=$(THREADS) \
  $(YOSYS) -q -l $(dir $(2))synth.log -c flow/synth.tcl
SLICE_SYNTH = $(call synth_command,slice,$(SLICE_NETLIST),,$(SLICE_SOURCES))
CORE_SYNTH = $(call synth_command,core,$(CORE_NETLIST),emulator_slice,$(CORE_SOURCES))

# Total, flop and macro counts from the Yosys statistics
cell_counts = awk -v level=$(1) '/ cells$$/ && !total { total = $$1 } \
  $$1 ~ /^[0-9]+$$/ && $$NF ~ /DFF|ICG/ { flops += $$1 } \
  $$1 ~ /^[0-9]+$$/ && $$NF ~ /^(fakeram|fakeregfile|emulator_slice)/ { macros += $$1 } \
  END { if (!total) { print "no cell count in the statistics" > "/dev/stderr"; exit 1 } \
    printf "%s: %d cells, %d of them flops and clock gates, %d macros\n", level, total, flops, macros }' \
  $(2)/reports/stat.txt | tee $(2)/cells.txt

synth: synth-slice synth-core
	@cat $(dir $(SLICE_NETLIST))cells.txt $(dir $(CORE_NETLIST))cells.txt

synth-slice: $(SLICE_NETLIST)
synth-core: $(CORE_NETLIST)

$(eval $(call stamped,$(SLICE_NETLIST),$(KIT_STAMP),designs/slice.json $(SLICE_SOURCES) $(SYNTH_FILES),$(SLICE_SYNTH)))
$(SLICE_NETLIST):
	@test -n "$(SLICE_SOURCES)" || { echo "no sources in designs/slice.json" >&2; exit 1; }
	@mkdir -p $(@D)
	$(SLICE_SYNTH)
	flow/check_withdrawn.sh $@.partial
	mv $@.partial $@
	@$(call cell_counts,slice,$(@D))

$(eval $(call stamped,$(CORE_NETLIST),$(KIT_STAMP),designs/core.json $(CORE_SOURCES) $(SYNTH_FILES),$(CORE_SYNTH)))
$(CORE_NETLIST):
	@test -n "$(CORE_SOURCES)" || { echo "no sources in designs/core.json" >&2; exit 1; }
	@mkdir -p $(@D)
	$(CORE_SYNTH)
	flow/check_withdrawn.sh $@.partial
	mv $@.partial $@
	@$(call cell_counts,core,$(@D))

# Netlist link against the kit copy
# Every cell and macro must have a Liberty view in the copy, so a netlist
# that still uses the withdrawn memory stops here.
KIT_LIBS = $(foreach family,AO OA SIMPLE INVBUF SEQ,$(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(family)_*VT_SS_nldm_*.lib)) \
  $(wildcard $(KIT_LIB_DIR)/fake*.lib)
LINK_SCRIPT = $(foreach lib,$(KIT_LIBS),read_liberty -lib $(lib);) read_verilog $(NETLIST); hierarchy -check -top $(TOP)
LINK_LOG ?= $(BUILD)/kit/link.log

link: $(KIT_STAMP)
	@test -n "$(NETLIST)" -a -n "$(TOP)" || { echo "link: give NETLIST and TOP" >&2; exit 2; }
	@mkdir -p $(dir $(LINK_LOG))
	@$(YOSYS) -q -l $(LINK_LOG) -p '$(LINK_SCRIPT)'
	@echo "link: $(TOP) links against $(KIT_DIR)"

check-withdrawn: $(SLICE_NETLIST) $(CORE_NETLIST)
	$(MAKE) --no-print-directory link NETLIST=$(SLICE_NETLIST) TOP=emulator_slice \
	  LINK_LOG=$(BUILD)/kit/link_slice.log
	$(MAKE) --no-print-directory link NETLIST="$(CORE_NETLIST) $(SLICE_NETLIST)" TOP=emulator_core \
	  LINK_LOG=$(BUILD)/kit/link_core.log
	flow/check_withdrawn.sh $(SLICE_NETLIST) $(CORE_NETLIST)

# Each of these must fail: a netlist with the withdrawn memory, and the
# check on that netlist and on a file that does not exist.
KIT_TESTS := $(BUILD)/kit/tests
WITHDRAWN_CASE := tests/cases/withdrawn_memory.v

test-kit: $(KIT_STAMP)
	@mkdir -p $(KIT_TESTS)
	@if $(MAKE) --no-print-directory link NETLIST=$(WITHDRAWN_CASE) TOP=withdrawn_memory \
	    LINK_LOG=$(KIT_TESTS)/link.log > $(KIT_TESTS)/link.out 2>&1; then \
	  echo "test-kit: FAIL, $(WITHDRAWN_CASE) linked" >&2; exit 1; fi
	@grep -q "fakeram_256x128" $(KIT_TESTS)/link.log || \
	  { echo "test-kit: FAIL, the link stopped for another reason" >&2; cat $(KIT_TESTS)/link.out; exit 1; }
	@echo "test-kit: link of $(WITHDRAWN_CASE) fails as it must:"
	@grep -m 1 "ERROR" $(KIT_TESTS)/link.log | sed 's/^/  /'
	@if flow/check_withdrawn.sh $(WITHDRAWN_CASE) > $(KIT_TESTS)/check_case.out 2>&1; then \
	  echo "test-kit: FAIL, the check passed $(WITHDRAWN_CASE)" >&2; exit 1; fi
	@echo "test-kit: check of $(WITHDRAWN_CASE) fails as it must:"
	@sed 's/^/  /' $(KIT_TESTS)/check_case.out
	@if flow/check_withdrawn.sh $(KIT_TESTS)/missing.v > $(KIT_TESTS)/check_missing.out 2>&1; then \
	  echo "test-kit: FAIL, the check passed a missing file" >&2; exit 1; fi
	@echo "test-kit: check of a missing file fails as it must:"
	@sed 's/^/  /' $(KIT_TESTS)/check_missing.out

# Sign-off
SIGNOFF_WORK := $(BUILD)/signoff-work

signoff-validate:
	$(SIGNOFF) validate signoff/slice.toml
	$(SIGNOFF) validate signoff/core.toml

signoff-design:
	$(SIGNOFF) run signoff/slice.toml --only lock,design -j $(THREADS) --out $(SIGNOFF_WORK)/slice-design
	$(SIGNOFF) run signoff/core.toml --only lock,design -j $(THREADS) --out $(SIGNOFF_WORK)/core-design

early-slice: $(SLICE_NETLIST)
	$(SIGNOFF) run signoff/slice.toml --early $(SLICE_NETLIST) -j $(THREADS) --out $(SIGNOFF_WORK)/slice-early

# Until every slice view is written, the core's early run takes the slice
# by its RTL ports alone, because a partial set of views stops the run.
SLICE_VIEW_FILES := $(addprefix $(BUILD)/slice/views/emulator_slice,.lef _ss.lib _tt.lib _ff.lib)
EARLY_SLICE_VIEWS = $(if $(filter-out $(wildcard $(SLICE_VIEW_FILES)),$(SLICE_VIEW_FILES)),$(SIGNOFF_WORK)/no-views,$(BUILD)/slice/views)

early-core: $(CORE_NETLIST)
	@echo "early-core: slice views from $(EARLY_SLICE_VIEWS)"
	$(SIGNOFF) run signoff/core.toml -D slice_views=$(EARLY_SLICE_VIEWS) --early $(CORE_NETLIST) -j $(THREADS) \
	  --out $(SIGNOFF_WORK)/core-early

early: early-slice early-core

clean-synth:
	rm -rf $(dir $(SLICE_NETLIST)) $(dir $(CORE_NETLIST))

-include flow/pnr.mk

# Continuous integration, the test command of the README
CI_JOBS := 7

.PHONY: ci check-floorplan-slice test-floorplan
ci:
	CI_JOBS=$(CI_JOBS) scripts/ci.sh

# CI places the slice alone, so only its floorplan and chains are checked there
check-floorplan-slice: $(BUILD)/slice/3_place.odb
	$(if $(SLICE_SCAN_ODB),,$(call stitch_copy,flow/slice_floorplan.tcl,$(BUILD)/slice/3_place.odb,$(FLOORPLAN_WORK)/slice))
	$(OPENROAD) -python -no_splash -threads $(FLOORPLAN_THREADS) scripts/check_floorplan.py \
	  --slice $(BUILD)/slice/3_place.odb --slice-settings flow/slice_floorplan.tcl \
	  $(call scan_arguments,slice,$(SLICE_SCAN_ODB))

# Bad inputs of the chain check, each of which must fail it for its own
# reason. They are made from a stitched copy of the placed slice, which must
# pass first, and stay under the work folder. The core's cases run when a
# placed core is given, for example
#   make test-floorplan TEST_FLOORPLAN_CORE=build/core/3_place.odb
FLOORPLAN_TESTS := $(FLOORPLAN_WORK)/tests
FLOORPLAN_CASES := tests/cases/floorplan
TEST_FLOORPLAN_CORE ?=
SLICE_GOOD := $(FLOORPLAN_TESTS)/good
CORE_GOOD := $(FLOORPLAN_TESTS)/core_good

# chain_check LEVEL, SETTINGS, DATABASE, CHAIN_FILE
chain_check = timeout 300 $(OPENROAD) -python -no_splash -threads $(FLOORPLAN_THREADS) scripts/check_floorplan.py \
  --$(1)-settings $(2) --$(1)-scan $(3) --$(1)-chains $(4)

# good_copy LEVEL, SETTINGS, DATABASE, FOLDER
good_copy = $(call stitch_copy,$(2),$(3),$(4)) && \
  { $(call chain_check,$(1),$(2),$(4)/scan.odb,$(4)/scan_chains.txt) > $(4).log 2>&1 || \
  { cat $(4).log; echo "test-floorplan: FAIL, the good $(1) copy does not pass" >&2; exit 1; }; } && \
  echo "test-floorplan: the good $(1) copy passes"

# chain_edit CASE, FOLDER: the case's edit of a good copy
chain_edit = GOOD=$(2)/scan.odb BAD=$(FLOORPLAN_TESTS)/$(1).odb timeout 300 \
  $(OPENROAD) -threads $(FLOORPLAN_THREADS) -no_init -no_splash -exit $(FLOORPLAN_CASES)/$(1).tcl \
  > $(FLOORPLAN_TESTS)/$(1)_edit.log 2>&1 && test -s $(FLOORPLAN_TESTS)/$(1).odb || \
  { tail -n 20 $(FLOORPLAN_TESTS)/$(1)_edit.log; echo "test-floorplan: FAIL, edit $(1) stopped" >&2; exit 1; }

# expect_chain_failure NAME, PATTERN, COMMAND
expect_chain_failure = \
  if $(3) > $(FLOORPLAN_TESTS)/$(1).log 2>&1; then echo "test-floorplan: FAIL, $(1) passed" >&2; exit 1; fi; \
  grep -q -E '$(2)' $(FLOORPLAN_TESTS)/$(1).log || \
    { tail -n 10 $(FLOORPLAN_TESTS)/$(1).log; echo "test-floorplan: FAIL, $(1) stopped for another reason" >&2; exit 1; }; \
  echo "test-floorplan: $(1) fails as it must:"; grep -m 1 -E '$(2)' $(FLOORPLAN_TESTS)/$(1).log | sed 's/^/  /'

slice_case = $(call chain_check,slice,flow/slice_floorplan.tcl,$(1),$(2))
core_case = $(call chain_check,core,flow/core_floorplan.tcl,$(1),$(2))

test-floorplan:
	@for file in $(BUILD)/slice/3_place.odb $(TEST_FLOORPLAN_CORE); do \
	  test -f $$file || { echo "test-floorplan: $$file is missing" >&2; exit 1; }; done
	@rm -rf $(FLOORPLAN_TESTS)
	@mkdir -p $(FLOORPLAN_TESTS)
	@$(call good_copy,slice,flow/slice_floorplan.tcl,$(BUILD)/slice/3_place.odb,$(SLICE_GOOD))
	@for edit in broken_link tied_se spare_flop other_clock synchronizer_end; do \
	  $(call chain_edit,$${edit},$(SLICE_GOOD)); done
	@cat flow/slice_floorplan.tcl $(FLOORPLAN_CASES)/three_chains.tcl > $(FLOORPLAN_TESTS)/three_chains.tcl
	@$(call stitch_copy,$(FLOORPLAN_TESTS)/three_chains.tcl,$(BUILD)/slice/3_place.odb,$(FLOORPLAN_TESTS)/three_chains)
	@cat flow/slice_floorplan.tcl $(FLOORPLAN_CASES)/shares.tcl > $(FLOORPLAN_TESTS)/shares.tcl
	@$(call expect_chain_failure,three_chains,the settings give 3 scan chains,\
	  $(call chain_check,slice,$(FLOORPLAN_TESTS)/three_chains.tcl,$(FLOORPLAN_TESTS)/three_chains/scan.odb,\
	  $(FLOORPLAN_TESTS)/three_chains/scan_chains.txt))
	@$(call expect_chain_failure,shares,chain scan_in.0. holds [0-9]+ flops. its share is,\
	  $(call chain_check,slice,$(FLOORPLAN_TESTS)/shares.tcl,$(SLICE_GOOD)/scan.odb,$(SLICE_GOOD)/scan_chains.txt))
	@$(call expect_chain_failure,wrong_length,chain scan_in.1. has length 3. but 2 flops are listed,\
	  $(call slice_case,$(SLICE_GOOD)/scan.odb,$(FLOORPLAN_CASES)/wrong_length.txt))
	@$(call expect_chain_failure,unbalanced,chains on core_clk hold 1 to 3 flops,\
	  $(call slice_case,$(SLICE_GOOD)/scan.odb,$(FLOORPLAN_CASES)/unbalanced.txt))
	@$(call expect_chain_failure,unparsed,unparsed_chains.txt:2: unparsed line,\
	  $(call slice_case,$(SLICE_GOOD)/scan.odb,$(FLOORPLAN_CASES)/unparsed_chains.txt))
	@$(call expect_chain_failure,missing_chains,chain file not found,\
	  $(call slice_case,$(SLICE_GOOD)/scan.odb,$(FLOORPLAN_TESTS)/missing.txt))
	@$(call expect_chain_failure,unstitched,scan_tie cells are left,\
	  $(call slice_case,$(BUILD)/slice/3_place.odb,$(SLICE_GOOD)/scan_chains.txt))
	@$(call expect_chain_failure,broken_link,chain scan_in.2.: SI of .* is fed by,\
	  $(call slice_case,$(FLOORPLAN_TESTS)/broken_link.odb,$(SLICE_GOOD)/scan_chains.txt))
	@$(call expect_chain_failure,tied_se,SE of .* is fed by .* not by port scan_en,\
	  $(call slice_case,$(FLOORPLAN_TESTS)/tied_se.odb,$(SLICE_GOOD)/scan_chains.txt))
	@$(call expect_chain_failure,spare_flop,scan flop spare_scan_flop is on no chain,\
	  $(call slice_case,$(FLOORPLAN_TESTS)/spare_flop.odb,$(SLICE_GOOD)/scan_chains.txt))
	@$(call expect_chain_failure,other_clock,is clocked by test_clk. not core_clk,\
	  $(call slice_case,$(FLOORPLAN_TESTS)/other_clock.odb,$(SLICE_GOOD)/scan_chains.txt))
	@$(call expect_chain_failure,synchronizer_end,chain scan_in.3. ends on synchronizer first stage,\
	  $(call slice_case,$(FLOORPLAN_TESTS)/synchronizer_end.odb,$(SLICE_GOOD)/scan_chains.txt))
ifeq ($(TEST_FLOORPLAN_CORE),)
	@echo "test-floorplan: the core's cases were not run, as TEST_FLOORPLAN_CORE is not given"
else
	@$(call good_copy,core,flow/core_floorplan.tcl,$(TEST_FLOORPLAN_CORE),$(CORE_GOOD))
	@for edit in slice_port_swap synchronizer_scan; do \
	  $(call chain_edit,$${edit},$(CORE_GOOD)); done
	@$(call expect_chain_failure,slice_port_swap,scan_in.0. of u_slice1 is fed by port scan_in.5.,\
	  $(call core_case,$(FLOORPLAN_TESTS)/slice_port_swap.odb,$(CORE_GOOD)/scan_chains.txt))
	@$(call expect_chain_failure,synchronizer_scan,synchronizer first stage .*u_sync_request.* is a scan flop,\
	  $(call core_case,$(FLOORPLAN_TESTS)/synchronizer_scan.odb,$(CORE_GOOD)/scan_chains.txt))
endif
	@echo "test-floorplan: every bad input fails"


# Own checks, scan shift and analysis scripts
# Output port drivers of the synthesized top
OUTPUT_DRIVERS_TESTS := $(BUILD)/output-drivers
.PHONY: output-drivers test-output-drivers
output-drivers: $(CORE_NETLIST)
	@mkdir -p $(OUTPUT_DRIVERS_TESTS)
	$(PYTHON) scripts/output_drivers.py $(CORE_NETLIST) --constants signoff/core.toml \
	  > $(OUTPUT_DRIVERS_TESTS)/core.txt || { cat $(OUTPUT_DRIVERS_TESTS)/core.txt; exit 1; }
	@tail -n 1 $(OUTPUT_DRIVERS_TESTS)/core.txt

test-output-drivers:
	@mkdir -p $(OUTPUT_DRIVERS_TESTS)
	$(PYTHON) scripts/output_drivers.py tests/cases/output_drivers/registered.v \
	  --constants tests/cases/output_drivers/constants.toml > $(OUTPUT_DRIVERS_TESTS)/registered.txt
	@status=0; $(PYTHON) scripts/output_drivers.py tests/cases/output_drivers/extra_gate.v \
	  --constants tests/cases/output_drivers/constants.toml > $(OUTPUT_DRIVERS_TESTS)/extra_gate.txt \
	  2> $(OUTPUT_DRIVERS_TESTS)/extra_gate.err || status=$$?; \
	test $$status -eq 1 && grep -q '^output_drivers: FAIL beat_ready: driven through logic' $(OUTPUT_DRIVERS_TESTS)/extra_gate.err \
	  || { echo "test-output-drivers: the check passed beat_ready behind an extra gate (exit $$status)" >&2; exit 1; }
	@echo "test-output-drivers: beat_ready behind an extra gate fails the check as it must"

# Synthesized cells by unit, and the bad inputs of that count
.PHONY: unit-cells test-unit-cells
unit-cells: $(SLICE_NETLIST) $(CORE_NETLIST)
	TMPDIR=/tmp $(PYTHON) scripts/unit_cells.py

test-unit-cells: $(KIT_STAMP)
	TMPDIR=/tmp tests/cases/unit_cells/run.sh

include flow/checks.mk
include tests/scan_shift/scan_shift.mk
include tests/gds_compare/gds_compare.mk
include flow/analysis.mk
-include flow/handoff.mk

# Revision 0xCE02 on the 1.2 layout
include $(wildcard eco/*.mk)

# Release 1.4: the slice's area recovery and the top built on the 1.3.2 layout
include $(wildcard area/*.mk)

# Sign-off of the 1.2 levels and their own checks, which make signoff ran
# up to release 1.3
SIGNOFF_THREADS := 8
.PHONY: gds signoff signoff-slice signoff-core own-checks
gds: $(SLICE_DIR)/6_final.gds $(CORE_DIR)/6_final.gds

signoff-slice: $(SLICE_DIR)/6_final.gds $(SLICE_VIEWS)/emulator_slice_tt.lib
	$(SIGNOFF) run signoff/slice.toml -j $(SIGNOFF_THREADS) --record

signoff-core: $(CORE_DIR)/6_final.gds
	$(SIGNOFF) run signoff/core.toml -j $(SIGNOFF_THREADS) --record

own-checks: checks-slice checks-core scan-shift-slice scan-shift-core flat-timing idle-power

# Release 1.3.2
#
# The 1.2 slice, the 1.2 top and the 0xCE02 top are rebuilt from their
# frozen sources and held to their releases' GDS digests, and the top with
# the core reset state fix is built on the 0xCE02 top. The slice's sign-off
# and own checks run beside the top's stages, the fixed top's sign-off
# after them, and its own checks, the GDS comparison, the hand-off and the
# bad-input tests that need a build come last, side by side. The 1.2 and
# 0xCE02 tops' own sign-off is not run again. Every step runs even after
# one has failed, and the target fails at the end.
RELEASE_TOP_THREADS := 12

.PHONY: release-slice release-tests release-handoff
release-slice: $(SLICE_DIR)/6_final.gds $(SLICE_VIEWS)/emulator_slice_tt.lib $(SLICE_VIEWS)/emulator_slice_ff.lib
	@status=0; \
	$(MAKE) --no-print-directory signoff-slice || status=1; \
	for step in checks-slice scan-shift-slice; do \
	  $(MAKE) --no-print-directory $$step || status=1; done; \
	exit $$status

release-tests:
	@status=0; \
	for step in test-base-gds-13 test-ir-levels; do \
	  $(MAKE) --no-print-directory $$step TEST_IR_CORE=$(BUILD)/signoff/core_fix/ir || status=1; done; \
	exit $$status

release-handoff:
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory test-handoff

signoff:
	@status=0; \
	$(MAKE) --no-print-directory -k -j 2 core-eco-ce02-final core-fix-final release-slice || status=1; \
	$(MAKE) --no-print-directory check-base-gds-13 || status=1; \
	$(MAKE) --no-print-directory signoff-core-fix SIGNOFF_THREADS=$(RELEASE_TOP_THREADS) || status=1; \
	$(MAKE) --no-print-directory -k -j 4 own-checks-fix compare-gds-fix release-handoff release-tests || status=1; \
	exit $$status

# Release 1.4: the 1.4 slice beside the stages of the 1.2, 0xCE02 and
# 1.3.2 tops, then the 1.4 top on the 1.3.2 top, their own checks and
# hand-off
.PHONY: release-slice14 release-tests-14 signoff-14
release-slice14: slice14 $(SLICE_DIR)/6_final.odb $(SLICE_VIEWS)/emulator_slice_ff.lib
	@status=0; \
	$(MAKE) --no-print-directory signoff-slice14 || status=1; \
	for step in slice14-area check-slice14-inputs compare-slice-views own-checks-slice14; do \
	  $(MAKE) --no-print-directory $$step || status=1; done; \
	exit $$status

release-tests-14:
	@status=0; \
	for step in checks-slice test-slice14-inputs test-compare-slice-views test-base-gds-13 test-base-gds-132 test-compare-gds-14 test-own-checks-14 test-ir-levels; do \
	  $(MAKE) --no-print-directory $$step TEST_IR_SLICE=$(BUILD)/signoff/slice14/ir TEST_IR_CORE=$(BUILD)/signoff/core14/ir || status=1; done; \
	exit $$status

signoff-14:
	@status=0; \
	$(MAKE) --no-print-directory -k -j 2 core-eco-ce02-final core-fix-final release-slice14 || status=1; \
	$(MAKE) --no-print-directory check-base-gds-132 || status=1; \
	$(MAKE) --no-print-directory signoff-core14 SIGNOFF_THREADS=$(RELEASE_TOP_THREADS) || status=1; \
	$(MAKE) --no-print-directory -k -j 4 own-checks-14 compare-gds-14 release-tests-14 || status=1; \
	$(MAKE) --no-print-directory handoff HANDOFF_SLICE=build/slice14 HANDOFF_SLICE_SIGNOFF=build/signoff/slice14 \
	  HANDOFF_CORE=build/core14 HANDOFF_CORE_SIGNOFF=build/signoff/core14 HANDOFF_DIR=build/handoff14 || status=1; \
	$(MAKE) --no-print-directory test-handoff HANDOFF_SLICE=build/slice14 HANDOFF_SLICE_SIGNOFF=build/signoff/slice14 \
	  HANDOFF_CORE=build/core14 HANDOFF_CORE_SIGNOFF=build/signoff/core14 HANDOFF_DIR=build/handoff14 || status=1; \
	exit $$status
