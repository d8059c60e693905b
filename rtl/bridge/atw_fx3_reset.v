// =============================================================================
//  atw_fx3_reset.v   FX3 reset pulse and PLL B lock qualification
// =============================================================================
module atw_fx3_reset #(
    parameter PULSE_CYCLES  = 131072,
    parameter STABLE_CYCLES = 131072
) (
    input  wire clk,
    input  wire rst,
    input  wire pllb_locked,
    output wire fx3_reset_n,
    output reg  bridge_resync
);

    localparam [1:0] ST_PULSE   = 2'd0;
    localparam [1:0] ST_QUALIFY = 2'd1;
    localparam [1:0] ST_ARMED   = 2'd2;

    localparam [17:0] PULSE_LAST  = PULSE_CYCLES - 1;
    localparam [17:0] STABLE_LAST = STABLE_CYCLES - 1;

    wire locked;

    atw_sync_bits #(.WIDTH(1)) u_lock (
        .clk(clk), .rst(rst), .d(pllb_locked), .q(locked)
    );

    reg [1:0]  state;
    reg [17:0] count;

    // Lock is not looked at during the pulse, and it must then hold without a
    // break before the next pulse can be armed. Resetting the FX3 stops IFCLK
    // and unlocks PLL B, which must not start another pulse.
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state         <= ST_PULSE;
            count         <= 18'd0;
            bridge_resync <= 1'b1;
        end else begin
            case (state)
                ST_PULSE: begin
                    count <= count + 18'd1;
                    if (count == PULSE_LAST) begin
                        count <= 18'd0;
                        state <= ST_QUALIFY;
                    end
                end

                ST_QUALIFY: begin
                    if (!locked) begin
                        count <= 18'd0;
                    end else if (count == STABLE_LAST) begin
                        count         <= 18'd0;
                        state         <= ST_ARMED;
                        bridge_resync <= 1'b0;
                    end else begin
                        count <= count + 18'd1;
                    end
                end

                ST_ARMED: begin
                    if (!locked) begin
                        state         <= ST_PULSE;
                        bridge_resync <= 1'b1;
                    end
                end

                default: state <= ST_PULSE;
            endcase
        end
    end

    (* syn_useioff *) reg reset_n_q;

    always @(posedge clk or posedge rst)
        if (rst)
            reset_n_q <= 1'b0;
        else
            reset_n_q <= (state != ST_PULSE);

    assign fx3_reset_n = reset_n_q;

endmodule
