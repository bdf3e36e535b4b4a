# An abstract that lost the pin of one DFI output bit
# Fails with: port dfi_cke_p0[1] has no LEF pin
/^ *PIN dfi_cke_p0\[1\]$/,/^ *END dfi_cke_p0\[1\]$/d
