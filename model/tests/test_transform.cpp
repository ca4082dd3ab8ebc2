// Sub-band transforms against a direct double-precision inverse DFT, every k
#include "das_model.h"
#include "check.h"

#include <cmath>
#include <complex>
#include <random>

using std::complex;

int main(int argc, char** argv)
{
    check::parse(argc, argv);
    const double pi = std::acos(-1.0);
    const double half = 0.5 * std::sqrt(2.0);
    std::mt19937 random(2);

    for (int k = 1; k <= das::K_MAX; k++) {
        const das::Xform& x = das::tables().xform[k];
        const double scale = std::ldexp(1.0, -(x.sa + x.sc));

        // Inputs within the transform's scaling bound, the sum over c of |re| + |im| at most
        // 2^14 (gen/xformgen.py, INPUT_L1), reached when every part is at its level.
        const int input_l1 = 1 << (das::VALUE_BITS - 2);
        const int level = input_l1 / (2 * k);
        const double a_max = std::sqrt(2.0) * input_l1 * std::ldexp(1.0, -x.sa);

        // error bound per output from the rounding after A, D and C
        std::vector<double> p_error(x.m);
        for (int i = 0; i < x.m; i++) {
            if (x.trivial[i]) {
                p_error[i] = half;
            }
            else {
                const double d = std::abs(complex<double>(x.d[i].re, x.d[i].im)) / 131072.0;
                p_error[i] = d * half + half + half * a_max / 131072.0;
            }
        }
        std::vector<double> bound(k);
        for (int r = 0; r < k; r++) {
            double sum = 0;
            for (int i = 0; i < x.m; i++) {
                const das::cplx e = x.c[size_t(r) * x.m + i];
                if (e.re || e.im)
                    sum += p_error[i];
            }
            bound[r] = half + sum * std::ldexp(1.0, -x.sc) + 1e-9;
        }

        std::uniform_int_distribution<int32_t> value(-level, level);
        double worst = 0, worst_bound = 0;
        for (int trial = 0; trial < 500; trial++) {
            das::cplx w[16], V[16];
            for (int c = 0; c < k; c++)
                w[c] = { value(random), value(random) };
            das::transform(k, w, V);
            const double sign = check::inject && k == 5 ? -1.0 : 1.0;
            for (int r = 0; r < k; r++) {
                complex<double> sum = 0;
                for (int c = 0; c < k; c++)
                    sum += complex<double>(w[c].re, w[c].im) * std::polar(1.0, sign * 2 * pi * c * r / k);
                const double e = std::abs(complex<double>(V[r].re, V[r].im) - sum * scale);
                if (e > worst) {
                    worst = e;
                    worst_bound = bound[r];
                }
                CHECK(e <= bound[r], "k %d trial %d output %d error %.3f bound %.3f", k, trial, r, e, bound[r]);
            }
        }
        std::printf("k %2d: M %3d, SA %d, SC %d, input level %6d, worst error %.3f LSB (bound %.3f)\n",
                    k, x.m, x.sa, x.sc, level, worst, worst_bound);
    }
    return check::finish("transform");
}
