// =============================================================================
//  atw_timing.vh   Fixed pin-to-stamp offsets for hop latency
// =============================================================================
`ifndef ATW_TIMING_VH
`define ATW_TIMING_VH

// RX pins to ing_stamp, mean, ns
`define ATW_RX_STAMP_NS 31

// egress stamp cycle to TX pins before the grant delay, ns
`define ATW_TX_STAMP_NS 652

`endif
