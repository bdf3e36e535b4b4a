# Resolved func SDC that still sources the sign-off helper
# Fails with: is not resolved, it still holds 'source'
1a source /opt/signoff/sdc.tcl
