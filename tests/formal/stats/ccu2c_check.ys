# =============================================================================
#  ccu2c_check.ys   Carry cell model against the Yosys ECP5 model
# =============================================================================
read_verilog -DNO_INCLUDES +/ecp5/cells_sim.v
read_verilog -DCELL_NAME=vendor_cell ccu2c_cell.v
hierarchy -top vendor_cell
flatten
design -stash vendor

read_verilog ../../../tb/prims/CCU2C.v
read_verilog -DCELL_NAME=model_cell ccu2c_cell.v
hierarchy -top model_cell
flatten
design -copy-from vendor -as vendor_cell vendor_cell

miter -equiv -flatten -make_assert vendor_cell model_cell cell_miter
hierarchy -top cell_miter
sat -verify -prove-asserts -show-ports cell_miter
