set out $::env(OUT)
read_db $out/routed.odb

# the database and the DEF are written before any extraction, which would
# drop the router's patches
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
