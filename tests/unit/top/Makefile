# =============================================================================
#  Makefile   Unit tests of clocks, resets and pins
# =============================================================================
.PHONY: all

all:
	bash run.sh
