# REGISTER REQUEST
set register_request [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_side -max 4000 $register_request
set_input_delay {*}$register_side -min 0 $register_request

# REGISTER ACKNOWLEDGE
set register_response [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_side -max 4000 $register_response
set_output_delay {*}$register_side -min 0 $register_response
