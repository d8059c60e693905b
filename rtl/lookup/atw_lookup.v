// =============================================================================
//  atw_lookup.v   Parser, forwarding lookup and result ordering
// =============================================================================
module atw_lookup (
    input  wire         core_clk,
    input  wire         por_core,
    input  wire         rst_core,
    input  wire         pkt_clk,
    input  wire         por_pkt,
    input  wire         rst_pkt,

    input  wire         ing_valid,
    input  wire         ing_sop,
    input  wire         ing_eop,
    input  wire [3:0]   ing_mod,
    input  wire [127:0] ing_data,
    input  wire [2:0]   ing_port,
    input  wire [11:0]  ing_len,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]  ing_stamp,
    /* verilator lint_on UNUSEDSIGNAL */

    output reg          lk_valid,
    output reg  [7:0]   lk_dest,
    output reg  [1:0]   lk_class,
    output reg          lk_flood,
    output reg          lk_notready,

    input  wire         cfg_learn_enable,
    input  wire [19:0]  cfg_fdb_age,
    input  wire [15:0]  cfg_default_class,
    input  wire [7:0]   cfg_port_enable,

    output wire         pr_valid,
    output wire [2:0]   pr_port,
    output wire [31:0]  pr_flow_hash,
    output wire [31:0]  pr_path_hash,
    output wire [31:0]  pr_latency_sum,
    output wire [3:0]   pr_hop_count,
    output wire         pr_has_shim,
    output wire [1:0]   pr_key_type,
    output wire [319:0] pr_flow_key,

    output reg          ev_fdb_learn,
    output reg          ev_fdb_move,
    output reg          ev_fdb_miss,
    output reg          ev_fdb_full,
    output reg          ev_fdb_aged,
    output wire         ev_bad_shim
);

    localparam REQ_WIDTH = 132;

    // ---------------------------------------------------------------------
    //  Parser
    // ---------------------------------------------------------------------
    wire        req_valid;
    wire [2:0]  req_port;
    wire [11:0] req_vid;
    wire [47:0] req_da;
    wire [47:0] req_sa;
    wire        req_tagged;
    wire [1:0]  req_tag_class;
    wire [9:0]  req_da_set;
    wire [9:0]  req_sa_set;

    atw_lookup_parser u_parser (
        .clk            (core_clk),
        .rst            (rst_core),
        .ing_valid      (ing_valid),
        .ing_sop        (ing_sop),
        .ing_eop        (ing_eop),
        .ing_mod        (ing_mod),
        .ing_data       (ing_data),
        .ing_port       (ing_port),
        .ing_len        (ing_len),
        .req_valid      (req_valid),
        .req_port       (req_port),
        .req_vid        (req_vid),
        .req_da         (req_da),
        .req_sa         (req_sa),
        .req_tagged     (req_tagged),
        .req_tag_class  (req_tag_class),
        .req_da_set     (req_da_set),
        .req_sa_set     (req_sa_set),
        .pr_valid       (pr_valid),
        .pr_port        (pr_port),
        .pr_flow_hash   (pr_flow_hash),
        .pr_path_hash   (pr_path_hash),
        .pr_latency_sum (pr_latency_sum),
        .pr_hop_count   (pr_hop_count),
        .pr_has_shim    (pr_has_shim),
        .pr_key_type    (pr_key_type),
        .pr_flow_key    (pr_flow_key),
        .pr_bad_shim    (ev_bad_shim)
    );

    // ---------------------------------------------------------------------
    //  Request crossing
    // ---------------------------------------------------------------------
    wire req_ready;
    wire req_learn = cfg_learn_enable && !req_sa[40];

    wire                 pkt_req_valid;
    wire [REQ_WIDTH-1:0] pkt_req_data;
    wire                 pkt_req_pop;

    wire req_far;
    wire pkt_reset;

    /* verilator lint_off PINCONNECTEMPTY */
    atw_async_fifo #(.WIDTH(REQ_WIDTH), .ABITS(4), .FLUSH("HOLD")) u_req_fifo (
        .wr_clk   (core_clk),
        .wr_rst   (rst_core),
        .wr_flush (1'b0),
        .wr_en    (req_valid),
        .wr_data  ({req_port, req_learn, req_vid, req_da, req_sa,
                    req_da_set, req_sa_set}),
        .wr_ready (req_ready),
        .wr_used  (),
        .wr_far   (req_far),
        .rd_clk   (pkt_clk),
        .rd_rst   (por_pkt),
        .rd_flush (pkt_reset),
        .rd_en    (pkt_req_pop),
        .rd_data  (pkt_req_data),
        .rd_valid (pkt_req_valid),
        .rd_far   ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ---------------------------------------------------------------------
    //  Forwarding table in pkt_clk
    // ---------------------------------------------------------------------
    wire [19:0] pkt_fdb_age;
    wire        core_rst_pkt;
    wire        pkt_res_ready;
    wire [4:0]  pkt_res_used;
    wire        pkt_res_push;
    wire [7:0]  pkt_res_data;
    wire [7:0]  pkt_aged_gray;

    atw_sync_bits #(.WIDTH(20)) u_age_sync (
        .clk(pkt_clk), .rst(por_pkt), .d(cfg_fdb_age), .q(pkt_fdb_age)
    );

    // Both resets act on the table through two flops, so that they assert
    // in step with pkt_clk. The aging sweep and the aged count run through
    // them and take the pipeline flags, which must never clear at an
    // arbitrary phase. A core reset empties the pipeline too, so that no
    // result of a request from before the reset is written after the FIFOs
    // restart.
    atw_sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) u_pkt_reset (
        .clk(pkt_clk), .rst(por_pkt), .d(rst_pkt), .q(pkt_reset)
    );

    atw_sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) u_core_rst_pkt (
        .clk(pkt_clk), .rst(por_pkt), .d(rst_core), .q(core_rst_pkt)
    );

    atw_lookup_table #(.REQ_WIDTH(REQ_WIDTH)) u_table (
        .clk        (pkt_clk),
        .por        (por_pkt),
        .rst        (pkt_reset),
        .pipe_flush (pkt_reset | core_rst_pkt),
        .fdb_age    (pkt_fdb_age),
        .req_valid  (pkt_req_valid),
        .req_data   (pkt_req_data),
        .req_pop    (pkt_req_pop),
        .res_ready  (pkt_res_ready),
        .res_used   (pkt_res_used),
        .res_push   (pkt_res_push),
        .res_data   (pkt_res_data),
        .aged_gray  (pkt_aged_gray)
    );

    // ---------------------------------------------------------------------
    //  Result crossing
    // ---------------------------------------------------------------------
    wire       res_valid;
    wire [7:0] res_data;
    wire       res_pop;
    wire       res_far;

    /* verilator lint_off PINCONNECTEMPTY */
    atw_async_fifo #(.WIDTH(8), .ABITS(4), .FLUSH("HOLD")) u_res_fifo (
        .wr_clk   (pkt_clk),
        .wr_rst   (por_pkt),
        .wr_flush (pkt_reset),
        .wr_en    (pkt_res_push),
        .wr_data  (pkt_res_data),
        .wr_ready (pkt_res_ready),
        .wr_used  (pkt_res_used),
        .wr_far   (),
        .rd_clk   (core_clk),
        .rd_rst   (rst_core),
        .rd_flush (1'b0),
        .rd_en    (res_pop),
        .rd_data  (res_data),
        .rd_valid (res_valid),
        .rd_far   (res_far)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ---------------------------------------------------------------------
    //  Lost-request epoch
    // ---------------------------------------------------------------------
    // Every pkt_clk reset flushes both FIFOs, which hold their core_clk
    // sides empty until the pkt_clk side is out of it. The epoch steps once
    // both far levels are high, so that a frame whose request was sent in
    // an older epoch is answered as not ready instead of waiting for a
    // result that will never come. By then the result FIFO has shown its
    // last result from before the reset, and the request FIFO refuses
    // requests until the pkt_clk side restarts.
    wire      pkt_flushed = req_far && res_far;
    reg       flush_seen;
    reg [1:0] epoch;

    always @(posedge core_clk or posedge rst_core) begin
        if (rst_core) begin
            flush_seen <= 1'b0;
            epoch      <= 2'd0;
        end else begin
            flush_seen <= pkt_flushed;
            if (pkt_flushed && !flush_seen)
                epoch <= epoch + 2'd1;
        end
    end

    // ---------------------------------------------------------------------
    //  Pending frames
    // ---------------------------------------------------------------------
    // Entry: epoch[1:0], sent, group DA, class[1:0], ingress port[2:0]
    reg  [8:0] pending [0:63];
    reg  [6:0] pending_wr;
    reg  [6:0] pending_rd;

    wire       pending_full = pending_wr[6] != pending_rd[6] &&
                              pending_wr[5:0] == pending_rd[5:0];
    wire       pending_push = req_valid && !pending_full;
    wire [1:0] class_default = cfg_default_class[{req_port, 1'b0} +: 2];
    wire [1:0] frame_class = req_tagged ? req_tag_class : class_default;

    wire [8:0] head      = pending[pending_rd[5:0]];
    wire [2:0] head_port = head[2:0];
    wire [1:0] head_class = head[4:3];
    wire       head_group = head[5];
    wire       head_sent  = head[6];
    wire [1:0] head_epoch = head[8:7];

    wire head_present = pending_wr != pending_rd;
    wire head_lost    = !head_sent || head_epoch != epoch;
    wire resolve      = head_present && (head_lost || res_valid);
    assign res_pop    = head_present && !head_lost && res_valid;

    always @(posedge core_clk)
        if (pending_push)
            pending[pending_wr[5:0]] <= {epoch, req_ready, req_da[40],
                                         frame_class, req_port};

    always @(posedge core_clk or posedge rst_core) begin
        if (rst_core) begin
            pending_wr <= 7'd0;
            pending_rd <= 7'd0;
        end else begin
            if (pending_push)
                pending_wr <= pending_wr + 7'd1;
            if (resolve)
                pending_rd <= pending_rd + 7'd1;
        end
    end

    // ---------------------------------------------------------------------
    //  Lookup result
    // ---------------------------------------------------------------------
    wire       res_notready = res_data[7];
    wire       res_found    = res_data[6];
    wire [2:0] res_port     = res_data[5:3];

    wire       not_ready = head_lost || res_notready;
    wire       flood     = head_group || !res_found;
    wire [7:0] flood_mask = cfg_port_enable & ~(8'd1 << head_port);
    wire       unicast_ok = res_port != head_port && cfg_port_enable[res_port];

    always @(posedge core_clk or posedge rst_core) begin
        if (rst_core) begin
            lk_valid     <= 1'b0;
            lk_dest      <= 8'd0;
            lk_class     <= 2'd0;
            lk_flood     <= 1'b0;
            lk_notready  <= 1'b0;
            ev_fdb_learn <= 1'b0;
            ev_fdb_move  <= 1'b0;
            ev_fdb_miss  <= 1'b0;
            ev_fdb_full  <= 1'b0;
        end else begin
            lk_valid     <= resolve;
            if (resolve) begin
                lk_class    <= head_class;
                lk_notready <= not_ready;
                lk_flood    <= !not_ready && flood;
                lk_dest     <= not_ready  ? 8'd0 :
                               flood      ? flood_mask :
                               unicast_ok ? (8'd1 << res_port) : 8'd0;
            end
            ev_fdb_miss  <= resolve && !not_ready && !head_group && !res_found;
            ev_fdb_learn <= resolve && !not_ready && res_data[2];
            ev_fdb_move  <= resolve && !not_ready && res_data[1];
            ev_fdb_full  <= resolve && !not_ready && res_data[0];
        end
    end

    // ---------------------------------------------------------------------
    //  Aged entry events
    // ---------------------------------------------------------------------
    // The pkt_clk side steps a Gray count once per aged entry. It and this
    // side are cleared only at power-up, so a reset of one domain alone
    // neither loses nor invents an event. Steps are at least one pkt_clk
    // cycle apart and this side follows one step per core cycle.
    wire [7:0] aged_sync;
    reg  [7:0] aged_bin;
    reg  [7:0] aged_seen;
    integer    bit_index;

    atw_sync_bits #(.WIDTH(8)) u_aged_sync (
        .clk(core_clk), .rst(por_core), .d(pkt_aged_gray), .q(aged_sync)
    );

    always @* begin
        aged_bin[7] = aged_sync[7];
        for (bit_index = 6; bit_index >= 0; bit_index = bit_index - 1)
            aged_bin[bit_index] = aged_bin[bit_index+1] ^ aged_sync[bit_index];
    end

    /* verilator lint_off SYNCASYNCNET */
    always @(posedge core_clk or posedge por_core) begin
        if (por_core) begin
            aged_seen   <= 8'd0;
            ev_fdb_aged <= 1'b0;
        end else if (rst_core) begin
            aged_seen   <= aged_bin;
            ev_fdb_aged <= 1'b0;
        end else begin
            ev_fdb_aged <= aged_seen != aged_bin;
            if (aged_seen != aged_bin)
                aged_seen <= aged_seen + 8'd1;
        end
    end
    /* verilator lint_on SYNCASYNCNET */

endmodule
