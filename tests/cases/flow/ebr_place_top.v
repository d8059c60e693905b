// =============================================================================
//  ebr_place_top.v   RX FIFO RAMs for the EBR placement script test
// =============================================================================
module ebr_place_ram (
    input  wire         clk,
    input  wire [143:0] wr_data,
    input  wire [8:0]   address,
    output reg  [143:0] rd_data
);
`ifdef EBR_PLACE_NARROW
    localparam WIDTH = 108;
`else
    localparam WIDTH = 144;
`endif
    reg [WIDTH-1:0] mem [0:511];

    always @(posedge clk) begin
        mem[address] <= wr_data[WIDTH-1:0];
        rd_data      <= mem[~address];
    end
endmodule

module ebr_place_port #(
    parameter NARROW = 0
) (
    input  wire clk,
    input  wire ctl,
    output wire out
);
    reg  [143:0] pattern;
    reg  [8:0]   address;
    wire [143:0] rd_data;

    always @(posedge clk) begin
        pattern <= {pattern[142:0], ctl ^ pattern[143]};
        address <= address + 9'd1;
    end

    ebr_place_ram u_ram (.clk(clk), .wr_data(pattern), .address(address), .rd_data(rd_data));

    assign out = ^rd_data;
endmodule

module ebr_place_rx (
    input  wire       clk,
    input  wire [7:0] ctl,
    output wire [7:0] out
);
    genvar port;
    generate
        for (port = 0; port < 8; port = port + 1) begin : g_port
            ebr_place_port u_port (.clk(clk), .ctl(ctl[port]), .out(out[port]));
        end
    endgenerate
endmodule

module ebr_place_top (
    input  wire       \rgmii_rxc[0] ,
    input  wire [7:0] rgmii_rx_ctl,
    output wire [7:0] rgmii_tx_ctl
);
    ebr_place_rx u_rx (.clk(\rgmii_rxc[0] ), .ctl(rgmii_rx_ctl), .out(rgmii_tx_ctl));
endmodule
