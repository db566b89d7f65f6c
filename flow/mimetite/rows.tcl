# Rows around the macros

# Cut the rows 4 um clear of every macro
# A rail that runs along a partition's edge would get no via up, since the straps stop at the edge.
cut_rows -halo_width_x 4 -halo_width_y 4
puts "Rows cut 4 um clear of the macros"
