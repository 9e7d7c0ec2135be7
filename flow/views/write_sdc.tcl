# CONSTRAINTS AS READ
# The project's SDC sources the sign-off tool's helpers, which an integrator does not have. The copy
# that OpenSTA writes back holds the resolved commands only.
foreach liberty $::env(VIEWS_LIBERTY) { read_liberty $liberty }
read_db $::env(VIEWS_DB)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(VIEWS_OUT)
