# The fast view with the scan inputs' setup margins turned positive, as a derate left in the view would push them
# Fails with: below flat timing (pessimistic)
/^    pin("scan_in\[/,/^    }$/ {
  /timing_type : setup_rising;/,/^      }$/ s/^ values("-0\./ values("0./
}
