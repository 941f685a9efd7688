# Only sizes, buffers and moves: ports, pins, outline, logic and clock tree stay as routed in the base
[frozen]
start = "build/cre_top_portrait/final/cre_top_portrait.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]
