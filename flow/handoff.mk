# Hand-off views, their read-back and the bad-input test of the read-back

PYTHON ?= python3

# Levels of release 1.3.2: the 1.2 slice and the top with the core reset
# state fix. Another release is handed off by naming its folders, for
# example the 1.4 development levels:
#   make handoff HANDOFF_SLICE=build/slice14 HANDOFF_SLICE_SIGNOFF=build/signoff/slice14 \
#     HANDOFF_CORE=build/core14 HANDOFF_CORE_SIGNOFF=build/signoff/core14 HANDOFF_DIR=build/handoff14
HANDOFF_SLICE ?= build/slice
HANDOFF_SLICE_SIGNOFF ?= build/signoff/slice
HANDOFF_SLICE_VIEWS ?= $(HANDOFF_SLICE)/views
HANDOFF_CORE ?= build/core_fix
HANDOFF_CORE_SIGNOFF ?= build/signoff/core_fix

# Output folders, away from the 1.2 hand-off in build/handoff
HANDOFF_DIR ?= build/handoff132
HANDOFF_WORK ?= $(HANDOFF_DIR)-work
HANDOFF_TEST_DIR ?= $(HANDOFF_DIR)-test
HANDOFF_JOBS := 4
HANDOFF_TIMEOUT := 3600
HANDOFF = $(PYTHON) scripts/handoff_views.py --out $(HANDOFF_DIR) --work $(HANDOFF_WORK) \
  --test-dir $(HANDOFF_TEST_DIR) --jobs $(HANDOFF_JOBS) --timeout $(HANDOFF_TIMEOUT) \
  --slice-layout $(HANDOFF_SLICE) --slice-signoff $(HANDOFF_SLICE_SIGNOFF) --slice-views $(HANDOFF_SLICE_VIEWS) \
  --core-layout $(HANDOFF_CORE) --core-signoff $(HANDOFF_CORE_SIGNOFF)

.PHONY: handoff test-handoff

# The final views are checked by the script instead of being prerequisites,
# so that neither target can start a layout stage or a sign-off run.
handoff:
	$(HANDOFF)

test-handoff:
	$(HANDOFF) --test
