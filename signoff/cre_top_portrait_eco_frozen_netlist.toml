# A round that changes nothing writes the base's DEF again, and the frozen
# check refuses a start that is the final layout itself. Every cell and
# connection is then held to the base's routed netlist instead, so any change
# at all fails. Pins and outline come with the DEF, which is the base's.
[frozen]
start = "build/cre_top_portrait/final/cre_top_portrait.v"
keep = ["ports", "netlist", "clock_tree", "logic"]
