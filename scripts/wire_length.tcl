# Half-perimeter wire length of a placed database, over all signal nets and over the nets that the CAM's entry
# address and byte-enable flops drive. Cell origins stand for pins. LMQ_IN=<odb> openroad -exit scripts/wire_length.tcl
read_db $::env(LMQ_IN)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set total 0.0
set entries 0.0
set nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2} continue
    set xs {}
    set ys {}
    set driver ""
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getName]
        }
    }
    set length [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                             + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    set total [expr {$total + $length}]
    incr nets
    if {[regexp {^u_store_cam\.entry_(address|byte_enable)} $driver]} {
        set entries [expr {$entries + $length}]
    }
}
if {$nets == 0} {
    error "no signal nets in $::env(LMQ_IN)"
}
puts [format "hpwl_mm %.1f" [expr {$total / 1000}]]
puts [format "hpwl_entry_flops_mm %.1f" [expr {$entries / 1000}]]
