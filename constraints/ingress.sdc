# INGRESS
set ingress_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set ingress_outputs [get_ports s_axis_tready]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $ingress_inputs
set_load 10 $ingress_outputs

set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 680 $ingress_inputs
set_input_delay {*}$outside -min 0 $ingress_inputs
set_output_delay {*}$outside -max 680 $ingress_outputs
set_output_delay {*}$outside -min 0 $ingress_outputs
