source flow/eco_common.tcl
source flow/eco_credit.tcl
open_stage final 1

set compare [credit_compare]
set term_load [dict get $compare term_load]
set load_inst [dict get $compare load_inst]
puts "eco_a: [dict get $compare shape] [[dict get $compare term_net] getName] of [[dict get $compare term_gate] getName]\
      into [$load_inst getName]/[[$term_load getMTerm] getName]"

lassign [centre [dict get $compare near]] x y
global_route -start_incremental
wire_credit_term $compare $x $y

finish_revision [get_pins [$load_inst getName]/Y]
