// =============================================================================
//  atw_egress_port.v   One egress port, rewrite to TX MAC
// =============================================================================
module atw_egress_port #(
    parameter [2:0] PORT = 3'd0,
    parameter       LEAD = 70
) (
    input  wire         core_clk,
    input  wire         por_core,
    input  wire         rst_core,
    input  wire         core_stopping,
    input  wire         tx_clk,
    input  wire         por_tx_request,
    input  wire         rst_tx_request,

    // egress interface
    output wire         eg_req,
    input  wire         eg_desc_valid,
    input  wire         eg_none,
    input  wire [11:0]  eg_len,
    input  wire [1:0]   eg_class,
    input  wire [2:0]   eg_in_port,
    input  wire [31:0]  eg_stamp,
    input  wire [15:0]  eg_qdepth,
    input  wire         eg_valid,
    output wire         eg_ready,
    input  wire         eg_eop,
    input  wire [127:0] eg_data,
    input  wire         eg_perr,

    // configuration and time
    input  wire [15:0]  cfg_switch_id,
    input  wire [3:0]   cfg_hop_limit,
    input  wire         cfg_sink,
    input  wire [11:0]  cfg_max_frame,
    input  wire [31:0]  cycle_count,
    input  wire [31:0]  tod_low,
    input  wire         tod_aligned,

    // byte stream to the DDR outputs, tx_clk
    output wire [7:0]   txd,
    output wire         tx_en,
    output wire         tx_er,

    // statistics
    output reg          ev_tx_frame,
    output reg  [11:0]  ev_tx_len,
    output reg          ev_tx_cut,
    output reg          ev_tx_lost,
    output wire         ev_rec_pushed,
    output wire         ev_stack_stripped,
    output wire         ev_skip_limit,
    output wire         ev_skip_size,
    output wire         ev_parity_err,

    // telemetry
    output wire         tel_rec_valid,
    output wire [127:0] tel_record,
    output wire         tel_cut
);

    // =========================================================================
    //  Local tx_clk resets
    // =========================================================================
    // Each port releases its own tx_clk resets. The requests come from
    // core_clk registers, so only the local release paths are timed and no
    // tx_clk reset net spans the device.
    wire por_tx;
    wire rst_tx;

    // The power-up request crosses the device on a fabric net, so it is
    // registered again beside the port and only a short path reaches the
    // tx_clk synchronizer. The register is set asynchronously, because
    // core_clk stops with PLL A. The keep stops yosys from merging the
    // eight ports' copies.
    reg por_tx_near;

    (* keep *)
    always @(posedge core_clk or posedge por_tx_request)
        if (por_tx_request)
            por_tx_near <= 1'b1;
        else
            por_tx_near <= 1'b0;

    atw_reset_sync u_por_tx (.clk(tx_clk), .rst_in(por_tx_near), .rst_out(por_tx));
    atw_reset_sync u_rst_tx (.clk(tx_clk), .rst_in(rst_tx_request), .rst_out(rst_tx));

    // =========================================================================
    //  Input slice
    // =========================================================================
    // The buffer's reader sits near the store and the rewrite near its pins,
    // so the word stream is registered both ways on entry.
    reg          tx_held;
    wire         word_valid;
    wire         word_ready;
    wire         word_eop;
    wire [127:0] word_data;
    wire         word_perr;

    atw_skid #(.WIDTH(130)) u_slice (
        .clk(core_clk), .rst(rst_core), .hold(tx_held),
        .in_valid(eg_valid), .in_ready(eg_ready), .in_data({eg_eop, eg_perr, eg_data}),
        .out_valid(word_valid), .out_ready(word_ready), .out_data({word_eop, word_perr, word_data})
    );

    // =========================================================================
    //  Crossings
    // =========================================================================
    wire        tx_grant;
    wire        tx_started;
    wire        tx_done;
    wire        tx_cut;
    wire [11:0] tx_done_len;
    wire [7:0]  tx_start_late;
    wire        core_grant;
    wire        core_started;
    wire        core_done;
    wire        core_cut;
    wire        core_held;

    // late_start is watched by the testbench
    wire grant_toggle;
    wire started_toggle;
    wire done_toggle;
    wire cut_toggle;
    wire late_start;
    /* verilator lint_off UNUSEDSIGNAL */
    wire unused = &{1'b0, grant_toggle, started_toggle, done_toggle, cut_toggle, late_start};
    /* verilator lint_on UNUSEDSIGNAL */

    atw_sync_pulse u_grant (
        .src_clk(tx_clk), .src_rst_keep(por_tx), .src_pulse(tx_grant), .src_toggle(grant_toggle),
        .dst_clk(core_clk), .dst_rst(rst_core), .dst_pulse(core_grant)
    );

    // The MAC's frame events are received through a core_clk reset, so that
    // frames sent or cut while it lasts are still counted.
    atw_sync_pulse u_started (
        .src_clk(tx_clk), .src_rst_keep(por_tx), .src_pulse(tx_started), .src_toggle(started_toggle),
        .dst_clk(core_clk), .dst_rst(por_core), .dst_pulse(core_started)
    );

    atw_sync_pulse u_done (
        .src_clk(tx_clk), .src_rst_keep(por_tx), .src_pulse(tx_done), .src_toggle(done_toggle),
        .dst_clk(core_clk), .dst_rst(por_core), .dst_pulse(core_done)
    );

    atw_sync_pulse u_cut (
        .src_clk(tx_clk), .src_rst_keep(por_tx), .src_pulse(tx_cut), .src_toggle(cut_toggle),
        .dst_clk(core_clk), .dst_rst(por_core), .dst_pulse(core_cut)
    );

    // =========================================================================
    //  Grant phase
    // =========================================================================
    // The tx cycle count is sampled every core cycle. Because five tx cycles
    // are exactly four core cycles, the age of the newest tx edge seen at a
    // core edge follows from the count step alone (10 ns less 8 ns per
    // step). The age is taken as 2 ns after a double step, which holds while
    // the count path and setup stay under 2 ns, and is then only updated.
    // The recurrence never depends on which way a sample near an edge went.
    //
    // count_meta and grant_count_sample take their MAC registers directly,
    // one net per bit. The release check finds these nets by name and
    // bounds their routed delays, so neither the names nor the direct
    // connection may change.
    wire [3:0] tx_count_gray;
    wire [2:0] tx_grant_count;

    (* async_reg = "true", keep = "true" *) reg [3:0] count_meta;
    (* async_reg = "true" *) reg [3:0] count_sync;
    (* async_reg = "true", keep = "true" *) reg [2:0] grant_count_sample;
    reg  [3:0] count_last;
    reg  [3:0] edge_age;
    reg        phase_valid;
    reg  [1:0] phase_settle;

    function [3:0] gray_to_binary(input [3:0] gray);
        gray_to_binary = {gray[3], ^gray[3:2], ^gray[3:1], ^gray[3:0]};
    endfunction

    // The age never leaves 0 to 8 ns, so only steps of one and two keep it
    // there, and 8 ns per step modulo 16 depends on the low step bit alone.
    // Both tests are decoded from the 4-bit age instead of an 8-bit sum.
    wire [3:0] count_seen = gray_to_binary(count_sync);
    wire [3:0] count_step = count_seen - count_last;
    wire [3:0] age_next   = edge_age + (count_step[0] ? 4'd2 : 4'd10);
    wire       age_low    = !edge_age[3] && !(&edge_age[2:0]);
    wire       age_high   = edge_age[3] || (&edge_age[2:1]);
    wire       age_ok     = ((count_step == 4'd1) && age_low) || ((count_step == 4'd2) && age_high);

    always @(posedge core_clk or posedge por_core) begin
        if (por_core) begin
            count_meta         <= 4'd0;
            count_sync         <= 4'd0;
            count_last         <= 4'd0;
            grant_count_sample <= 3'd0;
            edge_age           <= 4'd0;
            phase_valid        <= 1'b0;
            phase_settle       <= 2'd0;
        end else begin
            count_meta         <= tx_count_gray;
            count_sync         <= count_meta;
            count_last         <= count_seen;
            grant_count_sample <= tx_grant_count;
            if (phase_settle != 2'd3)
                phase_settle <= phase_settle + 2'd1;

            if (phase_valid && age_ok) begin
                edge_age <= age_next;
            end else if (phase_settle == 2'd3 && count_step == 4'd2) begin
                edge_age    <= 4'd2;
                phase_valid <= 1'b1;
            end else begin
                phase_valid <= 1'b0;
            end
        end
    end

    // In the cycle of the grant pulse, count_seen and age_next describe the
    // core edge at which the toggle reached its first flop. The grant count
    // can be one ahead of that sample, so one step is added to keep the sum
    // positive. grant_delay is the time from the grant edge to that core
    // edge plus 8 ns.
    //
    // The grant count is read from its sample, taken at the core edge after
    // the one that caught the toggle. The count is held from one grant to
    // the next, so the sample has settled by then while its routed path
    // stays below one core cycle less setup and skew.
    wire [2:0] grant_steps = count_seen[2:0] - grant_count_sample + 3'd1;
    wire [5:0] grant_delay = {2'd0, age_next} + {grant_steps, 3'b000};

    wire tx_held_sync;

    atw_sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) u_tx_held (
        .clk(core_clk), .rst(por_core), .d(rst_tx), .q(tx_held_sync)
    );

    // The synchronized reset reaches the input slice, the frame accounting
    // and the rewrite through registers of their own, one cycle after the
    // synchronizer, so that no one flop drives logic on both sides of the
    // port. Every copy takes the same value in the same cycle. The keep
    // stops yosys from merging them.
    reg tx_held_rw;

    (* keep *)
    always @(posedge core_clk or posedge por_core)
        if (por_core)
            tx_held <= 1'b1;
        else
            tx_held <= tx_held_sync;

    (* keep *)
    always @(posedge core_clk or posedge por_core)
        if (por_core)
            tx_held_rw <= 1'b1;
        else
            tx_held_rw <= tx_held_sync;

    atw_sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) u_core_held (
        .clk(tx_clk), .rst(por_tx), .d(rst_core), .q(core_held)
    );

    // =========================================================================
    //  Frame accounting
    // =========================================================================
    // Every descriptor taken ends in exactly one of ev_tx_frame (sent),
    // ev_tx_cut (started and ended with TX_ER) and ev_tx_lost (never started).
    // A reset of either domain flushes the frames not yet started, so they
    // are counted once the reset has ended and every start event from before
    // it has crossed. The descriptor pulse comes from a register that
    // rst_core clears, so it is sampled through two flops and dropped from
    // the cycle in which core_stop rises, when the buffer port counts the
    // descriptor as discarded.
    reg [1:0] unstarted;
    reg [1:0] lost_left;
    reg       core_stop;
    reg       core_stop_last;
    reg       tx_held_last;

    wire desc_sync;

    atw_sync_bits #(.WIDTH(1)) u_desc (
        .clk(core_clk), .rst(por_core), .d(eg_desc_valid), .q(desc_sync)
    );

    wire       desc_taken     = desc_sync && !core_stop;
    wire       reset_end      = (core_stop_last && !core_stop) || (tx_held_last && !tx_held);
    wire [1:0] unstarted_next = unstarted + {1'b0, desc_taken} - {1'b0, core_started};

    // done_len is held for at least twelve tx_clk cycles after done toggles
    always @(posedge core_clk or posedge por_core) begin
        if (por_core) begin
            ev_tx_frame     <= 1'b0;
            ev_tx_len       <= 12'd0;
            ev_tx_cut       <= 1'b0;
            ev_tx_lost      <= 1'b0;
            unstarted       <= 2'd0;
            lost_left       <= 2'd0;
            core_stop       <= 1'b0;
            core_stop_last  <= 1'b0;
            tx_held_last    <= 1'b1;
        end else begin
            core_stop       <= core_stopping;
            core_stop_last  <= core_stop;
            tx_held_last    <= tx_held;
            ev_tx_frame     <= core_done;
            ev_tx_cut       <= core_cut;
            if (core_done)
                ev_tx_len <= tx_done_len;

            ev_tx_lost <= lost_left != 2'd0;
            if (reset_end) begin
                unstarted <= 2'd0;
                lost_left <= unstarted_next;
            end else begin
                unstarted <= unstarted_next;
                if (lost_left != 2'd0)
                    lost_left <= lost_left - 2'd1;
            end
        end
    end

    // =========================================================================
    //  Rewrite
    // =========================================================================
    wire        fifo_write;
    wire [35:0] fifo_wdata;
    wire        fifo_room;
    wire        rewrite_rec_valid;
    wire [127:0] rewrite_record;
    wire        rewrite_cut;

    // The FIFO sees a tx_clk reset only through its flush level, several
    // cycles after the rewrite unit, so the room flag is also taken away by
    // the synchronized reset. No grant is then taken from the third core
    // cycle of the reset on.
    wire        fifo_room_in = fifo_room && !tx_held_sync;

    atw_tx_rewrite #(.PORT(PORT)) u_rewrite (
        .core_clk(core_clk), .rst_core(rst_core),
        .grant(core_grant), .grant_delay(grant_delay), .tx_held(tx_held_rw),
        .eg_req(eg_req), .eg_desc_valid(eg_desc_valid), .eg_none(eg_none),
        .eg_len(eg_len), .eg_class(eg_class), .eg_in_port(eg_in_port),
        .eg_stamp(eg_stamp), .eg_qdepth(eg_qdepth),
        .eg_valid(word_valid), .eg_ready(word_ready), .eg_eop(word_eop),
        .eg_data(word_data), .eg_perr(word_perr),
        .cfg_switch_id(cfg_switch_id), .cfg_hop_limit(cfg_hop_limit),
        .cfg_sink(cfg_sink), .cfg_max_frame(cfg_max_frame),
        .cycle_count(cycle_count), .tod_low(tod_low), .tod_aligned(tod_aligned),
        .fifo_write(fifo_write), .fifo_data(fifo_wdata), .fifo_room_in(fifo_room_in),
        .ev_rec_pushed(ev_rec_pushed), .ev_stack_stripped(ev_stack_stripped),
        .ev_skip_limit(ev_skip_limit), .ev_skip_size(ev_skip_size),
        .ev_parity_err(ev_parity_err),
        .tel_rec_valid(rewrite_rec_valid), .tel_record(rewrite_record), .tel_cut(rewrite_cut)
    );

    // =========================================================================
    //  Record release at a sink port
    // =========================================================================
    // A strip can start after its lead, so at a sink port every record waits
    // for its frame's start and adds 8 ns per tx cycle that the MAC waited.
    // The rewrite keeps tel_record until its next descriptor, which follows
    // the next grant and so this start, and only the latency field is held
    // here.
    //
    // start_late changes at the edge that flips the start toggle and is held
    // until the next start, so it has settled for two core cycles when the
    // pulse cycle samples it. A record still waiting when tx_held rises
    // belongs to a frame lost or cut at the pins and leaves with tel_cut.
    reg        record_held;
    reg        start_seen;
    reg        record_out;
    reg        record_out_cut;
    (* keep *) reg [7:0] start_late_sample;
    reg [31:0] latency_fixed;

    function [31:0] swap_bytes(input [31:0] value);
        swap_bytes = {value[7:0], value[15:8], value[23:16], value[31:24]};
    endfunction

    wire record_in   = rewrite_rec_valid && !rewrite_cut && cfg_sink;
    wire record_pass = rewrite_rec_valid && !record_in;

    always @(posedge core_clk or posedge rst_core) begin
        if (rst_core) begin
            record_held       <= 1'b0;
            start_seen        <= 1'b0;
            record_out        <= 1'b0;
            record_out_cut    <= 1'b0;
            start_late_sample <= 8'd0;
            latency_fixed     <= 32'd0;
        end else begin
            start_seen     <= 1'b0;
            record_out     <= 1'b0;
            record_out_cut <= 1'b0;
            if (core_started)
                start_late_sample <= tx_start_late;

            if (record_in) begin
                record_held <= 1'b1;
            end else if (record_held && core_started) begin
                record_held <= 1'b0;
                start_seen  <= 1'b1;
            end else if (record_held && tx_held) begin
                record_held    <= 1'b0;
                record_out     <= 1'b1;
                record_out_cut <= 1'b1;
            end

            if (start_seen) begin
                record_out    <= 1'b1;
                latency_fixed <= swap_bytes(swap_bytes(rewrite_record[95:64]) +
                                            {21'd0, start_late_sample, 3'b000});
            end
        end
    end

    assign tel_rec_valid = record_pass || record_out;
    assign tel_cut       = record_out ? record_out_cut : rewrite_cut;
    assign tel_record    = {rewrite_record[127:96], record_out ? latency_fixed : rewrite_record[95:64],
                            rewrite_record[63:0]};

`ifndef SYNTHESIS
    // a late start must belong to a held record, since any other record
    // has left or is on the wire without the delay
    always @(posedge core_clk)
        if (!rst_core) begin
            if (core_started && !record_held && !tx_held && tx_start_late != 8'd0)
                $display("ERROR atw_egress_port %0d: frame started %0d tx cycles late with no held record at %0t",
                         PORT, tx_start_late, $time);
            if (rewrite_rec_valid && (record_held || start_seen || record_out))
                $display("ERROR atw_egress_port %0d: record from the rewrite while one is held at %0t",
                         PORT, $time);
        end
`endif

    // =========================================================================
    //  TX FIFO, one EBR
    // =========================================================================
    wire [35:0] fifo_rdata;
    wire        fifo_valid;
    wire        fifo_pop;

    // The MAC's head registers run through rst_tx and take the FIFO's read
    // flags, so the tx_clk side of the FIFO is flushed by a two-flop copy of
    // rst_tx and cleared asynchronously by por_tx alone.
    wire fifo_tx_flush;

    atw_sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) u_fifo_tx_flush (
        .clk(tx_clk), .rst(por_tx), .d(rst_tx), .q(fifo_tx_flush)
    );

    // The FIFO and the MAC are kept as modules of their own, so that synthesis
    // maps their tx_clk logic for its own depth. Flattened into the port, it
    // was mapped as deep as the slowest core_clk logic beside it.
    /* verilator lint_off PINCONNECTEMPTY */
    (* keep_hierarchy *)
    atw_async_fifo #(.WIDTH(36), .ABITS(9), .HIGH(506), .FLUSH("HOLD")) u_fifo (
        .wr_clk(core_clk), .wr_rst(rst_core), .wr_flush(1'b0), .wr_en(fifo_write),
        .wr_data(fifo_wdata), .wr_ready(fifo_room), .wr_used(), .wr_far(),
        .rd_clk(tx_clk), .rd_rst(por_tx), .rd_flush(fifo_tx_flush), .rd_en(fifo_pop),
        .rd_data(fifo_rdata), .rd_valid(fifo_valid), .rd_far()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // =========================================================================
    //  TX MAC
    // =========================================================================
    (* keep_hierarchy *)
    atw_tx_mac #(.LEAD(LEAD)) u_mac (
        .tx_clk(tx_clk), .por_tx(por_tx), .rst_tx(rst_tx), .core_held(core_held),
        .fifo_data(fifo_rdata), .fifo_valid(fifo_valid), .fifo_pop(fifo_pop),
        .grant(tx_grant), .started(tx_started), .done(tx_done), .cut(tx_cut),
        .done_len(tx_done_len), .late_start(late_start), .start_late(tx_start_late),
        .count_gray(tx_count_gray), .grant_count(tx_grant_count),
        .txd(txd), .tx_en(tx_en), .tx_er(tx_er)
    );

endmodule
