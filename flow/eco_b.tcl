source flow/eco_common.tcl
source flow/eco_snoop.tcl
open_stage final 1

set snoop [squash_decode]
set decode [dict get $snoop decode]
puts "eco_b: decode [$decode getName], snoop_type\[0\] from [[dict get $snoop type0_driver] getName]"

lassign [centre $decode] x y
global_route -start_incremental
wire_squash_types $snoop $x $y

finish_revision [get_pins [$decode getName]/Y]
