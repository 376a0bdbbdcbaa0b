source flow/common.tcl
read_db $out/6_mend.odb
global_connect
check_supply_pins
check_placement -verbose

# ROUTED VIEWS
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v
