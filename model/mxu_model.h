/* Rodna-MXU arithmetic reference model */
#ifndef MXU_MODEL_H
#define MXU_MODEL_H

#include <stdint.h>

#ifndef MXU_MAC_COLS
#error "MXU_MAC_COLS comes from rtl/mxu_pkg.sv through model/model.mk"
#endif

/* Sizes */
#define MXU_ROWS 8
#define MXU_TILE_COLS 4
#define MXU_COLS (MXU_TILE_COLS * MXU_MAC_COLS)
#define MXU_GUARD 3

#define MXU_ACC_MAX 8388607
#define MXU_ACC_MIN (-8388608)

/* Beat widths in bits and in bytes */
#define MXU_A_BITS (21 * MXU_ROWS)
#define MXU_B_BITS (16 * MXU_COLS + 5)
#define MXU_RES_BITS (32 * MXU_COLS + 6)
#define MXU_A_BYTES ((MXU_A_BITS + 7) / 8)
#define MXU_B_BYTES ((MXU_B_BITS + 7) / 8)
#define MXU_RES_BYTES ((MXU_RES_BITS + 7) / 8)

/* Shift code fields */
#define MXU_SHIFT_TARGET 0x10
#define MXU_SHIFT_FLUSH 0x08
#define MXU_SHIFT_AMOUNT 0x07

struct mxu_a_beat {
    int8_t i[MXU_ROWS];
    int8_t q[MXU_ROWS];
    uint8_t exponent[MXU_ROWS];
};

struct mxu_b_beat {
    int8_t i[MXU_COLS];
    int8_t q[MXU_COLS];
    uint8_t exponent;
};

struct mxu_row {
    int16_t i[MXU_COLS];
    int16_t q[MXU_COLS];
    uint8_t exponent;
    uint8_t saturated;
};

struct mxu_state {
    int32_t acc_i[MXU_ROWS][MXU_COLS];
    int32_t acc_q[MXU_ROWS][MXU_COLS];
    uint8_t row_exponent[MXU_ROWS];
    uint8_t saturated[MXU_ROWS];
};

/* State after a core reset */
void mxu_reset(struct mxu_state *state);

/* One rank-1 update; first is nonzero for the first update of a pass */
void mxu_update(struct mxu_state *state, const struct mxu_a_beat *a,
                const struct mxu_b_beat *b, int first);

/* Drain of one row at the end of a pass */
void mxu_drain(const struct mxu_state *state, int row, struct mxu_row *out);

/* Arithmetic steps */
void mxu_product(int aI, int aQ, int bI, int bQ, int32_t *pI, int32_t *pQ);
unsigned mxu_shift_code(int first, unsigned product_exponent,
                        unsigned row_exponent);
int32_t mxu_accumulate(int32_t acc, int32_t product, unsigned code,
                       int *saturated);
int32_t mxu_shift_right(int32_t value, unsigned amount);
int mxu_rsb(int32_t value);

/*
 * Renormalization of one row of 2 * MXU_COLS values ordered
 * I0, Q0, I1, Q1 and so on. Returns E.
 */
unsigned mxu_renorm(const int32_t *values, unsigned row_exponent,
                    int16_t *out);
unsigned mxu_renorm_two_level(const int32_t *values, unsigned row_exponent,
                              int16_t *out);

/* Beats and rows as little-endian bit vectors */
void mxu_pack_a(const struct mxu_a_beat *a, uint8_t *bits);
void mxu_unpack_a(const uint8_t *bits, struct mxu_a_beat *a);
void mxu_pack_b(const struct mxu_b_beat *b, uint8_t *bits);
void mxu_unpack_b(const uint8_t *bits, struct mxu_b_beat *b);
void mxu_pack_row(const struct mxu_row *row, uint8_t *bits);
void mxu_unpack_row(const uint8_t *bits, struct mxu_row *row);

#endif
