# Revision 0x02 on release 1.2's routed layout: ID revision byte 0x02 and STATUS bit 3, ERROR_ANY.
# Every net of the base is found by a connection that is unique in the base layout.

# revision byte 0x01 -> 0x02
eco_revision_bit 0 0
eco_revision_bit 1 1

# registers of the RTL
set flag_0 [eco_find_inst {u_core_regs.error_flags\[0\]*}]
set flag_1 [eco_find_inst {u_core_regs.error_flags\[1\]*}]
set flag_2 [eco_find_inst {u_core_regs.error_flags\[2\]*}]
set reset_sync [eco_find_inst {u_reset_sync_2ff.q*}]
set read_data {}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend read_data [eco_find_inst "u_reg_bridge.response_read_data\\\[$bit\\\]*"]
}

# the error flags' inverted outputs (the scan flops have QN only)
set flag_0_n [eco_pin_net $flag_0 QN]
set flag_1_n [eco_pin_net $flag_1 QN]
set flag_2_n [eco_pin_net $flag_2 QN]
# the ungated clk leaf that clocks all three error flags
set leaf [eco_common_leaf "clock leaf of the error flags" [list $flag_0 $flag_1 $flag_2] clk]
# the core reset (core_rst_n, active low) as it enters the cells that drive the D pins of error
# flags 1 and 2, and the one that drives read data bit 3
set reset_flags [eco_tree_net_at "core reset at error flags 1 and 2" $reset_sync 0 [list $flag_1 $flag_2]]
set reset_read [eco_tree_net_at "core reset at read data bit 3" $reset_sync 0 [list [lindex $read_data 3]]]
# the STATUS decode, inverted: in the D fan-in of read data bits 0 to 2 and of no other bit,
# driven by an inverter
set status_select_n [eco_shared_fanin "inverted STATUS decode" [lrange $read_data 0 2] [lrange $read_data 3 end] \
    4 INV*]
# Read data bit 3's D is AO32(reset, revision bit 3, ID decode; reset, data), where data is
# OAI21(A1, A2; B), the bit of every other register. A term ANDed into B is ORed into data.
set read_driver [eco_driver_of "driver of read data bit 3" [eco_pin_net [lindex $read_data 3] D] AO32*]
set data_3 [eco_one "data of read data bit 3" [eco_pin_partner $read_driver B1 B2 $reset_read]]
set data_driver [eco_driver_of "driver of the data of read data bit 3" $data_3 OAI21*]
set data_and [eco_pin_net $data_driver B]

# ERROR_ANY: the spare flop takes D = core_rst_n & (flag 0 | flag 1 | flag 2), and QN is its inverse
eco_new_net eco_flags_1_2
eco_connect spare_023_nand2_0 A $flag_1_n
eco_connect spare_023_nand2_0 B $flag_2_n
eco_connect spare_023_nand2_0 Y eco_flags_1_2
eco_new_net eco_flag_0
eco_connect spare_023_inv_0 A $flag_0_n
eco_connect spare_023_inv_0 Y eco_flag_0
eco_new_net eco_error_any_next_n
eco_connect spare_023_aoi22_0 A1 $reset_flags
eco_connect spare_023_aoi22_0 A2 eco_flag_0
eco_connect spare_023_aoi22_0 B1 $reset_flags
eco_connect spare_023_aoi22_0 B2 eco_flags_1_2
eco_connect spare_023_aoi22_0 Y eco_error_any_next_n
eco_new_net eco_error_any_next
eco_connect spare_023_inv_1 A eco_error_any_next_n
eco_connect spare_023_inv_1 Y eco_error_any_next
eco_new_net eco_error_any_n
eco_connect spare_023_dff_0 D eco_error_any_next
eco_connect spare_023_dff_0 CLK $leaf
eco_connect spare_023_dff_0 QN eco_error_any_n

# STATUS bit 3: B of the data gate becomes B & (STATUS not selected | ERROR_ANY clear), so that
# read data bit 3 takes ERROR_ANY when STATUS is read; the AO32 already clears it in reset
eco_new_net eco_status_and
eco_connect spare_023_ao22_0 A1 $data_and
eco_connect spare_023_ao22_0 A2 $status_select_n
eco_connect spare_023_ao22_0 B1 $data_and
eco_connect spare_023_ao22_0 B2 eco_error_any_n
eco_connect spare_023_ao22_0 Y eco_status_and
eco_move_load $data_driver B eco_status_and
