# =============================================================================
#  wrong_frequency.lpf   Clock input at the wrong frequency
# =============================================================================
#! expect clock input 'fx3_pclk' at 125 MHz
FREQUENCY PORT "fx3_pclk" 125 MHZ;
