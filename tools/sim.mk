# Netlist simulation in four states, for scripts/four_state.py (it fills in {files}, {top} and {seed})
FOUR_STATE_SIM := poppy sim -f {files} --top {top} --seed {seed} -nospecify --threads 4 --build-threads 4

# Testbench at the tile level outside the sign-off command: $(call bench_sim,FILE_LIST), plusargs after it
bench_sim = poppy sim -f $(1) --top btl_tile_tb --seed 1 --threads 4 --build-threads 4
