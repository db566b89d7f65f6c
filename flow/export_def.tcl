# Placed design as DEF

read_db $::env(EXPORT_DB)
write_def $::env(EXPORT_DEF)
puts "Written: $::env(EXPORT_DEF)"
