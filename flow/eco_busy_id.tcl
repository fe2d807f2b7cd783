# STATUS BIT 1 (BUSY) AND ID 0x47504D03 ON SPARE CELLS
# The read-data register of u_regs takes its next value through the logic in
# front of D, which also holds a pending response. Each new term is therefore
# qualified with the AR handshake, and is ORed in behind that logic:
#   read_data[0] <= old | (handshake & araddr[11:2] == 0x000)
#   read_data[1] <= old | (handshake & araddr[11:2] == 0x001 & busy)
#   busy = slot_busy[run_slot] | (north_valid & north_local)
# The decode is split over the two clusters at the read-data registers,
# and BUSY's terms take the clusters nearest to their registers, each term
# with a BUFx2 for its wire to u_regs.
# A bit with a hook in the base (spare_hook_read_data_<bit>, the fast grade)
# takes the term on the hook's B inputs; any other bit on a spare AO22x1 of
# the cluster given, with both A inputs on the register's present input.
proc eco_or_into {register present term cluster name} {
  global block
  regexp {\[(\d+)\]} $register -> bit
  set hook spare_hook_read_data_$bit
  if {[$block findInst $hook] ne "NULL"} {
    eco_connect $hook B1 $term
    eco_connect $hook B2 $term
    dict set ::used $hook "AO22x1 hook in front of $register"
    return
  }
  set output [eco_gate $name AO22x1 $cluster [list A1 $present A2 $present B1 $term B2 $term] Y]
  eco_connect $register D $output
}

set read_data_0 "u_regs/read_data\[0\]\$_DFFE_PP_"
set read_data_1 "u_regs/read_data\[1\]\$_DFFE_PP_"
set eco_endpoints [list $read_data_0/D $read_data_1/D]

# AR HANDSHAKE AND ADDRESS
set arvalid [eco_port_net s_axi_arvalid]
set arready [eco_output_net s_axi_arready]
for {set bit 2} {$bit <= 11} {incr bit} {
  set address($bit) [eco_port_net "s_axi_araddr\[$bit\]"]
}
set old_0 [eco_pin_net $read_data_0 D]
set old_1 [eco_pin_net $read_data_1 D]

# The two clusters at u_regs' read-data registers. The old input of
# each register passes one AO22x1 (both of its A inputs on the old net), and
# the new term enters on its B inputs.
set decode [eco_cluster regs_read {NOR3xp33 NOR3xp33 NOR2xp33 NOR2xp33 NAND2xp5 NAND2xp5 AO22x1} \
  [eco_centre [list $old_0 $address(3) $address(11)]]]
set handshake_n [eco_gate eco_read_handshake_n NAND2xp5 $decode [list A $arvalid B $arready] Y]
set low_a [eco_gate eco_read_address_low_a NOR3xp33 $decode [list A $address(3) B $address(4) C $address(5)] Y]
set low_b [eco_gate eco_read_address_low_b NOR3xp33 $decode [list A $address(6) B $address(7) C $address(8)] Y]
set low_c [eco_gate eco_read_address_low_c NOR2xp33 $decode [list A $address(9) B $address(10)] Y]
set low_d [eco_gate eco_read_address_low_d NOR2xp33 $decode [list A $address(11) B $handshake_n] Y]
set low_ab_n [eco_gate eco_read_address_low_ab_n NAND2xp5 $decode [list A $low_a B $low_b] Y]

set status [eco_cluster regs_read {NAND2xp5 NOR3xp33 NOR3xp33 AOI22xp5 AO22x1} [eco_centre [list $old_1 $low_ab_n]]]
set low_cd_n [eco_gate eco_read_address_low_cd_n NAND2xp5 $status [list A $low_c B $low_d] Y]

# ID BIT 0
set id_term [eco_gate eco_read_id NOR3xp33 $status [list A $low_ab_n B $low_cd_n C $address(2)] Y]
eco_or_into $read_data_0 $old_0 $id_term $decode eco_read_data_0

# BUSY
# The registers give only QN. North_valid's QN is a fixed chain net, so its
# tap's buffered copy is taken instead.
set slot_0_n [eco_pin_net "u_intake/slot_busy\[0\]\$_DFFE_PP_" QN]
set slot_1_n [eco_pin_net "u_intake/slot_busy\[1\]\$_DFFE_PP_" QN]
set run_slot_n [eco_pin_net "u_sequencer/slot\$_DFFE_PP_" QN]
set north_valid_n [eco_pin_net chain_n_valid_tap Y]
set north_local_n [eco_pin_net "u_chain/north_local\$_DFFE_PP_" QN]

set slot_cluster [eco_cluster {[a-z_]+} {INVx1 AOI22xp5 BUFx2} [eco_centre [list $slot_0_n $slot_1_n $run_slot_n]]]
set run_slot [eco_gate eco_busy_run_slot INVx1 $slot_cluster [list A $run_slot_n] Y]
set slot_held [eco_gate eco_busy_slot_held AOI22xp5 $slot_cluster \
  [list A1 $run_slot A2 $slot_1_n B1 $run_slot_n B2 $slot_0_n] Y]
set slot_held_buffered [eco_gate eco_busy_slot_held_buffered BUFx2 $slot_cluster [list A $slot_held] Y]

set record_cluster [eco_cluster {[a-z_]+} {NOR2xp33 BUFx2} [eco_centre [list $north_valid_n $north_local_n]]]
set record_sent [eco_gate eco_busy_record_sent NOR2xp33 $record_cluster [list A $north_valid_n B $north_local_n] Y]
set record_sent_buffered [eco_gate eco_busy_record_sent_buffered BUFx2 $record_cluster [list A $record_sent] Y]

# STATUS BIT 1
# status_n is low when bit 2 of the address and BUSY are both high.
set status_n [eco_gate eco_read_status_n AOI22xp5 $status \
  [list A1 $address(2) A2 $slot_held_buffered B1 $address(2) B2 $record_sent_buffered] Y]
set status_term [eco_gate eco_read_status NOR3xp33 $status [list A $low_ab_n B $low_cd_n C $status_n] Y]
eco_or_into $read_data_1 $old_1 $status_term $status eco_read_data_1
