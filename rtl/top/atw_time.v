// =============================================================================
//  atw_time.v   Cycle counter and PPS-aligned time of day
// =============================================================================
module atw_time #(
    parameter PPS_SYNC_NS = 25
) (
    input  wire        core_clk,
    input  wire        por_core,
    input  wire        rst_core,

    input  wire        pps_in,

    input  wire        pps_next_wr_lo,
    input  wire        pps_next_wr_hi,
    input  wire [31:0] pps_next_wdata,
    output wire [63:0] pps_next,

    output reg  [31:0] cycle_count,
    output reg  [63:0] tod_ns,
    output reg         tod_aligned
);

    // ---------------------------------------------------------------------
    //  Free-running cycle counter
    // ---------------------------------------------------------------------
    // Cleared only at power-up, so stamps taken on either side of a core
    // reset still subtract correctly.
    always @(posedge core_clk or posedge por_core) begin
        if (por_core)
            cycle_count <= 32'd0;
        else
            cycle_count <= cycle_count + 32'd1;
    end

    // ---------------------------------------------------------------------
    //  PPS edge
    // ---------------------------------------------------------------------
    // The synchronizer and pps_last start high after por_core and run through
    // a core reset, so that a pin held high across either release is not
    // taken as an edge. A 1 PPS pulse can be hundreds of milliseconds wide.
    wire pps_sync;
    reg  pps_last;

    atw_sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) u_pps (
        .clk(core_clk), .rst(por_core), .d(pps_in), .q(pps_sync)
    );

    always @(posedge core_clk or posedge por_core) begin
        if (por_core)
            pps_last <= 1'b1;
        else
            pps_last <= pps_sync;
    end

    wire pps_edge = pps_sync && !pps_last;

    // ---------------------------------------------------------------------
    //  Time of day
    // ---------------------------------------------------------------------
    reg [63:0] next_value;

    // The edge that loads the time of day comes 20 to 30 ns after the pin,
    // so the loaded value is advanced by the mean, 25 ns.
    always @(posedge core_clk or posedge por_core) begin
        if (por_core) begin
            next_value <= 64'd0;
            tod_ns     <= 64'd0;
        end else begin
            if (pps_next_wr_lo)
                next_value[31:0] <= pps_next_wdata;
            else if (pps_next_wr_hi)
                next_value[63:32] <= pps_next_wdata;
            else if (pps_edge)
                next_value <= next_value + 64'd1_000_000_000;

            if (pps_edge)
                tod_ns <= next_value + PPS_SYNC_NS;
            else
                tod_ns <= tod_ns + 64'd10;
        end
    end

    always @(posedge core_clk or posedge rst_core) begin
        if (rst_core)
            tod_aligned <= 1'b0;
        else if (pps_edge)
            tod_aligned <= 1'b1;
    end

    assign pps_next = next_value;

endmodule
