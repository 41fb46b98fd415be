# Static drop of one supply net with chosen layers' resistance scaled, for the grid's layer budget.
# LMQ_IN database, LMQ_POWER instance power table (instance and total_w columns), LMQ_NET, LMQ_SCALE "LAYER FACTOR ...".
read_db $::env(LMQ_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# SHEET AND CUT RESISTANCE
# Ohms a square for metal and ohms a cut for vias, the values that the sign-off drop analysis gives the kit.
set ohms {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8 M6 0.38 V6 8.2
    M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401}
set scale [expr {[info exists ::env(LMQ_SCALE)] ? $::env(LMQ_SCALE) : {}}]
dict for {layer value} $ohms {
    if {[dict exists $scale $layer]} {
        set value [expr {$value * [dict get $scale $layer]}]
    }
    [$tech findLayer $layer] setResistance $value
}
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0

# INSTANCE POWER
set file [open $::env(LMQ_POWER)]
gets $file header
set columns [split $header \t]
set name_column [lsearch $columns instance]
set power_column [lsearch $columns total_w]
if {$name_column < 0 || $power_column < 0} {
    error "$::env(LMQ_POWER) lacks the instance or total_w column"
}
set total 0.0
set missing 0
while {[gets $file line] >= 0} {
    set fields [split $line \t]
    set inst [$block findInst [lindex $fields $name_column]]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} [lindex $fields $name_column]]]
    }
    if {$inst eq "NULL"} {
        incr missing
        continue
    }
    set watts [lindex $fields $power_column]
    psm::set_inst_power $inst [sta::cmd_scene] $watts
    set total [expr {$total + $watts}]
}
close $file
if {$missing} {
    error "$missing instances of the power table are not in the block"
}
puts [format "ir_layers: %.2f mW on %s, scaled: %s" [expr {$total * 1e3}] $::env(LMQ_NET) $scale]

# DROP
# Every M9 shape of the net is a source, as if the straps were fed along their length from above.
analyze_power_grid -net $::env(LMQ_NET) -source_type FULL -voltage_file $::env(LMQ_VOLTAGES)
