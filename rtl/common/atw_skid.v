// =============================================================================
//  atw_skid.v   Two-entry register slice for a valid/ready stream
// =============================================================================
// Both the forward data and the backward ready leave a register, so a stream
// can cross the device with no path longer than one hop. Throughput is one
// word per cycle and the latency one cycle.
module atw_skid #(
    parameter WIDTH = 32
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             hold,

    input  wire             in_valid,
    output wire             in_ready,
    input  wire [WIDTH-1:0] in_data,

    output wire             out_valid,
    input  wire             out_ready,
    output wire [WIDTH-1:0] out_data
);

    reg             live;
    reg             main_valid;
    reg [WIDTH-1:0] main_data;
    reg             skid_valid;
    reg [WIDTH-1:0] skid_data;

    // nothing is accepted in reset, in its release cycle, or while held
    always @(posedge clk or posedge rst) begin
        if (rst)
            live <= 1'b0;
        else
            live <= 1'b1;
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            main_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else if (!main_valid || out_ready) begin
            main_valid <= skid_valid || (in_valid && in_ready);
            skid_valid <= 1'b0;
        end else if (in_valid && in_ready) begin
            skid_valid <= 1'b1;
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            main_data <= {WIDTH{1'b0}};
            skid_data <= {WIDTH{1'b0}};
        end else begin
            if (!main_valid || out_ready)
                main_data <= skid_valid ? skid_data : in_data;
            if (!skid_valid)
                skid_data <= in_data;
        end
    end

    assign in_ready  = live && !hold && !skid_valid;
    assign out_valid = main_valid;
    assign out_data  = main_data;

endmodule
