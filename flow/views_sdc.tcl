suppress_message STA 1212
foreach library $::env(RFE_VIEWS_LIBS) {
  read_liberty $library
}
read_db $::env(RFE_VIEWS_ODB)
read_spef $::env(RFE_VIEWS_SPEF)

# port budgets take the mean arrival of the built tree, as in sign-off
set ::clock_tree_built 1
read_sdc $::env(RFE_VIEWS_MODE_SDC)
write_sdc -no_timestamp $::env(RFE_VIEWS_SDC)
