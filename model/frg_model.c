/* ============================================================================
 * frg_model.c
 * Bit-exact transaction model of frg_slice
 * ============================================================================ */

#include "frg_model.h"

#include <string.h>

/* ----------------------------------------------------------------------------
 * Numerics
 * ---------------------------------------------------------------------------- */

int64_t frg_asr(int64_t x, unsigned shift)
{
    if (x >= 0)
        return x >> shift;
    return -1 - ((-1 - x) >> shift);
}

int64_t frg_rne(int64_t x, unsigned shift)
{
    uint64_t fraction_mask = ((uint64_t)1 << shift) - 1u;
    uint64_t half = (uint64_t)1 << (shift - 1u);
    int64_t quotient = frg_asr(x, shift);
    uint64_t fraction = (uint64_t)x & fraction_mask;

    if (fraction > half || (fraction == half && quotient % 2 != 0))
        quotient += 1;
    return quotient;
}

int64_t frg_sat(int64_t x, unsigned bits)
{
    int64_t high = ((int64_t)1 << (bits - 1u)) - 1;
    int64_t low = -high - 1;

    if (x > high)
        return high;
    if (x < low)
        return low;
    return x;
}

int64_t frg_sext(uint64_t x, unsigned bits)
{
    uint64_t sign = (uint64_t)1 << (bits - 1u);
    uint64_t field = x & ((sign << 1) - 1u);

    return (int64_t)(field ^ sign) - (int64_t)sign;
}

uint64_t frg_wrap(int64_t x, unsigned bits)
{
    return (uint64_t)x & (((uint64_t)1 << bits) - 1u);
}

/* ----------------------------------------------------------------------------
 * CORDIC
 * ---------------------------------------------------------------------------- */

static const int32_t cordic_angle[16] = {
    2097152, 1238021, 654136, 332050, 166669, 83416, 41718, 20860,
    10430,   5215,    2608,   1304,   652,    326,   163,   81
};

#define CORDIC_GAIN 159188

frg_complex frg_cordic(uint32_t angle)
{
    uint32_t quadrant = ((angle + 0x20000000u) >> 30) & 3u;
    int64_t z = frg_asr(frg_sext(angle - (quadrant << 30), 32), 8);
    int64_t x = CORDIC_GAIN;
    int64_t y = 0;
    int64_t c, s;
    frg_complex result;
    unsigned i;

    /* rotations */
    for (i = 0; i < 16; i++) {
        int64_t x_shifted = frg_asr(x, i);
        int64_t y_shifted = frg_asr(y, i);

        if (z >= 0) {
            x = x - y_shifted;
            y = y + x_shifted;
            z = z - cordic_angle[i];
        } else {
            x = x + y_shifted;
            y = y - x_shifted;
            z = z + cordic_angle[i];
        }
        x = frg_sext(frg_wrap(x, 20), 20);
        y = frg_sext(frg_wrap(y, 20), 20);
    }

    /* quadrant */
    switch (quadrant) {
    case 0:  c = x;  s = y;  break;
    case 1:  c = -y; s = x;  break;
    case 2:  c = -x; s = -y; break;
    default: c = y;  s = -x; break;
    }

    result.re = (int32_t)frg_sat(frg_asr(c + 8, 4), 16);
    result.im = (int32_t)frg_sat(frg_asr(s + 8, 4), 16);
    return result;
}

/* ----------------------------------------------------------------------------
 * Lane arithmetic
 * ---------------------------------------------------------------------------- */

frg_complex frg_advance(frg_complex phasor, frg_complex step)
{
    int64_t pr = phasor.re, pi = phasor.im;
    int64_t sr = step.re, si = step.im;
    frg_complex next;

    next.re = (int32_t)frg_sat(frg_rne(pr * sr - pi * si, 14), 16);
    next.im = (int32_t)frg_sat(frg_rne(pr * si + pi * sr, 14), 16);
    return next;
}

frg_complex frg_rotate(frg_complex visibility, frg_complex phasor)
{
    int64_t vi = visibility.re, vq = visibility.im;
    int64_t pr = phasor.re, pi = phasor.im;
    frg_complex rotated;

    rotated.re = (int32_t)frg_sat(frg_rne(vi * pr - vq * pi, 14), 18);
    rotated.im = (int32_t)frg_sat(frg_rne(vi * pi + vq * pr, 14), 18);
    return rotated;
}

/* ----------------------------------------------------------------------------
 * Geometry
 * ---------------------------------------------------------------------------- */

void frg_geometry(const frg_facet_regs *facet, uint32_t ratio,
                  const int32_t uvw[3], frg_geometry_out *out)
{
    int64_t row_sum[3];
    int64_t origin_u = frg_sext(facet->origin, 12);
    int64_t origin_v = frg_sext(facet->origin >> 12, 12);
    int64_t r = (int64_t)(ratio & 0xFFFFFFu);
    int64_t a_u, a_v, a_p;
    int row, k;

    /* dot products, 50 bits */
    for (row = 0; row < 3; row++) {
        row_sum[row] = 0;
        for (k = 0; k < 3; k++)
            row_sum[row] += frg_sext(facet->coeff[row][k], 24) * (int64_t)uvw[k];
    }

    a_u = frg_asr(row_sum[0], 11);
    a_v = frg_asr(row_sum[1], 11);
    a_p = frg_sext(frg_wrap(row_sum[2], 40), 40);

    /* coordinates, Q12.12 modulo 4,096 cells */
    out->u0 = (uint32_t)frg_wrap(a_u - origin_u * 4096, 24);
    out->v0 = (uint32_t)frg_wrap(a_v - origin_v * 4096, 24);
    out->du = (uint32_t)frg_wrap(frg_asr(a_u * r, 32), 24);
    out->dv = (uint32_t)frg_wrap(frg_asr(a_v * r, 32), 24);

    /* phase, 2^-32 turn */
    out->phi0 = (uint32_t)frg_wrap(a_p * 512, 32);
    out->dphi = (uint32_t)frg_wrap(frg_asr(a_p * r, 23), 32);
}

/* ----------------------------------------------------------------------------
 * Gridding
 * ---------------------------------------------------------------------------- */

static uint32_t counter_add(uint32_t counter)
{
    return counter < FRG_COUNTER_MAX ? counter + 1u : counter;
}

static void start_baseline(frg_model *m)
{
    int f;

    m->started = 1;
    m->baselines = (m->baselines + 1u) & 0xFFFFFFu;

    for (f = 0; f < FRG_FACETS; f++) {
        frg_facet_state *state = &m->state[f];
        frg_geometry_out seed;

        frg_geometry(&m->facet[f], m->ratio, m->header, &seed);
        state->u = seed.u0;
        state->v = seed.v0;
        state->du = seed.du;
        state->dv = seed.dv;
        state->phi0 = seed.phi0;
        state->dphi = seed.dphi;
        state->step = frg_cordic(2u * seed.dphi);
    }
}

static void accumulate(frg_model *m, int f, unsigned word, frg_complex rotated)
{
    int64_t sum_i = (int64_t)m->tile_i[f][word] + rotated.re;
    int64_t sum_q = (int64_t)m->tile_q[f][word] + rotated.im;
    int64_t new_i = frg_sat(sum_i, 32);
    int64_t new_q = frg_sat(sum_q, 32);

    if (new_i != sum_i || new_q != sum_q)
        m->facet[f].sats = counter_add(m->facet[f].sats);
    m->tile_i[f][word] = (int32_t)new_i;
    m->tile_q[f][word] = (int32_t)new_q;
}

static void grid_channel(frg_model *m, uint32_t channel, frg_complex visibility)
{
    int f;

    for (f = 0; f < FRG_FACETS; f++) {
        frg_facet_state *state = &m->state[f];
        frg_complex *phasor = &state->phasor[channel % 2u];
        frg_complex rotated;
        int64_t cu, cv;

        /* re-seed, first set included */
        if (channel % FRG_RESEED_CHANNELS == 0) {
            state->phasor[0] = frg_cordic(state->phi0 + channel * state->dphi);
            state->phasor[1] = frg_cordic(state->phi0 + (channel + 1u) * state->dphi);
        }

        /* phasor */
        rotated = frg_rotate(visibility, *phasor);
        *phasor = frg_advance(*phasor, state->step);

        /* cell, then coordinate step */
        cu = frg_asr(frg_sext(state->u, 24) + 2048, 12);
        cv = frg_asr(frg_sext(state->v, 24) + 2048, 12);
        state->u = (uint32_t)frg_wrap((int64_t)state->u + state->du, 24);
        state->v = (uint32_t)frg_wrap((int64_t)state->v + state->dv, 24);

        /* a disabled facet neither updates nor drops */
        if (!(m->enable & (1u << f)))
            continue;

        /* update or drop */
        if (cu >= 0 && cu < FRG_TILE_SIDE && cv >= 0 && cv < FRG_TILE_SIDE)
            accumulate(m, f, (unsigned)(cv * FRG_TILE_SIDE + cu), rotated);
        else
            m->facet[f].drops = counter_add(m->facet[f].drops);
    }
    m->channels++;
}

/* ----------------------------------------------------------------------------
 * Framing
 * ---------------------------------------------------------------------------- */

static void apply_beat(frg_model *m, const frg_beat *beat)
{
    uint32_t k;

    /* header */
    if (beat->header) {
        m->open = 1;
        m->started = 0;
        m->data_beats = 0;
        m->header[0] = (int32_t)frg_sext(beat->data[0], 24);
        m->header[1] = (int32_t)frg_sext((beat->data[0] >> 24) | (beat->data[1] << 8), 24);
        m->header[2] = (int32_t)frg_sext((beat->data[1] >> 16) | (beat->data[2] << 16), 24);
        return;
    }

    /* data outside a baseline */
    if (!m->open)
        return;

    /* channels */
    if (m->data_beats < FRG_MAX_DATA_BEATS) {
        if (m->data_beats == 0)
            start_baseline(m);
        for (k = 0; k < 4; k++) {
            frg_complex visibility;

            visibility.re = (int32_t)frg_sext(beat->data[k], 16);
            visibility.im = (int32_t)frg_sext(beat->data[k] >> 16, 16);
            grid_channel(m, 4u * m->data_beats + k, visibility);
        }
        m->data_beats++;
    }

    if (beat->last)
        m->open = 0;
}

/* A beat waits while the pause, a drain request or a clear holds the lanes,
   unless it continues a baseline that has already started. */
static int must_hold(const frg_model *m, const frg_beat *beat)
{
    if (!m->pause && !m->drain_pending && !m->clearing)
        return 0;
    return beat->header || !m->open || !m->started;
}

static void release_queue(frg_model *m)
{
    uint32_t taken = 0;

    while (taken < m->queue_length && !must_hold(m, &m->queue[taken])) {
        apply_beat(m, &m->queue[taken]);
        taken++;
    }
    if (taken > 0) {
        memmove(m->queue, m->queue + taken,
                (m->queue_length - taken) * sizeof m->queue[0]);
        m->queue_length -= taken;
    }
}

/* ----------------------------------------------------------------------------
 * Transactions
 * ---------------------------------------------------------------------------- */

void frg_reset(frg_model *m)
{
    memset(m, 0, sizeof *m);
    m->pause = 1;
    m->enable = FRG_ENABLE_ALL;
}

/* The input is not ready during a clear, so a beat that arrives finds it
   over. */
int frg_stream(frg_model *m, const frg_beat *beat)
{
    if (m->clearing)
        frg_clear_end(m);
    m->settled = 0;

    if (m->queue_length > 0 || must_hold(m, beat)) {
        if (m->queue_length == FRG_QUEUE_BEATS)
            return -1;
        m->queue[m->queue_length++] = *beat;
        return 0;
    }
    apply_beat(m, beat);
    return 0;
}

uint32_t frg_status(const frg_model *m)
{
    int running = m->open && m->started;
    uint32_t status = m->baselines << 8;

    if (m->drain_pending || m->clearing)
        status |= FRG_STATUS_BUSY;
    if (!running && !m->drain_pending && !m->clearing)
        status |= FRG_STATUS_IDLE;
    if (m->pause && !running)
        status |= FRG_STATUS_PAUSED;
    return status;
}

int frg_settle(frg_model *m)
{
    uint32_t wanted = FRG_STATUS_PAUSED | FRG_STATUS_IDLE;

    if (m->clearing)
        frg_clear_end(m);
    if ((frg_status(m) & wanted) != wanted)
        return -1;
    m->settled = 1;
    return 0;
}

/* ----------------------------------------------------------------------------
 * Clear on request
 * ---------------------------------------------------------------------------- */

/* Paused and idle as STATUS shows them when the write is taken. With the
   pause in effect and no baseline open, the lanes, tiles and geometry unit
   may still be busy until a poll has seen IDLE. */
int frg_clear_starts(const frg_model *m)
{
    uint32_t wanted = FRG_STATUS_PAUSED | FRG_STATUS_IDLE;

    if ((frg_status(m) & wanted) != wanted)
        return 0;
    return m->settled ? 1 : -1;
}

static void start_clear(frg_model *m)
{
    memset(m->tile_i, 0, sizeof m->tile_i);
    memset(m->tile_q, 0, sizeof m->tile_q);
    m->clearing = 1;
    m->settled = 0;
}

/* Nothing starts during a clear, so the slice is idle again at its end and
   still paused unless a CTRL write cleared the pause meanwhile. */
void frg_clear_end(frg_model *m)
{
    if (!m->clearing)
        return;
    m->clearing = 0;
    m->settled = m->pause && !m->drain_pending;
    release_queue(m);
}

static int facet_field(uint32_t address, int *facet, uint32_t *offset)
{
    if (address < FRG_REG_FACET(0) || address >= FRG_REG_FACET(FRG_FACETS))
        return 0;
    *facet = (int)((address - FRG_REG_FACET(0)) / 64u);
    *offset = (address - FRG_REG_FACET(0)) % 64u;
    return *offset <= 0x2Cu;
}

int frg_apb_write(frg_model *m, uint32_t address, uint32_t data)
{
    int facet;
    uint32_t offset;
    int table_open = m->pause && m->settled && !m->drain_pending && !m->clearing;

    address &= 0xFFCu;

    /* control */
    if (address == FRG_REG_CTRL) {
        int was_paused = m->pause;

        /* CLEAR is judged on the state before the write's other fields act */
        if (data & FRG_CTRL_CLEAR) {
            int starts = frg_clear_starts(m);

            if (starts < 0)
                return -1;
            if (starts)
                start_clear(m);
        }

        m->pause = (data & FRG_CTRL_PAUSE) != 0;
        if (data & FRG_CTRL_DRAIN) {
            m->drain_pending = 1;
            m->settled = 0;
        }
        if (was_paused && !m->pause)
            m->settled = 0;
        release_queue(m);
        return 0;
    }

    /* facet table, step ratio and enable */
    if (address == FRG_REG_RATIO) {
        if (!table_open)
            return 1;
        m->ratio = data & 0xFFFFFFu;
        return 0;
    }
    if (address == FRG_REG_ENABLE) {
        if (!table_open)
            return 1;
        m->enable = data & FRG_ENABLE_ALL;
        return 0;
    }
    if (facet_field(address, &facet, &offset)) {
        frg_facet_regs *regs = &m->facet[facet];

        if (!table_open)
            return 1;
        if (offset < 0x24u)
            regs->coeff[offset / 12u][(offset / 4u) % 3u] = data & 0xFFFFFFu;
        else if (offset == 0x24u)
            regs->origin = data & 0xFFFFFFu;
        else if (offset == 0x28u)
            regs->drops = 0;
        else
            regs->sats = 0;
        return 0;
    }

    /* read-only or unmapped */
    return 1;
}

int frg_apb_read(const frg_model *m, uint32_t address, uint32_t *data)
{
    int facet;
    uint32_t offset;

    address &= 0xFFCu;
    *data = 0;

    switch (address) {
    case FRG_REG_ID:
        *data = FRG_ID_VALUE;
        return 0;
    case FRG_REG_CTRL:
        *data = (m->pause ? FRG_CTRL_PAUSE : 0u) | (m->drain_pending ? FRG_CTRL_DRAIN : 0u);
        return 0;
    case FRG_REG_STATUS:
        *data = frg_status(m);
        return 0;
    case FRG_REG_RATIO:
        *data = m->ratio;
        return 0;
    case FRG_REG_ENABLE:
        *data = m->enable;
        return 0;
    default:
        break;
    }

    if (facet_field(address, &facet, &offset)) {
        const frg_facet_regs *regs = &m->facet[facet];

        if (offset < 0x24u)
            *data = regs->coeff[offset / 12u][(offset / 4u) % 3u];
        else if (offset == 0x24u)
            *data = regs->origin;
        else if (offset == 0x28u)
            *data = regs->drops;
        else
            *data = regs->sats;
        return 0;
    }
    return 1;
}

/* Beat n carries word k of tiles a and a + 1. */
int frg_drain(frg_model *m, uint32_t beats[FRG_DRAIN_BEATS][4])
{
    unsigned n;

    if (m->clearing)
        frg_clear_end(m);

    /* beats held by the request start after the drain */
    if (!m->drain_pending || (m->open && m->started))
        return -1;

    for (n = 0; n < FRG_DRAIN_BEATS; n++) {
        unsigned group = n / 512u;
        unsigned pair = n % 2u;
        unsigned word = (n / 2u) % 256u;
        unsigned tile = 4u * group + 2u * pair;

        beats[n][0] = (uint32_t)m->tile_i[tile][word];
        beats[n][1] = (uint32_t)m->tile_q[tile][word];
        beats[n][2] = (uint32_t)m->tile_i[tile + 1u][word];
        beats[n][3] = (uint32_t)m->tile_q[tile + 1u][word];
    }

    memset(m->tile_i, 0, sizeof m->tile_i);
    memset(m->tile_q, 0, sizeof m->tile_q);
    m->drain_pending = 0;
    m->settled = 0;
    release_queue(m);
    return 0;
}
