# revision ECO B, made on ECO A's database and taken by -D rev=eco_b (make signoff-eco-b)
name = "wbh-eco_b"

[frozen]
start = "$base/final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
reason = "ECO A and ECO B together rewire spare gates from M1 to M7 and must leave every cell, pin, the clock tree and the supply layers of the base as they are"

# targets of both changes against the base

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
max = 40
