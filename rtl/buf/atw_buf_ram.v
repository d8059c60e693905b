// =============================================================================
//  atw_buf_ram.v   Single-clock RAM without collision bypass
// =============================================================================
// Used only where the owner guarantees that one address is never read and
// written in the same cycle. The attribute stops yosys from building the
// read-during-write bypass, which costs a comparator and a multiplexer per
// data bit.
module atw_buf_ram #(
    parameter WIDTH  = 36,
    parameter DEPTH  = 512,
    parameter ABITS  = 9,
    parameter OUTREG = 0
) (
    input  wire             clk,
    input  wire             wr_en,
    input  wire [ABITS-1:0] wr_addr,
    input  wire [WIDTH-1:0] wr_data,
    input  wire             rd_en,
    input  wire [ABITS-1:0] rd_addr,
    output wire [WIDTH-1:0] rd_data
);

    (* no_rw_check *) reg [WIDTH-1:0] mem [0:DEPTH-1];
    reg [WIDTH-1:0] rd_q;

    always @(posedge clk)
        if (wr_en)
            mem[wr_addr] <= wr_data;

    always @(posedge clk)
        if (rd_en)
            rd_q <= mem[rd_addr];

    generate
        if (OUTREG) begin : g_outreg
            reg [WIDTH-1:0] rd_q2;
            always @(posedge clk)
                rd_q2 <= rd_q;
            assign rd_data = rd_q2;
        end else begin : g_direct
            assign rd_data = rd_q;
        end
    endgenerate

endmodule
