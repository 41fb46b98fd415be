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
# Rails on M1 and M2, M5 straps across the whole block and over the macros, and an M8 and M9 mesh. M5 reaches M8
# through stacks of one column and two rows, so that the M6 and M7 landings stay inside one gap between reserved
# tracks. The cut pitches keep V6 and V8 cuts 45 nm apart, which the default arrays do not.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.2 -pitch 5.12 -offset [strap_offset $core_x]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.32 -pitch 12.8 -offset [strap_offset $core_y]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.32 -pitch 12.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -max_columns 1 -max_rows 2 -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The M5 straps cross every macro and meet its M4 rails.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeregfile_32x46 -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid macros -layers {M4 M5}
