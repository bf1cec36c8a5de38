# In shift mode every port gets the test ports' budget of 2000 ps.
set smp_budget [dict get {func 360 flow 360 shift 2000} $rfe_mode]
set frm_budget [dict get {func 440 flow 440 shift 2000} $rfe_mode]

# sample streams
set smp_ports [get_ports {smp_valid[*] smp_data[*]}]
set_input_delay {*}$rfe_core -max $smp_budget $smp_ports
set_input_delay {*}$rfe_core -min 0 $smp_ports

# frame strobes
set frm_ports [get_ports {frm_sym[*] frm_tdd[*] frm_sf[*]}]
set_input_delay {*}$rfe_core -max $frm_budget $frm_ports
set_input_delay {*}$rfe_core -min 0 $frm_ports
