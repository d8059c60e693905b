// =============================================================================
//  atw_flush_fifo.v   Dual-clock FIFO with a flush handshake
// =============================================================================
// Each side is cleared asynchronously by its own reset alone, which must be
// released in that side's clock, and flushed synchronously by its own flush
// input. No reset crosses to the other side. A side in reset or flush raises
// a hold level that stays up for 15 of its cycles after the cause ends. The
// other side sees it through two flops as its far level, empties itself
// while it is high and the writer accepts nothing then. Reads show ahead.
//
// A side that clears its pointer raises its hold at the same edge, but the
// two synchronizers on the far side can resolve a cycle apart, so a read
// fetched from a pointer caught in its jump can be registered before the
// far level is seen. rd_valid is therefore masked by the far level, and the
// flush clears the read that it hides. The far level must reach its first
// flop no later than one read cycle after the pointer that it covers.
//
// With HIGH above zero, wr_ready is a registered room flag, formed as in
// atw_async_fifo, and HIGH must stay at least five below the depth.
module atw_flush_fifo #(
    parameter WIDTH = 32,
    parameter ABITS = 4,
    parameter HIGH  = 0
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

    localparam       DEPTH  = 1 << ABITS;
    localparam [3:0] LINGER = 4'd15;

    // ---------------------------------------------------------------------
    //  Hold levels
    // ---------------------------------------------------------------------
    reg  [3:0] w_linger;
    reg        w_hold;
    reg  [3:0] r_linger;
    reg        r_hold;
    wire       w_far;
    wire       r_far;

    always @(posedge wr_clk or posedge wr_rst) begin
        if (wr_rst) begin
            w_linger <= LINGER;
            w_hold   <= 1'b1;
        end else begin
            if (wr_flush)
                w_linger <= LINGER;
            else if (w_linger != 4'd0)
                w_linger <= w_linger - 4'd1;
            w_hold <= wr_flush || w_linger != 4'd0;
        end
    end

    always @(posedge rd_clk or posedge rd_rst) begin
        if (rd_rst) begin
            r_linger <= LINGER;
            r_hold   <= 1'b1;
        end else begin
            if (rd_flush)
                r_linger <= LINGER;
            else if (r_linger != 4'd0)
                r_linger <= r_linger - 4'd1;
            r_hold <= rd_flush || r_linger != 4'd0;
        end
    end

    atw_sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) u_rhold_w (
        .clk(wr_clk), .rst(wr_rst), .d(r_hold), .q(w_far)
    );

    atw_sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) u_whold_r (
        .clk(rd_clk), .rst(rd_rst), .d(w_hold), .q(r_far)
    );

    wire w_clear = wr_flush || w_hold || w_far;
    wire r_clear = rd_flush || r_hold || r_far;

    assign wr_far = w_far;
    assign rd_far = r_far;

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
        .clk(wr_clk), .rst(wr_rst), .d(rd_gray_r), .q(rd_gray_w)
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

            assign wr_ready = !full && !w_clear;
            assign wr_used  = used_w;
            assign push     = wr_en && wr_ready;
        end else begin : g_room
            localparam [ABITS:0] HIGH_LEVEL = HIGH;

            reg [ABITS:0] rd_bin_w;
            reg [ABITS:0] level;
            reg           room;
            integer       k;

            // decoded pointer, fill count and room flag, one register each
            always @(posedge wr_clk or posedge wr_rst) begin
                if (wr_rst) begin
                    rd_bin_w <= {(ABITS+1){1'b0}};
                    level    <= {(ABITS+1){1'b0}};
                    room     <= 1'b0;
                end else begin
                    for (k = 0; k <= ABITS; k = k + 1)
                        rd_bin_w[k] <= ^(rd_gray_w >> k);
                    level <= wr_bin - rd_bin_w;
                    room  <= !w_clear && (level < HIGH_LEVEL);
                end
            end

            assign wr_ready = room;
            assign wr_used  = level;
            assign push     = wr_en && !w_clear;
        end
    endgenerate

    wire [ABITS:0] wr_bin_next = wr_bin + 1'b1;

    always @(posedge wr_clk)
        if (push)
            mem[wr_bin[ABITS-1:0]] <= wr_data;

    always @(posedge wr_clk or posedge wr_rst) begin
        if (wr_rst) begin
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
    //  Read side
    // ---------------------------------------------------------------------
    wire [ABITS:0] wr_gray_r;
    reg            out_valid;

    atw_sync_bits #(.WIDTH(ABITS+1)) u_wptr (
        .clk(rd_clk), .rst(rd_rst), .d(wr_gray), .q(wr_gray_r)
    );

    wire empty = (rd_gray_r == wr_gray_r);
    wire fetch = !empty && (!out_valid || rd_en) && !r_clear;
    wire [ABITS:0] rd_bin_next = rd_bin + 1'b1;

    always @(posedge rd_clk)
        if (fetch)
            rd_q <= mem[rd_bin[ABITS-1:0]];

    always @(posedge rd_clk or posedge rd_rst) begin
        if (rd_rst) begin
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
    assign rd_valid = out_valid && !r_far;

endmodule
