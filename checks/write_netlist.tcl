# Verilog netlist of a layout database, for the scan shift check
read_db $::env(DB)
write_verilog $::env(OUT)
