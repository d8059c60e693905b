// =============================================================================
//  atw_rx_fifo_ram.v   Receive FIFO storage with EBR output register
// =============================================================================
module atw_rx_fifo_ram (
    input  wire         wr_clk,
    input  wire         wr_en,
    input  wire [8:0]   wr_addr,
    input  wire [127:0] wr_data,
    input  wire         rd_clk,
    input  wire [8:0]   rd_addr,
    output wire [127:0] rd_data
);

    // Yosys maps no output register into a DP16KD, so the tiles are placed
    // here by hand. In 512 x 36 mode DOA carries half of the read word and is
    // registered under REGMODE_A, so both modes are OUTREG, as nextpnr sets
    // them for a PDPW16KD. Every read and output enable is tied high, which
    // keeps the output registers independent of which enable gates them.
`ifdef SYNTHESIS
    wire [143:0] write_word = {16'd0, wr_data};
    wire [143:0] read_word;

    genvar t;
    generate
        for (t = 0; t < 4; t = t + 1) begin : g_tile
            wire [35:0] di = write_word[36*t +: 36];
            wire [35:0] dq;

            DP16KD #(
                .DATA_WIDTH_A        (36),
                .DATA_WIDTH_B        (36),
                .REGMODE_A           ("OUTREG"),
                .REGMODE_B           ("OUTREG"),
                .RESETMODE           ("ASYNC"),
                .ASYNC_RESET_RELEASE ("ASYNC"),
                .CSDECODE_A          ("0b000"),
                .CSDECODE_B          ("0b000"),
                .CLKAMUX             ("CLKA"),
                .CLKBMUX             ("CLKB"),
                .GSR                 ("DISABLED")
            ) u_tile (
                .CLKA (wr_clk), .CEA (1'b1), .OCEA (1'b1), .WEA (1'b1), .RSTA (1'b0),
                .CSA0 (1'b0), .CSA1 (1'b0), .CSA2 (1'b0),
                .ADA0 (wr_en), .ADA1 (wr_en), .ADA2 (wr_en), .ADA3 (wr_en), .ADA4 (1'b0),
                .ADA5 (wr_addr[0]), .ADA6 (wr_addr[1]), .ADA7 (wr_addr[2]),
                .ADA8 (wr_addr[3]), .ADA9 (wr_addr[4]), .ADA10 (wr_addr[5]),
                .ADA11 (wr_addr[6]), .ADA12 (wr_addr[7]), .ADA13 (wr_addr[8]),
                .DIA0 (di[0]),   .DIA1 (di[1]),   .DIA2 (di[2]),   .DIA3 (di[3]),
                .DIA4 (di[4]),   .DIA5 (di[5]),   .DIA6 (di[6]),   .DIA7 (di[7]),
                .DIA8 (di[8]),   .DIA9 (di[9]),   .DIA10 (di[10]), .DIA11 (di[11]),
                .DIA12 (di[12]), .DIA13 (di[13]), .DIA14 (di[14]), .DIA15 (di[15]),
                .DIA16 (di[16]), .DIA17 (di[17]),
                .DIB0 (di[18]),  .DIB1 (di[19]),  .DIB2 (di[20]),  .DIB3 (di[21]),
                .DIB4 (di[22]),  .DIB5 (di[23]),  .DIB6 (di[24]),  .DIB7 (di[25]),
                .DIB8 (di[26]),  .DIB9 (di[27]),  .DIB10 (di[28]), .DIB11 (di[29]),
                .DIB12 (di[30]), .DIB13 (di[31]), .DIB14 (di[32]), .DIB15 (di[33]),
                .DIB16 (di[34]), .DIB17 (di[35]),

                .CLKB (rd_clk), .CEB (1'b1), .OCEB (1'b1), .WEB (1'b0), .RSTB (1'b0),
                .CSB0 (1'b0), .CSB1 (1'b0), .CSB2 (1'b0),
                .ADB0 (1'b0), .ADB1 (1'b0), .ADB2 (1'b0), .ADB3 (1'b0), .ADB4 (1'b0),
                .ADB5 (rd_addr[0]), .ADB6 (rd_addr[1]), .ADB7 (rd_addr[2]),
                .ADB8 (rd_addr[3]), .ADB9 (rd_addr[4]), .ADB10 (rd_addr[5]),
                .ADB11 (rd_addr[6]), .ADB12 (rd_addr[7]), .ADB13 (rd_addr[8]),
                .DOA0 (dq[0]),   .DOA1 (dq[1]),   .DOA2 (dq[2]),   .DOA3 (dq[3]),
                .DOA4 (dq[4]),   .DOA5 (dq[5]),   .DOA6 (dq[6]),   .DOA7 (dq[7]),
                .DOA8 (dq[8]),   .DOA9 (dq[9]),   .DOA10 (dq[10]), .DOA11 (dq[11]),
                .DOA12 (dq[12]), .DOA13 (dq[13]), .DOA14 (dq[14]), .DOA15 (dq[15]),
                .DOA16 (dq[16]), .DOA17 (dq[17]),
                .DOB0 (dq[18]),  .DOB1 (dq[19]),  .DOB2 (dq[20]),  .DOB3 (dq[21]),
                .DOB4 (dq[22]),  .DOB5 (dq[23]),  .DOB6 (dq[24]),  .DOB7 (dq[25]),
                .DOB8 (dq[26]),  .DOB9 (dq[27]),  .DOB10 (dq[28]), .DOB11 (dq[29]),
                .DOB12 (dq[30]), .DOB13 (dq[31]), .DOB14 (dq[32]), .DOB15 (dq[33]),
                .DOB16 (dq[34]), .DOB17 (dq[35])
            );

            assign read_word[36*t +: 36] = dq;
        end
    endgenerate

    assign rd_data = read_word[127:0];
`else
    reg [127:0] mem [0:511];
    reg [127:0] rd_q;
    reg [127:0] rd_out;

    always @(posedge wr_clk)
        if (wr_en)
            mem[wr_addr] <= wr_data;

    always @(posedge rd_clk) begin
        rd_q   <= mem[rd_addr];
        rd_out <= rd_q;
    end

    assign rd_data = rd_out;
`endif

endmodule
