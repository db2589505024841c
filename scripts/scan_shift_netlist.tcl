# Netlist of a placed or routed database

read_db $::env(SCAN_DB)
write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L} $::env(SCAN_NETLIST)
