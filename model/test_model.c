/* ============================================================================
 * test_model.c
 * Self-test of the reference model against known values
 * ============================================================================ */

#include "frg_model.h"

#include <stdio.h>
#include <stdlib.h>

static unsigned passed;
static unsigned failed;

static void check(int condition, const char *name, long long got, long long expected)
{
    if (condition) {
        passed++;
        return;
    }
    failed++;
    printf("FAIL %s: got %lld, expected %lld\n", name, got, expected);
}

static void check_equal(const char *name, long long got, long long expected)
{
    check(got == expected, name, got, expected);
}

static void check_near(const char *name, long long got, long long expected, long long tolerance)
{
    check(llabs(got - expected) <= tolerance, name, got, expected);
}

/* ----------------------------------------------------------------------------
 * Numerics
 * ---------------------------------------------------------------------------- */

static void test_rounding(void)
{
    /* ties go to the even neighbour */
    check_equal("rne(0.5)", frg_rne(1, 1), 0);
    check_equal("rne(1.5)", frg_rne(3, 1), 2);
    check_equal("rne(2.5)", frg_rne(5, 1), 2);
    check_equal("rne(-0.5)", frg_rne(-1, 1), 0);
    check_equal("rne(-1.5)", frg_rne(-3, 1), -2);
    check_equal("rne(-2.5)", frg_rne(-5, 1), -2);
    check_equal("rne(0x2000, 14)", frg_rne(0x2000, 14), 0);
    check_equal("rne(0x6000, 14)", frg_rne(0x6000, 14), 2);
    check_equal("rne(0x2001, 14)", frg_rne(0x2001, 14), 1);
    check_equal("rne(-0x2000, 14)", frg_rne(-0x2000, 14), 0);
    check_equal("rne(-0x2001, 14)", frg_rne(-0x2001, 14), -1);
    check_equal("rne(-0x6000, 14)", frg_rne(-0x6000, 14), -2);
    check_equal("rne(2^30, 14)", frg_rne((int64_t)1 << 30, 14), 65536);

    /* arithmetic shift rounds toward minus infinity */
    check_equal("asr(-1, 4)", frg_asr(-1, 4), -1);
    check_equal("asr(-16, 4)", frg_asr(-16, 4), -1);
    check_equal("asr(-17, 4)", frg_asr(-17, 4), -2);
    check_equal("asr(17, 4)", frg_asr(17, 4), 1);

    /* saturation at both limits */
    check_equal("sat(2^31, 32)", frg_sat((int64_t)1 << 31, 32), 2147483647LL);
    check_equal("sat(-2^31 - 1, 32)", frg_sat(-((int64_t)1 << 31) - 1, 32), -2147483648LL);
    check_equal("sat(2^31 - 1, 32)", frg_sat(((int64_t)1 << 31) - 1, 32), 2147483647LL);
    check_equal("sat(32768, 16)", frg_sat(32768, 16), 32767);
    check_equal("sat(-32769, 16)", frg_sat(-32769, 16), -32768);
    check_equal("sat(-5, 16)", frg_sat(-5, 16), -5);
    check_equal("sat(131072, 18)", frg_sat(131072, 18), 131071);

    /* sign extension and wrapping */
    check_equal("sext(0x800000, 24)", frg_sext(0x800000u, 24), -8388608);
    check_equal("sext(0x7FFFFF, 24)", frg_sext(0x7FFFFFu, 24), 8388607);
    check_equal("wrap(-1, 24)", (long long)frg_wrap(-1, 24), 0xFFFFFF);
}

/* ----------------------------------------------------------------------------
 * CORDIC
 * ---------------------------------------------------------------------------- */

static void test_cordic(void)
{
    static const struct {
        const char *name;
        uint32_t angle;
        int32_t re;
        int32_t im;
    } points[] = {
        { "cordic(0)",       0x00000000u, 16384,  0      },
        { "cordic(1/8)",     0x20000000u, 11585,  11585  },
        { "cordic(1/4)",     0x40000000u, 0,      16384  },
        { "cordic(1/2)",     0x80000000u, -16384, 0      },
        { "cordic(3/4)",     0xC0000000u, 0,      -16384 },
        { "cordic(-1/8)",    0xE0000000u, 11585,  -11585 },
        { "cordic(1/12)",    357913941u,  14189,  8192   },
        { "cordic(1/6)",     715827883u,  8192,   14189  },
        { "cordic(7/12)",    2505397589u, -14189, -8192  },
    };
    unsigned i;
    uint32_t step;
    long long worst_low = 1LL << 40, worst_high = 0;

    for (i = 0; i < sizeof points / sizeof points[0]; i++) {
        frg_complex p = frg_cordic(points[i].angle);

        check_near(points[i].name, p.re, points[i].re, 2);
        check_near(points[i].name, p.im, points[i].im, 2);
    }

    /* magnitude over the circle, quadrant boundaries included */
    for (step = 0; step < 65536u; step++) {
        uint32_t angle = step * 65536u + (step * 40503u & 0xFFFFu);
        frg_complex p = frg_cordic(angle);
        long long power = (long long)p.re * p.re + (long long)p.im * p.im;

        if (power < worst_low)
            worst_low = power;
        if (power > worst_high)
            worst_high = power;
    }
    check(worst_low >= 16381LL * 16381LL, "cordic magnitude low", worst_low, 16381LL * 16381LL);
    check(worst_high <= 16387LL * 16387LL, "cordic magnitude high", worst_high, 16387LL * 16387LL);
}

/* ----------------------------------------------------------------------------
 * Geometry and lane arithmetic
 * ---------------------------------------------------------------------------- */

static void test_geometry(void)
{
    frg_facet_regs facet = { { { 0 } }, 0, 0, 0 };
    int32_t uvw[3] = { 4096, 0, 0 };
    frg_geometry_out out;
    frg_complex p, s, v;

    /* 1/8 cell and 2^-20 turn per wavelength, 2^-12 channel step */
    facet.coeff[0][0] = 1u << 20;
    facet.coeff[1][0] = (uint32_t)frg_wrap(-(1 << 20), 24);
    facet.coeff[2][0] = 8u;
    facet.origin = (uint32_t)frg_wrap(-3, 12) | ((uint32_t)frg_wrap(2, 12) << 12);
    frg_geometry(&facet, 1u << 20, uvw, &out);

    check_equal("U0", out.u0, (512 + 3) * 4096);
    check_equal("V0", out.v0, (long long)frg_wrap((-512 - 2) * 4096, 24));
    check_equal("dU", out.du, 512);
    check_equal("dV", out.dv, (long long)frg_wrap(-512, 24));
    check_equal("phi0", out.phi0, 1u << 24);
    check_equal("dphi", out.dphi, 1u << 12);

    /* phase row wraps at 2^40 */
    facet.coeff[2][0] = 0x7FFFFFu;
    facet.coeff[2][1] = 0x7FFFFFu;
    uvw[0] = 0x7FFFFF;
    uvw[1] = 0x7FFFFF;
    frg_geometry(&facet, 0, uvw, &out);
    check_equal("phi0 wrapped", out.phi0, 1024);

    /* exact powers of two through the multipliers */
    p.re = 16384; p.im = 0;
    s.re = 0; s.im = 16384;
    p = frg_advance(p, s);
    check_equal("advance re", p.re, 0);
    check_equal("advance im", p.im, 16384);

    v.re = 1000; v.im = -3;
    p.re = 8192; p.im = 8192;
    v = frg_rotate(v, p);
    check_equal("rotate re (1003 / 2)", v.re, 502);
    check_equal("rotate im (997 / 2)", v.im, 498);

    /* advance saturates at 16 bits */
    p.re = 32767; p.im = -32768;
    s.re = 32767; s.im = 32767;
    p = frg_advance(p, s);
    check_equal("advance saturated re", p.re, 32767);
    check_equal("advance saturated im", p.im, -2);
}

/* ----------------------------------------------------------------------------
 * Registers, gridding, drain
 * ---------------------------------------------------------------------------- */

static frg_model model;
static uint32_t drained[FRG_DRAIN_BEATS][4];

static void send(frg_model *m, int header, int last, uint32_t d0, uint32_t d1, uint32_t d2, uint32_t d3)
{
    frg_beat beat;

    beat.header = header;
    beat.last = last;
    beat.data[0] = d0;
    beat.data[1] = d1;
    beat.data[2] = d2;
    beat.data[3] = d3;
    check_equal("stream", frg_stream(m, &beat), 0);
}

static void test_registers(void)
{
    uint32_t data;
    frg_model *m = &model;

    frg_reset(m);

    /* reset values */
    check_equal("ID error", frg_apb_read(m, FRG_REG_ID, &data), 0);
    check_equal("ID", data & FRG_ID_MASK, FRG_ID_VALUE);
    frg_apb_read(m, FRG_REG_CTRL, &data);
    check_equal("CTRL after reset", data, 1);

    /* write rule */
    check_equal("RATIO before settle", frg_apb_write(m, FRG_REG_RATIO, 5), 1);
    check_equal("settle", frg_settle(m), 0);
    check_equal("RATIO settled", frg_apb_write(m, FRG_REG_RATIO, 0xFF123456u), 0);
    frg_apb_read(m, FRG_REG_RATIO, &data);
    check_equal("RATIO read", data, 0x123456);
    check_equal("write ID", frg_apb_write(m, FRG_REG_ID, 0), 1);
    check_equal("write STATUS", frg_apb_write(m, FRG_REG_STATUS, 0), 1);
    check_equal("unmapped 0x010", frg_apb_write(m, 0x010u, 0), 1);
    check_equal("unmapped 0x130", frg_apb_read(m, 0x130u, &data), 1);
    check_equal("unmapped 0x300", frg_apb_read(m, 0x300u, &data), 1);
    check_equal("M alias of paddr[1:0]", frg_apb_write(m, FRG_REG_M(7, 2, 2) | 3u, 0x00ABCDEFu), 0);
    frg_apb_read(m, FRG_REG_M(7, 2, 2), &data);
    check_equal("M read", data, 0xABCDEF);
    check_equal("resume", frg_apb_write(m, FRG_REG_CTRL, 0), 0);
    check_equal("RATIO while running", frg_apb_write(m, FRG_REG_RATIO, 7), 1);
    frg_apb_read(m, FRG_REG_RATIO, &data);
    check_equal("RATIO unchanged", data, 0x123456);
}

static void test_gridding(void)
{
    frg_model *m = &model;
    uint32_t data;
    int f;
    unsigned n;

    frg_reset(m);
    frg_settle(m);

    /* zero matrix, so each facet's cell is minus its origin */
    for (f = 0; f < FRG_FACETS; f++)
        frg_apb_write(m, FRG_REG_ORIGIN(f), (uint32_t)frg_wrap(-f, 12) | ((uint32_t)frg_wrap(-2 * f, 12) << 12));
    frg_apb_write(m, FRG_REG_ORIGIN(7), 16u);
    frg_apb_write(m, FRG_REG_CTRL, 0);

    /* one baseline of four channels */
    send(m, 0, 0, 0x11, 0, 0, 0);
    send(m, 1, 0, 100, 0, 0, 0);
    send(m, 0, 1, 0xFFFF0064u, 0x00020001u, 0, 0x7FFF7FFFu);
    send(m, 0, 0, 0x55, 0, 0, 0);
    check_equal("channels", (long long)m->channels, 4);
    frg_apb_read(m, FRG_REG_STATUS, &data);
    check_equal("baselines", data >> 8, 1);
    check_equal("idle", data & 7u, FRG_STATUS_IDLE);

    /* cordic(0) is (16384, 0), so the sums are the raw visibilities */
    check_equal("facet 3 I", m->tile_i[3][6 * 16 + 3], 100 + 1 + 0 + 32767);
    check_equal("facet 3 Q", m->tile_q[3][6 * 16 + 3], -1 + 2 + 0 + 32767);
    frg_apb_read(m, FRG_REG_DROPS(7), &data);
    check_equal("facet 7 drops", data, 4);

    /* hand-filled tiles drain in order and are left cleared */
    for (f = 0; f < FRG_FACETS; f++) {
        for (n = 0; n < FRG_TILE_WORDS; n++) {
            m->tile_i[f][n] = (int32_t)(0x10000u * (uint32_t)f + n);
            m->tile_q[f][n] = -(int32_t)(0x10000u * (uint32_t)f + n);
        }
    }
    frg_apb_write(m, FRG_REG_CTRL, FRG_CTRL_DRAIN);
    check_equal("drain", frg_drain(m, drained), 0);
    check_equal("beat 0 tile 0", drained[0][0], 0x00000);
    check_equal("beat 0 tile 1", drained[0][2], 0x10000);
    check_equal("beat 1 tile 2", drained[1][0], 0x20000);
    check_equal("beat 1 tile 3 Q", (int32_t)drained[1][3], -0x30000);
    check_equal("beat 2 tile 0 word 1", drained[2][0], 0x00001);
    check_equal("beat 511 tile 3 word 255", drained[511][2], 0x300FF);
    check_equal("beat 512 tile 4", drained[512][0], 0x40000);
    check_equal("beat 513 tile 7", drained[513][2], 0x70000);
    check_equal("beat 1023 tile 7 word 255", drained[1023][2], 0x700FF);
    check_equal("tile cleared", m->tile_i[7][255] | m->tile_q[0][0], 0);
    frg_apb_read(m, FRG_REG_CTRL, &data);
    check_equal("CTRL after drain", data, 0);
}

static void test_saturation(void)
{
    frg_model *m = &model;
    uint32_t data;

    frg_reset(m);
    frg_settle(m);
    frg_apb_write(m, FRG_REG_CTRL, 0);
    m->tile_i[0][0] = 2147483600;
    m->tile_q[0][0] = -2147483600;

    send(m, 1, 0, 0, 0, 0, 0);
    send(m, 0, 1, 0x8000001Fu, 0x00000010u, 0x00000010u, 0xFFF0FFF0u);
    /* Q saturates, both sums reach the limits exactly, I saturates, Q saturates */
    check_equal("I left the limit", m->tile_i[0][0], 2147483647LL - 16);
    check_equal("Q held at the limit", m->tile_q[0][0], -2147483648LL);
    frg_apb_read(m, FRG_REG_SATS(0), &data);
    check_equal("saturating updates", data, 3);
}

/* ----------------------------------------------------------------------------
 * Facet enable
 * ---------------------------------------------------------------------------- */

static frg_model reference;

static void enable_setup(frg_model *m, uint32_t enable)
{
    int f;

    frg_reset(m);
    frg_settle(m);
    check_equal("ENABLE write settled", frg_apb_write(m, FRG_REG_ENABLE, enable), 0);

    /* zero matrix, facets 6 and 7 outside their tiles */
    for (f = 0; f < FRG_FACETS; f++)
        frg_apb_write(m, FRG_REG_ORIGIN(f), (uint32_t)frg_wrap(-f, 12));
    frg_apb_write(m, FRG_REG_ORIGIN(6), 16u);
    frg_apb_write(m, FRG_REG_ORIGIN(7), 16u);

    /* tiles 0 and 1 at the I limit, tiles 2 and 3 holding data */
    m->tile_i[0][0] = 2147483647;
    m->tile_i[1][1] = 2147483647;
    m->tile_q[2][2] = 77;
    m->tile_q[3][3] = 77;
    frg_apb_write(m, FRG_REG_CTRL, 0);
}

static void enable_baseline(frg_model *m)
{
    send(m, 1, 0, 0, 0, 0, 0);
    send(m, 0, 1, 0x00020001u, 0x00040003u, 0x00060005u, 0x00080007u);
}

static void test_enable(void)
{
    frg_model *m = &model;
    frg_model *r = &reference;
    uint32_t data;
    int f;

    /* reset value and write rule */
    frg_reset(m);
    check_equal("ENABLE read error", frg_apb_read(m, FRG_REG_ENABLE, &data), 0);
    check_equal("ENABLE after reset", data, FRG_ENABLE_ALL);
    check_equal("ENABLE before settle", frg_apb_write(m, FRG_REG_ENABLE, 0), 1);
    frg_apb_read(m, FRG_REG_ENABLE, &data);
    check_equal("ENABLE unchanged", data, FRG_ENABLE_ALL);
    frg_settle(m);
    check_equal("ENABLE upper bits", frg_apb_write(m, FRG_REG_ENABLE | 2u, 0xFFFFFF5Au), 0);
    frg_apb_read(m, FRG_REG_ENABLE, &data);
    check_equal("ENABLE read", data, 0x5A);

    /* facets 1, 3, 4 and 6 enabled */
    enable_setup(m, 0x5Au);
    enable_setup(r, FRG_ENABLE_ALL);
    enable_baseline(m);
    enable_baseline(r);

    check_equal("ENABLE while running", frg_apb_write(m, FRG_REG_ENABLE, 0xFF), 1);
    frg_apb_read(m, FRG_REG_ENABLE, &data);
    check_equal("ENABLE kept while running", data, 0x5A);

    /* disabled tiles keep their words and counters */
    check_equal("tile 0 kept", m->tile_i[0][0], 2147483647LL);
    check_equal("tile 2 kept", m->tile_q[2][2], 77);
    check_equal("tile 5 kept", m->tile_i[5][5], 0);
    check_equal("tile 1 updated", m->tile_i[1][1], 2147483647LL);
    check_equal("tile 3 updated", m->tile_q[3][3], r->tile_q[3][3]);
    check_equal("tile 4 updated", m->tile_i[4][4], 1 + 3 + 5 + 7);
    frg_apb_read(m, FRG_REG_SATS(0), &data);
    check_equal("SATS 0 disabled", data, 0);
    frg_apb_read(m, FRG_REG_SATS(1), &data);
    check_equal("SATS 1 enabled", data, 4);
    frg_apb_read(m, FRG_REG_DROPS(6), &data);
    check_equal("DROPS 6 enabled", data, 4);
    frg_apb_read(m, FRG_REG_DROPS(7), &data);
    check_equal("DROPS 7 disabled", data, 0);

    /* phasors and coordinates of a disabled facet still advance */
    for (f = 0; f < FRG_FACETS; f++) {
        check_equal("phasor advanced", m->state[f].phasor[0].re, r->state[f].phasor[0].re);
        check_equal("phasor advanced", m->state[f].phasor[1].im, r->state[f].phasor[1].im);
        check_equal("coordinate advanced", m->state[f].u, r->state[f].u);
    }

    /* a drain sends and clears disabled tiles too */
    frg_apb_write(m, FRG_REG_CTRL, FRG_CTRL_PAUSE | FRG_CTRL_DRAIN);
    check_equal("ENABLE while draining", frg_apb_write(m, FRG_REG_ENABLE, 0xFF), 1);
    check_equal("drain", frg_drain(m, drained), 0);
    check_equal("disabled tile 0 drained", drained[0][0], 0x7FFFFFFF);
    check_equal("disabled tile 2 drained", drained[5][1], 77);
    check_equal("disabled tile cleared", m->tile_i[0][0] | m->tile_q[2][2], 0);
    frg_apb_read(m, FRG_REG_ENABLE, &data);
    check_equal("ENABLE kept across the drain", data, 0x5A);

    /* counters keep their values and clear under the write rule */
    m->facet[7].drops = FRG_COUNTER_MAX;
    check_equal("DROPS write while not settled", frg_apb_write(m, FRG_REG_DROPS(7), 0), 1);
    frg_apb_read(m, FRG_REG_DROPS(7), &data);
    check_equal("DROPS 7 saturated kept", data, FRG_COUNTER_MAX);
    frg_settle(m);
    check_equal("DROPS write settled", frg_apb_write(m, FRG_REG_DROPS(7), 0), 0);
    frg_apb_read(m, FRG_REG_DROPS(7), &data);
    check_equal("DROPS 7 cleared", data, 0);

    /* only rst_n returns ENABLE to all facets */
    frg_reset(m);
    frg_apb_read(m, FRG_REG_ENABLE, &data);
    check_equal("ENABLE after rst_n", data, FRG_ENABLE_ALL);
}

/* ----------------------------------------------------------------------------
 * Clear on request
 * ---------------------------------------------------------------------------- */

static void fill_words(frg_model *m)
{
    int f;
    unsigned n;

    for (f = 0; f < FRG_FACETS; f++) {
        for (n = 0; n < FRG_TILE_WORDS; n += 5) {
            m->tile_i[f][n] = (int32_t)(n + 1u);
            m->tile_q[f][n] = -(int32_t)(n + 1u);
        }
    }
}

static int tiles_zero(const frg_model *m)
{
    int f;
    unsigned n;

    for (f = 0; f < FRG_FACETS; f++)
        for (n = 0; n < FRG_TILE_WORDS; n++)
            if (m->tile_i[f][n] != 0 || m->tile_q[f][n] != 0)
                return 0;
    return 1;
}

static void test_clear(void)
{
    frg_model *m = &model;
    frg_model *r = &reference;
    uint32_t data;
    int f;

    /* paused and idle: the clear starts and leaves the registers */
    frg_reset(m);
    check_equal("CLEAR before a poll", frg_apb_write(m, FRG_REG_CTRL, FRG_CTRL_PAUSE | FRG_CTRL_CLEAR), -1);
    check_equal("no clear before a poll", m->clearing, 0);
    frg_settle(m);
    frg_apb_write(m, FRG_REG_RATIO, 0x123456u);
    frg_apb_write(m, FRG_REG_ENABLE, 0x3Cu);
    frg_apb_write(m, FRG_REG_M(2, 1, 0), 0x00ABCDu);
    fill_words(m);
    m->facet[4].drops = 9;
    m->facet[5].sats = 7;
    m->baselines = 33;
    check_equal("clear starts", frg_clear_starts(m), 1);
    check_equal("CLEAR write", frg_apb_write(m, FRG_REG_CTRL, FRG_CTRL_PAUSE | FRG_CTRL_CLEAR), 0);
    check_equal("tiles cleared", tiles_zero(m), 1);
    check_equal("word 0 cleared", m->tile_i[0][0] | m->tile_q[7][0], 0);
    frg_apb_read(m, FRG_REG_STATUS, &data);
    check_equal("STATUS during the clear", data, (33u << 8) | FRG_STATUS_BUSY | FRG_STATUS_PAUSED);
    frg_apb_read(m, FRG_REG_CTRL, &data);
    check_equal("CTRL during the clear", data, FRG_CTRL_PAUSE);
    check_equal("RATIO during the clear", frg_apb_write(m, FRG_REG_RATIO, 1), 1);
    check_equal("ENABLE during the clear", frg_apb_write(m, FRG_REG_ENABLE, 0xFF), 1);
    check_equal("DROPS during the clear", frg_apb_write(m, FRG_REG_DROPS(4), 0), 1);
    check_equal("CLEAR during the clear", frg_clear_starts(m), 0);
    frg_clear_end(m);
    frg_apb_read(m, FRG_REG_STATUS, &data);
    check_equal("STATUS after the clear", data, (33u << 8) | FRG_STATUS_IDLE | FRG_STATUS_PAUSED);
    frg_apb_read(m, FRG_REG_RATIO, &data);
    check_equal("RATIO kept", data, 0x123456);
    frg_apb_read(m, FRG_REG_ENABLE, &data);
    check_equal("ENABLE kept", data, 0x3C);
    frg_apb_read(m, FRG_REG_M(2, 1, 0), &data);
    check_equal("M kept", data, 0xABCD);
    frg_apb_read(m, FRG_REG_DROPS(4), &data);
    check_equal("DROPS kept", data, 9);
    frg_apb_read(m, FRG_REG_SATS(5), &data);
    check_equal("SATS kept", data, 7);
    check_equal("RATIO right after the clear", frg_apb_write(m, FRG_REG_RATIO, 0x654321u), 0);

    /* not paused, or a baseline open: ignored, PAUSE and DRAIN act */
    frg_apb_write(m, FRG_REG_CTRL, 0);
    fill_words(m);
    check_equal("clear while running", frg_clear_starts(m), 0);
    check_equal("CLEAR and PAUSE running", frg_apb_write(m, FRG_REG_CTRL, FRG_CTRL_PAUSE | FRG_CTRL_CLEAR), 0);
    check_equal("tiles kept", m->tile_i[0][5], 6);
    frg_apb_read(m, FRG_REG_CTRL, &data);
    check_equal("PAUSE acted", data, FRG_CTRL_PAUSE);
    frg_apb_write(m, FRG_REG_CTRL, 0);
    send(m, 1, 0, 0, 0, 0, 0);
    send(m, 0, 0, 0, 0, 0, 0);
    frg_apb_write(m, FRG_REG_CTRL, FRG_CTRL_PAUSE);
    check_equal("clear with a baseline open", frg_clear_starts(m), 0);
    send(m, 0, 1, 0, 0, 0, 0);
    frg_settle(m);
    frg_apb_write(m, FRG_REG_CTRL, FRG_CTRL_PAUSE | FRG_CTRL_DRAIN);
    check_equal("clear with a drain pending", frg_clear_starts(m), 0);
    check_equal("CLEAR with a drain pending", frg_apb_write(m, FRG_REG_CTRL, FRG_CTRL_PAUSE | FRG_CTRL_CLEAR), 0);
    check_equal("drain without a clear", frg_drain(m, drained), 0);
    check_equal("drained data kept", drained[10][0], 6);

    /* CLEAR with DRAIN sends zeros */
    frg_settle(m);
    fill_words(m);
    frg_apb_write(m, FRG_REG_CTRL, FRG_CTRL_PAUSE | FRG_CTRL_DRAIN | FRG_CTRL_CLEAR);
    frg_apb_read(m, FRG_REG_CTRL, &data);
    check_equal("CTRL with the clear and drain pending", data, FRG_CTRL_PAUSE | FRG_CTRL_DRAIN);
    check_equal("drain after the clear", frg_drain(m, drained), 0);
    check_equal("drain beat 0 zero", drained[0][0] | drained[0][1] | drained[1][2] | drained[513][3], 0);
    check_equal("clear over after the drain", m->clearing, 0);

    /* the pause cleared by the same write: held beats wait for the end */
    frg_reset(m);
    frg_reset(r);
    frg_settle(m);
    frg_settle(r);
    for (f = 0; f < FRG_FACETS; f++) {
        frg_apb_write(m, FRG_REG_ORIGIN(f), (uint32_t)frg_wrap(-f, 12));
        frg_apb_write(r, FRG_REG_ORIGIN(f), (uint32_t)frg_wrap(-f, 12));
    }
    fill_words(m);
    send(m, 1, 0, 0, 0, 0, 0);
    send(m, 0, 1, 0x00020001u, 0x00040003u, 0x00060005u, 0x00080007u);
    frg_settle(m);
    check_equal("held beats", m->queue_length, 2);
    check_equal("CLEAR clearing PAUSE", frg_apb_write(m, FRG_REG_CTRL, FRG_CTRL_CLEAR), 0);
    check_equal("beats held by the clear", m->queue_length, 2);
    frg_apb_read(m, FRG_REG_STATUS, &data);
    check_equal("no baseline during the clear", data, FRG_STATUS_BUSY);
    frg_clear_end(m);
    check_equal("beats released", m->queue_length, 0);
    frg_apb_read(m, FRG_REG_STATUS, &data);
    check_equal("baseline after the clear", data, (1u << 8) | FRG_STATUS_IDLE);
    frg_apb_write(r, FRG_REG_CTRL, 0);
    send(r, 1, 0, 0, 0, 0, 0);
    send(r, 0, 1, 0x00020001u, 0x00040003u, 0x00060005u, 0x00080007u);
    check_equal("gridded onto zero", m->tile_i[4][4], r->tile_i[4][4]);
    check_equal("gridded onto zero", m->tile_q[7][7], r->tile_q[7][7]);
    check_equal("only the new baseline", m->tile_i[0][5], 0);

    /* a beat ends the clear, since the input is not ready during it */
    frg_apb_write(m, FRG_REG_CTRL, FRG_CTRL_PAUSE);
    frg_settle(m);
    frg_apb_write(m, FRG_REG_CTRL, FRG_CTRL_PAUSE | FRG_CTRL_CLEAR);
    send(m, 1, 0, 0, 0, 0, 0);
    check_equal("clear over at a beat", m->clearing, 0);

    /* rst_n ends the clear */
    frg_settle(m);
    frg_apb_write(m, FRG_REG_CTRL, FRG_CTRL_PAUSE | FRG_CTRL_CLEAR);
    frg_reset(m);
    check_equal("clear over at rst_n", m->clearing, 0);
    frg_apb_read(m, FRG_REG_CTRL, &data);
    check_equal("CTRL after rst_n", data, FRG_CTRL_PAUSE);
}

int main(void)
{
    test_rounding();
    test_cordic();
    test_geometry();
    test_registers();
    test_gridding();
    test_saturation();
    test_enable();
    test_clear();

    printf("model: %u passed, %u failed\n", passed, failed);
    return failed == 0 ? 0 : 1;
}
