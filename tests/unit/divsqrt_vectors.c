#include <math.h>
#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "ktp_fp.h"

static uint64_t random_state = 0x9E3779B97F4A7C15ull;
static FILE *output;
static long written;

static uint32_t random_word(void)
{
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return (uint32_t)(random_state >> 16);
}

static uint32_t random_below(uint32_t limit)
{
    return random_word() % limit;
}

static uint32_t make_float(uint32_t sign, uint32_t exponent, uint32_t fraction)
{
    return (sign & 1u) << 31 | (exponent & 0xFFu) << 23 | (fraction & 0x7FFFFFu);
}

static uint32_t float_bits(float value)
{
    uint32_t bits;
    memcpy(&bits, &value, sizeof bits);
    return bits;
}

static uint32_t random_normal(uint32_t low_exponent, uint32_t high_exponent)
{
    uint32_t exponent = low_exponent + random_below(high_exponent - low_exponent + 1);
    return make_float(random_word(), exponent, random_word());
}

/* Fractions near both ends of the significand hit the carry and all-ones cases. */
static uint32_t edge_fraction(void)
{
    uint32_t offset = random_below(64);

    switch (random_below(4)) {
    case 0:
        return offset;
    case 1:
        return 0x7FFFFFu - offset;
    case 2:
        return random_word() & 0x7FFFFFu;
    default:
        return (random_word() & 0x7FFFFFu) | 0x7FFF00u;
    }
}

/* OUTPUT */
static void emit_divide(uint32_t a, uint32_t b)
{
    fprintf(output, "0 %08x %08x %08x\n", a, b, ktp_fp_div(a, b));
    written++;
}

static void emit_sqrt(uint32_t a)
{
    uint32_t b = random_word();
    fprintf(output, "1 %08x %08x %08x\n", a, b, ktp_fp_sqrt(a));
    written++;
}

/* DIVIDEND FOR A TARGET QUOTIENT
   The dividend is the product target * b rounded to float, moved by a few ulps,
   so the exact quotient falls within a few ulps of the target on either side. */
static void emit_near_quotient(double target, uint32_t divisor_exponent)
{
    uint32_t b = make_float(random_word(), divisor_exponent, random_word());
    float divisor;
    float dividend;
    uint32_t a;
    int shift = (int)random_below(7) - 3;

    memcpy(&divisor, &b, sizeof divisor);
    dividend = (float)(target * (double)divisor);
    a = float_bits(dividend);
    if ((a & 0x7F800000u) == 0 || (a & 0x7F800000u) == 0x7F800000u)
        return;
    a = (uint32_t)((int32_t)a + shift);
    emit_divide(a ^ (random_word() & 0x80000000u), b);
}

int main(int argc, char **argv)
{
    static const uint32_t special_values[] = {
        0x00000000u, 0x80000000u, 0x00000001u, 0x807FFFFFu, 0x00400000u,
        0x7F800000u, 0xFF800000u, 0x7FC00000u, 0xFFC00000u, 0x7F800001u,
        0x7FBFFFFFu, 0x3F800000u, 0xBF800000u, 0x00800000u, 0x80800000u,
        0x7F7FFFFFu, 0xFF7FFFFFu, 0x40000000u, 0x3FFFFFFFu, 0x00FFFFFFu,
        0x3F7FFFFFu, 0x5F000000u, 0x1F800000u, 0xC0490FDBu,
    };
    const int special_count = (int)(sizeof special_values / sizeof special_values[0]);

    if (argc != 2) {
        fprintf(stderr, "usage: %s OUTPUT\n", argv[0]);
        return 2;
    }
    output = fopen(argv[1], "w");
    if (output == NULL) {
        perror(argv[1]);
        return 2;
    }

    /* SPECIAL VALUES */
    for (int i = 0; i < special_count; i++) {
        emit_sqrt(special_values[i]);
        for (int j = 0; j < special_count; j++)
            emit_divide(special_values[i], special_values[j]);
    }

    /* RANDOM PATTERNS */
    for (int i = 0; i < 32000; i++)
        emit_divide(random_word() ^ random_word() << 16, random_word() ^ random_word() << 16);
    for (int i = 0; i < 10000; i++)
        emit_sqrt(random_word() ^ random_word() << 16);

    /* RANDOM NORMALS */
    for (int i = 0; i < 20000; i++)
        emit_divide(random_normal(64, 190), random_normal(64, 190));
    for (int i = 0; i < 6000; i++)
        emit_sqrt(random_normal(1, 254) & 0x7FFFFFFFu);
    for (int i = 0; i < 4000; i++)
        emit_sqrt(make_float(0, 1 + random_below(254), edge_fraction()));

    /* SUBNORMAL OPERANDS */
    for (int i = 0; i < 2000; i++) {
        uint32_t subnormal = make_float(random_word(), 0, random_word());
        uint32_t other = random_normal(1, 254);

        switch (i % 4) {
        case 0:
            emit_divide(subnormal, other);
            break;
        case 1:
            emit_divide(other, subnormal);
            break;
        case 2:
            emit_divide(subnormal, make_float(random_word(), 0, random_word()));
            break;
        default:
            emit_divide(subnormal, special_values[random_below((uint32_t)special_count)]);
            break;
        }
    }
    for (int i = 0; i < 500; i++)
        emit_sqrt(make_float(random_word(), 0, random_word()));

    /* UNDERFLOW BOUNDARY
       Quotients around 2^-126, inside [2^-127, 2^-126) with all or nearly all
       significand bits set, and at 2^-127. */
    for (int i = 0; i < 12000; i++) {
        double significand = 2.0 - ldexp((double)random_below(4), -23) - ldexp((double)random_below(8), -26);
        double target;

        switch (i % 4) {
        case 0:
            target = ldexp(significand, -127);
            break;
        case 1:
            target = ldexp(1.0 + ldexp((double)random_below(8), -23), -126);
            break;
        case 2:
            target = ldexp(1.0 + ldexp((double)random_below(8), -23), -127);
            break;
        default:
            target = ldexp(significand, -128);
            break;
        }
        emit_near_quotient(target, 64 + random_below(127));
    }
    for (int i = 0; i < 3000; i++) {
        uint32_t a = make_float(random_word(), 1 + random_below(30), edge_fraction());
        uint32_t b = make_float(random_word(), 127 + random_below(128), 0);
        emit_divide(a, b);
    }

    /* A quotient of 24 significand bits set in [2^-127, 2^-126) needs an all-ones
       dividend over a power of two. It is the tie that rounds up to 2^-126. */
    for (uint32_t exponent = 1; exponent <= 127; exponent++) {
        for (uint32_t offset = 126; offset <= 128; offset++) {
            for (uint32_t signs = 0; signs < 4; signs++) {
                emit_divide(make_float(signs, exponent, 0x7FFFFFu), make_float(signs >> 1, exponent + offset, 0));
                emit_divide(make_float(signs, exponent, 0x7FFFFEu), make_float(signs >> 1, exponent + offset, 0));
            }
        }
    }

    /* OVERFLOW BOUNDARY */
    for (int i = 0; i < 10000; i++) {
        double significand = 2.0 - ldexp((double)random_below(4), -23) - ldexp((double)random_below(8), -26);
        double target = (i % 2) ? ldexp(significand, 127) : ldexp(1.0 + ldexp((double)random_below(4), -23), 127);

        emit_near_quotient(target, 1 + random_below(126));
    }

    /* EXACT RESULTS */
    for (int i = 0; i < 4000; i++) {
        uint32_t x = make_float(random_word(), 100 + random_below(56), random_word() & 0x7FF000u);
        uint32_t y = make_float(random_word(), 100 + random_below(56), random_word() & 0x7FF000u);
        float fx;
        float fy;

        memcpy(&fx, &x, sizeof fx);
        memcpy(&fy, &y, sizeof fy);
        emit_divide(float_bits(fx * fy), y);
    }
    for (int i = 0; i < 3000; i++) {
        uint32_t x = make_float(0, 64 + random_below(127), random_word() & 0x7FF800u);
        float fx;

        memcpy(&fx, &x, sizeof fx);
        emit_sqrt((uint32_t)((int32_t)float_bits(fx * fx) + (int32_t)random_below(3) - 1));
    }

    if (fclose(output) != 0) {
        perror(argv[1]);
        return 2;
    }
    fprintf(stderr, "%ld vectors\n", written);
    return 0;
}
