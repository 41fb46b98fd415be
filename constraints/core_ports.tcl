# LOAD LOOKUP
set load_request [get_ports {ld_valid ld_thread[*] ld_addr[*] ld_size[*] ld_tag[*]}]
set_input_delay {*}$outside -max 500 $load_request
set_input_delay {*}$outside -min 0 $load_request
set_output_delay {*}$outside -max 560 [get_ports ld_ready]
set_output_delay {*}$outside -min 0 [get_ports ld_ready]

# STORE COMMIT
set store_request [get_ports {st_valid st_thread[*] st_addr[*] st_be[*] st_data[*]}]
set_input_delay {*}$outside -max 560 $store_request
set_input_delay {*}$outside -min 0 $store_request
set_output_delay {*}$outside -max 560 [get_ports {st_ready[*]}]
set_output_delay {*}$outside -min 0 [get_ports {st_ready[*]}]

# FORWARDED DATA
set forward [get_ports {fwd_valid fwd_thread[*] fwd_tag[*] fwd_status[*] fwd_data[*]}]
set_output_delay {*}$outside -max 560 $forward
set_output_delay {*}$outside -min 0 $forward

# L1 RESULT
set l1_result [get_ports {l1_hit l1_data[*]}]
set_input_delay {*}$outside -max 500 $l1_result
set_input_delay {*}$outside -min 0 $l1_result

# MISS REQUEST
set miss_request [get_ports {miss_valid miss_id[*] miss_addr[*]}]
set_output_delay {*}$outside -max 680 $miss_request
set_output_delay {*}$outside -min 0 $miss_request
set_input_delay {*}$outside -max 680 [get_ports miss_ready]
set_input_delay {*}$outside -min 0 [get_ports miss_ready]

# FILL RETURN
set fill_beat [get_ports {fill_valid fill_id[*] fill_beat[*] fill_data[*]}]
set_input_delay {*}$outside -max 680 $fill_beat
set_input_delay {*}$outside -min 0 $fill_beat

# STORE DRAIN
set drain_request [get_ports {drain_valid drain_addr[*] drain_be[*] drain_data[*] drain_poison}]
set_output_delay {*}$outside -max 680 $drain_request
set_output_delay {*}$outside -min 0 $drain_request
set_input_delay {*}$outside -max 680 [get_ports drain_ready]
set_input_delay {*}$outside -min 0 [get_ports drain_ready]

# WAKEUP AND WRITEBACK
set writeback [get_ports {wake_vector[*] wb_valid wb_thread[*] wb_tag[*] wb_data[*]}]
set_output_delay {*}$outside -max 560 $writeback
set_output_delay {*}$outside -min 0 $writeback
