include = "signoff/sussex_dmc.limits.toml"
design = "design.json"

[files]
synth = "build/synth/rq2/sussex_dmc.v"
def = "build/flow/sussex_dmc_final.def"
gds = "build/flow/sussex_dmc.gds"

# Modes, all from one constraints file that reads SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/sussex_dmc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sussex_dmc.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/sussex_dmc.sdc"]

# SRAMs of the kit
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# Structure
[[allow]]
what = "constant_output"
names = ["dfi_ctrlupd_req", "dfi_cs_n_p1", "dfi_wrdata_mask"]
reason = "the controller never requests a DFI update, phase 1 carries only deselects, and whole lines are written without a mask"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock to the other"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_ctl_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through dmc_reset_sync in their own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "rst_ctl_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives the resets directly"
