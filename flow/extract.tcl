source [file dirname [info script]]/setup.tcl

# EXTRACTION
# A session of its own, because extraction drops the router's patches from the loaded block.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(LMQ_OUT)
