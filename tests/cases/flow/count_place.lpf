# =============================================================================
#  count_place.lpf   Clocks and resets of the placement script test
# =============================================================================
# Read after constr/atwater.lpf, whose TXC and TXD pins the test design uses.
# The clocks and resets take receive pins of port 0 and port 1.

FREQUENCY PORT "tx_clk"   125 MHZ;
FREQUENCY PORT "core_clk" 100 MHZ;

LOCATE COMP "tx_clk"   SITE "F2";    IOBUF PORT "tx_clk"   IO_TYPE=LVCMOS25;
LOCATE COMP "core_clk" SITE "G3";    IOBUF PORT "core_clk" IO_TYPE=LVCMOS25;
LOCATE COMP "por_tx"   SITE "H4";    IOBUF PORT "por_tx"   IO_TYPE=LVCMOS25;
LOCATE COMP "por_core" SITE "G5";    IOBUF PORT "por_core" IO_TYPE=LVCMOS25;
