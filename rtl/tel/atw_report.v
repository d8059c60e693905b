// =============================================================================
//  atw_report.v   Report builder, numbering and ordered buffer
// =============================================================================
module atw_report (
    input  wire        core_clk,
    input  wire        por_core,
    input  wire        rst_core,
    input  wire        bridge_clk,
    input  wire        por_bridge,
    input  wire        rst_bridge,

    // report requests
    input  wire        rq_valid,
    output wire        rq_ready,
    input  wire [2:0]  rq_port,
    input  wire        rq_slot,
    input  wire [1:0]  rq_type,
    input  wire [5:0]  rq_words,
    input  wire [31:0] rq_word2,

    // staging read, a row of four words
    output reg  [2:0]   rd_port,
    output reg          rd_slot,
    output reg  [2:0]   rd_row,
    input  wire [127:0] rd_data,

    output reg         rq_done,
    output reg  [2:0]  rq_done_port,
    output reg         rq_done_slot,

    // synchronized core reset, for the stage's request register
    output wire        rq_clear,

    // reports given up in the stage, each a drop with its own number
    input  wire [4:0]  rq_skip,
    input  wire [3:0]  rq_skip_postcard,

    // report output, bridge_clk
    output wire        rpt_valid,
    output wire [31:0] rpt_data,
    output wire        rpt_first,
    output wire        rpt_last,
    input  wire        rpt_ready,

    // admission closed for a bridge reset or a flush, core_clk
    output wire        rpt_closed,

    // statistics events
    output reg         ev_report_drop,
    output reg         ev_report_postcard
);

    localparam [13:0] BUFFER_WORDS = 14'd8192;

    // =========================================================================
    //  Resets
    // =========================================================================
    // The core side clears its pointers at once on rst_bridge or por_core.
    // The reader is cleared synchronously from reader_flush, at the third or
    // fourth bridge_clk edge, so that rpt_valid, rpt_last and the delivered
    // count never change at an arbitrary phase of bridge_clk. The drop
    // accounting survives a flush and is cleared only at power-up.
    wire buffer_rst_core;
    wire buffer_rst_bridge;
    wire count_rst_core;
    wire count_rst_bridge;

    atw_reset_sync u_buffer_rst_core (
        .clk(core_clk), .rst_in(rst_bridge | por_core), .rst_out(buffer_rst_core)
    );

    // rst_bridge already releases on a bridge_clk edge, so only por_core is
    // synchronized here, which lets the buffer reopen sooner.
    wire por_core_bridge;

    atw_reset_sync u_por_core_bridge (
        .clk(bridge_clk), .rst_in(por_core), .rst_out(por_core_bridge)
    );

    assign buffer_rst_bridge = rst_bridge | por_core_bridge;

    wire reader_flush;

    atw_sync_bits #(.WIDTH(1)) u_reader_flush (
        .clk(bridge_clk), .rst(1'b0), .d(buffer_rst_bridge), .q(reader_flush)
    );

    // The builder is cleared synchronously, at the third or fourth edge after
    // rst_core asserts, so that the commit pointer, the flush accounting and
    // the buffer writes never take a builder signal that changes at an
    // arbitrary phase of core_clk. rst_core releases on a core_clk edge, so a
    // two-stage reset synchronizer in front only keeps the synchronizer's
    // first flop apart from other flops that sample rst_core.
    wire builder_reset;
    wire builder_clear;

    atw_reset_sync #(.STAGES(2)) u_builder_reset (
        .clk(core_clk), .rst_in(rst_core), .rst_out(builder_reset)
    );

    atw_sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) u_builder_clear (
        .clk(core_clk), .rst(por_core), .d(builder_reset), .q(builder_clear)
    );

    assign rq_clear = builder_clear;

    // Reports given up count only while the builder runs, as its numbers do.
    wire [4:0] skip          = builder_clear ? 5'd0 : rq_skip;
    wire [3:0] skip_postcard = builder_clear ? 4'd0 : rq_skip_postcard;

    // drop accounting
    atw_reset_sync u_count_rst_core (
        .clk(core_clk), .rst_in(por_core | por_bridge), .rst_out(count_rst_core)
    );
    atw_reset_sync u_count_rst_bridge (
        .clk(bridge_clk), .rst_in(por_core | por_bridge), .rst_out(count_rst_bridge)
    );

    // =========================================================================
    //  Ordered buffer
    // =========================================================================
    // Four banks of 2,048 words, each four EBR side by side, so that every
    // bank's data is registered straight out of its EBR and the bank select
    // comes after that register. One 8,192-word array puts a four-way mux
    // between the EBR and its register, which missed 133 MHz on bridge_clk.
    // Address bits 1:0 select the bank, so that the builder writes four
    // consecutive words in one cycle.
    reg  [3:0]   write_en;
    reg  [10:0]  write_row;
    reg  [135:0] write_data;
    reg  [13:0] read_ptr;
    reg  [1:0]  read_bank_1;
    reg  [1:0]  read_bank_2;
    wire [33:0] bank_q [0:3];

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_bank
            atw_ram_sdp #(
                .WIDTH  (34),
                .DEPTH  (2048),
                .ABITS  (11),
                .OUTREG (1)
            ) u_bank (
                .wr_clk  (core_clk),
                .wr_en   (write_en[b]),
                .wr_addr (write_row),
                .wr_data (write_data[34*b +: 34]),
                .rd_clk  (bridge_clk),
                .rd_rst  (1'b0),
                .rd_en   (1'b1),
                .rd_addr (read_ptr[12:2]),
                .rd_data (bank_q[b])
            );
        end
    endgenerate

    always @(posedge bridge_clk) begin
        read_bank_1 <= read_ptr[1:0];
        read_bank_2 <= read_bank_1;
    end

    wire [33:0] ram_q = bank_q[read_bank_2];

    // =========================================================================
    //  Crossings
    // =========================================================================
    // Committed reports go to bridge_clk as a Gray count that steps once per
    // report end, at least two core cycles apart. The bridge side learns
    // each report's length from its word 0.
    reg  [11:0] commit_gray;
    wire [11:0] commit_gray_bridge;

    // Not reset, because the reader waits in reader_flush until it shows
    // the cleared count.
    atw_sync_bits #(.WIDTH(12)) u_commit_sync (
        .clk(bridge_clk), .rst(1'b0), .d(commit_gray), .q(commit_gray_bridge)
    );

    reg  [13:0] read_gray;
    wire [13:0] read_gray_core;

    atw_sync_bits #(.WIDTH(14)) u_read_sync (
        .clk(core_clk), .rst(buffer_rst_core), .d(read_gray), .q(read_gray_core)
    );

    reg  [11:0] delivered_gray;
    wire [11:0] delivered_gray_core;

    atw_sync_bits #(.WIDTH(12)) u_delivered_sync (
        .clk(core_clk), .rst(count_rst_core), .d(delivered_gray), .q(delivered_gray_core)
    );

    // buffer reset levels seen from core_clk
    reg  reader_stopped;
    wire flush_seen;
    wire reader_down;

    atw_sync_bits #(.WIDTH(2), .RESET_VALUE(2'b11)) u_flush_sync (
        .clk(core_clk), .rst(count_rst_core),
        .d({reader_stopped, buffer_rst_core}), .q({reader_down, flush_seen})
    );

    wire [13:0] read_bin_core;
    wire [11:0] delivered_bin_core;

    genvar i;
    generate
        for (i = 0; i < 14; i = i + 1) begin : g_read_bin
            assign read_bin_core[i] = ^read_gray_core[13:i];
        end
        for (i = 0; i < 12; i = i + 1) begin : g_delivered_bin
            assign delivered_bin_core[i] = ^delivered_gray_core[11:i];
        end
    endgenerate

    // =========================================================================
    //  Flush accounting, core_clk
    // =========================================================================
    // A flush is settled seven cycles after both sides are seen in it. The
    // reader has then stopped, and its delivered count has passed its
    // synchronizer and the two registers below. Every report committed before
    // the flush and not delivered is then owed as a drop.
    reg         flush_prev;
    reg  [2:0]  settle_wait;
    reg  [11:0] committed_total;
    reg  [11:0] flushed_total;
    reg  [11:0] drops_owed;

    reg         closed;
    reg  [11:0] delivered_bin;
    reg  [11:0] outstanding;
    wire        settle = (settle_wait == 3'd1);
    wire        flushing = flush_seen && reader_down;

    assign rpt_closed = closed;

    // builder signals used here
    reg         commit_due;
    wire        commit_step;
    wire        drop_now;
    wire        cut_end;

    // Owed drops pause while the builder is cleared and resume after it. The
    // drop pulse is cleared only by por_core, so none of them is lost at a
    // core reset.
    wire        drain = (drops_owed != 12'd0) && !drop_now && !builder_clear;

    always @(posedge core_clk or posedge count_rst_core) begin
        if (count_rst_core) begin
            flush_prev      <= 1'b1;
            closed          <= 1'b1;
            delivered_bin   <= 12'd0;
            outstanding     <= 12'd0;
            settle_wait     <= 3'd0;
            committed_total <= 12'd0;
            flushed_total   <= 12'd0;
            drops_owed      <= 12'd0;
        end else begin
            flush_prev    <= flushing;
            closed        <= flush_seen || reader_down || (settle_wait != 3'd0);
            delivered_bin <= delivered_bin_core;
            outstanding   <= committed_total - delivered_bin - flushed_total;

            if (flushing && !flush_prev)
                settle_wait <= 3'd7;
            else if (settle_wait != 3'd0)
                settle_wait <= settle_wait - 3'd1;

            if (commit_step)
                committed_total <= committed_total + 12'd1;

            if (settle)
                flushed_total <= flushed_total + outstanding;

            drops_owed <= drops_owed + (settle ? outstanding : 12'd0)
                        + {11'd0, cut_end} + {7'd0, skip} - {11'd0, drain};
        end
    end

    // A request refused while the flush accounting is still held by a
    // power-up reset must be counted too, so the drop pulse is on por_core.
    always @(posedge core_clk or posedge por_core) begin
        if (por_core)
            ev_report_drop <= 1'b0;
        else
            ev_report_drop <= drop_now || drain;
    end

    // =========================================================================
    //  Commit pointer, core_clk
    // =========================================================================
    // A report commits one cycle after its last row is written. A core reset
    // clears the staging rows at any phase, and a row taken from them after
    // the assertion reaches the step at the fourth edge at the earliest, when
    // builder_clear already holds it.
    reg  [13:0] commit_ptr;
    reg  [11:0] commit_count;
    reg  [5:0]  write_length;
    reg  [5:0]  commit_length;

    wire [11:0] commit_count_next = commit_count + 12'd1;

    assign commit_step = commit_due && !builder_clear;

    always @(posedge core_clk or posedge buffer_rst_core) begin
        if (buffer_rst_core) begin
            commit_ptr   <= 14'd0;
            commit_count <= 12'd0;
            commit_gray  <= 12'd0;
        end else if (commit_step) begin
            commit_ptr   <= commit_ptr + {8'd0, commit_length};
            commit_count <= commit_count_next;
            commit_gray  <= commit_count_next ^ (commit_count_next >> 1);
        end
    end

    // =========================================================================
    //  Builder, core_clk
    // =========================================================================
    // The builder reads a row of four words per cycle, so a report of L words
    // holds it for L/4 cycles. Each row meets its staging data three cycles
    // later in the write stage, and words 0 to 2 of the first row come from
    // the request there. Only por_core clears it at once. The flags are
    // cleared by builder_clear, and the fields are loaded before a flag that
    // uses them is set.
    reg         busy;
    reg         at_end;
    reg  [2:0]  end_row;
    reg  [10:0] read_row;
    reg  [31:0] next_number;
    reg         restart;
    reg  [13:0] reserve_end;
    reg  [13:0] free_words;
    reg         resync;

    // request fields, kept from the take to the first row's write
    reg  [1:0]  kind;
    reg         restart_flag;
    reg  [5:0]  length;
    reg  [31:0] number;
    reg  [31:0] word2;
    reg  [1:0]  kind_mid,         kind_late;
    reg         restart_flag_mid, restart_flag_late;
    reg  [5:0]  length_mid,       length_late;
    reg  [31:0] number_mid,       number_late;
    reg  [31:0] word2_mid,        word2_late;

    // rows on their way to the write stage, one per cycle
    reg         row_valid_1, row_valid_2, row_valid_3;
    reg         row_first_1, row_first_2, row_first_3;
    reg         row_last_1,  row_last_2,  row_last_3;
    reg  [10:0] row_addr_1,  row_addr_2,  row_addr_3;
    reg         write_cut;
    reg         write_commit;

    wire in_flight = busy || row_valid_1 || row_valid_2 || row_valid_3 || write_commit ||
                     commit_due;

    // A report that was in flight when admission closed is not committed,
    // and the reservation returns to the commit pointer only once the
    // builder is empty, so a request waits until then.
    assign rq_ready = !builder_clear && !resync && (!busy || at_end);

    wire take  = rq_valid && rq_ready;
    wire fits  = !closed && ({8'd0, rq_words} <= free_words);
    wire admit = take && fits;

    // postcards given up in the stage count in REPORT_POSTCARD one a cycle
    reg  [7:0] postcards_owed;
    wire       postcard_take = take && (rq_type == 2'd2);

    wire row_cut = closed || (write_cut && !row_first_3);

    // the row before the last, 0 to 6 for 2 to 8 rows, where 32 words wrap
    // bits 4:2 to 6
    wire [2:0] row_before_end = rq_words[4:2] - 3'd2;

    assign drop_now = take && !fits;
    assign cut_end  = row_valid_3 && row_last_3 && row_cut;

    // The reservation ends where the next report will start. It steps at
    // admission and returns to the commit pointer whenever the builder is
    // empty with no commit pending, which also undoes a cut report, a flush
    // and rst_core. It is not reset, so that a request in the first cycle
    // after rst_core sees the real value.
    always @(posedge core_clk) begin
        if (admit)
            reserve_end <= reserve_end + {8'd0, rq_words};
        else if (!in_flight)
            reserve_end <= commit_ptr;
    end

    // Free space is one cycle old, which can only understate it, because an
    // admitted report holds the builder for at least two cycles. Adding
    // 8,192 to a 14-bit value is an inversion of its top bit.
    reg [13:0] read_bin;

    always @(posedge core_clk) begin
        read_bin   <= read_bin_core;
        free_words <= (read_bin - reserve_end) ^ BUFFER_WORDS;
    end

    // read stage flags
    always @(posedge core_clk or posedge por_core) begin
        if (por_core) begin
            busy               <= 1'b0;
            at_end             <= 1'b0;
            next_number        <= 32'd0;
            restart            <= 1'b1;
            resync             <= 1'b0;
            rq_done            <= 1'b0;
            ev_report_postcard <= 1'b0;
            postcards_owed     <= 8'd0;
        end else if (builder_clear) begin
            busy               <= 1'b0;
            at_end             <= 1'b0;
            next_number        <= 32'd0;
            restart            <= 1'b1;
            resync             <= 1'b0;
            rq_done            <= 1'b0;
            ev_report_postcard <= 1'b0;
            postcards_owed     <= 8'd0;
        end else begin
            rq_done            <= 1'b0;
            at_end             <= 1'b0;
            resync             <= in_flight && (resync || closed);
            ev_report_postcard <= postcard_take || (postcards_owed != 8'd0);
            postcards_owed     <= postcards_owed + {4'd0, skip_postcard} -
                                  {7'd0, (postcards_owed != 8'd0) && !postcard_take};

            if (busy) begin
                if (rd_row == end_row) begin
                    at_end  <= 1'b1;
                    rq_done <= 1'b1;
                end
                if (at_end)
                    busy <= 1'b0;
            end

            next_number <= next_number + {26'd0, {5'd0, take} + {1'b0, skip}};

            if (take) begin
                if (fits) begin
                    busy    <= 1'b1;
                    restart <= 1'b0;
                end else begin
                    rq_done <= 1'b1;
                end
            end
        end
    end

    // read stage fields
    always @(posedge core_clk or posedge por_core) begin
        if (por_core) begin
            end_row      <= 3'd0;
            read_row     <= 11'd0;
            kind         <= 2'd0;
            restart_flag <= 1'b0;
            length       <= 6'd0;
            number       <= 32'd0;
            word2        <= 32'd0;
            rd_port      <= 3'd0;
            rd_slot      <= 1'b0;
            rd_row       <= 3'd0;
            rq_done_port <= 3'd0;
            rq_done_slot <= 1'b0;
        end else begin
            if (busy) begin
                rd_row   <= rd_row + 3'd1;
                read_row <= read_row + 11'd1;
                if (rd_row == end_row) begin
                    rq_done_port <= rd_port;
                    rq_done_slot <= rd_slot;
                end
            end

            if (take) begin
                if (fits) begin
                    end_row      <= row_before_end;
                    read_row     <= reserve_end[12:2];
                    kind         <= rq_type;
                    restart_flag <= restart;
                    length       <= rq_words;
                    number       <= next_number;
                    word2        <= rq_word2;
                    rd_port      <= rq_port;
                    rd_slot      <= rq_slot;
                    rd_row       <= 3'd0;
                end else begin
                    rq_done_port <= rq_port;
                    rq_done_slot <= rq_slot;
                end
            end
        end
    end

    // The request fields stay put for at least two cycles after the take,
    // so two copies a cycle apart bring them to the first row's write.
    always @(posedge core_clk or posedge por_core) begin
        if (por_core) begin
            kind_mid          <= 2'd0;
            restart_flag_mid  <= 1'b0;
            length_mid        <= 6'd0;
            number_mid        <= 32'd0;
            word2_mid         <= 32'd0;
            kind_late         <= 2'd0;
            restart_flag_late <= 1'b0;
            length_late       <= 6'd0;
            number_late       <= 32'd0;
            word2_late        <= 32'd0;
        end else begin
            kind_mid          <= kind;
            restart_flag_mid  <= restart_flag;
            length_mid        <= length;
            number_mid        <= number;
            word2_mid         <= word2;
            kind_late         <= kind_mid;
            restart_flag_late <= restart_flag_mid;
            length_late       <= length_mid;
            number_late       <= number_mid;
            word2_late        <= word2_mid;
        end
    end

    // row flags, matched to the three-cycle staging read
    always @(posedge core_clk or posedge por_core) begin
        if (por_core) begin
            row_valid_1 <= 1'b0;
            row_valid_2 <= 1'b0;
            row_valid_3 <= 1'b0;
        end else if (builder_clear) begin
            row_valid_1 <= 1'b0;
            row_valid_2 <= 1'b0;
            row_valid_3 <= 1'b0;
        end else begin
            row_valid_1 <= busy;
            row_valid_2 <= row_valid_1;
            row_valid_3 <= row_valid_2;
        end
    end

    always @(posedge core_clk or posedge por_core) begin
        if (por_core) begin
            row_first_1 <= 1'b0;
            row_first_2 <= 1'b0;
            row_first_3 <= 1'b0;
            row_last_1  <= 1'b0;
            row_last_2  <= 1'b0;
            row_last_3  <= 1'b0;
            row_addr_1  <= 11'd0;
            row_addr_2  <= 11'd0;
            row_addr_3  <= 11'd0;
        end else begin
            row_first_1 <= (rd_row == 3'd0);
            row_last_1  <= at_end;
            row_addr_1  <= read_row;
            row_first_2 <= row_first_1;
            row_last_2  <= row_last_1;
            row_addr_2  <= row_addr_1;
            row_first_3 <= row_first_2;
            row_last_3  <= row_last_2;
            row_addr_3  <= row_addr_2;
        end
    end

    // write stage flags
    always @(posedge core_clk or posedge por_core) begin
        if (por_core) begin
            write_cut    <= 1'b0;
            write_en     <= 4'd0;
            write_commit <= 1'b0;
            commit_due   <= 1'b0;
        end else if (builder_clear) begin
            write_cut    <= 1'b0;
            write_en     <= 4'd0;
            write_commit <= 1'b0;
            commit_due   <= 1'b0;
        end else begin
            if (row_valid_3)
                write_cut <= row_cut;
            write_en     <= {4{row_valid_3 && !row_cut}};
            write_commit <= row_valid_3 && row_last_3 && !row_cut;
            commit_due   <= write_commit;
        end
    end

    // write stage fields
    wire [31:0] header = {8'hA5, 6'd0, kind_late, 7'd0, restart_flag_late, 2'd0, length_late};

    always @(posedge core_clk or posedge por_core) begin
        if (por_core) begin
            write_row     <= 11'd0;
            write_data    <= 136'd0;
            write_length  <= 6'd0;
            commit_length <= 6'd0;
        end else begin
            write_row     <= row_addr_3;
            write_data    <= {1'b0, row_last_3, rd_data[127:96],
                              2'b00, row_first_3 ? word2_late  : rd_data[95:64],
                              2'b00, row_first_3 ? number_late : rd_data[63:32],
                              row_first_3, 1'b0, row_first_3 ? header : rd_data[31:0]};
            if (row_valid_3 && row_first_3)
                write_length  <= length_late;
            commit_length <= write_length;
        end
    end

    // =========================================================================
    //  Reader, bridge_clk
    // =========================================================================
    // The RAM read takes two cycles and is never stalled, so the hold FIFO
    // reserves a place for every read in flight.
    reg         fetch_1;
    reg         fetch_2;
    reg         reading;
    reg         length_known;
    reg  [5:0]  fetched;
    reg  [5:0]  report_length;
    reg  [11:0] start_count;
    reg  [11:0] start_gray;

    reg  [33:0] hold [0:3];
    reg  [1:0]  hold_wr;
    reg  [1:0]  hold_rd;
    reg  [2:0]  hold_count;

    wire [33:0] hold_head = hold[hold_rd];
    wire        pop       = rpt_valid && rpt_ready;
    wire [2:0]  hold_busy = hold_count + {2'd0, fetch_1} + {2'd0, fetch_2};
    wire        room      = (hold_busy < 3'd4);
    wire        report_waiting = (start_gray != commit_gray_bridge);

    wire fetch = room && (reading ? (!length_known || (fetched != report_length))
                                  : report_waiting);

    wire [13:0] read_next        = read_ptr + 14'd1;
    wire [11:0] start_count_next = start_count + 12'd1;

    // reader_stopped rises at the first cleared edge, the last one at which
    // the port can take a word, and tells core_clk that the count has stopped
    always @(posedge bridge_clk) begin
        if (reader_flush) begin
            read_ptr       <= 14'd0;
            read_gray      <= 14'd0;
            fetch_1        <= 1'b0;
            fetch_2        <= 1'b0;
            reading        <= 1'b0;
            length_known   <= 1'b0;
            fetched        <= 6'd0;
            report_length  <= 6'd0;
            start_count    <= 12'd0;
            start_gray     <= 12'd0;
            hold_wr        <= 2'd0;
            hold_rd        <= 2'd0;
            hold_count     <= 3'd0;
            reader_stopped <= 1'b1;
        end else begin
            reader_stopped <= 1'b0;

            fetch_1 <= fetch;
            fetch_2 <= fetch_1;

            if (fetch) begin
                read_ptr  <= read_next;
                read_gray <= read_next ^ (read_next >> 1);
                if (!reading) begin
                    reading      <= 1'b1;
                    length_known <= 1'b0;
                    fetched      <= 6'd1;
                    start_count  <= start_count_next;
                    start_gray   <= start_count_next ^ (start_count_next >> 1);
                end else begin
                    fetched <= fetched + 6'd1;
                    if (length_known && fetched == report_length - 6'd1)
                        reading <= 1'b0;
                end
            end

            // word 0 gives the length, two cycles after its fetch
            if (fetch_2 && ram_q[33]) begin
                report_length <= ram_q[5:0];
                length_known  <= 1'b1;
            end

            if (fetch_2)
                hold_wr <= hold_wr + 2'd1;
            if (pop)
                hold_rd <= hold_rd + 2'd1;
            hold_count <= hold_count + {2'd0, fetch_2} - {2'd0, pop};
        end
    end

    always @(posedge bridge_clk)
        if (fetch_2)
            hold[hold_wr] <= ram_q;

    assign rpt_valid = (hold_count != 3'd0);
    assign rpt_data  = hold_head[31:0];
    assign rpt_first = hold_head[33];
    assign rpt_last  = hold_head[32];

    // delivered reports, kept through a flush
    reg [11:0] delivered_count;

    wire [11:0] delivered_next = delivered_count + 12'd1;

    always @(posedge bridge_clk or posedge count_rst_bridge) begin
        if (count_rst_bridge) begin
            delivered_count <= 12'd0;
            delivered_gray  <= 12'd0;
        end else if (pop && rpt_last) begin
            delivered_count <= delivered_next;
            delivered_gray  <= delivered_next ^ (delivered_next >> 1);
        end
    end

endmodule
