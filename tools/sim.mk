SIM_THREADS := 4

# Poppy compiles and runs in one call, in four states, and exits 1 on $error.
# Arguments: file list, include folder, top module.
sim_run = poppy sim -f $(1) -I $(2) --top $(3) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
  --timescale 1ns/1ps --seed 1

sim_version = poppy --version
