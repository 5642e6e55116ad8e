# layout settings of the DDR5-5600 grade (core_clk at 1.4 GHz): those of release 1.0, with the changes below

source flow/config.tcl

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
