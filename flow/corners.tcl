# mou libraries at SS and FF

if {![info exists timing_corners]} { set timing_corners {slow SS fast FF} }
define_corners {*}[dict keys $timing_corners]
set lib_dir $platform/lib/NLDM
foreach {corner process} $timing_corners {
    foreach vt {RVT LVT SLVT} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }

    # The macros have a typical view only, used at both corners under the SDC's derate.
    foreach macro $macro_masters { read_liberty -corner $corner $lib_dir/$macro.lib }
}
