// =============================================================================
//  atw_fifo_hold.v   Flush hold level of one FIFO side
// =============================================================================
module atw_fifo_hold (
    input  wire clk,
    input  wire rst,
    input  wire flush,
    input  wire far_hold,
    output reg  hold,
    output wire far
);

    localparam [3:0] LINGER = 4'd15;

    reg [3:0] linger;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            linger <= LINGER;
            hold   <= 1'b1;
        end else begin
            if (flush)
                linger <= LINGER;
            else if (linger != 4'd0)
                linger <= linger - 4'd1;
            hold <= flush || linger != 4'd0;
        end
    end

    atw_sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) u_far (
        .clk(clk), .rst(rst), .d(far_hold), .q(far)
    );

endmodule
