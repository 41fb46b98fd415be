source [file dirname [info script]]/setup.tcl
set views $::env(LMQ_VIEWS)

# NETLISTS
# Fill and tap cells have no signal pin and no device that LVS compares, so the power-aware netlist leaves them
# out as the plain one does. The physical netlist keeps every instance.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
        }
        if {!$signals} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $views/lmq.v
write_verilog $views/lmq_physical.v
write_verilog -include_pwr_gnd -remove_cells $physical_only $views/lmq_pg.v

# ABSTRACT
source $root/flow/abstract_lef.tcl
