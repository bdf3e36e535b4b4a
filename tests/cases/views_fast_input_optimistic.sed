# The fast view with every AXI4 hold margin a tenth of its value, so hold at the inputs reads better than flat timing
# Fails with: above flat timing (optimistic)
/^    pin("s_axi_/,/^    }$/ {
  /timing_type : hold_rising;/,/^      }$/ s/^ values("0\./ values("0.0/
}
