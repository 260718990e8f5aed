# SUPPLY NETS
# The banks' periphery (VDD!) and array (VDDARRAY!) supplies both run from the tile rail.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails feed upright TopMetal1 straps, which are the tile's supply pins for the top's TopMetal2. The straps are
# 6 um wide, for the top's VDD_ARRAY current and the die's TopMetal1 density, but each Metal1 to TopMetal1 stack stays
# six cuts wide (about 2.3 um), so the stacks block no more Metal2 to Metal5 tracks than 2.2 um straps did.
define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_PIN_LAYER)
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 50.4 -offset 12.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 6

# BANK GRID
# The banks bring VDD!, VDDARRAY! and VSS! up as Metal4 columns. Metal5 straps cross them and join the TopMetal1 straps.
define_pdn_grid -name banks -macro -cells $::env(BANK_MACRO) -grid_over_boundary
add_pdn_stripe -grid banks -layer Metal5 -width 2.0 -pitch 20.0 -offset 6.0
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}
