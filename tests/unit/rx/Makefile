# =============================================================================
#  Makefile   Receive path unit tests, lint and timing
# =============================================================================
ROOT   := ../../..
BUILD  := $(ROOT)/build/rx
COMMON := $(ROOT)/rtl/common
RTL    := $(COMMON)/atw_ram_sdp.v $(COMMON)/atw_reset_sync.v \
          $(COMMON)/atw_sync_bits.v $(COMMON)/atw_sync_pulse.v \
          $(wildcard $(ROOT)/rtl/rx/*.v)
TB     := tb.v tb_rgmii_phy.v ecp5_io_models.v
TESTS  := line64 line65 errors clockstop portdisable corereset corereset1518 \
          backlog64 backlog1518

.PHONY: all lint sim graybad timing enables $(TESTS)

all: lint sim graybad

# ---------------------------------------------------------------------------
#  Lint
# ---------------------------------------------------------------------------
lint:
	verilator --lint-only -Wall -I$(COMMON) ecp5_io_models.v $(RTL) --top-module atw_rx_path

# ---------------------------------------------------------------------------
#  Simulation
# ---------------------------------------------------------------------------
$(BUILD)/tb.vvp: $(TB) $(RTL) $(COMMON)/atw_timing.vh
	mkdir -p $(BUILD)
	iverilog -g2012 -I$(COMMON) -s tb -o $@ $(TB) $(RTL)

sim: $(TESTS)

$(TESTS): $(BUILD)/tb.vvp
	vvp -n $(BUILD)/tb.vvp +test=$@ | tee $(BUILD)/$@.log | grep -E "ERROR|PASS|FAIL|stamp offset|gap between|^port"
	grep -q "^PASS $@" $(BUILD)/$@.log

# The Gray checker must catch a forced two-bit step of a commit pointer.
graybad: $(BUILD)/tb.vvp
	vvp -n $(BUILD)/tb.vvp +test=graybad > $(BUILD)/graybad.log
	grep -m1 "commit pointer" $(BUILD)/graybad.log
	grep -q "^FAIL graybad" $(BUILD)/graybad.log

# ---------------------------------------------------------------------------
#  Out-of-context timing
# ---------------------------------------------------------------------------
# nextpnr places IDDRX1F and DELAYG only next to a top-level pin, so the
# timing copy of atw_rx_rgmii uses the behavioural models instead. The I/O
# path itself is covered by the budget in the specification.
timing:
	mkdir -p $(BUILD)
	sed -e 's/\bIDDRX1F\b/ooc_IDDRX1F/; s/\bDELAYG\b/ooc_DELAYG/' ecp5_io_models.v > $(BUILD)/ooc_models.v
	sed -e 's/\bIDDRX1F\b/ooc_IDDRX1F/; s/\bDELAYG\b/ooc_DELAYG/' $(ROOT)/rtl/rx/atw_rx_rgmii.v > $(BUILD)/ooc_rgmii.v
	yosys -q -l $(BUILD)/synth_ooc.log -p "read_verilog $(BUILD)/ooc_models.v $(BUILD)/ooc_rgmii.v $(filter-out %atw_rx_rgmii.v,$(RTL)); synth_ecp5 -top atw_rx_path -json $(BUILD)/rx_path_ooc.json; stat"
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $(BUILD)/rx_path_ooc.json \
	    --out-of-context --placer static --pre-pack ooc_clocks.py --seed 1 \
	    --report $(BUILD)/timing.json > $(BUILD)/pnr.log 2>&1
	grep -E "Max frequency|TRELLIS_COMB|TRELLIS_FF|DP16KD" $(BUILD)/pnr.log

# Run after timing. Fails when an enable of eight or more rx_clk flops has
# more than one LUT level, or when a port's rx_clk reset reaches another port.
enables:
	python3 enable_depth.py $(BUILD)/rx_path_ooc.json
