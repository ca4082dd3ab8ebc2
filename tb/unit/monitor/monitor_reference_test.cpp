// Reference power against its constants, its accuracy claim and the 0 dBFS definition
#include "das_model.h"
#include "monitor_reference.h"

#include <cmath>
#include <cstdio>
#include <cstring>
#include <random>

namespace {

int checks = 0;
int failures = 0;
bool inject = false;

void check(bool ok, const char* what, double value)
{
    checks++;
    if (!ok) {
        failures++;
        if (failures <= 10)
            std::printf("FAIL %s (%.4f)\n", what, value);
    }
}

int power(uint64_t sum, int p)
{
    return das::monitor_power(sum, p) + (inject ? 2 : 0);
}

// a full-scale tone at the centre of a channel, summed over one period of 2^p blocks
double centre_tone_power(int channel, int p, int& result)
{
    const double frequency = (channel + 0.5) * 3.75e6;
    const int first_block = 20;
    uint64_t sum = 0;
    int16_t window[448];
    int32_t u[64];
    das::cplx values[32];
    for (int m = first_block; m < first_block + (1 << p); m++) {
        for (int i = 0; i < 448; i++) {
            const int64_t n = 32 * int64_t(m) + 31 - i;
            window[i] = int16_t(std::lround(8191.0 * std::sin(2.0 * M_PI * frequency * double(n) / 240e6 + 0.3)));
        }
        das::pfb_block(window, u);
        das::fft_block(u, uint32_t(m), values);
        // lane 0 (channel 0 and the odd ones) in even blocks, lane 1 in odd blocks
        const bool lane0 = channel == 0 || (channel % 2 == 1 && channel != 31);
        if ((m % 2 == 0) == lane0)
            sum += uint64_t(int64_t(values[channel].re) * values[channel].re +
                            int64_t(values[channel].im) * values[channel].im);
    }
    result = power(sum, p);
    return das::monitor_power_exact(sum, p) / 64.0;
}

}

int main(int argc, char** argv)
{
    inject = argc > 1 && std::strcmp(argv[1], "--inject") == 0;

    // constants typed from the band monitor document
    check(das::monitor_full_scale_log() == 106025, "L_FS", das::monitor_full_scale_log());
    check(das::monitor_power_factor() == 3083, "power factor", das::monitor_power_factor());
    check(power(0, 5) == -32768, "S = 0", power(0, 5));

    // within 0.04 dB of the exact value wherever that lies inside 16 bits
    std::mt19937_64 random(12345);
    double worst = 0.0;
    double highest_miss = -1000.0;
    int misses = 0;
    int compared = 0;
    for (int p = das::MONITOR_P_MIN; p <= das::MONITOR_P_MAX; p++) {
        for (int i = 0; i < 20000; i++) {
            const int bits = 1 + int(random() % 55);
            uint64_t sum = (random() & ((uint64_t(1) << bits) - 1)) | (uint64_t(1) << (bits - 1));
            if (i < 55) sum = uint64_t(1) << i;
            const double exact = das::monitor_power_exact(sum, p);
            if (exact < -32768.0 || exact > 32767.0)
                continue;
            const double error = std::fabs(power(sum, p) - exact) / 64.0;
            compared++;
            if (error > worst) worst = error;
            if (error > 0.04) {
                misses++;
                if (exact / 64.0 > highest_miss) highest_miss = exact / 64.0;
            }
        }
    }
    std::printf("worst deviation from the exact power %.4f dB, %d of %d values beyond 0.04 dB, the highest at %.1f dBFS\n",
                worst, misses, compared, highest_miss);
    check(misses == 0, "power within 0.04 dB of 640 log10(S / (2^(P-1) P_FS)) over the whole range", worst);

    // 0 dBFS: a full-scale sine at a channel centre, with the image of the real tone in the two
    // channels at the ends of the band
    const struct { int channel; double level; } tones[] = { {0, 0.48}, {5, 0.0}, {16, 0.0}, {30, 0.0}, {31, -0.47} };
    for (const auto& tone : tones) {
        int result = 0;
        const double exact = centre_tone_power(tone.channel, 6, result);
        std::printf("full-scale tone at the centre of channel %d: POWER %d (%.3f dB), exact %.3f dB\n",
                    tone.channel, result, result / 64.0, exact);
        check(std::fabs(result / 64.0 - tone.level) <= 0.1, "full-scale centre tone within 0.1 dB of its level",
              result / 64.0);
    }

    std::printf("monitor reference: %d checks, %d failures\n", checks, failures);
    std::printf(failures == 0 ? "PASS\n" : "FAIL\n");
    return failures == 0 ? 0 : 1;
}
