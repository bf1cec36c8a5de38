# the routed layout for the README, 500 pixels wide, M8 and M9 hidden
read_db $::env(RESULTS_DIR)/6_final.odb
set resolution [expr {[ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]] / 500.0}]
save_image -resolution $resolution \
  -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} \
  -display_option {Layers/V8 false} \
  -display_option {Misc/Instances/Pins false} \
  $::env(RFE_ROOT)/doc/images/layout.png
