# ============================================================================
# scan_sim.mk
# Four-state simulator command of the scan shift check
# ============================================================================

# $(call simulate_scan_shift,files,plusargs,log)
simulate_scan_shift = poppy sim --threads 1 --build-threads $(THREADS) --seed 1 --top scan_flush_tb \
  $(1) $(2) > $(3) 2>&1 || { tail -n 20 $(3); exit 1; }
