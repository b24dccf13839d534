set_thread_count $::env(FLOW_THREADS)

# slow corner, all three Vt, and the macro views without power
suppress_message STA 1212
foreach lib [lsort [glob $::env(LIB_DIR)/*.lib]] {
    read_liberty $lib
}

# parasitics estimate
# M8 and M9 have no resistance in the platform, which stops drop analysis.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer M5
