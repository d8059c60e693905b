// =============================================================================
//  atw_digest_top.v   Digest unit with its event and verdict crossings
// =============================================================================
module atw_digest_top (
    input  wire        core_clk,
    // no state of this unit has to outlive a reset of its own domain
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        por_core,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        rst_core,
    input  wire        pkt_clk,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        por_pkt,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        rst_pkt,

    input  wire [15:0] cfg_switch_id,
    input  wire [31:0] cfg_bloom_interval,
    input  wire [31:0] cfg_flow_sweep,

    input  wire        dg_ev_valid,
    output wire        dg_ev_accept,
    input  wire [31:0] dg_ev_flow_hash,
    input  wire [2:0]  dg_ev_port,
    input  wire [2:0]  dg_ev_in_port,
    input  wire [31:0] dg_ev_path_crc,
    input  wire [31:0] dg_ev_latency,
    input  wire [7:0]  dg_ev_tag,

    output reg         dg_vd_valid,
    output reg  [7:0]  dg_vd_tag,
    output reg         dg_vd_release,
    output reg  [5:0]  dg_vd_bin,
    output reg         dg_vd_new,
    output reg         dg_vd_noentry,

    output reg         ev_digest_events,
    output reg         ev_report_digest,
    output reg         ev_report_suppressed,
    output reg         ev_flow_new,
    output reg         ev_flow_evict,
    output reg         ev_flow_noroom,
    output reg  [3:0]  ev_flow_aged,
    output reg         ev_bloom_rotate
);

    // =========================================================================
    //  Resets and configuration in pkt_clk
    // =========================================================================
    wire        core_rst_pkt;
    wire [15:0] switch_id;
    wire [31:0] bloom_interval;
    wire [31:0] flow_sweep;

    atw_reset_sync u_core_rst (.clk(pkt_clk), .rst_in(rst_core), .rst_out(core_rst_pkt));

    atw_sync_bits #(.WIDTH(80)) u_cfg (
        .clk(pkt_clk), .rst(rst_pkt),
        .d({cfg_switch_id, cfg_bloom_interval, cfg_flow_sweep}),
        .q({switch_id, bloom_interval, flow_sweep})
    );

    // =========================================================================
    //  Event FIFO, core_clk to pkt_clk
    // =========================================================================
    wire         event_room;
    wire         event_valid;
    wire         event_pop;
    wire [101:0] event_data;
    reg          tags_full;
    wire         core_ready;

    assign dg_ev_accept = event_room && core_ready && !tags_full;
    wire   take = dg_ev_valid && dg_ev_accept;

    /* verilator lint_off PINCONNECTEMPTY */
    // The room flag is registered (HIGH), so that the pointer synchronizer
    // and the fill compare stay off dg_ev_accept and the take. The FIFO is
    // 32 deep, so that the five writes the flag can lag still leave more
    // room than the 16 of a full test.
    atw_async_fifo #(.WIDTH(102), .ABITS(5), .HIGH(27), .FLUSH("HOLD")) u_events (
        .wr_clk(core_clk), .wr_rst(rst_core), .wr_flush(1'b0), .wr_en(take),
        .wr_data({dg_ev_flow_hash, dg_ev_port, dg_ev_in_port, dg_ev_path_crc,
                  dg_ev_latency}),
        .wr_ready(event_room), .wr_used(), .wr_far(),
        .rd_clk(pkt_clk), .rd_rst(rst_pkt), .rd_flush(1'b0), .rd_en(event_pop),
        .rd_data(event_data), .rd_valid(event_valid), .rd_far()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // =========================================================================
    //  Digest core
    // =========================================================================
    wire        pkt_ready;
    wire        result_push;
    wire [17:0] result_in;

    atw_digest u_digest (
        .clk(pkt_clk), .rst(rst_pkt), .core_rst(core_rst_pkt),
        .cfg_switch_id(switch_id), .cfg_bloom_interval(bloom_interval),
        .cfg_flow_sweep(flow_sweep),
        .ev_valid(event_valid), .ev_pop(event_pop),
        .ev_flow_hash(event_data[101:70]), .ev_port(event_data[69:67]),
        .ev_in_port(event_data[66:64]), .ev_path_crc(event_data[63:32]),
        .ev_latency(event_data[31:0]),
        .ready(pkt_ready),
        .res_push(result_push), .res_data(result_in)
    );

    // =========================================================================
    //  Verdict and counter FIFO, pkt_clk to core_clk
    // =========================================================================
    // At most one entry is written per pkt_clk cycle and one is read per
    // core_clk cycle, so the FIFO holds only the entries still crossing,
    // about seven at the 62.5 and 100 MHz rates. Sixteen never fill, and
    // the digest core therefore has no stall.
    wire        result_valid;
    wire [17:0] result;
    // only the full bit is checked
    /* verilator lint_off UNUSEDSIGNAL */
    wire [4:0]  result_used;
    /* verilator lint_on UNUSEDSIGNAL */

    wire        results_far;

    /* verilator lint_off PINCONNECTEMPTY */
    atw_async_fifo #(.WIDTH(18), .ABITS(4), .FLUSH("HOLD")) u_results (
        .wr_clk(pkt_clk), .wr_rst(rst_pkt), .wr_flush(1'b0), .wr_en(result_push),
        .wr_data(result_in), .wr_ready(), .wr_used(result_used), .wr_far(),
        .rd_clk(core_clk), .rd_rst(rst_core), .rd_flush(1'b0), .rd_en(1'b1),
        .rd_data(result), .rd_valid(result_valid), .rd_far(results_far)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // tables cleared, seen in core_clk
    wire ready_sync;

    atw_sync_bits #(.WIDTH(1)) u_ready (
        .clk(core_clk), .rst(rst_core), .d(pkt_ready), .q(ready_sync)
    );

    // The pkt_clk side counts as down from the moment the verdict FIFO shows
    // its flush until the tables are ready again. The ready flag alone can
    // fall a cycle before that, while a verdict from before the reset is
    // still on its way, and a tag discarded then would pair the verdict
    // with the next event.
    reg pkt_down;

    always @(posedge core_clk or posedge rst_core) begin
        if (rst_core)
            pkt_down <= 1'b1;
        else if (results_far)
            pkt_down <= 1'b1;
        else if (ready_sync)
            pkt_down <= 1'b0;
    end

    assign core_ready = ready_sync && !pkt_down;

    // =========================================================================
    //  Tags of the events in flight
    // =========================================================================
    // The tags stay in core_clk and pair with the verdicts by order. A
    // pkt_clk reset loses the events in flight, so while the pkt_clk side is
    // not ready every tag still held gets a discard verdict. Every offered
    // tag is written, which keeps the accept out of the RAM write enable,
    // and the queue stops at 31 so that the slot written is never in use.
    // The full flag is registered from a count of 30 to keep the subtract
    // off the accept, so one more take can follow and the count stops at 31.
    reg  [7:0] tags [0:31];
    reg  [5:0] tag_write, tag_read;
    wire [5:0] tag_count = tag_write - tag_read;

    wire verdict = result_valid && result[17];
    wire lost    = pkt_down && tag_count != 6'd0 && !result_valid;
    wire deliver = verdict || lost;

    always @(posedge core_clk)
        if (dg_ev_valid)
            tags[tag_write[4:0]] <= dg_ev_tag;

    always @(posedge core_clk or posedge rst_core) begin
        if (rst_core) begin
            tag_write            <= 6'd0;
            tag_read             <= 6'd0;
            tags_full            <= 1'b0;
            dg_vd_valid          <= 1'b0;
            dg_vd_tag            <= 8'd0;
            dg_vd_release        <= 1'b0;
            dg_vd_bin            <= 6'd0;
            dg_vd_new            <= 1'b0;
            dg_vd_noentry        <= 1'b0;
            ev_digest_events     <= 1'b0;
            ev_report_digest     <= 1'b0;
            ev_report_suppressed <= 1'b0;
            ev_flow_new          <= 1'b0;
            ev_flow_evict        <= 1'b0;
            ev_flow_noroom       <= 1'b0;
            ev_flow_aged         <= 4'd0;
            ev_bloom_rotate      <= 1'b0;
        end else begin
            tags_full <= tag_count >= 6'd30;
            if (take)
                tag_write <= tag_write + 6'd1;
            if (deliver) begin
                tag_read  <= tag_read + 6'd1;
                dg_vd_tag <= tags[tag_read[4:0]];
            end

            dg_vd_valid   <= deliver;
            dg_vd_release <= verdict && result[16];
            dg_vd_bin     <= verdict ? result[15:10] : 6'd0;
            dg_vd_new     <= verdict && result[9];
            dg_vd_noentry <= verdict && result[8];

            ev_digest_events     <= verdict;
            ev_report_digest     <= verdict && result[16];
            ev_flow_noroom       <= verdict && result[8];
            ev_report_suppressed <= result_valid && result[7];
            ev_flow_new          <= result_valid && result[6];
            ev_flow_evict        <= result_valid && result[5];
            ev_flow_aged         <= result_valid ? result[4:1] : 4'd0;
            ev_bloom_rotate      <= result_valid && result[0];
        end
    end

`ifndef SYNTHESIS
    always @(posedge pkt_clk)
        if (result_push && result_used[4])
            $display("ERROR atw_digest_top: verdict FIFO overflow");

    always @(posedge core_clk)
        if (!rst_core && verdict && tag_count == 6'd0)
            $display("ERROR atw_digest_top: verdict without an event");

    always @(posedge core_clk)
        if (!rst_core && tag_count > 6'd31)
            $display("ERROR atw_digest_top: tag queue holds %0d events", tag_count);
`endif

endmodule
