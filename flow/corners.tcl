set_thread_count $::env(FLOW_THREADS)

# slow and fast corners
# OpenROAD takes no second corner once a library or a wire estimate is
# loaded, so the views and the estimate are read here for both. The macros
# have one view, read into both corners.
define_corners slow fast
suppress_message STA 1212
set slow_libs [lsort [glob $::env(LIB_DIR)/*.lib]]
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib [concat [lsort [glob $::env(FAST_LIB_DIR)/*.lib]] [lsearch -all -inline $slow_libs */fake*]] {
    read_liberty -corner fast $lib
}

# parasitics estimate
# Clock wires are estimated on M5, since the platform's clock estimate (51
# ohm/um) is about three times what M5 gives.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer M5
