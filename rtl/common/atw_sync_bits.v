// =============================================================================
//  atw_sync_bits.v   Two-flop synchronizer for quasi-static bits
// =============================================================================
module atw_sync_bits #(
    parameter WIDTH = 1,
    parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
    input  wire             clk,
    input  wire             rst,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    (* async_reg = "true" *) reg [WIDTH-1:0] meta;
    (* async_reg = "true" *) reg [WIDTH-1:0] sync;

    // keep stops yosys merging twins in other instances, which would
    // stretch one synchronizer's fanout across the device
    (* keep *)
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            meta <= RESET_VALUE;
            sync <= RESET_VALUE;
        end else begin
            meta <= d;
            sync <= meta;
        end
    end

    assign q = sync;

endmodule
