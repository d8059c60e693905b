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
    // so the read side needs only a three-way select.
    localparam ROWS = 3;

    wire [143:0] row_ram  [0:ROWS-1];
    reg  [143:0] row_data [0:ROWS-1];
    reg  [1:0]   row_d1;

    genvar r;
    generate
        for (r = 0; r < ROWS; r = r + 1) begin : g_row
            atw_buf_ram #(.WIDTH(144), .DEPTH(2048), .ABITS(11)) u_ram (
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

    // The second read register clears the rows that were not addressed, so
    // the select that follows is an OR. Row 2 also answers row 3, as the
    // multiplexer did.
    always @(posedge clk) begin
        row_d1      <= rd_addr[12:11];
        row_data[0] <= (row_d1 == 2'd0) ? row_ram[0] : 144'd0;
        row_data[1] <= (row_d1 == 2'd1) ? row_ram[1] : 144'd0;
        row_data[2] <= row_d1[1]        ? row_ram[2] : 144'd0;
    end

    // Parity is checked per byte lane before the select, and the sixteen
    // lane flags are combined after it. A row spans sixteen EBR across the
    // die, so a whole-row check in one cycle does not close.
    function [15:0] lane_parity;
        input [143:0] word;
        integer lane;
        for (lane = 0; lane < 16; lane = lane + 1)
            lane_parity[lane] = ^word[8*lane +: 8] ^ word[128 + lane];
    endfunction

    // the rows that were not addressed are clear and flag nothing
    wire [15:0] lane_perr [0:ROWS-1];

    assign lane_perr[0] = lane_parity(row_data[0]);
    assign lane_perr[1] = lane_parity(row_data[1]);
    assign lane_perr[2] = lane_parity(row_data[2]);

    // The select register is repeated for each group of readers to shorten
    // the routes to their output FIFOs. The keep stops yosys from merging the
    // copies.
    reg [16*COPIES-1:0] sel_perr;

    genvar g;
    generate
        for (g = 0; g < COPIES; g = g + 1) begin : g_copy
            (* keep *)
            always @(posedge clk) begin
                rd_data[128*g +: 128] <= row_data[0][127:0] | row_data[1][127:0] | row_data[2][127:0];
                sel_perr[16*g +: 16]  <= lane_perr[0] | lane_perr[1] | lane_perr[2];
            end

            assign rd_perr[g] = |sel_perr[16*g +: 16];
        end
    endgenerate

endmodule
