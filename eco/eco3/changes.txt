# What the RTL patch changes, register by register and gate by gate; flow/eco_patch.py stops when the
# changes that it finds against release 1.4's routed netlist differ from this list.
# the core reset synchronizer samples core_rst_n at its data input and has no asynchronous clear
changed u_core_reset_sync.meta
changed u_core_reset_sync.synced
# the standby exit's lock restart holds until an edge reaches rx_clk
changed u_axi_regs.u_standby.lock_restart
# the lock flag reads 0 while the restart holds: the LOCK_CHANGE event, STATUS.LOCKED and mod_valid
changed u_axi_regs.u_core_bridge.event_last[4]
changed u_axi_regs.u_core_bridge.event_out[4]
changed u_axi_regs.u_core_bridge.event_pending[4]
changed u_axi_regs.u_core_bridge.result_data[0]
changed u_turnaround.mod_valid
# the lock level reads saturated: the lock decision and the LOCK_LEVEL read-back (bits 1 to 15; bit 0 also carries STATUS.LOCKED)
changed u_axi_regs.u_core_bridge.result_data[10]
changed u_axi_regs.u_core_bridge.result_data[11]
changed u_axi_regs.u_core_bridge.result_data[12]
changed u_axi_regs.u_core_bridge.result_data[13]
changed u_axi_regs.u_core_bridge.result_data[14]
changed u_axi_regs.u_core_bridge.result_data[15]
changed u_axi_regs.u_core_bridge.result_data[1]
changed u_axi_regs.u_core_bridge.result_data[2]
changed u_axi_regs.u_core_bridge.result_data[3]
changed u_axi_regs.u_core_bridge.result_data[4]
changed u_axi_regs.u_core_bridge.result_data[5]
changed u_axi_regs.u_core_bridge.result_data[6]
changed u_axi_regs.u_core_bridge.result_data[7]
changed u_axi_regs.u_core_bridge.result_data[8]
changed u_axi_regs.u_core_bridge.result_data[9]
changed u_carrier_loop.locked
# the ports' flops clear at the clock edge after the core reset asserts, with no asynchronous clear
changed u_ranging_code.mod_range_chip
changed u_tc_fifo.tc_data[0]
changed u_tc_fifo.tc_data[10]
changed u_tc_fifo.tc_data[11]
changed u_tc_fifo.tc_data[12]
changed u_tc_fifo.tc_data[13]
changed u_tc_fifo.tc_data[14]
changed u_tc_fifo.tc_data[15]
changed u_tc_fifo.tc_data[1]
changed u_tc_fifo.tc_data[2]
changed u_tc_fifo.tc_data[3]
changed u_tc_fifo.tc_data[4]
changed u_tc_fifo.tc_data[5]
changed u_tc_fifo.tc_data[6]
changed u_tc_fifo.tc_data[7]
changed u_tc_fifo.tc_data[8]
changed u_tc_fifo.tc_data[9]
changed u_tc_fifo.tc_valid
changed u_turnaround.mod_freq_word[0]
changed u_turnaround.mod_freq_word[10]
changed u_turnaround.mod_freq_word[11]
changed u_turnaround.mod_freq_word[12]
changed u_turnaround.mod_freq_word[13]
changed u_turnaround.mod_freq_word[14]
changed u_turnaround.mod_freq_word[15]
changed u_turnaround.mod_freq_word[16]
changed u_turnaround.mod_freq_word[17]
changed u_turnaround.mod_freq_word[18]
changed u_turnaround.mod_freq_word[19]
changed u_turnaround.mod_freq_word[1]
changed u_turnaround.mod_freq_word[20]
changed u_turnaround.mod_freq_word[21]
changed u_turnaround.mod_freq_word[22]
changed u_turnaround.mod_freq_word[23]
changed u_turnaround.mod_freq_word[24]
changed u_turnaround.mod_freq_word[25]
changed u_turnaround.mod_freq_word[26]
changed u_turnaround.mod_freq_word[27]
changed u_turnaround.mod_freq_word[28]
changed u_turnaround.mod_freq_word[29]
changed u_turnaround.mod_freq_word[2]
changed u_turnaround.mod_freq_word[30]
changed u_turnaround.mod_freq_word[31]
changed u_turnaround.mod_freq_word[3]
changed u_turnaround.mod_freq_word[4]
changed u_turnaround.mod_freq_word[5]
changed u_turnaround.mod_freq_word[6]
changed u_turnaround.mod_freq_word[7]
changed u_turnaround.mod_freq_word[8]
changed u_turnaround.mod_freq_word[9]
# new registers beside the lock level: its overflow flag and sign
added u_carrier_loop.level_negative
added u_carrier_loop.level_over
# clock gates whose enable opens in the core reset (mod_freq_word, tc_data) or takes the lock flag (events)
gate u_axi_regs.u_core_bridge.u_event_gate.u_cell
gate clockgate$_1
gate clockgate$_2
gate clockgate$_3
gate clockgate$_4
gate clockgate$_692
gate clockgate$_693
