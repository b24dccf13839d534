set out $::env(OUT)
read_db $out/eco.odb

# fill every row, in each row's own threshold voltage, after routing, since
# fill cells have no signal pins
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# the database and the DEF are written before any extraction, which would
# drop the router's patches
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
