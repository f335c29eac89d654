# GDS comparison of a metal-only change, and its test on generated cases

BUILD ?= build
GDS_COMPARE_OUT ?= build/tests/gds_compare
GDS_COMPARE_THREADS ?= 4
GDS_COMPARE = $(PYTHON_EXE) scripts/compare_gds.py --threads $(GDS_COMPARE_THREADS)
GDS_COMPARE_RELEASED = $(GDS_COMPARE_OUT)/released.gds
GDS_HELD = V4,M5,V5,M6,V6,M7
comma := ,

.PHONY: compare-gds test-gds-compare gds-compare-python

gds-compare-python:
	@test -n "$(PYTHON_EXE)" || { echo "gds-compare: PYTHON_EXE, a Python with the klayout module, is not set" >&2; exit 1; }

# The released top against the revised one, with V4 to M7 held. Other files
# and holds go on the command line, for example
#   make compare-gds RELEASED=release/slice/6_final.gds NEW=build/slice/6_final.gds HELD=
compare-gds: RELEASED ?= $(BUILD)/core/6_final.gds
compare-gds: NEW ?= $(BUILD)/core_eco/6_final.gds
compare-gds: HELD ?= $(GDS_HELD)
compare-gds: gds-compare-python
	@test -n "$(RELEASED)" && test -n "$(NEW)" || { echo "compare-gds: give RELEASED=FILE and NEW=FILE" >&2; exit 1; }
	$(GDS_COMPARE) $(RELEASED) $(NEW) $(if $(HELD),--held $(HELD)) $(if $(TOP),--top $(TOP))

# One expectation: $(1) case, $(2) new GDS, $(3) PASS or FAIL, $(4) text the
# last line must hold, $(5) more options, $(6) a line the log must hold. A
# miss is written down so that every case still runs.
define gds_compare_expect
	@log=$(GDS_COMPARE_OUT)/$(1).log; \
	$(GDS_COMPARE) $(GDS_COMPARE_RELEASED) $(2) $(5) > $$log 2> $$log.stderr; status=$$?; \
	last="$$(tail -n 1 $$log)"; \
	if [ "$(3)" = PASS ]; then \
	  [ $$status -eq 0 ] && [ "$$last" = "GDS COMPARE PASS" ]; \
	else \
	  [ $$status -ne 0 ] && case "$$last" in "GDS COMPARE FAIL: "*"$(4)"*) true ;; *) false ;; esac; \
	fi && { [ -z "$(6)" ] || grep -qxF "$(6)" $$log; }; \
	if [ $$? -eq 0 ]; then \
	  echo "test-gds-compare: $(1) $(3) as expected: $$last"; \
	else \
	  echo "test-gds-compare: $(1) expected $(3)$(if $(4), naming '$(4)')$(if $(6), with '$(6)'), got status $$status: $$last"; \
	  echo $(1) >> $(GDS_COMPARE_OUT)/missed; \
	fi
endef

test-gds-compare: gds-compare-python
	@mkdir -p $(GDS_COMPARE_OUT)
	@rm -f $(GDS_COMPARE_OUT)/missed $(GDS_COMPARE_OUT)/*.gds
	$(PYTHON_EXE) tests/cases/gds_compare/make_cases.py --build-released $(GDS_COMPARE_RELEASED) $(GDS_COMPARE_OUT)
	$(call gds_compare_expect,same,$(GDS_COMPARE_RELEASED),PASS,)
	$(call gds_compare_expect,rewritten,$(GDS_COMPARE_OUT)/rewritten.gds,PASS,)
	$(call gds_compare_expect,metal_eco,$(GDS_COMPARE_OUT)/metal_eco.gds,PASS,)
	$(call gds_compare_expect,moved,$(GDS_COMPARE_OUT)/moved.gds,FAIL,1 moved)
	$(call gds_compare_expect,removed,$(GDS_COMPARE_OUT)/removed.gds,FAIL,1 removed)
	$(call gds_compare_expect,cell_gate,$(GDS_COMPARE_OUT)/cell_gate.gds,FAIL,cell definition differs)
	$(call gds_compare_expect,m1_away,$(GDS_COMPARE_OUT)/m1_away.gds,FAIL,M1 19/0 differs outside added or removed V1)
	$(call gds_compare_expect,unknown_layer,$(GDS_COMPARE_OUT)/unknown_layer.gds,FAIL,unknown layer 123/0)
	$(call gds_compare_expect,missing,$(GDS_COMPARE_OUT)/absent.gds,FAIL,does not exist)
	$(call gds_compare_expect,m4_held,$(GDS_COMPARE_OUT)/m4_reroute.gds,PASS,,--held $(GDS_HELD),changed layers: 35/0 V3$(comma) 40/0 M4)
	$(call gds_compare_expect,m5_held,$(GDS_COMPARE_OUT)/m5_reroute.gds,FAIL,held 50/0 M5 differs,--held $(GDS_HELD))
	$(call gds_compare_expect,m5_free,$(GDS_COMPARE_OUT)/m5_reroute.gds,PASS,)
	$(call gds_compare_expect,v1_removed,$(GDS_COMPARE_OUT)/v1_removed.gds,PASS,,--held $(GDS_HELD),changed layers: 19/0 M1$(comma) 21/0 V1)
	$(call gds_compare_expect,m1_near_removed_v1,$(GDS_COMPARE_OUT)/m1_near_removed_v1.gds,FAIL,M1 19/0 differs outside added or removed V1 (1 piece))
	$(call gds_compare_expect,held_unknown,$(GDS_COMPARE_RELEASED),FAIL,--held names M55,--held M55$(comma)M5)
	@if [ -s $(GDS_COMPARE_OUT)/missed ]; then \
	  echo "test-gds-compare: FAIL, missed: $$(tr '\n' ' ' < $(GDS_COMPARE_OUT)/missed)"; exit 1; \
	fi
	@echo "test-gds-compare: PASS, 15 cases as expected"
