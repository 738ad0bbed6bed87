# The reference netlist of the metal revision: the base's reference netlist with the same edit, so that every
# register of the base stays matched in the equivalence check. One tie-high cell stands for the spare ones.
source flow/common/load.tcl
source eco/metal/edit.tcl
read_netlist me_engine $::env(NETLIST) $::env(SDC)
set block [ord::get_db_block]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_R] metal_tie]
tie_base_vector [list $tie] 1000
write_verilog $::env(OUT_DIR)/1_synth.v
