# =============================================================================
#  Makefile   Lookup unit lint, testbench and timing
# =============================================================================
ROOT   := ../../..
BUILD  := $(ROOT)/build/lookup
COMMON := $(ROOT)/rtl/common
RTL    := $(COMMON)/atw_async_fifo.v $(COMMON)/atw_fifo_hold.v $(COMMON)/atw_ram_sdp.v \
          $(COMMON)/atw_reset_sync.v $(COMMON)/atw_sync_bits.v \
          $(wildcard $(ROOT)/rtl/lookup/*.v)
HASHES := atw_lookup_flow_hash atw_lookup_path_hash atw_lookup_fdb_set

.PHONY: all lint generated crosscheck sim faults timing

all: lint generated sim crosscheck faults

lint:
	verilator --lint-only -Wall $(RTL) --top-module atw_lookup

# The committed hash networks must match their generator
generated:
	python3 $(ROOT)/rtl/lookup/gen_lookup_hash.py $(BUILD)/generated
	for name in $(HASHES); do \
	    diff -q $(BUILD)/generated/$$name.v $(ROOT)/rtl/lookup/$$name.v || exit 1; \
	done

sim:
	./run.sh

# A frame whose request was taken in a pkt_clk reset must be answered not
# ready, and the bench must catch a copy that answers it from a result
faults:
	./late_fault.sh

# The generated cases must agree with the project reference model
crosscheck:
	python3 cross_check.py

timing:
	./timing.sh
