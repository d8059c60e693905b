// =============================================================================
//  ram_read_reset.v   Block RAM with a synchronous read reset
// =============================================================================
// The read register clears whenever the RAM is not read, as in the banks of
// the telemetry metadata, so Yosys maps it to 512 x 36 EBRs with RSTB.
module ram_read_reset (
    input  wire        clk,
    input  wire        write_en,
    input  wire [8:0]  write_addr,
    input  wire [71:0] write_data,
    input  wire        read_en,
    input  wire [8:0]  read_addr,
    output reg  [71:0] read_data
);

    (* no_rw_check *)
    reg [71:0] mem [0:511];

    always @(posedge clk)
        if (write_en)
            mem[write_addr] <= write_data;

    always @(posedge clk)
        if (!read_en)
            read_data <= 72'd0;
        else
            read_data <= mem[read_addr];

endmodule
