// =============================================================================
//  atw_buffer.v   Shared buffer, queues, scheduler and read arbiter
// =============================================================================
module atw_buffer (
    input  wire          core_clk,
    input  wire          por_core,
    input  wire          rst_core,
    input  wire          core_stopping,
    input  wire          pkt_clk,
    input  wire          por_pkt,
    input  wire          rst_pkt,

    // ingress bus
    input  wire          ing_valid,
    input  wire          ing_sop,
    input  wire          ing_eop,
    input  wire [3:0]    ing_mod,
    input  wire [127:0]  ing_data,
    input  wire [2:0]    ing_port,
    input  wire [11:0]   ing_len,
    input  wire [31:0]   ing_stamp,

    // lookup result
    input  wire          lk_valid,
    input  wire [7:0]    lk_dest,
    input  wire [1:0]    lk_class,
    input  wire          lk_flood,
    input  wire          lk_notready,

    // egress, port 0 lowest
    input  wire [7:0]    eg_req,
    output wire [7:0]    eg_desc_valid,
    output wire [7:0]    eg_none,
    output wire [95:0]   eg_len,
    output wire [15:0]   eg_class,
    output wire [23:0]   eg_in_port,
    output wire [255:0]  eg_stamp,
    output wire [127:0]  eg_qdepth,
    output wire [7:0]    eg_valid,
    input  wire [7:0]    eg_ready,
    output wire [7:0]    eg_sop,
    output wire [7:0]    eg_eop,
    output wire [31:0]   eg_mod,
    output wire [1023:0] eg_data,
    output wire [7:0]    eg_perr,

    // telemetry taps
    output reg           ing_head_valid,
    output reg           ing_head_stored,
    output reg  [10:0]   ing_head_cell,
    output wire [87:0]   eg_head,

    // configuration
    input  wire [10:0]   cfg_reserve_cells,
    input  wire [2:0]    cfg_alpha_shift,
    input  wire [11:0]   cfg_drr_quantum0,
    input  wire [11:0]   cfg_drr_quantum1,
    input  wire [11:0]   cfg_drr_quantum2,
    input  wire          cfg_parity_inject,

    // status and events
    output reg  [10:0]   free_cells,
    output wire [87:0]   queue_cells,
    output reg           ev_ing_nocell,
    output reg           ev_ing_notready,
    output reg  [31:0]   ev_cong_drop,
    output wire [7:0]    ev_queue_flush,
    output wire [95:0]   ev_queue_flush_count,
    output reg           ev_ing_reset,
    output reg  [9:0]    ev_ing_reset_count
);

    localparam [1:0]  OP_SET  = 2'd0;
    localparam [1:0]  OP_FREE = 2'd2;
    localparam [11:0] TOTAL_CELLS = 12'd1536;

    genvar p;
    integer i0, i1, i2, i5, i6;

    function [6:0] cells_of;
        input [11:0] len;
        cells_of = {1'b0, len[11:6]} + {6'd0, len[5:0] != 6'd0};
    endfunction

    // =====================================================================
    //  pkt_clk side
    // =====================================================================
    wire pkt_rst;

    atw_reset_sync u_pkt_rst (.clk(pkt_clk), .rst_in(rst_pkt | rst_core), .rst_out(pkt_rst));

    wire        pkt_ready;
    wire        alloc_wr_ready;
    wire        alloc_push;
    wire [10:0] alloc_cell;
    wire        rel_rd_valid;
    wire [34:0] rel_rd_data;
    wire        rel_take;
    wire        link_wr_en;
    wire [10:0] link_wr_addr;
    wire [10:0] link_wr_data;
    wire [11:0] freed_gray;
    wire        freelist_error;

    atw_buf_freelist u_freelist (
        .clk          (pkt_clk),
        .rst          (pkt_rst),
        .ready        (pkt_ready),
        .alloc_ready  (alloc_wr_ready),
        .alloc_push   (alloc_push),
        .alloc_cell   (alloc_cell),
        .msg_valid    (rel_rd_valid),
        .msg_data     (rel_rd_data),
        .msg_take     (rel_take),
        .link_wr_en   (link_wr_en),
        .link_wr_addr (link_wr_addr),
        .link_wr_data (link_wr_data),
        .freed_gray   (freed_gray),
        .error        (freelist_error)
    );

    // =====================================================================
    //  Crossings
    // =====================================================================
    wire        alloc_rd_valid;
    wire [10:0] alloc_rd_cell;
    wire        alloc_rd_en;
    wire        rel_wr_ready;
    wire        rel_wr_en;
    wire [34:0] rel_wr_data;
    wire        live;
    wire [11:0] freed_gray_core;

    /* verilator lint_off PINCONNECTEMPTY */
    atw_async_fifo #(.WIDTH(11), .ABITS(4)) u_alloc_q (
        .wr_clk   (pkt_clk),
        .wr_rst   (pkt_rst),
        .wr_flush (1'b0),
        .wr_en    (alloc_push),
        .wr_data  (alloc_cell),
        .wr_ready (alloc_wr_ready),
        .wr_used  (),
        .wr_far   (),
        .rd_clk   (core_clk),
        .rd_rst   (rst_core),
        .rd_flush (1'b0),
        .rd_en    (alloc_rd_en),
        .rd_data  (alloc_rd_cell),
        .rd_valid (alloc_rd_valid),
        .rd_far   ()
    );

    atw_async_fifo #(.WIDTH(35), .ABITS(4)) u_release_q (
        .wr_clk   (core_clk),
        .wr_rst   (rst_core),
        .wr_flush (1'b0),
        .wr_en    (rel_wr_en),
        .wr_data  (rel_wr_data),
        .wr_ready (rel_wr_ready),
        .wr_used  (),
        .wr_far   (),
        .rd_clk   (pkt_clk),
        .rd_rst   (pkt_rst),
        .rd_flush (1'b0),
        .rd_en    (rel_take),
        .rd_data  (rel_rd_data),
        .rd_valid (rel_rd_valid),
        .rd_far   ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    atw_sync_bits #(.WIDTH(1)) u_live (
        .clk (core_clk), .rst (rst_core), .d (pkt_ready), .q (live)
    );

    atw_sync_bits #(.WIDTH(12)) u_freed (
        .clk (core_clk), .rst (rst_core), .d (freed_gray), .q (freed_gray_core)
    );

    // =====================================================================
    //  Flush control
    // =====================================================================
    // Everything that refers to a cell is dropped while live is low. The
    // free list is not handed out again until the rebuild has finished,
    // which takes far longer than live needs to cross, so no stale cell
    // can be read after its reuse.
    reg       live_q;
    reg [1:0] epoch;
    wire      flush = !live;

    always @(posedge core_clk or posedge rst_core) begin
        if (rst_core) begin
            live_q <= 1'b0;
            epoch  <= 2'd0;
        end else begin
            live_q <= live;
            if (live_q && !live)
                epoch <= epoch + 2'd1;
        end
    end

    // =====================================================================
    //  Prefetch queue
    // =====================================================================
    wire [10:0] pf_head;
    wire        pf_empty;
    wire        pf_full;
    wire [6:0]  pf_count;
    wire        pf_pop;
    reg  [6:0]  pf_level;

    // The prefetch queue takes a cell on a registered space flag, which
    // keeps its comparators out of the read path of the allocation queue.
    reg pf_space;

    assign alloc_rd_en = alloc_rd_valid && pf_space && live;

    atw_buf_fifo #(.WIDTH(11), .ABITS(6)) u_prefetch (
        .clk       (core_clk),
        .rst       (rst_core),
        .clear     (flush),
        .push      (alloc_rd_en),
        .push_data (alloc_rd_cell),
        .pop       (pf_pop),
        .head      (pf_head),
        .empty     (pf_empty),
        .full      (pf_full),
        .count     (pf_count)
    );

    // =====================================================================
    //  Ingress writer
    // =====================================================================
    // The prefetch check is made one cycle early, so it asks for one cell
    // more than the frame needs to cover a pop in that cycle.
    wire [6:0]   ing_cells = (ing_len == 12'd0) ? 7'd1 : cells_of(ing_len);

    reg          in_valid;
    reg          in_sop;
    reg          in_eop;
    reg  [3:0]   in_mod;
    reg  [127:0] in_data;
    reg  [2:0]   in_port;
    reg  [11:0]  in_len;
    reg  [6:0]   in_cells;
    reg          in_enough;
    reg  [31:0]  in_stamp;

    always @(posedge core_clk or posedge rst_core) begin
        if (rst_core) begin
            in_valid <= 1'b0;
            in_sop   <= 1'b0;
            in_eop   <= 1'b0;
            in_mod   <= 4'd0;
            in_data  <= 128'd0;
            in_port  <= 3'd0;
            in_len   <= 12'd0;
            in_cells <= 7'd0;
            in_enough <= 1'b0;
            in_stamp <= 32'd0;
        end else begin
            in_valid <= ing_valid;
            in_sop   <= ing_valid && ing_sop;
            in_eop   <= ing_valid && ing_eop;
            in_mod   <= ing_mod;
            in_data  <= ing_data;
            in_port  <= ing_port;
            in_len   <= ing_len;
            in_cells <= ing_cells;
            in_enough <= pf_level > ing_cells;
            in_stamp <= ing_stamp;
        end
    end

    wire [88:0] pend_head;
    wire        pend_empty;
    wire        pend_full;
    wire        pend_pop;

    reg         frame_ok;
    reg  [6:0]  frame_cells;
    reg  [6:0]  cells_used;
    reg  [8:0]  frame_words;
    reg         frame_room;
    reg  [10:0] frame_head;
    reg  [10:0] frame_last;
    reg  [9:0]  eop_count;
    reg  [9:0]  frame_seq;
    reg  [11:0] cells_taken;
    reg         inject_pending;


    wire [6:0]  len_cells   = in_cells;
    wire        sop_accept  = live && !pend_full && in_enough;
    wire        word_ok     = in_sop ? sop_accept : (frame_ok && live);
    wire [7:0]  word_index  = in_sop ? 8'd0 : frame_words[7:0];
    wire        word_room   = in_sop || frame_room;
    wire        write_word  = in_valid && word_ok && word_room;
    wire        cell_done   = write_word && (word_index[1:0] == 2'd3 || in_eop);
    wire        truncated   = in_valid && word_ok && !word_room;
    wire [6:0]  next_word_cell = frame_words[8:2] + {6'd0, frame_words[1:0] == 2'd3};

    assign pf_pop = cell_done;

    wire [6:0]  pf_level_keep = pf_level + {6'd0, alloc_rd_en};
    wire [6:0]  pf_level_pop  = pf_level + {6'd0, alloc_rd_en} - 7'd1;

    // store write, one register stage
    reg          st_wr_en;
    reg  [12:0]  st_wr_addr;
    reg  [143:0] st_wr_data;

    wire [15:0] byte_parity;
    generate
        for (p = 0; p < 16; p = p + 1) begin : g_wpar
            assign byte_parity[p] = ^in_data[8*p +: 8];
        end
    endgenerate

    always @(posedge core_clk or posedge rst_core) begin
        if (rst_core) begin
            st_wr_en       <= 1'b0;
            st_wr_addr     <= 13'd0;
            st_wr_data     <= 144'd0;
            inject_pending <= 1'b0;
        end else begin
            st_wr_en   <= write_word;
            st_wr_addr <= {pf_head, word_index[1:0]};
            st_wr_data <= {byte_parity ^ {15'd0, inject_pending}, in_data};
            if (write_word)
                inject_pending <= 1'b0;
            if (cfg_parity_inject)
                inject_pending <= 1'b1;
        end
    end

    // frame tracking
    wire [11:0] mod_bytes    = (in_mod == 4'd0) ? 12'd16 : {8'd0, in_mod};
    wire [11:0] words_bytes  = {word_index[7:0], 4'd0};
    wire        was_truncated = truncated || (!in_sop && frame_ok && !frame_room);
    wire [11:0] measured_len = was_truncated ? in_len : words_bytes + mod_bytes;
    wire [6:0]  cells_final  = cells_used + {6'd0, cell_done};
    wire [10:0] tail_cell    = cell_done ? pf_head : frame_last;
    wire        frame_stored = (in_sop ? sop_accept : frame_ok) && live;

    // entry: epoch, seq, nocell, stamp, port, len, ncells, tail, head
    wire [88:0] pend_in = {epoch, frame_seq, !frame_stored, in_stamp, in_port,
                           measured_len, cells_final, tail_cell,
                           in_sop ? pf_head : frame_head};
    wire        frame_end = in_valid && in_eop;
    wire        pend_push = frame_end && !pend_full;

    // The entry is written one cycle after the last word, and eop_count,
    // which releases its result, follows it. pend_level counts the entry at
    // once, so the full check never misses the one in the register. A frame
    // end without room leaves a gap in the sequence and its result is
    // dropped.
    reg         pend_push_q;
    reg         frame_end_q;
    reg  [88:0] pend_in_q;
    reg  [5:0]  pend_level;
    assign      pend_full = pend_level[5];

    // the late pop only selects between two sums
    wire [5:0]  pend_level_keep = pend_level + {5'd0, pend_push};
    wire [5:0]  pend_level_pop  = pend_level + {5'd0, pend_push} - 6'd1;

    /* verilator lint_off PINCONNECTEMPTY */
    atw_buf_fifo #(.WIDTH(89), .ABITS(5)) u_pending (
        .clk       (core_clk),
        .rst       (rst_core),
        .clear     (1'b0),
        .push      (pend_push_q),
        .push_data (pend_in_q),
        .pop       (pend_pop),
        .head      (pend_head),
        .empty     (pend_empty),
        .full      (),
        .count     ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    always @(posedge core_clk or posedge rst_core) begin
        if (rst_core) begin
            frame_ok    <= 1'b0;
            frame_cells <= 7'd0;
            cells_used  <= 7'd0;
            frame_words <= 9'd0;
            frame_room  <= 1'b0;
            frame_head  <= 11'd0;
            frame_last  <= 11'd0;
            eop_count   <= 10'd0;
            frame_seq   <= 10'd0;
            cells_taken <= 12'd0;
            pf_level    <= 7'd0;
            pf_space    <= 1'b1;
            pend_push_q <= 1'b0;
            frame_end_q <= 1'b0;
            pend_in_q   <= 89'd0;
            pend_level  <= 6'd0;
        end else begin
            pend_push_q <= pend_push;
            frame_end_q <= frame_end;
            pend_in_q   <= pend_in;
            pend_level  <= pend_pop ? pend_level_pop : pend_level_keep;
            if (frame_end)
                frame_seq <= frame_seq + 10'd1;
            if (frame_end_q)
                eop_count <= eop_count + 10'd1;

            pf_level <= flush ? 7'd0 : pf_pop ? pf_level_pop : pf_level_keep;
            pf_space <= flush || pf_pop || (pf_level_keep != 7'd64);

            if (in_valid) begin
                if (in_sop) begin
                    frame_ok    <= sop_accept;
                    frame_cells <= len_cells;
                    frame_head  <= pf_head;
                    frame_words <= 9'd1;
                    frame_room  <= 1'b1;
                    cells_used  <= {6'd0, cell_done};
                end else begin
                    if (!live)
                        frame_ok <= 1'b0;
                    if (word_room) begin
                        frame_words <= frame_words + 9'd1;
                        frame_room  <= next_word_cell < frame_cells;
                    end
                    cells_used <= cells_final;
                end
                if (cell_done)
                    frame_last <= pf_head;
            end
            if (flush)
                cells_taken <= 12'd0;
            else if (cell_done)
                cells_taken <= cells_taken + 12'd1;
        end
    end

    // =====================================================================
    //  Ingress head tap
    // =====================================================================
    // One pulse per frame end seen by the writer, in frame order, with the
    // frame's stored flag and head cell as the pending entry gets them. The
    // pulse is formed from the ingress bus word that ends the frame, while
    // the writer still holds the word before it, so that the registered
    // output comes in the cycle after the last word on the bus. The writer's
    // flag is predicted with live of this cycle for the cycle after; it can
    // only differ when a flush starts in exactly that cycle, and then only
    // towards stored. A frame of one word has its sop and eop in the same
    // bus word, so its cells are not known yet; its pulse comes one cycle
    // later, from the writer itself, exactly as stored.
    wire tap_ok_next = !in_valid ? frame_ok :
                       in_sop    ? sop_accept : (frame_ok && live);
    wire tap_head_now = in_valid && in_sop;
    wire tap_bus_end  = ing_valid && ing_eop && !ing_sop;
    wire tap_one_word = in_valid && in_sop && in_eop;

    always @(posedge core_clk or posedge rst_core) begin
        if (rst_core) begin
            ing_head_valid  <= 1'b0;
            ing_head_stored <= 1'b0;
            ing_head_cell   <= 11'd0;
        end else begin
            ing_head_valid <= tap_bus_end || tap_one_word;
            if (tap_one_word) begin
                ing_head_stored <= frame_stored;
                ing_head_cell   <= pf_head;
            end else if (tap_bus_end) begin
                ing_head_stored <= tap_ok_next && live;
                ing_head_cell   <= tap_head_now ? pf_head : frame_head;
            end
        end
    end

    // =====================================================================
    //  Lookup results
    // =====================================================================
    wire [10:0] lk_head;
    wire        lk_empty;
    wire        lk_full;
    wire        lk_pop;

    /* verilator lint_off PINCONNECTEMPTY */
    // Sixty-four results cover a burst at one per cycle, because only the 32
    // frames with cells take three cycles each.
    atw_buf_fifo #(.WIDTH(11), .ABITS(6)) u_results (
        .clk       (core_clk),
        .rst       (rst_core),
        .clear     (1'b0),
        .push      (lk_valid),
        .push_data ({lk_notready, lk_class, lk_dest}),
        .pop       (lk_pop),
        .head      (lk_head),
        .empty     (lk_empty),
        .full      (lk_full),
        .count     ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // =====================================================================
    //  Admission
    // =====================================================================
    reg  [9:0]  result_seq;
    wire        port_msg_valid [0:7];
    wire [30:0] port_msg       [0:7];
    reg  [7:0]  port_take;
    reg         adm_take;
    reg         adm_busy;
    reg         adm_msg_valid;
    reg  [34:0] adm_msg;

    wire [10:0] port_cells [0:7];
    wire [3:0]  class_full [0:7];

    wire [7:0]  r_dest     = lk_head[7:0];
    wire [1:0]  r_class    = lk_head[9:8];
    wire        r_notready = lk_head[10];

    wire [1:0]  e_epoch  = pend_head[88:87];
    wire [9:0]  e_seq    = pend_head[86:77];
    wire        e_nocell = pend_head[76];
    wire [6:0]  e_cells  = pend_head[28:22];

    reg         a_valid;
    reg  [7:0]  a_dest;
    reg  [1:0]  a_class;
    reg         a_notready;
    reg         a_has_cells;
    reg  [64:0] a_entry;
    reg  [28:0] a_chain;
    reg  [11:0] threshold;
    reg  [12:0] a_limit;

    wire adm_start = !lk_empty && (result_seq != eop_count) && !a_valid &&
                     !adm_busy && !adm_msg_valid;
    wire matched   = !pend_empty && (e_seq == result_seq);
    wire has_cells = matched && !e_nocell && (e_epoch == epoch) && live;

    assign lk_pop   = adm_start;
    assign pend_pop = adm_start && matched;

    reg  [7:0]  admit;
    always @(*)
        for (i0 = 0; i0 < 8; i0 = i0 + 1)
            admit[i0] = a_dest[i0] && !class_full[i0][a_class] && !a_limit[12] &&
                       ({1'b0, port_cells[i0]} <= a_limit[11:0]);

    wire [7:0] admitted = (a_has_cells && !a_notready) ? (a_dest & admit) : 8'd0;

    reg         b_valid;
    reg  [7:0]  b_admit;
    reg  [7:0]  b_refused;
    reg  [1:0]  b_class;
    reg  [64:0] b_entry;
    reg  [28:0] b_cells;
    reg         b_has_cells;

    // the admit bits are registered straight from the comparisons, and the
    // copy count and the keep or free choice are formed from them here
    wire        b_keep   = b_admit != 8'd0;
    wire        b_free   = b_has_cells && !b_keep;
    wire [3:0]  b_copies = {3'd0, b_admit[0]} + {3'd0, b_admit[1]} + {3'd0, b_admit[2]}
                         + {3'd0, b_admit[3]} + {3'd0, b_admit[4]} + {3'd0, b_admit[5]}
                         + {3'd0, b_admit[6]} + {3'd0, b_admit[7]};
    wire        b_shared = b_copies[3:1] != 3'd0;

    always @(posedge core_clk or posedge rst_core) begin
        if (rst_core) begin
            result_seq      <= 10'd0;
            adm_busy        <= 1'b0;
            b_valid         <= 1'b0;
            b_admit         <= 8'd0;
            b_refused       <= 8'd0;
            b_class         <= 2'd0;
            b_entry         <= 65'd0;
            a_valid         <= 1'b0;
            a_dest          <= 8'd0;
            a_class         <= 2'd0;
            a_notready      <= 1'b0;
            a_has_cells     <= 1'b0;
            a_entry         <= 65'd0;
            a_chain         <= 29'd0;
            threshold       <= 12'd0;
            a_limit         <= 13'd0;
            b_cells         <= 29'd0;
            b_has_cells     <= 1'b0;
            adm_msg_valid   <= 1'b0;
            adm_msg         <= 35'd0;
            ev_ing_nocell   <= 1'b0;
            ev_ing_notready <= 1'b0;
        end else begin
            ev_ing_nocell   <= 1'b0;
            ev_ing_notready <= 1'b0;

            // shared threshold, one cycle behind free_cells
            threshold <= {1'b0, cfg_reserve_cells} + {1'b0, free_cells >> cfg_alpha_shift};

            // stage 1, match the result to its frame
            // results without cells finish here, one per cycle
            // Stage registers load in every cycle and are read only under
            // their valid, so the start decision drives no wide enable.
            a_valid <= adm_start && has_cells;
            a_dest      <= r_dest;
            a_class     <= r_class;
            a_notready  <= r_notready;
            a_has_cells <= has_cells;
            a_limit     <= {1'b0, threshold} - {6'd0, e_cells};
            a_entry     <= {e_cells, pend_head[75:29], pend_head[10:0]};
            a_chain     <= pend_head[28:0];
            if (adm_start) begin
                result_seq      <= result_seq + 10'd1;
                ev_ing_notready <= r_notready;
                ev_ing_nocell   <= !has_cells && !r_notready;
            end

            // stage 2, admit
            adm_busy    <= a_valid;
            b_valid     <= a_valid;
            b_class     <= a_class;
            b_entry     <= a_entry;
            b_cells     <= a_chain;
            b_has_cells <= a_has_cells;
            b_admit     <= admitted;
            b_refused   <= (a_has_cells && !a_notready) ? (a_dest & ~admit) : 8'd0;

            // Stage 3, enqueue and report. No frame reaches this stage while
            // a message is waiting, so the message is loaded whenever none is.
            if (!adm_msg_valid)
                adm_msg <= {b_shared ? OP_SET : OP_FREE, b_cells[10:0], b_cells[21:11],
                            b_cells[28:22], b_shared ? b_copies : 4'd0};

            if (flush)
                adm_msg_valid <= 1'b0;
            else if (b_valid && (b_shared || b_free))
                adm_msg_valid <= 1'b1;
            else if (adm_take)
                adm_msg_valid <= 1'b0;
        end
    end

    // Refused copies leave as a decode of the stage 2 registers, which the
    // statistics take through two flops of their own. A copy refused in the
    // cycle before a core reset is counted, and b_valid is cleared by the
    // reset, so no copy is reported twice.
    always @(*) begin
        ev_cong_drop = 32'd0;
        for (i1 = 0; i1 < 8; i1 = i1 + 1)
            ev_cong_drop[{i1[2:0], b_class}] = b_valid && b_refused[i1];
    end

    // =====================================================================
    //  Frames lost to a core reset
    // =====================================================================
    // A core reset loses a frame from the edge at which the input register
    // takes its end until its copies reach a port's enqueue register, where
    // the port counts them. A frame whose result is taken without cells
    // stays counted here for that edge too, because its ev_ing_nocell or
    // ev_ing_notready pulse is cleared by a reset after it. The parts of the
    // count for a reset after each edge are sampled through two flops and
    // held from the cycle in which stop rises, so no sample taken after the
    // reset starts is kept. The sum is reported when stop falls. Only
    // por_core clears these registers.
    reg [9:0] lost_waiting;
    reg [1:0] lost_moving;
    reg       lost_stop;
    reg       lost_stop_last;

    wire bus_end      = ing_valid && ing_eop;
    wire admit_counts = a_valid && !a_notready;

    wire [9:0] lost_total = lost_waiting + {8'd0, lost_moving};

    wire [11:0] lost_sync;

    atw_sync_bits #(.WIDTH(12)) u_lost (
        .clk(core_clk), .rst(por_core),
        .d({frame_seq - result_seq,
            {1'b0, frame_end} + {1'b0, bus_end} + {1'b0, admit_counts}}),
        .q(lost_sync)
    );

    always @(posedge core_clk or posedge por_core) begin
        if (por_core) begin
            lost_waiting       <= 10'd0;
            lost_moving        <= 2'd0;
            lost_stop          <= 1'b0;
            lost_stop_last     <= 1'b0;
            ev_ing_reset       <= 1'b0;
            ev_ing_reset_count <= 10'd0;
        end else begin
            lost_stop      <= core_stopping;
            lost_stop_last <= lost_stop;
            ev_ing_reset   <= 1'b0;
            if (lost_stop_last && !lost_stop) begin
                ev_ing_reset       <= lost_total != 10'd0;
                ev_ing_reset_count <= lost_total;
            end
            if (!lost_stop) begin
                lost_waiting <= lost_sync[11:2];
                lost_moving  <= lost_sync[1:0];
            end
        end
    end

    // =====================================================================
    //  Release messages
    // =====================================================================
    // The port to be taken next is picked a cycle ahead into a register, and
    // a two-entry stage in front of the release queue accepts from
    // registers only, so no message path runs from one port through the
    // pick to another port's take in one cycle. Admission messages come
    // first and then the lowest port. A port holds at most one message.
    reg  [7:0]  rel_next;
    reg         rel_main_valid;
    reg  [34:0] rel_main;
    reg         rel_spare_valid;
    reg  [34:0] rel_spare;
    reg  [30:0] port_pick;
    reg  [7:0]  pick_all;
    reg  [7:0]  pick_rest;
    reg  [7:0]  rel_next_d;
    reg  [30:0] port_picked [0:7];
    integer     i7, i8;

    // The release logic sees the flush one cycle late, from a register of
    // its own, because live fans out to most of the unit. A message taken in
    // the first cycle of a flush is dropped with the others.
    (* keep *)
    reg rel_live;

    always @(posedge core_clk or posedge rst_core)
        if (rst_core)
            rel_live <= 1'b0;
        else
            rel_live <= live;

    wire rel_load  = rel_live && !rel_spare_valid;
    wire port_turn = !adm_msg_valid && rel_load;

    // The next pick is formed from registers twice, with and without the
    // port taken now, and the take only selects between them. Through the
    // priority chain the take was the worst path into the clears of
    // port_picked.
    always @(*) begin
        adm_take  = adm_msg_valid && rel_load;
        port_take = port_turn ? rel_next : 8'd0;
        port_pick = 31'd0;
        for (i2 = 0; i2 < 8; i2 = i2 + 1)
            port_pick = port_pick | port_picked[i2];
        pick_all  = 8'd0;
        pick_rest = 8'd0;
        for (i7 = 7; i7 >= 0; i7 = i7 - 1) begin
            if (port_msg_valid[i7])
                pick_all = 8'd1 << i7;
            if (port_msg_valid[i7] && !rel_next[i7])
                pick_rest = 8'd1 << i7;
        end
        rel_next_d = port_turn ? pick_rest : pick_all;
    end

    // The message of the port picked next is copied into a register that
    // is cleared for every other port, so the pick is an OR. A waiting
    // message does not change, so the copy equals the message in the cycle
    // in which rel_next selects it. The copy has no reset because its
    // clear is synchronous and rel_next_d is low throughout a reset.
    always @(posedge core_clk)
        for (i8 = 0; i8 < 8; i8 = i8 + 1)
            port_picked[i8] <= (rel_next_d[i8] && rel_live) ? port_msg[i8] : 31'd0;

    wire        rel_in_valid = adm_take || (port_take != 8'd0);
    wire [34:0] rel_in       = adm_msg_valid ? adm_msg : {port_pick, 4'd0};

    always @(posedge core_clk or posedge rst_core) begin
        if (rst_core) begin
            rel_next        <= 8'd0;
            rel_main_valid  <= 1'b0;
            rel_main        <= 35'd0;
            rel_spare_valid <= 1'b0;
            rel_spare       <= 35'd0;
        end else if (!rel_live) begin
            rel_next        <= 8'd0;
            rel_main_valid  <= 1'b0;
            rel_spare_valid <= 1'b0;
        end else begin
            rel_next <= rel_next_d;
            if (!rel_main_valid || rel_wr_ready) begin
                rel_main_valid  <= rel_spare_valid || rel_in_valid;
                rel_main        <= rel_spare_valid ? rel_spare : rel_in;
                rel_spare_valid <= 1'b0;
            end else if (rel_in_valid) begin
                rel_spare_valid <= 1'b1;
                rel_spare       <= rel_in;
            end
        end
    end

    assign rel_wr_en   = rel_main_valid && live;
    assign rel_wr_data = rel_main;

    // =====================================================================
    //  Read arbiter
    // =====================================================================
    wire [7:0]  rd_req;
    wire [12:0] rd_addr [0:7];
    wire [7:0]  rd_link;
    wire [7:0]  rd_eop;

    // request copies for the granted word
    reg  [12:0] addr_q [0:7];
    reg  [7:0]  link_q;
    reg  [7:0]  eop_q;
    reg         pick_valid;
    reg  [2:0]  pick_port;
    wire [7:0]  grant;

    atw_buf_arbiter u_arbiter (
        .clk    (core_clk),
        .rst    (rst_core),
        .rd_req (rd_req),
        .grant  (grant)
    );

    reg         r1_valid;
    reg  [2:0]  r1_port;
    reg  [12:0] r1_addr;
    reg         r1_link;
    reg         r1_eop;
    reg         r2_valid;
    reg  [2:0]  r2_port;
    reg  [7:0]  r2_hit;
    reg         r2_eop;
    reg         r3_valid;
    reg  [2:0]  r3_port;
    reg         r3_eop;
    reg  [7:0]  r4_hit;
    reg         r4_eop;

    always @(posedge core_clk or posedge rst_core) begin
        if (rst_core) begin
            link_q     <= 8'd0;
            eop_q      <= 8'd0;
            pick_valid <= 1'b0;
            pick_port  <= 3'd0;
            for (i5 = 0; i5 < 8; i5 = i5 + 1)
                addr_q[i5] <= 13'd0;
            r1_valid <= 1'b0;
            r1_port  <= 3'd0;
            r1_addr  <= 13'd0;
            r1_link  <= 1'b0;
            r1_eop   <= 1'b0;
            r2_valid <= 1'b0;
            r2_port  <= 3'd0;
            r2_hit   <= 8'd0;
            r2_eop   <= 1'b0;
            r3_valid <= 1'b0;
            r3_port  <= 3'd0;
            r3_eop   <= 1'b0;
            r4_hit   <= 8'd0;
            r4_eop   <= 1'b0;
        end else begin
            link_q <= rd_link;
            eop_q  <= rd_eop;
            for (i5 = 0; i5 < 8; i5 = i5 + 1)
                addr_q[i5] <= rd_addr[i5];

            pick_valid <= grant != 8'd0;
            pick_port  <= {|grant[7:4], |{grant[7:6], grant[3:2]},
                           |{grant[7], grant[5], grant[3], grant[1]}};

            // the granted word is still in addr_q in the cycle after the grant
            r1_valid <= pick_valid;
            r1_port  <= pick_port;
            r1_addr  <= addr_q[pick_port];
            r1_link  <= link_q[pick_port];
            r1_eop   <= eop_q[pick_port];
            r2_valid <= r1_valid;
            r2_port  <= r1_port;
            r2_hit   <= (r1_valid && r1_link) ? 8'd1 << r1_port : 8'd0;
            r2_eop   <= r1_eop;
            r3_valid <= r2_valid;
            r3_port  <= r2_port;
            r3_eop   <= r2_eop;
            r4_hit   <= r3_valid ? 8'd1 << r3_port : 8'd0;
            r4_eop   <= r3_eop;
        end
    end

    // =====================================================================
    //  Cell store and link copy
    // =====================================================================
    localparam READ_COPIES = 2;

    wire [128*READ_COPIES-1:0] st_rd_data;
    wire [READ_COPIES-1:0]     read_perr;
    wire [10:0]  link_rd_data;

    atw_buf_store #(.COPIES(READ_COPIES)) u_store (
        .clk     (core_clk),
        .wr_en   (st_wr_en),
        .wr_addr (st_wr_addr),
        .wr_data (st_wr_data),
        .rd_en   (r1_valid),
        .rd_addr (r1_addr),
        .rd_data (st_rd_data),
        .rd_perr (read_perr)
    );

    atw_ram_sdp #(.WIDTH(11), .DEPTH(2048), .ABITS(11)) u_link_core (
        .wr_clk  (pkt_clk),
        .wr_en   (link_wr_en),
        .wr_addr (link_wr_addr),
        .wr_data (link_wr_data),
        .rd_clk  (core_clk),
        .rd_rst  (1'b0),
        .rd_en   (r1_valid && r1_link),
        .rd_addr (r1_addr[12:2]),
        .rd_data (link_rd_data)
    );


    // =====================================================================
    //  Ports
    // =====================================================================
    generate
        for (p = 0; p < 8; p = p + 1) begin : g_port
            atw_buf_port u_port (
                .clk           (core_clk),
                .por           (por_core),
                .rst           (rst_core),
                .stopping      (core_stopping),
                .flush         (flush),
                .quantum0      (cfg_drr_quantum0),
                .quantum1      (cfg_drr_quantum1),
                .quantum2      (cfg_drr_quantum2),
                .enq           (b_valid && b_admit[p]),
                .enq_class     (b_class),
                .enq_entry     ({b_shared, b_entry}),
                .port_cells    (port_cells[p]),
                .class_full    (class_full[p]),
                .eg_req        (eg_req[p]),
                .eg_desc_valid (eg_desc_valid[p]),
                .eg_none       (eg_none[p]),
                .eg_len        (eg_len[12*p +: 12]),
                .eg_class      (eg_class[2*p +: 2]),
                .eg_in_port    (eg_in_port[3*p +: 3]),
                .eg_stamp      (eg_stamp[32*p +: 32]),
                .eg_qdepth     (eg_qdepth[16*p +: 16]),
                .eg_valid      (eg_valid[p]),
                .eg_ready      (eg_ready[p]),
                .eg_sop        (eg_sop[p]),
                .eg_eop        (eg_eop[p]),
                .eg_mod        (eg_mod[4*p +: 4]),
                .eg_data       (eg_data[128*p +: 128]),
                .eg_perr       (eg_perr[p]),
                .eg_head       (eg_head[11*p +: 11]),
                .rd_req        (rd_req[p]),
                .rd_addr       (rd_addr[p]),
                .rd_link       (rd_link[p]),
                .rd_eop        (rd_eop[p]),
                .rd_grant      (grant[p]),
                .ret_valid     (r4_hit[p]),
                .ret_data      (st_rd_data[128*(p*READ_COPIES/8) +: 128]),
                .ret_perr      (read_perr[p*READ_COPIES/8]),
                .ret_eop       (r4_eop),
                .link_valid    (r2_hit[p]),
                .link_data     (link_rd_data),
                .msg_valid     (port_msg_valid[p]),
                .msg           (port_msg[p]),
                .msg_take      (port_take[p]),
                .ev_flushed    (ev_queue_flush[p]),
                .ev_flushed_copies (ev_queue_flush_count[12*p +: 10])
            );
            assign ev_queue_flush_count[12*p+10 +: 2] = 2'd0;
            assign queue_cells[11*p +: 11] = port_cells[p];
        end
    endgenerate

    // =====================================================================
    //  Free cell count
    // =====================================================================
    reg [11:0] freed_core;
    always @(*) begin
        freed_core[11] = freed_gray_core[11];
        for (i6 = 10; i6 >= 0; i6 = i6 - 1)
            freed_core[i6] = freed_core[i6+1] ^ freed_gray_core[i6];
    end

    wire [11:0] cells_held = cells_taken - freed_core;
    wire [11:0] cells_free = TOTAL_CELLS - cells_held;

    always @(posedge core_clk or posedge rst_core) begin
        if (rst_core)
            free_cells <= 11'd0;
        else
            free_cells <= live_q ? cells_free[10:0] : 11'd0;
    end

    // Only the discard counts outlive a core_clk reset, and nothing in pkt_clk.
    wire unused_ok = &{1'b0, por_pkt, lk_flood, pf_empty, pf_full, pf_count, lk_full,
                      freelist_error, cells_free[11]};

endmodule
