# revision ECO A, a metal-only change of the base layout, taken by -D rev=eco_a (make signoff-eco-a)
name = "wbh-eco_a"

[frozen]
start = "$base/final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
reason = "the change rewires spare gates from M1 to M7 and must leave every cell, pin, the clock tree and the supply layers as they are"

# targets of the change

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 20
