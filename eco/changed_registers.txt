# -----------------------------------------------------------------------------
# changed_registers.txt  Registers whose next state the ECO changes or adds
# -----------------------------------------------------------------------------

# Read data: FUSION in the read multiplexer and the new IDENTITY value touch
# bits 3 to 0 only
u_register_port.reg_read_data[0]*
u_register_port.reg_read_data[1]*
u_register_port.reg_read_data[2]*
u_register_port.reg_read_data[3]*

# A FUSION write sends the configuration
u_register_port.config_send*

# FUSION, its held and core copies, and the engine's enable
u_register_port.config_fusion*
u_config_sync.hold_fusion*
u_config_sync.config_fusion*
u_normalizer.engine_enable*

# Inverse variances gated by the enable
u_normalizer.inverse_value*
