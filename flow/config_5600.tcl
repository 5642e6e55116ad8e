# layout settings of the DDR5-5600 grade (core_clk at 1.4 GHz): those of release 1.0, with the changes below

source flow/config.tcl

# power grid
# The port band draws its current within a few microns of the via stacks, so the M8 mesh is twice as fine up to
# the first feed row, which puts an M8 crossing of each net within 2.5 um of every point of an M7 strap. At 2.5 um
# between straps the kit's 1.0 um spacing of wide M8 leaves at most 1.5 um of width.
set band_mesh_pitch 5.0
set band_mesh_width 1.4
set band_mesh_top 24.0
# Above the band the straps stand in pairs, VDD 0.6 um and VSS 3.4 um above each feed row (y = 20.26 + 40k um),
# because the sign-off's feed current runs up its M9 strap to the next M8 strap of its net, which lay 6.7 um above
# the feed on VSS with evenly spaced straps.
set mesh_spacing 1.2
set mesh_offset 0.59
# With the 1 um halo the via stack of the first VDD rail above the data columns (y = 115.02 um) would reach
# 0.007 um into the halo, so that rail met no stack along the columns.
set macro_grid_halo 0.9
set sram_floor_mw 3.5
