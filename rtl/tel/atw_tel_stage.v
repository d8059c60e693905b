// =============================================================================
//  atw_tel_stage.v   Telemetry metadata, capture and report staging
// =============================================================================
module atw_tel_stage (
    input  wire          core_clk,
    input  wire          por_core,
    input  wire          rst_core,

    // parse results
    input  wire          pr_valid,
    input  wire [31:0]   pr_flow_hash,
    input  wire [31:0]   pr_path_hash,
    input  wire [31:0]   pr_latency_sum,
    input  wire [3:0]    pr_hop_count,
    input  wire          pr_has_shim,
    input  wire [1:0]    pr_key_type,
    input  wire          pr_bad_shim,

    // lookup results, in from the lookup unit and out to the buffer
    input  wire          lk_in_valid,
    input  wire [7:0]    lk_in_dest,
    input  wire [1:0]    lk_in_class,
    input  wire          lk_in_flood,
    input  wire          lk_in_notready,
    output wire          lk_valid,
    output wire [7:0]    lk_dest,
    output wire [1:0]    lk_class,
    output wire          lk_flood,
    output wire          lk_notready,

    // buffer taps
    input  wire          ing_head_valid,
    input  wire          ing_head_stored,
    input  wire [10:0]   ing_head_cell,
    input  wire [87:0]   eg_head,

    // egress interface, observed only
    input  wire [7:0]    eg_desc_valid,
    input  wire [95:0]   eg_len,
    input  wire [7:0]    eg_valid,
    input  wire [7:0]    eg_ready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]    eg_sop,
    input  wire [31:0]   eg_mod,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [7:0]    eg_eop,
    input  wire [1023:0] eg_data,

    // egress records
    input  wire [7:0]    tel_rec_valid,
    input  wire [1023:0] tel_record,
    input  wire [7:0]    tel_cut,

    input  wire [15:0]   cfg_postcard_period,

    // digest events
    output reg           dg_ev_valid,
    input  wire          dg_ev_accept,
    output reg  [31:0]   dg_ev_flow_hash,
    output reg  [2:0]    dg_ev_port,
    output reg  [2:0]    dg_ev_in_port,
    output reg  [31:0]   dg_ev_path_crc,
    output reg  [31:0]   dg_ev_latency,
    output reg  [7:0]    dg_ev_tag,

    // verdicts
    input  wire          dg_vd_valid,
    input  wire [7:0]    dg_vd_tag,
    input  wire          dg_vd_release,
    input  wire [5:0]    dg_vd_bin,
    input  wire          dg_vd_new,
    input  wire          dg_vd_noentry,

    // report requests
    output reg           rq_valid,
    input  wire          rq_ready,
    output reg  [2:0]    rq_port,
    output reg           rq_slot,
    output reg  [1:0]    rq_type,
    output reg  [5:0]    rq_words,
    output reg  [31:0]   rq_word2,

    // staging read, a row of four words
    input  wire [2:0]    rd_port,
    input  wire          rd_slot,
    input  wire [2:0]    rd_row,
    output reg  [127:0]  rd_data,

    input  wire          rq_done,
    input  wire [2:0]    rq_done_port,
    input  wire          rq_done_slot,
    input  wire          rq_clear,

    // reports given up with their slots, all and postcards
    output reg  [4:0]    rq_skip,
    output reg  [3:0]    rq_skip_postcard,

    output reg           ev_digest_drop
);

    // =========================================================================
    //  Egress observation register
    // =========================================================================
    // The stage watches the egress interface and the hop records one cycle
    // late, through one register stage, so that the buffer's and the egress
    // ports' handshakes do not route straight into the ring write enables and
    // the metadata queue. The stage only observes, and every observed signal
    // takes the same delay, so their order is kept.
    reg  [7:0]    obs_desc_valid;
    reg  [95:0]   obs_len;
    reg  [87:0]   obs_head;
    reg  [7:0]    obs_valid;
    reg  [7:0]    obs_ready;
    reg  [7:0]    obs_eop;
    reg  [1023:0] obs_data;
    reg  [7:0]    obs_rec_valid;
    reg  [1023:0] obs_record;
    reg  [7:0]    obs_cut;

    always @(posedge core_clk or posedge rst_core) begin
        if (rst_core) begin
            obs_desc_valid <= 8'd0;
            obs_valid      <= 8'd0;
            obs_rec_valid  <= 8'd0;
        end else begin
            obs_desc_valid <= eg_desc_valid;
            obs_valid      <= eg_valid;
            obs_rec_valid  <= tel_rec_valid;
        end
    end

    always @(posedge core_clk or posedge rst_core) begin
        if (rst_core) begin
            obs_len    <= 96'd0;
            obs_head   <= 88'd0;
            obs_ready  <= 8'd0;
            obs_eop    <= 8'd0;
            obs_data   <= 1024'd0;
            obs_record <= 1024'd0;
            obs_cut    <= 8'd0;
        end else begin
            obs_len    <= eg_len;
            obs_head   <= eg_head;
            obs_ready  <= eg_ready;
            obs_eop    <= eg_eop;
            obs_data   <= eg_data;
            obs_record <= tel_record;
            obs_cut    <= tel_cut;
        end
    end

    // =========================================================================
    //  Metadata unit
    // =========================================================================
    wire [7:0]   md_request;
    wire [15:0]  md_request_slot;
    wire         md_valid;
    wire [2:0]   md_port;
    wire [1:0]   md_slot;
    wire [103:0] md_data;

    atw_tel_meta u_meta (
        .core_clk        (core_clk),
        .rst_core        (rst_core),
        .pr_valid        (pr_valid),
        .pr_flow_hash    (pr_flow_hash),
        .pr_path_hash    (pr_path_hash),
        .pr_latency_sum  (pr_latency_sum),
        .pr_hop_count    (pr_hop_count),
        .pr_has_shim     (pr_has_shim),
        .pr_key_type     (pr_key_type),
        .pr_bad_shim     (pr_bad_shim),
        .lk_in_valid     (lk_in_valid),
        .lk_in_dest      (lk_in_dest),
        .lk_in_class     (lk_in_class),
        .lk_in_flood     (lk_in_flood),
        .lk_in_notready  (lk_in_notready),
        .lk_valid        (lk_valid),
        .lk_dest         (lk_dest),
        .lk_class        (lk_class),
        .lk_flood        (lk_flood),
        .lk_notready     (lk_notready),
        .ing_head_valid  (ing_head_valid),
        .ing_head_stored (ing_head_stored),
        .ing_head_cell   (ing_head_cell),
        .eg_desc_valid   (obs_desc_valid),
        .eg_head         (obs_head),
        .md_request      (md_request),
        .md_request_slot (md_request_slot),
        .md_valid        (md_valid),
        .md_port         (md_port),
        .md_slot         (md_slot),
        .md_data         (md_data)
    );

    // hashes and latency sum of every staged copy, by {port, slot}
    reg         meta_write;
    reg  [4:0]  meta_row;
    reg  [95:0] meta_data;
    reg  [95:0] event_meta [0:31];

    always @(posedge core_clk or posedge rst_core) begin
        if (rst_core) begin
            meta_write <= 1'b0;
            meta_row   <= 5'd0;
            meta_data  <= 96'd0;
        end else begin
            meta_write <= md_valid;
            meta_row   <= {md_port, md_slot};
            meta_data  <= md_data[95:0];
        end
    end

    always @(posedge core_clk)
        if (meta_write)
            event_meta[meta_row] <= meta_data;

    // =========================================================================
    //  Dispatch registers
    // =========================================================================
    reg        vd_valid;
    reg [2:0]  vd_port;
    reg        vd_slot;
    reg        vd_release;
    reg [5:0]  vd_bin;
    reg        vd_new;
    reg        vd_noentry;
    reg        done_valid;
    reg [2:0]  done_port;
    reg [1:0]  done_slot;
    reg        read_high;

    always @(posedge core_clk or posedge rst_core) begin
        if (rst_core) begin
            vd_valid   <= 1'b0;
            done_valid <= 1'b0;
        end else begin
            vd_valid   <= dg_vd_valid && (dg_vd_tag[7:4] == 4'd0);
            done_valid <= rq_done;
        end
    end

    always @(posedge core_clk or posedge rst_core) begin
        if (rst_core) begin
            vd_port    <= 3'd0;
            vd_slot    <= 1'b0;
            vd_release <= 1'b0;
            vd_bin     <= 6'd0;
            vd_new     <= 1'b0;
            vd_noentry <= 1'b0;
            done_port  <= 3'd0;
            done_slot  <= 2'd0;
        end else begin
            vd_port    <= dg_vd_tag[3:1];
            vd_slot    <= dg_vd_tag[0];
            vd_release <= dg_vd_release;
            vd_bin     <= dg_vd_bin;
            vd_new     <= dg_vd_new;
            vd_noentry <= dg_vd_noentry;
            done_port  <= rq_done_port;
            done_slot  <= {read_high, rq_done_slot};
        end
    end

    // =========================================================================
    //  Capture units
    // =========================================================================
    reg  [2:0]  turn;
    reg  [2:0]  rq_turn;
    reg         refused;
    reg  [2:0]  refused_port;
    reg  [1:0]  refused_slot;
    reg  [7:0]  take_request;
    reg  [1:0]  take_slot_request;
    reg         take_postcard;
    wire        rq_free = !rq_valid || rq_ready;

    wire [7:0]  ev_ready;
    wire [15:0] ev_slot;
    wire [31:0] ev_hop_latency [0:7];
    wire [2:0]  ev_in_port     [0:7];
    wire [7:0]  rq_offer;
    wire [15:0] rq_offer_slot;
    wire [7:0]  rq_offer_postcard;
    wire [5:0]  rq_offer_words [0:7];
    wire [5:0]  rq_offer_end   [0:7];
    wire [17:0] rq_offer_word2 [0:7];
    wire [127:0] port_rd_data  [0:7];
    wire [2:0]  port_drops     [0:7];
    wire [7:0]  skip_digest;
    wire [7:0]  skip_postcard;

    genvar p;
    generate
        for (p = 0; p < 8; p = p + 1) begin : g_port
            localparam [2:0] PORT = p;

            atw_tel_capture #(.PORT(PORT)) u_capture (
                .core_clk            (core_clk),
                .rst_core            (rst_core),
                .eg_desc_valid       (obs_desc_valid[p]),
                .eg_len              (obs_len[12*p +: 12]),
                .eg_valid            (obs_valid[p]),
                .eg_ready            (obs_ready[p]),
                .eg_eop              (obs_eop[p]),
                .eg_data             (obs_data[128*p +: 128]),
                .tel_rec_valid       (obs_rec_valid[p]),
                .tel_record          (obs_record[128*p +: 128]),
                .tel_cut             (obs_cut[p]),
                .cfg_postcard_period (cfg_postcard_period),
                .md_request          (md_request[p]),
                .md_request_slot     (md_request_slot[2*p +: 2]),
                .md_valid            (md_valid && (md_port == PORT)),
                .md_slot             (md_slot),
                .md_fields           (md_data[103:96]),
                .ev_ready            (ev_ready[p]),
                .ev_slot             (ev_slot[2*p +: 2]),
                .ev_hop_latency      (ev_hop_latency[p]),
                .ev_in_port          (ev_in_port[p]),
                .ev_take             ((turn == PORT) && ev_ready[p]),
                .ev_refused          (refused && (refused_port == PORT)),
                .ev_refused_slot     (refused_slot),
                .vd_valid            (vd_valid && (vd_port == PORT)),
                .vd_slot             (vd_slot),
                .vd_release          (vd_release),
                .vd_bin              (vd_bin),
                .vd_new              (vd_new),
                .vd_noentry          (vd_noentry),
                .rq_offer            (rq_offer[p]),
                .rq_offer_slot       (rq_offer_slot[2*p +: 2]),
                .rq_offer_postcard   (rq_offer_postcard[p]),
                .rq_offer_words      (rq_offer_words[p]),
                .rq_offer_end        (rq_offer_end[p]),
                .rq_offer_word2      (rq_offer_word2[p]),
                .rq_take             (take_request[p]),
                .rq_take_slot        (take_slot_request),
                .rq_take_postcard    (take_postcard),
                .rq_done             (done_valid && (done_port == PORT)),
                .rq_done_slot        (done_slot),
                .rd_port             (rd_port),
                .rd_slot             ({read_high, rd_slot}),
                .rd_row              (rd_row),
                .rd_data             (port_rd_data[p]),
                .drop_count          (port_drops[p]),
                .skip_digest         (skip_digest[p]),
                .skip_postcard       (skip_postcard[p])
            );
        end
    endgenerate

    // =========================================================================
    //  Event arbiter
    // =========================================================================
    // Ports take turns, one cycle each, for the event. An event is offered
    // for exactly one cycle, and a refused event reaches its port three
    // cycles later, long before any verdict. The metadata is read a cycle
    // after the take, from registered addresses, so that the turn select is
    // not in front of the RAM.
    reg        take_valid;
    reg [2:0]  take_port;
    reg [1:0]  take_slot;
    reg [31:0] take_hop;
    reg [2:0]  take_in_port;
    reg        meta_valid;
    reg [2:0]  meta_port;
    reg [1:0]  meta_slot;
    reg [31:0] meta_hop;
    reg [2:0]  meta_in_port;
    reg [95:0] take_meta;
    reg [1:0]  event_slot;

    always @(posedge core_clk or posedge rst_core) begin
        if (rst_core) begin
            turn         <= 3'd0;
            take_valid   <= 1'b0;
            meta_valid   <= 1'b0;
            dg_ev_valid  <= 1'b0;
            refused      <= 1'b0;
            refused_port <= 3'd0;
            refused_slot <= 2'd0;
        end else begin
            turn         <= turn + 3'd1;
            take_valid   <= ev_ready[turn];
            meta_valid   <= take_valid;
            dg_ev_valid  <= meta_valid;
            refused      <= dg_ev_valid && !dg_ev_accept;
            refused_port <= dg_ev_port;
            refused_slot <= event_slot;
        end
    end

    always @(posedge core_clk or posedge rst_core) begin
        if (rst_core) begin
            take_port       <= 3'd0;
            take_slot       <= 2'd0;
            take_hop        <= 32'd0;
            take_in_port    <= 3'd0;
            meta_port       <= 3'd0;
            meta_slot       <= 2'd0;
            meta_hop        <= 32'd0;
            meta_in_port    <= 3'd0;
            take_meta       <= 96'd0;
            dg_ev_flow_hash <= 32'd0;
            dg_ev_path_crc  <= 32'd0;
            dg_ev_latency   <= 32'd0;
            dg_ev_port      <= 3'd0;
            dg_ev_in_port   <= 3'd0;
            dg_ev_tag       <= 8'd0;
            event_slot      <= 2'd0;
        end else begin
            take_port    <= turn;
            take_slot    <= ev_slot[2*turn +: 2];
            take_hop     <= ev_hop_latency[turn];
            take_in_port <= ev_in_port[turn];

            meta_port    <= take_port;
            meta_slot    <= take_slot;
            meta_hop     <= take_hop;
            meta_in_port <= take_in_port;
            take_meta    <= event_meta[{take_port, take_slot}];

            dg_ev_flow_hash <= take_meta[31:0];
            dg_ev_path_crc  <= take_meta[63:32];
            dg_ev_latency   <= take_meta[95:64] + meta_hop;
            dg_ev_port      <= meta_port;
            dg_ev_in_port   <= meta_in_port;
            dg_ev_tag       <= {4'd0, meta_port, meta_slot[0]};
            event_slot      <= meta_slot;
        end
    end

    // =========================================================================
    //  DIGEST_DROP
    // =========================================================================
    // Every port can lose up to five copies in one cycle and a refused event
    // can come with them, so the losses are summed into a backlog that gives
    // one pulse per cycle. Each copy is lost at most once, and copies arrive
    // far below one per cycle in total, so the backlog stays small.
    reg [5:0] drop_sum;
    reg [7:0] drop_backlog;

    wire drop_out = (drop_backlog != 8'd0);

    always @(posedge core_clk or posedge rst_core) begin
        if (rst_core) begin
            drop_sum       <= 6'd0;
            drop_backlog   <= 8'd0;
            ev_digest_drop <= 1'b0;
        end else begin
            drop_sum       <= {3'd0, port_drops[0]} + {3'd0, port_drops[1]} +
                              {3'd0, port_drops[2]} + {3'd0, port_drops[3]} +
                              {3'd0, port_drops[4]} + {3'd0, port_drops[5]} +
                              {3'd0, port_drops[6]} + {3'd0, port_drops[7]} +
                              {5'd0, refused};
            drop_backlog   <= drop_backlog + {2'd0, drop_sum} - {7'd0, drop_out};
            ev_digest_drop <= drop_out;
        end
    end

    // =========================================================================
    //  Reports given up
    // =========================================================================
    function [3:0] count_bits;
        input [7:0] bits;
        integer     k;
        begin
            count_bits = 4'd0;
            for (k = 0; k < 8; k = k + 1)
                count_bits = count_bits + {3'd0, bits[k]};
        end
    endfunction

    // Each unit's flags are taken bit for bit and counted a cycle later. Both
    // registers are cleared by rq_clear, not by rst_core, because the
    // builder's owed drops, which a core reset keeps, take the counts. A
    // flag that rst_core is clearing can only fall, so a take at the
    // assertion loses at most the reports given up in that cycle, whose
    // numbers the restart after the reset drops anyway.
    reg [7:0] skip_digest_taken;
    reg [7:0] skip_postcard_taken;

    always @(posedge core_clk or posedge por_core)
        if (por_core) begin
            skip_digest_taken   <= 8'd0;
            skip_postcard_taken <= 8'd0;
            rq_skip             <= 5'd0;
            rq_skip_postcard    <= 4'd0;
        end else if (rq_clear) begin
            skip_digest_taken   <= 8'd0;
            skip_postcard_taken <= 8'd0;
            rq_skip             <= 5'd0;
            rq_skip_postcard    <= 4'd0;
        end else begin
            skip_digest_taken   <= skip_digest;
            skip_postcard_taken <= skip_postcard;
            rq_skip             <= {1'b0, count_bits(skip_digest_taken)} +
                                   {1'b0, count_bits(skip_postcard_taken)};
            rq_skip_postcard    <= count_bits(skip_postcard_taken);
        end

    // =========================================================================
    //  Report requests
    // =========================================================================
    // The request register visits the ports in turn, one port in every cycle
    // in which it is free, so that between two takes of a port every other
    // port is offered the register once. A port is visited again at least
    // eight cycles after its take, which is longer than its offer stays up.
    //
    // The take reaches the unit one cycle after the request register is
    // loaded. The content end of the request is kept here for the read.
    // rq_slot and rd_slot carry bit 0 of the slot. The builder holds one
    // request at a time, so bit 1 of the request it took last is kept here
    // and joins rd_slot and rq_done_slot.
    //
    // The register is cleared by the builder's rq_clear, not by rst_core,
    // because the builder counts a drop from rq_valid and rq_words. It can
    // load an offer that rst_core is clearing, and the builder then either
    // drops that request, counted, or abandons it before its first write.
    reg [5:0] content_end [0:31];
    reg       rq_slot_high;

    wire offer_take = rq_free && rq_offer[rq_turn];

    always @(posedge core_clk or posedge por_core) begin
        if (por_core) begin
            rq_valid          <= 1'b0;
            rq_turn           <= 3'd0;
            rq_port           <= 3'd0;
            rq_slot           <= 1'b0;
            rq_slot_high      <= 1'b0;
            read_high         <= 1'b0;
            rq_type           <= 2'd0;
            rq_words          <= 6'd0;
            rq_word2          <= 32'd0;
            take_request      <= 8'd0;
            take_slot_request <= 2'd0;
            take_postcard     <= 1'b0;
        end else if (rq_clear) begin
            rq_valid          <= 1'b0;
            rq_turn           <= 3'd0;
            rq_port           <= 3'd0;
            rq_slot           <= 1'b0;
            rq_slot_high      <= 1'b0;
            read_high         <= 1'b0;
            rq_type           <= 2'd0;
            rq_words          <= 6'd0;
            rq_word2          <= 32'd0;
            take_request      <= 8'd0;
            take_slot_request <= 2'd0;
            take_postcard     <= 1'b0;
        end else begin
            take_request      <= offer_take ? (8'd1 << rq_turn) : 8'd0;
            take_slot_request <= rq_offer_slot[2*rq_turn +: 2];
            if (rq_valid && rq_ready)
                read_high <= rq_slot_high;
            take_postcard     <= rq_offer_postcard[rq_turn];
            if (rq_free) begin
                rq_turn  <= rq_turn + 3'd1;
                rq_valid <= rq_offer[rq_turn];
                if (rq_offer[rq_turn]) begin
                    rq_port  <= rq_turn;
                    {rq_slot_high, rq_slot} <= rq_offer_slot[2*rq_turn +: 2];
                    rq_type  <= rq_offer_postcard[rq_turn] ? 2'd2 : 2'd1;
                    rq_words <= rq_offer_words[rq_turn];
                    rq_word2 <= {6'd0, rq_offer_word2[rq_turn], 8'd0};
                end
            end
        end
    end

    always @(posedge core_clk)
        if (offer_take)
            content_end[{rq_turn, rq_offer_slot[2*rq_turn +: 2]}] <= rq_offer_end[rq_turn];

    // =========================================================================
    //  Staging read
    // =========================================================================
    // Each unit registers its own row and holds zero when not addressed,
    // so the data meets in an OR with no select. Words 0 to 2 and words
    // past the content of the outstanding report read as zero, tested for
    // each lane. The OR is registered here, which gives a read latency of
    // three cycles. These registers are cleared only by por_core, because a
    // clear by rst_core would reach the builder's write data one cycle before
    // its commit stop can.
    wire [5:0] read_end = content_end[{rd_port, read_high, rd_slot}];
    reg  [3:0] read_kept;
    reg  [3:0] read_kept_late;
    reg  [3:0] lane_kept;
    integer    k;

    always @(*)
        for (k = 0; k < 4; k = k + 1)
            lane_kept[k] = ({rd_row, k[1:0]} >= 5'd3) && ({1'b0, rd_row, k[1:0]} < read_end);

    always @(posedge core_clk or posedge por_core) begin
        if (por_core) begin
            read_kept      <= 4'd0;
            read_kept_late <= 4'd0;
            rd_data        <= 128'd0;
        end else begin
            read_kept      <= lane_kept;
            read_kept_late <= read_kept;
            rd_data        <= {{32{read_kept_late[3]}}, {32{read_kept_late[2]}},
                               {32{read_kept_late[1]}}, {32{read_kept_late[0]}}} &
                              (port_rd_data[0] | port_rd_data[1] | port_rd_data[2] | port_rd_data[3] |
                               port_rd_data[4] | port_rd_data[5] | port_rd_data[6] | port_rd_data[7]);
        end
    end

`ifndef SYNTHESIS
    always @(posedge core_clk or posedge rst_core)
        if (!rst_core && dg_vd_valid && dg_vd_tag[7:4] != 4'd0)
            $display("ERROR atw_tel_stage: verdict tag %h outside the staging slots", dg_vd_tag);

    always @(posedge core_clk or posedge rst_core)
        if (!rst_core && ({1'b0, drop_backlog} + {3'd0, drop_sum} > 9'd255))
            $display("ERROR atw_tel_stage: DIGEST_DROP backlog overflow");
`endif

endmodule
