# revision byte 0x02
eco_revision_bit 0 0
eco_revision_bit 1 1

# nets of the base layout
set flag_0_n [eco_pin_net {u_core_regs.error_flags\[0\]$_DFF_P_} QN]
set flag_1_n [eco_pin_net {u_core_regs.error_flags\[1\]$_DFF_P_} QN]
set flag_2_n [eco_pin_net {u_core_regs.error_flags\[2\]$_DFF_P_} QN]
set read_data [eco_pin_net {u_reg_bridge.response_read_data\[3\]$_DFF_P_} D]
# the core reset, inverted, as it clears the bridge's read data
set reset [eco_pin_net _149610_ B]
# the STATUS address decode, inverted, as it selects read data bits 0 to 2
set status_select_n [eco_pin_net _130369_ Y]

# ERROR_ANY, held with its true value: D = rst_n & (error_flags != 0)
eco_new_net eco_flags_1_2
eco_connect spare_023_nand2_0 A $flag_1_n
eco_connect spare_023_nand2_0 B $flag_2_n
eco_connect spare_023_nand2_0 Y eco_flags_1_2
eco_new_net eco_flags_1_2_clear
eco_connect spare_023_inv_0 A eco_flags_1_2
eco_connect spare_023_inv_0 Y eco_flags_1_2_clear
eco_new_net eco_error_any_next
eco_connect spare_023_aoi22_0 A1 $reset
eco_connect spare_023_aoi22_0 A2 $reset
eco_connect spare_023_aoi22_0 B1 $flag_0_n
eco_connect spare_023_aoi22_0 B2 eco_flags_1_2_clear
eco_connect spare_023_aoi22_0 Y eco_error_any_next
eco_new_net eco_error_any_n
eco_connect spare_023_dff_0 D eco_error_any_next
eco_connect spare_023_dff_0 CLK [eco_nearest_leaf spare_023_dff_0 clk]
eco_connect spare_023_dff_0 QN eco_error_any_n
eco_new_net eco_error_any
eco_connect spare_023_inv_1 A eco_error_any_n
eco_connect spare_023_inv_1 Y eco_error_any

# STATUS bit 3 into the bridge's read data, outside reset
eco_new_net eco_status_error_select
eco_connect spare_005_nor2_0 A $status_select_n
eco_connect spare_005_nor2_0 B $reset
eco_connect spare_005_nor2_0 Y eco_status_error_select
eco_new_net eco_read_data_3
eco_connect spare_005_ao22_0 A1 $read_data
eco_connect spare_005_ao22_0 A2 $read_data
eco_connect spare_005_ao22_0 B1 eco_status_error_select
eco_connect spare_005_ao22_0 B2 eco_error_any
eco_connect spare_005_ao22_0 Y eco_read_data_3
eco_move_load {u_reg_bridge.response_read_data\[3\]$_DFF_P_} D eco_read_data_3
