source flow/kit.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_db $::env(LMQ_IN)
set block [ord::get_db_block]
set die [$block getDieArea]

# STORE-DATA MACRO TURNED
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_store_data.*u_bank_low.* [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
        break
    }
}

# LOAD PIN ON THE BOTTOM EDGE
place_pin -pin_name ld_valid -layer M5 -location {40.012 0.12} -pin_size {0.024 0.24}

# BUFFER IN THE NOTCH
foreach inst [$block getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]]} {
        $inst setLocation [expr {[$die xMax] - 20000}] [expr {[$die yMax] - 20000}]
        break
    }
}

# RESERVED TRACK OFFERED
# The first reserved M6 track goes back into the routing grid.
source scripts/reserved_tracks.tcl
set track [lindex [kit_reserved_tracks M6] 0]
[$block findTrackGrid [[ord::get_db_tech] findLayer M6]] addGridPatternY $track 1 [expr {round(0.064 * [$block getDbUnitsPerMicron])}]

# SCAN LINK CUT
foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SI]
    if {$scan_input ne "NULL" && [$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
        break
    }
}

write_db $::env(LMQ_OUT)
