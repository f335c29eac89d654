# Hand-off views, their read-back and the bad-input test of the read-back

PYTHON ?= python3
HANDOFF_DIR := build/handoff
HANDOFF_WORK := build/handoff-work
HANDOFF_TEST_DIR := build/handoff-test
HANDOFF_JOBS := 4
HANDOFF_TIMEOUT := 3600
HANDOFF = $(PYTHON) scripts/handoff_views.py --out $(HANDOFF_DIR) --work $(HANDOFF_WORK) \
  --test-dir $(HANDOFF_TEST_DIR) --jobs $(HANDOFF_JOBS) --timeout $(HANDOFF_TIMEOUT)

.PHONY: handoff test-handoff

# The final views are checked by the script instead of being prerequisites,
# so that neither target can start a layout stage or a sign-off run.
handoff:
	$(HANDOFF)

test-handoff:
	$(HANDOFF) --test
