# =============================================================================
#  synth.tcl   Whole-design synthesis for the LFE5U-85F
# =============================================================================
yosys -import

set build $::env(SYNTH_OUT)
set handle [open rtl/files.f]
set files [regexp -all -inline {\S+} [read $handle]]
close $handle

read_verilog -DSYNTHESIS -I rtl/common -I rtl/lookup {*}$files

# Carry chains take the project's map, and the packer's feed cells are then
# left out by opening the chain ends.
synth_ecp5 -top atwater_top -nowidelut -run :map_gates
techmap -map flow/ccu2c_map.v
synth_ecp5 -top atwater_top -nowidelut -run map_gates: -json $build/atwater.json
exec python3 flow/carry_ends.py $build/atwater.json >@ stdout

tee -o $build/utilization.txt stat
