// =============================================================================
//  atw_reg_master.v   Register bus master for bridge commands
// =============================================================================
module atw_reg_master (
    input  wire        clk,
    input  wire        rst,
    input  wire        flush,

    // command FIFO read side
    input  wire        cmd_valid,
    input  wire [56:0] cmd_data,
    output wire        cmd_take,

    // response FIFO write side
    output reg         rsp_push,
    output reg  [59:0] rsp_data,
    input  wire        rsp_ready,

    // register bus
    output reg         reg_req,
    output reg         reg_write,
    output reg  [15:0] reg_addr,
    output reg  [31:0] reg_wdata,
    input  wire        reg_ack,
    input  wire [31:0] reg_rdata,
    input  wire [3:0]  reg_status
);

    reg       busy;
    reg       lost;
    reg [7:0] tag;

    // A command is taken only while its response can be written, so a later
    // drop of rsp_ready can only mean that a bridge reset flushed the FIFO.
    assign cmd_take = cmd_valid && rsp_ready && !busy && !flush;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            busy      <= 1'b0;
            lost      <= 1'b0;
            tag       <= 8'd0;
            reg_req   <= 1'b0;
            reg_write <= 1'b0;
            reg_addr  <= 16'd0;
            reg_wdata <= 32'd0;
            rsp_push  <= 1'b0;
            rsp_data  <= 60'd0;
        end else if (flush) begin
            busy      <= 1'b0;
            lost      <= 1'b0;
            reg_req   <= 1'b0;
            rsp_push  <= 1'b0;
        end else begin
            reg_req  <= 1'b0;
            rsp_push <= 1'b0;

            if (cmd_take) begin
                busy      <= 1'b1;
                lost      <= 1'b0;
                reg_req   <= 1'b1;
                reg_write <= cmd_data[56];
                tag       <= cmd_data[55:48];
                reg_addr  <= cmd_data[47:32];
                reg_wdata <= cmd_data[31:0];
            end

            if (busy && !rsp_ready)
                lost <= 1'b1;

            if (busy && reg_ack) begin
                busy <= 1'b0;
                if (!lost && rsp_ready) begin
                    rsp_push <= 1'b1;
                    rsp_data <= {reg_status, tag, reg_addr,
                                 (reg_status == 4'd0) ? reg_rdata : 32'd0};
                end
            end
        end
    end

endmodule
