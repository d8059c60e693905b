// =============================================================================
//  atw_rx_arbiter.v   Round-robin frame choice and ingress bus register
// =============================================================================
module atw_rx_arbiter (
    input  wire          clk,
    input  wire          rst,

    input  wire [7:0]    ready,
    input  wire [63:0]   ready_words,
    output reg  [7:0]    take,

    input  wire [7:0]    port_valid,
    input  wire [7:0]    port_sop,
    input  wire [7:0]    port_eop,
    input  wire [1023:0] port_data,
    input  wire [23:0]   port_index,
    input  wire [95:0]   port_len,
    input  wire [255:0]  port_stamp,

    output reg           ing_valid,
    output reg           ing_sop,
    output reg           ing_eop,
    output reg  [3:0]    ing_mod,
    output reg  [127:0]  ing_data,
    output reg  [2:0]    ing_port,
    output reg  [11:0]   ing_len,
    output reg  [31:0]   ing_stamp
);

    // =====================================================================
    //  Port flags
    // =====================================================================
    // The flags come from registers next to each FIFO and are registered
    // again here, so no route from a port reaches the choice logic. A taken
    // port's flag is stale for two cycles, which the arbiter never sees
    // because every frame keeps it busy for at least four.
    reg [7:0] seen;
    reg [7:0] seen_words [0:7];
    integer   w;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            seen <= 8'd0;
            for (w = 0; w < 8; w = w + 1)
                seen_words[w] <= 8'd0;
        end else begin
            seen <= ready;
            for (w = 0; w < 8; w = w + 1)
                seen_words[w] <= ready_words[8*w +: 8];
        end
    end

    // =====================================================================
    //  Port choice
    // =====================================================================
    // Round robin over one-hot masks. above holds the ports after the one
    // served last, and the lowest set bit of a vector is x & -x.
    reg  [7:0] above;
    reg  [7:0] chosen;
    reg  [7:0] total_last;
    reg  [7:0] count;
    reg        busy;
    reg        loading;

    wire [7:0] later    = seen & above;
    wire [7:0] first_up = later & (~later + 8'd1);
    wire [7:0] first_any = seen & (~seen + 8'd1);
    wire [7:0] pick     = (later != 8'd0) ? first_up : first_any;
    wire       start    = !busy && (seen != 8'd0);

    // word count of the chosen port, a cycle after the choice
    reg [7:0] chosen_words;
    integer   c;

    always @(*) begin
        chosen_words = 8'd0;
        for (c = 0; c < 8; c = c + 1)
            if (chosen[c])
                chosen_words = chosen_words | seen_words[c];
    end

    // One idle bus cycle between frames, the cycle of the choice, keeps the
    // bus load of the Receive Path chapter. The word count is loaded in the
    // cycle after the choice, which every frame of four or more words allows.
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            above      <= 8'hFF;
            chosen     <= 8'd0;
            take       <= 8'd0;
            busy       <= 1'b0;
            loading    <= 1'b0;
            count      <= 8'd0;
            total_last <= 8'd0;
        end else begin
            take    <= start ? pick : 8'd0;
            loading <= start;
            if (start) begin
                chosen <= pick;
                above  <= ~((pick << 1) - 8'd1);
                busy   <= 1'b1;
                count  <= 8'd0;
            end else if (busy) begin
                count <= count + 8'd1;
                if (!loading && count == total_last)
                    busy <= 1'b0;
            end
            if (loading)
                total_last <= chosen_words - 8'd1;
        end
    end

    // =====================================================================
    //  Ingress bus
    // =====================================================================
    // Ports drive zero outside their own words and their streams never
    // overlap, so an OR joins them.
    reg [127:0] join_data;
    reg [2:0]   join_index;
    reg [11:0]  join_len;
    reg [31:0]  join_stamp;
    integer     p;

    always @(*) begin
        join_data  = 128'd0;
        join_index = 3'd0;
        join_len   = 12'd0;
        join_stamp = 32'd0;
        for (p = 0; p < 8; p = p + 1) begin
            join_data  = join_data  | port_data[128*p +: 128];
            join_index = join_index | port_index[3*p +: 3];
            join_len   = join_len   | port_len[12*p +: 12];
            join_stamp = join_stamp | port_stamp[32*p +: 32];
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            ing_valid <= 1'b0;
            ing_sop   <= 1'b0;
            ing_eop   <= 1'b0;
            ing_mod   <= 4'd0;
            ing_data  <= 128'd0;
            ing_port  <= 3'd0;
            ing_len   <= 12'd0;
            ing_stamp <= 32'd0;
        end else begin
            ing_valid <= |port_valid;
            ing_sop   <= |port_sop;
            ing_eop   <= |port_eop;
            ing_mod   <= join_len[3:0];
            ing_data  <= join_data;
            ing_port  <= join_index;
            ing_len   <= join_len;
            ing_stamp <= join_stamp;
        end
    end

endmodule
