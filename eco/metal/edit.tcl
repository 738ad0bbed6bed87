# the change of function as a netlist edit
# The base token's predicted vector (predictor fields mv2_x and mv2_y, bits 32 to 47 of each slot's register) is
# read as zero: every load of those registers' outputs in the cost logic moves to a tie-high net. The registers keep
# their data, their hold muxes and their place on the scan chains. SDFH has only QN, so a register that holds zero
# drives one.

set predictor_width 56
set base_vector_bits {32 47}

proc base_vector_registers {} {
    global predictor_width base_vector_bits
    set block [ord::get_db_block]
    set registers {}
    foreach slot {0 1} {
        lassign $base_vector_bits low high
        for {set bit $low} {$bit <= $high} {incr bit} {
            set index [expr {$slot * $predictor_width + $bit}]
            set inst [$block findInst "u_cand_seq.predictor_q\[$index\]\$_DFFE_PP_"]
            if {$inst eq "NULL"} {
                error "metal: no register u_cand_seq.predictor_q\[$index\]"
            }
            lappend registers $inst
        }
    }
    return $registers
}

# a load that only passes the register on to scan inputs, through buffers and inverters of the chain
proc scan_only {term} {
    set inst [$term getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
        return [expr {[[$term getMTerm] getName] eq "SI"}]
    }
    if {![regexp {^(BUF|HB|INV)} [$master getName]]} {
        return 0
    }
    foreach out [$inst getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
        if {[[$out getNet] getBTermCount] > 0} {
            return 0
        }
        foreach load [[$out getNet] getITerms] {
            if {[$load isInputSignal] && ![scan_only $load]} {
                return 0
            }
        }
    }
    return 1
}

# a load whose gate feeds the register's own data input: the mux that holds the register between writes
proc holds_register {term register} {
    foreach out [[$term getInst] getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
        foreach load [[$out getNet] getITerms] {
            if {[$load getInst] eq $register && [[$load getMTerm] getName] eq "D"} {
                return 1
            }
        }
    }
    return 0
}

# the loads of the base vector registers in the cost logic, as {register net term} entries; the scan path and the
# registers' own hold muxes keep the register's value
proc base_vector_loads {} {
    set loads {}
    set kept 0
    foreach register [base_vector_registers] {
        set net [[$register findITerm QN] getNet]
        if {$net eq "NULL"} {
            error "metal: [$register getName] drives nothing"
        }
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            if {[scan_only $term] || [holds_register $term $register]} {
                incr kept
            } else {
                lappend loads [list $register $net $term]
            }
        }
    }
    puts "metal: [llength $loads] loads of the base vector to tie, $kept on the scan path and the hold muxes kept"
    return $loads
}

proc load_center {term} {
    set box [[$term getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each load goes to the nearest tie-high cell that has room. Returns the nets that changed.
proc tie_base_vector {ties fanout} {
    set block [ord::get_db_block]
    set used {}
    set changed {}
    foreach entry [base_vector_loads] {
        lassign $entry register net term
        lassign [load_center $term] x y
        set best ""
        foreach tie $ties {
            set name [$tie getName]
            if {[dict exists $used $name] && [llength [dict get $used $name]] >= $fanout} continue
            set box [$tie getBBox]
            set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
            if {$best eq "" || $distance < [lindex $best 1]} {
                set best [list $tie $distance]
            }
        }
        if {$best eq ""} {
            error "metal: no tie-high cell left for [[$term getInst] getName]/[[$term getMTerm] getName]"
        }
        set tie [lindex $best 0]
        set output [$tie findITerm H]
        if {[$output getNet] eq "NULL"} {
            set tied [odb::dbNet_create $block "metal_[$tie getName]"]
            $tied setSigType SIGNAL
            set held [$tie isDoNotTouch]
            $tie setDoNotTouch 0
            $output connect $tied
            $tie setDoNotTouch $held
        }
        if {[$output getNet] ni $changed} {
            lappend changed [$output getNet]
        }
        $term disconnect
        $term connect [$output getNet]
        dict lappend used [$tie getName] [[$term getInst] getName]/[[$term getMTerm] getName]
        if {$net ni $changed} {
            lappend changed $net
        }
    }
    dict for {tie pins} $used {
        puts "metal: $tie drives [llength $pins] pins: $pins"
    }
    return $changed
}
