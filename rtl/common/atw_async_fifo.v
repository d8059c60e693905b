// =============================================================================
//  atw_async_fifo.v   Dual-clock FIFO with Gray pointers and flush options
// =============================================================================
module atw_async_fifo #(
    parameter        WIDTH     = 32,
    parameter        ABITS     = 4,
    parameter        HIGH      = 0,
    parameter [39:0] FLUSH     = "JOINT",
    parameter [1:0]  OWN_ASYNC = 2'b00
) (
    input  wire             wr_clk,
    input  wire             wr_rst,
    input  wire             wr_flush,
    input  wire             wr_en,
    input  wire [WIDTH-1:0] wr_data,
    output wire             wr_ready,
    output wire [ABITS:0]   wr_used,
    output wire             wr_far,

    input  wire             rd_clk,
    input  wire             rd_rst,
    input  wire             rd_flush,
    input  wire             rd_en,
    output wire [WIDTH-1:0] rd_data,
    output wire             rd_valid,
    output wire             rd_far
);

    localparam        DEPTH      = 1 << ABITS;
    localparam [39:0] JOINT_NAME = "JOINT";
    localparam [39:0] SYNC_NAME  = "SYNC";
    localparam [39:0] HOLD_NAME  = "HOLD";
    localparam        SYNC       = (FLUSH == SYNC_NAME);
    localparam        HOLD       = (FLUSH == HOLD_NAME);

    // A compare against a constant is built bit by bit, from bit 0 up, so
    // that it takes a few LUTs instead of a carry chain.
    function below;
        input [ABITS:0] value;
        input [ABITS:0] limit;
        integer b;
        begin
            below = 1'b0;
            for (b = 0; b <= ABITS; b = b + 1)
                below = limit[b] ? (!value[b] || below) : (!value[b] && below);
        end
    endfunction

    // asynchronous clear, synchronous flush, write stop and read mask
    /* verilator lint_off SYNCASYNCNET */
    wire w_arst;
    wire r_arst;
    /* verilator lint_on SYNCASYNCNET */
    wire w_clear;
    wire r_clear;
    wire w_stop;
    wire r_mask;

    generate
        // -----------------------------------------------------------------
        //  Hold levels, one per side
        // -----------------------------------------------------------------
        // Each side is cleared asynchronously by its own reset only, which
        // must be released in its own clock, and flushed synchronously by
        // its own flush input, so no reset crosses.
        //
        // A side that clears its pointer raises its hold at the same edge,
        // but the two synchronizers on the far side can resolve a cycle
        // apart, so a read fetched from a pointer caught in its jump can be
        // registered before the far level is seen. rd_valid is therefore
        // masked by the far level, and the flush clears the read that it
        // hides. The far level must reach its first flop no later than one
        // read cycle after the pointer that it covers.
        if (HOLD) begin : g_hold
            wire w_hold;
            wire r_hold;
            wire w_far;
            wire r_far;

            atw_fifo_hold u_write (
                .clk(wr_clk), .rst(wr_rst), .flush(wr_flush),
                .far_hold(r_hold), .hold(w_hold), .far(w_far)
            );

            atw_fifo_hold u_read (
                .clk(rd_clk), .rst(rd_rst), .flush(rd_flush),
                .far_hold(w_hold), .hold(r_hold), .far(r_far)
            );

            assign w_arst  = wr_rst;
            assign r_arst  = rd_rst;
            assign w_clear = wr_flush || w_hold || w_far;
            assign r_clear = rd_flush || r_hold || r_far;
            assign w_stop  = w_clear;
            assign r_mask  = r_far;
            assign wr_far  = w_far;
            assign rd_far  = r_far;

        // -----------------------------------------------------------------
        //  Joint reset
        // -----------------------------------------------------------------
        // Either reset empties both sides, and the write side accepts
        // nothing until the read side has also left reset. JOINT clears both
        // sides at once. SYNC takes the joint reset through each side's
        // reset synchronizer and two more flops and flushes synchronously,
        // and OWN_ASYNC bit 0 (write) or bit 1 (read) lets that side's own
        // reset also clear it at once. The read clock must then not be more
        // than twice as slow as the write clock.
        end else begin : g_joint
            wire fifo_rst = wr_rst | rd_rst;
            wire w_rst;
            /* verilator lint_off SYNCASYNCNET */
            wire r_rst;
            /* verilator lint_on SYNCASYNCNET */
            wire r_rst_in_w;
            wire w_flush;
            wire r_flush;

            atw_reset_sync u_wrst (.clk(wr_clk), .rst_in(fifo_rst), .rst_out(w_rst));
            atw_reset_sync u_rrst (.clk(rd_clk), .rst_in(fifo_rst), .rst_out(r_rst));

            if (SYNC) begin : g_sync_flush
                assign w_arst = OWN_ASYNC[0] ? wr_rst : 1'b0;
                assign r_arst = OWN_ASYNC[1] ? rd_rst : 1'b0;
                assign w_stop = w_flush || r_rst_in_w;

                atw_sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) u_wflush (
                    .clk(wr_clk), .rst(w_arst), .d(w_rst), .q(w_flush)
                );
                atw_sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) u_rflush (
                    .clk(rd_clk), .rst(r_arst), .d(r_rst), .q(r_flush)
                );
            end else begin : g_async_flush
                assign w_arst  = w_rst;
                assign r_arst  = r_rst;
                assign w_stop  = w_rst || r_rst_in_w;
                assign w_flush = 1'b0;
                assign r_flush = 1'b0;
            end

            /* verilator lint_off SYNCASYNCNET */
            atw_sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) u_rrst_w (
                .clk(wr_clk), .rst(SYNC ? w_arst : fifo_rst),
                .d(SYNC ? r_flush : r_rst), .q(r_rst_in_w)
            );
            /* verilator lint_on SYNCASYNCNET */

            assign w_clear = w_flush;
            assign r_clear = r_flush;
            assign r_mask  = r_flush;
            assign wr_far  = 1'b0;
            assign rd_far  = 1'b0;
        end
    endgenerate

`ifndef SYNTHESIS
    initial
        if (FLUSH != JOINT_NAME && !SYNC && !HOLD)
            $display("ERROR atw_async_fifo %m: FLUSH must be JOINT, SYNC or HOLD");

    always @(posedge wr_clk)
        if (!HOLD && wr_flush)
            $display("ERROR atw_async_fifo %m: wr_flush is taken in HOLD only, at %0t", $time);

    always @(posedge rd_clk)
        if (!HOLD && rd_flush)
            $display("ERROR atw_async_fifo %m: rd_flush is taken in HOLD only, at %0t", $time);
`endif

    // ---------------------------------------------------------------------
    //  Storage
    // ---------------------------------------------------------------------
    reg [WIDTH-1:0] mem [0:DEPTH-1];
    reg [WIDTH-1:0] rd_q;

    reg  [ABITS:0] wr_bin;
    reg  [ABITS:0] wr_gray;
    reg  [ABITS:0] rd_bin;
    reg  [ABITS:0] rd_gray_r;

    // ---------------------------------------------------------------------
    //  Write side
    // ---------------------------------------------------------------------
    wire [ABITS:0] rd_gray_w;
    wire           push;

    atw_sync_bits #(.WIDTH(ABITS+1)) u_rptr (
        .clk(wr_clk), .rst(w_arst), .d(rd_gray_r), .q(rd_gray_w)
    );

    genvar i;
    generate
        if (HIGH == 0) begin : g_full
            wire [ABITS:0] rd_bin_w;

            for (i = 0; i <= ABITS; i = i + 1) begin : g_rbin
                assign rd_bin_w[i] = ^rd_gray_w[ABITS:i];
            end

            wire [ABITS:0] used_w = wr_bin - rd_bin_w;
            wire full = used_w[ABITS];

            assign wr_ready = !full && !w_stop;
            assign wr_used  = used_w;
            assign push     = wr_en && wr_ready;
        end else begin : g_room
            localparam [ABITS:0] HIGH_LEVEL = HIGH;

            // The pointer, fill count and flag are registered in turn, so
            // no path from the pointer synchronizer reaches the writer in one
            // cycle. A writer that registers the flag once more can still
            // land five writes after the count it was formed from, so HIGH
            // must stay at least five below the depth.

            // A held side keeps decoding the far pointer through its flush,
            // and only its write stop takes the room flag away.
            wire level_clear = HOLD ? 1'b0 : w_clear;

            reg [ABITS:0] rd_bin_w;
            reg [ABITS:0] level;
            reg           room;
            integer       k;

            // decoded pointer, fill count and room flag, one register each
            always @(posedge wr_clk or posedge w_arst) begin
                if (w_arst) begin
                    rd_bin_w <= {(ABITS+1){1'b0}};
                    level    <= {(ABITS+1){1'b0}};
                    room     <= 1'b0;
                end else if (level_clear) begin
                    rd_bin_w <= {(ABITS+1){1'b0}};
                    level    <= {(ABITS+1){1'b0}};
                    room     <= 1'b0;
                end else begin
                    for (k = 0; k <= ABITS; k = k + 1)
                        rd_bin_w[k] <= ^(rd_gray_w >> k);
                    level <= wr_bin - rd_bin_w;
                    room  <= !w_stop && below(level, HIGH_LEVEL);
                end
            end

            assign wr_ready = room;
            assign wr_used  = level;
            assign push     = wr_en && !w_stop;
        end
    endgenerate

    wire [ABITS:0] wr_bin_next = wr_bin + 1'b1;

    always @(posedge wr_clk)
        if (push)
            mem[wr_bin[ABITS-1:0]] <= wr_data;

    always @(posedge wr_clk or posedge w_arst) begin
        if (w_arst) begin
            wr_bin  <= {(ABITS+1){1'b0}};
            wr_gray <= {(ABITS+1){1'b0}};
        end else if (w_clear) begin
            wr_bin  <= {(ABITS+1){1'b0}};
            wr_gray <= {(ABITS+1){1'b0}};
        end else if (push) begin
            wr_bin  <= wr_bin_next;
            wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
        end
    end

    // ---------------------------------------------------------------------
    //  Read side, show-ahead
    // ---------------------------------------------------------------------
    wire [ABITS:0] wr_gray_r;
    reg            out_valid;

    atw_sync_bits #(.WIDTH(ABITS+1)) u_wptr (
        .clk(rd_clk), .rst(r_arst), .d(wr_gray), .q(wr_gray_r)
    );

    // A held side fetches nothing while it is flushed. A joint flush lets
    // the fetch load rd_q, which its clear of out_valid hides.
    wire empty = (rd_gray_r == wr_gray_r);
    wire fetch = !empty && (!out_valid || rd_en) && !(HOLD && r_clear);
    wire [ABITS:0] rd_bin_next = rd_bin + 1'b1;

    always @(posedge rd_clk)
        if (fetch)
            rd_q <= mem[rd_bin[ABITS-1:0]];

    always @(posedge rd_clk or posedge r_arst) begin
        if (r_arst) begin
            rd_bin    <= {(ABITS+1){1'b0}};
            rd_gray_r <= {(ABITS+1){1'b0}};
            out_valid <= 1'b0;
        end else if (r_clear) begin
            rd_bin    <= {(ABITS+1){1'b0}};
            rd_gray_r <= {(ABITS+1){1'b0}};
            out_valid <= 1'b0;
        end else begin
            if (fetch) begin
                rd_bin    <= rd_bin_next;
                rd_gray_r <= rd_bin_next ^ (rd_bin_next >> 1);
            end
            if (fetch)
                out_valid <= 1'b1;
            else if (rd_en)
                out_valid <= 1'b0;
        end
    end

    assign rd_data  = rd_q;
    assign rd_valid = out_valid && !r_mask;

endmodule
