source flow/settings.tcl
source flow/common/kit.tcl

read_kit
read_db $::env(NETLIST_ODB)

# scan outputs and power pins stay out, as the equivalence check and gate simulation read logic only
write_verilog $::env(NETLIST_V)
