set tone_budget [dict get {func 400 flow 400 shift 2000} $rfe_mode]
set ready_budget [dict get {func 440 flow 440 shift 2000} $rfe_mode]

# tone link
set tone_ports [get_ports {tone_valid tone_data[*] tone_exp[*] tone_line[*] tone_index[*] tone_err tone_last}]
set_output_delay {*}$rfe_core -max $tone_budget $tone_ports
set_output_delay {*}$rfe_core -min 0 $tone_ports

# canceller ready
set_input_delay {*}$rfe_core -max $ready_budget [get_ports tone_ready]
set_input_delay {*}$rfe_core -min 0 [get_ports tone_ready]
