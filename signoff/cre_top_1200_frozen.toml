# Only sizes, buffers and moves, in this round and the 1.15 GHz one together:
# ports, pins, outline, logic and clock tree stay as routed in the base
[frozen]
start = "build/cre_top/$start/cre_top.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]
