# Revision B1: the metal-only change on the routed B layout, which keeps the base grid, so
# the base's sources hold for it.
include = ["signoff/sussex_dmc.limits.toml", "signoff/sussex_dmc.sources.toml"]
design = "eco/design.json"
name = "sussex_dmc-b1"

# The revision's own layout folder; -D layout=... judges another one against the same limits
[vars]
layout = "build/flow/results/ihp-sg13g2/sussex_dmc/b1"

[files]
synth = "build/synth_revision/rq2/sussex_dmc.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# The routed B layout that the revision starts from
[frozen]
start = "build/flow/results/ihp-sg13g2/sussex_dmc/eco/6_final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "B1 changes only metal and via layers. Spare cells are reconnected, and every cell, fill included, keeps its master and place"

# B stepping targets, which B1 keeps. The 0.75 ns transition limit stands in the ECO's
# constraints, which electrical holds every net to.
[[timing.clock]]
name = ["clk", "clk_ctl"]
uncertainty_ns = [0.06, 0.22]

# Release 1.1: the workload's power at the typical corner, on sign-off's extraction. Release 1.2:
# setup at the slow corner with 0.4 ns in hand, in func and capture
[[goal]]
figure = "power_mw"
max = 60

[[goal]]
figure = "setup_slack_ns"
min = 0.4

[[goal]]
figure = "cells_changed"
value = "cells_added + cells_resized"
max = 1500

[[goal]]
figure = "cells_moved"
max = 300

# Modes, all from one constraints file that reads SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/sussex_dmc_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sussex_dmc_eco.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/sussex_dmc_eco.sdc"]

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
what = "unread_input"
names = ["dfi_rddata[39]", "dfi_rddata[79]", "dfi_rddata[119]", "dfi_rddata[159]"]
reason = "bit 7 of byte lane 4 in each DRAM beat is the zero bit beside the 7 check bits, which the decoder does not read"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_wstrb[*]"]
reason = "every AXI4-Lite access is a whole 32-bit register, so the byte address bits and the write strobes are ignored"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "no writable register field has these bits; the fields that hold bits 14 and 15 are read-only counters"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock to the other"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_ctl_n"]
to = ["u_core_reset.stage_*", "u_ctl_reset.stage_*"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through dmc_reset_sync in their own domain"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_csr.u_core_reset_control.stage_*"]
stages = 3
modes = ["func"]
reason = "the core reset reaches clk_ctl through dmc_reset_sync, and the control side reads it only through one more clk_ctl register"

[[crossing]]
scheme = "reset"
from = ["rst_ctl_n"]
to = ["u_csr.u_control_reset_core.stage_*"]
modes = ["func"]
reason = "the control reset unlinks the crossing on the core side at once through dmc_reset_sync on clk, whose output only clears link_ready"

[[crossing]]
scheme = "other"
from = ["rst_n", "rst_ctl_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives the resets directly"
