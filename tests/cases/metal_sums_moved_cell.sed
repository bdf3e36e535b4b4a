# Base DEF with one cell moved by a site, which is no longer the layout the sums were taken of
# Fails with: layout-sums: FAIL a_def
s/^    - _056561_ sg13g2_inv_1 + PLACED ( 19200 582120 ) S ;$/    - _056561_ sg13g2_inv_1 + PLACED ( 19680 582120 ) S ;/
