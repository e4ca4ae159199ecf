# Applies the cells of eco/rtl_eco.py to a netlist database with no layout (ECO_INPUT) and writes
# it as ECO_OUTPUT, so that the patched netlist can be proved equal to the new synthesis before
# any layout work.
source flow/setup.tcl
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set eco_place 0
source eco/apply_patch.tcl
write_db $::env(ECO_OUTPUT)
