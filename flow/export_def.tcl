# Placed design as DEF

read_db $::env(EXPORT_DB)
write_def $::env(EXPORT_DEF)
puts "Written: $::env(EXPORT_DEF)"

# Write the netlist for the equivalence proof
if { [info exists ::env(EXPORT_NETLIST)] } {
  write_verilog $::env(EXPORT_NETLIST)
  puts "Written: $::env(EXPORT_NETLIST)"
}
