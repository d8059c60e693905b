// Flow test design for flow/reset_copies.py and flow/reset_split.py: three
// resets named as in the device image, each released by the last flop of a
// three-flop synchronizer onto a DCCA, with WIDTH flip-flops on each reset
// spread over the device by their own pipelines. BAD = 1 gives rst_core's
// release flop a second load, which reset_copies.py must refuse.
module reset_split_top #(
    parameter WIDTH = 96,
    parameter BAD   = 0
) (
    input  wire             clk,
    input  wire             pkt,
    input  wire             hold,
    input  wire             hold_core,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q_core,
    output wire [WIDTH-1:0] q_por,
    output wire [WIDTH-1:0] q_pkt,
    output wire             extra
);
    reg [2:0] por_chain;
    reg [2:0] core_chain;
    reg [2:0] pkt_chain;

    always @(posedge clk or posedge hold)
        if (hold) por_chain <= 3'b111; else por_chain <= {por_chain[1:0], 1'b0};
    always @(posedge clk or posedge hold_core)
        if (hold_core) core_chain <= 3'b111; else core_chain <= {core_chain[1:0], 1'b0};
    always @(posedge pkt or posedge hold)
        if (hold) pkt_chain <= 3'b111; else pkt_chain <= {pkt_chain[1:0], 1'b0};

    wire por_core, rst_core, rst_pkt;
    DCCA u_por  (.CLKI(por_chain[2]),  .CE(1'b1), .CLKO(por_core));
    DCCA u_core (.CLKI(core_chain[2]), .CE(1'b1), .CLKO(rst_core));
    DCCA u_pkt  (.CLKI(pkt_chain[2]),  .CE(1'b1), .CLKO(rst_pkt));

    reg [WIDTH-1:0] a, b, c;
    always @(posedge clk or posedge rst_core) if (rst_core) a <= 0; else a <= d ^ {a[WIDTH-2:0], a[WIDTH-1]};
    always @(posedge clk or posedge por_core) if (por_core) b <= 0; else b <= a + b;
    always @(posedge pkt or posedge rst_pkt)  if (rst_pkt)  c <= 0; else c <= d ^ {c[0], c[WIDTH-1:1]};
    assign q_core = a;
    assign q_por  = b;
    assign q_pkt  = c;
    generate
        if (BAD) begin : g_bad
            reg tap;
            always @(posedge clk) tap <= core_chain[2];
            assign extra = tap;
        end else begin : g_good
            assign extra = 1'b0;
        end
    endgenerate
endmodule
