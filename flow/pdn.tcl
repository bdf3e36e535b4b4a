# Power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Metal1 rails join the TopMetal1 straps, which are the block's supply pins, directly.
# Metal5 straps across the core left the rails between them without vias, as both run
# horizontally, so Metal5 carries supply only over the SRAMs. TopMetal2 is the chip's.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(PDN_TM1_WIDTH) -pitch $::env(PDN_TM1_PITCH) \
  -offset $::env(PDN_TM1_OFFSET) -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The macros take their supplies on upright Metal4 pins (VDD!, VDDARRAY!, VSS!), so
# closer Metal5 straps cross them over the full height, above and below the gap that
# parts VDD! from VDDARRAY!.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_2P_.*} -voltage_domains CORE -halo 0
add_pdn_stripe -grid sram -layer Metal5 -width $::env(PDN_SRAM_M5_WIDTH) -pitch $::env(PDN_SRAM_M5_PITCH) \
  -offset $::env(PDN_SRAM_M5_OFFSET)
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
