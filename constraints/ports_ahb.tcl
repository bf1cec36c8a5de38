set ahb_budget [dict get {func 1800 flow 1800 shift 2000} $rfe_mode]

# bus inputs
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$rfe_fab -max $ahb_budget $ahb_inputs
set_input_delay {*}$rfe_fab -min 0 $ahb_inputs

# bus outputs
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_output_delay {*}$rfe_fab -max $ahb_budget $ahb_outputs
set_output_delay {*}$rfe_fab -min 0 $ahb_outputs
