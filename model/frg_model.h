/* ============================================================================
 * frg_model.h
 * Bit-exact transaction model of frg_slice
 * ============================================================================ */

#ifndef FRG_MODEL_H
#define FRG_MODEL_H

#include <stdint.h>

/* ----------------------------------------------------------------------------
 * Sizes
 * ---------------------------------------------------------------------------- */

#define FRG_FACETS          8
#define FRG_TILE_SIDE       16
#define FRG_TILE_WORDS      256
#define FRG_DRAIN_BEATS     1024
#define FRG_MAX_DATA_BEATS  1024
#define FRG_RESEED_CHANNELS 32
#define FRG_QUEUE_BEATS     4096

/* ----------------------------------------------------------------------------
 * Register map
 * ---------------------------------------------------------------------------- */

#define FRG_REG_ID            0x000u
#define FRG_REG_CTRL          0x004u
#define FRG_REG_STATUS        0x008u
#define FRG_REG_RATIO         0x00Cu
#define FRG_REG_ENABLE        0x014u
#define FRG_REG_FACET(f)      (0x100u + 64u * (uint32_t)(f))
#define FRG_REG_M(f, r, k)    (FRG_REG_FACET(f) + 4u * (3u * (uint32_t)(r) + (uint32_t)(k)))
#define FRG_REG_ORIGIN(f)     (FRG_REG_FACET(f) + 0x24u)
#define FRG_REG_DROPS(f)      (FRG_REG_FACET(f) + 0x28u)
#define FRG_REG_SATS(f)       (FRG_REG_FACET(f) + 0x2Cu)

#define FRG_CTRL_PAUSE        0x1u
#define FRG_CTRL_DRAIN        0x2u
#define FRG_CTRL_CLEAR        0x4u
#define FRG_STATUS_BUSY       0x1u
#define FRG_STATUS_IDLE       0x2u
#define FRG_STATUS_PAUSED     0x4u
#define FRG_ENABLE_ALL        0xFFu

/* The lane count in ID[7:0] belongs to the RTL build, so the model reads it
   as 0 and comparisons mask it with FRG_ID_MASK. */
#define FRG_ID_VALUE          0x46520800u
#define FRG_ID_MASK           0xFFFFFF00u

#define FRG_COUNTER_MAX       65535u

/* ----------------------------------------------------------------------------
 * Types
 * ---------------------------------------------------------------------------- */

/* Real part (I or cosine) and imaginary part (Q or sine) */
typedef struct {
    int32_t re;
    int32_t im;
} frg_complex;

typedef struct {
    uint32_t data[4];
    int header;
    int last;
} frg_beat;

typedef struct {
    uint32_t u0;
    uint32_t v0;
    uint32_t du;
    uint32_t dv;
    uint32_t phi0;
    uint32_t dphi;
} frg_geometry_out;

typedef struct {
    uint32_t coeff[3][3];
    uint32_t origin;
    uint32_t drops;
    uint32_t sats;
} frg_facet_regs;

typedef struct {
    frg_complex phasor[2];
    frg_complex step;
    uint32_t u;
    uint32_t v;
    uint32_t du;
    uint32_t dv;
    uint32_t phi0;
    uint32_t dphi;
} frg_facet_state;

typedef struct {
    /* registers */
    uint32_t ratio;
    uint32_t enable;
    int pause;
    int drain_pending;
    uint32_t baselines;
    frg_facet_regs facet[FRG_FACETS];

    /* set by a STATUS poll that saw PAUSED and IDLE, cleared by any event
       after which the slice may be busy again */
    int settled;

    /* a clear on request has started and nothing has yet waited for its end */
    int clearing;

    /* tiles */
    int32_t tile_i[FRG_FACETS][FRG_TILE_WORDS];
    int32_t tile_q[FRG_FACETS][FRG_TILE_WORDS];

    /* framing */
    int open;
    int started;
    int32_t header[3];
    uint32_t data_beats;
    frg_facet_state state[FRG_FACETS];

    /* beats held while paused or while a drain is pending */
    frg_beat queue[FRG_QUEUE_BEATS];
    uint32_t queue_length;

    /* visibility channels gridded since reset */
    uint64_t channels;
} frg_model;

/* ----------------------------------------------------------------------------
 * Numerics
 * ---------------------------------------------------------------------------- */

int64_t  frg_asr(int64_t x, unsigned shift);
int64_t  frg_rne(int64_t x, unsigned shift);
int64_t  frg_sat(int64_t x, unsigned bits);
int64_t  frg_sext(uint64_t x, unsigned bits);
uint64_t frg_wrap(int64_t x, unsigned bits);

frg_complex frg_cordic(uint32_t angle);
frg_complex frg_advance(frg_complex phasor, frg_complex step);
frg_complex frg_rotate(frg_complex visibility, frg_complex phasor);
void        frg_geometry(const frg_facet_regs *facet, uint32_t ratio,
                         const int32_t uvw[3], frg_geometry_out *out);

/* ----------------------------------------------------------------------------
 * Transactions
 *
 * Functions that return int give 0 on success. frg_apb_write and
 * frg_apb_read return the expected apb_pslverr. The others return -1 when
 * the requested operation has no outcome that the model can predict, and so
 * does frg_apb_write for a CTRL write with CLEAR that finds the slice paused
 * before a poll has shown it idle. frg_clear_starts gives 1 when such a
 * write now starts a clear, 0 when it is ignored and -1 when that is not
 * known.
 * ---------------------------------------------------------------------------- */

void     frg_reset(frg_model *m);
int      frg_stream(frg_model *m, const frg_beat *beat);
int      frg_apb_write(frg_model *m, uint32_t address, uint32_t data);
int      frg_apb_read(const frg_model *m, uint32_t address, uint32_t *data);
uint32_t frg_status(const frg_model *m);
int      frg_settle(frg_model *m);
int      frg_drain(frg_model *m, uint32_t beats[FRG_DRAIN_BEATS][4]);
int      frg_clear_starts(const frg_model *m);
void     frg_clear_end(frg_model *m);

#endif
