source [file dirname [info script]]/setup.tcl

# SCAN FLOPS
# ASAP7 has no working scan_replace, so each DFFHQN becomes the SDFH of its own flavour under its own name.
# The scan enable goes to scan_en now, and the scan inputs are stitched after global placement.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx\d_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} continue
    set scan_master [[ord::get_db] findMaster $::env(SCAN_FLOP)_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        error "flop [$inst getName] of [[$inst getMaster] getName] has no scan twin"
    }
}
global_connect
puts "swapped $swapped flops to $::env(SCAN_FLOP)"
write_db $::env(LMQ_OUT)
