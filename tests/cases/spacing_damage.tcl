read_db $::env(LMQ_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set vdd [lindex [[$block findNet VDD] getSWires] 0]
set vss [lindex [[$block findNet VSS] getSWires] 0]
set m8 [$tech findLayer M8]
proc add_box {swire layer_name x0 y0 x1 y1} {
    odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer_name] [expr {round($x0 * $::dbu)}] \
        [expr {round($y0 * $::dbu)}] [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}] STRIPE
    puts "[[$swire getNet] getName] $layer_name box ($x0 $y0) ($x1 $y1)"
}

# VSS BESIDE A VDD STRAP
# Five microns of 0.4 um VSS metal, 0.3 um from the longest VDD strap on M8 and 50 um from its left end, on the side
# away from the strap's VSS partner.
set strap NULL
foreach box [$vdd getWires] {
    if {![$box isVia] && [$box getTechLayer] eq $m8 && ($strap eq "NULL" || [$box getDX] > [$strap getDX])} {
        set strap $box
    }
}
set partner_above 0
foreach box [$vss getWires] {
    if {![$box isVia] && [$box getTechLayer] eq $m8 && [$box yMin] >= [$strap yMax] && [$box yMin] < [$strap yMax] + $dbu} {
        set partner_above 1
    }
}
set x [expr {double([$strap xMin]) / $dbu + 50}]
if {$partner_above} {
    set top [expr {double([$strap yMin]) / $dbu - 0.3}]
    add_box $vss M8 $x [expr {$top - 0.4}] [expr {$x + 5}] $top
} else {
    set bottom [expr {double([$strap yMax]) / $dbu + 0.3}]
    add_box $vss M8 $x $bottom [expr {$x + 5}] [expr {$bottom + 0.4}]
}

# NARROW AND WIDE METAL
# Both stand in the notch, where the grid has no metal.
add_box $vdd M2 150 90 151 90.01
add_box $vdd M8 150 100 153 103

write_db $::env(LMQ_OUT)
