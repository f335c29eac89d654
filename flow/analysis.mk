# Flat timing across the hierarchy, and the idle power ratio

BUILD ?= build
ANALYSIS_DIR := $(BUILD)/analysis-work
ANALYSIS_JOBS := 4
ANALYSIS_TIMEOUT := 3600
PYTHON ?= python3
OPENROAD ?= openroad
PNR_KIT ?= $(BUILD)/kit/asap7

FLAT_TIMING = JOBS=$(ANALYSIS_JOBS) TIMEOUT=$(ANALYSIS_TIMEOUT) scripts/flat_timing.sh
IDLE_POWER = $(PYTHON) scripts/idle_power.py --threads $(ANALYSIS_JOBS) --timeout $(ANALYSIS_TIMEOUT)

.PHONY: flat-timing idle-power idle-power-preliminary analysis-views flat-timing-views idle-power-views \
  test-analysis

# Sign-off's final netlists and parasitics, where {corner} stands for SS, TT or FF
ANALYSIS_SLICE_NETLIST ?= $(BUILD)/signoff/slice/layout/final.v
ANALYSIS_CORE_NETLIST ?= $(BUILD)/signoff/core/layout/final.v
ANALYSIS_SLICE_SPEF ?= $(BUILD)/signoff/slice/parasitics/{corner}.spef
ANALYSIS_CORE_SPEF ?= $(BUILD)/signoff/core/parasitics/{corner}.spef

flat-timing:
	SLICE_NETLIST=$(ANALYSIS_SLICE_NETLIST) CORE_NETLIST=$(ANALYSIS_CORE_NETLIST) \
	  SLICE_SPEF='$(ANALYSIS_SLICE_SPEF)' CORE_SPEF='$(ANALYSIS_CORE_SPEF)' OUT=$(ANALYSIS_DIR)/flat $(FLAT_TIMING)

idle-power:
	$(IDLE_POWER) --slice-netlist $(ANALYSIS_SLICE_NETLIST) --core-netlist $(ANALYSIS_CORE_NETLIST) \
	  --slice-spef '$(ANALYSIS_SLICE_SPEF)' --core-spef '$(ANALYSIS_CORE_SPEF)' --out $(ANALYSIS_DIR)/power

# Synthesized netlists without parasitics, for figures before layout
ANALYSIS_SYNTH_SLICE := $(BUILD)/slice/synth/emulator_slice.v
ANALYSIS_SYNTH_CORE := $(BUILD)/core/synth/emulator_core.v
PRELIMINARY_BENCH := $(ANALYSIS_DIR)/power-preliminary/bench

idle-power-preliminary:
	$(IDLE_POWER) --slice-netlist $(ANALYSIS_SYNTH_SLICE) --core-netlist $(ANALYSIS_SYNTH_CORE) --no-parasitics \
	  --bench-dir $(PRELIMINARY_BENCH) --out $(ANALYSIS_DIR)/power-preliminary

# Netlists and SPEF from the layout databases, for runs before sign-off
#
# The newest database of each level from the clock tree on is used. It is
# checked in the recipe instead of being a prerequisite, so that no analysis
# target can start a layout stage. A routed database is extracted, and the
# placement estimate stands in before routing.
VIEWS_DIR := $(ANALYSIS_DIR)/views
VIEWS_SCRIPT := tests/cases/analysis/write_views.tcl
VIEWS_OPENROAD = timeout $(ANALYSIS_TIMEOUT) $(OPENROAD) -threads 1 -no_init -no_splash -exit
views_odb = $(firstword $(wildcard $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/5_3_eco.odb $(BUILD)/$(1)/5_route.odb $(BUILD)/$(1)/4_cts.odb))

# write_views LEVEL, MACRO_LIBS
define write_views
	@mkdir -p $(VIEWS_DIR)
	@odb=$(call views_odb,$(1)); views=$(VIEWS_DIR)/$(1); \
	if [ -z "$$odb" ]; then echo "analysis-views: no $(1) database from the clock tree on" >&2; exit 1; fi; \
	if [ -f $$views.spef ] && [ "$$(cat $$views.source 2> /dev/null)" = "$$odb" ] \
	    && [ $$views.spef -nt $$odb ] && [ $$views.spef -nt $(VIEWS_SCRIPT) ]; then \
	  echo "analysis-views: $$views.v and .spef are newer than $$odb"; exit 0; fi; \
	case $$odb in *4_cts.odb) extraction=placement ;; *) extraction=rcx ;; esac; \
	echo "analysis-views: writing $$views.v and .spef from $$odb ($$extraction)"; \
	rm -f $$views.source; \
	THREADS=1 KIT=$(PNR_KIT) ODB=$$odb NETLIST=$$views.v SPEF=$$views.spef EXTRACTION=$$extraction \
	  MACRO_LIBS="$(2)" $(VIEWS_OPENROAD) $(VIEWS_SCRIPT) > $$views.log 2>&1 \
	  || { tail -n 20 $$views.log; exit 1; }; \
	echo $$odb > $$views.source
endef

analysis-views:
	$(call write_views,slice,$(PNR_KIT)/lib/NLDM/fakeram_256x64.lib $(PNR_KIT)/lib/NLDM/fakeregfile_64x64.lib)
	$(call write_views,core,$(BUILD)/slice/views/emulator_slice_ss.lib $(PNR_KIT)/lib/NLDM/fakeregfile_128x64.lib)

VIEWS_INPUTS = SLICE_NETLIST=$(VIEWS_DIR)/slice.v CORE_NETLIST=$(VIEWS_DIR)/core.v \
  SLICE_SPEF=$(VIEWS_DIR)/slice.spef CORE_SPEF=$(VIEWS_DIR)/core.spef

flat-timing-views: analysis-views
	$(VIEWS_INPUTS) OUT=$(ANALYSIS_DIR)/flat-views $(FLAT_TIMING)

idle-power-views: analysis-views
	$(IDLE_POWER) --slice-netlist $(VIEWS_DIR)/slice.v --core-netlist $(VIEWS_DIR)/core.v \
	  --slice-spef $(VIEWS_DIR)/slice.spef --core-spef $(VIEWS_DIR)/core.spef --out $(ANALYSIS_DIR)/power-views

# Bad inputs
# Each case must fail, and for its own reason: the message is matched.
ANALYSIS_TESTS := $(ANALYSIS_DIR)/tests
ANALYSIS_CASES := tests/cases/analysis
PRELIMINARY_INPUTS = --slice-netlist $(ANALYSIS_SYNTH_SLICE) --core-netlist $(ANALYSIS_SYNTH_CORE) --no-parasitics

# expect_failure NAME, PATTERN, COMMAND
expect_failure = \
  if $(3) > $(ANALYSIS_TESTS)/$(1).log 2>&1; then \
    echo "test-analysis: FAIL, $(1) passed" >&2; exit 1; fi; \
  grep -q -E '$(2)' $(ANALYSIS_TESTS)/$(1).log || \
    { echo "test-analysis: FAIL, $(1) stopped for another reason:" >&2; tail -n 5 $(ANALYSIS_TESTS)/$(1).log; exit 1; }; \
  echo "test-analysis: $(1) fails as it must:"; grep -m 1 -E '$(2)' $(ANALYSIS_TESTS)/$(1).log | sed 's/^/  /'

# The views of any earlier database serve, so the cases run while a level is
# being laid out again.
test-analysis:
	@for file in slice.v slice.spef core.v core.spef; do test -f $(VIEWS_DIR)/$$file \
	  || { echo "test-analysis: no $(VIEWS_DIR)/$$file, make analysis-views writes it" >&2; exit 1; }; done
	@rm -rf $(ANALYSIS_TESTS) && mkdir -p $(ANALYSIS_TESTS)
	@$(call expect_failure,flat_missing_spef,there is no file .*missing\.spef,\
	  $(VIEWS_INPUTS) CORE_SPEF=$(ANALYSIS_TESTS)/missing.spef CORNERS=SS MODES=func \
	  OUT=$(ANALYSIS_TESTS)/flat scripts/flat_timing.sh)
	@$(call expect_failure,flat_wrong_design,SPEF of .emulator_core.. not of emulator_slice,\
	  $(VIEWS_INPUTS) SLICE_SPEF=$(VIEWS_DIR)/core.spef CORNERS=SS MODES=func \
	  OUT=$(ANALYSIS_TESTS)/flat scripts/flat_timing.sh)
	@awk -v from=1001 -v to=1020 -f $(ANALYSIS_CASES)/drop_nets.awk $(VIEWS_DIR)/slice.spef \
	  > $(ANALYSIS_TESTS)/dropped.spef
	@$(call expect_failure,flat_unannotated,loaded drivers without parasitics|loads that the parasitics do not reach,\
	  $(VIEWS_INPUTS) SLICE_SPEF=$(ANALYSIS_TESTS)/dropped.spef CORNERS=SS MODES=func \
	  OUT=$(ANALYSIS_TESTS)/flat scripts/flat_timing.sh)
	@$(call expect_failure,flat_timeout,func SS timed out after 3 s,\
	  $(VIEWS_INPUTS) TIMEOUT=3 CORNERS=SS MODES=func OUT=$(ANALYSIS_TESTS)/flat scripts/flat_timing.sh)
	@cp -r $(ANALYSIS_CASES)/unparsed_session $(ANALYSIS_TESTS)/unparsed_session
	@$(call expect_failure,flat_unparsed_figure,unparsed line .*.FIGURE flat_hold_ss_func_ps -3.1 ps.,\
	  SUMMARY_ONLY=1 CORNERS=SS MODES=func OUT=$(ANALYSIS_TESTS)/unparsed_session scripts/flat_timing.sh)
	@$(call expect_failure,power_missing_figure,has no line FIGURE idle_end_ns,\
	  $(IDLE_POWER) $(PRELIMINARY_INPUTS) --windows $(ANALYSIS_CASES)/missing_figure.txt --out $(ANALYSIS_TESTS)/power)
	@$(call expect_failure,power_empty_window,idle window .* holds no time,\
	  $(IDLE_POWER) $(PRELIMINARY_INPUTS) --windows $(ANALYSIS_CASES)/empty_window.txt --out $(ANALYSIS_TESTS)/power)
	@$(call expect_failure,power_unparsed_figure,unparsed line .FIGURE load_end_ns 6407 ns.,\
	  $(IDLE_POWER) $(PRELIMINARY_INPUTS) --windows $(ANALYSIS_CASES)/unparsed_figure.txt --out $(ANALYSIS_TESTS)/power)
	@$(call expect_failure,power_missing_spef,there is no file .*missing\.spef,\
	  $(IDLE_POWER) --slice-netlist $(VIEWS_DIR)/slice.v --core-netlist $(VIEWS_DIR)/core.v \
	  --slice-spef $(ANALYSIS_TESTS)/missing.spef --core-spef $(VIEWS_DIR)/core.spef --out $(ANALYSIS_TESTS)/power)
	@$(call expect_failure,power_timeout,(yosys|verilator) timed out after 1 s,\
	  $(PYTHON) scripts/idle_power.py $(PRELIMINARY_INPUTS) --timeout 1 --out $(ANALYSIS_TESTS)/power)
	@$(call expect_failure,power_wrong_scope,dump annotates 0.0% of the pins,\
	  $(IDLE_POWER) $(PRELIMINARY_INPUTS) --scope emulator_core_tb/no_design --bench-dir $(PRELIMINARY_BENCH) \
	  --out $(ANALYSIS_TESTS)/power)
	@echo "test-analysis: every bad input fails"

# The power dumps' header check alone, on a dump whose real variable has an
# identifier code beginning with '#' and on one without
.PHONY: test-power-dump
test-power-dump:
	@rm -rf $(ANALYSIS_TESTS)-dump && mkdir -p $(ANALYSIS_TESTS)-dump
	@$(PYTHON) scripts/idle_power.py --check-dump $(ANALYSIS_CASES)/plain_real.vcd
	@if $(PYTHON) scripts/idle_power.py --check-dump $(ANALYSIS_CASES)/hashed_real.vcd \
	  > $(ANALYSIS_TESTS)-dump/hashed_real.log 2>&1; then \
	  echo "test-power-dump: FAIL, hashed_real passed" >&2; exit 1; fi
	@grep -q "identifier code begins with '#'" $(ANALYSIS_TESTS)-dump/hashed_real.log || \
	  { echo "test-power-dump: FAIL, hashed_real stopped for another reason:" >&2; \
	    cat $(ANALYSIS_TESTS)-dump/hashed_real.log; exit 1; }
	@echo "test-power-dump: hashed_real fails as it must:"; sed 's/^/  /' $(ANALYSIS_TESTS)-dump/hashed_real.log
	@echo "test-power-dump: PASS"

# Hold buffers of the top's tree stage by endpoint class, at FF alone, SS
# alone and both, and the bad inputs of that breakdown
HOLD_DIR := $(BUILD)/hold-work
HOLD_ODB ?= $(BUILD)/core/4_cts.odb
.PHONY: hold-buffers test-hold-buffers
hold-buffers:
	@test -f $(HOLD_ODB) || { echo "hold-buffers: $(HOLD_ODB) is missing" >&2; exit 1; }
	@mkdir -p $(HOLD_DIR)
	@for corners in ff ss "ss ff"; do tag=$$(echo $$corners | tr ' ' _); \
	  HOLD_ODB=$(HOLD_ODB) CORNERS="$$corners" OUT=$(HOLD_DIR) timeout 1800 $(OPENROAD) -threads 4 -no_init -no_splash -exit \
	    scripts/hold_buffers.tcl > $(HOLD_DIR)/run_$$tag.log 2>&1 \
	    || { tail -n 5 $(HOLD_DIR)/run_$$tag.log; exit 1; }; done

test-hold-buffers:
	HOLD_ODB=$(HOLD_ODB) OUT=$(HOLD_DIR)/tests tests/cases/hold_buffers/run.sh
