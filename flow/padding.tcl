# PADDING
# One site each side of every flop, clock gate and cell with four or more inputs. Padding goes by master, so
# cells that repair adds or resizes later are padded too.
set padded {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] ne "CORE"} continue
        set inputs 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                incr inputs
            }
        }
        set name [$master getName]
        if {$inputs >= 4 || [string match DFF* $name] || [string match SDF* $name] || [string match ICG* $name]} {
            lappend padded $name
        }
    }
}
set_placement_padding -masters $padded -left 1 -right 1
