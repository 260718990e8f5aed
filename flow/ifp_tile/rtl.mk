TILE_RTL = ifp_tile_pkg ifp_tile ifp_tile_ctrl ifp_addr_gen ifp_bank_array ifp_butterfly ifp_mult_array ifp_interp \
           ifp_kernel_table ifp_clock_gate ifp_mbist ifp_sram_2p
