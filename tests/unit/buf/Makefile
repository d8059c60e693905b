# =============================================================================
#  Makefile   Unit tests, lint and timing for the shared buffer
# =============================================================================
ROOT   := ../../..
BUILD  := $(ROOT)/build/buf
COMMON := $(ROOT)/rtl/common
RTL    := $(COMMON)/atw_ram_sdp.v $(COMMON)/atw_reset_sync.v \
          $(COMMON)/atw_sync_bits.v $(COMMON)/atw_async_fifo.v $(COMMON)/atw_fifo_hold.v \
          $(wildcard $(ROOT)/rtl/buf/*.v)
TESTS  := rate flood sched sched_bounds quanta parity parity_rows reset_core reset_pkt rebuild \
          reset_cong drr_alone drr_timing

# Expected failures, each a README known issue. A case listed here runs
# with +expect=bound and must end XFAIL, with misses of the visit or
# descriptor bound and no other error, and fails the target if it passes.
XFAIL  :=

.PHONY: test lint sim timing planted clean

test: lint sim

lint:
	verilator --lint-only -Wall -I$(COMMON) $(RTL) --top-module atw_buffer

$(BUILD)/tb.vvp: tb_atw_buffer.sv $(RTL)
	mkdir -p $(BUILD)
	iverilog -g2012 -I$(COMMON) -o $@ -s tb_atw_buffer tb_atw_buffer.sv $(RTL)

# every test runs even when one fails, and the target fails if any did
sim: $(BUILD)/tb.vvp
	@fail=0; for t in $(TESTS); do \
	    case " $(XFAIL) " in \
	        *" $$t "*) want=XFAIL; plus=+expect=bound ;; \
	        *)         want=PASS;  plus= ;; \
	    esac; \
	    vvp -n $(BUILD)/tb.vvp +test=$$t $$plus > $(BUILD)/sim_$$t.log 2>&1; \
	    tail -4 $(BUILD)/sim_$$t.log; \
	    grep -q "^$$want $$t" $(BUILD)/sim_$$t.log || fail=1; \
	done; exit $$fail

# Every seed is placed at once. nextpnr exits non-zero on a missed clock,
# so the reports decide: seed 1 and one other seed must meet both targets.
SEEDS := 1 2 3 4

timing:
	mkdir -p $(BUILD)
	rm -f $(BUILD)/report_*.json
	yosys -q -l $(BUILD)/synth.log -p "read_verilog -I$(COMMON) $(RTL); \
	    synth_ecp5 -top atw_buffer -json $(BUILD)/atw_buffer.json; \
	    tee -o $(BUILD)/synth_stat.txt stat"
	for seed in $(SEEDS); do \
	    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $(BUILD)/atw_buffer.json \
	        --out-of-context --placer static --seed $$seed --pre-pack clocks.py \
	        --report $(BUILD)/report_$$seed.json -l $(BUILD)/pnr_$$seed.log > /dev/null 2>&1 & \
	done; wait
	python3 timing_report.py --target core_clk=133 --target pkt_clk=83 \
	    $(foreach seed,$(SEEDS),$(BUILD)/report_$(seed).json)

planted:
	python3 planted.py

clean:
	rm -rf $(BUILD)/tb.vvp $(BUILD)/sim_*.log
