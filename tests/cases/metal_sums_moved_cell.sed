# Base DEF with one cell moved by a site, which is no longer the layout the sums were taken of
# Fails with: layout-sums: FAIL a_def
s/^    - _046141_ sg13g2_inv_1 + PLACED ( 760320 1939140 ) FN ;$/    - _046141_ sg13g2_inv_1 + PLACED ( 760800 1939140 ) FN ;/
