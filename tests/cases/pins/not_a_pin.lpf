# =============================================================================
#  not_a_pin.lpf   Site that is not a package I/O
# =============================================================================
#! expect not a user I/O
LOCATE COMP "pps_in" SITE "Y20";
