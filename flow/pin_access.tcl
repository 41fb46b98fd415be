set clock_tree_built 1
source [file dirname [info script]]/setup.tcl

# PIN ACCESS
pin_access
write_db $::env(LMQ_OUT)
