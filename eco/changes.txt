# What the RTL patch changes, read from its diff, register by register; flow/eco_patch.py stops when the
# registers and gates that it finds changed differ from this list.
# CHIP_AID read-back: bit 17 of the core read multiplexer, captured in the bridge's result register
changed u_axi_regs.u_core_bridge.result_data[17]
# VERSION map version 0x0003: bit 16 of the bus-side read data
changed u_axi_regs.u_slave.read_data[16]
# the port's register takes the voted chip through the polarity
changed u_ranging_code.mod_range_chip
# new register
added u_axi_regs.u_core_regs.chip_invert
