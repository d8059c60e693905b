# =============================================================================
#  synth_units.tcl   Whole-design synthesis kept in hierarchy for unit counts
# =============================================================================
# Only the cell counts of this run are used. The flattened run in synth.tcl
# gives the netlist, which optimizes across unit boundaries, so its totals
# come out slightly lower.
yosys -import

set build $::env(SYNTH_OUT)
set handle [open rtl/files.f]
set files [regexp -all -inline {\S+} [read $handle]]
close $handle

read_verilog -DSYNTHESIS -I rtl/common -I rtl/lookup {*}$files

synth_ecp5 -top atwater_top -nowidelut -noflatten -run :map_gates
techmap -map flow/ccu2c_map.v
synth_ecp5 -top atwater_top -nowidelut -noflatten -run map_gates:

tee -q -o $build/units_stat.txt stat
select atwater_top atw_regs atw_lookup
write_json -selected $build/units_top.json
