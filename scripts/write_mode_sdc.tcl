foreach library $::env(MODE_LIBERTY) {
  read_liberty $library
}
read_db $::env(MODE_DATABASE)
read_spef $::env(MODE_SPEF)

# port budgets count from the mean clock arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

write_sdc -no_timestamp $::env(MODE_SDC_OUT)
