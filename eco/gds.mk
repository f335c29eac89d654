# Digests of the 1.2 release GDS, and the test of their check

GDS_DIGESTS = $(PYTHON_EXE) scripts/gds_digests.py
BASE_GDS_TEST ?= build/tests/base_gds
BASE_GDS_RELEASED = $(BASE_GDS_TEST)/released.gds
BASE_GDS_DIGESTS = $(BASE_GDS_TEST)/released.digests

.PHONY: check-base-gds test-base-gds

# The GDS of both levels in the build against the committed digests of the
# 1.2 release. Nothing is rebuilt here, so run make gds first on a new clone.
check-base-gds:
	@test -n "$(PYTHON_EXE)" || { echo "check-base-gds: PYTHON_EXE, a Python with the klayout module, is not set" >&2; exit 1; }
	@failed=""; \
	for level in slice core; do \
	  $(GDS_DIGESTS) check $(BUILD)/$$level/6_final.gds eco/base_1.2_$$level.digests || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-base-gds: FAIL,$$failed differ from release 1.2"; exit 1; fi; \
	echo "check-base-gds: PASS, slice and core match release 1.2"

# One expectation: $(1) case, $(2) GDS, $(3) digest file, $(4) PASS or
# FAIL, $(5) text the last line must hold
define base_gds_expect
	@log=$(BASE_GDS_TEST)/$(1).log; \
	$(GDS_DIGESTS) check $(2) $(3) > $$log 2> $$log.stderr; status=$$?; \
	last="$$(tail -n 1 $$log)"; \
	if [ "$(4)" = PASS ]; then \
	  [ $$status -eq 0 ] && [ "$$last" = "GDS DIGESTS PASS" ]; \
	else \
	  [ $$status -ne 0 ] && case "$$last" in "GDS DIGESTS FAIL: "*"$(5)"*) true ;; *) false ;; esac; \
	fi; \
	if [ $$? -eq 0 ]; then \
	  echo "test-base-gds: $(1) $(4) as expected: $$last"; \
	else \
	  echo "test-base-gds: $(1) expected $(4)$(if $(5), naming '$(5)'), got status $$status: $$last"; \
	  echo $(1) >> $(BASE_GDS_TEST)/missed; \
	fi
endef

test-base-gds:
	@test -n "$(PYTHON_EXE)" || { echo "test-base-gds: PYTHON_EXE, a Python with the klayout module, is not set" >&2; exit 1; }
	@mkdir -p $(BASE_GDS_TEST)
	@rm -f $(BASE_GDS_TEST)/missed $(BASE_GDS_TEST)/*.gds $(BASE_GDS_TEST)/*.digests
	$(PYTHON_EXE) tests/cases/gds_compare/make_cases.py --build-released $(BASE_GDS_RELEASED) $(BASE_GDS_TEST) \
	  --case rewritten --case refractured --case shape_moved --case moved --case unknown_layer --case die_removed
	$(GDS_DIGESTS) write $(BASE_GDS_RELEASED) $(BASE_GDS_DIGESTS) --label "released case of make_cases.py"
	sed '/^layer 20\/0 /a layer 20/0 polygons' $(BASE_GDS_DIGESTS) > $(BASE_GDS_TEST)/unparsed.digests
	: > $(BASE_GDS_TEST)/empty.digests
	$(call base_gds_expect,same,$(BASE_GDS_RELEASED),$(BASE_GDS_DIGESTS),PASS,)
	$(call base_gds_expect,rewritten,$(BASE_GDS_TEST)/rewritten.gds,$(BASE_GDS_DIGESTS),PASS,)
	$(call base_gds_expect,refractured,$(BASE_GDS_TEST)/refractured.gds,$(BASE_GDS_DIGESTS),PASS,)
	$(call base_gds_expect,shape_moved,$(BASE_GDS_TEST)/shape_moved.gds,$(BASE_GDS_DIGESTS),FAIL,1 layer differs (30/0))
	$(call base_gds_expect,cell_moved,$(BASE_GDS_TEST)/moved.gds,$(BASE_GDS_DIGESTS),FAIL,instances differ)
	$(call base_gds_expect,extra_layer,$(BASE_GDS_TEST)/unknown_layer.gds,$(BASE_GDS_DIGESTS),FAIL,1 layer extra in the GDS (123/0))
	$(call base_gds_expect,missing_layer,$(BASE_GDS_TEST)/die_removed.gds,$(BASE_GDS_DIGESTS),FAIL,1 layer missing from the GDS (235/0))
	$(call base_gds_expect,unparsed,$(BASE_GDS_RELEASED),$(BASE_GDS_TEST)/unparsed.digests,FAIL,unparsed line)
	$(call base_gds_expect,empty_digests,$(BASE_GDS_RELEASED),$(BASE_GDS_TEST)/empty.digests,FAIL,is empty)
	$(call base_gds_expect,missing_digests,$(BASE_GDS_RELEASED),$(BASE_GDS_TEST)/absent.digests,FAIL,digest file $(BASE_GDS_TEST)/absent.digests does not exist)
	$(call base_gds_expect,missing_gds,$(BASE_GDS_TEST)/absent.gds,$(BASE_GDS_DIGESTS),FAIL,GDS $(BASE_GDS_TEST)/absent.gds does not exist)
	@if [ -s $(BASE_GDS_TEST)/missed ]; then \
	  echo "test-base-gds: FAIL, missed: $$(tr '\n' ' ' < $(BASE_GDS_TEST)/missed)"; exit 1; \
	fi
	@echo "test-base-gds: PASS, 11 cases as expected"
