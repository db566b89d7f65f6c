# Clip flag ECO on the routed top

read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_thread_count $::env(ECO_THREADS)

# Route on the layers and capacities of the flow
source $::env(ECO_FLOW_DIR)/fastroute.tcl
global_route -start_incremental

# Spares used, by cluster and index within the cluster
# Every cluster holds flop 0 and 1, mux 2, nand2 3, nor2 4, a21oi 5, o21ai 6, xor2 7, inverter 8 and
# buffer 9. The detectors stand beside the saturation logic of each combiner, the phase gates beside
# the combiners' valid and phase registers at the hub, and the flags and read path beside the register
# block. The read select stands beside the bus address register, whose output is on the read data's
# latest path and takes no long wire, and the join beside the read data register.
set north_detect spare_column_strip_6
set south_detect spare_column_strip_0
set flag_clusters {0 spare_column_strip_5 1 spare_column_strip_1 2 spare_column_strip_4 3 spare_column_strip_2}
set phase_clusters {0 spare_hub_3 1 spare_hub_0 2 spare_hub_5 3 spare_hub_7}
set read_low spare_column_strip_2
set read_high spare_column_strip_4
set read_select spare_column_strip_3
set read_out spare_ring_registers_2

# Existing nets that the patch taps
# Each was found by eco/find_taps.py on the frozen netlist and is proved by the equivalence check.
set taps {
  north_high_i_n _01931_
  north_low_i_n _01920_
  north_high_q_n _01867_
  north_low_q_n _01857_
  south_high_i_n _01495_
  south_low_i_n _01474_
  south_high_q_n _01422_
  south_low_q_n _01413_
  north_valid u_north.sum_valid
  north_phase u_north.sum_phase
  south_valid u_south.sum_valid
  south_phase u_south.sum_phase
  write_0_n _08134_
  write_1_n _01988_
  write_2_n _08129_
  write_3_n _01983_
  write_data_2_n net4129
  access _00858_
  shift_hit _01973_
  address_0 net6075
  address_1 u_ring_head.u_bridge.bus_address\[1\]
  read_data_2 _14275_
}
set read_register {u_registers.bus_read_data\[2\]$_DFFE_PP0P_}

set touched {}
set used {}

proc tap { name } {
  set net [[ord::get_db_block] findNet [dict get $::taps $name]]
  if { $net eq "NULL" } {
    utl::error ECO 1 "Tapped net $name ([dict get $::taps $name]) is not in the database."
  }
  return $net
}

proc new_net { name } {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# Move one pin of a spare from its tie net to a net
proc wire_pin { inst_name pin net } {
  set inst [[ord::get_db_block] findInst $inst_name]
  if { $inst eq "NULL" } {
    utl::error ECO 2 "Spare $inst_name is not in the database."
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    if { ![string match spare_*_tie_*_low [$old getName]] && [$old getName] ne [$net getName] } {
      utl::error ECO 3 "$inst_name/$pin is on [$old getName], not on a spare tie net."
    }
    lappend ::touched $old
  }
  set dont_touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $dont_touch
  lappend ::touched $net
  if { [lsearch $::used $inst_name] < 0 } {
    lappend ::used $inst_name
  }
}

# Overflow of each combiner, I or Q at either limit
foreach side { north south } {
  set cluster [set ${side}_detect]
  set overflow_i [new_net eco_clip_${side}_overflow_i]
  set overflow_q [new_net eco_clip_${side}_overflow_q]
  set overflow_n [new_net eco_clip_${side}_overflow_n]
  set overflow [new_net eco_clip_${side}_overflow]
  wire_pin ${cluster}_3_gate A [tap ${side}_high_i_n]
  wire_pin ${cluster}_3_gate B [tap ${side}_low_i_n]
  wire_pin ${cluster}_3_gate Y $overflow_i
  wire_pin ${cluster}_5_gate A1 [tap ${side}_high_q_n]
  wire_pin ${cluster}_5_gate A2 [tap ${side}_low_q_n]
  wire_pin ${cluster}_5_gate Y $overflow_q
  wire_pin ${cluster}_4_gate A $overflow_i
  wire_pin ${cluster}_4_gate B $overflow_q
  wire_pin ${cluster}_4_gate Y $overflow_n
  wire_pin ${cluster}_8_inverter A $overflow_n
  wire_pin ${cluster}_8_inverter Y $overflow
}

# Valid beat of each port's phase, at the hub
# Port p takes the north combiner for p = 0 and 2, the south one for 1 and 3, phase 0 for p < 2.
foreach { port cluster } $phase_clusters {
  set side [expr { $port % 2 == 0 ? "north" : "south" }]
  set valid [new_net eco_clip_port${port}_valid]
  wire_pin ${cluster}_2_mux S [tap ${side}_phase]
  wire_pin ${cluster}_2_mux [expr { $port < 2 ? "A0" : "A1" }] [tap ${side}_valid]
  wire_pin ${cluster}_2_mux X $valid
}

# Sticky flag of each port: set by a clamp, else cleared by a write with data bit 2, else held
# The flop stores the flag itself, so that its reset clears it, and its inverted output feeds back.
foreach { port cluster } $flag_clusters {
  set side [expr { $port % 2 == 0 ? "north" : "south" }]
  set set_n [new_net eco_clip_port${port}_set_n]
  set clear [new_net eco_clip_port${port}_clear]
  set next [new_net eco_clip_port${port}_next]
  set flag [new_net "u_registers.shift_registers\\\[$port\\\].clip_value"]
  set flag_n [new_net eco_clip_port${port}_flag_n]
  wire_pin ${cluster}_3_gate A [new_net eco_clip_port${port}_valid]
  wire_pin ${cluster}_3_gate B [new_net eco_clip_${side}_overflow]
  wire_pin ${cluster}_3_gate Y $set_n
  wire_pin ${cluster}_4_gate A [tap write_${port}_n]
  wire_pin ${cluster}_4_gate B [tap write_data_2_n]
  wire_pin ${cluster}_4_gate Y $clear
  wire_pin ${cluster}_6_gate A1 $flag_n
  wire_pin ${cluster}_6_gate A2 $clear
  wire_pin ${cluster}_6_gate B1 $set_n
  wire_pin ${cluster}_6_gate Y $next
  wire_pin ${cluster}_0_flop D $next
  wire_pin ${cluster}_0_flop Q $flag
  wire_pin ${cluster}_0_flop Q_N $flag_n
}

# Read path: the addressed flag, on an access to the shift registers, joins bit 2 of the read data
# register's input. The copy of address bit 0 is buffered, since its net lies on the read data's
# latest path.
set address_0 [new_net eco_clip_address_0]
set read_flag [new_net eco_clip_read_flag]
set select_low_n [new_net eco_clip_select_low_n]
set select_high_n [new_net eco_clip_select_high_n]
set select_n [new_net eco_clip_select_n]
set access_shift_n [new_net eco_clip_access_shift_n]
set read_next_n [new_net eco_clip_read_data_2_next_n]
set read_next [new_net eco_clip_read_data_2_next]
wire_pin ${read_select}_9_buffer A [tap address_0]
wire_pin ${read_select}_9_buffer X $address_0
wire_pin ${read_low}_2_mux S $address_0
wire_pin ${read_low}_2_mux A0 [new_net eco_clip_port0_flag_n]
wire_pin ${read_low}_2_mux A1 [new_net eco_clip_port1_flag_n]
wire_pin ${read_low}_2_mux X $select_low_n
wire_pin ${read_high}_2_mux S $address_0
wire_pin ${read_high}_2_mux A0 [new_net eco_clip_port2_flag_n]
wire_pin ${read_high}_2_mux A1 [new_net eco_clip_port3_flag_n]
wire_pin ${read_high}_2_mux X $select_high_n
wire_pin ${read_select}_2_mux S [tap address_1]
wire_pin ${read_select}_2_mux A0 $select_low_n
wire_pin ${read_select}_2_mux A1 $select_high_n
wire_pin ${read_select}_2_mux X $select_n
wire_pin ${read_select}_3_gate A [tap access]
wire_pin ${read_select}_3_gate B [tap shift_hit]
wire_pin ${read_select}_3_gate Y $access_shift_n
wire_pin ${read_select}_4_gate A $select_n
wire_pin ${read_select}_4_gate B $access_shift_n
wire_pin ${read_select}_4_gate Y $read_flag
wire_pin ${read_out}_4_gate A [tap read_data_2]
wire_pin ${read_out}_4_gate B $read_flag
wire_pin ${read_out}_4_gate Y $read_next_n
wire_pin ${read_out}_8_inverter A $read_next_n
wire_pin ${read_out}_8_inverter Y $read_next

# Move the read data register's input to the joined bit
set register [$block findInst $read_register]
if { $register eq "NULL" } {
  utl::error ECO 4 "Register $read_register is not in the database."
}
set data_pin [$register findITerm D]
if { [[$data_pin getNet] getName] ne [dict get $taps read_data_2] } {
  utl::error ECO 5 "$read_register/D is on [[$data_pin getNet] getName], not on [dict get $taps read_data_2]."
}
$data_pin disconnect
$data_pin connect $read_next
lappend touched $read_next

# Centre of an instance, in database units
proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Nearest net, by its nearest pin, among candidates with room for one more load
proc nearest_net { candidates inst } {
  lassign [centre $inst] x y
  set best ""
  set best_distance ""
  foreach net $candidates {
    set loads 0
    set distance ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      incr loads
      lassign [centre [$iterm getInst]] load_x load_y
      set d [expr { abs($load_x - $x) + abs($load_y - $y) }]
      if { $distance eq "" || $d < $distance } {
        set distance $d
      }
    }
    if { $loads >= 8 || $distance eq "" } {
      continue
    }
    if { $best eq "" || $distance < $best_distance
         || ($distance == $best_distance && [$net getName] < [$best getName]) } {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Clock and reset of each flag flop
# A leaf is a net of clk's tap tree that drives flip-flops alone, since some nets named leaf drive
# further buffers or clock gates, which sit earlier in the tree. The flag takes the leaf nearest to it
# if that leaf has room for a sink. Otherwise the cluster's buffer becomes a new leaf beside it, fed by
# the net that feeds that leaf's buffer, so that the flag's clock arrives as its neighbours' does. The
# reset is the nearest reset net of the register block's flops with room for a load.
set leaves {}
foreach net [$block getNets] {
  if { ![string match clknet_*_clk_tap [$net getName]] || [string match *_ring_clk_tap [$net getName]] } {
    continue
  }
  set registers 0
  set others 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    if { [string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]] } {
      incr registers
    } else {
      incr others
    }
  }
  if { $registers > 0 && $others == 0 } {
    lappend leaves $net
  }
}
set resets {}
foreach inst [$block getInsts] {
  if { [string match u_registers.* [$inst getName]] && [$inst findITerm RESET_B] ne "NULL" } {
    set net [[$inst findITerm RESET_B] getNet]
    if { $net ne "NULL" && [lsearch $resets $net] < 0 } {
      lappend resets $net
    }
  }
}

# Loads of a net, and the distance from an instance to the nearest of them
proc loads { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      incr count
    }
  }
  return $count
}
proc distance { net inst } {
  lassign [centre $inst] x y
  set nearest ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    lassign [centre [$iterm getInst]] load_x load_y
    set d [expr { abs($load_x - $x) + abs($load_y - $y) }]
    if { $nearest eq "" || $d < $nearest } {
      set nearest $d
    }
  }
  return $nearest
}

set report [open $::env(ECO_REPORT) w]
foreach { port cluster } $flag_clusters {
  set flop [$block findInst ${cluster}_0_flop]
  set reset [nearest_net $resets $flop]
  if { $reset eq "" } {
    utl::error ECO 6 "No reset net with room near ${cluster}_0_flop."
  }
  wire_pin ${cluster}_0_flop RESET_B $reset

  set ranked [lsort -real -index 0 [lmap net $leaves { list [distance $net $flop] [$net getName] $net }]]
  set clock ""
  foreach entry $ranked {
    set leaf [lindex $entry 2]
    if { [loads $leaf] < 8 } {
      set clock $leaf
      set how "on leaf [$leaf getName]"
      break
    }
    set driver [$leaf getFirstOutput]
    set feed [[[$driver getInst] findITerm A] getNet]
    if { [loads $feed] < 8 } {
      set clock [new_net eco_clip_port${port}_clock]
      wire_pin ${cluster}_9_buffer A $feed
      wire_pin ${cluster}_9_buffer X $clock
      set how "on a new leaf from [$feed getName], beside [$leaf getName]"
      break
    }
  }
  if { $clock eq "" } {
    utl::error ECO 8 "No clock leaf or feed with room near ${cluster}_0_flop."
  }
  wire_pin ${cluster}_0_flop CLK $clock
  set line "flag of port $port: ${cluster}_0_flop, clock $how, reset [$reset getName]"
  puts $line
  puts $report $line
}

# Unroute every net whose pins changed, so that the router takes it whole
set rerouted {}
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  lappend rerouted [$net getName]
}
puts "ECO: [llength $used] spare cells used, [llength $rerouted] nets to route"
foreach name [lsort $used] {
  puts "  spare $name"
}
puts $report "spare cells used: [llength $used]"
foreach name [lsort $used] {
  puts $report "  $name [[[$block findInst $name] getMaster] getName]"
}
puts $report "nets unrouted by the patch: [llength $rerouted]"
foreach name [lsort $rerouted] {
  puts $report "  $name"
}
close $report

# Route the changed nets
global_route -end_incremental
detailed_route -output_drc $::env(ECO_RESULTS)/eco_route_drc.rpt -verbose 1 -drc_report_iter_step 5
if { [detailed_route_num_drvs] > 0 } {
  utl::error ECO 7 "The router left [detailed_route_num_drvs] violations."
}

# Check the new wires, and save the patched design for the flow's final step
check_antennas -report_file $::env(ECO_RESULTS)/eco_antennas.log
write_db $::env(ECO_RESULTS)/6_1_fill.odb
