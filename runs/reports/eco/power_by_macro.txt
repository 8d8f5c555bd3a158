# Generated from the sign-off command's power and ir checks on the layout of run 014, commit 75ac957:
# workload (every facet enabled, whole run) and workload_half (facets 4 to 7 disabled, -D workload=workload_half);
# per-macro figures from power/instances.tsv of each run; do not edit

Power of each SRAM macro at the workload, mW (typical-only Liberty, estimates)

Macro                              all enabled  4 to 7 off  allowance
g_tile[0].u_tile.u_sram.u_macro          1.819       1.819        2.5
g_tile[1].u_tile.u_sram.u_macro          2.710       2.710        2.5
g_tile[2].u_tile.u_sram.u_macro          2.770       2.770        2.5
g_tile[3].u_tile.u_sram.u_macro          2.558       2.558        2.5
g_tile[4].u_tile.u_sram.u_macro          2.269       0.129        2.5
g_tile[5].u_tile.u_sram.u_macro          2.457       0.129        2.5
g_tile[6].u_tile.u_sram.u_macro          2.272       0.129        2.5
g_tile[7].u_tile.u_sram.u_macro          2.271       0.129        2.5
Macros, own power                       19.126      10.372       20.0

Figure                             all enabled  4 to 7 off
power_mw                                59.868      49.053
macro_power_mw                          39.126      30.372
clock_power_mw                           3.603       3.160
leakage_power_mw                         1.137       1.141

macro_power_mw adds the limits' 2.5 mW for every macro to its own power.

Drop, all enabled:   1.6183 % (at most 3), 11.3 mV at clkbuf_leaf_16_g_lane_1__u_lane__00667_ (131.004, 44.55); 1.7453 % (at most 3), 12.2 mV at clkbuf_leaf_20_g_lane_0__u_lane__00667_ (130.518, 91.26)
Drop, 4 to 7 off:    1.3989 % (at most 3), 9.79 mV at clkbuf_leaf_16_g_lane_1__u_lane__00667_ (131.004, 44.55); 1.7123 % (at most 3), 12 mV at clkbuf_leaf_20_g_lane_0__u_lane__00667_ (130.518, 91.26)
