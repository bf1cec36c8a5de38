set pt_in_budget [dict get {func 480 flow 480 shift 2000} $rfe_mode]
set pt_out_budget [dict get {func 440 flow 440 shift 2000} $rfe_mode]

# precoder bus in
set pt_in_ports [get_ports {pt_in_valid pt_in_data[*]}]
set_input_delay {*}$rfe_core -max $pt_in_budget $pt_in_ports
set_input_delay {*}$rfe_core -min 0 $pt_in_ports

# precoder bus out
set pt_out_ports [get_ports {pt_out_valid pt_out_data[*]}]
set_output_delay {*}$rfe_core -max $pt_out_budget $pt_out_ports
set_output_delay {*}$rfe_core -min 0 $pt_out_ports
