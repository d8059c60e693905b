// =============================================================================
//  ccu2c_cell.v   One carry cell as the statistics block sets it
// =============================================================================
module `CELL_NAME (
    input  wire [8:0] cell_in,
    output wire [2:0] cell_out
);

    CCU2C #(
        .INIT0     (16'h7888),
        .INIT1     (16'h7888),
        .INJECT1_0 ("NO"),
        .INJECT1_1 ("NO")
    ) u_cell (
        .CIN  (cell_in[8]),
        .A0   (cell_in[0]),
        .B0   (cell_in[1]),
        .C0   (cell_in[2]),
        .D0   (cell_in[3]),
        .A1   (cell_in[4]),
        .B1   (cell_in[5]),
        .C1   (cell_in[6]),
        .D1   (cell_in[7]),
        .S0   (cell_out[0]),
        .S1   (cell_out[1]),
        .COUT (cell_out[2])
    );

endmodule
