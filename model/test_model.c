/* Tests of the Rodna-MXU reference model */
#include <stdarg.h>
#include <stdio.h>
#include <string.h>

#include "mxu_model.h"

#define VALUES (2 * MXU_COLS)
#define RANDOM_ROWS 200000
#define FAILURES_SHOWN 20

static long passed;
static long failed;

static void check(int condition, const char *format, ...)
{
    va_list arguments;

    if (condition) {
        passed++;
        return;
    }
    failed++;
    if (failed > FAILURES_SHOWN)
        return;
    printf("FAIL: ");
    va_start(arguments, format);
    vprintf(format, arguments);
    va_end(arguments);
    printf("\n");
}

/* splitmix64 */
static uint64_t random_state = 0x5EED0001u;

static uint64_t random_next(void)
{
    uint64_t z = (random_state += 0x9E3779B97F4A7C15ull);

    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
    return z ^ (z >> 31);
}

static int random_range(int low, int high)
{
    return low + (int)(random_next() % (uint64_t)(high - low + 1));
}

/* Renormalization */

/*
 * Checks a renormalized row against the definition by plain integer
 * arithmetic: floor bounds on every value, E, and a normalized result
 * wherever the row exponent does not limit the shift.
 */
static int row_is_consistent(const int32_t *values, unsigned row_exponent,
                             const int16_t *out, unsigned exponent)
{
    int minimum = 23;
    int shift;
    int normalized = 0;

    for (int k = 0; k < VALUES; k++) {
        int count = mxu_rsb(values[k]);

        if (count < minimum)
            minimum = count;
    }
    shift = minimum < (int)row_exponent + 1 ? minimum : (int)row_exponent + 1;

    if ((int)exponent != (int)row_exponent + 1 - shift)
        return 0;

    for (int k = 0; k < VALUES; k++) {
        int64_t scaled = (int64_t)values[k] * ((int64_t)1 << shift);
        int64_t remainder = scaled - (int64_t)out[k] * 256;

        if (remainder < 0 || remainder >= 256)
            return 0;
        if ((out[k] >= 16384) || (out[k] < -16384))
            normalized = 1;
    }

    if (shift == minimum && minimum < 23 && !normalized)
        return 0;
    return 1;
}

static void check_row(const char *name, const int32_t *values,
                      unsigned row_exponent)
{
    int16_t one_level[VALUES];
    int16_t two_level[VALUES];
    unsigned e_one = mxu_renorm(values, row_exponent, one_level);
    unsigned e_two = mxu_renorm_two_level(values, row_exponent, two_level);
    int same = e_one == e_two &&
               memcmp(one_level, two_level, sizeof(one_level)) == 0;

    check(same, "%s, R %u: one-level E %u, two-level E %u, values differ: %s",
          name, row_exponent, e_one, e_two,
          memcmp(one_level, two_level, sizeof(one_level)) ? "yes" : "no");
    check(row_is_consistent(values, row_exponent, one_level, e_one),
          "%s, R %u: one-level result does not match the definition", name,
          row_exponent);
}

static void fill(int32_t *values, int32_t value)
{
    for (int k = 0; k < VALUES; k++)
        values[k] = value;
}

static void test_rsb(void)
{
    static const struct {
        int32_t value;
        int count;
    } cases[] = {
        {0, 23},         {-1, 23},       {1, 22},        {-2, 22},
        {0x001234, 10},  {0x3FFFFF, 1},  {0x400000, 0},  {0x7FFFFF, 0},
        {-8388608, 0},   {-4194304, 1},  {-4194305, 0},  {-0x1235, 10},
    };

    for (size_t k = 0; k < sizeof(cases) / sizeof(cases[0]); k++)
        check(mxu_rsb(cases[k].value) == cases[k].count,
              "rsb(%d) = %d, expected %d", cases[k].value,
              mxu_rsb(cases[k].value), cases[k].count);
}

/* Renormalization example of the specification */
static void test_worked_example(void)
{
    int32_t values[VALUES];
    int16_t out[VALUES];
    unsigned exponent;

    fill(values, 0);
    values[5] = 0x001234;
    values[9] = -0x000100;

    exponent = mxu_renorm(values, 20, out);
    check(exponent == 11 && out[5] == 0x48D0 && out[9] == -0x0400,
          "example R 20: E %u, out 0x%04X, expected E 11, out 0x48D0",
          exponent, (uint16_t)out[5]);

    exponent = mxu_renorm(values, 4, out);
    check(exponent == 0 && out[5] == 0x0246 && out[9] == -0x0020,
          "example R 4: E %u, out 0x%04X, expected E 0, out 0x0246",
          exponent, (uint16_t)out[5]);

    check_row("example", values, 20);
    check_row("example", values, 4);
}

static void test_edge_rows(void)
{
    static const int32_t singles[] = {
        1, -1, 2, -2, 0x001234, -0x001234, MXU_ACC_MAX, MXU_ACC_MIN,
        0x400000, -0x400000, 0x3FFFFF, -0x400001, 255, -256, 0x80, -0x81,
    };
    static const unsigned exponents[] = {0, 1, 2, 5, 8, 13, 21, 22, 23, 30, 61, 62};
    int32_t values[VALUES];
    int16_t out[VALUES];
    unsigned exponent;
    char name[64];

    for (size_t e = 0; e < sizeof(exponents) / sizeof(exponents[0]); e++) {
        unsigned r = exponents[e];

        fill(values, 0);
        check_row("all zero", values, r);
        fill(values, -1);
        check_row("all -1", values, r);
        fill(values, MXU_ACC_MAX);
        check_row("all max", values, r);
        fill(values, MXU_ACC_MIN);
        check_row("all min", values, r);

        for (int position = 0; position < VALUES; position++)
            for (size_t s = 0; s < sizeof(singles) / sizeof(singles[0]); s++) {
                fill(values, 0);
                values[position] = singles[s];
                snprintf(name, sizeof(name), "single %d at %d", singles[s],
                         position);
                check_row(name, values, r);

                fill(values, -1);
                values[position] = singles[s];
                snprintf(name, sizeof(name), "single %d at %d among -1",
                         singles[s], position);
                check_row(name, values, r);
            }
    }

    /* Hand-computed edge results */
    fill(values, 0);
    exponent = mxu_renorm(values, 30, out);
    check(exponent == 8 && out[0] == 0, "all zero R 30: E %u", exponent);
    exponent = mxu_renorm(values, 3, out);
    check(exponent == 0 && out[0] == 0, "all zero R 3: E %u", exponent);

    fill(values, -1);
    exponent = mxu_renorm(values, 62, out);
    check(exponent == 40 && out[7] == -32768,
          "all -1 R 62: E %u, out %d, expected E 40, out -32768", exponent,
          out[7]);
    exponent = mxu_renorm(values, 5, out);
    check(exponent == 0 && out[7] == -1,
          "all -1 R 5: E %u, out %d, expected E 0, out -1", exponent, out[7]);

    fill(values, MXU_ACC_MAX);
    exponent = mxu_renorm(values, 62, out);
    check(exponent == 63 && out[0] == 32767,
          "all max R 62: E %u, out %d", exponent, out[0]);

    fill(values, MXU_ACC_MIN);
    exponent = mxu_renorm(values, 0, out);
    check(exponent == 1 && out[0] == -32768,
          "all min R 0: E %u, out %d", exponent, out[0]);

    fill(values, 0);
    values[VALUES - 1] = 3;
    exponent = mxu_renorm(values, 1, out);
    check(exponent == 0 && out[VALUES - 1] == 0,
          "3 at R 1: E %u, out %d, expected E 0, out 0", exponent,
          out[VALUES - 1]);
    exponent = mxu_renorm(values, 62, out);
    check(exponent == 42 && out[VALUES - 1] == 0x6000,
          "3 at R 62: E %u, out 0x%04X, expected E 42, out 0x6000", exponent,
          (uint16_t)out[VALUES - 1]);
}

/* Random rows with a different scale for each tile group */
static void test_random_rows(void)
{
    int32_t values[VALUES];
    long before = failed;

    for (long n = 0; n < RANDOM_ROWS; n++) {
        unsigned r;
        int row_scale = random_range(0, 23);

        for (int tile = 0; tile < MXU_TILE_COLS; tile++) {
            int scale = row_scale + random_range(0, 6);
            int sparse = random_range(0, 3) == 0;

            if (scale > 23)
                scale = 23;
            for (int k = 0; k < 2 * MXU_MAC_COLS; k++) {
                int32_t value = (int32_t)(random_next() & 0xFFFFFFu);

                value = (value ^ 0x800000) - 0x800000;
                value = mxu_shift_right(value, (unsigned)scale);
                if (sparse && random_range(0, 1))
                    value = random_range(-1, 0);
                values[tile * 2 * MXU_MAC_COLS + k] = value;
            }
        }

        switch (random_range(0, 3)) {
        case 0:
            r = (unsigned)random_range(0, 6);
            break;
        case 1:
            r = (unsigned)random_range(20, 24);
            break;
        default:
            r = (unsigned)random_range(0, 62);
            break;
        }
        check_row("random", values, r);

        if (failed > before + FAILURES_SHOWN)
            break;
    }
}

/* Updates */

static void set_a(struct mxu_a_beat *a, int aI, int aQ, unsigned exponent)
{
    for (int row = 0; row < MXU_ROWS; row++) {
        a->i[row] = (int8_t)aI;
        a->q[row] = (int8_t)aQ;
        a->exponent[row] = (uint8_t)exponent;
    }
}

static void set_b(struct mxu_b_beat *b, int bI, int bQ, unsigned exponent)
{
    for (int col = 0; col < MXU_COLS; col++) {
        b->i[col] = (int8_t)bI;
        b->q[col] = (int8_t)bQ;
    }
    b->exponent = (uint8_t)exponent;
}

static void test_shift_codes(void)
{
    static const struct {
        int first;
        unsigned p;
        unsigned r;
        unsigned code;
    } cases[] = {
        {1, 17, 40, 0x18}, {1, 0, 0, 0x18},   {0, 5, 5, 0x00},
        {0, 6, 5, 0x11},   {0, 12, 5, 0x17},  {0, 13, 5, 0x18},
        {0, 62, 0, 0x18},  {0, 4, 5, 0x01},   {0, 0, 7, 0x07},
        {0, 0, 8, 0x08},   {0, 0, 62, 0x08},  {0, 31, 40, 0x08},
    };

    for (size_t k = 0; k < sizeof(cases) / sizeof(cases[0]); k++) {
        unsigned code = mxu_shift_code(cases[k].first, cases[k].p, cases[k].r);

        check(code == cases[k].code,
              "shift code first %d p %u R %u: 0x%02X, expected 0x%02X",
              cases[k].first, cases[k].p, cases[k].r, code, cases[k].code);
    }
}

static void test_products(void)
{
    int32_t pI;
    int32_t pQ;

    mxu_product(-128, -128, -128, -128, &pI, &pQ);
    check(pI == 0 && pQ == 32768, "all -128: pI %d pQ %d", pI, pQ);
    mxu_product(-128, -128, 127, -128, &pI, &pQ);
    check(pI == -32640 && pQ == 128, "pI minimum: pI %d pQ %d", pI, pQ);
    mxu_product(-128, 127, -128, -128, &pI, &pQ);
    check(pI == 32640 && pQ == 128, "pI maximum: pI %d pQ %d", pI, pQ);
    mxu_product(127, 127, -128, -128, &pI, &pQ);
    check(pI == 0 && pQ == -32512, "pQ minimum: pI %d pQ %d", pI, pQ);
}

static void test_saturation(void)
{
    struct mxu_state state;
    struct mxu_a_beat a;
    struct mxu_b_beat b;
    struct mxu_row row;

    /* pQ = +32768 in every cell */
    mxu_reset(&state);
    set_a(&a, -128, -128, 0);
    set_b(&b, -128, -128, 0);
    mxu_update(&state, &a, &b, 1);
    check(state.acc_q[3][7] == 262144 && state.acc_i[3][7] == 0 &&
              state.row_exponent[3] == 0 && !state.saturated[3],
          "pQ +32768: acc Q %d, acc I %d", state.acc_q[3][7],
          state.acc_i[3][7]);

    for (int n = 2; n <= 31; n++)
        mxu_update(&state, &a, &b, 0);
    check(state.acc_q[0][0] == 31 * 262144 && !state.saturated[0],
          "31 updates of +32768: acc %d, saturated %d", state.acc_q[0][0],
          state.saturated[0]);

    mxu_update(&state, &a, &b, 0);
    check(state.acc_q[0][0] == 8388607 && state.saturated[0],
          "32 updates of +32768: acc %d, saturated %d", state.acc_q[0][0],
          state.saturated[0]);

    for (int n = 33; n <= 64; n++)
        mxu_update(&state, &a, &b, 0);
    mxu_drain(&state, 7, &row);
    check(state.acc_q[7][15 % MXU_COLS] == 8388607 &&
              state.acc_i[7][0] == 0 && row.q[0] == 32767 && row.i[0] == 0 &&
              row.exponent == 1 && row.saturated,
          "64 updates of +32768: acc %d, out %d, E %u, saturated %d",
          state.acc_q[7][0], row.q[0], row.exponent, row.saturated);

    /* pI = -32640 in every cell */
    mxu_reset(&state);
    set_a(&a, -128, -128, 3);
    set_b(&b, 127, -128, 9);
    for (int n = 1; n <= 32; n++)
        mxu_update(&state, &a, &b, n == 1);
    check(state.acc_i[1][2] == -8355840 && state.acc_q[1][2] == 32 * 1024 &&
              !state.saturated[1],
          "32 updates of -32640: acc %d, saturated %d", state.acc_i[1][2],
          state.saturated[1]);

    mxu_update(&state, &a, &b, 0);
    mxu_drain(&state, 1, &row);
    check(state.acc_i[1][2] == -8388608 && state.saturated[1] &&
              row.i[2] == -32768 && row.q[2] == 0x0084 && row.exponent == 13,
          "33 updates of -32640: acc %d, out %d %d, E %u, saturated %d",
          state.acc_i[1][2], row.i[2], row.q[2], row.exponent, row.saturated);

    /* The flag is kept when the value later falls back into range */
    set_a(&a, 127, -128, 4);
    mxu_update(&state, &a, &b, 0);
    check(state.saturated[1] && state.row_exponent[1] == 13,
          "flag after a later update: saturated %d, R %u", state.saturated[1],
          state.row_exponent[1]);

    /* Next pass clears the flag */
    set_a(&a, 1, 0, 0);
    set_b(&b, 1, 0, 0);
    mxu_update(&state, &a, &b, 1);
    check(!state.saturated[1] && state.acc_i[1][0] == 8 &&
              state.row_exponent[1] == 0,
          "first update after saturation: saturated %d, acc %d, R %u",
          state.saturated[1], state.acc_i[1][0], state.row_exponent[1]);
}

static void test_alignment(void)
{
    struct mxu_state state;
    struct mxu_a_beat a;
    struct mxu_b_beat b;
    int saturated = 0;

    /* Product flushed at d = 8, shifted at d = 7 */
    mxu_reset(&state);
    set_a(&a, 100, 0, 5);
    set_b(&b, 100, 0, 5);
    mxu_update(&state, &a, &b, 1);
    check(state.acc_i[0][0] == 80000 && state.row_exponent[0] == 10,
          "first update: acc %d, R %u", state.acc_i[0][0],
          state.row_exponent[0]);

    set_a(&a, -100, 0, 2);
    set_b(&b, 100, 0, 0);
    mxu_update(&state, &a, &b, 0);
    check(state.acc_i[0][0] == 80000 && state.row_exponent[0] == 10,
          "product at d = 8: acc %d, R %u, expected 80000, 10",
          state.acc_i[0][0], state.row_exponent[0]);

    set_b(&b, 100, 0, 1);
    mxu_update(&state, &a, &b, 0);
    check(state.acc_i[0][0] == 80000 - 625,
          "product at d = 7: acc %d, expected 79375", state.acc_i[0][0]);

    a.i[0] = -1;
    set_b(&b, 1, 0, 1);
    mxu_update(&state, &a, &b, 0);
    check(state.acc_i[0][0] == 79375 - 1,
          "-8 at d = 7: acc %d, expected 79374", state.acc_i[0][0]);

    /* Negative accumulator flushed at d = 8 gives 0, at d = 7 gives -1 */
    mxu_reset(&state);
    set_a(&a, -1, 0, 0);
    set_b(&b, 1, 0, 0);
    mxu_update(&state, &a, &b, 1);
    set_a(&a, 0, 0, 7);
    mxu_update(&state, &a, &b, 0);
    check(state.acc_i[0][0] == -1 && state.row_exponent[0] == 7,
          "-8 shifted by 7: acc %d, R %u", state.acc_i[0][0],
          state.row_exponent[0]);

    mxu_reset(&state);
    set_a(&a, -1, 0, 0);
    mxu_update(&state, &a, &b, 1);
    set_a(&a, 0, 0, 8);
    mxu_update(&state, &a, &b, 0);
    check(state.acc_i[0][0] == 0 && state.row_exponent[0] == 8,
          "-8 flushed at d = 8: acc %d, R %u", state.acc_i[0][0],
          state.row_exponent[0]);

    /* Accumulator of -8388608 flushed at d = 31 */
    check(mxu_accumulate(MXU_ACC_MIN, -3, MXU_SHIFT_TARGET | MXU_SHIFT_FLUSH,
                         &saturated) == -24 && !saturated,
          "minimum accumulator flushed");

    /* Guard bits */
    check(mxu_accumulate(0, 1, 3, &saturated) == 1, "+8 at d = 3");
    check(mxu_accumulate(0, 1, 4, &saturated) == 0, "+8 at d = 4");
    check(mxu_accumulate(0, -1, 3, &saturated) == -1, "-8 at d = 3");
    check(mxu_accumulate(0, -1, 4, &saturated) == -1, "-8 at d = 4");
    check(mxu_accumulate(0, -3, 2, &saturated) == -6, "-24 at d = 2");
    check(mxu_accumulate(-5, 0, MXU_SHIFT_TARGET | 1, &saturated) == -3,
          "-5 at d = 1");
    check(mxu_accumulate(-6, 7, MXU_SHIFT_TARGET | 2, &saturated) == 54,
          "-6 at d = 2 plus 56");
    check(mxu_accumulate(MXU_ACC_MAX, 1, 0, &saturated) == MXU_ACC_MAX &&
              saturated,
          "maximum plus 8");
    saturated = 0;
    check(mxu_accumulate(MXU_ACC_MAX - 8, 1, 0, &saturated) == MXU_ACC_MAX &&
              !saturated,
          "exact maximum is not saturation");
    check(mxu_accumulate(MXU_ACC_MIN + 8, -1, 0, &saturated) == MXU_ACC_MIN &&
              !saturated,
          "exact minimum is not saturation");
}

/* Row exponents per row and across passes */
static void test_row_exponents(void)
{
    struct mxu_state state;
    struct mxu_a_beat a;
    struct mxu_b_beat b;

    mxu_reset(&state);
    set_a(&a, 1, 1, 0);
    set_b(&b, 1, 1, 31);
    for (int row = 0; row < MXU_ROWS; row++)
        a.exponent[row] = (uint8_t)(31 - row);
    mxu_update(&state, &a, &b, 1);
    check(state.row_exponent[0] == 62 && state.row_exponent[7] == 55,
          "R after the first update: %u %u", state.row_exponent[0],
          state.row_exponent[7]);

    set_a(&a, 1, 1, 0);
    set_b(&b, 1, 1, 0);
    mxu_update(&state, &a, &b, 1);
    check(state.row_exponent[0] == 0 && state.acc_i[0][0] == 0 &&
              state.acc_q[0][0] == 16,
          "first update of the next pass: R %u, acc %d %d",
          state.row_exponent[0], state.acc_i[0][0], state.acc_q[0][0]);
}

static void test_packing(void)
{
    struct mxu_a_beat a;
    struct mxu_a_beat a_back;
    struct mxu_b_beat b;
    struct mxu_b_beat b_back;
    struct mxu_row row;
    struct mxu_row row_back;
    uint8_t a_bits[MXU_A_BYTES];
    uint8_t b_bits[MXU_B_BYTES];
    uint8_t row_bits[MXU_RES_BYTES];

    /* Field positions */
    memset(&a, 0, sizeof(a));
    a.exponent[MXU_ROWS - 1] = 31;
    a.i[1] = -1;
    mxu_pack_a(&a, a_bits);
    check(a_bits[MXU_A_BYTES - 1] == 0xF8 && a_bits[2] == 0xE0 &&
              a_bits[3] == 0x1F && a_bits[0] == 0,
          "A field positions");

    memset(&b, 0, sizeof(b));
    b.exponent = 0x11;
    b.q[0] = -128;
    b.q[MXU_COLS - 1] = 1;
    mxu_pack_b(&b, b_bits);
    check(b_bits[MXU_B_BYTES - 1] == 0x11 && b_bits[MXU_B_BYTES - 2] == 0x01 &&
              b_bits[1] == 0x80 && b_bits[0] == 0,
          "B field positions");

    memset(&row, 0, sizeof(row));
    row.exponent = 63;
    row.q[MXU_COLS - 1] = -32768;
    row.i[0] = 0x1234;
    mxu_pack_row(&row, row_bits);
    check(row_bits[MXU_RES_BYTES - 1] == 0x3F &&
              row_bits[MXU_RES_BYTES - 2] == 0x80 && row_bits[0] == 0x34 &&
              row_bits[1] == 0x12,
          "result field positions");

    /* Round trips */
    for (int n = 0; n < 1000; n++) {
        for (int row_index = 0; row_index < MXU_ROWS; row_index++) {
            a.i[row_index] = (int8_t)random_range(-128, 127);
            a.q[row_index] = (int8_t)random_range(-128, 127);
            a.exponent[row_index] = (uint8_t)random_range(0, 31);
        }
        for (int col = 0; col < MXU_COLS; col++) {
            b.i[col] = (int8_t)random_range(-128, 127);
            b.q[col] = (int8_t)random_range(-128, 127);
            row.i[col] = (int16_t)random_range(-32768, 32767);
            row.q[col] = (int16_t)random_range(-32768, 32767);
        }
        b.exponent = (uint8_t)random_range(0, 31);
        row.exponent = (uint8_t)random_range(0, 63);
        row.saturated = 0;

        mxu_pack_a(&a, a_bits);
        mxu_unpack_a(a_bits, &a_back);
        mxu_pack_b(&b, b_bits);
        mxu_unpack_b(b_bits, &b_back);
        mxu_pack_row(&row, row_bits);
        mxu_unpack_row(row_bits, &row_back);
        check(memcmp(&a, &a_back, sizeof(a)) == 0 &&
                  memcmp(&b, &b_back, sizeof(b)) == 0 &&
                  memcmp(&row, &row_back, sizeof(row)) == 0 &&
                  (b_bits[MXU_B_BYTES - 1] >> (MXU_B_BITS % 8)) == 0 &&
                  (row_bits[MXU_RES_BYTES - 1] >> (MXU_RES_BITS % 8)) == 0,
              "packing round trip %d", n);
    }
}

int main(void)
{
    test_rsb();
    test_worked_example();
    test_edge_rows();
    test_random_rows();
    test_shift_codes();
    test_products();
    test_saturation();
    test_alignment();
    test_row_exponents();
    test_packing();

    printf("%ld passed, %ld failed\n", passed, failed);
    return failed ? 1 : 0;
}
