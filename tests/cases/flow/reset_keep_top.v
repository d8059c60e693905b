// =============================================================================
//  reset_keep_top.v   Counter kept through a reset, for check_reset_keep.py
// =============================================================================
// VARIANT 0: count, cleared by rst_b only, is enabled by flag, which rst_a
//            clears asynchronously.
// VARIANT 1: flag is cleared synchronously from a two-flop synchronizer of
//            rst_a_in instead, and rst_a clears only busy.
// VARIANT 2: rst_a clears count as well.
// VARIANT 3: flag is cleared by rst_a or rst_b through one LSR net, and
//            count by neither.
module reset_keep_top #(
    parameter VARIANT = 0
) (
    input  wire       clk_a,
    input  wire       rst_a_in,
    input  wire       rst_b_in,
    input  wire       go,
    output wire [7:0] count_out,
    output wire       busy_out
);

    // reset synchronizers
    reg [1:0] chain_a;
    reg [1:0] chain_b;

    always @(posedge clk_a or posedge rst_a_in)
        if (rst_a_in)
            chain_a <= 2'b11;
        else
            chain_a <= {chain_a[0], 1'b0};

    always @(posedge clk_a or posedge rst_b_in)
        if (rst_b_in)
            chain_b <= 2'b11;
        else
            chain_b <= {chain_b[0], 1'b0};

    wire rst_a = chain_a[1];
    wire rst_b = chain_b[1];

    reg busy;

    always @(posedge clk_a or posedge rst_a)
        if (rst_a)
            busy <= 1'b0;
        else
            busy <= go && !busy;

    assign busy_out = busy;

    // flag
    reg flag;

    generate
        if (VARIANT == 1) begin : g_sync
            reg [1:0] request;

            always @(posedge clk_a)
                request <= {request[0], rst_a_in};

            always @(posedge clk_a)
                if (request[1])
                    flag <= 1'b0;
                else
                    flag <= go;
        end else if (VARIANT == 3) begin : g_either
            wire rst_either = rst_a | rst_b;

            always @(posedge clk_a or posedge rst_either)
                if (rst_either)
                    flag <= 1'b0;
                else
                    flag <= go;
        end else begin : g_async
            always @(posedge clk_a or posedge rst_a)
                if (rst_a)
                    flag <= 1'b0;
                else
                    flag <= go;
        end
    endgenerate

    // count
    reg [7:0] count;

    generate
        if (VARIANT == 3) begin : g_kept
            always @(posedge clk_a)
                if (flag)
                    count <= count + 8'd1;
        end else begin : g_cleared
            wire count_rst = (VARIANT == 2) ? rst_a : rst_b;

            always @(posedge clk_a or posedge count_rst)
                if (count_rst)
                    count <= 8'd0;
                else if (flag)
                    count <= count + 8'd1;
        end
    endgenerate

    assign count_out = count;

endmodule
