set clock_tree_built 1
source [file dirname [info script]]/setup.tcl
source $flow/padding.tcl
source $flow/report.tcl
source $flow/image.tcl

# DATABASE AND VIEWS
# Everything is written before extraction, which drops the router's patches from the session.
set out [file rootname $::env(LMQ_OUT)]
write_db $::env(LMQ_OUT)
write_def $out.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $out.v
write_sdc $out.sdc
write_abstract_lef -bloat_occupied_layers $out.lef

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out.spef
read_spef $out.spef

# REPORTS
report_stage 6_final
report_path_families 6_final
report_checks -path_delay min -group_path_count 20 -format end -digits 1 > $reports/6_final.hold.rpt
report_clock_skew > $reports/6_final.skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final.electrical.rpt
save_layout $reports/6_final.png
