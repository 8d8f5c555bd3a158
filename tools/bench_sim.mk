# ============================================================================
# bench_sim.mk
# Four-state simulator command of the testbench
# ============================================================================

SIM_FOUR_STATE := poppy sim --threads 1 --build-threads $(THREADS) --seed 1 --top frg_slice_tb
