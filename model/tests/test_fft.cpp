// Pre-twiddle, FFT and channel mapping against a double-precision DFT
#include "das_model.h"
#include "check.h"

#include <cmath>
#include <complex>
#include <algorithm>
#include <random>

using std::complex;

namespace {

const double pi = std::acos(-1.0);

// X_m[c] = (1/32) 2^-S_X exp(-j pi (c + 1/2) m) sum over p of u[p] exp(+j 2 pi (c + 1/2) p / 64)
complex<double> reference(const int32_t u[64], uint32_t m, int c)
{
    complex<double> sum = 0;
    for (int p = 0; p < 64; p++)
        sum += double(u[p]) * std::polar(1.0, 2 * pi * (c + 0.5) * p / 64);
    return sum / (32.0 * (1 << das::tables().s_x)) * std::polar(1.0, -pi * (c + 0.5) * double(m % 4096));
}

// The specification's integer formulas once more, written out separately, so a
// slip in the model's indexing or rounding shows up as a mismatch.
struct Value { int64_t re, im; };

int64_t round_shift(int64_t v, int s) { return s == 0 ? v : (v + (int64_t(1) << (s - 1))) >> s; }
int64_t clamp18(int64_t v) { return std::max<int64_t>(-131072, std::min<int64_t>(131071, v)); }
Value clamp18(Value v) { return { clamp18(v.re), clamp18(v.im) }; }
int64_t clamp16(int64_t v) { return std::max<int64_t>(-32768, std::min<int64_t>(32767, v)); }
Value clamp16(Value v) { return { clamp16(v.re), clamp16(v.im) }; }
Value times(Value a, Value b, int s)
{
    return clamp18(Value{ round_shift(a.re * b.re - a.im * b.im, s), round_shift(a.re * b.im + a.im * b.re, s) });
}

void literal(const int32_t u[64], uint32_t m, das::cplx X[32])
{
    Value d[6][32];
    for (int p = 0; p < 32; p++) {
        const Value a = { u[p], u[p + 32] };
        const Value t = { std::lround(131072 * std::cos(pi * p / 64)), std::lround(131072 * std::sin(pi * p / 64)) };
        d[0][p] = p == 0 ? a : times(a, t, 17);
    }
    for (int s = 0; s < 5; s++) {
        const int L = 16 >> s;
        for (int i = 0; i < 32; i++) {
            if (i & L)
                continue;
            const Value a = d[s][i], b = d[s][i + L];
            const int e = (i % L) * (1 << s);
            if (s == 4) {
                // last stage: 2 bits more and 16-bit values
                const int shift = 1 + das::tables().s_x;
                d[5][i] = clamp16(Value{ round_shift(a.re + b.re, shift), round_shift(a.im + b.im, shift) });
                d[5][i + L] = clamp16(Value{ round_shift(a.re - b.re, shift), round_shift(a.im - b.im, shift) });
                continue;
            }
            d[s + 1][i] = clamp18(Value{ round_shift(a.re + b.re, 1), round_shift(a.im + b.im, 1) });
            const Value w = clamp18(Value{ round_shift(a.re - b.re, 1), round_shift(a.im - b.im, 1) });
            const Value W = { std::lround(131072 * std::cos(2 * pi * e / 32)), -std::lround(131072 * std::sin(2 * pi * e / 32)) };
            if (e == 0)
                d[s + 1][i + L] = w;
            else if (e == 8)
                d[s + 1][i + L] = clamp18(Value{ w.im, -w.re });
            else
                d[s + 1][i + L] = times(w, W, 17);
        }
    }
    auto F = [&](int q) {
        int r = 0;
        for (int b = 0; b < 5; b++)
            r |= ((q >> b) & 1) << (4 - b);
        return d[5][r];
    };
    for (int c = 0; c < 32; c++) {
        Value y = c % 2 == 0 ? F((32 - c / 2) % 32) : F((c + 1) / 2);
        if (c % 2)
            y = clamp16(Value{ y.re, -y.im });
        // (-1)^(cm) (-j)^m as one unit factor
        const int sign = (int64_t(c) * m) % 2 ? -1 : 1;
        Value unit = { 1, 0 };
        for (uint32_t i = 0; i < m % 4; i++)
            unit = { unit.im, -unit.re };
        unit = { sign * unit.re, sign * unit.im };
        const Value x = clamp16(Value{ unit.re * y.re - unit.im * y.im, unit.re * y.im + unit.im * y.re });
        X[c] = { int32_t(x.re), int32_t(x.im) };
    }
}

}

int main(int argc, char** argv)
{
    check::parse(argc, argv);
    std::mt19937 random(1);

    // Rounding bound in LSB of modulus: the pre-twiddle and each of the five stages
    // add at most one rounding of the sum or difference, one of the product and the
    // coefficient error, and the halving stages do not amplify what came before.
    const double half = 0.5 * std::sqrt(2.0);
    double worst = 0, square = 0;
    long count = 0;

    for (int level : { 1000, 30000, 65000, 92000 }) {
        std::uniform_int_distribution<int32_t> value(-level, level);
        const double a_max = level * std::sqrt(2.0);
        const double coef_error = half * a_max / 131072.0;
        // the same in LSB of X, with the extra rounding of the last stage
        const double bound = ((half + coef_error) + 5 * (2 * half + coef_error)) / (1 << das::tables().s_x) + half;
        for (int trial = 0; trial < 400; trial++) {
            int32_t u[64];
            for (int32_t& v : u)
                v = value(random);
            const uint32_t m = uint32_t(random());
            das::cplx X[32];
            das::fft_block(u, m, X);
            if (check::inject && trial == 7)
                u[5] += 2000;
            for (int c = 0; c < 32; c++) {
                const complex<double> err = complex<double>(X[c].re, X[c].im) - reference(u, m, c);
                const double e = std::abs(err);
                worst = std::max(worst, e);
                square += e * e;
                count++;
                CHECK(e <= bound, "level %d trial %d channel %d error %.3f bound %.3f", level, trial, c, e, bound);
            }
        }
    }
    const double rms = std::sqrt(square / count);
    std::printf("fft: worst error %.3f LSB, rms %.3f LSB over %ld values\n", worst, rms, count);
    CHECK(rms < 1.5, "rms error %.3f", rms);

    // bit-exact against the written-out formulas, full scale included
    for (int trial = 0; trial < 3000; trial++) {
        const int32_t level = trial < 1000 ? 131071 : 1 << (trial % 18);
        std::uniform_int_distribution<int32_t> value(-level - 1, level);
        int32_t u[64];
        for (int32_t& v : u)
            v = trial % 7 == 0 ? (random() % 2 ? 131071 : -131072) : value(random);
        const uint32_t m = uint32_t(random());
        das::cplx X[32], Y[32];
        das::fft_block(u, m, X);
        if (check::inject && trial == 5)
            u[0] ^= 64;
        literal(u, m, Y);
        for (int c = 0; c < 32; c++)
            CHECK(X[c].re == Y[c].re && X[c].im == Y[c].im, "trial %d channel %d: %d %d, written out %d %d",
                  trial, c, X[c].re, X[c].im, Y[c].re, Y[c].im);
    }

    // block phase repeats every 4 blocks for even channels and every 4 for odd
    int32_t u[64];
    std::uniform_int_distribution<int32_t> value(-50000, 50000);
    for (int32_t& v : u)
        v = value(random);
    das::cplx first[32], later[32];
    das::fft_block(u, 3, first);
    das::fft_block(u, 3 + 4 * 12345, later);
    for (int c = 0; c < 32; c++)
        CHECK(first[c].re == later[c].re && first[c].im == later[c].im, "channel %d phase period", c);

    // full-scale input saturates rather than wraps
    for (int p = 0; p < 64; p++)
        u[p] = (p % 2) ? -131072 : 131071;
    das::cplx X[32];
    das::fft_block(u, 0, X);
    for (int c = 0; c < 32; c++) {
        CHECK(X[c].re >= -32768 && X[c].re <= 32767 && X[c].im >= -32768 && X[c].im <= 32767,
              "channel %d out of 16 bits", c);
    }
    return check::finish("fft");
}
