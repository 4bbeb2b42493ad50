#ifndef KTP_FP_H
#define KTP_FP_H

#include <stdint.h>

#ifdef __cplusplus
extern "C" {
#endif

uint32_t ktp_fp_fma(uint32_t a, uint32_t b, uint32_t c, int negate_product, int negate_addend);
uint32_t ktp_fp_div(uint32_t a, uint32_t b);
uint32_t ktp_fp_sqrt(uint32_t a);

#ifdef __cplusplus
}
#endif

#endif
