# Timing views of the slow and fast corners, or of the one corner that a view is written for

if {![info exists timing_corners]} {
    set timing_corners {slow fast}
}
define_corners {*}$timing_corners
foreach corner $timing_corners {
    set code [dict get {slow SS fast FF} $corner]
    foreach flavor {LVT SLVT} {
        foreach kind {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz \
                      SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
            read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_[format $kind $flavor $code]
        }
    }

    # The macros have one typical view, which serves both corners under the constraints' wider derate
    foreach master $macro_masters {
        read_liberty -corner $corner $platform_dir/lib/NLDM/$master.lib
    }
}
