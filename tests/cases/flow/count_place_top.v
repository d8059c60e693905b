// =============================================================================
//  count_place_top.v   Eight count crossings for the placement script test
// =============================================================================
module count_place_mac (
    input  wire       tx_clk,
    input  wire       por_tx,
    output reg  [3:0] count_gray,
    output reg  [2:0] grant_count,
    output wire       txc
);
    reg [3:0] count_binary;
    reg [3:0] count_code;

    always @(posedge tx_clk or posedge por_tx)
        if (por_tx) begin
            count_binary <= 4'd0;
            count_code   <= 4'd0;
            count_gray   <= 4'd0;
            grant_count  <= 3'd0;
        end else begin
            count_binary <= count_binary + 4'd1;
            count_code   <= (count_binary + 4'd1) ^ ((count_binary + 4'd1) >> 1);
            grant_count  <= count_binary[2:0];
`ifdef COUNT_PLACE_LUT
            count_gray   <= count_binary ^ (count_binary >> 1);
`else
            count_gray   <= count_code;
`endif
        end

`ifdef COUNT_ROUTE_BUSY
    // LUTs that the route test places beside the count flops
    reg  [7:0] busy_state;
    wire [3:0] busy_near;
    wire [7:0] busy_far;

    genvar bit;
    generate
        for (bit = 0; bit < 4; bit = bit + 1) begin : g_near
            LUT4 #(.INIT(16'h6996)) u_lut (
                .A (busy_state[bit]),
                .B (busy_state[bit + 4]),
                .C (busy_state[(bit + 1) % 8]),
                .D (count_binary[bit]),
                .Z (busy_near[bit])
            );
        end
        for (bit = 0; bit < 8; bit = bit + 1) begin : g_far
            LUT4 #(.INIT(16'h6996)) u_lut (
                .A (busy_near[bit % 4]),
                .B (busy_near[(bit + 1) % 4]),
                .C (busy_near[(bit + 2) % 4]),
                .D (busy_state[(bit + 3) % 8]),
                .Z (busy_far[bit])
            );
        end
    endgenerate

    always @(posedge tx_clk or posedge por_tx)
        if (por_tx)
            busy_state <= 8'd1;
        else
            busy_state <= busy_far;

    assign txc = count_binary[0] ^ busy_state[0];
`else
    assign txc = count_binary[0];
`endif
endmodule

module count_place_port (
    input  wire       tx_clk,
    input  wire       core_clk,
    input  wire       por_tx,
    input  wire       por_core,
    output wire       txc,
    output wire [3:0] txd
);
    wire [3:0] tx_count_gray;
    wire [2:0] tx_grant_count;
    reg  [3:0] count_meta;
    reg  [3:0] count_sync;
    reg  [2:0] grant_count_sample;
    reg  [2:0] grant_count_held;

    count_place_mac u_mac (
        .tx_clk      (tx_clk),
        .por_tx      (por_tx),
        .count_gray  (tx_count_gray),
        .grant_count (tx_grant_count),
        .txc         (txc)
    );

    always @(posedge core_clk or posedge por_core)
        if (por_core) begin
            count_meta         <= 4'd0;
            count_sync         <= 4'd0;
            grant_count_sample <= 3'd0;
            grant_count_held   <= 3'd0;
        end else begin
            count_meta         <= tx_count_gray;
            count_sync         <= count_meta;
            grant_count_sample <= tx_grant_count;
            grant_count_held   <= grant_count_sample;
        end

    assign txd = count_sync ^ {1'b0, grant_count_held};
endmodule

module count_place_egress (
    input  wire        tx_clk,
    input  wire        core_clk,
    input  wire        por_tx,
    input  wire        por_core,
    output wire [7:0]  rgmii_txc,
    output wire [31:0] rgmii_txd
);
    genvar port;
    generate
        for (port = 0; port < 8; port = port + 1) begin : g_port
            count_place_port u_port (
                .tx_clk   (tx_clk),
                .core_clk (core_clk),
                .por_tx   (por_tx),
                .por_core (por_core),
                .txc      (rgmii_txc[port]),
                .txd      (rgmii_txd[4 * port +: 4])
            );
        end
    endgenerate
endmodule

module count_place_top (
    input  wire        tx_clk,
    input  wire        core_clk,
    input  wire        por_tx,
    input  wire        por_core,
    output wire [7:0]  rgmii_txc,
    output wire [31:0] rgmii_txd
);
    count_place_egress u_egress (
        .tx_clk    (tx_clk),
        .core_clk  (core_clk),
        .por_tx    (por_tx),
        .por_core  (por_core),
        .rgmii_txc (rgmii_txc),
        .rgmii_txd (rgmii_txd)
    );
endmodule
