# ----------------------------------------------------------------------------
# pdn.tcl : power grid of the core and the SRAMs
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Each supply net takes 10 / 75.6 = 13% of TopMetal1 and of TopMetal2, which
# keeps the static drop from only ten taps within the specification's limit.
# TopMetal1 runs out to the die edge, where the taps meet it.
define_pdn_grid -name core_grid -voltage_domains CORE

add_pdn_stripe -grid core_grid -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 10.0 -spacing 27.8 -pitch 75.6 -offset 20.0 \
    -extend_to_boundary
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 10.0 -spacing 27.8 -pitch 75.6 -offset 20.0

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# The SRAM supplies are upright Metal4 straps; Metal5 stripes across each
# SRAM tie them to TopMetal1.
define_pdn_grid -name sram_grid -macro -voltage_domains CORE \
    -cells {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -spacing 2.0 -pitch 12.0 -offset 4.0

add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
