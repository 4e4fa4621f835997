# Netlist of a placed database
read_db $::env(FIE_NETLIST_DB)
write_verilog $::env(FIE_NETLIST_OUT)
puts "Netlist: $::env(FIE_NETLIST_OUT) from $::env(FIE_NETLIST_DB)"
