# Rows around the SRAM

# Cut the rows under the SRAM, its halo and its pin-side keep-out
# The SRAM is flush with the north and west core edges, so only its east and south sides keep cells away.
cut_rows -halo_width_x $::env(SRAM_HALO) -halo_width_y $::env(SRAM_PIN_KEEP_OUT)
puts "Rows cut: halo $::env(SRAM_HALO) um, pin-side keep-out $::env(SRAM_PIN_KEEP_OUT) um"
