source flow/load.tcl
set out $::env(ECO_DIR)

# the spliced layout as the flow's database and netlist
read_def $out/9_final.def
write_db $out/9_final.odb
write_verilog $out/9_final.v
