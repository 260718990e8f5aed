source [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : "constraints"}]/ifp_array.sdc

# ARRAY OFF
# The power sequencer holds every clamp closed while VDD_ARRAY is off, so each tile output reaches the top as a
# constant 0 and no path starts in a tile. The paths into the tiles keep their functional timing, although the
# unpowered tiles sample nothing.
set_case_analysis 0 [get_pins {u_clamp*.u_cell/B}]
