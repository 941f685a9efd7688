# Simulator command lines of the project's own checks, as $(call NAME,BENCH,ARGUMENT_FILE)
# Both exit non-zero on $error or a failed assertion.

# Netlists with the kit's cell models, specify blocks off
CHECK_NETLIST_SIM = $(SIM) sim -nospecify --timescale 1ns/1ps --threads 4 --top $(1) -f $(2)

# RTL in four states, every variable unknown at the start
CHECK_RTL_SIM = $(SIM) sim --timescale 1ns/1ps --threads 2 --top $(1) -f $(2)
