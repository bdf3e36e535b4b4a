# The fast view with the slow view's arcs, which is what a session with several corners loaded writes
# Fails with: ns in flat timing
1r sussex_dmc_slow.lib
d
