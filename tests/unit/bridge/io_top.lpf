# =============================================================================
#  io_top.lpf   Trial pins for the IOLOGIC packing check
# =============================================================================
# These are not the board pinout.

# clocks
LOCATE COMP "fx3_pclk" SITE "A19";
IOBUF PORT "fx3_pclk" IO_TYPE=LVCMOS33;
LOCATE COMP "core_clk" SITE "A6";
IOBUF PORT "core_clk" IO_TYPE=LVCMOS33;

# bridge and control
LOCATE COMP "fx3_dq[0]" SITE "A12";
IOBUF PORT "fx3_dq[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "fx3_dq[1]" SITE "A13";
IOBUF PORT "fx3_dq[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "fx3_dq[2]" SITE "A14";
IOBUF PORT "fx3_dq[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "fx3_dq[3]" SITE "A15";
IOBUF PORT "fx3_dq[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "fx3_dq[4]" SITE "A16";
IOBUF PORT "fx3_dq[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "fx3_dq[5]" SITE "A17";
IOBUF PORT "fx3_dq[5]" IO_TYPE=LVCMOS33;
LOCATE COMP "fx3_dq[6]" SITE "A18";
IOBUF PORT "fx3_dq[6]" IO_TYPE=LVCMOS33;
LOCATE COMP "fx3_dq[7]" SITE "B12";
IOBUF PORT "fx3_dq[7]" IO_TYPE=LVCMOS33;
LOCATE COMP "fx3_dq[8]" SITE "B13";
IOBUF PORT "fx3_dq[8]" IO_TYPE=LVCMOS33;
LOCATE COMP "fx3_dq[9]" SITE "B15";
IOBUF PORT "fx3_dq[9]" IO_TYPE=LVCMOS33;
LOCATE COMP "fx3_dq[10]" SITE "B16";
IOBUF PORT "fx3_dq[10]" IO_TYPE=LVCMOS33;
LOCATE COMP "fx3_dq[11]" SITE "B17";
IOBUF PORT "fx3_dq[11]" IO_TYPE=LVCMOS33;
LOCATE COMP "fx3_dq[12]" SITE "B18";
IOBUF PORT "fx3_dq[12]" IO_TYPE=LVCMOS33;
LOCATE COMP "fx3_dq[13]" SITE "B19";
IOBUF PORT "fx3_dq[13]" IO_TYPE=LVCMOS33;
LOCATE COMP "fx3_dq[14]" SITE "C12";
IOBUF PORT "fx3_dq[14]" IO_TYPE=LVCMOS33;
LOCATE COMP "fx3_dq[15]" SITE "C13";
IOBUF PORT "fx3_dq[15]" IO_TYPE=LVCMOS33;
LOCATE COMP "fx3_dq[16]" SITE "C14";
IOBUF PORT "fx3_dq[16]" IO_TYPE=LVCMOS33;
LOCATE COMP "fx3_dq[17]" SITE "C15";
IOBUF PORT "fx3_dq[17]" IO_TYPE=LVCMOS33;
LOCATE COMP "fx3_dq[18]" SITE "C16";
IOBUF PORT "fx3_dq[18]" IO_TYPE=LVCMOS33;
LOCATE COMP "fx3_dq[19]" SITE "C17";
IOBUF PORT "fx3_dq[19]" IO_TYPE=LVCMOS33;
LOCATE COMP "fx3_dq[20]" SITE "D11";
IOBUF PORT "fx3_dq[20]" IO_TYPE=LVCMOS33;
LOCATE COMP "fx3_dq[21]" SITE "D12";
IOBUF PORT "fx3_dq[21]" IO_TYPE=LVCMOS33;
LOCATE COMP "fx3_dq[22]" SITE "D13";
IOBUF PORT "fx3_dq[22]" IO_TYPE=LVCMOS33;
LOCATE COMP "fx3_dq[23]" SITE "D14";
IOBUF PORT "fx3_dq[23]" IO_TYPE=LVCMOS33;
LOCATE COMP "fx3_dq[24]" SITE "D15";
IOBUF PORT "fx3_dq[24]" IO_TYPE=LVCMOS33;
LOCATE COMP "fx3_dq[25]" SITE "D16";
IOBUF PORT "fx3_dq[25]" IO_TYPE=LVCMOS33;
LOCATE COMP "fx3_dq[26]" SITE "E11";
IOBUF PORT "fx3_dq[26]" IO_TYPE=LVCMOS33;
LOCATE COMP "fx3_dq[27]" SITE "E12";
IOBUF PORT "fx3_dq[27]" IO_TYPE=LVCMOS33;
LOCATE COMP "fx3_dq[28]" SITE "E13";
IOBUF PORT "fx3_dq[28]" IO_TYPE=LVCMOS33;
LOCATE COMP "fx3_dq[29]" SITE "E14";
IOBUF PORT "fx3_dq[29]" IO_TYPE=LVCMOS33;
LOCATE COMP "fx3_dq[30]" SITE "E15";
IOBUF PORT "fx3_dq[30]" IO_TYPE=LVCMOS33;
LOCATE COMP "fx3_dq[31]" SITE "A10";
IOBUF PORT "fx3_dq[31]" IO_TYPE=LVCMOS33;
LOCATE COMP "fx3_slcs_n" SITE "A11";
IOBUF PORT "fx3_slcs_n" IO_TYPE=LVCMOS33;
LOCATE COMP "fx3_slwr_n" SITE "A7";
IOBUF PORT "fx3_slwr_n" IO_TYPE=LVCMOS33;
LOCATE COMP "fx3_slrd_n" SITE "A8";
IOBUF PORT "fx3_slrd_n" IO_TYPE=LVCMOS33;
LOCATE COMP "fx3_sloe_n" SITE "A9";
IOBUF PORT "fx3_sloe_n" IO_TYPE=LVCMOS33;
LOCATE COMP "fx3_pktend_n" SITE "B10";
IOBUF PORT "fx3_pktend_n" IO_TYPE=LVCMOS33;
LOCATE COMP "fx3_a[0]" SITE "B11";
IOBUF PORT "fx3_a[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "fx3_a[1]" SITE "B8";
IOBUF PORT "fx3_a[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "fx3_flaga" SITE "B9";
IOBUF PORT "fx3_flaga" IO_TYPE=LVCMOS33;
LOCATE COMP "fx3_flagb" SITE "C10";
IOBUF PORT "fx3_flagb" IO_TYPE=LVCMOS33;
LOCATE COMP "fx3_flagc" SITE "C11";
IOBUF PORT "fx3_flagc" IO_TYPE=LVCMOS33;
LOCATE COMP "fx3_reset_n" SITE "C6";
IOBUF PORT "fx3_reset_n" IO_TYPE=LVCMOS33;
LOCATE COMP "por" SITE "C7";
IOBUF PORT "por" IO_TYPE=LVCMOS33;
LOCATE COMP "pllb_locked" SITE "C8";
IOBUF PORT "pllb_locked" IO_TYPE=LVCMOS33;
