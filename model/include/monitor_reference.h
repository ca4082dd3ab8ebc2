// Band monitor power from a channel's period sum, as specified (independent of the generated tables)
#pragma once

#include <cstdint>

namespace das {

constexpr int MONITOR_P_MIN = 1;
constexpr int MONITOR_P_MAX = 20;
constexpr int64_t MONITOR_FULL_SCALE = 7872;             // |X| of a full-scale centre tone
constexpr int32_t MONITOR_EMPTY = -32768;                // S = 0

// round(4096 log2(1 + f/256)), f = 0..255
int32_t monitor_log2_fraction(int fraction);

// round(4096 log2(P_FS)) and round(2^16 x 64 x 10 log10(2) / 4096)
int32_t monitor_full_scale_log();
int32_t monitor_power_factor();

// POWER in 1/64 dB of full scale for a sum of 2^(P-1) squared magnitudes
int32_t monitor_power(uint64_t sum, int period_exponent);

// the same in floating point, 640 log10(S / (2^(P-1) P_FS))
double monitor_power_exact(uint64_t sum, int period_exponent);

}
