# The reference netlist of the metal revision: the base's reference netlist with the same edit, so that every
# register of the base stays matched in the equivalence check. One tie-high cell stands for the spare ones.
source flow/common/load.tcl
source eco/metal/edit.tcl
read_netlist me_engine $::env(NETLIST) $::env(SDC)
set block [ord::get_db_block]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_R] metal_tie]
tie_base_vector [list $tie] 1000

# The chains are stitched only in the layout, so the reference's scan inputs are tied low; every proof holds scan off.
set low [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] metal_scan_tie]
set scan_low [odb::dbNet_create $block metal_scan_low]
[$low findITerm L] connect $scan_low
foreach inst [$block getInsts] {
    set term [$inst findITerm SI]
    if {$term ne "NULL" && [$term getNet] eq "NULL"} {
        $term connect $scan_low
    }
}
write_verilog $::env(OUT_DIR)/1_synth.v
