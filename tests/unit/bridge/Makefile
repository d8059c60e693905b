# =============================================================================
#  Makefile   Bridge unit tests, lint, faults and timing
# =============================================================================
# Run from the top of the tree: make -C tests/unit/bridge test
TOP   := $(abspath ../../..)
OUT   ?= $(TOP)/build/bridge/unit

RTL_COMMON := $(TOP)/rtl/common/atw_async_fifo.v \
              $(TOP)/rtl/common/atw_fifo_hold.v \
              $(TOP)/rtl/common/atw_sync_bits.v \
              $(TOP)/rtl/common/atw_reset_sync.v
RTL_BRIDGE := $(TOP)/rtl/bridge/atw_bridge_top.v \
              $(TOP)/rtl/bridge/atw_bridge.v \
              $(TOP)/rtl/bridge/atw_reg_master.v \
              $(TOP)/rtl/bridge/atw_fx3_reset.v
RTL_REPORT := $(TOP)/rtl/tel/atw_report.v \
              $(TOP)/rtl/common/atw_ram_sdp.v
TB         := tb_bridge.v fx3_model.v
TB_EXPORT  := tb_export_reset.v fx3_model.v

.PHONY: all lint test faults timing iocheck

all: lint test faults

# -----------------------------------------------------------------------------
#  Lint
# -----------------------------------------------------------------------------
lint:
	verilator --lint-only -Wall --top-module atw_bridge_top $(RTL_BRIDGE) $(RTL_COMMON)
	@mkdir -p $(OUT)
	iverilog -g2012 -o $(OUT)/lint.vvp -s atw_bridge_top $(RTL_BRIDGE) $(RTL_COMMON)

# -----------------------------------------------------------------------------
#  Testbench
# -----------------------------------------------------------------------------
# tb_export_reset runs the ordered buffer's reader into the port and asserts
# rst_bridge at every phase of a report's last word
test:
	@mkdir -p $(OUT)
	iverilog -g2012 -o $(OUT)/tb.vvp -s tb_bridge $(TB) $(RTL_BRIDGE) $(RTL_COMMON)
	cd $(OUT) && vvp -n tb.vvp > tb.log
	@grep -E '^(FAIL|[0-9]+ passed)' $(OUT)/tb.log
	@grep -q '^[0-9]* passed, 0 failed$$' $(OUT)/tb.log
	iverilog -g2012 -o $(OUT)/tb_export.vvp -s tb_export_reset $(TB_EXPORT) $(RTL_BRIDGE) \
	    $(RTL_REPORT) $(RTL_COMMON)
	cd $(OUT) && vvp -n tb_export.vvp > tb_export.log
	@grep -E '^(FAIL|[0-9]+ passed)' $(OUT)/tb_export.log
	@grep -q '^[0-9]* passed, 0 failed$$' $(OUT)/tb_export.log
	cd $(OUT) && vvp -n tb_export.vvp +slow > tb_export_slow.log
	@grep -E '^(FAIL|[0-9]+ passed)' $(OUT)/tb_export_slow.log
	@grep -q '^[0-9]* passed, 0 failed$$' $(OUT)/tb_export_slow.log

# -----------------------------------------------------------------------------
#  Planted faults, each of which the testbench must catch
# -----------------------------------------------------------------------------
# reset_cmd_oe and reset_cmd_rd0 are equivalent and not run: a reset taken in
# ST_CMD_OE or ST_CMD_RD0 comes before the first read strobe, so the command
# stays whole in the socket and is read again at the next boundary.
faults:
	@mkdir -p $(OUT)/faults
	@./fault.sh $(OUT)/faults plan_threshold $(TOP)/rtl/bridge/atw_bridge.v \
	    's/^                ST_REPORT: begin$$/                ST_REPORT: if (!flaga_q) begin/'
	@./fault.sh $(OUT)/faults reset_in_wait $(TOP)/rtl/bridge/atw_bridge.v \
	    's/^                ST_CMD_WAIT: begin$$/                ST_CMD_WAIT: if (rst_request) state <= ST_HOLD; else begin/'
	@./fault.sh $(OUT)/faults capture_early $(TOP)/rtl/bridge/atw_bridge.v \
	    "s/                        3'd4: begin/                        3'd3: begin/"
	@./fault.sh $(OUT)/faults turnaround_early $(TOP)/rtl/bridge/atw_bridge.v \
	    "s/^                            if (rst_request) begin$$/                            out_drive <= 1'b1;\n                            if (rst_request) begin/"
	@./fault.sh $(OUT)/faults no_abandon $(TOP)/rtl/bridge/atw_bridge.v \
	    "s/if (lost_count == 2'd3) begin/if (1'b0) begin/"
	@./fault.sh $(OUT)/faults pktend_never $(TOP)/rtl/bridge/atw_bridge.v \
	    's/^                    end else if (pktend_due) begin$$/                    end else if (1'"'"'b0) begin/'
	@./fault.sh $(OUT)/faults stage_keeps_partial $(TOP)/rtl/bridge/atw_bridge.v \
	    's/wire \[6:0\] stage_addr   = rpt_first ? stage_commit : stage_wr;/wire [6:0] stage_addr   = stage_wr;/'
	@./fault.sh $(OUT)/faults master_keeps_lost $(TOP)/rtl/bridge/atw_reg_master.v \
	    's/if (!lost \&\& rsp_ready) begin/if (rsp_ready) begin/'
	@./fault.sh $(OUT)/faults lock_not_qualified $(TOP)/rtl/bridge/atw_fx3_reset.v \
	    's/end else if (count == STABLE_LAST) begin/end else if (1'"'"'b1) begin/'
	@./fault.sh $(OUT)/faults ready_in_hold $(TOP)/rtl/bridge/atw_bridge.v \
	    's/assign rpt_ready = stage_space \&\& !rst_request;/assign rpt_ready = stage_space;/' \
	    tb_export_reset
	@./fault.sh $(OUT)/faults reader_never_stops $(TOP)/rtl/tel/atw_report.v \
	    "s/reader_stopped <= 1'b1;/reader_stopped <= 1'b0;/" tb_export_reset
	@./fault.sh $(OUT)/faults settle_before_reader $(TOP)/rtl/tel/atw_report.v \
	    's/wire        flushing = flush_seen \&\& reader_down;/wire        flushing = flush_seen;/' \
	    tb_export_reset +slow

# -----------------------------------------------------------------------------
#  Out-of-context timing, 133 MHz on both clocks
# -----------------------------------------------------------------------------
# Pads and IOLOGIC cannot be placed out of context, so the pad branch is left
# out and the IO registers are timed as fabric flip-flops. iocheck covers the
# IOLOGIC placement.
timing:
	@mkdir -p $(OUT)
	yosys -q -l $(OUT)/synth.log -p "read_verilog -nosynthesis $(RTL_BRIDGE) $(RTL_COMMON); \
	    hierarchy -top atw_bridge_top; proc; flatten; tribuf -formal; \
	    synth_ecp5 -top atw_bridge_top; \
	    setattr -unset syn_useioff c:* w:*; \
	    write_json $(OUT)/bridge.json; \
	    tee -o $(OUT)/stat.txt stat"
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $(OUT)/bridge.json \
	    --out-of-context --placer static --freq 133 --seed 1 \
	    --report $(OUT)/timing.json -l $(OUT)/pnr.log
	python3 timing_report.py $(OUT)/timing.json $(OUT)/pnr.log 133

# -----------------------------------------------------------------------------
#  IOLOGIC packing, on pins of banks 0 and 1
# -----------------------------------------------------------------------------
iocheck:
	@mkdir -p $(OUT)
	yosys -q -p "read_verilog -lib +/ecp5/cells_bb.v; \
	    read_verilog io_top.v $(RTL_BRIDGE) $(RTL_COMMON); \
	    synth_ecp5 -top io_top -json $(OUT)/io.json"
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $(OUT)/io.json \
	    --lpf io_top.lpf --freq 100 --seed 1 -l $(OUT)/io.log > /dev/null 2>&1
	python3 iologic_check.py $(OUT)/io.log 43
