# Netlist of one stage's database
read_db $::env(DB)
write_verilog $::env(OUT)
