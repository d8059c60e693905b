// =============================================================================
//  atw_buf_row.v   One row of the cell store, sixteen 2048x9 EBR
// =============================================================================
// Read data passes two registers: the EBR's read register and its output
// register (two cycles from rd_en and rd_addr to rd_data). Yosys maps no
// output register into a DP16KD, so for synthesis the tiles are placed here
// by hand. Port A writes and port B reads. EBR t holds byte t of the word
// and its parity bit, 128 + t, so that a lane's parity is formed beside one
// EBR. The owner never reads and writes one address in the same cycle.
module atw_buf_row (
    input  wire         clk,
    input  wire         wr_en,
    input  wire [10:0]  wr_addr,
    input  wire [143:0] wr_data,
    input  wire         rd_en,
    input  wire [10:0]  rd_addr,
    output wire [143:0] rd_data
);

`ifdef SYNTHESIS
    genvar t;
    generate
        for (t = 0; t < 16; t = t + 1) begin : g_tile
            wire [8:0]  di = {wr_data[128 + t], wr_data[8*t +: 8]};
            wire [17:0] dq;

            DP16KD #(
                .DATA_WIDTH_A        (9),
                .DATA_WIDTH_B        (9),
                .REGMODE_A           ("NOREG"),
                .REGMODE_B           ("OUTREG"),
                .RESETMODE           ("SYNC"),
                .ASYNC_RESET_RELEASE ("SYNC"),
                .CSDECODE_A          ("0b000"),
                .CSDECODE_B          ("0b000"),
                .WRITEMODE_A         ("NORMAL"),
                .WRITEMODE_B         ("NORMAL"),
                .CLKAMUX             ("CLKA"),
                .CLKBMUX             ("CLKB"),
                .GSR                 ("DISABLED")
            ) u_tile (
                .CLKA (clk), .CEA (1'b1), .OCEA (1'b1), .WEA (wr_en), .RSTA (1'b0),
                .CSA0 (1'b0), .CSA1 (1'b0), .CSA2 (1'b0),
                .ADA0 (1'b0), .ADA1 (1'b0), .ADA2 (1'b0),
                .ADA3 (wr_addr[0]), .ADA4 (wr_addr[1]), .ADA5 (wr_addr[2]),
                .ADA6 (wr_addr[3]), .ADA7 (wr_addr[4]), .ADA8 (wr_addr[5]),
                .ADA9 (wr_addr[6]), .ADA10 (wr_addr[7]), .ADA11 (wr_addr[8]),
                .ADA12 (wr_addr[9]), .ADA13 (wr_addr[10]),
                .DIA0 (di[0]), .DIA1 (di[1]), .DIA2 (di[2]), .DIA3 (di[3]),
                .DIA4 (di[4]), .DIA5 (di[5]), .DIA6 (di[6]), .DIA7 (di[7]),
                .DIA8 (di[8]), .DIA9 (1'b0), .DIA10 (1'b0), .DIA11 (1'b0),
                .DIA12 (1'b0), .DIA13 (1'b0), .DIA14 (1'b0), .DIA15 (1'b0),
                .DIA16 (1'b0), .DIA17 (1'b0),
                .DOA0 (), .DOA1 (), .DOA2 (), .DOA3 (), .DOA4 (), .DOA5 (),
                .DOA6 (), .DOA7 (), .DOA8 (), .DOA9 (), .DOA10 (), .DOA11 (),
                .DOA12 (), .DOA13 (), .DOA14 (), .DOA15 (), .DOA16 (), .DOA17 (),

                .CLKB (clk), .CEB (rd_en), .OCEB (1'b1), .WEB (1'b0), .RSTB (1'b0),
                .CSB0 (1'b0), .CSB1 (1'b0), .CSB2 (1'b0),
                .ADB0 (1'b0), .ADB1 (1'b0), .ADB2 (1'b0),
                .ADB3 (rd_addr[0]), .ADB4 (rd_addr[1]), .ADB5 (rd_addr[2]),
                .ADB6 (rd_addr[3]), .ADB7 (rd_addr[4]), .ADB8 (rd_addr[5]),
                .ADB9 (rd_addr[6]), .ADB10 (rd_addr[7]), .ADB11 (rd_addr[8]),
                .ADB12 (rd_addr[9]), .ADB13 (rd_addr[10]),
                .DIB0 (1'b0), .DIB1 (1'b0), .DIB2 (1'b0), .DIB3 (1'b0),
                .DIB4 (1'b0), .DIB5 (1'b0), .DIB6 (1'b0), .DIB7 (1'b0),
                .DIB8 (1'b0), .DIB9 (1'b0), .DIB10 (1'b0), .DIB11 (1'b0),
                .DIB12 (1'b0), .DIB13 (1'b0), .DIB14 (1'b0), .DIB15 (1'b0),
                .DIB16 (1'b0), .DIB17 (1'b0),
                .DOB0 (dq[0]), .DOB1 (dq[1]), .DOB2 (dq[2]), .DOB3 (dq[3]),
                .DOB4 (dq[4]), .DOB5 (dq[5]), .DOB6 (dq[6]), .DOB7 (dq[7]),
                .DOB8 (dq[8]), .DOB9 (dq[9]), .DOB10 (dq[10]), .DOB11 (dq[11]),
                .DOB12 (dq[12]), .DOB13 (dq[13]), .DOB14 (dq[14]), .DOB15 (dq[15]),
                .DOB16 (dq[16]), .DOB17 (dq[17])
            );

            assign rd_data[8*t +: 8] = dq[7:0];
            assign rd_data[128 + t]  = dq[8];
        end
    endgenerate
`else
    (* no_rw_check *) reg [143:0] mem [0:2047];
    reg [143:0] rd_q;
    reg [143:0] rd_out;

    always @(posedge clk)
        if (wr_en)
            mem[wr_addr] <= wr_data;

    always @(posedge clk) begin
        if (rd_en)
            rd_q <= mem[rd_addr];
        rd_out <= rd_q;
    end

    assign rd_data = rd_out;
`endif

endmodule
