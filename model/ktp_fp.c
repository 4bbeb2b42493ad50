#include <math.h>
#include <string.h>

#include "ktp_fp.h"

#define KTP_FP_QNAN 0x7FC00000u
#define KTP_FP_SIGN 0x80000000u

static float to_float(uint32_t bits)
{
    float value;
    memcpy(&value, &bits, sizeof value);
    return value;
}

static uint32_t to_bits(float value)
{
    uint32_t bits;
    memcpy(&bits, &value, sizeof bits);
    return bits;
}

/* INPUT FLUSH */
static float flush_input(uint32_t bits)
{
    if ((bits & 0x7F800000u) == 0)
        bits &= KTP_FP_SIGN;
    return to_float(bits);
}

/* OUTPUT FLUSH AND NAN */
static uint32_t flush_output(float value)
{
    uint32_t bits = to_bits(value);

    if (isnan(value))
        return KTP_FP_QNAN;
    if ((bits & 0x7F800000u) == 0)
        return bits & KTP_FP_SIGN;
    return bits;
}

/* Build with -O2 -ffp-contract=off and without fast-math or -march=native,
   because the results must be those of exact IEEE float arithmetic. */
uint32_t ktp_fp_fma(uint32_t a, uint32_t b, uint32_t c, int negate_product, int negate_addend)
{
    float x = flush_input(a);
    float y = flush_input(b);
    float z = flush_input(c);

    if (negate_product)
        x = -x;
    if (negate_addend)
        z = -z;
    return flush_output(fmaf(x, y, z));
}

uint32_t ktp_fp_div(uint32_t a, uint32_t b)
{
    return flush_output(flush_input(a) / flush_input(b));
}

uint32_t ktp_fp_sqrt(uint32_t a)
{
    return flush_output(sqrtf(flush_input(a)));
}
