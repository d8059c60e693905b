# =============================================================================
#  Makefile   Grant properties of the store read arbiter
# =============================================================================
# Only a proof by induction passes. A failed, unknown or timed-out proof and a
# missing tool stop the target.
BUILD ?= ../../../build
WORK  := $(BUILD)/formal/arbiter

.PHONY: all

all:
	mkdir -p $(WORK)
	sby -f -d $(WORK)/proof arbiter.sby
	test -f $(WORK)/proof/PASS
