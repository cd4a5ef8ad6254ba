# Simulator options of the testbench targets

# Compile and run in one call, at most two threads, top module name last
SIM_RUN = $(SIM) --threads 2 --build-threads 2 --timescale 1ns/1ps --top-module

# Macro and top parameter set on the command line
SIM_DEFINE = -D$(1)
SIM_PARAM  = -G$(1)

# Two-state random start of every register of the design, seeded by the argument
SIM_RANDOM_START = --two-state=random:$(1) --two-state-module fis_slice

# Netlists with the kit's cell models, from X and without their timing blocks
SIM_GATE_RUN = $(SIM) --threads 2 --build-threads 2 --timescale 1ns/1ps -nospecify --top-module
