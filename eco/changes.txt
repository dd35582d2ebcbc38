# What the RTL patch changes, read from its diff, register by register; flow/eco_patch.py stops when the
# registers and gates that it finds changed differ from this list.
# TC_CFG read-back: the core read multiplexer's bits [12:4] are captured in the bridge's result register
changed u_axi_regs.u_core_bridge.result_data[4]
changed u_axi_regs.u_core_bridge.result_data[5]
changed u_axi_regs.u_core_bridge.result_data[6]
changed u_axi_regs.u_core_bridge.result_data[7]
changed u_axi_regs.u_core_bridge.result_data[8]
changed u_axi_regs.u_core_bridge.result_data[9]
changed u_axi_regs.u_core_bridge.result_data[10]
changed u_axi_regs.u_core_bridge.result_data[11]
changed u_axi_regs.u_core_bridge.result_data[12]
# bus-side read data: IRQ_STATUS and IRQ_ENABLE bit 5, VERSION bits 16 and 17
changed u_axi_regs.u_slave.read_data[5]
changed u_axi_regs.u_slave.read_data[16]
changed u_axi_regs.u_slave.read_data[17]
changed u_axi_regs.u_slave.irq
# new registers
added u_tc_fifo.level_event
added u_axi_regs.u_core_regs.level_thresh[0]
added u_axi_regs.u_core_regs.level_thresh[1]
added u_axi_regs.u_core_regs.level_thresh[2]
added u_axi_regs.u_core_regs.level_thresh[3]
added u_axi_regs.u_core_regs.level_thresh[4]
added u_axi_regs.u_core_regs.level_thresh[5]
added u_axi_regs.u_core_regs.level_thresh[6]
added u_axi_regs.u_core_regs.level_thresh[7]
added u_axi_regs.u_core_regs.level_thresh[8]
added u_axi_regs.u_core_bridge.event_last[5]
added u_axi_regs.u_core_bridge.event_pending[5]
added u_axi_regs.u_core_bridge.event_out[5]
added u_axi_regs.u_slave.events_seen[5]
added u_axi_regs.u_slave.irq_status[5]
added u_axi_regs.u_slave.irq_enable[5]
# clock-gate enables that take the new event bit
gate u_axi_regs.u_core_bridge.u_event_gate.u_cell
gate u_axi_regs.u_slave.u_bus_register_gate.u_cell
