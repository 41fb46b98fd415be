source [file dirname [file normalize [info script]]]/../flow/kit.tcl
read_lef $tech_lef
read_lef $::env(LMQ_LEF)
set master [[ord::get_db] findMaster lmq]
if {$master eq "NULL"} {
    puts "FAIL check_views: the LEF defines no macro lmq"
    exit 1
}
set tech [ord::get_db_tech]
puts "units [$tech getDbUnitsPerMicron]"
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        puts "layer [$layer getName] [$layer getDirection] [$layer getWidth] [$layer getSpacing]"
    }
}
puts "macro [$master getType] [$master getWidth] [$master getHeight]"
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            puts "pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
}
foreach box [$master getObstructions] {
    puts "obs [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getDesignRuleWidth]"
}
puts "end"
