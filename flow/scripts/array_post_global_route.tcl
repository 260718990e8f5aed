# ANTENNAS
# Jumpers need no placement, so they are the flow's only antenna repair here. In top-13 the diode round stopped on
# a diode that no row reached (DPL-0036); legalized with the top's reach it moved 1.1 mm, and the incremental route
# after it ran for over twenty minutes without an end. The remaining antennas are left to the scripted ECO on the
# routed top, which repairs them with diodes after detailed routing.
repair_antennas -jumper_only
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
