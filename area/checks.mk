# Own checks of release 1.4: the 1.4 top and the 1.4 slice

# Inputs. The folders come from area/top.mk and area/slice.mk, which are
# read after this file, so every variable here is expanded late. A run
# before the sign-off of 1.4 can name other layouts and runs, for example
# the 1.2 slice as a stand-in:
#   make own-checks-14 CORE14_DIR=build/core14-dev CORE14_SLICE=build/slice \
#     CORE14_SIGNOFF=build/core14-dev/signoff CORE14_SLICE_SIGNOFF=build/signoff/slice
#   make own-checks-slice14 CORE14_SLICE=build/slice SLICE14_CHECK_DIR=build/core14-dev/slice-checks
CORE14_CHECK_DIR = $(CORE14_DIR)/checks
CORE14_SIGNOFF ?= $(BUILD)/signoff/core14
CORE14_SLICE_SIGNOFF ?= $(BUILD)/signoff/slice14
CORE14_SPARES_USED ?= $(CORE14_BASE)/7_1_nets.json
SLICE14_CHECK_DIR ?= $(SLICE14_DIR)/checks

# The specification's figures for 1.4
SLICE14_UTILIZATION_MAX_PCT := 54.0
SLICE14_CHAINS := 4
CORE14_CHAINS := 20

.PHONY: own-checks-14 own-checks-slice14 check-base-gds-13 test-base-gds-13 check-base-gds-132 test-base-gds-132 compare-gds-14 \
  test-compare-gds-14 test-own-checks-14

# own_check FOLDER, NAME, COMMAND, LINES: the step's log, its verdict and
# the lines of the log that give its figures, as for revision 0xCE02
own_check = \
  if $(3) > $(1)/$(2).log 2>&1; then result=PASS; else result=FAIL; failed=$$((failed + 1)); fi; \
  echo "$(2) $$result" >> $(1)/summary.txt; \
  { grep -E '$(4)' $(1)/$(2).log; \
    if [ $$result = FAIL ]; then grep -E 'FAIL|ERROR|Error|missing|no file|not found' $(1)/$(2).log | head -n 5 || \
      tail -n 3 $(1)/$(2).log; fi; } | awk '!seen[$$0]++' | sed 's/^/  /' >> $(1)/summary.txt

# passed_chains LOG, LEVEL, COUNT: every chain of the level shifted
passed_chains = awk -v want=$(3) '$$1 == "FIGURE" && $$2 == "scan_chains_passed_$(2)" { found = $$3 } \
  END { if (found == "") { print "scan chains: FAIL, no figure scan_chains_passed_$(2) in $(1)"; exit 1 } \
    if (found != want) { print "scan chains: FAIL, " found " of " want " chains passed"; exit 1 } \
    print "scan chains: " found " of " want " chains passed" }' $(1)

# utilization_limit FIGURES
utilization_limit = awk -v limit=$(SLICE14_UTILIZATION_MAX_PCT) \
  '$$1 == "FIGURE" && $$2 == "slice_utilization_pct" { found = $$3 } \
  END { if (found == "") { print "utilization limit: FAIL, no figure slice_utilization_pct in $(1)"; exit 1 } \
    if (found + 0 > limit + 0) { print "utilization limit: FAIL, " found "% is over " limit "%"; exit 1 } \
    print "utilization limit: " found "% is within " limit "%" }' $(1)

# same_chains REFERENCE, CHAINS: the same chains, ports, clocks and lengths
same_chains = ( for file in $(1) $(2); do \
    test -s $$file || { echo "chain lengths: FAIL, $$file is missing"; exit 1; }; done; \
  reference=$$(grep '^chain ' $(1)); chains=$$(grep '^chain ' $(2)); \
  test -n "$$reference" || { echo "chain lengths: FAIL, no chain in $(1)"; exit 1; }; \
  diff <(echo "$$reference") <(echo "$$chains") || \
    { echo "chain lengths: FAIL, the chains of $(2) differ from $(1)"; exit 1; }; \
  echo "$$chains" | awk '{ print "chain lengths: " $$2 " " $$5 " flops, as in 1.2" }' )

# Legalization moves a spare group by a few tenths of a micron from its
# target, with the cells around it, so a group is in its 1.2 place when its
# centre is within 1 um of a 1.2 group's (dbu, 1,000 to the micron).
SPARE_PLACE_TOLERANCE := 1000

# same_spares REFERENCE_FOLDER, FOLDER: the groups' places and every
# master's count, from the spare check's figures and boxes
spare_counts = grep -E '^FIGURE spare_(groups|ties|cells)' $(1) | sort
same_spares = ( for file in $(1)/spares.txt $(1)/spares_boxes.txt $(2)/spares.txt $(2)/spares_boxes.txt; do \
    test -s $$file || { echo "same spares: FAIL, $$file is missing"; exit 1; }; done; \
  reference=$$($(call spare_counts,$(1)/spares.txt)); counts=$$($(call spare_counts,$(2)/spares.txt)); \
  grep -q '^FIGURE spare_groups ' <<< "$$reference" || { echo "same spares: FAIL, no spare_groups in $(1)/spares.txt"; exit 1; }; \
  diff <(echo "$$reference") <(echo "$$counts") || { echo "same spares: FAIL, the spare counts differ from 1.2"; exit 1; }; \
  awk -v tolerance=$(SPARE_PLACE_TOLERANCE) '$$1 != "unit3" { next } \
    FNR == NR { x[++count] = ($$2 + $$4) / 2; y[count] = ($$3 + $$5) / 2; next } \
    { px = ($$2 + $$4) / 2; py = ($$3 + $$5) / 2; best = -1; \
      for (i = 1; i <= count; i++) if (!used[i]) { d = (px - x[i]) ^ 2 + (py - y[i]) ^ 2; if (best < 0 || d < best) { best = d; near = i } } \
      if (best < 0 || sqrt(best) > tolerance) { printf "group at %.3f %.3f um is %s from any 1.2 group\n", px / 1000, py / 1000, \
        best < 0 ? "beyond the count" : sprintf("%.3f um", sqrt(best) / 1000); bad = 1 } else used[near] = 1; found++ } \
    END { if (found != count) { print found " groups against " count " in 1.2"; bad = 1 } exit bad }' \
    $(1)/spares_boxes.txt $(2)/spares_boxes.txt || \
    { echo "same spares: FAIL, the groups are not in the places of 1.2"; exit 1; }; \
  echo "same spares: $$(grep -c '^unit3 ' $(2)/spares_boxes.txt) groups in the places of 1.2," \
    "$$(grep -c spare_cells_ <<< "$$counts") masters with the counts of 1.2" )

# 1.4 top
# Layout checks on the 1.4 top's files, with the spares that 0xCE02 and the
# core reset state fix used
CORE14_LAYOUT_CHECKS = $(MAKE) --no-print-directory checks-core \
  CHECK_ODB=$(CORE14_DIR)/6_final.odb CHECK_NETLIST=$(CORE14_NETLIST) \
  CHECK_FINAL_FILES="$(addprefix $(CORE14_DIR)/6_final,.v .def .gds)" \
  CHECK_PLACED=$(BUILD)/core/3_place.odb CHECK_CHAINS=$(BUILD)/core/scan_chains.txt \
  CHECK_DIR=$(CORE14_CHECK_DIR)/layout 'SPARE_CHECK=$(value SPARE_CHECK) --used $(CORE14_SPARES_USED)'

# Sign-off netlists and SPEF of the 1.4 slice and the 1.4 top
CORE14_ANALYSIS_INPUTS = ANALYSIS_DIR=$(CORE14_CHECK_DIR)/analysis \
  ANALYSIS_SLICE_NETLIST=$(CORE14_SLICE_SIGNOFF)/layout/final.v \
  ANALYSIS_SLICE_SPEF='$(CORE14_SLICE_SIGNOFF)/parasitics/{corner}.spef' \
  ANALYSIS_CORE_NETLIST=$(CORE14_SIGNOFF)/layout/final.v \
  ANALYSIS_CORE_SPEF='$(CORE14_SIGNOFF)/parasitics/{corner}.spef'
CORE14_FLAT_TIMING = $(MAKE) --no-print-directory flat-timing $(CORE14_ANALYSIS_INPUTS)
CORE14_IDLE_POWER = $(MAKE) --no-print-directory idle-power $(CORE14_ANALYSIS_INPUTS) \
  'IDLE_POWER=$(IDLE_POWER) --config signoff/core14.toml'

# Shift through the chains of the top and of the 1.4 slices inside it
CORE14_SCAN_WORK = $(CORE14_CHECK_DIR)/scan-shift
CORE14_SCAN_SHIFT = { $(MAKE) --no-print-directory scan-shift-core SCAN_SHIFT_WORK=$(CORE14_SCAN_WORK) \
  SCAN_SHIFT_CORE_DB=$(CORE14_DIR)/6_final.odb SCAN_SHIFT_CORE_NETLIST=$(CORE14_DIR)/6_final.v \
  SCAN_SHIFT_SLICE_DB=$(CORE14_SLICE)/6_final.odb SCAN_SHIFT_SLICE_NETLIST=$(CORE14_SLICE)/6_final.v \
  SCAN_SHIFT_SLICE_CHAINS=$(CORE14_SLICE)/scan_chains.txt && \
  $(call passed_chains,$(CORE14_SCAN_WORK)/core/run-6_final.log,core,$(CORE14_CHAINS)); }

CORE14_IR_LEVELS = $(IR_LEVELS) --figures $(CORE14_CHECK_DIR)/ir_levels.txt $(CORE14_SLICE_SIGNOFF)/ir $(CORE14_SIGNOFF)/ir

# Every step runs even after one has failed, and the target fails at the end.
own-checks-14:
	@mkdir -p $(CORE14_CHECK_DIR)
	@echo "own-checks-14: $(CORE14_DIR) with $(CORE14_SLICE), sign-off of $(CORE14_SIGNOFF) and $(CORE14_SLICE_SIGNOFF)" \
	  > $(CORE14_CHECK_DIR)/summary.txt
	@failed=0; \
	$(call own_check,$(CORE14_CHECK_DIR),layout,$(CORE14_LAYOUT_CHECKS),^(slvt_share|channels|withdrawn|spares|spare_map) |FIGURE (slvt|channel|spare_(groups|cells|share|used|max_distance_um))); \
	$(call own_check,$(CORE14_CHECK_DIR),flat_timing,$(CORE14_FLAT_TIMING),^(func|shift) +(SS|FF) |^flat timing: (PASS|FAIL)); \
	$(call own_check,$(CORE14_CHECK_DIR),idle_power,$(CORE14_IDLE_POWER),^FIGURE idle_power_ratio_pct|^idle power: (PASS|FAIL)); \
	$(call own_check,$(CORE14_CHECK_DIR),scan_shift,$(CORE14_SCAN_SHIFT),^SCAN_SHIFT (PASS (core|slice)|FAIL)|scan_(chains_passed|flops_shifted)_core|^scan chains: ); \
	$(call own_check,$(CORE14_CHECK_DIR),ir_levels,$(CORE14_IR_LEVELS),^ir_levels: ); \
	echo "own-checks-14: $$failed failed, logs in $(CORE14_CHECK_DIR)" >> $(CORE14_CHECK_DIR)/summary.txt; \
	cat $(CORE14_CHECK_DIR)/summary.txt; \
	test $$failed -eq 0

# 1.4 slice
# Layout checks on the 1.4 slice's files, and the spare check of the 1.2
# slice for its groups and counts
SLICE14_LAYOUT_CHECKS = $(MAKE) --no-print-directory checks-slice \
  CHECK_ODB=$(CORE14_SLICE)/6_final.odb CHECK_NETLIST=$(CORE14_SLICE)/synth/emulator_slice.v \
  CHECK_FINAL_FILES="$(addprefix $(CORE14_SLICE)/6_final,.v .def .gds)" \
  CHECK_PLACED=$(CORE14_SLICE)/3_place.odb CHECK_CHAINS=$(CORE14_SLICE)/scan_chains.txt \
  CHECK_DIR=$(SLICE14_CHECK_DIR)/layout
SLICE14_REFERENCE = $(SLICE14_CHECK_DIR)/reference
SLICE14_REFERENCE_SPARES = timeout $(CHECK_TIMEOUT) $(call SPARE_CHECK,$(SLICE_DIR)/6_final.odb,$(SLICE_DIR)/3_place.odb,\
  $(SLICE_SETTINGS),$(SLICE_DIR)/scan_chains.txt) --figures $(SLICE14_REFERENCE)/spares.txt \
  --boxes $(SLICE14_REFERENCE)/spares_boxes.txt
SLICE14_SAME_SPARES = { mkdir -p $(SLICE14_REFERENCE) && $(SLICE14_REFERENCE_SPARES) > $(SLICE14_REFERENCE)/spares.log 2>&1 \
  || { echo "same spares: FAIL, the spare check of $(SLICE_DIR) failed"; tail -n 5 $(SLICE14_REFERENCE)/spares.log; false; }; } && \
  $(call same_spares,$(SLICE14_REFERENCE),$(SLICE14_CHECK_DIR)/layout)

SLICE14_SCAN_WORK = $(SLICE14_CHECK_DIR)/scan-shift
SLICE14_SCAN_SHIFT = { $(MAKE) --no-print-directory scan-shift-slice SCAN_SHIFT_WORK=$(SLICE14_SCAN_WORK) \
  SCAN_SHIFT_SLICE_DB=$(CORE14_SLICE)/6_final.odb SCAN_SHIFT_SLICE_NETLIST=$(CORE14_SLICE)/6_final.v \
  SCAN_SHIFT_SLICE_CHAINS=$(CORE14_SLICE)/scan_chains.txt && \
  $(call passed_chains,$(SLICE14_SCAN_WORK)/slice/run-6_final.log,slice,$(SLICE14_CHAINS)); }

own-checks-slice14:
	@mkdir -p $(SLICE14_CHECK_DIR)
	@echo "own-checks-slice14: $(CORE14_SLICE)" > $(SLICE14_CHECK_DIR)/summary.txt
	@failed=0; \
	$(call own_check,$(SLICE14_CHECK_DIR),layout,$(SLICE14_LAYOUT_CHECKS),^(slvt_share|utilization|withdrawn|spares|spare_map) |FIGURE (slvt|slice_utilization|spare_(groups|cells|ties|share|max_distance_um))); \
	$(call own_check,$(SLICE14_CHECK_DIR),utilization_limit,$(call utilization_limit,$(SLICE14_CHECK_DIR)/layout/utilization.txt),^utilization limit: ); \
	$(call own_check,$(SLICE14_CHECK_DIR),same_spares,$(SLICE14_SAME_SPARES),^same spares: ); \
	$(call own_check,$(SLICE14_CHECK_DIR),scan_shift,$(SLICE14_SCAN_SHIFT),^SCAN_SHIFT (PASS|FAIL)|scan_(chains_passed|flops_shifted)_slice|^scan chains: ); \
	$(call own_check,$(SLICE14_CHECK_DIR),chain_lengths,$(call same_chains,$(SLICE_DIR)/scan_chains.txt,$(CORE14_SLICE)/scan_chains.txt),^chain lengths: ); \
	echo "own-checks-slice14: $$failed failed, logs in $(SLICE14_CHECK_DIR)" >> $(SLICE14_CHECK_DIR)/summary.txt; \
	cat $(SLICE14_CHECK_DIR)/summary.txt; \
	test $$failed -eq 0

# Release GDS of every frozen level
# The 1.2 slice and top are checked by check-base-gds, and the 1.3 top here
# against the digests of its release build.
BASE_GDS_13 := area/base_1.3_core.digests

check-base-gds-13:
	@test -n "$(PYTHON_EXE)" || { echo "check-base-gds-13: PYTHON_EXE, a Python with the klayout module, is not set" >&2; exit 1; }
	@failed=""; \
	$(MAKE) --no-print-directory check-base-gds || failed="slice or core"; \
	$(GDS_DIGESTS) check $(BUILD)/core_eco/6_final.gds $(BASE_GDS_13) || failed="$$failed core_eco"; \
	if [ -n "$$failed" ]; then echo "check-base-gds-13: FAIL, $$failed differ from their release"; exit 1; fi; \
	echo "check-base-gds-13: PASS, slice and core match release 1.2, core_eco matches release 1.3"

# The 1.3.2 top, on which the 1.4 top is built, against the digests of its
# release build, with every level below it
BASE_GDS_132 := area/base_1.3.2_core.digests

check-base-gds-132:
	@test -n "$(PYTHON_EXE)" || { echo "check-base-gds-132: PYTHON_EXE, a Python with the klayout module, is not set" >&2; exit 1; }
	@failed=""; \
	$(MAKE) --no-print-directory check-base-gds-13 || failed="slice, core or core_eco"; \
	$(GDS_DIGESTS) check $(FIX_DIR)/6_final.gds $(BASE_GDS_132) || failed="$$failed core_fix"; \
	if [ -n "$$failed" ]; then echo "check-base-gds-132: FAIL, $$failed differ from their release"; exit 1; fi; \
	echo "check-base-gds-132: PASS, slice and core match release 1.2, core_eco release 1.3, core_fix release 1.3.2"

# The 0xCE02 top must fail against the 1.3.2 digests, on the layers that
# the fix rerouted and on its vias' placements.
test-base-gds-132:
	@test -n "$(PYTHON_EXE)" || { echo "test-base-gds-132: PYTHON_EXE, a Python with the klayout module, is not set" >&2; exit 1; }
	@mkdir -p $(CORE14_TESTS)
	@$(GDS_DIGESTS) check $(BUILD)/core_eco/6_final.gds $(BASE_GDS_132) > $(CORE14_TESTS)/base_gds_13.log 2>&1; status=$$?; \
	last="$$(tail -n 1 $(CORE14_TESTS)/base_gds_13.log)"; \
	case "$$status $$last" in "1 GDS DIGESTS FAIL: instances differ; 3 layers differ (20/0 30/0 40/0)") ;; \
	  *) echo "test-base-gds-132: FAIL, the 0xCE02 top gave status $$status: $$last"; exit 1 ;; esac; \
	echo "test-base-gds-132: the 0xCE02 top fails against $(BASE_GDS_132) as it must: $$last"

# The 1.2 top must fail against the 1.3 digests, on the layers that
# 0xCE02 rerouted and on the placements of its spares.
CORE14_TESTS = $(CORE14_DIR)/tests

test-base-gds-13:
	@test -n "$(PYTHON_EXE)" || { echo "test-base-gds-13: PYTHON_EXE, a Python with the klayout module, is not set" >&2; exit 1; }
	@mkdir -p $(CORE14_TESTS)
	@$(GDS_DIGESTS) check $(BUILD)/core/6_final.gds $(BASE_GDS_13) > $(CORE14_TESTS)/base_gds_12.log 2>&1; status=$$?; \
	last="$$(tail -n 1 $(CORE14_TESTS)/base_gds_12.log)"; \
	case "$$status $$last" in "1 GDS DIGESTS FAIL: instances differ; 3 layers differ (20/0 30/0 40/0)") ;; \
	  *) echo "test-base-gds-13: FAIL, the 1.2 top gave status $$status: $$last"; exit 1 ;; esac; \
	echo "test-base-gds-13: the 1.2 top fails against $(BASE_GDS_13) as it must: $$last"

# GDS of the 1.3.2 top against the 1.4 top: every shape of the top's own
# and every cell definition but the slice's must be the same.
CORE14_HELD := M2,V1,V2,M3,V3,M4,V4,M5,V5,M6,V6,M7
CORE14_GDS_COMPARE = $(GDS_COMPARE) --held $(CORE14_HELD) --replaced emulator_slice

compare-gds-14: gds-compare-python
	$(CORE14_GDS_COMPARE) $(CORE14_BASE)/6_final.gds $(CORE14_DIR)/6_final.gds

# Small layouts with a replaced macro, and the 1.2 top against the 1.3 top
COMPARE14_TESTS = $(CORE14_TESTS)/compare-gds
COMPARE14_CASES := tests/cases/gds_compare_14

# compare14_expect CASE, RELEASED, NEW, PASS or FAIL, text of the last line, options
define compare14_expect
	@log=$(COMPARE14_TESTS)/$(1).log; \
	$(GDS_COMPARE) $(6) $(2) $(3) > $$log 2>&1; status=$$?; \
	last="$$(tail -n 1 $$log)"; \
	if [ "$(4)" = PASS ]; then \
	  [ $$status -eq 0 ] && [ "$$last" = "GDS COMPARE PASS" ]; \
	else \
	  [ $$status -ne 0 ] && case "$$last" in "GDS COMPARE FAIL: "*"$(5)"*) true ;; *) false ;; esac; \
	fi; \
	if [ $$? -eq 0 ]; then \
	  echo "test-compare-gds-14: $(1) $(4) as expected: $$last"; \
	else \
	  echo "test-compare-gds-14: $(1) expected $(4)$(if $(5), naming '$(5)'), got status $$status: $$last"; \
	  echo $(1) >> $(COMPARE14_TESTS)/missed; \
	fi
endef

compare14_options = --held $(CORE14_HELD) --replaced block

test-compare-gds-14: gds-compare-python
	@rm -rf $(COMPARE14_TESTS)
	@mkdir -p $(COMPARE14_TESTS)
	$(PYTHON_EXE) $(COMPARE14_CASES)/make_cases.py $(COMPARE14_TESTS)
	$(call compare14_expect,block_replaced,$(COMPARE14_TESTS)/released.gds,$(COMPARE14_TESTS)/block_replaced.gds,PASS,,$(compare14_options))
	$(call compare14_expect,block_not_named,$(COMPARE14_TESTS)/released.gds,$(COMPARE14_TESTS)/block_replaced.gds,FAIL,1 cell definition differs (block),--held $(CORE14_HELD))
	$(call compare14_expect,shared_cell,$(COMPARE14_TESTS)/released.gds,$(COMPARE14_TESTS)/shared_cell.gds,FAIL,1 cell definition differs (INVx1_ASAP7_75t_R),$(compare14_options))
	$(call compare14_expect,new_cell_outside,$(COMPARE14_TESTS)/released.gds,$(COMPARE14_TESTS)/new_cell_outside.gds,FAIL,1 cell definitions in NEW only,$(compare14_options))
	$(call compare14_expect,block_renamed,$(COMPARE14_TESTS)/released.gds,$(COMPARE14_TESTS)/block_renamed.gds,FAIL,replaced cell block not in NEW,$(compare14_options))
	$(call compare14_expect,top_metal,$(COMPARE14_TESTS)/released.gds,$(COMPARE14_TESTS)/top_metal.gds,FAIL,held 50/0 M5 differs,$(compare14_options))
	$(call compare14_expect,top_12_against_13,$(BUILD)/core/6_final.gds,$(BUILD)/core_eco/6_final.gds,FAIL,held 20/0 M2 differs,--held $(CORE14_HELD) --replaced emulator_slice)
	@if [ -s $(COMPARE14_TESTS)/missed ]; then \
	  echo "test-compare-gds-14: FAIL, missed: $$(tr '\n' ' ' < $(COMPARE14_TESTS)/missed)"; exit 1; \
	fi
	@echo "test-compare-gds-14: PASS, 7 cases as expected"

# Bad inputs of the checks above, made at run time from the 1.2 slice's
# chain file, its layout checks (make checks-slice) and its abstract. Each
# good input must pass and each bad one fail for its own reason.
OWN14_TESTS = $(CORE14_TESTS)/own-checks
TEST_SPARES_REFERENCE ?= $(SLICE_DIR)/checks

# own14_case NAME, PASS or FAIL, COMMAND, text of the log
own14_case = \
  if $(3) > $(OWN14_TESTS)/$(1).log 2>&1; then status=PASS; else status=FAIL; fi; \
  if [ $$status = $(2) ] && grep -q -F -- '$(4)' $(OWN14_TESTS)/$(1).log; then \
    echo "test-own-checks-14: $(1) $(2) as expected: $$(grep -m 1 -F -- '$(4)' $(OWN14_TESTS)/$(1).log)"; \
  else \
    echo "test-own-checks-14: $(1) expected $(2) with '$(4)', got $$status: $$(tail -n 1 $(OWN14_TESTS)/$(1).log)"; \
    echo $(1) >> $(OWN14_TESTS)/missed; \
  fi

test-own-checks-14:
	@for file in $(SLICE_DIR)/scan_chains.txt $(CORE_SLICE_LEF) $(addprefix $(TEST_SPARES_REFERENCE)/,spares.txt spares_boxes.txt utilization.txt); do \
	  test -f $$file || { echo "test-own-checks-14: $$file is missing" >&2; exit 1; }; done
	@rm -rf $(OWN14_TESTS)
	@mkdir -p $(OWN14_TESTS)/bad_slice/views $(OWN14_TESTS)/copy
	@sed 's/^  SIZE 99.9 BY 200.07 ;$$/  SIZE 99.9 BY 200.1 ;/' $(CORE_SLICE_LEF) > $(OWN14_TESTS)/bad_slice/views/emulator_slice.lef
	@! cmp -s $(CORE_SLICE_LEF) $(OWN14_TESTS)/bad_slice/views/emulator_slice.lef || \
	  { echo "test-own-checks-14: FAIL, the taller abstract was not written" >&2; exit 1; }
	@$(call own14_case,abstract_taller,FAIL,$(call core14_copy,$(OWN14_TESTS)/bad_slice/views/emulator_slice.lef,$(OWN14_TESTS)/copy),differs from the 1.2 abstract)
	@$(call own14_case,rtl_none,PASS,$(MAKE) --no-print-directory core14-rtl-guard,no slice RTL patch)
	@$(call own14_case,rtl_patch,FAIL,$(MAKE) --no-print-directory core14-rtl-guard CORE14_RTL_PATCHES=area/rtl_lane.patch,area/rtl_lane.patch would change the slice)
	@printf 'FIGURE scan_chains_passed_core 20\n' > $(OWN14_TESTS)/core_20.log
	@printf 'FIGURE scan_chains_passed_core 19\n' > $(OWN14_TESTS)/core_19.log
	@printf 'SCAN_SHIFT PASS core: 20 chains\n' > $(OWN14_TESTS)/core_none.log
	@$(call own14_case,chains_all,PASS,$(call passed_chains,$(OWN14_TESTS)/core_20.log,core,20),20 of 20 chains passed)
	@$(call own14_case,chains_short,FAIL,$(call passed_chains,$(OWN14_TESTS)/core_19.log,core,20),19 of 20 chains passed)
	@$(call own14_case,chains_no_figure,FAIL,$(call passed_chains,$(OWN14_TESTS)/core_none.log,core,20),no figure scan_chains_passed_core)
	@printf 'FIGURE slice_utilization_pct 53.95\n' > $(OWN14_TESTS)/utilization_low.txt
	@: > $(OWN14_TESTS)/utilization_empty.txt
	@$(call own14_case,utilization_within,PASS,$(call utilization_limit,$(OWN14_TESTS)/utilization_low.txt),53.95% is within 54.0%)
	@$(call own14_case,utilization_12,FAIL,$(call utilization_limit,$(TEST_SPARES_REFERENCE)/utilization.txt),is over 54.0%)
	@$(call own14_case,utilization_empty,FAIL,$(call utilization_limit,$(OWN14_TESTS)/utilization_empty.txt),no figure slice_utilization_pct)
	@sed '/^chain scan_in\[3\]/s/ 532$$/ 533/' $(SLICE_DIR)/scan_chains.txt > $(OWN14_TESTS)/chains_longer.txt
	@$(call own14_case,chains_same,PASS,$(call same_chains,$(SLICE_DIR)/scan_chains.txt,$(SLICE_DIR)/scan_chains.txt),scan_in[3] 532 flops)
	@$(call own14_case,chain_longer,FAIL,$(call same_chains,$(SLICE_DIR)/scan_chains.txt,$(OWN14_TESTS)/chains_longer.txt),chain lengths: FAIL)
	@$(call own14_case,chains_missing,FAIL,$(call same_chains,$(SLICE_DIR)/scan_chains.txt,$(OWN14_TESTS)/missing.txt),missing.txt is missing)
	@mkdir -p $(OWN14_TESTS)/fewer_xor $(OWN14_TESTS)/group_moved $(OWN14_TESTS)/no_boxes
	@sed 's/^FIGURE spare_cells_XOR2x2_ASAP7_75t_R 33$$/FIGURE spare_cells_XOR2x2_ASAP7_75t_R 32/' \
	  $(TEST_SPARES_REFERENCE)/spares.txt > $(OWN14_TESTS)/fewer_xor/spares.txt
	@cp $(TEST_SPARES_REFERENCE)/spares_boxes.txt $(OWN14_TESTS)/fewer_xor/
	@cp $(TEST_SPARES_REFERENCE)/spares.txt $(OWN14_TESTS)/group_moved/
	@awk '$$1 == "unit3" && !done { $$3 += 2000; $$5 += 2000; done = 1 } { print }' \
	  $(TEST_SPARES_REFERENCE)/spares_boxes.txt > $(OWN14_TESTS)/group_moved/spares_boxes.txt
	@cp $(TEST_SPARES_REFERENCE)/spares.txt $(OWN14_TESTS)/no_boxes/
	@$(call own14_case,spares_same,PASS,$(call same_spares,$(TEST_SPARES_REFERENCE),$(TEST_SPARES_REFERENCE)),33 groups in the places of 1.2)
	@$(call own14_case,spares_fewer_xor,FAIL,$(call same_spares,$(TEST_SPARES_REFERENCE),$(OWN14_TESTS)/fewer_xor),the spare counts differ from 1.2)
	@$(call own14_case,spares_group_moved,FAIL,$(call same_spares,$(TEST_SPARES_REFERENCE),$(OWN14_TESTS)/group_moved),not in the places of 1.2)
	@$(call own14_case,spares_no_boxes,FAIL,$(call same_spares,$(TEST_SPARES_REFERENCE),$(OWN14_TESTS)/no_boxes),no_boxes/spares_boxes.txt is missing)
	@if [ -s $(OWN14_TESTS)/missed ]; then \
	  echo "test-own-checks-14: FAIL, missed: $$(tr '\n' ' ' < $(OWN14_TESTS)/missed)"; exit 1; \
	fi
	@echo "test-own-checks-14: PASS, 16 cases as expected"
