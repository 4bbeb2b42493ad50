# KIT
set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
# The flow platform's technology LEF names the top via rules as sign-off reads them.
set tech_lef $kit_platform/lef/sg13g2_tech.lef
set cell_lef $kit_platform/lef/sg13g2_stdcell.lef
set cell_liberty(slow) $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_liberty(fast) $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set cell_liberty(typ) $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set sram_corner(slow) slow_1p08V_125C
set sram_corner(fast) fast_1p32V_m55C
set sram_corner(typ) typ_1p20V_25C
set corners {slow fast}
set site CoreSite
set row_height 3.78
set site_width 0.48

# CELLS
set dont_use {
  sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp
}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set scan_twin {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set clock_gate_cells {sg13g2_slgcp_1}

# FLOORPLAN
set macro_halo 10.0

# PLACEMENT
set place_density 0.62
set place_seed 1

# CLOCK TREE
# Both levels build their trees from the same buffers, so that the engine's
# latency and the top's scale alike between corners. The kit's fanout limit of 8
# binds clock nets too.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size 8

# ROUTING ESTIMATE
# Tracks on the cells' own grid: 0.48 um across vertical layers, 0.42 um across
# horizontal ones. The kit platform's tracks miss the cell pins.
proc make_block_tracks {} {
  make_tracks Metal1 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  make_tracks Metal2 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  make_tracks Metal3 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  make_tracks Metal4 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  make_tracks Metal5 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# SPARE CELLS
# One group in two lines of cells: the scan flop with the ties, then the gates.
set spare_flop sg13g2_sdfrbpq_1
set spare_tie_loads 7
set spare_lines {
  lower {
    {flop sg13g2_sdfrbpq_1} {tiehi sg13g2_tiehi} {tielo0 sg13g2_tielo} {tielo1 sg13g2_tielo}
    {tielo2 sg13g2_tielo} {tielo3 sg13g2_tielo} {inv0 sg13g2_inv_1} {inv1 sg13g2_inv_1} {diode0 sg13g2_antennanp}
  }
  upper {
    {nand0 sg13g2_nand2_1} {nand1 sg13g2_nand2_1} {nor0 sg13g2_nor2_1} {nor1 sg13g2_nor2_1}
    {aoi sg13g2_a21oi_1} {oai sg13g2_o21ai_1} {mux sg13g2_mux2_1} {xnor sg13g2_xnor2_1}
    {buf0 sg13g2_buf_2} {buf1 sg13g2_buf_2} {dly sg13g2_dlygate4sd3_1} {diode1 sg13g2_antennanp}
  }
}
