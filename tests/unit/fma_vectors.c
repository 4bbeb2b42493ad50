#include <math.h>
#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "ktp_fp.h"

static uint64_t random_state = 0x2545F4914F6CDD1Dull;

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

static float bits_float(uint32_t bits)
{
    float value;
    memcpy(&value, &bits, sizeof value);
    return value;
}

static uint32_t random_normal(int low_exponent, int high_exponent)
{
    int exponent = low_exponent + (int)random_below((uint32_t)(high_exponent - low_exponent + 1));

    if (exponent < 1)
        exponent = 1;
    if (exponent > 254)
        exponent = 254;
    return make_float(random_word(), (uint32_t)exponent, random_word());
}

/* Mantissas with long runs of ones or zeros reach the carry and rounding corners. */
static uint32_t random_fraction(void)
{
    switch (random_below(4)) {
    case 0:
        return random_word();
    case 1:
        return 0x7FFFFFu << random_below(23);
    case 2:
        return 0x7FFFFFu >> random_below(24);
    default:
        return random_word() & random_word();
    }
}

/* SPECIAL OPERANDS */

static const uint32_t special_values[] = {
    0x00000000u, 0x80000000u, 0x00000001u, 0x807FFFFFu,
    0x00400000u, 0x00800000u, 0x80800000u, 0x00800001u,
    0x3F800000u, 0xBF800000u, 0x3F7FFFFFu, 0x7F7FFFFFu,
    0xFF7FFFFFu, 0x7F800000u, 0xFF800000u, 0x7FC00000u,
    0xFF800001u, 0x7FBFFFFFu, 0x1F800000u, 0x20000000u,
};

#define SPECIAL_COUNT (sizeof special_values / sizeof special_values[0])

static uint32_t random_operand(void)
{
    switch (random_below(6)) {
    case 0:
        return special_values[random_below(SPECIAL_COUNT)];
    case 1:
        return make_float(random_word(), 0, random_word());
    case 2:
        return random_word();
    default:
        return make_float(random_word(), random_below(256), random_fraction());
    }
}

static FILE *output;
static unsigned long written;

/* One line per operation: a b c negate_product negate_addend expected */
static void emit(uint32_t a, uint32_t b, uint32_t c, int negate_product, int negate_addend)
{
    uint32_t expected = ktp_fp_fma(a, b, c, negate_product, negate_addend);

    fprintf(output, "%08X %08X %08X %d %d %08X\n", a, b, c, negate_product, negate_addend, expected);
    written++;
}

static void emit_random_negates(uint32_t a, uint32_t b, uint32_t c)
{
    emit(a, b, c, (int)random_below(2), (int)random_below(2));
}

/* CATEGORIES */

static void exhaustive_specials(void)
{
    for (unsigned i = 0; i < SPECIAL_COUNT; i++)
        for (unsigned j = 0; j < SPECIAL_COUNT; j++)
            for (unsigned k = 0; k < SPECIAL_COUNT; k++)
                for (int negates = 0; negates < 4; negates++)
                    emit(special_values[i], special_values[j], special_values[k], negates & 1, negates >> 1);
}

static void random_bits(unsigned long count)
{
    for (unsigned long n = 0; n < count; n++)
        emit_random_negates(random_operand(), random_operand(), random_operand());
}

/* The addend's exponent is placed within about 30 of the product's, so every alignment shift occurs. */
static void aligned_sums(unsigned long count)
{
    for (unsigned long n = 0; n < count; n++) {
        int exponent_a = 1 + (int)random_below(254);
        int exponent_b = 1 + (int)random_below(254);
        int exponent_c = exponent_a + exponent_b - 127 + (int)random_below(61) - 30;
        uint32_t a = make_float(random_word(), (uint32_t)exponent_a, random_fraction());
        uint32_t b = make_float(random_word(), (uint32_t)exponent_b, random_fraction());
        uint32_t c;

        if (exponent_c < 1 || exponent_c > 254)
            exponent_c = 1 + (int)random_below(254);
        c = make_float(random_word(), (uint32_t)exponent_c, random_fraction());
        emit_random_negates(a, b, c);
    }
}

/* The addend is the rounded product, a few units away, so the sum cancels to a few bits. */
static void cancellation(unsigned long count)
{
    for (unsigned long n = 0; n < count; n++) {
        uint32_t a = random_normal(64, 190);
        uint32_t b = random_normal(64, 190);
        int negate_product = (int)random_below(2);
        int negate_addend = (int)random_below(2);
        float product = bits_float(a) * bits_float(b);
        uint32_t c = float_bits(product) + random_below(9) - 4;

        /* Same sign as the product after both negations, so the operation subtracts */
        c ^= (uint32_t)(negate_product ^ negate_addend ^ 1) << 31;
        if (random_below(8) == 0)
            c ^= 0x80000000u;
        emit(a, b, c, negate_product, negate_addend);
    }
}

static void near_overflow(unsigned long count)
{
    for (unsigned long n = 0; n < count; n++) {
        int exponent_a = 64 + (int)random_below(190);
        int exponent_b = 381 - exponent_a + (int)random_below(5) - 3;
        uint32_t a;
        uint32_t b;
        uint32_t c;

        if (exponent_b > 254)
            exponent_b = 254;
        if (exponent_b < 1)
            exponent_b = 1;
        a = make_float(random_word(), (uint32_t)exponent_a, random_fraction());
        b = make_float(random_word(), (uint32_t)exponent_b, random_fraction());
        c = random_below(2) ? random_normal(250, 254) : random_normal(200, 254);
        emit_random_negates(a, b, c);
    }
}

/* Products and sums close to 2^-126, including the band just below it that rounds up. */
static void near_underflow(unsigned long count)
{
    for (unsigned long n = 0; n < count; n++) {
        uint32_t a;
        uint32_t b;
        uint32_t c;

        switch (random_below(4)) {
        case 0: {
            /* Product just around 2^-126 and a zero or tiny addend */
            int exponent_a = 1 + (int)random_below(126);
            double target;
            float quotient;

            a = make_float(random_word(), (uint32_t)exponent_a, random_fraction());
            target = ldexp(1.0, -126) * (1.0 - ldexp((double)random_below(64), -25));
            quotient = (float)(target / fabs((double)bits_float(a)));
            b = (float_bits(quotient) & 0x7FFFFFFFu) + random_below(5) - 2;
            b |= random_word() & 0x80000000u;
            c = random_below(2) ? random_word() & 0x80000000u : make_float(random_word(), random_below(3), random_word());
            break;
        }
        case 1:
            /* Addend at 2^-126 and a product far below it */
            c = make_float(random_word(), 1, random_below(4) == 0 ? 0 : random_below(16));
            a = random_normal(1, 40);
            b = random_normal(1, 40);
            break;
        case 2:
            /* Product and addend of opposite sign, both small */
            a = random_normal(40, 90);
            b = make_float(random_word(), 127 - 126 + 127 - ((a >> 23) & 0xFF) + random_below(5), random_fraction());
            c = random_normal(1, 4);
            break;
        default:
            a = random_normal(1, 127);
            b = random_normal(1, 127);
            c = random_normal(0, 30);
            break;
        }
        emit_random_negates(a, b, c);
    }
}

int main(int argc, char **argv)
{
    unsigned long total = 250000;
    unsigned long share;

    if (argc < 2 || argc > 4) {
        fprintf(stderr, "usage: %s OUTPUT [COUNT [SEED]]\n", argv[0]);
        return 2;
    }
    if (argc >= 3)
        total = strtoul(argv[2], NULL, 0);
    if (argc >= 4)
        random_state ^= strtoull(argv[3], NULL, 0) * 0x9E3779B97F4A7C15ull;
    output = fopen(argv[1], "w");
    if (!output) {
        perror(argv[1]);
        return 2;
    }

    exhaustive_specials();
    share = total > written ? (total - written) / 5 : 0;
    random_bits(share);
    aligned_sums(share);
    cancellation(share);
    near_overflow(share / 2);
    near_underflow(total > written ? total - written : 0);

    if (fclose(output) != 0) {
        perror(argv[1]);
        return 2;
    }
    printf("%lu vectors\n", written);
    return 0;
}
