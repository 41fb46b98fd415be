# The picture leaves out the power grid and the narrow obstructions, which would hide the placement. They are
# removed from this session only, so this runs after the database has been written.
proc save_layout {file} {
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            foreach swire [$net getSWires] {
                odb::dbSWire_destroy $swire
            }
            foreach bterm [$net getBTerms] {
                foreach pin [$bterm getBPins] {
                    odb::dbBPin_destroy $pin
                }
            }
        }
    }
    foreach obstruction [$::block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getDX] < 1000 || [$box getDY] < 1000} {
            odb::dbObstruction_destroy $obstruction
        }
    }
    save_image -resolution 0.25 $file
}
