# =============================================================================
#  Makefile   Equivalence of the statistics block
# =============================================================================
# Only a proof by induction passes. A failed, unknown or timed-out proof and a
# missing tool stop the target.
BUILD ?= ../../../build
WORK  := $(BUILD)/formal/stats

.PHONY: all

all:
	mkdir -p $(WORK)
	yosys -q -l $(WORK)/ccu2c_check.log ccu2c_check.ys
	sby -f -d $(WORK)/proof stats.sby
	test -f $(WORK)/proof/PASS
