yosys -import
source [file dirname [info script]]/kit.tcl

set out $::env(LMQ_SYNTH_DIR)
set libs [cell_libs $::env(CORNER)]
file mkdir $out

# LIBRARY CELLS AS BLACK BOXES
foreach lib [concat $libs $macro_lib] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# ELABORATION
read_slang -D SYNTHESIS --keep-hierarchy --top $::env(DESIGN_NAME) -G STORE_ENTRIES=$::env(STORE_ENTRIES) {*}$::env(LMQ_RTL)
hierarchy -check -top $::env(DESIGN_NAME)
# Assertions belong to simulation and formal checks.
chformal -remove
delete {t:$print}

# SYNCHRONIZERS
# Scan stitching must know the synchronizer flops, and their modules are gone once the design is flat. Each kept
# module is named after its instance path, as in lmq_sync$lmq.u_regs.u_request_sync.
set synchronizers [open $out/synchronizers.txt w]
foreach line [split [tee -q -s result.string ls] "\n"] {
    if {[regexp {^\s*\\?(lmq_sync|lmq_reset_sync)\$lmq\.(\S+)\s*$} $line -> module path]} {
        puts $synchronizers "$path $module"
    }
}
close $synchronizers

# KEPT UNITS
# The modules of SYNTH_KEEP_MODULES are mapped on their own, so that ABC builds their logic from their own inputs
# only, and are flattened into the block after mapping. Their cells are then named after the instance, as in
# u_store_cam.g_read[0].u_read.cell_12.
set kept {}
foreach line [split [tee -q -s result.string ls] "\n"] {
    foreach module $::env(SYNTH_KEEP_MODULES) {
        if {[regexp "^\\s*\\\\?(${module}\\\$\\S+)\\s*\$" $line -> name]} {
            lappend kept $name
        }
    }
}
if {[llength $::env(SYNTH_KEEP_MODULES)] && ![llength $kept]} {
    error "no instance of the kept modules $::env(SYNTH_KEEP_MODULES)"
}
foreach module $::env(SYNTH_KEEP_MODULES) {
    setattr -mod -set keep_hierarchy 1 ${module}\$*
}
puts "kept modules: [llength $kept]"

# GENERIC SYNTHESIS
# FSM recoding stays off, so that state registers keep their names. It also never finished on the miss
# table's allocation pointer.
synth -top $::env(DESIGN_NAME) -flatten -nofsm -run :fine
synth -top $::env(DESIGN_NAME) -run fine: -noabc
opt -purge

# REGISTER NAMES
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# MAPPING
set dont_use_args {}
foreach pattern $::env(DONT_USE_CELLS) {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${primary_vt}VT_SS_nldm_220123.lib {*}$dont_use_args

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_$primary_vt"
puts $constraints "set_load $::env(ABC_LOAD_IN_FF)"
close $constraints
set liberty_args {}
foreach lib $libs {
    lappend liberty_args -liberty $lib
}
abc -script $::env(ABC_SCRIPT) {*}$liberty_args {*}$dont_use_args -constr $out/abc.constr -D $::env(ABC_CLOCK_PERIOD_PS)

# FLATTENING OF THE KEPT UNITS
foreach module $::env(SYNTH_KEEP_MODULES) {
    yosys rename -enumerate -pattern cell_% ${module}\$*/t:*
    setattr -mod -unset keep_hierarchy ${module}\$*
}
flatten
hierarchy -top $::env(DESIGN_NAME)
opt_clean -purge

# CLEANUP
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$primary_vt H -locell TIELOx1_ASAP7_75t_$primary_vt L
insbuf -buf BUFx2_ASAP7_75t_$primary_vt A Y
check -assert -mapped

# REPORTS
tee -q -o $out/synth_stat.txt stat {*}$liberty_args -liberty $macro_lib
regexp {(\d+)} [tee -q -s result.string select -count t:*] -> cells
regexp {(\d+)} [tee -q -s result.string select -count t:BUF* t:TIE*] -> buffers_and_ties
set report [open $out/synth_cells.txt w]
puts $report "rtl $::env(LMQ_RTL_REVISION)"
puts $report "store_entries $::env(STORE_ENTRIES)"
puts $report "cells $cells"
puts $report "cells_without_buffers_and_ties [expr {$cells - $buffers_and_ties}]"
close $report

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
