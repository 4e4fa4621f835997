# Starling-FIE leakage by corner

LEAKAGE_MAKEFILE := $(lastword $(MAKEFILE_LIST))
ifndef flat_liberty
include $(dir $(LEAKAGE_MAKEFILE))flat.mk
endif

# Sign-off's netlists, extraction, activity and reports of each level, and
# the pipe's hardened views, which stand for the pipes at the top
LEAKAGE_SIGNOFF ?= $(BUILD)/signoff
LEAKAGE_VIEWS ?= $(BUILD)/fie_pipe/views
LEAKAGE_DIR ?= $(BUILD)/leakage
LEAKAGE_CORNERS ?= SS FF TT
LEAKAGE_JOBS ?= 4
LEAKAGE_TIMEOUT ?= 1200
LEAKAGE_TOLERANCE_PCT ?= 3

LEAKAGE_ARGUMENTS = --signoff $(LEAKAGE_SIGNOFF) --views $(LEAKAGE_VIEWS) --sdc-dir constraints \
  --grade-dir $(BUILD)/grade --lef $(FLAT_KIT_LEFS) \
  $(foreach corner,$(LEAKAGE_CORNERS),--liberty $(corner) $(call flat_liberty,$(corner))) \
  --corners $(LEAKAGE_CORNERS) --tolerance-pct $(LEAKAGE_TOLERANCE_PCT)

.PHONY: leakage test-leakage

# Fresh leakage of each level at every corner, one session each
leakage:
	@$(PYTHON) scripts/leakage.py --timer "$(FLAT_TIMER)" $(LEAKAGE_ARGUMENTS) \
	  --jobs $(LEAKAGE_JOBS) --timeout $(LEAKAGE_TIMEOUT) --out $(LEAKAGE_DIR)

# Tables of hand-made sessions, intact and damaged
test-leakage:
	@$(PYTHON) tests/test_leakage.py --out $(LEAKAGE_DIR)/test
