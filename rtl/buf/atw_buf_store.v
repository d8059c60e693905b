// =============================================================================
//  atw_buf_store.v   Shared cell store, three rows of 2048x9 EBR
// =============================================================================
module atw_buf_store (
    input  wire         clk,

    input  wire         wr_en,
    input  wire [12:0]  wr_addr,
    input  wire [143:0] wr_data,

    input  wire         rd_en,
    input  wire [12:0]  rd_addr,
    output reg  [127:0] rd_data,
    output reg          rd_perr
);

    // Each row is sixteen 2048x9 EBR, one byte and its parity bit per EBR,
    // so the read side needs only a three-way select.
    localparam ROWS = 3;

    wire [143:0] row_data [0:ROWS-1];
    reg  [1:0]   row_d1;
    reg  [1:0]   row_d2;

    genvar r;
    generate
        for (r = 0; r < ROWS; r = r + 1) begin : g_row
            atw_buf_ram #(.WIDTH(144), .DEPTH(2048), .ABITS(11), .OUTREG(1)) u_ram (
                .clk     (clk),
                .wr_en   (wr_en && wr_addr[12:11] == r),
                .wr_addr (wr_addr[10:0]),
                .wr_data (wr_data),
                .rd_en   (rd_en),
                .rd_addr (rd_addr[10:0]),
                .rd_data (row_data[r])
            );
        end
    endgenerate

    // parity is checked on every row before the select, in the same cycle
    reg [ROWS-1:0] row_perr;
    integer        row, lane;

    always @(*)
        for (row = 0; row < ROWS; row = row + 1) begin
            row_perr[row] = 1'b0;
            for (lane = 0; lane < 16; lane = lane + 1)
                row_perr[row] = row_perr[row] |
                    (^row_data[row][8*lane +: 8] ^ row_data[row][128 + lane]);
        end

    // row select follows the two read register stages
    always @(posedge clk) begin
        row_d1 <= rd_addr[12:11];
        row_d2 <= row_d1;
        case (row_d2)
            2'd0: begin
                rd_data <= row_data[0][127:0];
                rd_perr <= row_perr[0];
            end
            2'd1: begin
                rd_data <= row_data[1][127:0];
                rd_perr <= row_perr[1];
            end
            default: begin
                rd_data <= row_data[2][127:0];
                rd_perr <= row_perr[2];
            end
        endcase
    end

endmodule
