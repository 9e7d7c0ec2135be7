# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RAILS AND SUPPLY PINS
# TopMetal1 straps run north to south and are the block's supply pins. TopMetal2 belongs to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# METAL5 STRAPS
# The Metal5 straps run east to west over the whole core, parallel to the rails, so they form a grid
# of their own. In the rails' grid pdngen seeks rail vias to them and stops on PDN-0179. Being in
# another grid, they are not kept clear of the via stacks from the rails to TopMetal1, so each one is
# centred between two rails (rows of 3.78 um), where no stack lands.
define_pdn_grid -name straps -voltage_domains CORE
add_pdn_stripe -grid straps -layer Metal5 -width 2.0 -spacing 1.78 -pitch 37.8 -offset 8.45
add_pdn_stripe -grid straps -layer TopMetal1 -width 2.2 -spacing 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

# SRAMS
# Their supply pins run north to south on Metal4, so every Metal5 strap that crosses one joins it.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} \
  -grid_over_boundary -voltage_domains CORE -halo 1.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
