// =============================================================================
//  waivers.vlt   Lint scope for the device top
// =============================================================================
`verilator_config

// port-only primitive stubs are not design code
lint_off -file "*lint/ecp5_stubs.v"
