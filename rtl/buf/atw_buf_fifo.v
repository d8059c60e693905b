// =============================================================================
//  atw_buf_fifo.v   Single-clock show-ahead FIFO in distributed RAM
// =============================================================================
module atw_buf_fifo #(
    parameter WIDTH = 16,
    parameter ABITS = 4
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             clear,
    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    input  wire             pop,
    output wire [WIDTH-1:0] head,
    output wire             empty,
    output wire             full,
    output wire [ABITS:0]   count
);

    reg [WIDTH-1:0] mem [0:(1<<ABITS)-1];
    reg [ABITS:0]   wr_ptr;
    reg [ABITS:0]   rd_ptr;

    // flags from comparators, which are shallower than the count subtractor
    assign count = wr_ptr - rd_ptr;
    assign empty = (wr_ptr == rd_ptr);
    assign full  = (wr_ptr[ABITS] != rd_ptr[ABITS]) &&
                   (wr_ptr[ABITS-1:0] == rd_ptr[ABITS-1:0]);
    assign head  = mem[rd_ptr[ABITS-1:0]];

    always @(posedge clk)
        if (push && !full)
            mem[wr_ptr[ABITS-1:0]] <= push_data;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            wr_ptr <= {(ABITS+1){1'b0}};
            rd_ptr <= {(ABITS+1){1'b0}};
        end else if (clear) begin
            wr_ptr <= {(ABITS+1){1'b0}};
            rd_ptr <= {(ABITS+1){1'b0}};
        end else begin
            if (push && !full)
                wr_ptr <= wr_ptr + 1'b1;
            if (pop && !empty)
                rd_ptr <= rd_ptr + 1'b1;
        end
    end

endmodule
