set platform $::env(FLOW_HOME)/platforms/$::env(PLATFORM)
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set macro_lef $platform/lef/fakeregfile_32x46.lef
set macro_lib $platform/lib/NLDM/fakeregfile_32x46.lib
set vt_tags {}
foreach vt $::env(ASAP7_USE_VT) {
    lappend vt_tags [string map {VT ""} $vt]
}
set primary_vt [lindex $vt_tags 0]

# LIBRARIES
# WC is the kit's slow corner (SS, 0.63 V, 100 C) and BC the fast one.
proc cell_libs {corner} {
    set tag [dict get {WC SS TC TT BC FF} $corner]
    set libs {}
    foreach vt $::vt_tags {
        foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
            lappend libs $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$release
        }
    }
    return $libs
}
set cell_lefs {}
foreach vt $vt_tags {
    lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
