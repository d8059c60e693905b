// =============================================================================
//  atw_buf_store.v   Shared cell store, three rows of 2048x9 EBR
// =============================================================================
module atw_buf_store #(
    parameter COPIES = 2
) (
    input  wire                clk,

    input  wire                wr_en,
    input  wire [12:0]         wr_addr,
    input  wire [143:0]        wr_data,

    input  wire                rd_en,
    input  wire [12:0]         rd_addr,
    output reg  [128*COPIES-1:0] rd_data,
    output wire [COPIES-1:0]   rd_perr
);

    // Each row is sixteen 2048x9 EBR, one byte and its parity bit per EBR,
    // so the read side needs only a three-way select. A read passes the EBR
    // read register and the EBR output register, and the select register
    // takes the addressed row from the output registers, three cycles from
    // rd_en and rd_addr to rd_data. With a fabric register in place of the
    // EBR output register, the EBR's 4.25 ns clock to output and the route
    // to that register had to fit in one core_clk cycle.
    localparam ROWS = 3;

    wire [143:0] row_ram [0:ROWS-1];
    reg  [1:0]   row_d1;

    genvar r;
    generate
        for (r = 0; r < ROWS; r = r + 1) begin : g_row
            atw_buf_row u_ram (
                .clk     (clk),
                .wr_en   (wr_en && wr_addr[12:11] == r),
                .wr_addr (wr_addr[10:0]),
                .wr_data (wr_data),
                .rd_en   (rd_en),
                .rd_addr (rd_addr[10:0]),
                .rd_data (row_ram[r])
            );
        end
    endgenerate

    // the row of the read in the EBR read register
    always @(posedge clk)
        row_d1 <= rd_addr[12:11];

    // Parity is checked per byte lane on each row's output register, beside
    // its EBR, before the select. A row spans sixteen EBR across the die, so
    // a whole-row check in one cycle does not close.
    function [15:0] lane_parity;
        input [143:0] word;
        integer lane;
        for (lane = 0; lane < 16; lane = lane + 1)
            lane_parity[lane] = ^word[8*lane +: 8] ^ word[128 + lane];
    endfunction

    wire [15:0] lane_perr [0:ROWS-1];

    assign lane_perr[0] = lane_parity(row_ram[0]);
    assign lane_perr[1] = lane_parity(row_ram[1]);
    assign lane_perr[2] = lane_parity(row_ram[2]);

    // The select register is repeated for each group of readers to shorten
    // the routes to their output FIFOs. It takes the row named by a one-hot
    // flag, registered with the output registers, in an AND-OR. The flags
    // are repeated for each copy and byte lane, so that each drives nine
    // bits. Row 2 also answers row 3, as the multiplexer did. The keep stops
    // yosys from merging the copies.
    reg [16*COPIES-1:0] sel_perr;

    genvar g, l;
    generate
        for (g = 0; g < COPIES; g = g + 1) begin : g_copy
            for (l = 0; l < 16; l = l + 1) begin : g_lane
                reg [ROWS-1:0] row_sel;

                (* keep *)
                always @(posedge clk)
                    row_sel <= {row_d1[1], row_d1 == 2'd1, row_d1 == 2'd0};

                (* keep *)
                always @(posedge clk) begin
                    rd_data[128*g + 8*l +: 8] <= (row_ram[0][8*l +: 8] & {8{row_sel[0]}}) |
                                                 (row_ram[1][8*l +: 8] & {8{row_sel[1]}}) |
                                                 (row_ram[2][8*l +: 8] & {8{row_sel[2]}});
                    sel_perr[16*g + l]        <= (lane_perr[0][l] & row_sel[0]) |
                                                 (lane_perr[1][l] & row_sel[1]) |
                                                 (lane_perr[2][l] & row_sel[2]);
                end
            end

            assign rd_perr[g] = |sel_perr[16*g +: 16];
        end
    endgenerate

endmodule
