# ----------------------------------------------------------------------------
# 5_pdn.tcl : power grid of the block
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 4_pins.odb

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# TopMetal1 straps are the block's supply pins. TopMetal2 belongs to the chip
# and carries nothing of the block, so the ring takes Metal5 and TopMetal1.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths 5.0 -spacings 2.0 \
  -core_offsets 4.5
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch $::env(CORE_STRAP_PITCH) \
  -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ============================================================================
# SRAM grids
# ============================================================================

# The stock grid does not reach an SRAM, whose supplies are upright Metal4
# pins. Metal5 straps cross them on every strip, in both orientations, and
# TopMetal1 joins them from above.
foreach master {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
                RM_IHPSG13_1P_256x48_c2_bm_bist} {
  define_pdn_grid -name $master -macro -cells $master -orient {R0 MX} \
    -halo 1.0 -grid_over_boundary
  add_pdn_stripe -grid $master -layer Metal5 -width 1.8 -spacing 1.8 \
    -pitch $::env(SRAM_STRAP_PITCH) -offset 2.0
  add_pdn_connect -grid $master -layers {Metal4 Metal5}
  add_pdn_connect -grid $master -layers {Metal5 TopMetal1}
}

pdngen

# ============================================================================
# Checks
# ============================================================================

check_supply_pins

# Every SRAM supply pin must touch the grid, before the cells are placed
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage 5_pdn
