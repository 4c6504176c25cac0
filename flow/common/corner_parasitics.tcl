# routed parasitics at each corner with its own wire capacitance
# the routes are extracted once with the platform's rules and the SPEF is
# read at the slow corner with 12% more capacitance and at the fast corner
# with 12% less, as sign-off extracts them. With the nominal figures at both
# corners, the final layout came out 0.305 ns short of setup in the flow and
# 1.009 ns short at sign-off. Nets without routes keep the estimates set
# before (estimate_parasitics).
proc read_corner_parasitics {name} {
    global build platform
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/$name.spef
    set nominal [open $build/$name.spef]
    set text [read $nominal]
    close $nominal
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set scaled [open $build/${name}_$corner.spef w]
        puts -nonewline $scaled [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
        close $scaled
        read_spef -corner $corner $build/${name}_$corner.spef
    }
}
