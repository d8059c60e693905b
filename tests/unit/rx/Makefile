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
TESTS  := line64 line65 errors clockstop portdisable corereset corereset1518 corecommit \
          backlog64 backlog1518 backlogone clockreturn commitstop burst \
          heldstart heldoff disablesweep

.PHONY: all lint sim graybad xferbad disablebad time timebad releasebad slots cdc timing enables $(TESTS)

all: lint sim graybad xferbad disablebad time timebad releasebad slots cdc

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
	vvp -n $(BUILD)/tb.vvp +test=$@ | tee $(BUILD)/$@.log | grep -E "ERROR|PASS|FAIL|stamp offset|gap between|^port|^sweep|after RXC|lost to core"
	grep -q "^PASS $@" $(BUILD)/$@.log
	! grep "ERROR atw_" $(BUILD)/$@.log

# The Gray checker must catch a forced two-bit step of a commit pointer.
graybad: $(BUILD)/tb.vvp
	vvp -n $(BUILD)/tb.vvp +test=graybad > $(BUILD)/graybad.log
	grep -m1 "transfer pointer" $(BUILD)/graybad.log
	grep -q "^FAIL graybad" $(BUILD)/graybad.log

# The transfer bounds of the RX FIFO writes must catch a core side that
# stops taking transfers.
xferbad: $(BUILD)/tb.vvp
	vvp -n $(BUILD)/tb.vvp +test=xferbad > $(BUILD)/xferbad.log
	grep -m1 "ERROR atw_rx_port 0: full word reloaded" $(BUILD)/xferbad.log
	grep -m1 "ERROR atw_rx_port 0: transfer slot written again" $(BUILD)/xferbad.log
	grep -q "^FAIL xferbad" $(BUILD)/xferbad.log

# The end-of-run pointer check must catch entry and commit counts that a
# hold left one step ahead.
disablebad: $(BUILD)/tb.vvp
	vvp -n $(BUILD)/tb.vvp +test=disablebad > $(BUILD)/disablebad.log
	grep -m1 "ERROR port 0: commit count" $(BUILD)/disablebad.log
	grep -q "^FAIL disablebad" $(BUILD)/disablebad.log

# ---------------------------------------------------------------------------
#  Clock crossings
# ---------------------------------------------------------------------------
# The receive path alone, synthesized and matched against the receive rows
# of the crossing list, in a fraction of the whole-design run.
$(BUILD)/rx_cdc.json: $(RTL)
	mkdir -p $(BUILD)
	TMPDIR=/tmp yosys -q -l $(BUILD)/rx_cdc.log -p "read_verilog -DSYNTHESIS -I$(COMMON) $(RTL); \
	    synth_ecp5 -top atw_rx_path -nowidelut -json $@"

cdc: $(BUILD)/rx_cdc.json
	python3 $(ROOT)/scripts/check_cdc.py $< $(ROOT)/flow/crossings.tsv \
	    --unit u_rx "Receive path, per port" core_clk

# ---------------------------------------------------------------------------
#  PPS input and time of day
# ---------------------------------------------------------------------------
TIME_RTL := $(COMMON)/atw_sync_bits.v $(ROOT)/rtl/top/atw_time.v

time:
	mkdir -p $(BUILD)
	iverilog -g2012 -s tb_time -o $(BUILD)/tb_time.vvp tb_time.v $(TIME_RTL)
	vvp -n $(BUILD)/tb_time.vvp | tee $(BUILD)/time.log | grep -E "ERROR|PASS|FAIL|PPS edges"
	grep -q "^PASS time" $(BUILD)/time.log

# The check must catch the time of day loaded 5 ns late.
timebad:
	mkdir -p $(BUILD)
	iverilog -g2012 -Ptb_time.SYNC_NS=30 -s tb_time -o $(BUILD)/tb_timebad.vvp tb_time.v $(TIME_RTL)
	vvp -n $(BUILD)/tb_timebad.vvp > $(BUILD)/timebad.log
	grep -m1 "off the time since the pin" $(BUILD)/timebad.log
	grep -q "^FAIL time" $(BUILD)/timebad.log

# The reset cases must catch a synchronizer and edge register cleared to 0 by
# rst_core, which take a pin held high across a reset for an edge.
releasebad:
	mkdir -p $(BUILD)
	iverilog -g2012 -s tb_time -o $(BUILD)/tb_releasebad.vvp tb_time.v $(COMMON)/atw_sync_bits.v \
	    $(ROOT)/tests/cases/rx/atw_time_release_edge.v
	vvp -n $(BUILD)/tb_releasebad.vvp > $(BUILD)/releasebad.log
	grep -m1 "^ERROR core reset: time of day loaded with no edge at the pin" $(BUILD)/releasebad.log
	grep -m1 "^ERROR power-up: time of day loaded with no edge at the pin" $(BUILD)/releasebad.log
	grep -q "^FAIL time" $(BUILD)/releasebad.log

# ---------------------------------------------------------------------------
#  Unfetched frames of one port at line rate
# ---------------------------------------------------------------------------
# Fails when the bound reaches the refusal limit of 31.
slots:
	mkdir -p $(BUILD)
	python3 slot_bound.py > $(BUILD)/slots.log; status=$$?; tail -3 $(BUILD)/slots.log; exit $$status

# ---------------------------------------------------------------------------
#  Out-of-context timing
# ---------------------------------------------------------------------------
# Four seeds side by side, in the placer's own layout and with the FIFO RAMs
# and capture flops held at the device edges as in the full device.
timing:
	sh ooc_timing.sh $(BUILD)/ooc compact 1 2 3 4
	sh ooc_timing.sh $(BUILD)/ooc-edges edges 1 2 3 4

# Run after timing. Fails when an enable of eight or more rx_clk flops has
# more than one LUT level, or when a port's rx_clk reset reaches another port.
enables:
	python3 enable_depth.py $(BUILD)/ooc/rx_path_ooc.json
