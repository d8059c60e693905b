// =============================================================================
//  atw_reset_sync.v   Asynchronous assert, synchronous release
// =============================================================================
module atw_reset_sync #(
    parameter STAGES = 3
) (
    input  wire clk,
    input  wire rst_in,
    output wire rst_out
);

    (* async_reg = "true" *) reg [STAGES-1:0] chain;

    // keep stops yosys merging twins in other instances, which would
    // stretch one synchronizer's fanout across the device
    (* keep *)
    always @(posedge clk or posedge rst_in) begin
        if (rst_in)
            chain <= {STAGES{1'b1}};
        else
            chain <= {chain[STAGES-2:0], 1'b0};
    end

    assign rst_out = chain[STAGES-1];

endmodule
