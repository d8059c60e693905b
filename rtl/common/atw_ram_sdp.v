// =============================================================================
//  atw_ram_sdp.v   Simple dual-port RAM, one write and one read port
// =============================================================================
// Read data is registered once (one cycle latency). With OUTREG set a second
// register is added, which maps to the EBR output register. A read of the
// address being written returns the old data. A user that never reads an
// address in the cycle it is written sets DISJOINT, so that yosys builds no
// bypass logic around the EBR for that case.
module atw_ram_sdp #(
    parameter WIDTH    = 36,
    parameter DEPTH    = 512,
    parameter ABITS    = 9,
    parameter OUTREG   = 0,
    // only read by yosys, through the memory attribute
    /* verilator lint_off UNUSEDPARAM */
    parameter DISJOINT = 0
    /* verilator lint_on UNUSEDPARAM */
) (
    input  wire             wr_clk,
    input  wire             wr_en,
    input  wire [ABITS-1:0] wr_addr,
    input  wire [WIDTH-1:0] wr_data,
    input  wire             rd_clk,
    // only the output register uses it
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire             rd_rst,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire             rd_en,
    input  wire [ABITS-1:0] rd_addr,
    output wire [WIDTH-1:0] rd_data
);

    reg [WIDTH-1:0] rd_q;

    // yosys reads the attribute's value, so no_rw_check is set only for
    // DISJOINT users
    (* no_rw_check = DISJOINT *)
    reg [WIDTH-1:0] mem [0:DEPTH-1];

    always @(posedge wr_clk)
        if (wr_en)
            mem[wr_addr] <= wr_data;

    always @(posedge rd_clk)
        if (rd_en)
            rd_q <= mem[rd_addr];

    generate
        if (OUTREG) begin : g_outreg
            reg [WIDTH-1:0] rd_q2;
            always @(posedge rd_clk or posedge rd_rst)
                if (rd_rst)
                    rd_q2 <= {WIDTH{1'b0}};
                else
                    rd_q2 <= rd_q;
            assign rd_data = rd_q2;
        end else begin : g_direct
            assign rd_data = rd_q;
        end
    endgenerate

endmodule
