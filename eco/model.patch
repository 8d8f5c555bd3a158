diff --git a/model/frg_model.c b/model/frg_model.c
index aa33ff7..4832dea 100644
--- a/model/frg_model.c
+++ b/model/frg_model.c
@@ -239,6 +239,10 @@ static void grid_channel(frg_model *m, uint32_t channel, frg_complex visibility)
         state->u = (uint32_t)frg_wrap((int64_t)state->u + state->du, 24);
         state->v = (uint32_t)frg_wrap((int64_t)state->v + state->dv, 24);
 
+        /* a disabled facet neither updates nor drops */
+        if (!(m->enable & (1u << f)))
+            continue;
+
         /* update or drop */
         if (cu >= 0 && cu < FRG_TILE_SIDE && cv >= 0 && cv < FRG_TILE_SIDE)
             accumulate(m, f, (unsigned)(cv * FRG_TILE_SIDE + cu), rotated);
@@ -321,6 +325,7 @@ void frg_reset(frg_model *m)
 {
     memset(m, 0, sizeof *m);
     m->pause = 1;
+    m->enable = FRG_ENABLE_ALL;
 }
 
 int frg_stream(frg_model *m, const frg_beat *beat)
@@ -393,13 +398,19 @@ int frg_apb_write(frg_model *m, uint32_t address, uint32_t data)
         return 0;
     }
 
-    /* facet table and step ratio */
+    /* facet table, step ratio and enable */
     if (address == FRG_REG_RATIO) {
         if (!table_open)
             return 1;
         m->ratio = data & 0xFFFFFFu;
         return 0;
     }
+    if (address == FRG_REG_ENABLE) {
+        if (!table_open)
+            return 1;
+        m->enable = data & FRG_ENABLE_ALL;
+        return 0;
+    }
     if (facet_field(address, &facet, &offset)) {
         frg_facet_regs *regs = &m->facet[facet];
 
@@ -441,6 +452,9 @@ int frg_apb_read(const frg_model *m, uint32_t address, uint32_t *data)
     case FRG_REG_RATIO:
         *data = m->ratio;
         return 0;
+    case FRG_REG_ENABLE:
+        *data = m->enable;
+        return 0;
     default:
         break;
     }
diff --git a/model/frg_model.h b/model/frg_model.h
index 1e6cc92..4c5449f 100644
--- a/model/frg_model.h
+++ b/model/frg_model.h
@@ -28,6 +28,7 @@
 #define FRG_REG_CTRL          0x004u
 #define FRG_REG_STATUS        0x008u
 #define FRG_REG_RATIO         0x00Cu
+#define FRG_REG_ENABLE        0x014u
 #define FRG_REG_FACET(f)      (0x100u + 64u * (uint32_t)(f))
 #define FRG_REG_M(f, r, k)    (FRG_REG_FACET(f) + 4u * (3u * (uint32_t)(r) + (uint32_t)(k)))
 #define FRG_REG_ORIGIN(f)     (FRG_REG_FACET(f) + 0x24u)
@@ -39,6 +40,7 @@
 #define FRG_STATUS_BUSY       0x1u
 #define FRG_STATUS_IDLE       0x2u
 #define FRG_STATUS_PAUSED     0x4u
+#define FRG_ENABLE_ALL        0xFFu
 
 /* The lane count in ID[7:0] belongs to the RTL build, so the model reads it
    as 0 and comparisons mask it with FRG_ID_MASK. */
@@ -93,6 +95,7 @@ typedef struct {
 typedef struct {
     /* registers */
     uint32_t ratio;
+    uint32_t enable;
     int pause;
     int drain_pending;
     uint32_t baselines;
diff --git a/model/gen_cases.c b/model/gen_cases.c
index 8e5c937..187693d 100644
--- a/model/gen_cases.c
+++ b/model/gen_cases.c
@@ -429,13 +429,17 @@ static void clear_table(facet_setup table[FRG_FACETS])
  * Cases
  * ---------------------------------------------------------------------------- */
 
-static void case_workload(case_writer *w)
+static void run_workload(case_writer *w, uint32_t enable)
 {
     facet_setup table[FRG_FACETS];
     int n;
 
     realistic_table(w, table, 0x52u);
     load_table(w, table, 429497u);
+    if (enable != FRG_ENABLE_ALL) {
+        write_reg(w, FRG_REG_ENABLE, enable);
+        read_reg(w, FRG_REG_ENABLE, FULL_MASK);
+    }
     read_table_sample(w);
     resume(w);
 
@@ -457,6 +461,11 @@ static void case_workload(case_writer *w)
     read_status(w);
 }
 
+static void case_workload(case_writer *w)
+{
+    run_workload(w, FRG_ENABLE_ALL);
+}
+
 static void case_backpressure(case_writer *w)
 {
     facet_setup table[FRG_FACETS];
@@ -968,6 +977,240 @@ static void case_edges(case_writer *w)
     read_status(w);
 }
 
+/* ----------------------------------------------------------------------------
+ * Facet enable cases
+ * ---------------------------------------------------------------------------- */
+
+static void read_enable(case_writer *w)
+{
+    read_reg(w, FRG_REG_ENABLE, FULL_MASK);
+}
+
+static void write_enable(case_writer *w, uint32_t enable)
+{
+    write_reg(w, FRG_REG_ENABLE, enable);
+    read_enable(w);
+}
+
+/* Even facets grid every channel of a baseline at v = 0 into one cell, at a
+   phase of 1/8 or 3/8 turn, so that one accumulator limit is reached after
+   about 46,340 updates of (32767, 32767). At v = 8,192 their cell moves 1,024
+   cells along U and every channel is dropped. Odd facets are always dropped. */
+static void counter_table(facet_setup table[FRG_FACETS])
+{
+    static const int32_t phase[FRG_FACETS] = { -128, 0, 384, 0, 128, 0, -384, 0 };
+    static const int32_t cell[FRG_FACETS][2] = {
+        { 3, 12 }, { -100, 0 }, { 15, 0 }, { 0, -100 }, { 0, 15 }, { 100, 0 }, { 7, 7 }, { 0, 100 }
+    };
+    int f;
+
+    clear_table(table);
+    for (f = 0; f < FRG_FACETS; f++) {
+        table[f].coeff[2][0] = phase[f];
+        table[f].ou = -cell[f][0];
+        table[f].ov = -cell[f][1];
+        if (f % 2 == 0)
+            table[f].coeff[0][1] = 1 << 20;
+    }
+}
+
+static void clear_counters(case_writer *w)
+{
+    int f;
+
+    for (f = 0; f < FRG_FACETS; f++) {
+        write_reg(w, FRG_REG_DROPS(f), 0);
+        write_reg(w, FRG_REG_SATS(f), 0);
+    }
+}
+
+/* Disabled facets must keep both counters, and enabled even facets must
+   have dropped and saturated, so that the traffic shows the difference. */
+static void check_counters(case_writer *w, const frg_facet_regs before[FRG_FACETS], uint32_t enable)
+{
+    int f;
+
+    for (f = 0; f < FRG_FACETS; f++) {
+        const frg_facet_regs *now = &w->model->facet[f];
+        int enabled = (enable & (1u << f)) != 0;
+        int dropped = now->drops != before[f].drops;
+        int saturated = now->sats != before[f].sats;
+
+        if (!enabled && (dropped || saturated))
+            fail(w, "a disabled facet counted");
+        if (enabled && f % 2 == 0 && !(dropped && saturated))
+            fail(w, "an enabled facet did not drop and saturate");
+    }
+}
+
+static void case_enable(case_writer *w)
+{
+    facet_setup table[FRG_FACETS];
+    frg_facet_regs before[FRG_FACETS];
+    int32_t uvw[3];
+    int32_t saturating[3] = { 8192, 0, 0 };
+    int32_t dropping[3] = { 8192, 8192, 0 };
+    int n;
+
+    /* facets 1, 3, 4 and 6 enabled */
+    realistic_table(w, table, 0x99u);
+    load_table(w, table, 429497u);
+    read_enable(w);
+    write_enable(w, 0x5Au);
+    resume(w);
+    for (n = 0; n < 4; n++)
+        send_random_baseline(w, 32);
+    send_random_baseline(w, 64);
+
+    /* ENABLE writes while running */
+    write_rejected(w, FRG_REG_ENABLE, 0xFFu);
+    read_enable(w);
+    send_random_baseline(w, 96);
+    write_rejected(w, FRG_REG_ENABLE, 0x00u);
+    read_enable(w);
+
+    /* pause requested while a baseline is open */
+    random_uvw(w, uvw);
+    send_header(w, uvw, 0);
+    send_data(w, 3, 0, 0, 0);
+    settle_stream(w);
+    write_reg(w, FRG_REG_CTRL, FRG_CTRL_PAUSE);
+    write_rejected(w, FRG_REG_ENABLE, 0xA5u);
+    read_enable(w);
+    read_status(w);
+    send_data(w, 5, 1, 0, 0);
+
+    /* the complement, so that tiles 1, 3, 4 and 6 keep their data */
+    poll_idle(w);
+    write_enable(w, 0xA5u);
+    resume(w);
+    for (n = 0; n < 4; n++)
+        send_random_baseline(w, 32);
+    send_random_baseline(w, 128);
+
+    /* ENABLE write during a drain, with the pause in effect */
+    pause_at_boundary(w);
+    poll_idle(w);
+    request_drain(w, FRG_CTRL_PAUSE);
+    write_rejected(w, FRG_REG_ENABLE, 0xFFu);
+    drain(w, FRG_CTRL_PAUSE);
+    read_enable(w);
+    read_counters(w);
+
+    /* counters built up with every facet enabled */
+    counter_table(table);
+    load_table(w, table, 0);
+    write_enable(w, FRG_ENABLE_ALL);
+    clear_counters(w);
+    read_counters(w);
+    resume(w);
+    send_baseline(w, dropping, 64);
+    for (n = 0; n < 16; n++) {
+        send_header(w, saturating, 0);
+        send_data(w, 1024, 1, 0x7FFF7FFFu, 1);
+    }
+    pause_at_boundary(w);
+    poll_idle(w);
+    read_counters(w);
+    if (w->model->facet[1].drops != FRG_COUNTER_MAX || w->model->facet[0].sats == 0)
+        fail(w, "counters not built up");
+
+    /* disabled facets that would drop and saturate */
+    memcpy(before, w->model->facet, sizeof before);
+    write_enable(w, 0xCCu);
+    resume(w);
+    send_header(w, saturating, 0);
+    send_data(w, 64, 1, 0x7FFF7FFFu, 1);
+    send_baseline(w, dropping, 256);
+    send_header(w, saturating, 0);
+    send_data(w, 8, 1, 0x7FFF7FFFu, 1);
+    settle_stream(w);
+    read_counters(w);
+    check_counters(w, before, 0xCCu);
+
+    /* saturated words of disabled tiles 0 and 4 are sent */
+    drain(w, 0);
+    read_counters(w);
+
+    /* a disabled facet's counter clears under the table rule */
+    pause_at_boundary(w);
+    poll_idle(w);
+    write_reg(w, FRG_REG_DROPS(1), 0);
+    read_reg(w, FRG_REG_DROPS(1), FULL_MASK);
+    read_reg(w, FRG_REG_DROPS(5), FULL_MASK);
+    read_enable(w);
+    read_status(w);
+}
+
+static void case_enable_resets(case_writer *w)
+{
+    facet_setup table[FRG_FACETS];
+    int32_t uvw[3];
+
+    realistic_table(w, table, 0x21u);
+    load_table(w, table, 429497u);
+    write_enable(w, 0x3Cu);
+    resume(w);
+    send_random_baseline(w, 32);
+    send_random_baseline(w, 64);
+
+    /* rst_n alone in mid-baseline */
+    random_uvw(w, uvw);
+    send_header(w, uvw, 0);
+    send_data(w, 20, 0, 0, 0);
+    reset(w, RESET_CLK, RESET_MINIMUM);
+    read_enable(w);
+    write_rejected(w, FRG_REG_ENABLE, 0x3Cu);
+    read_enable(w);
+    read_reg(w, FRG_REG_CTRL, FULL_MASK);
+
+    /* the rest of that baseline arrives without its header */
+    send_data(w, 4, 1, 0, 0);
+    poll_idle(w);
+    read_status(w);
+    read_counters(w);
+    realistic_table(w, table, 0x44u);
+    load_table(w, table, 380000u);
+    write_enable(w, 0xC3u);
+    resume(w);
+    send_random_baseline(w, 32);
+    send_random_baseline(w, 96);
+    settle_stream(w);
+
+    /* presetn alone between baselines */
+    reset(w, RESET_APB, RESET_MINIMUM);
+    read_enable(w);
+    write_rejected(w, FRG_REG_ENABLE, 0xFFu);
+    read_reg(w, FRG_REG_CTRL, FULL_MASK);
+    read_table_sample(w);
+    send_random_baseline(w, 32);
+
+    /* presetn near channel 100 of a 256-channel baseline, tiles 4 to 7 left alone */
+    pause_at_boundary(w);
+    poll_idle(w);
+    write_enable(w, 0x0Fu);
+    resume(w);
+    random_uvw(w, uvw);
+    send_header(w, uvw, 0);
+    send_data(w, 25, 0, 0, 0);
+    reset(w, RESET_APB, 60);
+    read_enable(w);
+    send_data(w, 39, 1, 0, 0);
+    read_reg(w, FRG_REG_CTRL, FULL_MASK);
+    send_random_baseline(w, 32);
+
+    settle_stream(w);
+    drain(w, 0);
+    read_enable(w);
+    read_counters(w);
+    read_status(w);
+}
+
+static void case_workload_half(case_writer *w)
+{
+    run_workload(w, 0x0Fu);
+}
+
 /* ----------------------------------------------------------------------------
  * Main
  * ---------------------------------------------------------------------------- */
@@ -987,6 +1230,9 @@ static const case_entry cases[] = {
     { "drain",         case_drain,         0x94D049BB133111EBull },
     { "pause_table",   case_pause_table,   0xBF58476D1CE4E5B9ull },
     { "edges",         case_edges,         0x6A09E667F3BCC909ull },
+    { "enable",        case_enable,        0xBB67AE8584CAA73Bull },
+    { "enable_resets", case_enable_resets, 0x3C6EF372FE94F82Bull },
+    { "workload_half", case_workload_half, 0x9E3779B97F4A7C15ull },
 };
 
 #define CASE_COUNT (sizeof cases / sizeof cases[0])
diff --git a/model/model.mk b/model/model.mk
index ff0500f..f8941c3 100644
--- a/model/model.mk
+++ b/model/model.mk
@@ -11,8 +11,9 @@ MODEL_CORE       := $(MODEL_DIR)/frg_model.c $(MODEL_DIR)/frg_model.h
 
 MODEL_CASE_DIR   := tests/cases
 MODEL_CASE_NAMES := workload backpressure reset_traffic reset_minimum reset_apb drain pause_table edges
+ENABLE_CASES     := enable enable_resets workload_half
 
-.PHONY: model cases model-test cases-check
+.PHONY: model cases cases-enable model-test cases-check
 
 # ----------------------------------------------------------------------------
 # Programs
@@ -51,6 +52,12 @@ cases-check: $(MODEL_BUILD)/gen_cases
 	echo "cases: $$passed passed, $$failed failed"; \
 	test $$failed -eq 0
 
+# Cases of the facet enable register, written to ENABLE_CASE_DIR
+cases-enable: $(MODEL_BUILD)/gen_cases
+	@test -n "$(ENABLE_CASE_DIR)" || { echo "usage: make cases-enable ENABLE_CASE_DIR=DIRECTORY"; exit 1; }
+	mkdir -p $(ENABLE_CASE_DIR)
+	$(MODEL_BUILD)/gen_cases $(ENABLE_CASE_DIR) $(ENABLE_CASES)
+
 # ----------------------------------------------------------------------------
 # Self-test
 # ----------------------------------------------------------------------------
diff --git a/model/test_model.c b/model/test_model.c
index ec38300..a92b03e 100644
--- a/model/test_model.c
+++ b/model/test_model.c
@@ -303,6 +303,118 @@ static void test_saturation(void)
     check_equal("saturating updates", data, 3);
 }
 
+/* ----------------------------------------------------------------------------
+ * Facet enable
+ * ---------------------------------------------------------------------------- */
+
+static frg_model reference;
+
+static void enable_setup(frg_model *m, uint32_t enable)
+{
+    int f;
+
+    frg_reset(m);
+    frg_settle(m);
+    check_equal("ENABLE write settled", frg_apb_write(m, FRG_REG_ENABLE, enable), 0);
+
+    /* zero matrix, facets 6 and 7 outside their tiles */
+    for (f = 0; f < FRG_FACETS; f++)
+        frg_apb_write(m, FRG_REG_ORIGIN(f), (uint32_t)frg_wrap(-f, 12));
+    frg_apb_write(m, FRG_REG_ORIGIN(6), 16u);
+    frg_apb_write(m, FRG_REG_ORIGIN(7), 16u);
+
+    /* tiles 0 and 1 at the I limit, tiles 2 and 3 holding data */
+    m->tile_i[0][0] = 2147483647;
+    m->tile_i[1][1] = 2147483647;
+    m->tile_q[2][2] = 77;
+    m->tile_q[3][3] = 77;
+    frg_apb_write(m, FRG_REG_CTRL, 0);
+}
+
+static void enable_baseline(frg_model *m)
+{
+    send(m, 1, 0, 0, 0, 0, 0);
+    send(m, 0, 1, 0x00020001u, 0x00040003u, 0x00060005u, 0x00080007u);
+}
+
+static void test_enable(void)
+{
+    frg_model *m = &model;
+    frg_model *r = &reference;
+    uint32_t data;
+    int f;
+
+    /* reset value and write rule */
+    frg_reset(m);
+    check_equal("ENABLE read error", frg_apb_read(m, FRG_REG_ENABLE, &data), 0);
+    check_equal("ENABLE after reset", data, FRG_ENABLE_ALL);
+    check_equal("ENABLE before settle", frg_apb_write(m, FRG_REG_ENABLE, 0), 1);
+    frg_apb_read(m, FRG_REG_ENABLE, &data);
+    check_equal("ENABLE unchanged", data, FRG_ENABLE_ALL);
+    frg_settle(m);
+    check_equal("ENABLE upper bits", frg_apb_write(m, FRG_REG_ENABLE | 2u, 0xFFFFFF5Au), 0);
+    frg_apb_read(m, FRG_REG_ENABLE, &data);
+    check_equal("ENABLE read", data, 0x5A);
+
+    /* facets 1, 3, 4 and 6 enabled */
+    enable_setup(m, 0x5Au);
+    enable_setup(r, FRG_ENABLE_ALL);
+    enable_baseline(m);
+    enable_baseline(r);
+
+    check_equal("ENABLE while running", frg_apb_write(m, FRG_REG_ENABLE, 0xFF), 1);
+    frg_apb_read(m, FRG_REG_ENABLE, &data);
+    check_equal("ENABLE kept while running", data, 0x5A);
+
+    /* disabled tiles keep their words and counters */
+    check_equal("tile 0 kept", m->tile_i[0][0], 2147483647LL);
+    check_equal("tile 2 kept", m->tile_q[2][2], 77);
+    check_equal("tile 5 kept", m->tile_i[5][5], 0);
+    check_equal("tile 1 updated", m->tile_i[1][1], 2147483647LL);
+    check_equal("tile 3 updated", m->tile_q[3][3], r->tile_q[3][3]);
+    check_equal("tile 4 updated", m->tile_i[4][4], 1 + 3 + 5 + 7);
+    frg_apb_read(m, FRG_REG_SATS(0), &data);
+    check_equal("SATS 0 disabled", data, 0);
+    frg_apb_read(m, FRG_REG_SATS(1), &data);
+    check_equal("SATS 1 enabled", data, 4);
+    frg_apb_read(m, FRG_REG_DROPS(6), &data);
+    check_equal("DROPS 6 enabled", data, 4);
+    frg_apb_read(m, FRG_REG_DROPS(7), &data);
+    check_equal("DROPS 7 disabled", data, 0);
+
+    /* phasors and coordinates of a disabled facet still advance */
+    for (f = 0; f < FRG_FACETS; f++) {
+        check_equal("phasor advanced", m->state[f].phasor[0].re, r->state[f].phasor[0].re);
+        check_equal("phasor advanced", m->state[f].phasor[1].im, r->state[f].phasor[1].im);
+        check_equal("coordinate advanced", m->state[f].u, r->state[f].u);
+    }
+
+    /* a drain sends and clears disabled tiles too */
+    frg_apb_write(m, FRG_REG_CTRL, FRG_CTRL_PAUSE | FRG_CTRL_DRAIN);
+    check_equal("ENABLE while draining", frg_apb_write(m, FRG_REG_ENABLE, 0xFF), 1);
+    check_equal("drain", frg_drain(m, drained), 0);
+    check_equal("disabled tile 0 drained", drained[0][0], 0x7FFFFFFF);
+    check_equal("disabled tile 2 drained", drained[5][1], 77);
+    check_equal("disabled tile cleared", m->tile_i[0][0] | m->tile_q[2][2], 0);
+    frg_apb_read(m, FRG_REG_ENABLE, &data);
+    check_equal("ENABLE kept across the drain", data, 0x5A);
+
+    /* counters keep their values and clear under the write rule */
+    m->facet[7].drops = FRG_COUNTER_MAX;
+    check_equal("DROPS write while not settled", frg_apb_write(m, FRG_REG_DROPS(7), 0), 1);
+    frg_apb_read(m, FRG_REG_DROPS(7), &data);
+    check_equal("DROPS 7 saturated kept", data, FRG_COUNTER_MAX);
+    frg_settle(m);
+    check_equal("DROPS write settled", frg_apb_write(m, FRG_REG_DROPS(7), 0), 0);
+    frg_apb_read(m, FRG_REG_DROPS(7), &data);
+    check_equal("DROPS 7 cleared", data, 0);
+
+    /* only rst_n returns ENABLE to all facets */
+    frg_reset(m);
+    frg_apb_read(m, FRG_REG_ENABLE, &data);
+    check_equal("ENABLE after rst_n", data, FRG_ENABLE_ALL);
+}
+
 int main(void)
 {
     test_rounding();
@@ -311,6 +423,7 @@ int main(void)
     test_registers();
     test_gridding();
     test_saturation();
+    test_enable();
 
     printf("model: %u passed, %u failed\n", passed, failed);
     return failed == 0 ? 0 : 1;
