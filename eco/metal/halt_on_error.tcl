# Halt on error (release 1.2) on the coordinator with spares. The logic and
# its proof are in the integration notes, section "Halt on error in metal".
set metal_new_nets {
  halt_on_error_n halt_on_error_next_n halt_on_error_d
  error_halt_n error_halt_q error_event error_stop_n error_halt_d
  hold_old_n hold_d
  first_step_last step_go_enable
  id_read_n result_bit0
  result_bit2_old_n result_bit2
  result_bit3
}

set metal_spare_pins {
  {spare_10_flop CLK clknet_leaf_27_clk}
  {spare_10_flop D halt_on_error_d}
  {spare_10_flop SE net13}
  {spare_10_flop SI _01212_}
  {spare_10_flop QN halt_on_error_n}
  {spare_10_ao22 A1 _05753_}
  {spare_10_ao22 A2 _01231_}
  {spare_10_ao22 B1 _05754_}
  {spare_10_ao22 B2 halt_on_error_n}
  {spare_10_ao22 Y halt_on_error_next_n}
  {spare_10_nor2 A _03834_}
  {spare_10_nor2 B halt_on_error_next_n}
  {spare_10_nor2 Y halt_on_error_d}

  {spare_6_flop CLK clknet_leaf_22_clk}
  {spare_6_flop D error_halt_d}
  {spare_6_flop SE net15}
  {spare_6_flop SI _01086_}
  {spare_6_flop QN error_halt_n}
  {spare_0_nor2 A _01499_}
  {spare_0_nor2 B halt_on_error_n}
  {spare_0_nor2 Y error_event}
  {spare_6_inv_a A error_halt_n}
  {spare_6_inv_a Y error_halt_q}
  {spare_6_aoi21 A1 error_halt_q}
  {spare_6_aoi21 A2 _05754_}
  {spare_6_aoi21 B error_event}
  {spare_6_aoi21 Y error_stop_n}
  {spare_6_nor2 A _03834_}
  {spare_6_nor2 B error_stop_n}
  {spare_6_nor2 Y error_halt_d}

  {spare_10_inv_a A _06476_}
  {spare_10_inv_a Y hold_old_n}
  {spare_5_oai21 A1 net70}
  {spare_5_oai21 A2 error_stop_n}
  {spare_5_oai21 B hold_old_n}
  {spare_5_oai21 Y hold_d}

  {spare_5_nor2 A halt_on_error_n}
  {spare_5_nor2 B _00534_}
  {spare_5_nor2 Y first_step_last}
  {spare_5_aoi21 A1 first_step_last}
  {spare_5_aoi21 A2 _01489_}
  {spare_5_aoi21 B net70}
  {spare_5_aoi21 Y step_go_enable}

  {spare_10_nand2 A _05514_}
  {spare_10_nand2 B _05191_}
  {spare_10_nand2 Y id_read_n}
  {spare_6_nand2 A _05503_}
  {spare_6_nand2 B id_read_n}
  {spare_6_nand2 Y result_bit0}

  {spare_10_inv_b A _05521_}
  {spare_10_inv_b Y result_bit2_old_n}
  {spare_10_oai21 A1 _05492_}
  {spare_10_oai21 A2 halt_on_error_n}
  {spare_10_oai21 B result_bit2_old_n}
  {spare_10_oai21 Y result_bit2}

  {spare_6_oai21 A1 _05550_}
  {spare_6_oai21 A2 error_halt_n}
  {spare_6_oai21 B _05527_}
  {spare_6_oai21 Y result_bit3}
}

set metal_moved_loads {
  {u_reduce.sat_event$_SDFF_PP0_ SI halt_on_error_n}
  {u_station.result_data\[14\]$_DFFE_PP_ SI error_halt_n}
  {u_scheduler.hold$_SDFF_PP0_ D hold_d}
  {_11465_ B step_go_enable}
  {_10488_ A1 result_bit0}
  {_10501_ A2 result_bit2}
  {_10508_ A1 result_bit3}
}

# Each new flop goes into chain 0 after the flop named with it.
set metal_chain_inserts {
  {spare_10_flop u_registers.halt_mode\[1\]$_SDFFE_PP0P_}
  {spare_6_flop u_station.result_data\[3\]$_DFFE_PP_}
}
