# ============================================================================
# sdc.tcl : one level's constraints of one mode, written out
# ============================================================================

# openroad session of make views, with its inputs in the environment
# (VIEWS_*). Both corners are loaded, so that a port budget counted from the
# mean clock arrival takes a reference register that serves both.

define_corners SS FF
foreach corner {SS FF} {
  foreach library $::env(VIEWS_LIBERTY_$corner) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(VIEWS_DATABASE)

foreach corner {SS FF} {
  read_spef -corner $corner $::env(VIEWS_SPEF_$corner)
}

set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(VIEWS_MODE)
read_sdc $::env(VIEWS_SDC)

write_sdc -no_timestamp $::env(VIEWS_OUTPUT)
