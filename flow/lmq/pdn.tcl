# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP POSITIONS
# Reserved M6 and M7 tracks repeat every 0.32 um from 0.016 um. A strap whose centre lies mid-way between two of
# them, at 0.176 um modulo 0.32, lands its M6 and M7 vias clear of both neighbours. Straps of one pair stand a
# whole number of periods apart for the same reason. The offset of add_pdn_stripe places the first strap's centre.
set reserved_period 0.32
set mid_band 0.176
proc strap_offset {core_edge} {
    set offset [expr {fmod($::mid_band - $core_edge, $::reserved_period)}]
    if {$offset < 0} {
        set offset [expr {$offset + $::reserved_period}]
    }
    return [expr {$offset + 2 * $::reserved_period}]
}
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

# CORE GRID
# Rails on M1 and M2, M5 straps across the logic, and an M8 and M9 mesh. M5 reaches M8 through stacks of two rows,
# so that the M6 and M7 landings stay inside one gap between reserved tracks. The cut pitches keep V6 and V8 cuts
# 45 nm apart, which the default arrays do not. M8 runs at half the M9 pitch, so that two or three M8 straps of
# each net cross every macro.
# The M8 and M9 straps are 0.88 um wide with 1.04 um between the nets. The technology's spacing table asks 1.0 um
# beside a wire of 1.0 um or more over a parallel run of 1.8 um, and 0.5 um below that width, and the kit's DRC deck
# asks 1.0 um between any two edges of 1.0 um or more (M8.S.8, M9.S.8). The centres are those of the earlier 1.6 um
# straps 0.32 um apart, so no stack below M8 moved.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.2 -pitch 5.12 -offset [strap_offset $core_x]
add_pdn_stripe -grid core -layer M8 -width 0.88 -spacing 1.04 -pitch 6.4 -offset [strap_offset $core_y]
add_pdn_stripe -grid core -layer M9 -width 0.88 -spacing 1.04 -pitch 12.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -max_columns 1 -max_rows 2 -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# Each macro gets a grid of its own, because a macro grid places its straps relative to the macro's left edge and
# the macros' x positions differ modulo the reserved-track period. Every grid puts four pairs of 0.216 um M5 straps
# over the macro's M4 rails at 0.176 um modulo 0.32 um, clear of the pin edge, and joins them to the M8 straps by
# stacks of two rows and two columns.
#
# The single cell row between the bank's two macro rows has short M5 straps of the core grid and no M8 strap above
# it, so pdngen repairs it with a thin VDD strap on M8. The stacks into that strap sit at its centre, which now falls
# inside the mid-band. The floorplan check fails if a change of the grid or of the bank moves them onto a reserved
# track.
set macro_strap_width 0.216
set macro_strap_pitch 1.28        ;# per net, so VDD and VSS alternate every 0.64 um
set macro_strap_pairs 4
set macro_edge_clearance 0.32     ;# from either macro edge to the nearest strap edge
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set left [expr {[[$inst getBBox] xMin] / double($dbu)}]
    set first [expr {$macro_edge_clearance + $macro_strap_width / 2}]
    set offset [expr {$first + fmod($mid_band - $left - $first, $reserved_period)}]
    if {$offset < $first} {
        set offset [expr {$offset + $reserved_period}]
    }

    # define_pdn_grid -instances takes regular expressions and reads its argument as a list, so the escaped
    # brackets of a name must be quoted for both.
    set pattern ^[string map {\\ \\\\ . \\. [ \\[ ] \\]} [$inst getName]]$
    set grid macro_[$inst getId]
    define_pdn_grid -name $grid -voltage_domains CORE -macro -instances [list $pattern] -halo {1.08 1.08 1.08 1.08}
    add_pdn_stripe -grid $grid -layer M5 -width $macro_strap_width \
        -spacing [expr {$macro_strap_pitch / 2 - $macro_strap_width}] -pitch $macro_strap_pitch -offset $offset \
        -number_of_straps $macro_strap_pairs
    add_pdn_connect -grid $grid -layers {M4 M5}
    add_pdn_connect -grid $grid -layers {M5 M8} -max_columns 2 -max_rows 2 -cut_pitch 0.08
}
