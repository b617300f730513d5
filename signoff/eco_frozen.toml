[frozen]
start = "build/flow/results/ihp-sg13g2/btx/base/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 3.1 is an ECO on release 3.0's routed database"

[[goal]]
figure = "cells_moved"
max = 0
