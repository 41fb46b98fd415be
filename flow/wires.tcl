# PARASITICS OF THE ROUTED WIRES
# The routed wires come extracted from a session of their own (LMQ_SPEF), read once for each loaded corner. Without
# the SPEF the stage timed ideal wires and read +126 ps of setup slack where the final stage read -182 ps. Extracted
# here, the block lost the router's patches, and the detailed route of the ECO began with 1.1 million violations
# where it begins with hundreds from the same database (record Closure run 3). The kit has one set of extraction
# rules, so both corners read the same file.
proc annotate_wires {spef} {
    if {[llength $::corners] > 1} {
        foreach corner $::corners {
            read_spef -corner $corner $spef
        }
    } else {
        read_spef $spef
    }
}

# WIRING TYPE
# The clock trunks come from the trunk stage with FIXED wiring, which the detailed router keeps.
proc fixed_wiring {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    $decoder next
    return [expr {[$decoder getWireType] eq "FIXED"}]
}
