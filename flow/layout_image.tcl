# placement density with the macros and pins, and the M5, M8 and M9 grid,
# each 900 pixels wide
set odb [expr {[info exists ::env(RFE_IMAGE_ODB)] ? $::env(RFE_IMAGE_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
read_db $odb
set resolution [expr {[ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]] / 900.0}]

save_image -resolution $resolution \
  -display_option {Layers/* false} \
  -display_option {Misc/Instances/Pins false} \
  -display_option [list "Heat Maps/Placement Density" true] \
  $::env(RFE_FLOW_WORK)/lecce_rfe_placed.png

save_image -resolution $resolution \
  -display_option {Layers/* false} \
  -display_option {Layers/M5 true} \
  -display_option {Layers/M8 true} \
  -display_option {Layers/M9 true} \
  -display_option {Misc/Instances/Pins false} \
  $::env(RFE_FLOW_WORK)/lecce_rfe_grid.png
