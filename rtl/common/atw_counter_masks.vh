// =============================================================================
//  atw_counter_masks.vh   Wide and burst counter masks of the statistics
// =============================================================================
// Included inside a module that declares GLOBALS and COUNTERS.

function [COUNTERS-1:0] counter_wide_mask;
    input integer unused;
    integer k;
    begin
        counter_wide_mask = {COUNTERS{1'b0}};
        counter_wide_mask[17] = 1'b1;
        counter_wide_mask[19] = 1'b1;
        counter_wide_mask[20] = 1'b1;
        for (k = 0; k < 8; k = k + 1) begin
            counter_wide_mask[GLOBALS + 21*k + 1] = 1'b1;
            counter_wide_mask[GLOBALS + 21*k + 8] = 1'b1;
        end
    end
endfunction

// The telemetry events can arrive in every cycle: the digest unit's pulses
// leave a FIFO in bursts, and a buffer flush is counted as a train of
// REPORT_DROP pulses.
function [COUNTERS-1:0] counter_burst_mask;
    input integer unused;
    integer k;
    begin
        counter_burst_mask = {COUNTERS{1'b0}};
        for (k = 8; k < GLOBALS; k = k + 1)
            counter_burst_mask[k] = 1'b1;
    end
endfunction
