# TILE DRIVERS
# Every tile input is driven by a register of its own beside that tile. Synthesis would merge the equal registers
# of the four tiles into one that drives the whole die, so the registers that drive tile pins are kept apart.
yosys proc
flatten
opt_clean
select -set tile_drivers t:ifp_tile %ci2 t:\$*dff* %i
setattr -set keep 1 @tile_drivers
select -clear
