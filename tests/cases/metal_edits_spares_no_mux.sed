# Spare list without a mux2 in any group, which the hold mux of the new register needs
# Fails with: no free spare sg13g2_mux2_1
/_mux2_[0-9]*\t/d
