# layout settings of the DDR5-5600 grade (core_clk at 1.4 GHz): those of release 1.0, with the changes below

source flow/config.tcl
