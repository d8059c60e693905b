// =============================================================================
//  stats_miter.sv   Statistics block against its reference copy
// =============================================================================
module stats_miter #(
    parameter GLOBALS  = 21,
    parameter COUNTERS = 189
) (
    input wire                   clk,
    input wire                   por,
    input wire [COUNTERS-1:0]    event_pulse,
    input wire [COUNTERS*12-1:0] event_amount,
    input wire                   acc_req,
    input wire                   acc_write,
    input wire [7:0]             acc_index
);

    // ---------------------------------------------------------------------
    //  Masks of the register file
    // ---------------------------------------------------------------------

    `include "atw_counter_masks.vh"

    // ---------------------------------------------------------------------
    //  Both designs on the same inputs
    // ---------------------------------------------------------------------
    wire        ack_ref,      ack_new;
    wire [31:0] rdata_ref,    rdata_new;
    wire        overflow_ref, overflow_new;

    atw_stats_ref #(
        .COUNT (COUNTERS),
        .IBITS (8),
        .WIDE  (counter_wide_mask(0)),
        .BURST (counter_burst_mask(0))
    ) u_ref (
        .clk              (clk),
        .por              (por),
        .event_pulse      (event_pulse),
        .event_amount     (event_amount),
        .acc_req          (acc_req),
        .acc_write        (acc_write),
        .acc_index        (acc_index),
        .acc_ack          (ack_ref),
        .acc_rdata        (rdata_ref),
        .pending_overflow (overflow_ref)
    );

    atw_stats #(
        .COUNT (COUNTERS),
        .IBITS (8),
        .WIDE  (counter_wide_mask(0)),
        .BURST (counter_burst_mask(0))
    ) u_new (
        .clk              (clk),
        .por              (por),
        .event_pulse      (event_pulse),
        .event_amount     (event_amount),
        .acc_req          (acc_req),
        .acc_write        (acc_write),
        .acc_index        (acc_index),
        .acc_ack          (ack_new),
        .acc_rdata        (rdata_new),
        .pending_overflow (overflow_new)
    );

    // ---------------------------------------------------------------------
    //  Reset at the start, then free inputs
    // ---------------------------------------------------------------------
    reg started = 1'b0;

    always @(posedge clk)
        started <= 1'b1;

    always @(*)
        if (!started)
            assume (por);

    // The counter RAMs are cut out of the model, so their read data is free.
    // The first read register is assumed equal in the two designs, which
    // holds as long as both RAMs and read registers start equal and see the
    // same reads and writes, and those are asserted below. The proof
    // therefore leaves out how the first sweep hides the power-up contents,
    // which is the same code in both designs.
    always @(*) begin
        assume (u_new.ram_read == u_ref.ram_read);
        if (!started)
            assume (u_new.ram_q == u_ref.ram_q);
    end

    // ---------------------------------------------------------------------
    //  Ports
    // ---------------------------------------------------------------------
    always @(*) begin
        assert (ack_new == ack_ref);
        assert (rdata_new == rdata_ref);
        assert (overflow_new == overflow_ref);
    end

    // ---------------------------------------------------------------------
    //  State that makes the check inductive
    // ---------------------------------------------------------------------
    // The snapshots have no reset, so they match the reference's
    // snap_early only outside a reset.
    always @(*) begin
        assert (u_new.idle == ~u_ref.ring);
        assert (u_new.sweep_index == u_ref.sweep_index);
        assert (u_new.clearing == u_ref.clearing);
        assert (por || u_new.snap_next == u_ref.snap_early);
        assert (u_new.snap == u_ref.snap);
        assert (u_new.ram_q == u_ref.ram_q);
        assert (u_new.read_index == u_ref.read_index);
        assert (u_new.read_clear == u_ref.read_clear);
        assert (u_new.read_host == u_ref.read_host);
        assert (u_new.fold_valid == u_ref.fold_valid);
        assert (u_new.fold_index == u_ref.fold_index);
        assert (u_new.fold_clear == u_ref.fold_clear);
        assert (u_new.host_busy == u_ref.host_busy);
        assert (u_new.host_write == u_ref.host_write);
        assert (u_new.host_index == u_ref.host_index);
        assert (u_new.host_fold == u_ref.host_fold);
        assert (u_new.folded == u_ref.folded);
    end

    genvar g;
    generate
        for (g = 0; g < COUNTERS; g = g + 1) begin : g_counter
            always @(*) begin
                assert (u_new.g_pending[g].pending == u_ref.g_pending[g].pending);
                assert (u_new.g_pending[g].overflow == u_ref.g_pending[g].overflow);
            end
        end
    endgenerate

endmodule
