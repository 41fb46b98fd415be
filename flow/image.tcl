# The picture leaves out the power grid, which would hide the placement. It is removed from this session only, so
# this runs after the database has been written.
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
    save_image -resolution 0.25 $file
}
