# EGRESS
set egress_inputs [get_ports m_axis_tready]
set egress_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $egress_inputs
set_load 5 $egress_outputs

set outside [at_mean_arrival clk_noc]
set_input_delay {*}$outside -max 400 $egress_inputs
set_input_delay {*}$outside -min 0 $egress_inputs
set_output_delay {*}$outside -max 400 $egress_outputs
set_output_delay {*}$outside -min 0 $egress_outputs
