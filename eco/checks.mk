# Own checks of revision 0xCE02 on the revised top

ECO_CHECK_DIR := $(BUILD)/core_eco/checks
ECO_ANALYSIS_DIR := $(BUILD)/analysis-eco
ECO_SCAN_SHIFT_WORK := $(BUILD)/scan-shift-eco
ECO_CHECK_TESTS := $(BUILD)/checks-work/eco-tests

# Inputs. A trial run before the full sign-off of core_eco can take the
# netlist and SPEF of another run, for example
#   make own-checks-eco ECO_SIGNOFF=build/signoff-work/core_eco-timing
ECO_LAYOUT ?= $(BUILD)/core_eco
ECO_SIGNOFF ?= $(BUILD)/signoff/core_eco
ECO_SLICE_SIGNOFF ?= $(BUILD)/signoff/slice
ECO_SPARES_USED ?= $(ECO_LAYOUT)/7_1_nets.json
ECO_SYNTH_NETLIST ?= $(BUILD)/eco/synth/emulator_core.v
ECO_CONFIG ?= signoff/core_eco.toml

# The specification's static drop limit for a slice and the top together
IR_LEVELS_MAX_PCT := 2.5
IR_LEVELS = $(PYTHON) scripts/ir_levels.py --max-pct $(IR_LEVELS_MAX_PCT)

.PHONY: own-checks-eco test-spares-used test-ir-levels

# Layout checks of the top on the revised files. The spare check takes the
# change's list of used spares. flow/checks.mk has no variable for an extra
# option, so SPARE_CHECK is handed down unexpanded with --used added.
ECO_LAYOUT_CHECKS = $(MAKE) --no-print-directory checks-core \
  CHECK_ODB=$(ECO_LAYOUT)/6_final.odb CHECK_NETLIST=$(ECO_SYNTH_NETLIST) \
  CHECK_FINAL_FILES="$(addprefix $(ECO_LAYOUT)/6_final,.v .def .gds)" \
  CHECK_PLACED=$(BUILD)/core/3_place.odb CHECK_CHAINS=$(BUILD)/core/scan_chains.txt \
  CHECK_DIR=$(ECO_CHECK_DIR)/layout 'SPARE_CHECK=$(value SPARE_CHECK) --used $(ECO_SPARES_USED)'

# Sign-off netlists and SPEF of the slice and the revised top
ECO_ANALYSIS_INPUTS = ANALYSIS_DIR=$(ECO_ANALYSIS_DIR) \
  ANALYSIS_SLICE_NETLIST=$(ECO_SLICE_SIGNOFF)/layout/final.v \
  ANALYSIS_SLICE_SPEF='$(ECO_SLICE_SIGNOFF)/parasitics/{corner}.spef' \
  ANALYSIS_CORE_NETLIST=$(ECO_SIGNOFF)/layout/final.v \
  ANALYSIS_CORE_SPEF='$(ECO_SIGNOFF)/parasitics/{corner}.spef'
ECO_FLAT_TIMING = $(MAKE) --no-print-directory flat-timing $(ECO_ANALYSIS_INPUTS)
ECO_IDLE_POWER = $(MAKE) --no-print-directory idle-power $(ECO_ANALYSIS_INPUTS) \
  'IDLE_POWER=$(IDLE_POWER) --config $(ECO_CONFIG)'

# Shift through the 20 chains of the top and the slices on the revised netlist
ECO_SCAN_SHIFT = $(MAKE) --no-print-directory scan-shift-core SCAN_SHIFT_WORK=$(ECO_SCAN_SHIFT_WORK) \
  SCAN_SHIFT_CORE_DB=$(ECO_LAYOUT)/6_final.odb SCAN_SHIFT_CORE_NETLIST=$(ECO_LAYOUT)/6_final.v

ECO_IR_LEVELS = $(IR_LEVELS) --figures $(ECO_CHECK_DIR)/ir_levels.txt $(ECO_SLICE_SIGNOFF)/ir $(ECO_SIGNOFF)/ir

# eco_check NAME, COMMAND, LINES: the step's log, its verdict and the lines
# of the log that give its figures
eco_check = \
  if $(2) > $(ECO_CHECK_DIR)/$(1).log 2>&1; then result=PASS; else result=FAIL; failed=$$((failed + 1)); fi; \
  echo "$(1) $$result" >> $(ECO_CHECK_DIR)/summary.txt; \
  { grep -E '$(3)' $(ECO_CHECK_DIR)/$(1).log; \
    if [ $$result = FAIL ]; then grep -E 'FAIL|ERROR|Error|missing|no file|not found' $(ECO_CHECK_DIR)/$(1).log | head -n 5 || \
      tail -n 3 $(ECO_CHECK_DIR)/$(1).log; fi; } | awk '!seen[$$0]++' | sed 's/^/  /' >> $(ECO_CHECK_DIR)/summary.txt

# Every step runs even after one has failed, and the target fails at the end.
own-checks-eco:
	@mkdir -p $(ECO_CHECK_DIR)
	@echo "own-checks-eco: $(ECO_LAYOUT), sign-off of $(ECO_SIGNOFF) and $(ECO_SLICE_SIGNOFF)" > $(ECO_CHECK_DIR)/summary.txt
	@failed=0; \
	$(call eco_check,layout,$(ECO_LAYOUT_CHECKS),^(slvt_share|channels|withdrawn|spares|spare_map) |FIGURE (slvt|channel|spare_(groups|cells|share|used|max_distance_um))); \
	$(call eco_check,flat_timing,$(ECO_FLAT_TIMING),^(func|shift) +(SS|FF) |^flat timing: (PASS|FAIL)); \
	$(call eco_check,idle_power,$(ECO_IDLE_POWER),^FIGURE idle_power_ratio_pct|^idle power: (PASS|FAIL)); \
	$(call eco_check,scan_shift,$(ECO_SCAN_SHIFT),^SCAN_SHIFT (PASS core|FAIL)|scan_(chains_passed|flops_shifted)_core); \
	$(call eco_check,ir_levels,$(ECO_IR_LEVELS),^ir_levels: ); \
	echo "own-checks-eco: $$failed failed, logs in $(ECO_CHECK_DIR)" >> $(ECO_CHECK_DIR)/summary.txt; \
	cat $(ECO_CHECK_DIR)/summary.txt; \
	test $$failed -eq 0

# Bad inputs of the spare check with --used, made from the placed slice
# with a change on two spares of group 3 (spare_used.tcl). The good change
# must pass with its list as text and as JSON, and fail without it.
TEST_SPARES_USED := $(ECO_CHECK_TESTS)/spares-used
used_check = $(call SPARE_CHECK,$(CHECK_TESTS)/spare_used.odb,$(TEST_SLICE_ODB),flow/slice_floorplan.tcl,\
  $(TEST_SPARE_CHAINS)) --used $(1)

async_check = $(call SPARE_CHECK,$(CHECK_TESTS)/$(1).odb,$(TEST_SLICE_ODB),flow/slice_floorplan.tcl,\
  $(TEST_SPARE_CHAINS)) --used $(CHECK_CASES)/spare_used_async.txt

test-spares-used: CHECK_TESTS := $(TEST_SPARES_USED)
test-spares-used:
	@test -f $(TEST_SLICE_ODB) || { echo "test-spares-used: $(TEST_SLICE_ODB) is missing" >&2; exit 1; }
	@test -n "$(TEST_SPARE_CHAINS)" || { echo "test-spares-used: no chain file; run make check-floorplan-slice" >&2; exit 1; }
	@rm -rf $(TEST_SPARES_USED)
	@mkdir -p $(TEST_SPARES_USED)
	@$(call bad_database,spare_used,$(TEST_SLICE_ODB))
	@for list in spare_used.txt spare_used.json; do \
	  timeout $(CHECK_TIMEOUT) $(call used_check,$(CHECK_CASES)/$$list) > $(CHECK_TESTS)/good_$$list.log 2>&1 || \
	    { cat $(CHECK_TESTS)/good_$$list.log; echo "test-spares-used: FAIL, the good change fails with $$list" >&2; exit 1; }; \
	  grep -q '^spares: 2 used spares' $(CHECK_TESTS)/good_$$list.log || \
	    { cat $(CHECK_TESTS)/good_$$list.log; echo "test-spares-used: FAIL, $$list gives no 2 used spares" >&2; exit 1; }; \
	done
	@echo "test-spares-used: the good change passes with its list as text and as JSON"
	@$(call bad_database,spare_used_async,$(TEST_SLICE_ODB))
	@$(call bad_database,spare_used_async_low,$(TEST_SLICE_ODB))
	@timeout $(CHECK_TIMEOUT) $(call async_check,spare_used_async) > $(CHECK_TESTS)/good_async.log 2>&1 && \
	  grep -q '^spares: 2 used spares' $(CHECK_TESTS)/good_async.log || \
	  { cat $(CHECK_TESTS)/good_async.log; echo "test-spares-used: FAIL, the asynchronous flop with its reset on the tie-high fails" >&2; exit 1; }
	@echo "test-spares-used: the asynchronous flop with its reset on the tie-high passes"
	@$(call expect_fail,used_async_reset_low,$(call async_check,spare_used_async_low),\
	  eco_spare_g3_flop_async0/RESETN is still tied)
	@$(call expect_fail,used_without_list,$(call SPARE_CHECK,$(CHECK_TESTS)/spare_used.odb,$(TEST_SLICE_ODB),\
	  flow/slice_floorplan.tcl,$(TEST_SPARE_CHAINS)),eco_spare_g3_flop0/QN drives)
	@$(call expect_fail,used_unlisted,$(call used_check,$(CHECK_CASES)/spare_used_unlisted.txt),\
	  eco_spare_g3_flop0/D is on eco_used_inverted)
	@$(call expect_fail,used_tied,$(call used_check,$(CHECK_CASES)/spare_used_tied.txt),\
	  eco_spare_g3_nand0/A is still tied)
	@$(call expect_fail,used_not_spare,$(call used_check,$(CHECK_CASES)/spare_used_not_spare.txt),\
	  u_lane0.u_coefficient_bank.u_macro is not a spare)
	@$(call expect_fail,used_no_group,$(call used_check,$(CHECK_CASES)/spare_used_no_group.txt),\
	  eco_spare_g99_nand0: group 99 does not exist)
	@$(call expect_fail,used_no_cell,$(call used_check,$(CHECK_CASES)/spare_used_no_cell.txt),\
	  eco_spare_g3_nand2: group 3 has no nand2)
	@$(call expect_fail,used_tie,$(call used_check,$(CHECK_CASES)/spare_used_tie.txt),\
	  eco_spare_g3_tielo0 is a tie)
	@$(call expect_fail,used_unparsed,$(call used_check,$(CHECK_CASES)/spare_used_unparsed.txt),\
	  $(CHECK_CASES)/spare_used_unparsed.txt:2: unparsed line)
	@$(call expect_fail,used_list_missing,$(call used_check,$(CHECK_TESTS)/missing.txt),\
	  list of used spares not found)
	@echo "test-spares-used: the spare check fails on every bad list"

# Bad inputs of the drop of both levels, made from the IR reports of a
# signed-off slice and top. Each case folder links the good files and
# replaces the ones it breaks.
TEST_IR_SLICE ?= $(BUILD)/signoff/slice/ir
TEST_IR_CORE ?= $(BUILD)/signoff/core/ir
TEST_IR := $(ECO_CHECK_TESTS)/ir-levels

# ir_case CASE, LEVELS: links of the good reports of the levels given
ir_case = mkdir -p $(addprefix $(TEST_IR)/$(1)/,$(2)) && \
  $(if $(filter slice,$(2)),ln -s $(abspath $(TEST_IR_SLICE))/* $(TEST_IR)/$(1)/slice/ &&) \
  $(if $(filter core,$(2)),ln -s $(abspath $(TEST_IR_CORE))/* $(TEST_IR)/$(1)/core/ &&) true
ir_inputs = $(TEST_IR)/$(1)/slice $(TEST_IR)/$(1)/core

test-ir-levels: CHECK_TESTS := $(TEST_IR)
test-ir-levels:
	@for rail in VDD VSS; do for file in $(TEST_IR_SLICE)/$$rail.log $(TEST_IR_CORE)/$$rail.voltage.csv; do \
	  test -f $$file || { echo "test-ir-levels: $$file is missing" >&2; exit 1; }; done; done
	@rm -rf $(TEST_IR)
	@mkdir -p $(TEST_IR)
	@$(call ir_case,good,slice core)
	@$(IR_LEVELS) $(call ir_inputs,good) > $(TEST_IR)/good.log 2>&1 || \
	  { cat $(TEST_IR)/good.log; echo "test-ir-levels: FAIL, the good reports fail" >&2; exit 1; }
	@echo "test-ir-levels: the good reports pass:"
	@sed 's/^/  /' $(TEST_IR)/good.log
	@$(call expect_fail,over_limit,$(PYTHON) scripts/ir_levels.py --max-pct 1.5 $(call ir_inputs,good),\
	  over both levels. over the limit of 1.5%)
	@$(call ir_case,missing_report,slice)
	@$(call expect_fail,missing_report,$(IR_LEVELS) $(call ir_inputs,missing_report),\
	  no report $(TEST_IR)/missing_report/core/VDD.log)
	@$(call ir_case,missing_rail,slice core)
	@rm $(TEST_IR)/missing_rail/core/VSS.*
	@$(call expect_fail,missing_rail,$(IR_LEVELS) $(call ir_inputs,missing_rail),\
	  no report $(TEST_IR)/missing_rail/core/VSS.log)
	@$(call ir_case,wrong_net,slice core)
	@rm $(TEST_IR)/wrong_net/core/VSS.log && cp $(TEST_IR_CORE)/VDD.log $(TEST_IR)/wrong_net/core/VSS.log
	@$(call expect_fail,wrong_net,$(IR_LEVELS) $(call ir_inputs,wrong_net),\
	  $(TEST_IR)/wrong_net/core/VSS.log reports net VDD. not VSS)
	@$(call ir_case,unparsed_line,slice core)
	@rm $(TEST_IR)/unparsed_line/core/VDD.log
	@sed 's/^Worstcase IR drop:/Worstcase IR drop/' $(TEST_IR_CORE)/VDD.log > $(TEST_IR)/unparsed_line/core/VDD.log
	@$(call expect_fail,unparsed_line,$(IR_LEVELS) $(call ir_inputs,unparsed_line),\
	  $(TEST_IR)/unparsed_line/core/VDD.log:[0-9]+: unparsed line .Worstcase IR drop)
	@$(call ir_case,no_report,slice core)
	@rm $(TEST_IR)/no_report/slice/VSS.log && head -n 1 $(TEST_IR_SLICE)/VSS.log > $(TEST_IR)/no_report/slice/VSS.log
	@$(call expect_fail,no_report,$(IR_LEVELS) $(call ir_inputs,no_report),\
	  $(TEST_IR)/no_report/slice/VSS.log holds 0 IR reports)
	@$(call ir_case,stale_map,slice core)
	@rm $(TEST_IR)/stale_map/core/VDD.voltage.csv
	@ln -s $(abspath $(TEST_IR_SLICE))/VDD.voltage.csv $(TEST_IR)/stale_map/core/VDD.voltage.csv
	@$(call expect_fail,stale_map,$(IR_LEVELS) $(call ir_inputs,stale_map),the voltage map of VDD gives .* its log)
	@$(call ir_case,unparsed_row,slice core)
	@rm $(TEST_IR)/unparsed_row/slice/VSS.voltage.csv
	@{ cat $(TEST_IR_SLICE)/VSS.voltage.csv; echo "u_cut,VSS,M1,1.0"; } > $(TEST_IR)/unparsed_row/slice/VSS.voltage.csv
	@$(call expect_fail,unparsed_row,$(IR_LEVELS) $(call ir_inputs,unparsed_row),\
	  $(TEST_IR)/unparsed_row/slice/VSS.voltage.csv:[0-9]+: unparsed row u_cut)
	@echo "test-ir-levels: the drop of both levels fails on every bad input"
