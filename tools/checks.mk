# ==========================================================================
# checks.mk  Simulator command lines of the own checks
# ==========================================================================

# --------------------------------------------------------------------------
# Simulation
# --------------------------------------------------------------------------
# Both run in four states. The netlist runs without its cells' specify
# blocks, so that zero-delay shifting is not taken for timing violations.
CHECK_SIM_RTL     := $(SIM) sim --threads 4 --build-threads 4 --seed 1 --timescale 1ns/1ps
CHECK_SIM_NETLIST := $(SIM) sim --threads 4 --build-threads 4 --seed 1 --timescale 1ns/1ps -nospecify

export CHECK_SIM_RTL CHECK_SIM_NETLIST
