# TILE DRIVERS
# Every tile input is driven by a register of its own beside that tile. Synthesis would merge the equal registers
# of the four tiles into one that drives the whole die, so the registers that drive tile pins are kept apart.
yosys proc
flatten
opt_clean
select -set tile_drivers t:ifp_tile %ci2 t:\$*dff* %i
setattr -set keep 1 @tile_drivers
select -clear

# REGIONAL COPIES
# The core reset copies are equal, and so are the west and east copies of the input side, and a copy one stage
# behind another register can equal a register that already exists. Each is placed in its own region by name, so
# none may be merged into another.
select -set copy_nets w:u_clkrst.core_reset_* w:u_sequencer.issue_* w:u_sequencer.kernel_* w:u_sequencer.config_* \
  w:*_strip w:g_strip* w:u_corner_turn.line_len_east w:u_stream_in.*_west w:u_stream_in.*_east
select -set copies @copy_nets %ci1 t:\$*dff* %i
setattr -set keep 1 @copies
select -clear
