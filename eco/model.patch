diff -ruN a/model/frg_model.c b/model/frg_model.c
--- a/model/frg_model.c	2026-12-24 08:17:26.399548124 +0000
+++ b/model/frg_model.c	2026-12-24 08:22:25.621543844 +0000
@@ -293,11 +293,11 @@
         m->open = 0;
 }
 
-/* A beat waits while the pause or a drain request holds the lanes, unless it
-   continues a baseline that has already started. */
+/* A beat waits while the pause, a drain request or a clear holds the lanes,
+   unless it continues a baseline that has already started. */
 static int must_hold(const frg_model *m, const frg_beat *beat)
 {
-    if (!m->pause && !m->drain_pending)
+    if (!m->pause && !m->drain_pending && !m->clearing)
         return 0;
     return beat->header || !m->open || !m->started;
 }
@@ -328,8 +328,12 @@
     m->enable = FRG_ENABLE_ALL;
 }
 
+/* The input is not ready during a clear, so a beat that arrives finds it
+   over. */
 int frg_stream(frg_model *m, const frg_beat *beat)
 {
+    if (m->clearing)
+        frg_clear_end(m);
     m->settled = 0;
 
     if (m->queue_length > 0 || must_hold(m, beat)) {
@@ -347,9 +351,9 @@
     int running = m->open && m->started;
     uint32_t status = m->baselines << 8;
 
-    if (m->drain_pending)
+    if (m->drain_pending || m->clearing)
         status |= FRG_STATUS_BUSY;
-    if (!running && !m->drain_pending)
+    if (!running && !m->drain_pending && !m->clearing)
         status |= FRG_STATUS_IDLE;
     if (m->pause && !running)
         status |= FRG_STATUS_PAUSED;
@@ -360,12 +364,49 @@
 {
     uint32_t wanted = FRG_STATUS_PAUSED | FRG_STATUS_IDLE;
 
+    if (m->clearing)
+        frg_clear_end(m);
     if ((frg_status(m) & wanted) != wanted)
         return -1;
     m->settled = 1;
     return 0;
 }
 
+/* ----------------------------------------------------------------------------
+ * Clear on request
+ * ---------------------------------------------------------------------------- */
+
+/* Paused and idle as STATUS shows them when the write is taken. With the
+   pause in effect and no baseline open, the lanes, tiles and geometry unit
+   may still be busy until a poll has seen IDLE. */
+int frg_clear_starts(const frg_model *m)
+{
+    uint32_t wanted = FRG_STATUS_PAUSED | FRG_STATUS_IDLE;
+
+    if ((frg_status(m) & wanted) != wanted)
+        return 0;
+    return m->settled ? 1 : -1;
+}
+
+static void start_clear(frg_model *m)
+{
+    memset(m->tile_i, 0, sizeof m->tile_i);
+    memset(m->tile_q, 0, sizeof m->tile_q);
+    m->clearing = 1;
+    m->settled = 0;
+}
+
+/* Nothing starts during a clear, so the slice is idle again at its end and
+   still paused unless a CTRL write cleared the pause meanwhile. */
+void frg_clear_end(frg_model *m)
+{
+    if (!m->clearing)
+        return;
+    m->clearing = 0;
+    m->settled = m->pause && !m->drain_pending;
+    release_queue(m);
+}
+
 static int facet_field(uint32_t address, int *facet, uint32_t *offset)
 {
     if (address < FRG_REG_FACET(0) || address >= FRG_REG_FACET(FRG_FACETS))
@@ -379,7 +420,7 @@
 {
     int facet;
     uint32_t offset;
-    int table_open = m->pause && m->settled && !m->drain_pending;
+    int table_open = m->pause && m->settled && !m->drain_pending && !m->clearing;
 
     address &= 0xFFCu;
 
@@ -387,6 +428,16 @@
     if (address == FRG_REG_CTRL) {
         int was_paused = m->pause;
 
+        /* CLEAR is judged on the state before the write's other fields act */
+        if (data & FRG_CTRL_CLEAR) {
+            int starts = frg_clear_starts(m);
+
+            if (starts < 0)
+                return -1;
+            if (starts)
+                start_clear(m);
+        }
+
         m->pause = (data & FRG_CTRL_PAUSE) != 0;
         if (data & FRG_CTRL_DRAIN) {
             m->drain_pending = 1;
@@ -480,7 +531,11 @@
 {
     unsigned n;
 
-    if (!m->drain_pending || (m->open && m->started) || m->queue_length > 0)
+    if (m->clearing)
+        frg_clear_end(m);
+
+    /* beats held by the request start after the drain */
+    if (!m->drain_pending || (m->open && m->started))
         return -1;
 
     for (n = 0; n < FRG_DRAIN_BEATS; n++) {
diff -ruN a/model/frg_model.h b/model/frg_model.h
--- a/model/frg_model.h	2026-12-24 08:17:26.399610039 +0000
+++ b/model/frg_model.h	2026-12-24 08:20:17.477415672 +0000
@@ -37,6 +37,7 @@
 
 #define FRG_CTRL_PAUSE        0x1u
 #define FRG_CTRL_DRAIN        0x2u
+#define FRG_CTRL_CLEAR        0x4u
 #define FRG_STATUS_BUSY       0x1u
 #define FRG_STATUS_IDLE       0x2u
 #define FRG_STATUS_PAUSED     0x4u
@@ -105,6 +106,9 @@
        after which the slice may be busy again */
     int settled;
 
+    /* a clear on request has started and nothing has yet waited for its end */
+    int clearing;
+
     /* tiles */
     int32_t tile_i[FRG_FACETS][FRG_TILE_WORDS];
     int32_t tile_q[FRG_FACETS][FRG_TILE_WORDS];
@@ -145,7 +149,11 @@
  *
  * Functions that return int give 0 on success. frg_apb_write and
  * frg_apb_read return the expected apb_pslverr. The others return -1 when
- * the requested operation has no outcome that the model can predict.
+ * the requested operation has no outcome that the model can predict, and so
+ * does frg_apb_write for a CTRL write with CLEAR that finds the slice paused
+ * before a poll has shown it idle. frg_clear_starts gives 1 when such a
+ * write now starts a clear, 0 when it is ignored and -1 when that is not
+ * known.
  * ---------------------------------------------------------------------------- */
 
 void     frg_reset(frg_model *m);
@@ -155,5 +163,7 @@
 uint32_t frg_status(const frg_model *m);
 int      frg_settle(frg_model *m);
 int      frg_drain(frg_model *m, uint32_t beats[FRG_DRAIN_BEATS][4]);
+int      frg_clear_starts(const frg_model *m);
+void     frg_clear_end(frg_model *m);
 
 #endif
diff -ruN a/model/gen_cases.c b/model/gen_cases.c
--- a/model/gen_cases.c	2026-12-24 08:17:26.399654765 +0000
+++ b/model/gen_cases.c	2026-12-24 09:10:17.752216109 +0000
@@ -26,6 +26,7 @@
     OP_CUT       = 0x0A,
     OP_CHOICE    = 0x0B,
     OP_SWEEP_END = 0x0C,
+    OP_CLEAR_END = 0x0D,
     OP_END       = 0xFF
 };
 
@@ -51,6 +52,22 @@
 
 #define FULL_MASK 0xFFFFFFFFu
 
+/* Third payload word of a CTRL write that starts a clear: the testbench
+   must see the clear at s_axis_vis_tready, and for exactly its length when
+   no drain follows it at once */
+#define CLEAR_SEEN  0x1u
+#define CLEAR_EXACT 0x2u
+
+/* The clear runs 256 cycles from two cycles after the write is taken, so it
+   is over this long after the write completes. */
+#define CLEAR_START_CYCLES 2u
+#define CLEAR_CYCLES       256u
+#define CLEAR_WAIT_CYCLES  300u
+
+/* An access takes about 70 cycles, so three after the write that started a
+   clear are still inside it. */
+#define CLEAR_ACCESSES_MAX 3u
+
 /* ----------------------------------------------------------------------------
  * Writer
  * ---------------------------------------------------------------------------- */
@@ -81,6 +98,8 @@
     frg_model *model;
     uint64_t rng;
     case_counts counts;
+    unsigned clear_accesses;
+    int clear_exact;
 } case_writer;
 
 static frg_model case_model;
@@ -210,13 +229,51 @@
     send_baseline(w, uvw, channels);
 }
 
+/* Accesses that the scenario places inside a clear must fit in it */
+static void count_clear_access(case_writer *w)
+{
+    if (!w->model->clearing) {
+        w->clear_accesses = 0;
+        w->clear_exact = 0;
+        return;
+    }
+    if (++w->clear_accesses > CLEAR_ACCESSES_MAX)
+        fail(w, "more accesses inside a clear than fit in it");
+}
+
+/* The FIFO must have room when the clear starts, or s_axis_vis_tready would
+   not show it. */
+static uint32_t clear_watch(case_writer *w, uint32_t address, uint32_t data)
+{
+    int control = (address & 0xFFCu) == FRG_REG_CTRL;
+
+    if (control && (data & FRG_CTRL_DRAIN) && w->model->clearing && w->clear_exact)
+        fail(w, "a drain requested inside a clear whose length is checked");
+    if (!control || !(data & FRG_CTRL_CLEAR))
+        return 0;
+    if (frg_clear_starts(w->model) < 0)
+        fail(w, "CLEAR written before a poll has shown the slice idle");
+    if (frg_clear_starts(w->model) == 0)
+        return 0;
+    if (w->model->queue_length >= HELD_BEATS_MAX)
+        fail(w, "a full FIFO would hide the clear");
+    if (data & FRG_CTRL_DRAIN)
+        return CLEAR_SEEN;
+    w->clear_exact = 1;
+    return CLEAR_SEEN | CLEAR_EXACT;
+}
+
 static void write_checked(case_writer *w, uint32_t address, uint32_t data, int expected_error)
 {
-    int error = frg_apb_write(w->model, address, data);
+    uint32_t watch;
+    int error;
 
+    count_clear_access(w);
+    watch = clear_watch(w, address, data);
+    error = frg_apb_write(w->model, address, data);
     if (error != expected_error)
         fail(w, "register write outcome differs from the scenario");
-    emit_simple(w, OP_APB_WRITE, address & 0xFFFu, data, (uint32_t)error, 0);
+    emit_simple(w, OP_APB_WRITE, address & 0xFFFu, data, (uint32_t)error, watch);
     w->counts.writes++;
 }
 
@@ -233,7 +290,10 @@
 static void read_reg(case_writer *w, uint32_t address, uint32_t mask)
 {
     uint32_t data;
-    int error = frg_apb_read(w->model, address, &data);
+    int error;
+
+    count_clear_access(w);
+    error = frg_apb_read(w->model, address, &data);
 
     emit_simple(w, OP_APB_READ, address & 0xFFFu, data & mask, error ? 0u : mask, (uint32_t)error);
     w->counts.reads++;
@@ -294,15 +354,18 @@
 
 static void drain(case_writer *w, uint32_t ctrl)
 {
+    uint32_t watch;
     unsigned n;
 
     ctrl |= FRG_CTRL_DRAIN;
+    count_clear_access(w);
+    watch = clear_watch(w, FRG_REG_CTRL, ctrl);
     if (frg_apb_write(w->model, FRG_REG_CTRL, ctrl) != 0)
         fail(w, "drain request refused");
     if (frg_drain(w->model, drain_beats) != 0)
-        fail(w, "drain with a baseline open or beats waiting");
+        fail(w, "drain with a baseline open");
 
-    emit_simple(w, OP_DRAIN, 0, ctrl, 0, 0);
+    emit_simple(w, OP_DRAIN, 0, ctrl, watch, 0);
     for (n = 0; n < FRG_DRAIN_BEATS; n++)
         emit(w, OP_EXPECT, 0, drain_beats[n]);
     w->counts.drains++;
@@ -1518,6 +1581,652 @@
 }
 
 /* ----------------------------------------------------------------------------
+ * Clear on request
+ * ---------------------------------------------------------------------------- */
+
+static void read_ctrl(case_writer *w)
+{
+    read_reg(w, FRG_REG_CTRL, FULL_MASK);
+}
+
+static void clear_tiles(case_writer *w, uint32_t ctrl)
+{
+    if (frg_clear_starts(w->model) != 1)
+        fail(w, "the clear would not start");
+    write_reg(w, FRG_REG_CTRL, ctrl | FRG_CTRL_CLEAR);
+    if (!w->model->clearing)
+        fail(w, "the clear did not start");
+}
+
+static void clear_ignored(case_writer *w, uint32_t ctrl)
+{
+    if (frg_clear_starts(w->model) != 0)
+        fail(w, "the clear would not be ignored");
+    write_reg(w, FRG_REG_CTRL, ctrl | FRG_CTRL_CLEAR);
+}
+
+static void wait_clear(case_writer *w)
+{
+    if (!w->model->clearing)
+        fail(w, "no clear to wait for");
+    wait_cycles(w, CLEAR_WAIT_CYCLES);
+    frg_clear_end(w->model);
+}
+
+/* Rows 0 and 1 of zero put every channel of a facet into one cell, and a
+   slow phase row turns its phasor from channel to channel. */
+static void cell_table(case_writer *w, facet_setup table[FRG_FACETS], const int32_t cell[FRG_FACETS][2])
+{
+    int f;
+
+    clear_table(table);
+    for (f = 0; f < FRG_FACETS; f++) {
+        table[f].coeff[2][0] = random_between(w, -167772, 167772);
+        table[f].coeff[2][1] = random_between(w, -167772, 167772);
+        table[f].ou = -cell[f][0];
+        table[f].ov = -cell[f][1];
+    }
+}
+
+static const int32_t word0_cells[FRG_FACETS][2] = {
+    { 0, 0 }, { 0, 0 }, { 0, 0 }, { 0, 0 }, { 0, 0 }, { 0, 0 }, { 0, 0 }, { 0, 0 }
+};
+
+/* Words 0, 255, 243, 15, 136, 240, 254 and 1 */
+static const int32_t far_cells[FRG_FACETS][2] = {
+    { 0, 0 }, { 15, 15 }, { 3, 15 }, { 15, 0 }, { 8, 8 }, { 0, 15 }, { 14, 15 }, { 1, 0 }
+};
+
+static int word_filled(const frg_model *m, int f, unsigned word)
+{
+    return m->tile_i[f][word] != 0 || m->tile_q[f][word] != 0;
+}
+
+/* A clear is seen only where the tiles hold data before it */
+static void expect_word(case_writer *w, unsigned word)
+{
+    int f;
+
+    for (f = 0; f < FRG_FACETS; f++)
+        if (!word_filled(w->model, f, word))
+            fail(w, "a tile holds no data in a word that the clear must reach");
+}
+
+static void expect_cells(case_writer *w, const int32_t cell[FRG_FACETS][2])
+{
+    int f;
+
+    for (f = 0; f < FRG_FACETS; f++)
+        if (!word_filled(w->model, f, (unsigned)(cell[f][1] * FRG_TILE_SIDE + cell[f][0])))
+            fail(w, "a facet's cell holds no data before the clear");
+}
+
+static void expect_spread(case_writer *w, unsigned words)
+{
+    unsigned word, filled;
+    int f;
+
+    for (f = 0; f < FRG_FACETS; f++) {
+        filled = 0;
+        for (word = 0; word < FRG_TILE_WORDS; word++)
+            filled += (unsigned)word_filled(w->model, f, word);
+        if (filled < words)
+            fail(w, "a tile holds data in too few words before the clear");
+    }
+}
+
+static void expect_drained(case_writer *w, int zero)
+{
+    unsigned n, k, set = 0;
+
+    for (n = 0; n < FRG_DRAIN_BEATS; n++)
+        for (k = 0; k < 4; k++)
+            set |= drain_beats[n][k];
+    if ((set == 0) != zero)
+        fail(w, zero ? "a drain after a clear sends data" : "a drain without a clear sends only zeros");
+}
+
+/* Short baselines at random uvw land in many cells of every tile */
+static void send_spread(case_writer *w, unsigned baselines)
+{
+    unsigned n;
+
+    for (n = 0; n < baselines; n++)
+        send_random_baseline(w, 4);
+}
+
+/* Every tile holds data across its words and in word 0, which the clear
+   writes in its first cycle. */
+static void fill_tiles(case_writer *w, facet_setup table[FRG_FACETS], unsigned fast_facets)
+{
+    int n;
+
+    realistic_table(w, table, fast_facets);
+    load_table(w, table, 429497u);
+    resume(w);
+    for (n = 0; n < 4; n++)
+        send_random_baseline(w, 32);
+    send_spread(w, 48);
+    send_random_baseline(w, 256);
+
+    pause_at_boundary(w);
+    cell_table(w, table, word0_cells);
+    load_table(w, table, 300000u);
+    resume(w);
+    send_random_baseline(w, 32);
+    send_random_baseline(w, 64);
+    pause_at_boundary(w);
+    poll_idle(w);
+    expect_word(w, 0);
+    expect_spread(w, 16);
+}
+
+static void case_clear_word0(case_writer *w)
+{
+    facet_setup table[FRG_FACETS];
+
+    fill_tiles(w, table, 0x41u);
+    read_status(w);
+    read_counters(w);
+
+    /* the pause kept, and the state during and after the clear */
+    clear_tiles(w, FRG_CTRL_PAUSE);
+    read_status(w);
+    read_ctrl(w);
+    write_rejected(w, FRG_REG_RATIO, 0x0ABCDEu);
+    poll_idle(w);
+    read_status(w);
+    read_ctrl(w);
+    read_counters(w);
+    read_table_sample(w);
+    read_enable(w);
+    drain(w, FRG_CTRL_PAUSE);
+    expect_drained(w, 1);
+
+    /* word 0 filled again, cleared with the unused bits set, then added to
+       from zero */
+    resume(w);
+    send_random_baseline(w, 32);
+    send_random_baseline(w, 4);
+    pause_at_boundary(w);
+    poll_idle(w);
+    expect_word(w, 0);
+    clear_tiles(w, 0xFFFFFFF9u);
+    read_ctrl(w);
+    wait_clear(w);
+    resume(w);
+    send_random_baseline(w, 64);
+    send_random_baseline(w, 32);
+    settle_stream(w);
+    drain(w, 0);
+    expect_drained(w, 0);
+    read_counters(w);
+    read_status(w);
+}
+
+static void case_clear_ignored(case_writer *w)
+{
+    facet_setup table[FRG_FACETS];
+    int32_t uvw[3];
+    int n;
+
+    realistic_table(w, table, 0x18u);
+    load_table(w, table, 429497u);
+    resume(w);
+    send_random_baseline(w, 64);
+
+    /* not paused, so PAUSED is 0 */
+    clear_ignored(w, 0);
+    read_ctrl(w);
+    send_random_baseline(w, 32);
+    send_random_baseline(w, 128);
+
+    /* the pause set by the same write while a baseline runs */
+    random_uvw(w, uvw);
+    send_header(w, uvw, 0);
+    send_data(w, 16, 0, 0, 0);
+    clear_ignored(w, FRG_CTRL_PAUSE);
+    read_ctrl(w);
+    send_data(w, 16, 1, 0, 0);
+    poll_idle(w);
+    read_status(w);
+    drain(w, FRG_CTRL_PAUSE);
+    expect_drained(w, 0);
+
+    /* paused with a baseline open, so PAUSED is 0 */
+    resume(w);
+    send_random_baseline(w, 32);
+    random_uvw(w, uvw);
+    send_header(w, uvw, 0);
+    send_data(w, 5, 0, 0, 0);
+    settle_stream(w);
+    write_reg(w, FRG_REG_CTRL, FRG_CTRL_PAUSE);
+    clear_ignored(w, FRG_CTRL_PAUSE);
+    read_status(w);
+    read_ctrl(w);
+    send_data(w, 3, 1, 0, 0);
+    poll_idle(w);
+    drain(w, FRG_CTRL_PAUSE);
+    expect_drained(w, 0);
+
+    /* a drain running, so IDLE is 0 */
+    resume(w);
+    for (n = 0; n < 3; n++)
+        send_random_baseline(w, 32);
+    pause_at_boundary(w);
+    poll_idle(w);
+    request_drain(w, FRG_CTRL_PAUSE);
+    clear_ignored(w, FRG_CTRL_PAUSE);
+    read_ctrl(w);
+    drain(w, FRG_CTRL_PAUSE);
+    expect_drained(w, 0);
+    read_ctrl(w);
+
+    /* a clear running, so IDLE is 0 and the clear keeps its length */
+    resume(w);
+    for (n = 0; n < 3; n++)
+        send_random_baseline(w, 32);
+    pause_at_boundary(w);
+    poll_idle(w);
+    clear_tiles(w, FRG_CTRL_PAUSE);
+    clear_ignored(w, FRG_CTRL_PAUSE);
+    read_ctrl(w);
+    read_status(w);
+    poll_idle(w);
+    resume(w);
+    send_random_baseline(w, 32);
+    send_random_baseline(w, 64);
+    settle_stream(w);
+    drain(w, 0);
+    read_counters(w);
+    read_status(w);
+}
+
+static void case_clear_drain(case_writer *w)
+{
+    facet_setup table[FRG_FACETS];
+    int32_t uvw[3];
+    int n;
+
+    /* CLEAR and DRAIN in one write */
+    fill_tiles(w, table, 0x12u);
+    drain(w, FRG_CTRL_PAUSE | FRG_CTRL_CLEAR);
+    expect_drained(w, 1);
+    read_ctrl(w);
+    read_status(w);
+    read_counters(w);
+
+    /* CTRL and STATUS while the clear runs and the drain waits */
+    resume(w);
+    send_random_baseline(w, 32);
+    send_random_baseline(w, 64);
+    pause_at_boundary(w);
+    poll_idle(w);
+    expect_word(w, 0);
+    request_drain(w, FRG_CTRL_PAUSE | FRG_CTRL_CLEAR);
+    read_ctrl(w);
+    read_status(w);
+    drain(w, FRG_CTRL_PAUSE);
+    expect_drained(w, 1);
+
+    /* the pause cleared by the same write, a baseline waiting for the drain */
+    resume(w);
+    send_random_baseline(w, 32);
+    pause_at_boundary(w);
+    random_uvw(w, uvw);
+    send_header(w, uvw, 0);
+    send_data(w, 1, 1, 0, 0);
+    poll_idle(w);
+    drain(w, FRG_CTRL_CLEAR);
+    expect_drained(w, 1);
+    send_random_baseline(w, 32);
+    settle_stream(w);
+    drain(w, 0);
+    expect_drained(w, 0);
+
+    /* not paused, so the drain alone acts */
+    for (n = 0; n < 3; n++)
+        send_random_baseline(w, 32);
+    settle_stream(w);
+    drain(w, FRG_CTRL_CLEAR);
+    expect_drained(w, 0);
+    read_ctrl(w);
+    read_counters(w);
+    read_status(w);
+}
+
+static void case_clear_waiting(case_writer *w)
+{
+    facet_setup table[FRG_FACETS];
+    int32_t uvw[3];
+    int n;
+
+    /* one cell a facet, in the first and last rows of the tiles */
+    cell_table(w, table, far_cells);
+    load_table(w, table, 429497u);
+    resume(w);
+    send_random_baseline(w, 64);
+    send_random_baseline(w, 32);
+    pause_at_boundary(w);
+
+    /* two baselines waiting in the FIFO */
+    random_uvw(w, uvw);
+    send_header(w, uvw, 0);
+    send_data(w, 1, 1, 0, 0);
+    random_uvw(w, uvw);
+    send_header(w, uvw, 0);
+    poll_idle(w);
+    expect_cells(w, far_cells);
+    read_status(w);
+
+    /* the same write clears the pause, and nothing starts until the end */
+    clear_tiles(w, 0);
+    read_status(w);
+    read_ctrl(w);
+    write_rejected(w, FRG_REG_M(1, 2, 0), 0x001234u);
+    send_data(w, 2, 1, 0, 0);
+    send_random_baseline(w, 32);
+    settle_stream(w);
+    read_status(w);
+    read_reg(w, FRG_REG_M(1, 2, 0), FULL_MASK);
+    drain(w, 0);
+    expect_drained(w, 0);
+
+    /* spread facets, one baseline waiting with part of its data */
+    pause_at_boundary(w);
+    realistic_table(w, table, 0x81u);
+    load_table(w, table, 429497u);
+    resume(w);
+    for (n = 0; n < 3; n++)
+        send_random_baseline(w, 32);
+    send_spread(w, 48);
+    pause_at_boundary(w);
+    random_uvw(w, uvw);
+    send_header(w, uvw, 0);
+    send_data(w, 2, 0, 0, 0);
+    poll_idle(w);
+    expect_spread(w, 16);
+    clear_tiles(w, 0);
+    send_data(w, 6, 1, 0, 0);
+    send_random_baseline(w, 32);
+    send_random_baseline(w, 64);
+    settle_stream(w);
+    drain(w, 0);
+    expect_drained(w, 0);
+    read_counters(w);
+    read_status(w);
+}
+
+/* Each clear of the sweep is followed by a write of new_value whose take
+   lands from first to last cycles after that of the CTRL write. The slice
+   is left paused and idle with old_value in the register. */
+static void clear_edge(case_writer *w, uint32_t address, uint32_t old_value, uint32_t new_value, uint32_t first,
+                       uint32_t last)
+{
+    uint32_t points = last - first + 1u;
+
+    poll_idle(w);
+    write_reg(w, address, old_value);
+    if (frg_apb_write(w->model, FRG_REG_CTRL, FRG_CTRL_PAUSE | FRG_CTRL_CLEAR) != 0 || !w->model->clearing)
+        fail(w, "the sweep's clears would not start");
+    frg_clear_end(w->model);
+
+    emit_simple(w, OP_CLEAR_END, address & 0xFFFu, old_value, new_value, first | (last << 16));
+    w->counts.writes += 5u * points;
+    w->counts.reads += 3u * points;
+    w->counts.polls += points;
+    w->counts.wait_cycles += CLEAR_WAIT_CYCLES * points;
+
+    poll_idle(w);
+    read_reg(w, address, FULL_MASK);
+}
+
+static void case_clear_edge(case_writer *w)
+{
+    facet_setup table[FRG_FACETS];
+    uint32_t end = CLEAR_START_CYCLES + CLEAR_CYCLES;
+    uint32_t most = 0;
+    int f, dropping = -1;
+    int n;
+
+    realistic_table(w, table, 0x0Au);
+    load_table(w, table, 429497u);
+    resume(w);
+    for (n = 0; n < 4; n++)
+        send_random_baseline(w, 32);
+    send_random_baseline(w, 256);
+    pause_at_boundary(w);
+    poll_idle(w);
+    read_counters(w);
+    for (f = 0; f < FRG_FACETS; f++) {
+        if (w->model->facet[f].drops > most) {
+            most = w->model->facet[f].drops;
+            dropping = f;
+        }
+    }
+    if (dropping < 0)
+        fail(w, "no facet dropped, so a DROPS write cannot show");
+
+    /* guarded writes inside the clear */
+    clear_tiles(w, FRG_CTRL_PAUSE);
+    write_rejected(w, FRG_REG_RATIO, 0x000777u);
+    write_rejected(w, FRG_REG_DROPS(dropping), 0);
+    write_rejected(w, FRG_REG_ENABLE, 0x0Fu);
+    poll_idle(w);
+    read_reg(w, FRG_REG_RATIO, FULL_MASK);
+    read_reg(w, FRG_REG_DROPS(dropping), FULL_MASK);
+    read_enable(w);
+
+    /* one write in each cycle around the end of the clear */
+    clear_edge(w, FRG_REG_RATIO, w->model->ratio, 0x05A5A5u, end - 8u, end + 7u);
+    clear_edge(w, FRG_REG_ENABLE, FRG_ENABLE_ALL, 0x5Au, end - 2u, end + 1u);
+    read_status(w);
+
+    /* the table opens again once the clear has ended */
+    write_reg(w, FRG_REG_RATIO, 380000u);
+    read_reg(w, FRG_REG_RATIO, FULL_MASK);
+    drain(w, FRG_CTRL_PAUSE);
+    expect_drained(w, 1);
+    resume(w);
+    for (n = 0; n < 3; n++)
+        send_random_baseline(w, 32);
+    settle_stream(w);
+    drain(w, 0);
+    expect_drained(w, 0);
+    read_counters(w);
+    read_status(w);
+}
+
+/* rst_n falls this many cycles after the CTRL write completes, from the
+   clear's first words to its last */
+static const uint32_t clear_reset_delay[4] = { 0, 70, 150, 210 };
+
+static void case_clear_reset(case_writer *w)
+{
+    facet_setup table[FRG_FACETS];
+    unsigned point;
+    int n;
+
+    /* rst_n alone at points through the clear, once with a drain waiting */
+    for (point = 0; point < 4; point++) {
+        realistic_table(w, table, 0x42u);
+        load_table(w, table, 429497u);
+        write_enable(w, 0x7Eu);
+        resume(w);
+        send_random_baseline(w, 32);
+        send_random_baseline(w, 64);
+        pause_at_boundary(w);
+        poll_idle(w);
+        if (point == 2)
+            request_drain(w, FRG_CTRL_PAUSE | FRG_CTRL_CLEAR);
+        else
+            clear_tiles(w, FRG_CTRL_PAUSE);
+        wait_cycles(w, clear_reset_delay[point]);
+        reset(w, RESET_CLK, RESET_MINIMUM);
+        check_reset_values(w);
+        read_enable(w);
+        poll_idle(w);
+        read_status(w);
+        drain(w, FRG_CTRL_PAUSE);
+        expect_drained(w, 1);
+    }
+
+    realistic_table(w, table, 0x42u);
+    load_table(w, table, 429497u);
+    resume(w);
+    for (n = 0; n < 3; n++)
+        send_random_baseline(w, 32);
+    send_random_baseline(w, 64);
+    pause_at_boundary(w);
+    poll_idle(w);
+
+    /* presetn alone leaves the clear to run to its end */
+    clear_tiles(w, FRG_CTRL_PAUSE);
+    wait_cycles(w, 50);
+    reset(w, RESET_APB, RESET_MINIMUM);
+    read_ctrl(w);
+    poll_idle(w);
+    read_status(w);
+    read_table_sample(w);
+    drain(w, FRG_CTRL_PAUSE);
+    expect_drained(w, 1);
+    resume(w);
+    send_random_baseline(w, 32);
+    send_random_baseline(w, 96);
+    settle_stream(w);
+    drain(w, 0);
+    expect_drained(w, 0);
+    read_counters(w);
+    read_status(w);
+}
+
+/* The write also clears PAUSE, so CTRL shows whether it landed, and it
+   must land whole or not at all. */
+static void cut_clear_point(case_writer *w, int32_t offset_tenths)
+{
+    write_reg(w, FRG_REG_CTRL, FRG_CTRL_PAUSE);
+    poll_idle(w);
+    write_cut_by_presetn(w, FRG_REG_CTRL, FRG_CTRL_CLEAR, offset_tenths, 40);
+}
+
+static void clear_presetn_tail(case_writer *w)
+{
+    int n;
+
+    write_reg(w, FRG_REG_CTRL, FRG_CTRL_PAUSE);
+    poll_idle(w);
+    read_status(w);
+    drain(w, FRG_CTRL_PAUSE);
+    resume(w);
+    for (n = 0; n < 3; n++)
+        send_random_baseline(w, 32);
+    send_random_baseline(w, 96);
+    settle_stream(w);
+    drain(w, 0);
+    read_counters(w);
+    read_status(w);
+}
+
+static void case_clear_presetn(case_writer *w)
+{
+    facet_setup table[FRG_FACETS];
+    int32_t offset;
+    int n;
+
+    realistic_table(w, table, 0x24u);
+    load_table(w, table, 429497u);
+    resume(w);
+    for (n = 0; n < 3; n++)
+        send_random_baseline(w, 32);
+    send_random_baseline(w, 64);
+    pause_at_boundary(w);
+
+    /* presetn at its minimum from the pclk cycle before psel to past the
+       end of the write */
+    for (offset = -120; offset <= 750; offset += 29)
+        cut_clear_point(w, offset);
+    sweep_end(w, "on");
+
+    /* presetn in 0.2 ns steps across the pclk edge that raises the request */
+    for (offset = 175; offset <= 225; offset += 2)
+        cut_clear_point(w, offset);
+    sweep_end(w, "on");
+
+    /* tiles refilled from a known clear, then drained after one cut write */
+    write_reg(w, FRG_REG_CTRL, FRG_CTRL_PAUSE);
+    poll_idle(w);
+    clear_tiles(w, FRG_CTRL_PAUSE);
+    wait_clear(w);
+    resume(w);
+    for (n = 0; n < 3; n++)
+        send_random_baseline(w, 32);
+    send_spread(w, 48);
+    pause_at_boundary(w);
+    poll_idle(w);
+    expect_spread(w, 16);
+    write_cut_by_presetn(w, FRG_REG_CTRL, FRG_CTRL_CLEAR, 250, 40);
+    branch_to_end(w, FRG_REG_CTRL, &landed_model, clear_presetn_tail);
+}
+
+static void case_clear_enable(case_writer *w)
+{
+    facet_setup table[FRG_FACETS];
+    int n;
+
+    /* every tile filled, then facets 0, 1, 6 and 7 disabled */
+    realistic_table(w, table, 0x99u);
+    load_table(w, table, 429497u);
+    resume(w);
+    for (n = 0; n < 3; n++)
+        send_random_baseline(w, 32);
+    send_spread(w, 48);
+    pause_at_boundary(w);
+    poll_idle(w);
+    write_enable(w, 0x3Cu);
+    resume(w);
+    send_random_baseline(w, 64);
+    pause_at_boundary(w);
+    poll_idle(w);
+    expect_spread(w, 16);
+
+    /* the clear reaches the disabled tiles and leaves ENABLE */
+    clear_tiles(w, FRG_CTRL_PAUSE);
+    read_enable(w);
+    write_rejected(w, FRG_REG_ENABLE, FRG_ENABLE_ALL);
+    read_status(w);
+    poll_idle(w);
+    read_enable(w);
+    read_counters(w);
+    drain(w, FRG_CTRL_PAUSE);
+    expect_drained(w, 1);
+
+    /* the complement enabled, cleared and drained by one write */
+    resume(w);
+    send_random_baseline(w, 32);
+    pause_at_boundary(w);
+    poll_idle(w);
+    write_enable(w, 0xC3u);
+    resume(w);
+    send_random_baseline(w, 96);
+    pause_at_boundary(w);
+    poll_idle(w);
+    drain(w, FRG_CTRL_PAUSE | FRG_CTRL_CLEAR);
+    expect_drained(w, 1);
+
+    /* disabled tiles stay clear under traffic */
+    resume(w);
+    for (n = 0; n < 3; n++)
+        send_random_baseline(w, 32);
+    send_random_baseline(w, 64);
+    settle_stream(w);
+    drain(w, 0);
+    expect_drained(w, 0);
+    read_enable(w);
+    read_counters(w);
+    read_status(w);
+}
+
+/* ----------------------------------------------------------------------------
  * Main
  * ---------------------------------------------------------------------------- */
 
@@ -1542,6 +2251,14 @@
     { "read_abort",     case_read_abort,     0xA54FF53A5F1D36F1ull },
     { "saturation_q",   case_saturation_q,   0x510E527FADE682D1ull },
     { "enable_presetn", case_enable_presetn, 0x9B05688C2B3E6C1Full },
+    { "clear_word0",    case_clear_word0,    0x1F83D9ABFB41BD6Bull },
+    { "clear_ignored",  case_clear_ignored,  0x5BE0CD19137E2179ull },
+    { "clear_drain",    case_clear_drain,    0xCBBB9D5DC1059ED8ull },
+    { "clear_waiting",  case_clear_waiting,  0x629A292A367CD507ull },
+    { "clear_edge",     case_clear_edge,     0x9159015A3070DD17ull },
+    { "clear_reset",    case_clear_reset,    0x152FECD8F70E5939ull },
+    { "clear_presetn",  case_clear_presetn,  0x67332667FFC00B31ull },
+    { "clear_enable",   case_clear_enable,   0x8EB44A8768581511ull },
 };
 
 #define CASE_COUNT (sizeof cases / sizeof cases[0])
diff -ruN a/model/model.mk b/model/model.mk
--- a/model/model.mk	2026-12-24 08:17:26.399727424 +0000
+++ b/model/model.mk	2026-12-24 08:21:45.601129522 +0000
@@ -11,7 +11,9 @@
 
 MODEL_CASE_DIR   := tests/cases
 MODEL_CASE_NAMES := workload backpressure reset_traffic reset_minimum reset_apb drain pause_table edges \
-                    enable enable_resets workload_half read_abort saturation_q enable_presetn
+                    enable enable_resets workload_half read_abort saturation_q enable_presetn \
+                    clear_word0 clear_ignored clear_drain clear_waiting clear_edge clear_reset clear_presetn \
+                    clear_enable
 
 .PHONY: model cases model-test cases-check
 
diff -ruN a/model/test_model.c b/model/test_model.c
--- a/model/test_model.c	2026-12-24 08:17:26.399767584 +0000
+++ b/model/test_model.c	2026-12-24 08:22:46.327728483 +0000
@@ -415,6 +415,157 @@
     check_equal("ENABLE after rst_n", data, FRG_ENABLE_ALL);
 }
 
+/* ----------------------------------------------------------------------------
+ * Clear on request
+ * ---------------------------------------------------------------------------- */
+
+static void fill_words(frg_model *m)
+{
+    int f;
+    unsigned n;
+
+    for (f = 0; f < FRG_FACETS; f++) {
+        for (n = 0; n < FRG_TILE_WORDS; n += 5) {
+            m->tile_i[f][n] = (int32_t)(n + 1u);
+            m->tile_q[f][n] = -(int32_t)(n + 1u);
+        }
+    }
+}
+
+static int tiles_zero(const frg_model *m)
+{
+    int f;
+    unsigned n;
+
+    for (f = 0; f < FRG_FACETS; f++)
+        for (n = 0; n < FRG_TILE_WORDS; n++)
+            if (m->tile_i[f][n] != 0 || m->tile_q[f][n] != 0)
+                return 0;
+    return 1;
+}
+
+static void test_clear(void)
+{
+    frg_model *m = &model;
+    frg_model *r = &reference;
+    uint32_t data;
+    int f;
+
+    /* paused and idle: the clear starts and leaves the registers */
+    frg_reset(m);
+    check_equal("CLEAR before a poll", frg_apb_write(m, FRG_REG_CTRL, FRG_CTRL_PAUSE | FRG_CTRL_CLEAR), -1);
+    check_equal("no clear before a poll", m->clearing, 0);
+    frg_settle(m);
+    frg_apb_write(m, FRG_REG_RATIO, 0x123456u);
+    frg_apb_write(m, FRG_REG_ENABLE, 0x3Cu);
+    frg_apb_write(m, FRG_REG_M(2, 1, 0), 0x00ABCDu);
+    fill_words(m);
+    m->facet[4].drops = 9;
+    m->facet[5].sats = 7;
+    m->baselines = 33;
+    check_equal("clear starts", frg_clear_starts(m), 1);
+    check_equal("CLEAR write", frg_apb_write(m, FRG_REG_CTRL, FRG_CTRL_PAUSE | FRG_CTRL_CLEAR), 0);
+    check_equal("tiles cleared", tiles_zero(m), 1);
+    check_equal("word 0 cleared", m->tile_i[0][0] | m->tile_q[7][0], 0);
+    frg_apb_read(m, FRG_REG_STATUS, &data);
+    check_equal("STATUS during the clear", data, (33u << 8) | FRG_STATUS_BUSY | FRG_STATUS_PAUSED);
+    frg_apb_read(m, FRG_REG_CTRL, &data);
+    check_equal("CTRL during the clear", data, FRG_CTRL_PAUSE);
+    check_equal("RATIO during the clear", frg_apb_write(m, FRG_REG_RATIO, 1), 1);
+    check_equal("ENABLE during the clear", frg_apb_write(m, FRG_REG_ENABLE, 0xFF), 1);
+    check_equal("DROPS during the clear", frg_apb_write(m, FRG_REG_DROPS(4), 0), 1);
+    check_equal("CLEAR during the clear", frg_clear_starts(m), 0);
+    frg_clear_end(m);
+    frg_apb_read(m, FRG_REG_STATUS, &data);
+    check_equal("STATUS after the clear", data, (33u << 8) | FRG_STATUS_IDLE | FRG_STATUS_PAUSED);
+    frg_apb_read(m, FRG_REG_RATIO, &data);
+    check_equal("RATIO kept", data, 0x123456);
+    frg_apb_read(m, FRG_REG_ENABLE, &data);
+    check_equal("ENABLE kept", data, 0x3C);
+    frg_apb_read(m, FRG_REG_M(2, 1, 0), &data);
+    check_equal("M kept", data, 0xABCD);
+    frg_apb_read(m, FRG_REG_DROPS(4), &data);
+    check_equal("DROPS kept", data, 9);
+    frg_apb_read(m, FRG_REG_SATS(5), &data);
+    check_equal("SATS kept", data, 7);
+    check_equal("RATIO right after the clear", frg_apb_write(m, FRG_REG_RATIO, 0x654321u), 0);
+
+    /* not paused, or a baseline open: ignored, PAUSE and DRAIN act */
+    frg_apb_write(m, FRG_REG_CTRL, 0);
+    fill_words(m);
+    check_equal("clear while running", frg_clear_starts(m), 0);
+    check_equal("CLEAR and PAUSE running", frg_apb_write(m, FRG_REG_CTRL, FRG_CTRL_PAUSE | FRG_CTRL_CLEAR), 0);
+    check_equal("tiles kept", m->tile_i[0][5], 6);
+    frg_apb_read(m, FRG_REG_CTRL, &data);
+    check_equal("PAUSE acted", data, FRG_CTRL_PAUSE);
+    frg_apb_write(m, FRG_REG_CTRL, 0);
+    send(m, 1, 0, 0, 0, 0, 0);
+    send(m, 0, 0, 0, 0, 0, 0);
+    frg_apb_write(m, FRG_REG_CTRL, FRG_CTRL_PAUSE);
+    check_equal("clear with a baseline open", frg_clear_starts(m), 0);
+    send(m, 0, 1, 0, 0, 0, 0);
+    frg_settle(m);
+    frg_apb_write(m, FRG_REG_CTRL, FRG_CTRL_PAUSE | FRG_CTRL_DRAIN);
+    check_equal("clear with a drain pending", frg_clear_starts(m), 0);
+    check_equal("CLEAR with a drain pending", frg_apb_write(m, FRG_REG_CTRL, FRG_CTRL_PAUSE | FRG_CTRL_CLEAR), 0);
+    check_equal("drain without a clear", frg_drain(m, drained), 0);
+    check_equal("drained data kept", drained[10][0], 6);
+
+    /* CLEAR with DRAIN sends zeros */
+    frg_settle(m);
+    fill_words(m);
+    frg_apb_write(m, FRG_REG_CTRL, FRG_CTRL_PAUSE | FRG_CTRL_DRAIN | FRG_CTRL_CLEAR);
+    frg_apb_read(m, FRG_REG_CTRL, &data);
+    check_equal("CTRL with the clear and drain pending", data, FRG_CTRL_PAUSE | FRG_CTRL_DRAIN);
+    check_equal("drain after the clear", frg_drain(m, drained), 0);
+    check_equal("drain beat 0 zero", drained[0][0] | drained[0][1] | drained[1][2] | drained[513][3], 0);
+    check_equal("clear over after the drain", m->clearing, 0);
+
+    /* the pause cleared by the same write: held beats wait for the end */
+    frg_reset(m);
+    frg_reset(r);
+    frg_settle(m);
+    frg_settle(r);
+    for (f = 0; f < FRG_FACETS; f++) {
+        frg_apb_write(m, FRG_REG_ORIGIN(f), (uint32_t)frg_wrap(-f, 12));
+        frg_apb_write(r, FRG_REG_ORIGIN(f), (uint32_t)frg_wrap(-f, 12));
+    }
+    fill_words(m);
+    send(m, 1, 0, 0, 0, 0, 0);
+    send(m, 0, 1, 0x00020001u, 0x00040003u, 0x00060005u, 0x00080007u);
+    frg_settle(m);
+    check_equal("held beats", m->queue_length, 2);
+    check_equal("CLEAR clearing PAUSE", frg_apb_write(m, FRG_REG_CTRL, FRG_CTRL_CLEAR), 0);
+    check_equal("beats held by the clear", m->queue_length, 2);
+    frg_apb_read(m, FRG_REG_STATUS, &data);
+    check_equal("no baseline during the clear", data, FRG_STATUS_BUSY);
+    frg_clear_end(m);
+    check_equal("beats released", m->queue_length, 0);
+    frg_apb_read(m, FRG_REG_STATUS, &data);
+    check_equal("baseline after the clear", data, (1u << 8) | FRG_STATUS_IDLE);
+    frg_apb_write(r, FRG_REG_CTRL, 0);
+    send(r, 1, 0, 0, 0, 0, 0);
+    send(r, 0, 1, 0x00020001u, 0x00040003u, 0x00060005u, 0x00080007u);
+    check_equal("gridded onto zero", m->tile_i[4][4], r->tile_i[4][4]);
+    check_equal("gridded onto zero", m->tile_q[7][7], r->tile_q[7][7]);
+    check_equal("only the new baseline", m->tile_i[0][5], 0);
+
+    /* a beat ends the clear, since the input is not ready during it */
+    frg_apb_write(m, FRG_REG_CTRL, FRG_CTRL_PAUSE);
+    frg_settle(m);
+    frg_apb_write(m, FRG_REG_CTRL, FRG_CTRL_PAUSE | FRG_CTRL_CLEAR);
+    send(m, 1, 0, 0, 0, 0, 0);
+    check_equal("clear over at a beat", m->clearing, 0);
+
+    /* rst_n ends the clear */
+    frg_settle(m);
+    frg_apb_write(m, FRG_REG_CTRL, FRG_CTRL_PAUSE | FRG_CTRL_CLEAR);
+    frg_reset(m);
+    check_equal("clear over at rst_n", m->clearing, 0);
+    frg_apb_read(m, FRG_REG_CTRL, &data);
+    check_equal("CTRL after rst_n", data, FRG_CTRL_PAUSE);
+}
+
 int main(void)
 {
     test_rounding();
@@ -424,6 +575,7 @@
     test_gridding();
     test_saturation();
     test_enable();
+    test_clear();
 
     printf("model: %u passed, %u failed\n", passed, failed);
     return failed == 0 ? 0 : 1;
