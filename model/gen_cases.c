/* ============================================================================
 * gen_cases.c
 * Testbench case files computed with the reference model
 * ============================================================================ */

#include "frg_model.h"

#include <stdio.h>
#include <stdlib.h>
#include <string.h>

/* ----------------------------------------------------------------------------
 * Case file format
 * ---------------------------------------------------------------------------- */

enum {
    OP_BEAT      = 0x01,
    OP_APB_WRITE = 0x02,
    OP_APB_READ  = 0x03,
    OP_POLL      = 0x04,
    OP_DRAIN     = 0x05,
    OP_EXPECT    = 0x06,
    OP_RESET     = 0x07,
    OP_WAIT      = 0x08,
    OP_FLUSH     = 0x09,
    OP_CUT       = 0x0A,
    OP_CHOICE    = 0x0B,
    OP_SWEEP_END = 0x0C,
    OP_CLEAR_END = 0x0D,
    OP_CLEAR_RST = 0x0E,
    OP_END       = 0xFF
};

#define RESET_CLK     1u
#define RESET_APB     2u
#define RESET_BOTH    3u
#define RESET_MINIMUM 0u

/* Argument bits of an access cut by a reset, above the address */
#define CUT_WRITE          0x1000u
#define CUT_RST_N          0x2000u
#define CUT_PRESETN        0x4000u
#define CUT_ERROR_REQUIRED 0x8000u

/* Every beat already accepted has been issued to the lanes this many cycles
   after the stream stops, at any lane count (FIFO of 2L + 2 beats, 32/L
   cycles a beat, a first seed set within 64 cycles). */
#define SETTLE_CYCLES 400u

/* The input FIFO holds 2L + 2 beats, four at one lane. More beats held by a
   pause would stall a testbench that sends beats in order. */
#define HELD_BEATS_MAX 4u

#define FULL_MASK 0xFFFFFFFFu

/* Third payload word of a CTRL write that starts a clear: the testbench
   must see the clear at s_axis_vis_tready, and for exactly its length when
   no drain follows it at once */
#define CLEAR_SEEN  0x1u
#define CLEAR_EXACT 0x2u

/* The clear runs 256 cycles from two cycles after the write is taken, so it
   is over this long after the write completes. */
#define CLEAR_START_CYCLES 2u
#define CLEAR_CYCLES       256u
#define CLEAR_WAIT_CYCLES  300u

/* An access takes about 70 cycles, so three after the write that started a
   clear are still inside it. */
#define CLEAR_ACCESSES_MAX 3u

/* Argument bit of a timed reset without the CTRL write, which measures the
   post-reset clear alone */
#define CLEAR_RST_ALONE 0x100u

/* ----------------------------------------------------------------------------
 * Writer
 * ---------------------------------------------------------------------------- */

typedef struct {
    int32_t coeff[3][3];
    int32_t ou;
    int32_t ov;
} facet_setup;

typedef struct {
    unsigned long lines;
    unsigned long headers;
    unsigned long data_beats;
    unsigned long channels;
    unsigned long writes;
    unsigned long reads;
    unsigned long polls;
    unsigned long drains;
    unsigned long resets;
    unsigned long reset_ns;
    unsigned long wait_cycles;
} case_counts;

typedef struct {
    const char *name;
    FILE *file;
    frg_model *model;
    uint64_t rng;
    case_counts counts;
    unsigned clear_accesses;
    int clear_exact;
} case_writer;

static frg_model case_model;
static uint32_t drain_beats[FRG_DRAIN_BEATS][4];

static void fail(const case_writer *w, const char *reason)
{
    fprintf(stderr, "gen_cases: %s: %s\n", w->name, reason);
    exit(1);
}

static void emit(case_writer *w, unsigned opcode, uint32_t arg, const uint32_t payload[4])
{
    fprintf(w->file, "%02X%06X%08X%08X%08X%08X\n", opcode, (unsigned)(arg & 0xFFFFFFu),
            (unsigned)payload[3], (unsigned)payload[2], (unsigned)payload[1], (unsigned)payload[0]);
    w->counts.lines++;
}

static void emit_simple(case_writer *w, unsigned opcode, uint32_t arg, uint32_t word0, uint32_t word1,
                        uint32_t word2)
{
    uint32_t payload[4];

    payload[0] = word0;
    payload[1] = word1;
    payload[2] = word2;
    payload[3] = 0;
    emit(w, opcode, arg, payload);
}

/* ----------------------------------------------------------------------------
 * Random numbers (xorshift64*)
 * ---------------------------------------------------------------------------- */

static uint32_t random_word(case_writer *w)
{
    uint64_t x = w->rng;

    x ^= x >> 12;
    x ^= x << 25;
    x ^= x >> 27;
    w->rng = x;
    return (uint32_t)((x * 2685821657736338717ull) >> 32);
}

static int32_t random_between(case_writer *w, int32_t low, int32_t high)
{
    uint32_t span = (uint32_t)(high - low) + 1u;

    return low + (int32_t)(random_word(w) % span);
}

static int32_t random_sign(case_writer *w, int32_t magnitude)
{
    return (random_word(w) & 1u) ? -magnitude : magnitude;
}

/* ----------------------------------------------------------------------------
 * Operations
 * ---------------------------------------------------------------------------- */

static void send_beat(case_writer *w, int header, int last, const uint32_t data[4])
{
    frg_beat beat;

    beat.header = header;
    beat.last = last;
    memcpy(beat.data, data, sizeof beat.data);
    if (frg_stream(w->model, &beat) != 0)
        fail(w, "model queue overflow");
    if (w->model->queue_length > HELD_BEATS_MAX)
        fail(w, "more beats held than the smallest FIFO takes");

    emit(w, OP_BEAT, (uint32_t)(header ? 1 : 0) | (uint32_t)(last ? 2 : 0), data);
    if (header)
        w->counts.headers++;
    else
        w->counts.data_beats++;
}

/* Bits 127:72 of a header are ignored, so they carry noise. */
static void send_header(case_writer *w, const int32_t uvw[3], int last)
{
    uint32_t data[4];
    uint32_t u = (uint32_t)uvw[0] & 0xFFFFFFu;
    uint32_t v = (uint32_t)uvw[1] & 0xFFFFFFu;
    uint32_t x = (uint32_t)uvw[2] & 0xFFFFFFu;

    data[0] = u | (v << 24);
    data[1] = (v >> 8) | (x << 16);
    data[2] = (x >> 16) | (random_word(w) & 0xFFFFFF00u);
    data[3] = random_word(w);
    send_beat(w, 1, last, data);
}

static void send_data(case_writer *w, unsigned beats, int last_on_final, uint32_t constant, int use_constant)
{
    unsigned n, k;

    for (n = 0; n < beats; n++) {
        uint32_t data[4];

        for (k = 0; k < 4; k++)
            data[k] = use_constant ? constant : random_word(w);
        send_beat(w, 0, last_on_final && n + 1 == beats, data);
    }
}

static void send_baseline(case_writer *w, const int32_t uvw[3], unsigned channels)
{
    send_header(w, uvw, 0);
    send_data(w, channels / 4u, 1, 0, 0);
}

static void random_uvw(case_writer *w, int32_t uvw[3])
{
    uvw[0] = random_between(w, -9000, 9000);
    uvw[1] = random_between(w, -9000, 9000);
    uvw[2] = random_between(w, -2500, 2500);
}

static void send_random_baseline(case_writer *w, unsigned channels)
{
    int32_t uvw[3];

    random_uvw(w, uvw);
    send_baseline(w, uvw, channels);
}

/* Accesses that the scenario places inside a clear must fit in it */
static void count_clear_access(case_writer *w)
{
    if (!w->model->clearing) {
        w->clear_accesses = 0;
        w->clear_exact = 0;
        return;
    }
    if (++w->clear_accesses > CLEAR_ACCESSES_MAX)
        fail(w, "more accesses inside a clear than fit in it");
}

/* The FIFO must have room when the clear starts, or s_axis_vis_tready would
   not show it. */
static uint32_t clear_watch(case_writer *w, uint32_t address, uint32_t data)
{
    int control = (address & 0xFFCu) == FRG_REG_CTRL;

    if (control && (data & FRG_CTRL_DRAIN) && w->model->clearing && w->clear_exact)
        fail(w, "a drain requested inside a clear whose length is checked");
    if (!control || !(data & FRG_CTRL_CLEAR))
        return 0;
    if (frg_clear_starts(w->model) < 0)
        fail(w, "CLEAR written before a poll has shown the slice idle");
    if (frg_clear_starts(w->model) == 0)
        return 0;
    if (w->model->queue_length >= HELD_BEATS_MAX)
        fail(w, "a full FIFO would hide the clear");
    if (data & FRG_CTRL_DRAIN)
        return CLEAR_SEEN;
    w->clear_exact = 1;
    return CLEAR_SEEN | CLEAR_EXACT;
}

static void write_checked(case_writer *w, uint32_t address, uint32_t data, int expected_error)
{
    uint32_t watch;
    int error;

    count_clear_access(w);
    watch = clear_watch(w, address, data);
    error = frg_apb_write(w->model, address, data);
    if (error != expected_error)
        fail(w, "register write outcome differs from the scenario");
    emit_simple(w, OP_APB_WRITE, address & 0xFFFu, data, (uint32_t)error, watch);
    w->counts.writes++;
}

static void write_reg(case_writer *w, uint32_t address, uint32_t data)
{
    write_checked(w, address, data, 0);
}

static void write_rejected(case_writer *w, uint32_t address, uint32_t data)
{
    write_checked(w, address, data, 1);
}

static void read_reg(case_writer *w, uint32_t address, uint32_t mask)
{
    uint32_t data;
    int error;

    count_clear_access(w);
    error = frg_apb_read(w->model, address, &data);

    emit_simple(w, OP_APB_READ, address & 0xFFFu, data & mask, error ? 0u : mask, (uint32_t)error);
    w->counts.reads++;
}

static void read_id(case_writer *w)
{
    read_reg(w, FRG_REG_ID, FRG_ID_MASK);
}

static void read_status(case_writer *w)
{
    read_reg(w, FRG_REG_STATUS, FULL_MASK);
}

static void read_counters(case_writer *w)
{
    int f;

    for (f = 0; f < FRG_FACETS; f++) {
        read_reg(w, FRG_REG_DROPS(f), FULL_MASK);
        read_reg(w, FRG_REG_SATS(f), FULL_MASK);
    }
}

static void poll_idle(case_writer *w)
{
    uint32_t wanted = FRG_STATUS_PAUSED | FRG_STATUS_IDLE;

    if (frg_settle(w->model) != 0)
        fail(w, "poll for PAUSED and IDLE would never end");
    emit_simple(w, OP_POLL, FRG_REG_STATUS, wanted, wanted, 0);
    w->counts.polls++;
}

static void wait_cycles(case_writer *w, uint32_t cycles)
{
    emit_simple(w, OP_WAIT, cycles, 0, 0, 0);
    w->counts.wait_cycles += cycles;
}

static void flush_stream(case_writer *w)
{
    emit_simple(w, OP_FLUSH, 0, 0, 0, 0);
}

static void settle_stream(case_writer *w)
{
    flush_stream(w);
    wait_cycles(w, SETTLE_CYCLES);
}

/* A drain started by a plain CTRL write is received by the next DRAIN. */
static void request_drain(case_writer *w, uint32_t ctrl)
{
    write_reg(w, FRG_REG_CTRL, ctrl | FRG_CTRL_DRAIN);
}

static void drain(case_writer *w, uint32_t ctrl)
{
    uint32_t watch;
    unsigned n;

    ctrl |= FRG_CTRL_DRAIN;
    count_clear_access(w);
    watch = clear_watch(w, FRG_REG_CTRL, ctrl);
    if (frg_apb_write(w->model, FRG_REG_CTRL, ctrl) != 0)
        fail(w, "drain request refused");
    if (frg_drain(w->model, drain_beats) != 0)
        fail(w, "drain with a baseline open");

    emit_simple(w, OP_DRAIN, 0, ctrl, watch, 0);
    for (n = 0; n < FRG_DRAIN_BEATS; n++)
        emit(w, OP_EXPECT, 0, drain_beats[n]);
    w->counts.drains++;
}

static void reset(case_writer *w, uint32_t which, uint32_t nanoseconds)
{
    if (which & RESET_CLK) {
        w->counts.channels += (unsigned long)w->model->channels;
        frg_reset(w->model);
    }
    emit_simple(w, OP_RESET, which | (nanoseconds << 8), 0, 0, 0);
    w->counts.resets++;
    w->counts.reset_ns += nanoseconds ? nanoseconds : 40u;
}

static void pause_at_boundary(case_writer *w)
{
    settle_stream(w);
    write_reg(w, FRG_REG_CTRL, FRG_CTRL_PAUSE);
}

static void resume(case_writer *w)
{
    write_reg(w, FRG_REG_CTRL, 0);
}

/* An APB access cut by a reset that falls offset_tenths / 10 ns after psel
   rises and is held for length_ns. The first payload word is the value that
   a served read returns, or the data of a write. A write also carries the
   value read back if it lands and if it does not. */
static void emit_cut(case_writer *w, uint32_t flags, uint32_t address, uint32_t word0, uint32_t word1,
                     uint32_t word2, int32_t offset_tenths, uint32_t length_ns)
{
    uint32_t payload[4];

    payload[0] = word0;
    payload[1] = word1;
    payload[2] = word2;
    payload[3] = ((uint32_t)offset_tenths & 0xFFFFu) | (length_ns << 16);
    emit(w, OP_CUT, flags | (address & 0xFFFu), payload);
    w->counts.resets++;
    w->counts.reset_ns += length_ns;
}

/* The read ends with pslverr and zero data, or with the value held before
   the reset once the answer has crossed. */
static void read_cut_by_rst_n(case_writer *w, uint32_t address, int32_t offset_tenths, uint32_t length_ns,
                              int error_required)
{
    uint32_t data;

    if (frg_apb_read(w->model, address, &data) != 0)
        fail(w, "a cut read must be of a mapped register");
    emit_cut(w, CUT_RST_N | (error_required ? CUT_ERROR_REQUIRED : 0u), address, data, FULL_MASK, 0,
             offset_tenths, length_ns);
    w->counts.reads++;
    w->counts.channels += (unsigned long)w->model->channels;
    frg_reset(w->model);
}

static void read_cut_by_presetn(case_writer *w, uint32_t address, int32_t offset_tenths, uint32_t length_ns)
{
    uint32_t data;

    if (frg_apb_read(w->model, address, &data) != 0)
        fail(w, "a cut read must be of a mapped register");
    emit_cut(w, CUT_PRESETN, address, data, FULL_MASK, 0, offset_tenths, length_ns);
    w->counts.reads++;
}

/* The write may or may not land. landed_model takes the state in which it
   did, and the writer's model keeps the old value. */
static frg_model landed_model;

static void write_cut_by_presetn(case_writer *w, uint32_t address, uint32_t data, int32_t offset_tenths,
                                 uint32_t length_ns)
{
    uint32_t kept;
    uint32_t landed;

    memcpy(&landed_model, w->model, sizeof landed_model);
    if (frg_apb_write(&landed_model, address, data) != 0)
        fail(w, "a cut write must be one that the slice accepts");
    (void)frg_apb_read(w->model, address, &kept);
    (void)frg_apb_read(&landed_model, address, &landed);
    if (kept == landed)
        fail(w, "a cut write must change its register");
    emit_cut(w, CUT_WRITE | CUT_PRESETN, address, data, landed, kept, offset_tenths, length_ns);
    w->counts.writes++;
}

/* Every outcome named, one letter each, must have been seen since the last
   sweep end: e pslverr, v the value, a abandoned, o old value kept, n new
   value landed. */
static void sweep_end(case_writer *w, const char *outcomes)
{
    uint32_t letters = 0;
    unsigned n;

    for (n = 0; n < 4 && outcomes[n] != '\0'; n++)
        letters |= (uint32_t)(unsigned char)outcomes[n] << (8u * n);
    emit_simple(w, OP_SWEEP_END, 0, letters, 0, 0);
}

/* The register holds the value of the writer's model or that of other, and
   only the slice knows which. The case then runs to its end in two branches,
   built by the same steps from the same random draws, and the testbench
   runs the branch of the value that it reads. */
static void branch_to_end(case_writer *w, uint32_t address, const frg_model *other,
                          void (*steps)(case_writer *w))
{
    FILE *file = w->file;
    FILE *first = tmpfile();
    uint64_t rng = w->rng;
    unsigned long lines;
    uint32_t value;
    uint32_t other_value;
    int character;

    if (first == NULL)
        fail(w, "no temporary file for a branch");
    (void)frg_apb_read(w->model, address, &value);
    (void)frg_apb_read(other, address, &other_value);
    if (value == other_value)
        fail(w, "the branches of a choice must read apart");

    w->file = first;
    lines = w->counts.lines;
    steps(w);
    if (w->model->queue_length > 0)
        fail(w, "beats still held at the end of a branch");
    emit_simple(w, OP_END, 0, 0, 0, 0);
    lines = w->counts.lines - lines;
    w->file = file;

    emit_simple(w, OP_CHOICE, address & 0xFFFu, value, other_value, (uint32_t)lines);
    rewind(first);
    while ((character = fgetc(first)) != EOF)
        fputc(character, file);
    fclose(first);

    memcpy(w->model, other, sizeof *w->model);
    w->rng = rng;
    steps(w);
}

/* ----------------------------------------------------------------------------
 * Facet tables
 * ---------------------------------------------------------------------------- */

static uint32_t origin_word(int32_t ou, int32_t ov)
{
    return (uint32_t)frg_wrap(ou, 12) | ((uint32_t)frg_wrap(ov, 12) << 12);
}

static void load_table(case_writer *w, const facet_setup table[FRG_FACETS], uint32_t ratio)
{
    int f, r, k;

    poll_idle(w);
    write_reg(w, FRG_REG_RATIO, ratio);
    for (f = 0; f < FRG_FACETS; f++) {
        for (r = 0; r < 3; r++)
            for (k = 0; k < 3; k++)
                write_reg(w, FRG_REG_M(f, r, k), (uint32_t)frg_wrap(table[f].coeff[r][k], 24));
        write_reg(w, FRG_REG_ORIGIN(f), origin_word(table[f].ou, table[f].ov));
    }
}

/* A cross-write into a lower facet or word survives only when the lower one
   is written first, so this order complements the ascending load. */
static void load_table_descending(case_writer *w, const facet_setup table[FRG_FACETS], uint32_t ratio)
{
    int f, r, k;

    poll_idle(w);
    for (f = FRG_FACETS - 1; f >= 0; f--) {
        write_reg(w, FRG_REG_ORIGIN(f), origin_word(table[f].ou, table[f].ov));
        for (r = 2; r >= 0; r--)
            for (k = 2; k >= 0; k--)
                write_reg(w, FRG_REG_M(f, r, k), (uint32_t)frg_wrap(table[f].coeff[r][k], 24));
    }
    write_reg(w, FRG_REG_RATIO, ratio);
}

static void read_table(case_writer *w)
{
    int f, r, k;

    read_reg(w, FRG_REG_RATIO, FULL_MASK);
    for (f = 0; f < FRG_FACETS; f++) {
        for (r = 0; r < 3; r++)
            for (k = 0; k < 3; k++)
                read_reg(w, FRG_REG_M(f, r, k), FULL_MASK);
        read_reg(w, FRG_REG_ORIGIN(f), FULL_MASK);
    }
}

static void read_table_sample(case_writer *w)
{
    read_reg(w, FRG_REG_RATIO, FULL_MASK);
    read_reg(w, FRG_REG_M(0, 0, 0), FULL_MASK);
    read_reg(w, FRG_REG_M(3, 2, 1), FULL_MASK);
    read_reg(w, FRG_REG_M(7, 2, 2), FULL_MASK);
    read_reg(w, FRG_REG_ORIGIN(5), FULL_MASK);
}

/* A facet of about 2^-10 cells per wavelength, turned by up to 1/64 turn,
   whose tile covers the middle of the uv range. Fast facets sit 0.2 to 0.55
   off the phase centre, so their phasors turn by up to a turn a channel. */
static void realistic_table(case_writer *w, facet_setup table[FRG_FACETS], unsigned fast_facets)
{
    int f;

    for (f = 0; f < FRG_FACETS; f++) {
        facet_setup *s = &table[f];
        int64_t scale = random_between(w, 6144, 10240);
        frg_complex turn = frg_cordic((uint32_t)random_between(w, -(1 << 26), 1 << 26));
        int64_t cosine = frg_asr(scale * turn.re, 14);
        int64_t sine = frg_asr(scale * turn.im, 14);
        int64_t l, m;

        s->coeff[0][0] = (int32_t)cosine;
        s->coeff[0][1] = (int32_t)-sine;
        s->coeff[0][2] = random_between(w, -(int32_t)scale / 16, (int32_t)scale / 16);
        s->coeff[1][0] = (int32_t)sine;
        s->coeff[1][1] = (int32_t)cosine;
        s->coeff[1][2] = random_between(w, -(int32_t)scale / 16, (int32_t)scale / 16);

        if (fast_facets & (1u << f)) {
            l = random_sign(w, random_between(w, 1677722, 4613734));
            m = random_sign(w, random_between(w, 1677722, 4613734));
        } else {
            l = random_sign(w, random_between(w, 4194, 167772));
            m = random_sign(w, random_between(w, 4194, 167772));
        }
        s->coeff[2][0] = (int32_t)l;
        s->coeff[2][1] = (int32_t)m;
        s->coeff[2][2] = (int32_t)-((l * l + m * m) >> 24);

        s->ou = random_between(w, -11, -5);
        s->ov = random_between(w, -11, -5);
    }
}

static void clear_table(facet_setup table[FRG_FACETS])
{
    memset(table, 0, sizeof(facet_setup) * FRG_FACETS);
}

/* ----------------------------------------------------------------------------
 * Cases
 * ---------------------------------------------------------------------------- */

static void run_workload(case_writer *w, uint32_t enable)
{
    facet_setup table[FRG_FACETS];
    int n;

    realistic_table(w, table, 0x52u);
    load_table(w, table, 429497u);
    if (enable != FRG_ENABLE_ALL) {
        write_reg(w, FRG_REG_ENABLE, enable);
        read_reg(w, FRG_REG_ENABLE, FULL_MASK);
    }
    read_table_sample(w);
    resume(w);

    /* the throughput window runs from the second baseline to the last */
    send_random_baseline(w, 64);
    for (n = 0; n < 40; n++)
        send_random_baseline(w, 32);
    send_random_baseline(w, 64);
    send_random_baseline(w, 96);
    send_random_baseline(w, 256);
    for (n = 0; n < 20; n++)
        send_random_baseline(w, 32);
    send_random_baseline(w, 128);
    send_random_baseline(w, 1000);

    settle_stream(w);
    drain(w, 0);
    read_counters(w);
    read_status(w);
}

static void case_workload(case_writer *w)
{
    run_workload(w, FRG_ENABLE_ALL);
}

static void case_backpressure(case_writer *w)
{
    facet_setup table[FRG_FACETS];
    int n;

    realistic_table(w, table, 0x21u);
    load_table(w, table, 300000u);
    resume(w);

    send_random_baseline(w, 32);
    send_random_baseline(w, 4);
    send_random_baseline(w, 64);
    send_random_baseline(w, 100);
    for (n = 0; n < 6; n++)
        send_random_baseline(w, 32);
    send_random_baseline(w, 128);
    send_random_baseline(w, 36);
    settle_stream(w);
    drain(w, 0);
    read_status(w);

    for (n = 0; n < 4; n++)
        send_random_baseline(w, 32);
    send_random_baseline(w, 96);
    send_random_baseline(w, 64);
    settle_stream(w);
    drain(w, 0);
    read_counters(w);
    read_status(w);
}

static void case_reset_traffic(case_writer *w)
{
    facet_setup table[FRG_FACETS];
    int32_t uvw[3];
    int n;

    realistic_table(w, table, 0x88u);
    load_table(w, table, 400000u);
    resume(w);
    send_random_baseline(w, 128);

    /* rst_n in the middle of a 4,096-channel baseline */
    random_uvw(w, uvw);
    send_header(w, uvw, 0);
    send_data(w, 600, 0, 0, 0);
    reset(w, RESET_CLK, 100);
    read_reg(w, FRG_REG_CTRL, FULL_MASK);
    read_id(w);
    read_reg(w, FRG_REG_RATIO, FULL_MASK);
    read_reg(w, FRG_REG_M(2, 1, 0), FULL_MASK);

    /* the rest of that baseline arrives without its header */
    send_data(w, 3, 0, 0, 0);
    poll_idle(w);
    read_counters(w);
    read_status(w);
    realistic_table(w, table, 0x06u);
    load_table(w, table, 380000u);
    read_table_sample(w);
    resume(w);
    send_data(w, 418, 1, 0, 0);

    /* new baselines after the reset */
    for (n = 0; n < 4; n++)
        send_random_baseline(w, 32);
    send_random_baseline(w, 256);

    /* presetn in the middle of a 2,048-channel baseline */
    random_uvw(w, uvw);
    send_header(w, uvw, 0);
    send_data(w, 256, 0, 0, 0);
    reset(w, RESET_APB, 60);
    read_reg(w, FRG_REG_RATIO, FULL_MASK);
    send_data(w, 256, 1, 0, 0);
    read_reg(w, FRG_REG_CTRL, FULL_MASK);
    read_table_sample(w);

    settle_stream(w);
    drain(w, 0);
    read_counters(w);
    read_status(w);
}

static void check_reset_values(case_writer *w)
{
    read_id(w);
    read_reg(w, FRG_REG_CTRL, FULL_MASK);
    read_reg(w, FRG_REG_RATIO, FULL_MASK);
    read_reg(w, FRG_REG_M(6, 2, 0), FULL_MASK);
    read_reg(w, FRG_REG_ORIGIN(1), FULL_MASK);
    read_reg(w, FRG_REG_DROPS(0), FULL_MASK);
    read_reg(w, FRG_REG_SATS(4), FULL_MASK);
}

static void case_reset_minimum(case_writer *w)
{
    facet_setup table[FRG_FACETS];

    realistic_table(w, table, 0x10u);
    load_table(w, table, 429497u);
    resume(w);
    send_random_baseline(w, 64);
    send_random_baseline(w, 32);

    /* rst_n alone, with gridded data in the tiles */
    reset(w, RESET_CLK, RESET_MINIMUM);
    check_reset_values(w);
    poll_idle(w);
    read_status(w);
    drain(w, FRG_CTRL_PAUSE);
    realistic_table(w, table, 0x01u);
    load_table(w, table, 200000u);
    resume(w);
    send_random_baseline(w, 32);
    settle_stream(w);
    drain(w, 0);

    /* presetn alone, between baselines that share one drain */
    send_random_baseline(w, 32);
    settle_stream(w);
    reset(w, RESET_APB, RESET_MINIMUM);
    check_reset_values(w);
    read_table_sample(w);
    send_random_baseline(w, 32);
    settle_stream(w);
    drain(w, 0);
    read_counters(w);
    read_status(w);

    /* both resets together */
    send_random_baseline(w, 64);
    reset(w, RESET_BOTH, RESET_MINIMUM);
    check_reset_values(w);
    poll_idle(w);
    read_status(w);
    realistic_table(w, table, 0x80u);
    load_table(w, table, 429497u);
    resume(w);
    send_random_baseline(w, 32);
    settle_stream(w);
    drain(w, 0);
    read_counters(w);
    read_status(w);
}

static void case_reset_apb(case_writer *w)
{
    poll_idle(w);
    write_reg(w, FRG_REG_RATIO, 0x5A5A5Au);
    read_reg(w, FRG_REG_RATIO, FULL_MASK);
    write_reg(w, FRG_REG_M(3, 1, 2), 0x812345u);
    read_reg(w, FRG_REG_M(3, 1, 2), FULL_MASK);
    write_reg(w, FRG_REG_ORIGIN(6), origin_word(-7, 9));
    read_reg(w, FRG_REG_ORIGIN(6), FULL_MASK);
    read_reg(w, FRG_REG_CTRL, FULL_MASK);
    read_id(w);
    read_status(w);
}

static void case_drain(case_writer *w)
{
    facet_setup table[FRG_FACETS];
    int32_t uvw[3];
    int n;

    /* drain requested inside the post-reset clear */
    reset(w, RESET_CLK, RESET_MINIMUM);
    drain(w, FRG_CTRL_PAUSE);
    read_reg(w, FRG_REG_CTRL, FULL_MASK);

    realistic_table(w, table, 0x24u);
    load_table(w, table, 429497u);
    resume(w);
    for (n = 0; n < 5; n++)
        send_random_baseline(w, 32);
    send_random_baseline(w, 64);
    settle_stream(w);
    drain(w, 0);
    read_status(w);

    /* a second request while the first drain runs is ignored */
    for (n = 0; n < 3; n++)
        send_random_baseline(w, 32);
    settle_stream(w);
    request_drain(w, 0);
    read_reg(w, FRG_REG_CTRL, FULL_MASK);
    drain(w, 0);
    read_reg(w, FRG_REG_CTRL, FULL_MASK);

    /* tiles are left cleared */
    drain(w, 0);

    send_random_baseline(w, 32);
    send_random_baseline(w, 4);
    send_random_baseline(w, 32);
    settle_stream(w);
    drain(w, 0);
    read_counters(w);
    read_status(w);

    /* drain and pause requested while a baseline is open and its stream waits */
    random_uvw(w, uvw);
    send_header(w, uvw, 0);
    send_data(w, 5, 0, 0, 0);
    settle_stream(w);
    read_status(w);
    request_drain(w, FRG_CTRL_PAUSE);
    read_status(w);
    write_rejected(w, FRG_REG_RATIO, 0x0A0B0Cu);
    send_data(w, 3, 1, 0, 0);
    drain(w, FRG_CTRL_PAUSE);
    poll_idle(w);
    read_status(w);
    write_reg(w, FRG_REG_RATIO, 0x06D3A0u);
    resume(w);
    send_random_baseline(w, 32);
    settle_stream(w);
    drain(w, 0);
    read_counters(w);
    read_status(w);
}

static void case_pause_table(case_writer *w)
{
    facet_setup table[FRG_FACETS];
    int32_t uvw[3];
    int n;

    /* traffic before any configuration waits for the pause to clear */
    random_uvw(w, uvw);
    send_header(w, uvw, 0);
    send_data(w, 3, 1, 0, 0);
    poll_idle(w);
    read_status(w);
    realistic_table(w, table, 0x0Cu);
    load_table(w, table, 429497u);
    read_table(w);
    resume(w);

    /* table writes while running */
    for (n = 0; n < 8; n++)
        send_random_baseline(w, 32);
    send_random_baseline(w, 64);
    write_rejected(w, FRG_REG_RATIO, 0x000123u);
    write_rejected(w, FRG_REG_M(2, 1, 0), 0x3FFFFFu);
    write_rejected(w, FRG_REG_ORIGIN(5), origin_word(3, 3));
    write_rejected(w, FRG_REG_DROPS(4), 0);
    read_table_sample(w);
    read_reg(w, FRG_REG_M(2, 1, 0), FULL_MASK);
    for (n = 0; n < 4; n++)
        send_random_baseline(w, 32);

    /* table writes during a drain without the pause */
    settle_stream(w);
    request_drain(w, 0);
    write_rejected(w, FRG_REG_M(0, 0, 0), 0x000001u);
    write_rejected(w, FRG_REG_RATIO, 0x000002u);
    drain(w, 0);
    read_reg(w, FRG_REG_M(0, 0, 0), FULL_MASK);
    read_reg(w, FRG_REG_RATIO, FULL_MASK);
    read_reg(w, FRG_REG_CTRL, FULL_MASK);

    /* pause at a boundary, a header arriving while paused, new table */
    for (n = 0; n < 3; n++)
        send_random_baseline(w, 32);
    pause_at_boundary(w);
    random_uvw(w, uvw);
    send_header(w, uvw, 0);
    send_data(w, 3, 1, 0, 0);
    poll_idle(w);
    read_status(w);
    realistic_table(w, table, 0x30u);
    load_table_descending(w, table, 250000u);
    read_table(w);

    /* errors by address while table writes are open */
    write_rejected(w, FRG_REG_ID, 0);
    write_rejected(w, FRG_REG_STATUS, 0);
    write_rejected(w, 0x010u, 0);
    write_rejected(w, FRG_REG_FACET(0) + 0x30u, 0);
    read_reg(w, FRG_REG_FACET(7) + 0x3Cu, FULL_MASK);
    read_reg(w, 0x400u, FULL_MASK);
    read_reg(w, 0xFFCu, FULL_MASK);

    /* paddr[1:0] are ignored */
    write_reg(w, FRG_REG_ORIGIN(2) | 1u, origin_word(-6, -9));
    read_reg(w, FRG_REG_ORIGIN(2) | 2u, FULL_MASK);
    read_reg(w, FRG_REG_RATIO | 3u, FULL_MASK);
    resume(w);
    for (n = 0; n < 4; n++)
        send_random_baseline(w, 32);
    send_random_baseline(w, 128);

    settle_stream(w);
    drain(w, 0);
    read_counters(w);
    read_status(w);
}

/* Values in the comments are for a baseline along u (u = 2,048) at a step
   ratio of 90,112, where a coefficient of 2^20 puts the facet 256 cells out
   and moves it 22/4096 cell a channel. */
static void boundary_table(facet_setup table[FRG_FACETS])
{
    clear_table(table);

    /* U from -3 to +19 cells, V from -3 to +19, and both from +16 to -6 */
    table[0].coeff[0][0] = 1 << 20;
    table[0].ou = 259;
    table[0].ov = -7;

    table[1].coeff[1][0] = 1 << 20;
    table[1].ou = -8;
    table[1].ov = 259;

    table[2].coeff[0][0] = -(1 << 20);
    table[2].coeff[1][0] = -(1 << 20);
    table[2].ou = -272;
    table[2].ov = -272;

    /* U steps from -2046 down across -2048 and -2049 in Q12.12 */
    table[3].coeff[0][0] = -2046;
    table[3].ov = -8;

    /* always dropped */
    table[4].ou = 100;

    /* V steps from 15 cells + 2044 up across 15 cells + 2048 */
    table[5].coeff[1][0] = 15 * 4096 + 2044;
    table[5].ou = -8;

    /* phase only */
    table[6].coeff[2][0] = 1234567;
    table[6].coeff[2][1] = 3 << 14;
    table[6].ou = -2;
    table[6].ov = -13;

    /* U from 0 up, V from 0 down and out after 341 channels */
    table[7].coeff[0][0] = 1 << 18;
    table[7].coeff[1][0] = -(1 << 18);
    table[7].coeff[2][2] = -(1 << 21);
    table[7].ou = 64;
    table[7].ov = -64;
}

/* With v = (32767, 32767) the phasor sets the direction of the sum. Facets
   0 to 3 reach one limit after about 46,340 updates, facets 5 to 7 reach
   two limits at once after about 65,540. */
static void saturation_table(facet_setup table[FRG_FACETS])
{
    static const int32_t phase[FRG_FACETS] = { -128, 384, 128, -384, 0, 0, 256, 0 };
    static const int32_t cell[FRG_FACETS][2] = {
        { 3, 12 }, { 15, 0 }, { 0, 15 }, { 7, 7 }, { -100, 0 }, { 15, 15 }, { 9, 1 }, { 0, 0 }
    };
    int f;

    clear_table(table);
    for (f = 0; f < FRG_FACETS; f++) {
        table[f].coeff[2][0] = phase[f];
        table[f].ou = -cell[f][0];
        table[f].ov = -cell[f][1];
    }

    /* U = 10.5 cells and V = -0.5 cells, both rounding ties */
    table[7].coeff[0][0] = 10752;
    table[7].coeff[1][0] = -512;
}

/* Phasors at multiples of 1/12 turn have one part at 8,192, so a product
   sum lands on a half whenever one visibility part is odd and the other a
   multiple of 16,384. Rows 0 and 1 place the cell from v and w. */
static void ties_table(facet_setup table[FRG_FACETS])
{
    static const int32_t phase[FRG_FACETS] = {
        699051, 1398101, 2796203, 3495253, -699051, -1398101, -2796203, -3495253
    };
    int f;

    clear_table(table);
    for (f = 0; f < FRG_FACETS; f++) {
        table[f].coeff[0][1] = 1 << 20;
        table[f].coeff[1][2] = 1 << 20;
        table[f].coeff[2][0] = phase[f];
    }
}

static void send_tie_baseline(case_writer *w, unsigned channels)
{
    static const uint32_t even_part[4] = { 0x0000u, 0x4000u, 0xC000u, 0x8000u };
    int32_t uvw[3];
    unsigned n, k;

    uvw[0] = 1;
    uvw[1] = 8 * random_between(w, 0, 15);
    uvw[2] = 8 * random_between(w, 0, 15);
    send_header(w, uvw, 0);

    for (n = 0; n < channels / 4u; n++) {
        uint32_t data[4];

        for (k = 0; k < 4; k++) {
            uint32_t odd = (random_word(w) | 1u) & 0xFFFFu;
            uint32_t even = even_part[random_word(w) % 4u];

            data[k] = (random_word(w) & 1u) ? (odd | (even << 16)) : (even | (odd << 16));
        }
        send_beat(w, 0, n + 1 == channels / 4u, data);
    }
}

static void case_edges(case_writer *w)
{
    facet_setup table[FRG_FACETS];
    int32_t uvw[3];
    int32_t along_u[3] = { 2048, 0, 0 };
    int32_t saturating[3] = { 8192, 0, 0 };
    int32_t extreme[3] = { 8388607, -8388608, 8388607 };
    int n;

    /* boundary facets, dU = 22 / 4096 cells a channel */
    boundary_table(table);
    load_table(w, table, 90112u);
    read_table_sample(w);
    resume(w);

    /* data without a header */
    send_data(w, 3, 0, 0, 0);
    send_data(w, 1, 1, 0, 0);

    /* 4-channel baselines, tlast on a header ignored */
    send_baseline(w, along_u, 4);
    random_uvw(w, uvw);
    send_header(w, uvw, 1);
    send_data(w, 1, 1, 0, 0);
    send_random_baseline(w, 4);

    /* empty baseline, then data after tlast */
    random_uvw(w, uvw);
    send_header(w, uvw, 0);
    send_random_baseline(w, 32);
    send_data(w, 2, 0, 0, 0);

    send_baseline(w, along_u, 4096);

    /* extreme header, phase row beyond 2^16 turns and coordinates wrapped */
    send_baseline(w, extreme, 32);

    /* a baseline closed by the next header */
    random_uvw(w, uvw);
    send_header(w, uvw, 0);
    send_data(w, 8, 0, 0, 0);

    /* 1,030 data beats, the last six discarded */
    send_header(w, along_u, 0);
    send_data(w, 1030, 1, 0, 0);

    settle_stream(w);
    drain(w, 0);
    read_counters(w);
    read_status(w);

    /* saturation, every channel into one cell */
    pause_at_boundary(w);
    saturation_table(table);
    load_table(w, table, 0);

    /* Facet 4 keeps its drop count, so that the counter reaches its limit. */
    for (n = 0; n < FRG_FACETS; n++) {
        if (n != 4) {
            write_reg(w, FRG_REG_DROPS(n), 0xFFFFu);
            write_reg(w, FRG_REG_SATS(n), 0);
        }
    }
    read_counters(w);
    resume(w);

    for (n = 0; n < 17; n++) {
        send_header(w, saturating, 0);
        send_data(w, 1024, 1, 0x7FFF7FFFu, 1);
    }
    settle_stream(w);
    drain(w, 0);
    read_counters(w);
    read_status(w);

    /* rounding ties in the rotation */
    pause_at_boundary(w);
    ties_table(table);
    load_table(w, table, 0);
    resume(w);
    for (n = 0; n < 40; n++)
        send_tie_baseline(w, 32);
    settle_stream(w);
    drain(w, 0);
    read_counters(w);

    /* Ties in the phasor advance come by chance, about one in 16,384
       products, so they need a long run of fast phasors. */
    pause_at_boundary(w);
    realistic_table(w, table, 0xFFu);
    load_table(w, table, 429497u);
    resume(w);
    for (n = 0; n < 8; n++)
        send_random_baseline(w, 4096);
    settle_stream(w);
    drain(w, 0);
    read_counters(w);
    read_status(w);
}

/* ----------------------------------------------------------------------------
 * Facet enable cases
 * ---------------------------------------------------------------------------- */

static void read_enable(case_writer *w)
{
    read_reg(w, FRG_REG_ENABLE, FULL_MASK);
}

static void write_enable(case_writer *w, uint32_t enable)
{
    write_reg(w, FRG_REG_ENABLE, enable);
    read_enable(w);
}

/* Even facets grid every channel of a baseline at v = 0 into one cell, at a
   phase of 1/8 or 3/8 turn, so that one accumulator limit is reached after
   about 46,340 updates of (32767, 32767). At v = 8,192 their cell moves 1,024
   cells along U and every channel is dropped. Odd facets are always dropped. */
static void counter_table(facet_setup table[FRG_FACETS])
{
    static const int32_t phase[FRG_FACETS] = { -128, 0, 384, 0, 128, 0, -384, 0 };
    static const int32_t cell[FRG_FACETS][2] = {
        { 3, 12 }, { -100, 0 }, { 15, 0 }, { 0, -100 }, { 0, 15 }, { 100, 0 }, { 7, 7 }, { 0, 100 }
    };
    int f;

    clear_table(table);
    for (f = 0; f < FRG_FACETS; f++) {
        table[f].coeff[2][0] = phase[f];
        table[f].ou = -cell[f][0];
        table[f].ov = -cell[f][1];
        if (f % 2 == 0)
            table[f].coeff[0][1] = 1 << 20;
    }
}

static void clear_counters(case_writer *w)
{
    int f;

    for (f = 0; f < FRG_FACETS; f++) {
        write_reg(w, FRG_REG_DROPS(f), 0);
        write_reg(w, FRG_REG_SATS(f), 0);
    }
}

/* Disabled facets must keep both counters, and enabled even facets must
   have dropped and saturated, so that the traffic shows the difference. */
static void check_counters(case_writer *w, const frg_facet_regs before[FRG_FACETS], uint32_t enable)
{
    int f;

    for (f = 0; f < FRG_FACETS; f++) {
        const frg_facet_regs *now = &w->model->facet[f];
        int enabled = (enable & (1u << f)) != 0;
        int dropped = now->drops != before[f].drops;
        int saturated = now->sats != before[f].sats;

        if (!enabled && (dropped || saturated))
            fail(w, "a disabled facet counted");
        if (enabled && f % 2 == 0 && !(dropped && saturated))
            fail(w, "an enabled facet did not drop and saturate");
    }
}

static void case_enable(case_writer *w)
{
    facet_setup table[FRG_FACETS];
    frg_facet_regs before[FRG_FACETS];
    int32_t uvw[3];
    int32_t saturating[3] = { 8192, 0, 0 };
    int32_t dropping[3] = { 8192, 8192, 0 };
    int n;

    /* facets 1, 3, 4 and 6 enabled */
    realistic_table(w, table, 0x99u);
    load_table(w, table, 429497u);
    read_enable(w);
    write_enable(w, 0x5Au);
    resume(w);
    for (n = 0; n < 4; n++)
        send_random_baseline(w, 32);
    send_random_baseline(w, 64);

    /* ENABLE writes while running */
    write_rejected(w, FRG_REG_ENABLE, 0xFFu);
    read_enable(w);
    send_random_baseline(w, 96);
    write_rejected(w, FRG_REG_ENABLE, 0x00u);
    read_enable(w);

    /* pause requested while a baseline is open */
    random_uvw(w, uvw);
    send_header(w, uvw, 0);
    send_data(w, 3, 0, 0, 0);
    settle_stream(w);
    write_reg(w, FRG_REG_CTRL, FRG_CTRL_PAUSE);
    write_rejected(w, FRG_REG_ENABLE, 0xA5u);
    read_enable(w);
    read_status(w);
    send_data(w, 5, 1, 0, 0);

    /* the complement, so that tiles 1, 3, 4 and 6 keep their data */
    poll_idle(w);
    write_enable(w, 0xA5u);
    resume(w);
    for (n = 0; n < 4; n++)
        send_random_baseline(w, 32);
    send_random_baseline(w, 128);

    /* ENABLE write during a drain, with the pause in effect */
    pause_at_boundary(w);
    poll_idle(w);
    request_drain(w, FRG_CTRL_PAUSE);
    write_rejected(w, FRG_REG_ENABLE, 0xFFu);
    drain(w, FRG_CTRL_PAUSE);
    read_enable(w);
    read_counters(w);

    /* counters built up with every facet enabled */
    counter_table(table);
    load_table(w, table, 0);
    write_enable(w, FRG_ENABLE_ALL);
    clear_counters(w);
    read_counters(w);
    resume(w);
    send_baseline(w, dropping, 64);
    for (n = 0; n < 16; n++) {
        send_header(w, saturating, 0);
        send_data(w, 1024, 1, 0x7FFF7FFFu, 1);
    }
    pause_at_boundary(w);
    poll_idle(w);
    read_counters(w);
    if (w->model->facet[1].drops != FRG_COUNTER_MAX || w->model->facet[0].sats == 0)
        fail(w, "counters not built up");

    /* disabled facets that would drop and saturate */
    memcpy(before, w->model->facet, sizeof before);
    write_enable(w, 0xCCu);
    resume(w);
    send_header(w, saturating, 0);
    send_data(w, 64, 1, 0x7FFF7FFFu, 1);
    send_baseline(w, dropping, 256);
    send_header(w, saturating, 0);
    send_data(w, 8, 1, 0x7FFF7FFFu, 1);
    settle_stream(w);
    read_counters(w);
    check_counters(w, before, 0xCCu);

    /* saturated words of disabled tiles 0 and 4 are sent */
    drain(w, 0);
    read_counters(w);

    /* a disabled facet's counter clears under the table rule */
    pause_at_boundary(w);
    poll_idle(w);
    write_reg(w, FRG_REG_DROPS(1), 0);
    read_reg(w, FRG_REG_DROPS(1), FULL_MASK);
    read_reg(w, FRG_REG_DROPS(5), FULL_MASK);
    read_enable(w);
    read_status(w);
}

static void case_enable_resets(case_writer *w)
{
    facet_setup table[FRG_FACETS];
    int32_t uvw[3];

    realistic_table(w, table, 0x21u);
    load_table(w, table, 429497u);
    write_enable(w, 0x3Cu);
    resume(w);
    send_random_baseline(w, 32);
    send_random_baseline(w, 64);

    /* rst_n alone in mid-baseline */
    random_uvw(w, uvw);
    send_header(w, uvw, 0);
    send_data(w, 20, 0, 0, 0);
    reset(w, RESET_CLK, RESET_MINIMUM);
    read_enable(w);
    write_rejected(w, FRG_REG_ENABLE, 0x3Cu);
    read_enable(w);
    read_reg(w, FRG_REG_CTRL, FULL_MASK);

    /* the rest of that baseline arrives without its header */
    send_data(w, 4, 1, 0, 0);
    poll_idle(w);
    read_status(w);
    read_counters(w);
    realistic_table(w, table, 0x44u);
    load_table(w, table, 380000u);
    write_enable(w, 0xC3u);
    resume(w);
    send_random_baseline(w, 32);
    send_random_baseline(w, 96);
    settle_stream(w);

    /* presetn alone between baselines */
    reset(w, RESET_APB, RESET_MINIMUM);
    read_enable(w);
    write_rejected(w, FRG_REG_ENABLE, 0xFFu);
    read_reg(w, FRG_REG_CTRL, FULL_MASK);
    read_table_sample(w);
    send_random_baseline(w, 32);

    /* presetn near channel 100 of a 256-channel baseline, tiles 4 to 7 left alone */
    pause_at_boundary(w);
    poll_idle(w);
    write_enable(w, 0x0Fu);
    resume(w);
    random_uvw(w, uvw);
    send_header(w, uvw, 0);
    send_data(w, 25, 0, 0, 0);
    reset(w, RESET_APB, 60);
    read_enable(w);
    send_data(w, 39, 1, 0, 0);
    read_reg(w, FRG_REG_CTRL, FULL_MASK);
    send_random_baseline(w, 32);

    settle_stream(w);
    drain(w, 0);
    read_enable(w);
    read_counters(w);
    read_status(w);
}

static void case_workload_half(case_writer *w)
{
    run_workload(w, 0x0Fu);
}

/* ----------------------------------------------------------------------------
 * Cut accesses and saturation by component
 * ---------------------------------------------------------------------------- */

/* An ENABLE value that neither reset value nor zero can pass for */
static uint32_t random_enable(case_writer *w)
{
    uint32_t value;

    do {
        value = random_word(w) & FRG_ENABLE_ALL;
    } while (value == 0u || value == FRG_ENABLE_ALL);
    return value;
}

/* The read of ID just before leaves a nonzero word in the read data
   register, which the cut read must not return. */
static void cut_read_point(case_writer *w, int32_t offset_tenths, uint32_t length_ns, int error_required)
{
    poll_idle(w);
    write_reg(w, FRG_REG_ENABLE, random_enable(w));
    read_id(w);
    read_cut_by_rst_n(w, FRG_REG_ENABLE, offset_tenths, length_ns, error_required);
}

static void case_read_abort(case_writer *w)
{
    int32_t offset;

    /* rst_n at its minimum from the pclk cycle before psel to past the end
       of the read. Up to 8 ns after psel the request cannot yet be served. */
    for (offset = -100; offset <= 600; offset += 17)
        cut_read_point(w, offset, 40, offset <= 80);
    sweep_end(w, "ev");

    /* rst_n held past the read, found in reset or cutting the request */
    cut_read_point(w, -250, 200, 1);
    cut_read_point(w, 40, 200, 1);
    cut_read_point(w, 300, 200, 0);
    sweep_end(w, "e");

    /* presetn abandons or follows the read and clears the read data */
    poll_idle(w);
    write_reg(w, FRG_REG_ENABLE, random_enable(w));
    for (offset = -50; offset <= 750; offset += 100) {
        read_id(w);
        read_cut_by_presetn(w, FRG_REG_ENABLE, offset, 40);
    }
    sweep_end(w, "av");

    read_enable(w);
    read_reg(w, FRG_REG_CTRL, FULL_MASK);
    read_status(w);
}

/* Every channel goes to one cell of each facet at an odd multiple of 1/8
   turn, so that (32767, 32767) rotates onto one component of the word, about
   46,339 a channel. Q saturates alone in tiles 0, 1, 4 and 6 and I alone in
   the others, which complements the edges case. */
static const int32_t component_phase[FRG_FACETS] = { 128, -384, -128, 384, -384, -128, 128, 384 };

static void component_table(case_writer *w, facet_setup table[FRG_FACETS])
{
    int f;

    clear_table(table);
    for (f = 0; f < FRG_FACETS; f++) {
        table[f].coeff[2][0] = component_phase[f];
        table[f].ou = -random_between(w, 0, 15);
        table[f].ov = -random_between(w, 0, 15);
    }
}

static void check_components(case_writer *w, const facet_setup table[FRG_FACETS])
{
    int f;

    for (f = 0; f < FRG_FACETS; f++) {
        unsigned word = (unsigned)(-table[f].ov * FRG_TILE_SIDE - table[f].ou);
        int32_t i = w->model->tile_i[f][word];
        int32_t q = w->model->tile_q[f][word];
        int at_i = i == INT32_MAX || i == INT32_MIN;
        int at_q = q == INT32_MAX || q == INT32_MIN;
        int q_wanted = component_phase[f] == 128 || component_phase[f] == -384;

        if (at_i == at_q || at_q != q_wanted)
            fail(w, "a facet did not saturate in the one component planned");
        if (w->model->facet[f].sats == 0)
            fail(w, "a facet did not count its saturation");
    }
}

/* 47,104 channels, about 760 past the limit */
static void case_saturation_q(case_writer *w)
{
    facet_setup table[FRG_FACETS];
    int32_t saturating[3] = { 8192, 0, 0 };
    int n;

    component_table(w, table);
    load_table(w, table, 0);
    read_counters(w);
    resume(w);

    for (n = 0; n < 12; n++) {
        send_header(w, saturating, 0);
        send_data(w, n < 11 ? 1024u : 512u, 1, 0x7FFF7FFFu, 1);
    }
    settle_stream(w);
    read_counters(w);
    check_components(w, table);
    drain(w, 0);
    read_counters(w);
    read_status(w);
}

/* A write of the complement, so that every bit tells the values apart */
static void cut_write_point(case_writer *w, int32_t offset_tenths)
{
    uint32_t old = random_enable(w);

    write_reg(w, FRG_REG_ENABLE, old);
    write_cut_by_presetn(w, FRG_REG_ENABLE, (random_word(w) & 0xFFFFFF00u) | (~old & FRG_ENABLE_ALL),
                         offset_tenths, 40);
}

static void enable_presetn_tail(case_writer *w)
{
    int n;

    read_enable(w);
    resume(w);
    for (n = 0; n < 4; n++)
        send_random_baseline(w, 32);
    send_random_baseline(w, 128);
    settle_stream(w);
    drain(w, 0);
    read_enable(w);
    read_counters(w);
    read_status(w);
}

static void case_enable_presetn(case_writer *w)
{
    facet_setup table[FRG_FACETS];
    int32_t offset;
    int n;

    realistic_table(w, table, 0x66u);
    load_table(w, table, 429497u);
    write_enable(w, 0x3Cu);
    resume(w);
    for (n = 0; n < 3; n++)
        send_random_baseline(w, 32);
    send_random_baseline(w, 64);

    /* presetn at its minimum from the pclk cycle before psel to past the
       end of the write, in the pause */
    pause_at_boundary(w);
    poll_idle(w);
    for (offset = -120; offset <= 750; offset += 21)
        cut_write_point(w, offset);
    sweep_end(w, "on");

    /* presetn in 0.1 ns steps across the pclk edge that raises the request,
       19 ns after psel, where the compute side serves the write while it
       sees presetn fall */
    for (offset = 175; offset <= 225; offset++)
        cut_write_point(w, offset);
    sweep_end(w, "on");

    /* traffic under the value that the cut write left */
    write_enable(w, 0x5Au);
    write_cut_by_presetn(w, FRG_REG_ENABLE, 0xA5u, 250, 40);
    branch_to_end(w, FRG_REG_ENABLE, &landed_model, enable_presetn_tail);
}

/* ----------------------------------------------------------------------------
 * Clear on request
 * ---------------------------------------------------------------------------- */

static void read_ctrl(case_writer *w)
{
    read_reg(w, FRG_REG_CTRL, FULL_MASK);
}

static void clear_tiles(case_writer *w, uint32_t ctrl)
{
    if (frg_clear_starts(w->model) != 1)
        fail(w, "the clear would not start");
    write_reg(w, FRG_REG_CTRL, ctrl | FRG_CTRL_CLEAR);
    if (!w->model->clearing)
        fail(w, "the clear did not start");
}

static void clear_ignored(case_writer *w, uint32_t ctrl)
{
    if (frg_clear_starts(w->model) != 0)
        fail(w, "the clear would not be ignored");
    write_reg(w, FRG_REG_CTRL, ctrl | FRG_CTRL_CLEAR);
}

static void wait_clear(case_writer *w)
{
    if (!w->model->clearing)
        fail(w, "no clear to wait for");
    wait_cycles(w, CLEAR_WAIT_CYCLES);
    frg_clear_end(w->model);
}

/* Rows 0 and 1 of zero put every channel of a facet into one cell, and a
   slow phase row turns its phasor from channel to channel. */
static void cell_table(case_writer *w, facet_setup table[FRG_FACETS], const int32_t cell[FRG_FACETS][2])
{
    int f;

    clear_table(table);
    for (f = 0; f < FRG_FACETS; f++) {
        table[f].coeff[2][0] = random_between(w, -167772, 167772);
        table[f].coeff[2][1] = random_between(w, -167772, 167772);
        table[f].ou = -cell[f][0];
        table[f].ov = -cell[f][1];
    }
}

static const int32_t word0_cells[FRG_FACETS][2] = {
    { 0, 0 }, { 0, 0 }, { 0, 0 }, { 0, 0 }, { 0, 0 }, { 0, 0 }, { 0, 0 }, { 0, 0 }
};

/* Words 0, 255, 243, 15, 136, 240, 254 and 1 */
static const int32_t far_cells[FRG_FACETS][2] = {
    { 0, 0 }, { 15, 15 }, { 3, 15 }, { 15, 0 }, { 8, 8 }, { 0, 15 }, { 14, 15 }, { 1, 0 }
};

static int word_filled(const frg_model *m, int f, unsigned word)
{
    return m->tile_i[f][word] != 0 || m->tile_q[f][word] != 0;
}

/* A clear is seen only where the tiles hold data before it */
static void expect_word(case_writer *w, unsigned word)
{
    int f;

    for (f = 0; f < FRG_FACETS; f++)
        if (!word_filled(w->model, f, word))
            fail(w, "a tile holds no data in a word that the clear must reach");
}

static void expect_cells(case_writer *w, const int32_t cell[FRG_FACETS][2])
{
    int f;

    for (f = 0; f < FRG_FACETS; f++)
        if (!word_filled(w->model, f, (unsigned)(cell[f][1] * FRG_TILE_SIDE + cell[f][0])))
            fail(w, "a facet's cell holds no data before the clear");
}

static void expect_spread(case_writer *w, unsigned words)
{
    unsigned word, filled;
    int f;

    for (f = 0; f < FRG_FACETS; f++) {
        filled = 0;
        for (word = 0; word < FRG_TILE_WORDS; word++)
            filled += (unsigned)word_filled(w->model, f, word);
        if (filled < words)
            fail(w, "a tile holds data in too few words before the clear");
    }
}

static void expect_drained(case_writer *w, int zero)
{
    unsigned n, k, set = 0;

    for (n = 0; n < FRG_DRAIN_BEATS; n++)
        for (k = 0; k < 4; k++)
            set |= drain_beats[n][k];
    if ((set == 0) != zero)
        fail(w, zero ? "a drain after a clear sends data" : "a drain without a clear sends only zeros");
}

/* Short baselines at random uvw land in many cells of every tile */
static void send_spread(case_writer *w, unsigned baselines)
{
    unsigned n;

    for (n = 0; n < baselines; n++)
        send_random_baseline(w, 4);
}

/* Every tile holds data across its words and in word 0, which the clear
   writes in its first cycle. */
static void fill_tiles(case_writer *w, facet_setup table[FRG_FACETS], unsigned fast_facets)
{
    int n;

    realistic_table(w, table, fast_facets);
    load_table(w, table, 429497u);
    resume(w);
    for (n = 0; n < 4; n++)
        send_random_baseline(w, 32);
    send_spread(w, 48);
    send_random_baseline(w, 256);

    pause_at_boundary(w);
    cell_table(w, table, word0_cells);
    load_table(w, table, 300000u);
    resume(w);
    send_random_baseline(w, 32);
    send_random_baseline(w, 64);
    pause_at_boundary(w);
    poll_idle(w);
    expect_word(w, 0);
    expect_spread(w, 16);
}

static void case_clear_word0(case_writer *w)
{
    facet_setup table[FRG_FACETS];

    fill_tiles(w, table, 0x41u);
    read_status(w);
    read_counters(w);

    /* the pause kept, and the state during and after the clear */
    clear_tiles(w, FRG_CTRL_PAUSE);
    read_status(w);
    read_ctrl(w);
    write_rejected(w, FRG_REG_RATIO, 0x0ABCDEu);
    poll_idle(w);
    read_status(w);
    read_ctrl(w);
    read_counters(w);
    read_table_sample(w);
    read_enable(w);
    drain(w, FRG_CTRL_PAUSE);
    expect_drained(w, 1);

    /* word 0 filled again, cleared with the unused bits set, then added to
       from zero */
    resume(w);
    send_random_baseline(w, 32);
    send_random_baseline(w, 4);
    pause_at_boundary(w);
    poll_idle(w);
    expect_word(w, 0);
    clear_tiles(w, 0xFFFFFFF9u);
    read_ctrl(w);
    wait_clear(w);
    resume(w);
    send_random_baseline(w, 64);
    send_random_baseline(w, 32);
    settle_stream(w);
    drain(w, 0);
    expect_drained(w, 0);
    read_counters(w);
    read_status(w);
}

static void case_clear_ignored(case_writer *w)
{
    facet_setup table[FRG_FACETS];
    int32_t uvw[3];
    int n;

    realistic_table(w, table, 0x18u);
    load_table(w, table, 429497u);
    resume(w);
    send_random_baseline(w, 64);

    /* not paused, so PAUSED is 0 */
    clear_ignored(w, 0);
    read_ctrl(w);
    send_random_baseline(w, 32);
    send_random_baseline(w, 128);

    /* the pause set by the same write while a baseline runs */
    random_uvw(w, uvw);
    send_header(w, uvw, 0);
    send_data(w, 16, 0, 0, 0);
    clear_ignored(w, FRG_CTRL_PAUSE);
    read_ctrl(w);
    send_data(w, 16, 1, 0, 0);
    poll_idle(w);
    read_status(w);
    drain(w, FRG_CTRL_PAUSE);
    expect_drained(w, 0);

    /* paused with a baseline open, so PAUSED is 0 */
    resume(w);
    send_random_baseline(w, 32);
    random_uvw(w, uvw);
    send_header(w, uvw, 0);
    send_data(w, 5, 0, 0, 0);
    settle_stream(w);
    write_reg(w, FRG_REG_CTRL, FRG_CTRL_PAUSE);
    clear_ignored(w, FRG_CTRL_PAUSE);
    read_status(w);
    read_ctrl(w);
    send_data(w, 3, 1, 0, 0);
    poll_idle(w);
    drain(w, FRG_CTRL_PAUSE);
    expect_drained(w, 0);

    /* a drain running, so IDLE is 0 */
    resume(w);
    for (n = 0; n < 3; n++)
        send_random_baseline(w, 32);
    pause_at_boundary(w);
    poll_idle(w);
    request_drain(w, FRG_CTRL_PAUSE);
    clear_ignored(w, FRG_CTRL_PAUSE);
    read_ctrl(w);
    drain(w, FRG_CTRL_PAUSE);
    expect_drained(w, 0);
    read_ctrl(w);

    /* a clear running, so IDLE is 0 and the clear keeps its length */
    resume(w);
    for (n = 0; n < 3; n++)
        send_random_baseline(w, 32);
    pause_at_boundary(w);
    poll_idle(w);
    clear_tiles(w, FRG_CTRL_PAUSE);
    clear_ignored(w, FRG_CTRL_PAUSE);
    read_ctrl(w);
    read_status(w);
    poll_idle(w);
    resume(w);
    send_random_baseline(w, 32);
    send_random_baseline(w, 64);
    settle_stream(w);
    drain(w, 0);
    read_counters(w);
    read_status(w);
}

static void case_clear_drain(case_writer *w)
{
    facet_setup table[FRG_FACETS];
    int32_t uvw[3];
    int n;

    /* CLEAR and DRAIN in one write */
    fill_tiles(w, table, 0x12u);
    drain(w, FRG_CTRL_PAUSE | FRG_CTRL_CLEAR);
    expect_drained(w, 1);
    read_ctrl(w);
    read_status(w);
    read_counters(w);

    /* CTRL and STATUS while the clear runs and the drain waits */
    resume(w);
    send_random_baseline(w, 32);
    send_random_baseline(w, 64);
    pause_at_boundary(w);
    poll_idle(w);
    expect_word(w, 0);
    request_drain(w, FRG_CTRL_PAUSE | FRG_CTRL_CLEAR);
    read_ctrl(w);
    read_status(w);
    drain(w, FRG_CTRL_PAUSE);
    expect_drained(w, 1);

    /* the pause cleared by the same write, a baseline waiting for the drain */
    resume(w);
    send_random_baseline(w, 32);
    pause_at_boundary(w);
    random_uvw(w, uvw);
    send_header(w, uvw, 0);
    send_data(w, 1, 1, 0, 0);
    poll_idle(w);
    drain(w, FRG_CTRL_CLEAR);
    expect_drained(w, 1);
    send_random_baseline(w, 32);
    settle_stream(w);
    drain(w, 0);
    expect_drained(w, 0);

    /* not paused, so the drain alone acts */
    for (n = 0; n < 3; n++)
        send_random_baseline(w, 32);
    settle_stream(w);
    drain(w, FRG_CTRL_CLEAR);
    expect_drained(w, 0);
    read_ctrl(w);
    read_counters(w);
    read_status(w);
}

static void case_clear_waiting(case_writer *w)
{
    facet_setup table[FRG_FACETS];
    int32_t uvw[3];
    int n;

    /* one cell a facet, in the first and last rows of the tiles */
    cell_table(w, table, far_cells);
    load_table(w, table, 429497u);
    resume(w);
    send_random_baseline(w, 64);
    send_random_baseline(w, 32);
    pause_at_boundary(w);

    /* two baselines waiting in the FIFO */
    random_uvw(w, uvw);
    send_header(w, uvw, 0);
    send_data(w, 1, 1, 0, 0);
    random_uvw(w, uvw);
    send_header(w, uvw, 0);
    poll_idle(w);
    expect_cells(w, far_cells);
    read_status(w);

    /* the same write clears the pause, and nothing starts until the end */
    clear_tiles(w, 0);
    read_status(w);
    read_ctrl(w);
    write_rejected(w, FRG_REG_M(1, 2, 0), 0x001234u);
    send_data(w, 2, 1, 0, 0);
    send_random_baseline(w, 32);
    settle_stream(w);
    read_status(w);
    read_reg(w, FRG_REG_M(1, 2, 0), FULL_MASK);
    drain(w, 0);
    expect_drained(w, 0);

    /* spread facets, one baseline waiting with part of its data */
    pause_at_boundary(w);
    realistic_table(w, table, 0x81u);
    load_table(w, table, 429497u);
    resume(w);
    for (n = 0; n < 3; n++)
        send_random_baseline(w, 32);
    send_spread(w, 48);
    pause_at_boundary(w);
    random_uvw(w, uvw);
    send_header(w, uvw, 0);
    send_data(w, 2, 0, 0, 0);
    poll_idle(w);
    expect_spread(w, 16);
    clear_tiles(w, 0);
    send_data(w, 6, 1, 0, 0);
    send_random_baseline(w, 32);
    send_random_baseline(w, 64);
    settle_stream(w);
    drain(w, 0);
    expect_drained(w, 0);
    read_counters(w);
    read_status(w);
}

/* Each clear of the sweep is followed by a write of new_value whose take
   lands from first to last cycles after that of the CTRL write. The slice
   is left paused and idle with old_value in the register. */
static void clear_edge(case_writer *w, uint32_t address, uint32_t old_value, uint32_t new_value, uint32_t first,
                       uint32_t last)
{
    uint32_t points = last - first + 1u;

    poll_idle(w);
    write_reg(w, address, old_value);
    if (frg_apb_write(w->model, FRG_REG_CTRL, FRG_CTRL_PAUSE | FRG_CTRL_CLEAR) != 0 || !w->model->clearing)
        fail(w, "the sweep's clears would not start");
    frg_clear_end(w->model);

    emit_simple(w, OP_CLEAR_END, address & 0xFFFu, old_value, new_value, first | (last << 16));
    w->counts.writes += 5u * points;
    w->counts.reads += 3u * points;
    w->counts.polls += points;
    w->counts.wait_cycles += CLEAR_WAIT_CYCLES * points;

    poll_idle(w);
    read_reg(w, address, FULL_MASK);
}

static void case_clear_edge(case_writer *w)
{
    facet_setup table[FRG_FACETS];
    uint32_t end = CLEAR_START_CYCLES + CLEAR_CYCLES;
    uint32_t most = 0;
    int f, dropping = -1;
    int n;

    realistic_table(w, table, 0x0Au);
    load_table(w, table, 429497u);
    resume(w);
    for (n = 0; n < 4; n++)
        send_random_baseline(w, 32);
    send_random_baseline(w, 256);
    pause_at_boundary(w);
    poll_idle(w);
    read_counters(w);
    for (f = 0; f < FRG_FACETS; f++) {
        if (w->model->facet[f].drops > most) {
            most = w->model->facet[f].drops;
            dropping = f;
        }
    }
    if (dropping < 0)
        fail(w, "no facet dropped, so a DROPS write cannot show");

    /* guarded writes inside the clear */
    clear_tiles(w, FRG_CTRL_PAUSE);
    write_rejected(w, FRG_REG_RATIO, 0x000777u);
    write_rejected(w, FRG_REG_DROPS(dropping), 0);
    write_rejected(w, FRG_REG_ENABLE, 0x0Fu);
    poll_idle(w);
    read_reg(w, FRG_REG_RATIO, FULL_MASK);
    read_reg(w, FRG_REG_DROPS(dropping), FULL_MASK);
    read_enable(w);

    /* one write in each cycle around the end of the clear */
    clear_edge(w, FRG_REG_RATIO, w->model->ratio, 0x05A5A5u, end - 8u, end + 7u);
    clear_edge(w, FRG_REG_ENABLE, FRG_ENABLE_ALL, 0x5Au, end - 2u, end + 1u);
    read_status(w);

    /* the table opens again once the clear has ended */
    write_reg(w, FRG_REG_RATIO, 380000u);
    read_reg(w, FRG_REG_RATIO, FULL_MASK);
    drain(w, FRG_CTRL_PAUSE);
    expect_drained(w, 1);
    resume(w);
    for (n = 0; n < 3; n++)
        send_random_baseline(w, 32);
    settle_stream(w);
    drain(w, 0);
    expect_drained(w, 0);
    read_counters(w);
    read_status(w);
}

/* rst_n falls this many cycles after the CTRL write completes, from the
   clear's first words to its last */
static const uint32_t clear_reset_delay[4] = { 0, 70, 150, 210 };

static void case_clear_reset(case_writer *w)
{
    facet_setup table[FRG_FACETS];
    unsigned point;
    int n;

    /* rst_n alone at points through the clear, once with a drain waiting */
    for (point = 0; point < 4; point++) {
        realistic_table(w, table, 0x42u);
        load_table(w, table, 429497u);
        write_enable(w, 0x7Eu);
        resume(w);
        send_random_baseline(w, 32);
        send_random_baseline(w, 64);
        pause_at_boundary(w);
        poll_idle(w);
        if (point == 2)
            request_drain(w, FRG_CTRL_PAUSE | FRG_CTRL_CLEAR);
        else
            clear_tiles(w, FRG_CTRL_PAUSE);
        wait_cycles(w, clear_reset_delay[point]);
        reset(w, RESET_CLK, RESET_MINIMUM);
        check_reset_values(w);
        read_enable(w);
        poll_idle(w);
        read_status(w);
        drain(w, FRG_CTRL_PAUSE);
        expect_drained(w, 1);
    }

    realistic_table(w, table, 0x42u);
    load_table(w, table, 429497u);
    resume(w);
    for (n = 0; n < 3; n++)
        send_random_baseline(w, 32);
    send_random_baseline(w, 64);
    pause_at_boundary(w);
    poll_idle(w);

    /* presetn alone leaves the clear to run to its end */
    clear_tiles(w, FRG_CTRL_PAUSE);
    wait_cycles(w, 50);
    reset(w, RESET_APB, RESET_MINIMUM);
    read_ctrl(w);
    poll_idle(w);
    read_status(w);
    read_table_sample(w);
    drain(w, FRG_CTRL_PAUSE);
    expect_drained(w, 1);
    resume(w);
    send_random_baseline(w, 32);
    send_random_baseline(w, 96);
    settle_stream(w);
    drain(w, 0);
    expect_drained(w, 0);
    read_counters(w);
    read_status(w);
}

/* rst_n falls offset clk cycles from the take of a CTRL write with CLEAR,
   or alone. The write may or may not have landed, and the reset leaves the
   same state either way. */
static void timed_reset(case_writer *w, int with_write, int offset)
{
    if (with_write && frg_clear_starts(w->model) != 1)
        fail(w, "the clear under the reset would not start");
    if (with_write)
        emit_simple(w, OP_CLEAR_RST, (uint32_t)offset & 0xFFu, FRG_CTRL_PAUSE | FRG_CTRL_CLEAR, 0, 0);
    else
        emit_simple(w, OP_CLEAR_RST, CLEAR_RST_ALONE, 0, 0, 0);
    w->counts.writes += (unsigned long)with_write;
    w->counts.resets++;
    w->counts.reset_ns += 40u;
    w->counts.wait_cycles += CLEAR_WAIT_CYCLES;
    w->counts.channels += (unsigned long)w->model->channels;
    frg_reset(w->model);
}

/* The table at its reset value sends every channel to word 0 of every tile */
static void fill_word0(case_writer *w)
{
    resume(w);
    send_random_baseline(w, 32);
    pause_at_boundary(w);
    poll_idle(w);
    expect_word(w, 0);
}

/* rst_n falls from four cycles before the take to three after it. Through
   the two-flop synchronizer the reset then reaches the clk domain from two
   cycles before the take to five after, which holds the cycle in which the
   request register holds the request and the clear's first words. */
#define REQUEST_RESET_FIRST (-4)
#define REQUEST_RESET_LAST  3

static void case_clear_request_reset(case_writer *w)
{
    int offset;

    /* word 0 filled from the reset table and drained as gridded */
    fill_word0(w);
    drain(w, FRG_CTRL_PAUSE);
    expect_drained(w, 0);

    /* a clear that runs whole gives the take, and a reset alone the length
       of the post-reset clear */
    poll_idle(w);
    clear_tiles(w, FRG_CTRL_PAUSE);
    wait_clear(w);
    poll_idle(w);
    timed_reset(w, 0, 0);
    poll_idle(w);

    for (offset = REQUEST_RESET_FIRST; offset <= REQUEST_RESET_LAST; offset++) {
        fill_word0(w);
        timed_reset(w, 1, offset);
        check_reset_values(w);
        read_enable(w);
        poll_idle(w);
        read_status(w);
        drain(w, FRG_CTRL_PAUSE);
        expect_drained(w, 1);
    }

    /* gridding after the last reset */
    fill_word0(w);
    read_status(w);
    read_counters(w);
    drain(w, FRG_CTRL_PAUSE);
    expect_drained(w, 0);
}

/* The write also clears PAUSE, so CTRL shows whether it landed, and it
   must land whole or not at all. */
static void cut_clear_point(case_writer *w, int32_t offset_tenths)
{
    write_reg(w, FRG_REG_CTRL, FRG_CTRL_PAUSE);
    poll_idle(w);
    write_cut_by_presetn(w, FRG_REG_CTRL, FRG_CTRL_CLEAR, offset_tenths, 40);
}

static void clear_presetn_tail(case_writer *w)
{
    int n;

    write_reg(w, FRG_REG_CTRL, FRG_CTRL_PAUSE);
    poll_idle(w);
    read_status(w);
    drain(w, FRG_CTRL_PAUSE);
    resume(w);
    for (n = 0; n < 3; n++)
        send_random_baseline(w, 32);
    send_random_baseline(w, 96);
    settle_stream(w);
    drain(w, 0);
    read_counters(w);
    read_status(w);
}

static void case_clear_presetn(case_writer *w)
{
    facet_setup table[FRG_FACETS];
    int32_t offset;
    int n;

    realistic_table(w, table, 0x24u);
    load_table(w, table, 429497u);
    resume(w);
    for (n = 0; n < 3; n++)
        send_random_baseline(w, 32);
    send_random_baseline(w, 64);
    pause_at_boundary(w);

    /* presetn at its minimum from the pclk cycle before psel to past the
       end of the write */
    for (offset = -120; offset <= 750; offset += 29)
        cut_clear_point(w, offset);
    sweep_end(w, "on");

    /* presetn in 0.2 ns steps across the pclk edge that raises the request */
    for (offset = 175; offset <= 225; offset += 2)
        cut_clear_point(w, offset);
    sweep_end(w, "on");

    /* tiles refilled from a known clear, then drained after one cut write */
    write_reg(w, FRG_REG_CTRL, FRG_CTRL_PAUSE);
    poll_idle(w);
    clear_tiles(w, FRG_CTRL_PAUSE);
    wait_clear(w);
    resume(w);
    for (n = 0; n < 3; n++)
        send_random_baseline(w, 32);
    send_spread(w, 48);
    pause_at_boundary(w);
    poll_idle(w);
    expect_spread(w, 16);
    write_cut_by_presetn(w, FRG_REG_CTRL, FRG_CTRL_CLEAR, 250, 40);
    branch_to_end(w, FRG_REG_CTRL, &landed_model, clear_presetn_tail);
}

static void case_clear_enable(case_writer *w)
{
    facet_setup table[FRG_FACETS];
    int n;

    /* every tile filled, then facets 0, 1, 6 and 7 disabled */
    realistic_table(w, table, 0x99u);
    load_table(w, table, 429497u);
    resume(w);
    for (n = 0; n < 3; n++)
        send_random_baseline(w, 32);
    send_spread(w, 48);
    pause_at_boundary(w);
    poll_idle(w);
    write_enable(w, 0x3Cu);
    resume(w);
    send_random_baseline(w, 64);
    pause_at_boundary(w);
    poll_idle(w);
    expect_spread(w, 16);

    /* the clear reaches the disabled tiles and leaves ENABLE */
    clear_tiles(w, FRG_CTRL_PAUSE);
    read_enable(w);
    write_rejected(w, FRG_REG_ENABLE, FRG_ENABLE_ALL);
    read_status(w);
    poll_idle(w);
    read_enable(w);
    read_counters(w);
    drain(w, FRG_CTRL_PAUSE);
    expect_drained(w, 1);

    /* the complement enabled, cleared and drained by one write */
    resume(w);
    send_random_baseline(w, 32);
    pause_at_boundary(w);
    poll_idle(w);
    write_enable(w, 0xC3u);
    resume(w);
    send_random_baseline(w, 96);
    pause_at_boundary(w);
    poll_idle(w);
    drain(w, FRG_CTRL_PAUSE | FRG_CTRL_CLEAR);
    expect_drained(w, 1);

    /* disabled tiles stay clear under traffic */
    resume(w);
    for (n = 0; n < 3; n++)
        send_random_baseline(w, 32);
    send_random_baseline(w, 64);
    settle_stream(w);
    drain(w, 0);
    expect_drained(w, 0);
    read_enable(w);
    read_counters(w);
    read_status(w);
}

/* ----------------------------------------------------------------------------
 * Main
 * ---------------------------------------------------------------------------- */

typedef struct {
    const char *name;
    void (*build)(case_writer *w);
    uint64_t seed;
} case_entry;

static const case_entry cases[] = {
    { "workload",            case_workload,            0x9E3779B97F4A7C15ull },
    { "backpressure",        case_backpressure,        0xD1B54A32D192ED03ull },
    { "reset_traffic",       case_reset_traffic,       0x8CB92BA72F3D8DD7ull },
    { "reset_minimum",       case_reset_minimum,       0xABC98388FB8FAC03ull },
    { "reset_apb",           case_reset_apb,           0x2545F4914F6CDD1Dull },
    { "drain",               case_drain,               0x94D049BB133111EBull },
    { "pause_table",         case_pause_table,         0xBF58476D1CE4E5B9ull },
    { "edges",               case_edges,               0x6A09E667F3BCC909ull },
    { "enable",              case_enable,              0xBB67AE8584CAA73Bull },
    { "enable_resets",       case_enable_resets,       0x3C6EF372FE94F82Bull },
    { "workload_half",       case_workload_half,       0x9E3779B97F4A7C15ull },
    { "read_abort",          case_read_abort,          0xA54FF53A5F1D36F1ull },
    { "saturation_q",        case_saturation_q,        0x510E527FADE682D1ull },
    { "enable_presetn",      case_enable_presetn,      0x9B05688C2B3E6C1Full },
    { "clear_word0",         case_clear_word0,         0x1F83D9ABFB41BD6Bull },
    { "clear_ignored",       case_clear_ignored,       0x5BE0CD19137E2179ull },
    { "clear_drain",         case_clear_drain,         0xCBBB9D5DC1059ED8ull },
    { "clear_waiting",       case_clear_waiting,       0x629A292A367CD507ull },
    { "clear_edge",          case_clear_edge,          0x9159015A3070DD17ull },
    { "clear_reset",         case_clear_reset,         0x152FECD8F70E5939ull },
    { "clear_presetn",       case_clear_presetn,       0x67332667FFC00B31ull },
    { "clear_enable",        case_clear_enable,        0x8EB44A8768581511ull },
    { "clear_request_reset", case_clear_request_reset, 0xDB0C2E0D64F98FA7ull },
};

#define CASE_COUNT (sizeof cases / sizeof cases[0])

/* Rough simulated clk cycles at L lanes */
static unsigned long estimate_cycles(const case_counts *c, unsigned lanes)
{
    unsigned long gridded_beats = c->channels / 4u;
    unsigned long other_beats = c->headers + c->data_beats - gridded_beats;

    return gridded_beats * 32u / lanes + other_beats + (c->writes + c->reads) * 80u
           + c->polls * 160u + c->drains * 1180u + c->wait_cycles + c->reset_ns + c->resets * 300u;
}

static int build_case(const char *directory, const case_entry *entry)
{
    char path[4096];
    case_writer w;
    case_counts *c = &w.counts;

    snprintf(path, sizeof path, "%s/%s.hex", directory, entry->name);
    memset(&w, 0, sizeof w);
    w.name = entry->name;
    w.model = &case_model;
    w.rng = entry->seed;
    w.file = fopen(path, "w");
    if (w.file == NULL) {
        perror(path);
        return 1;
    }

    frg_reset(w.model);
    fprintf(w.file, "// generated by model/gen_cases.c, do not edit\n");
    entry->build(&w);
    if (w.model->queue_length > 0)
        fail(&w, "beats still held at the end");
    emit_simple(&w, OP_END, 0, 0, 0, 0);
    c->channels += (unsigned long)w.model->channels;

    if (fclose(w.file) != 0) {
        perror(path);
        return 1;
    }

    printf("%-19s %6lu %5lu %6lu %6lu %5lu %5lu %4lu %3lu %3lu %8lu %8lu\n", entry->name, c->lines,
           c->headers, c->data_beats, c->channels, c->writes, c->reads, c->polls, c->drains, c->resets,
           estimate_cycles(c, 1), estimate_cycles(c, 2));
    return 0;
}

int main(int argc, char **argv)
{
    unsigned i;
    int j, status = 0;

    if (argc < 2) {
        fprintf(stderr, "usage: gen_cases DIRECTORY [CASE ...]\n");
        return 2;
    }

    printf("%-19s %6s %5s %6s %6s %5s %5s %4s %3s %3s %8s %8s\n", "case", "lines", "hdrs", "data",
           "chans", "wr", "rd", "poll", "dr", "rst", "cyc_L1", "cyc_L2");
    for (i = 0; i < CASE_COUNT; i++) {
        int wanted = argc == 2;

        for (j = 2; j < argc; j++)
            wanted |= strcmp(argv[j], cases[i].name) == 0;
        if (wanted)
            status |= build_case(argv[1], &cases[i]);
    }
    for (j = 2; j < argc; j++) {
        int known = 0;

        for (i = 0; i < CASE_COUNT; i++)
            known |= strcmp(argv[j], cases[i].name) == 0;
        if (!known) {
            fprintf(stderr, "gen_cases: unknown case %s\n", argv[j]);
            status = 1;
        }
    }
    return status;
}
