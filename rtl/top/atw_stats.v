// =============================================================================
//  atw_stats.v   Statistics counters in one EBR with pending accumulators
// =============================================================================
// Each counter has a small pending accumulator in fabric that takes its
// events. A rotating sweep pointer folds one accumulator per cycle into the
// counter RAM, so every counter is visited once every COUNT cycles. A host
// access waits until the sweep reaches its counter and is served by that fold,
// so the RAM needs only one read and one write port.
module atw_stats #(
    parameter COUNT = 179,
    parameter IBITS = 8,
    parameter NBITS = 6,
    parameter BBITS = 8,
    parameter [COUNT-1:0] WIDE  = {COUNT{1'b0}},
    parameter [COUNT-1:0] BURST = {COUNT{1'b0}}
) (
    input  wire                clk,
    input  wire                por,

    input  wire [COUNT-1:0]    event_pulse,
    // only the WIDE counters use their amount field
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [COUNT*12-1:0] event_amount,
    /* verilator lint_on UNUSEDSIGNAL */

    input  wire                acc_req,
    input  wire                acc_write,
    input  wire [IBITS-1:0]    acc_index,
    output reg                 acc_ack,
    output reg  [31:0]         acc_rdata,

    output reg                 pending_overflow
);

    // ---------------------------------------------------------------------
    //  Sweep pointer
    // ---------------------------------------------------------------------
    // The pointer is held inverted, low at the swept counter, so that it can
    // drive the synchronous resets of the snapshot registers directly.
    reg [COUNT-1:0] idle;
    reg [IBITS-1:0] sweep_index;
    reg             clearing;

    always @(posedge clk or posedge por) begin
        if (por) begin
            idle        <= {{(COUNT-1){1'b1}}, 1'b0};
            sweep_index <= {IBITS{1'b0}};
            clearing    <= 1'b1;
        end else begin
            idle <= {idle[COUNT-2:0], idle[COUNT-1]};
            if (sweep_index == COUNT - 1) begin
                sweep_index <= {IBITS{1'b0}};
                clearing    <= 1'b0;
            end else
                sweep_index <= sweep_index + 1'b1;
        end
    end

    // ---------------------------------------------------------------------
    //  Pending accumulators
    // ---------------------------------------------------------------------
    // Events of one counter are at least five cycles apart, so at most 36
    // arrive in one sweep and NBITS = 6 cannot wrap. A BURST counter may take
    // an event in every cycle, so BBITS must hold COUNT events.
    // An overflow is flagged for the testbench to assert on.
    wire [COUNT*16-1:0] snapshot_flat;
    wire [COUNT-1:0]    overflow_flat;

    genvar g;
    generate
        for (g = 0; g < COUNT; g = g + 1) begin : g_pending
            localparam PBITS = WIDE[g] ? 16 : BURST[g] ? BBITS : NBITS;

            localparam CELLS = (PBITS + 3) / 2;

            reg  [PBITS-1:0]   pending;
            wire [2*CELLS-1:0] hold_bit;
            wire [2*CELLS-1:0] hold_gate;
            wire [2*CELLS-1:0] add_bit;
            wire [2*CELLS-1:0] add_gate;
            /* verilator lint_off UNUSEDSIGNAL */
            wire [CELLS:0]     chain;
            wire [2*CELLS-1:0] sum;
            /* verilator lint_on UNUSEDSIGNAL */

            // Half 0 generates the zero carry into bit 0 with its inputs
            // tied high, so flow/carry_ends.py opens the chain input and the
            // packer adds no feed-in cell. The half above the accumulator
            // passes the carry out to the overflow flag, so a path through
            // the chain ends at the accumulator or that flag.
            assign hold_bit  = {{(2*CELLS-PBITS-1){1'b0}}, pending, 1'b1};
            assign hold_gate = {{(2*CELLS-PBITS-1){1'b0}}, {PBITS{idle[g]}}, 1'b1};

            if (WIDE[g]) begin : g_wide
                assign add_bit  = {{(2*CELLS-13){1'b0}}, event_amount[g*12 +: 12], 1'b1};
                assign add_gate = {{(2*CELLS-13){1'b0}}, {12{event_pulse[g]}}, 1'b1};
            end else begin : g_narrow
                assign add_bit  = {{(2*CELLS-2){1'b0}}, 2'b11};
                assign add_gate = {{(2*CELLS-2){1'b0}}, event_pulse[g], 1'b1};
            end

            // Each half computes (A & B) ^ (C & D), and its LUT2 part, A & B,
            // is the generate term. The sweep clear and the event gate then
            // sit in the adder's own LUTs instead of a mux in front of it.
            assign chain[0] = 1'b0;

            genvar k;
            for (k = 0; k < CELLS; k = k + 1) begin : g_cell
                CCU2C #(
                    .INIT0     (k == 0 ? 16'h0000 : 16'h7888),
                    .INIT1     (16'h7888),
                    .INJECT1_0 ("NO"),
                    .INJECT1_1 ("NO")
                ) u_add (
                    .CIN  (chain[k]),
                    .A0   (hold_bit[2*k]),
                    .B0   (hold_gate[2*k]),
                    .C0   (add_bit[2*k]),
                    .D0   (add_gate[2*k]),
                    .A1   (hold_bit[2*k+1]),
                    .B1   (hold_gate[2*k+1]),
                    .C1   (add_bit[2*k+1]),
                    .D1   (add_gate[2*k+1]),
                    .S0   (sum[2*k]),
                    .S1   (sum[2*k+1]),
                    .COUT (chain[k+1])
                );
            end

            reg overflow;

            always @(posedge clk or posedge por) begin
                if (por) begin
                    pending  <= {PBITS{1'b0}};
                    overflow <= 1'b0;
                end else begin
                    pending  <= sum[PBITS:1];
                    overflow <= sum[PBITS+1];
                end
            end

            // The snapshot has no reset. After a reset it can hold a stale
            // value for one cycle, which is never seen, because the whole
            // first sweep writes zeros and returns zeros.
            reg [PBITS-1:0] snapshot;

            always @(posedge clk)
                if (idle[g])
                    snapshot <= {PBITS{1'b0}};
                else
                    snapshot <= pending;

            assign overflow_flat[g] = overflow;
            assign snapshot_flat[g*16 +: 16] = {{(16-PBITS){1'b0}}, snapshot};
        end
    endgenerate

    // Only the swept counter's snapshot is nonzero, so the select is an OR
    // over all snapshots, built in fabric LUTs from the snapshot registers.
    reg [15:0] snap_next;
    integer c;
    always @(*) begin
        snap_next = 16'd0;
        for (c = 0; c < COUNT; c = c + 1)
            snap_next = snap_next | snapshot_flat[c*16 +: 16];
    end

    // ---------------------------------------------------------------------
    //  Counter RAM
    // ---------------------------------------------------------------------
    // The read takes two cycles so that the EBR output register is used.
    reg [31:0]      counter_ram [0:(1<<IBITS)-1];
    reg [31:0]      ram_read;
    reg [31:0]      ram_q;
    reg [15:0]      snap;
    reg [IBITS-1:0] read_index;
    reg             read_clear;
    reg             read_host;
    reg             fold_valid;
    reg [IBITS-1:0] fold_index;
    reg             fold_clear;

    always @(posedge clk) begin
        ram_read <= counter_ram[sweep_index];
        ram_q    <= ram_read;
    end

    wire [31:0] folded = ram_q + {16'd0, snap};

    always @(posedge clk)
        if (fold_valid)
            counter_ram[fold_index] <= fold_clear ? 32'd0 : folded;

    // ---------------------------------------------------------------------
    //  Fold and host access
    // ---------------------------------------------------------------------
    reg             host_busy;
    reg             host_write;
    reg [IBITS-1:0] host_index;
    wire            host_hit = host_busy && (sweep_index == host_index);
    reg             host_fold;

    always @(posedge clk or posedge por) begin
        if (por) begin
            snap             <= 16'd0;
            read_index       <= {IBITS{1'b0}};
            read_clear       <= 1'b1;
            read_host        <= 1'b0;
            fold_valid       <= 1'b0;
            fold_index       <= {IBITS{1'b0}};
            fold_clear       <= 1'b1;
            host_busy        <= 1'b0;
            host_write       <= 1'b0;
            host_index       <= {IBITS{1'b0}};
            host_fold        <= 1'b0;
            acc_ack          <= 1'b0;
            acc_rdata        <= 32'd0;
            pending_overflow <= 1'b0;
        end else begin
            read_index <= sweep_index;
            read_clear <= clearing || (host_hit && host_write);
            read_host  <= host_hit;
            snap       <= snap_next;
            fold_valid <= 1'b1;
            fold_index <= read_index;
            fold_clear <= read_clear;
            host_fold  <= read_host;
            acc_ack    <= 1'b0;

            if (|overflow_flat)
                pending_overflow <= 1'b1;

            if (acc_req && !host_busy) begin
                host_busy  <= 1'b1;
                host_write <= acc_write;
                host_index <= acc_index;
            end else if (host_hit)
                host_busy <= 1'b0;

            if (host_fold) begin
                acc_ack   <= 1'b1;
                acc_rdata <= fold_clear ? 32'd0 : folded;
            end
        end
    end

endmodule
