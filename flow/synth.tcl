# =============================================================================
#  synth.tcl   Whole-design synthesis for the LFE5U-85F
# =============================================================================
yosys -import

set build $::env(SYNTH_OUT)
set handle [open rtl/files.f]
set files [regexp -all -inline {\S+} [read $handle]]
close $handle

read_verilog -DSYNTHESIS -I rtl/common -I rtl/lookup {*}$files

synth_ecp5 -top atwater_top -nowidelut -json $build/atwater.json

tee -o $build/utilization.txt stat
