# ============================================================================
# patch.tcl    Settings of the functional ECO on the released layout
# ============================================================================

# Port buffer of an output that the change makes switch, as buffer_ports
# gave the other AXI outputs
set eco_port_buffer BUFx2_ASAP7_75t_R
