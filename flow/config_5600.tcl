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

# spares
# The snoop port registers and the credit counter each get a group of SLVT gates of their own, so that ECO B's two
# gate levels behind the snoop decode and ECO A's credit compare still fit into 714.3 ps.
set fast_spare_groups {
    {^u_race_tracker\.snoop_(valid|type)} SL
    {^u_harvest_buf\.credit_count} SL
}

# clock tree
# The harvest buffer's SRAMs have over 350 ps to spare behind their outputs at 714.3 ps, while the paths into
# their address and enable pins miss, so the tree gives them less lead than the banks. 90 ps keeps them about
# 85 ps ahead at SS and 45 ps at FF.
set sram_clock_leads {{^u_harvest_buf[./]} 90}

# placement and repair
# At 1.4 GHz the routed wires took 5 to 8 ps from ports into port registers whose inputs carry hold buffers, and
# hold buffers added at global route had been sized against setup slack with nothing in hand (g5600_2). Placement
# keeps 15 ps, the tree and global route repairs keep 20 ps of setup slack, and hold is repaired with 10 ps in hand,
# since detailed routing took up to 6 ps of hold from the west port registers.
set setup_margin 15
set repair_setup_margin 20
set hold_margin 10
