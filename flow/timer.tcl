# TIMER VIEWS
# OpenSTA disables the default arc of a clock gate's falling edge when the arc's condition cannot hold, so a
# gate held open by SE (scan shift) would pass no rising edge and leave its flops unclocked. The timer reads a
# copy of each sequential library without that condition, written under the build folder.
proc timer_libs {corner} {
    set folder $::env(LMQ_LIBERTY)
    file mkdir $folder
    set libs {}
    foreach lib [cell_libs $corner] {
        if {![string match *_SEQ_* $lib]} {
            lappend libs $lib
            continue
        }
        set copy $folder/[file tail $lib]
        if {![file exists $copy]} {
            set file [open $lib]
            set text [read $file]
            close $file
            set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
            if {!$count} {
                error "no clock gate condition found in $lib"
            }
            set temporary $copy.[pid]
            set file [open $temporary w]
            puts -nonewline $file $text
            close $file
            file rename -force $temporary $copy
        }
        lappend libs $copy
    }
    return $libs
}
