# Kit, synthesis, constraints and sign-off of the channel-emulation core

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := synth

THREADS := 4
YOSYS ?= yosys
SIGNOFF ?= signoff
PYTHON ?= python3

# Kit copy without the withdrawn memory
KIT_DIR := build/kit/asap7
KIT_STAMP := build/kit/asap7.stamp
KIT_LIB_DIR := $(KIT_DIR)/lib/NLDM

# Netlists and constraints, also read by flow/pnr.mk
PNR_KIT := $(KIT_DIR)
SLICE_NETLIST := build/slice/synth/emulator_slice.v
CORE_NETLIST := build/core/synth/emulator_core.v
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

$(KIT_STAMP): flow/kit.sh
	flow/kit.sh $(KIT_DIR)
	touch $@

# Synthesis
SYNTH_DEPENDS = $(KIT_STAMP) flow/synth.tcl flow/clock_gate_map.v flow/check_withdrawn.sh

# Total, flop and macro counts from the Yosys statistics
cell_counts = awk -v level=$(1) '/ cells$$/ && !total { total = $$1 } \
  $$1 ~ /^[0-9]+$$/ && $$NF ~ /DFF|ICG/ { flops += $$1 } \
  $$1 ~ /^[0-9]+$$/ && $$NF ~ /^(fakeram|fakeregfile|emulator_slice)/ { macros += $$1 } \
  END { if (!total) { print "no cell count in the statistics" > "/dev/stderr"; exit 1 } \
    printf "%s: %d cells, %d of them flops and clock gates, %d macros\n", level, total, flops, macros }' \
  $(2)/reports/stat.txt | tee $(2)/cells.txt

synth: synth-slice synth-core
	@cat build/slice/synth/cells.txt build/core/synth/cells.txt

synth-slice: $(SLICE_NETLIST)
synth-core: $(CORE_NETLIST)

$(SLICE_NETLIST): $(SYNTH_DEPENDS) designs/slice.json $(SLICE_SOURCES)
	@test -n "$(SLICE_SOURCES)" || { echo "no sources in designs/slice.json" >&2; exit 1; }
	@mkdir -p $(@D)
	KIT=$(KIT_DIR) DESIGN=emulator_slice NETLIST=$@.partial REPORTS=$(@D)/reports BLACKBOXES= \
	  PERIOD_PS=930 SOURCES="$(SLICE_SOURCES)" THREADS=$(THREADS) \
	  $(YOSYS) -q -l $(@D)/synth.log -c flow/synth.tcl
	flow/check_withdrawn.sh $@.partial
	mv $@.partial $@
	@$(call cell_counts,slice,$(@D))

$(CORE_NETLIST): $(SYNTH_DEPENDS) designs/core.json $(CORE_SOURCES)
	@test -n "$(CORE_SOURCES)" || { echo "no sources in designs/core.json" >&2; exit 1; }
	@mkdir -p $(@D)
	KIT=$(KIT_DIR) DESIGN=emulator_core NETLIST=$@.partial REPORTS=$(@D)/reports BLACKBOXES=emulator_slice \
	  PERIOD_PS=930 SOURCES="$(CORE_SOURCES)" THREADS=$(THREADS) \
	  $(YOSYS) -q -l $(@D)/synth.log -c flow/synth.tcl
	flow/check_withdrawn.sh $@.partial
	mv $@.partial $@
	@$(call cell_counts,core,$(@D))

# Netlist link against the kit copy
# Every cell and macro must have a Liberty view in the copy, so a netlist
# that still uses the withdrawn memory stops here.
KIT_LIBS = $(foreach family,AO OA SIMPLE INVBUF SEQ,$(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(family)_*VT_SS_nldm_*.lib)) \
  $(wildcard $(KIT_LIB_DIR)/fake*.lib)
LINK_SCRIPT = $(foreach lib,$(KIT_LIBS),read_liberty -lib $(lib);) read_verilog $(NETLIST); hierarchy -check -top $(TOP)
LINK_LOG ?= build/kit/link.log

link: $(KIT_STAMP)
	@test -n "$(NETLIST)" -a -n "$(TOP)" || { echo "link: give NETLIST and TOP" >&2; exit 2; }
	@mkdir -p $(dir $(LINK_LOG))
	@$(YOSYS) -q -l $(LINK_LOG) -p '$(LINK_SCRIPT)'
	@echo "link: $(TOP) links against $(KIT_DIR)"

check-withdrawn: $(SLICE_NETLIST) $(CORE_NETLIST)
	$(MAKE) --no-print-directory link NETLIST=$(SLICE_NETLIST) TOP=emulator_slice \
	  LINK_LOG=build/kit/link_slice.log
	$(MAKE) --no-print-directory link NETLIST="$(CORE_NETLIST) $(SLICE_NETLIST)" TOP=emulator_core \
	  LINK_LOG=build/kit/link_core.log
	flow/check_withdrawn.sh $(SLICE_NETLIST) $(CORE_NETLIST)

# Each of these must fail: a netlist with the withdrawn memory, and the
# check on that netlist and on a file that does not exist.
KIT_TESTS := build/kit/tests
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
SIGNOFF_WORK := build/signoff-work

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
SLICE_VIEW_FILES := $(addprefix build/slice/views/emulator_slice,.lef _ss.lib _tt.lib _ff.lib)
EARLY_SLICE_VIEWS = $(if $(filter-out $(wildcard $(SLICE_VIEW_FILES)),$(SLICE_VIEW_FILES)),$(SIGNOFF_WORK)/no-views,build/slice/views)

early-core: $(CORE_NETLIST)
	@echo "early-core: slice views from $(EARLY_SLICE_VIEWS)"
	$(SIGNOFF) run signoff/core.toml -D slice_views=$(EARLY_SLICE_VIEWS) --early $(CORE_NETLIST) -j $(THREADS) \
	  --out $(SIGNOFF_WORK)/core-early

early: early-slice early-core

clean-synth:
	rm -rf build/slice/synth build/core/synth

-include flow/pnr.mk

# Continuous integration, the test command of the README
.PHONY: ci check-floorplan-slice
ci:
	scripts/ci.sh

# CI places the slice alone, so only its floorplan is checked there
check-floorplan-slice: build/slice/3_place.odb
	openroad -python -no_splash scripts/check_floorplan.py \
	  --slice build/slice/3_place.odb --slice-settings flow/slice_floorplan.tcl
