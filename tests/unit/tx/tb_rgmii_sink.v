// =============================================================================
//  tb_rgmii_sink.v   RGMII transmit monitor for the egress testbench
// =============================================================================
`timescale 1ps/1ps

module tb_rgmii_sink #(
    parameter PORT     = 0,
    parameter PHY_SKEW = 2000
) (
    input wire       txc,
    input wire       tx_ctl,
    input wire [3:0] txd
);

    reg [3:0]  low_nibble;
    reg        en_rise;
    real       rise_time;
    real       byte_time;
    real       first_time;
    reg        in_frame;
    reg        error_seen;
    integer    count;
    reg [7:0]  frame [0:4095];
    integer    i;
    reg [7:0]  value;
    reg        en_fall;

    initial begin
        in_frame   = 1'b0;
        error_seen = 1'b0;
        count      = 0;
        first_time = 0.0;
    end

    // sample like a PHY that adds its internal delay
    always @(posedge txc) begin
        #(PHY_SKEW);
        low_nibble = txd;
        en_rise    = tx_ctl;
        rise_time  = $realtime - PHY_SKEW;
    end

    always @(negedge txc) begin
        #(PHY_SKEW);
        value     = {txd, low_nibble};
        en_fall   = tx_ctl;
        byte_time = rise_time;

        if (en_rise) begin
            if (!in_frame) begin
                in_frame   = 1'b1;
                error_seen = 1'b0;
                count      = 0;
            end
            if (count == 8)
                first_time = byte_time;
            if (en_fall != en_rise)
                error_seen = 1'b1;
            if (count < 4096)
                frame[count] = value;
            count = count + 1;
        end else if (in_frame) begin
            in_frame = 1'b0;
            $fwrite(tb_egress.log_fd, "R %0d %0.0f %0d %0d", PORT, first_time, error_seen, count);
            for (i = 0; i < count && i < 4096; i = i + 1)
                $fwrite(tb_egress.log_fd, " %02x", frame[i]);
            $fwrite(tb_egress.log_fd, "\n");
        end
    end

endmodule
