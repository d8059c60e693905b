// =============================================================================
//  atw_async_fifo.v   Dual-clock FIFO with Gray pointers and joint flush
// =============================================================================
// A reset of either side empties the FIFO. Both pointer sets are cleared
// asynchronously by the same assertion, so no pointer is ever seen to jump by
// more than one code. Each side releases in its own clock. The write side
// accepts nothing until the read side has also left reset. Reads show ahead.
//
// With SYNC_FLUSH set, each side takes the joint reset through its reset
// synchronizer and two more flops and is flushed synchronously, so its flags
// never change at an arbitrary phase of its clock. Bit 0 (write side) or bit 1
// (read side) of OWN_ASYNC lets that side's own reset input also clear it
// asynchronously, for a side whose user takes the same reset. The write side
// returns its pointer to zero at its third edge after the request at the
// earliest, and the read side stops offering data by its own third edge, so
// the read clock must not be more than twice as slow as the write clock.
//
// With HIGH above zero, wr_ready is a registered room flag: the synchronized
// read pointer is decoded into a register, the fill count is registered from
// that and the flag from the count, so no path from the pointer synchronizer
// reaches the writer in one cycle. The writer must honour the flag, and one
// that registers it once more can still land five writes after the count the
// flag was formed from, so HIGH must stay at least five below the depth.
module atw_async_fifo #(
    parameter       WIDTH      = 32,
    parameter       ABITS      = 4,
    parameter       HIGH       = 0,
    parameter       SYNC_FLUSH = 0,
    parameter [1:0] OWN_ASYNC  = 2'b00
) (
    input  wire             wr_clk,
    input  wire             wr_rst,
    input  wire             wr_en,
    input  wire [WIDTH-1:0] wr_data,
    output wire             wr_ready,
    output wire [ABITS:0]   wr_used,

    input  wire             rd_clk,
    input  wire             rd_rst,
    input  wire             rd_en,
    output wire [WIDTH-1:0] rd_data,
    output wire             rd_valid
);

    localparam DEPTH = 1 << ABITS;

    // ---------------------------------------------------------------------
    //  Joint reset
    // ---------------------------------------------------------------------
    wire fifo_rst = wr_rst | rd_rst;
    wire w_rst;
    /* verilator lint_off SYNCASYNCNET */
    wire r_rst;
    /* verilator lint_on SYNCASYNCNET */
    wire r_rst_in_w;

    atw_reset_sync u_wrst (.clk(wr_clk), .rst_in(fifo_rst), .rst_out(w_rst));
    atw_reset_sync u_rrst (.clk(rd_clk), .rst_in(fifo_rst), .rst_out(r_rst));

    // asynchronous clear, synchronous flush and write stop of each side
    wire w_clear;
    wire r_clear;
    wire w_flush;
    wire r_flush;
    wire w_stop;

    generate
        if (SYNC_FLUSH == 0) begin : g_async_flush
            assign w_clear = w_rst;
            assign r_clear = r_rst;
            assign w_flush = 1'b0;
            assign r_flush = 1'b0;
            assign w_stop  = w_rst;
        end else begin : g_sync_flush
            assign w_clear = OWN_ASYNC[0] ? wr_rst : 1'b0;
            assign r_clear = OWN_ASYNC[1] ? rd_rst : 1'b0;
            assign w_stop  = w_flush;

            atw_sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) u_wflush (
                .clk(wr_clk), .rst(w_clear), .d(w_rst), .q(w_flush)
            );
            atw_sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) u_rflush (
                .clk(rd_clk), .rst(r_clear), .d(r_rst), .q(r_flush)
            );
        end
    endgenerate

    /* verilator lint_off SYNCASYNCNET */
    atw_sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) u_rrst_w (
        .clk(wr_clk), .rst(SYNC_FLUSH ? w_clear : fifo_rst),
        .d(SYNC_FLUSH ? r_flush : r_rst), .q(r_rst_in_w)
    );
    /* verilator lint_on SYNCASYNCNET */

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
        .clk(wr_clk), .rst(w_clear), .d(rd_gray_r), .q(rd_gray_w)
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

            assign wr_ready = !full && !w_stop && !r_rst_in_w;
            assign wr_used  = used_w;
            assign push     = wr_en && wr_ready;
        end else begin : g_room
            localparam [ABITS:0] HIGH_LEVEL = HIGH;

            reg [ABITS:0] rd_bin_w;
            reg [ABITS:0] level;
            reg           room;
            integer       k;

            // decoded pointer, fill count and room flag, one register each
            always @(posedge wr_clk or posedge w_clear) begin
                if (w_clear) begin
                    rd_bin_w <= {(ABITS+1){1'b0}};
                    level    <= {(ABITS+1){1'b0}};
                    room     <= 1'b0;
                end else if (w_flush) begin
                    rd_bin_w <= {(ABITS+1){1'b0}};
                    level    <= {(ABITS+1){1'b0}};
                    room     <= 1'b0;
                end else begin
                    for (k = 0; k <= ABITS; k = k + 1)
                        rd_bin_w[k] <= ^(rd_gray_w >> k);
                    level <= wr_bin - rd_bin_w;
                    room  <= !r_rst_in_w && (level < HIGH_LEVEL);
                end
            end

            assign wr_ready = room;
            assign wr_used  = level;
            assign push     = wr_en && !w_stop && !r_rst_in_w;
        end
    endgenerate

    wire [ABITS:0] wr_bin_next = wr_bin + 1'b1;

    always @(posedge wr_clk)
        if (push)
            mem[wr_bin[ABITS-1:0]] <= wr_data;

    always @(posedge wr_clk or posedge w_clear) begin
        if (w_clear) begin
            wr_bin  <= {(ABITS+1){1'b0}};
            wr_gray <= {(ABITS+1){1'b0}};
        end else if (w_flush) begin
            wr_bin  <= {(ABITS+1){1'b0}};
            wr_gray <= {(ABITS+1){1'b0}};
        end else if (push) begin
            wr_bin  <= wr_bin_next;
            wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
        end
    end

    // ---------------------------------------------------------------------
    //  Read side
    // ---------------------------------------------------------------------
    wire [ABITS:0] wr_gray_r;
    reg            out_valid;

    atw_sync_bits #(.WIDTH(ABITS+1)) u_wptr (
        .clk(rd_clk), .rst(r_clear), .d(wr_gray), .q(wr_gray_r)
    );

    wire empty = (rd_gray_r == wr_gray_r);
    wire fetch = !empty && (!out_valid || rd_en);
    wire [ABITS:0] rd_bin_next = rd_bin + 1'b1;

    always @(posedge rd_clk)
        if (fetch)
            rd_q <= mem[rd_bin[ABITS-1:0]];

    always @(posedge rd_clk or posedge r_clear) begin
        if (r_clear) begin
            rd_bin    <= {(ABITS+1){1'b0}};
            rd_gray_r <= {(ABITS+1){1'b0}};
            out_valid <= 1'b0;
        end else if (r_flush) begin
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
    assign rd_valid = out_valid && !r_flush;

endmodule
