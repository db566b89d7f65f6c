# Signals of the clip flag patch, as functions of the frozen top's registers
# Each line names a signal that eco/clip_flag.tcl taps; find_taps.py prints the nets that carry it.

# Bias the bus so that the shift registers' addresses and accesses come up often
bias u_ring_head.u_bridge.bus_address[5] = 0.03
bias u_ring_head.u_bridge.bus_address[6] = 0.03
bias u_ring_head.u_bridge.bus_address[7] = 0.03
bias u_ring_head.u_bridge.bus_address[8] = 0.03
bias u_ring_head.u_bridge.bus_address[9] = 0.03
bias u_ring_head.u_bridge.bus_address[10] = 0.03
bias u_ring_head.u_bridge.bus_address[11] = 0.03
bias u_ring_head.u_bridge.bus_address[12] = 0.03
bias u_ring_head.u_bridge.bus_address[13] = 0.03
bias u_ring_head.u_bridge.bus_address[14] = 0.03
bias u_ring_head.u_bridge.bus_address[15] = 0.03
bias u_ring_head.u_bridge.bus_address[2] = 0.03
bias u_ring_head.u_bridge.bus_address[3] = 0.9
bias u_ring_head.u_bridge.bus_address[4] = 0.9
bias u_registers.finished = 0.3
bias u_registers.table_wait = 0.2
bias u_ring_head.u_bridge.bus_valid = 0.8

# north combiner: the shifted sum leaves -2048 to 2047 when bits 14 to 11 + shift differ
north_high_i = ((~{u_north.sum_shift[1]} & ~{u_north.sum_shift[0]} & ({u_north.sum_i[11]} ^ {u_north.sum_i[14]})) | (~{u_north.sum_shift[1]} & ({u_north.sum_i[12]} ^ {u_north.sum_i[14]})) | (~({u_north.sum_shift[1]} & {u_north.sum_shift[0]}) & ({u_north.sum_i[13]} ^ {u_north.sum_i[14]}))) & ~{u_north.sum_i[14]}
north_low_i = ((~{u_north.sum_shift[1]} & ~{u_north.sum_shift[0]} & ({u_north.sum_i[11]} ^ {u_north.sum_i[14]})) | (~{u_north.sum_shift[1]} & ({u_north.sum_i[12]} ^ {u_north.sum_i[14]})) | (~({u_north.sum_shift[1]} & {u_north.sum_shift[0]}) & ({u_north.sum_i[13]} ^ {u_north.sum_i[14]}))) & {u_north.sum_i[14]}
north_high_q = ((~{u_north.sum_shift[1]} & ~{u_north.sum_shift[0]} & ({u_north.sum_q[11]} ^ {u_north.sum_q[14]})) | (~{u_north.sum_shift[1]} & ({u_north.sum_q[12]} ^ {u_north.sum_q[14]})) | (~({u_north.sum_shift[1]} & {u_north.sum_shift[0]}) & ({u_north.sum_q[13]} ^ {u_north.sum_q[14]}))) & ~{u_north.sum_q[14]}
north_low_q = ((~{u_north.sum_shift[1]} & ~{u_north.sum_shift[0]} & ({u_north.sum_q[11]} ^ {u_north.sum_q[14]})) | (~{u_north.sum_shift[1]} & ({u_north.sum_q[12]} ^ {u_north.sum_q[14]})) | (~({u_north.sum_shift[1]} & {u_north.sum_shift[0]}) & ({u_north.sum_q[13]} ^ {u_north.sum_q[14]}))) & {u_north.sum_q[14]}

# south combiner: the shifted sum leaves -2048 to 2047 when bits 14 to 11 + shift differ
south_high_i = ((~{u_south.sum_shift[1]} & ~{u_south.sum_shift[0]} & ({u_south.sum_i[11]} ^ {u_south.sum_i[14]})) | (~{u_south.sum_shift[1]} & ({u_south.sum_i[12]} ^ {u_south.sum_i[14]})) | (~({u_south.sum_shift[1]} & {u_south.sum_shift[0]}) & ({u_south.sum_i[13]} ^ {u_south.sum_i[14]}))) & ~{u_south.sum_i[14]}
south_low_i = ((~{u_south.sum_shift[1]} & ~{u_south.sum_shift[0]} & ({u_south.sum_i[11]} ^ {u_south.sum_i[14]})) | (~{u_south.sum_shift[1]} & ({u_south.sum_i[12]} ^ {u_south.sum_i[14]})) | (~({u_south.sum_shift[1]} & {u_south.sum_shift[0]}) & ({u_south.sum_i[13]} ^ {u_south.sum_i[14]}))) & {u_south.sum_i[14]}
south_high_q = ((~{u_south.sum_shift[1]} & ~{u_south.sum_shift[0]} & ({u_south.sum_q[11]} ^ {u_south.sum_q[14]})) | (~{u_south.sum_shift[1]} & ({u_south.sum_q[12]} ^ {u_south.sum_q[14]})) | (~({u_south.sum_shift[1]} & {u_south.sum_shift[0]}) & ({u_south.sum_q[13]} ^ {u_south.sum_q[14]}))) & ~{u_south.sum_q[14]}
south_low_q = ((~{u_south.sum_shift[1]} & ~{u_south.sum_shift[0]} & ({u_south.sum_q[11]} ^ {u_south.sum_q[14]})) | (~{u_south.sum_shift[1]} & ({u_south.sum_q[12]} ^ {u_south.sum_q[14]})) | (~({u_south.sum_shift[1]} & {u_south.sum_shift[0]}) & ({u_south.sum_q[13]} ^ {u_south.sum_q[14]}))) & {u_south.sum_q[14]}

# register block
access = {u_ring_head.u_bridge.bus_valid} & ~{u_registers.finished} & ~{u_registers.table_wait}
shift_hit = ~{u_ring_head.u_bridge.bus_address[5]} & ~{u_ring_head.u_bridge.bus_address[6]} & ~{u_ring_head.u_bridge.bus_address[7]} & ~{u_ring_head.u_bridge.bus_address[8]} & ~{u_ring_head.u_bridge.bus_address[9]} & ~{u_ring_head.u_bridge.bus_address[10]} & ~{u_ring_head.u_bridge.bus_address[11]} & ~{u_ring_head.u_bridge.bus_address[12]} & ~{u_ring_head.u_bridge.bus_address[13]} & ~{u_ring_head.u_bridge.bus_address[14]} & ~{u_ring_head.u_bridge.bus_address[15]} & {u_ring_head.u_bridge.bus_address[4]} & {u_ring_head.u_bridge.bus_address[3]} & ~{u_ring_head.u_bridge.bus_address[2]}
write_0 = {u_ring_head.u_bridge.bus_valid} & ~{u_registers.finished} & ~{u_registers.table_wait} & {u_ring_head.u_bridge.bus_write} & ~{u_ring_head.u_bridge.bus_address[5]} & ~{u_ring_head.u_bridge.bus_address[6]} & ~{u_ring_head.u_bridge.bus_address[7]} & ~{u_ring_head.u_bridge.bus_address[8]} & ~{u_ring_head.u_bridge.bus_address[9]} & ~{u_ring_head.u_bridge.bus_address[10]} & ~{u_ring_head.u_bridge.bus_address[11]} & ~{u_ring_head.u_bridge.bus_address[12]} & ~{u_ring_head.u_bridge.bus_address[13]} & ~{u_ring_head.u_bridge.bus_address[14]} & ~{u_ring_head.u_bridge.bus_address[15]} & {u_ring_head.u_bridge.bus_address[4]} & {u_ring_head.u_bridge.bus_address[3]} & ~{u_ring_head.u_bridge.bus_address[2]} & ~{u_ring_head.u_bridge.bus_address[1]} & ~{u_ring_head.u_bridge.bus_address[0]}
write_1 = {u_ring_head.u_bridge.bus_valid} & ~{u_registers.finished} & ~{u_registers.table_wait} & {u_ring_head.u_bridge.bus_write} & ~{u_ring_head.u_bridge.bus_address[5]} & ~{u_ring_head.u_bridge.bus_address[6]} & ~{u_ring_head.u_bridge.bus_address[7]} & ~{u_ring_head.u_bridge.bus_address[8]} & ~{u_ring_head.u_bridge.bus_address[9]} & ~{u_ring_head.u_bridge.bus_address[10]} & ~{u_ring_head.u_bridge.bus_address[11]} & ~{u_ring_head.u_bridge.bus_address[12]} & ~{u_ring_head.u_bridge.bus_address[13]} & ~{u_ring_head.u_bridge.bus_address[14]} & ~{u_ring_head.u_bridge.bus_address[15]} & {u_ring_head.u_bridge.bus_address[4]} & {u_ring_head.u_bridge.bus_address[3]} & ~{u_ring_head.u_bridge.bus_address[2]} & ~{u_ring_head.u_bridge.bus_address[1]} & {u_ring_head.u_bridge.bus_address[0]}
write_2 = {u_ring_head.u_bridge.bus_valid} & ~{u_registers.finished} & ~{u_registers.table_wait} & {u_ring_head.u_bridge.bus_write} & ~{u_ring_head.u_bridge.bus_address[5]} & ~{u_ring_head.u_bridge.bus_address[6]} & ~{u_ring_head.u_bridge.bus_address[7]} & ~{u_ring_head.u_bridge.bus_address[8]} & ~{u_ring_head.u_bridge.bus_address[9]} & ~{u_ring_head.u_bridge.bus_address[10]} & ~{u_ring_head.u_bridge.bus_address[11]} & ~{u_ring_head.u_bridge.bus_address[12]} & ~{u_ring_head.u_bridge.bus_address[13]} & ~{u_ring_head.u_bridge.bus_address[14]} & ~{u_ring_head.u_bridge.bus_address[15]} & {u_ring_head.u_bridge.bus_address[4]} & {u_ring_head.u_bridge.bus_address[3]} & ~{u_ring_head.u_bridge.bus_address[2]} & {u_ring_head.u_bridge.bus_address[1]} & ~{u_ring_head.u_bridge.bus_address[0]}
write_3 = {u_ring_head.u_bridge.bus_valid} & ~{u_registers.finished} & ~{u_registers.table_wait} & {u_ring_head.u_bridge.bus_write} & ~{u_ring_head.u_bridge.bus_address[5]} & ~{u_ring_head.u_bridge.bus_address[6]} & ~{u_ring_head.u_bridge.bus_address[7]} & ~{u_ring_head.u_bridge.bus_address[8]} & ~{u_ring_head.u_bridge.bus_address[9]} & ~{u_ring_head.u_bridge.bus_address[10]} & ~{u_ring_head.u_bridge.bus_address[11]} & ~{u_ring_head.u_bridge.bus_address[12]} & ~{u_ring_head.u_bridge.bus_address[13]} & ~{u_ring_head.u_bridge.bus_address[14]} & ~{u_ring_head.u_bridge.bus_address[15]} & {u_ring_head.u_bridge.bus_address[4]} & {u_ring_head.u_bridge.bus_address[3]} & ~{u_ring_head.u_bridge.bus_address[2]} & {u_ring_head.u_bridge.bus_address[1]} & {u_ring_head.u_bridge.bus_address[0]}
write_data_2 = {u_ring_head.u_bridge.bus_write_data[2]}
address_0 = {u_ring_head.u_bridge.bus_address[0]}
address_1 = {u_ring_head.u_bridge.bus_address[1]}
