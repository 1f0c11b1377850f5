/* Rodna-MXU arithmetic reference model */
#include <string.h>

#include "mxu_model.h"

/* Bit vector access */

static void put_bits(uint8_t *bits, unsigned low, unsigned width, uint32_t value)
{
    for (unsigned k = 0; k < width; k++) {
        unsigned position = low + k;
        uint8_t mask = (uint8_t)(1u << (position % 8));

        if ((value >> k) & 1u)
            bits[position / 8] |= mask;
        else
            bits[position / 8] &= (uint8_t)~mask;
    }
}

static uint32_t get_bits(const uint8_t *bits, unsigned low, unsigned width)
{
    uint32_t value = 0;

    for (unsigned k = 0; k < width; k++) {
        unsigned position = low + k;

        value |= (uint32_t)((bits[position / 8] >> (position % 8)) & 1u) << k;
    }
    return value;
}

static int32_t sign_extend(uint32_t value, unsigned width)
{
    uint32_t sign = 1u << (width - 1);

    value &= (sign << 1) - 1u;
    return (int32_t)(value ^ sign) - (int32_t)sign;
}

/* Arithmetic */

void mxu_product(int aI, int aQ, int bI, int bQ, int32_t *pI, int32_t *pQ)
{
    *pI = aI * bI - aQ * bQ;
    *pQ = aI * bQ + aQ * bI;
}

unsigned mxu_shift_code(int first, unsigned product_exponent,
                        unsigned row_exponent)
{
    unsigned difference;
    unsigned code;

    if (first)
        return MXU_SHIFT_TARGET | MXU_SHIFT_FLUSH;

    if (product_exponent > row_exponent) {
        difference = product_exponent - row_exponent;
        code = MXU_SHIFT_TARGET;
    } else {
        difference = row_exponent - product_exponent;
        code = 0;
    }

    if (difference >= 8)
        code |= MXU_SHIFT_FLUSH;
    else
        code |= difference;
    return code;
}

/* Floor division by a power of two, without relying on the compiler's >> */
int32_t mxu_shift_right(int32_t value, unsigned amount)
{
    if (value >= 0)
        return value >> amount;
    return -1 - ((-1 - value) >> amount);
}

int32_t mxu_accumulate(int32_t acc, int32_t product, unsigned code,
                       int *saturated)
{
    int32_t x = product * (1 << MXU_GUARD);
    unsigned amount = code & MXU_SHIFT_AMOUNT;
    int flush = (code & MXU_SHIFT_FLUSH) != 0;
    int32_t a;
    int32_t b;
    int32_t sum;

    if (code & MXU_SHIFT_TARGET) {
        a = flush ? 0 : mxu_shift_right(acc, amount);
        b = x;
    } else {
        a = acc;
        b = flush ? 0 : mxu_shift_right(x, amount);
    }

    sum = a + b;
    if (sum > MXU_ACC_MAX) {
        *saturated = 1;
        return MXU_ACC_MAX;
    }
    if (sum < MXU_ACC_MIN) {
        *saturated = 1;
        return MXU_ACC_MIN;
    }
    return sum;
}

int mxu_rsb(int32_t value)
{
    uint32_t bits = (uint32_t)value & 0xFFFFFFu;
    unsigned sign = (bits >> 23) & 1u;
    int count = 0;

    for (int position = 22; position >= 0; position--) {
        if (((bits >> position) & 1u) != sign)
            break;
        count++;
    }
    return count;
}

/* Bits 23..8 of value << shift, as a signed 16-bit number */
static int16_t upper_bits(int32_t value, unsigned shift)
{
    uint32_t shifted = ((uint32_t)value << shift) & 0xFFFFFFu;

    return (int16_t)sign_extend(shifted >> 8, 16);
}

/* Renormalization */

unsigned mxu_renorm(const int32_t *values, unsigned row_exponent,
                    int16_t *out)
{
    unsigned minimum = 23;
    unsigned shift;

    for (int k = 0; k < 2 * MXU_COLS; k++) {
        unsigned count = (unsigned)mxu_rsb(values[k]);

        if (count < minimum)
            minimum = count;
    }

#ifdef MXU_FAULT_RENORM
    /* Deliberate fault for make model-fault: the R_i + 1 limit is dropped */
    shift = minimum;
#else
    shift = minimum < row_exponent + 1 ? minimum : row_exponent + 1;
#endif

    for (int k = 0; k < 2 * MXU_COLS; k++)
        out[k] = upper_bits(values[k], shift);
    return (row_exponent + 1 - shift) & 0x3Fu;
}

unsigned mxu_renorm_two_level(const int32_t *values, unsigned row_exponent,
                              int16_t *out)
{
    const int group = 2 * MXU_MAC_COLS;
    unsigned tile_count[MXU_TILE_COLS];
    int16_t tile_out[2 * MXU_COLS];
    unsigned minimum = 23;
    unsigned shift;

    /* Tile level */
    for (int tile = 0; tile < MXU_TILE_COLS; tile++) {
        const int32_t *local = values + tile * group;
        unsigned count = 23;

        for (int k = 0; k < group; k++) {
            unsigned local_count = (unsigned)mxu_rsb(local[k]);

            if (local_count < count)
                count = local_count;
        }
        tile_count[tile] = count;
        for (int k = 0; k < group; k++)
            tile_out[tile * group + k] = upper_bits(local[k], count);
    }

    /* Top level */
    for (int tile = 0; tile < MXU_TILE_COLS; tile++)
        if (tile_count[tile] < minimum)
            minimum = tile_count[tile];
    shift = minimum < row_exponent + 1 ? minimum : row_exponent + 1;

    for (int tile = 0; tile < MXU_TILE_COLS; tile++)
        for (int k = 0; k < group; k++) {
            int index = tile * group + k;

            out[index] = (int16_t)mxu_shift_right(tile_out[index],
                                                  tile_count[tile] - shift);
        }
    return (row_exponent + 1 - shift) & 0x3Fu;
}

/* Update and drain */

void mxu_reset(struct mxu_state *state)
{
    memset(state, 0, sizeof(*state));
}

void mxu_update(struct mxu_state *state, const struct mxu_a_beat *a,
                const struct mxu_b_beat *b, int first)
{
    for (int row = 0; row < MXU_ROWS; row++) {
        unsigned product_exponent = (unsigned)a->exponent[row] + b->exponent;
        unsigned code = mxu_shift_code(first, product_exponent,
                                       state->row_exponent[row]);
        int saturated = 0;

        if (code & MXU_SHIFT_TARGET)
            state->row_exponent[row] = (uint8_t)product_exponent;

        for (int col = 0; col < MXU_COLS; col++) {
            int32_t pI;
            int32_t pQ;

            mxu_product(a->i[row], a->q[row], b->i[col], b->q[col], &pI, &pQ);
            state->acc_i[row][col] = mxu_accumulate(state->acc_i[row][col], pI,
                                                    code, &saturated);
            state->acc_q[row][col] = mxu_accumulate(state->acc_q[row][col], pQ,
                                                    code, &saturated);
        }

        if (first)
            state->saturated[row] = 0;
        if (saturated)
            state->saturated[row] = 1;
    }
}

void mxu_drain(const struct mxu_state *state, int row, struct mxu_row *out)
{
    int32_t values[2 * MXU_COLS];
    int16_t result[2 * MXU_COLS];

    for (int col = 0; col < MXU_COLS; col++) {
        values[2 * col] = state->acc_i[row][col];
        values[2 * col + 1] = state->acc_q[row][col];
    }

    out->exponent = (uint8_t)mxu_renorm(values, state->row_exponent[row],
                                        result);
    for (int col = 0; col < MXU_COLS; col++) {
        out->i[col] = result[2 * col];
        out->q[col] = result[2 * col + 1];
    }
    out->saturated = state->saturated[row];
}

/* Packing */

void mxu_pack_a(const struct mxu_a_beat *a, uint8_t *bits)
{
    memset(bits, 0, MXU_A_BYTES);
    for (int row = 0; row < MXU_ROWS; row++) {
        put_bits(bits, 21 * row, 8, (uint8_t)a->i[row]);
        put_bits(bits, 21 * row + 8, 8, (uint8_t)a->q[row]);
        put_bits(bits, 21 * row + 16, 5, a->exponent[row]);
    }
}

void mxu_unpack_a(const uint8_t *bits, struct mxu_a_beat *a)
{
    for (int row = 0; row < MXU_ROWS; row++) {
        a->i[row] = (int8_t)sign_extend(get_bits(bits, 21 * row, 8), 8);
        a->q[row] = (int8_t)sign_extend(get_bits(bits, 21 * row + 8, 8), 8);
        a->exponent[row] = (uint8_t)get_bits(bits, 21 * row + 16, 5);
    }
}

void mxu_pack_b(const struct mxu_b_beat *b, uint8_t *bits)
{
    memset(bits, 0, MXU_B_BYTES);
    for (int col = 0; col < MXU_COLS; col++) {
        put_bits(bits, 16 * col, 8, (uint8_t)b->i[col]);
        put_bits(bits, 16 * col + 8, 8, (uint8_t)b->q[col]);
    }
    put_bits(bits, 16 * MXU_COLS, 5, b->exponent);
}

void mxu_unpack_b(const uint8_t *bits, struct mxu_b_beat *b)
{
    for (int col = 0; col < MXU_COLS; col++) {
        b->i[col] = (int8_t)sign_extend(get_bits(bits, 16 * col, 8), 8);
        b->q[col] = (int8_t)sign_extend(get_bits(bits, 16 * col + 8, 8), 8);
    }
    b->exponent = (uint8_t)get_bits(bits, 16 * MXU_COLS, 5);
}

void mxu_pack_row(const struct mxu_row *row, uint8_t *bits)
{
    memset(bits, 0, MXU_RES_BYTES);
    for (int col = 0; col < MXU_COLS; col++) {
        put_bits(bits, 32 * col, 16, (uint16_t)row->i[col]);
        put_bits(bits, 32 * col + 16, 16, (uint16_t)row->q[col]);
    }
    put_bits(bits, 32 * MXU_COLS, 6, row->exponent);
}

/* The saturation flag is not part of res_data and comes back as 0 */
void mxu_unpack_row(const uint8_t *bits, struct mxu_row *row)
{
    for (int col = 0; col < MXU_COLS; col++) {
        row->i[col] = (int16_t)sign_extend(get_bits(bits, 32 * col, 16), 16);
        row->q[col] = (int16_t)sign_extend(get_bits(bits, 32 * col + 16, 16),
                                           16);
    }
    row->exponent = (uint8_t)get_bits(bits, 32 * MXU_COLS, 6);
    row->saturated = 0;
}
