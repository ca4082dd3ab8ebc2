// Model taps against the formulas: channelizer, edge filters, transforms and outputs
#include "das_model.h"
#include "check.h"

#include <cmath>
#include <complex>
#include <map>
#include <random>
#include <vector>

using std::complex;

int main(int argc, char** argv)
{
    check::parse(argc, argv);
    const double pi = std::acos(-1.0);
    const das::Tables& tab = das::tables();

    das::Plan plan;
    plan.subband[0] = { true, 0, 5 };
    plan.subband[3] = { true, 9, 1 };
    plan.subband[6] = { true, 16, 16 };
    plan.subband[9] = { true, 3, 7 };
    plan.subband[15] = { true, 31, 1 };
    das::Model model;
    model.set_plan(plan);

    std::mt19937 random(6);
    std::uniform_int_distribution<int> value(-8192, 8191);
    const int frames = 48;
    std::vector<int16_t> x[2];
    std::vector<std::vector<das::cplx>> channel[2];             // [band][m][c]
    std::map<int, std::vector<std::vector<das::cplx>>> vhist;   // [context][m][r]
    double worst = 0;

    for (int f = 0; f < frames; f++) {
        int16_t band[2][64];
        for (int b = 0; b < 2; b++)
            for (int i = 0; i < 64; i++) {
                band[b][i] = int16_t(value(random) / (b + 1));
                x[b].push_back(band[b][i]);
            }
        if (check::inject && f == 30)
            x[1][64 * f + 3] += 1000;
        model.step(band[0], band[1]);

        for (int b = 0; b < 2; b++) {
            for (int half = 0; half < 2; half++) {
                const long m = 2L * f + half;

                // channelizer against the odd-stacked DFT of the filtered band
                const das::cplx* X = model.channels(b, half);
                channel[b].push_back(std::vector<das::cplx>(X, X + 32));
                for (int c = 0; c < 32; c++) {
                    complex<double> sum = 0;
                    for (int i = 0; i < das::PFB_TAPS; i++) {
                        const long n = 32 * m + 31 - i;
                        if (n < 0)
                            continue;
                        const double h = tab.hq[i] * ((i / 64) % 2 ? -1.0 : 1.0);
                        sum += h * x[b][n] * std::polar(1.0, 2 * pi * (c + 0.5) * i / 64);
                    }
                    sum *= std::ldexp(1.0, -tab.s_pfb - tab.s_x) / 32 * std::polar(1.0, -pi * (c + 0.5) * double(m % 4));
                    const double e = std::abs(complex<double>(X[c].re, X[c].im) - sum);
                    worst = std::max(worst, e);
                    CHECK(e < 14, "band %d block %ld channel %d error %.2f", b, m, c, e);
                }

                // conditioned values against the history of channel values
                const das::cplx* W = model.conditioned(b, half);
                for (int c = 0; c < 32; c++) {
                    das::EdgeKind kind;
                    if (!das::channel_role(plan, b, c, kind)) {
                        CHECK(W[c].re == 0 && W[c].im == 0, "band %d channel %d computed", b, c);
                        continue;
                    }
                    complex<double> sum = 0;
                    for (int i = 0; i < tab.n_e; i++) {
                        if (m - i < 0)
                            continue;
                        const das::cplx v = channel[b][m - i][c];
                        complex<double> e(0, 0);
                        if (kind == das::EdgeKind::interior)
                            e = i == tab.d_e ? std::ldexp(1.0, tab.s_e) : 0.0;
                        else if (kind == das::EdgeKind::one)
                            e = 2.0 * tab.el[i].re - (i == tab.d_e ? std::ldexp(1.0, tab.s_e) : 0.0);
                        else if (kind == das::EdgeKind::lower)
                            e = complex<double>(tab.el[i].re, tab.el[i].im);
                        else
                            e = complex<double>(tab.el[i].re, -tab.el[i].im);
                        sum += e * complex<double>(v.re, v.im);
                    }
                    sum *= std::ldexp(1.0, -tab.s_e);
                    const double e = std::abs(complex<double>(W[c].re, W[c].im) - sum);
                    CHECK(e <= 0.71, "band %d block %ld channel %d edge error %.2f", b, m, c, e);
                }

                // transforms, in context order
                const das::cplx* V = model.transformed(b, half);
                int offset = 0;
                for (int s = 0; s < 8; s++) {
                    const int context = 8 * b + s;
                    const das::SubbandCfg& sb = plan.subband[context];
                    if (!sb.enable)
                        continue;
                    das::cplx expected[16];
                    das::transform(sb.width, W + sb.first, expected);
                    for (int r = 0; r < sb.width; r++)
                        CHECK(V[offset + r].re == expected[r].re && V[offset + r].im == expected[r].im,
                              "context %d block %ld output %d", context, m, r);
                    vhist[context].push_back(std::vector<das::cplx>(V + offset, V + offset + sb.width));
                    offset += sb.width;
                }
            }
        }

        // outputs of frame f from the transform history
        for (const auto& [context, history] : vhist) {
            const int k = plan.subband[context].width;
            for (int r = 0; r < k; r++) {
                const uint64_t n = uint64_t(k) * f + r;
                const long mt = long(2 * n / k);
                das::cplx span[32];
                for (int b = 0; b < tab.span; b++)
                    span[b] = mt - b >= 0 ? history[mt - b][n % k] : das::cplx{ 0, 0 };
                const das::iq15 expected = das::synth_sample(k, n, span);
                const das::iq15 y = model.output(context, n);
                CHECK(y.i == expected.i && y.q == expected.q, "context %d sample %lu", context, (unsigned long)n);
            }
        }
    }
    // synthesis sample against its formula, away from saturation
    std::uniform_int_distribution<int> small(-20000, 20000);
    for (int k = 1; k <= das::K_MAX; k++) {
        for (int trial = 0; trial < 200; trial++) {
            das::cplx span[32];
            for (int b = 0; b < tab.span; b++)
                span[b] = { small(random), small(random) };
            const uint64_t n = uint64_t(random()) % 100000;
            const int phase = int(2 * n % k);
            complex<double> acc = 0;
            for (int b = 0; b < tab.span; b++)
                acc += double(tab.g[k][phase + k * b]) * complex<double>(span[b].re, span[b].im);
            acc *= std::ldexp(1.0, -tab.s_g);
            const das::cplx rot = tab.rot[k][n % (2 * k)];
            const complex<double> y = acc * complex<double>(rot.re, rot.im) * std::ldexp(1.0, -tab.s_r);
            if (std::abs(acc.real()) > 65000 || std::abs(acc.imag()) > 65000 || std::abs(y.real()) > 16000
                || std::abs(y.imag()) > 16000)
                continue;
            const das::iq15 got = das::synth_sample(k, n, span);
            const double bound = 0.71 * std::abs(complex<double>(rot.re, rot.im)) * std::ldexp(1.0, -tab.s_r) + 0.71;
            const double e = std::abs(complex<double>(got.i, got.q) - y);
            CHECK(e <= bound, "k %d sample %lu error %.2f bound %.2f", k, (unsigned long)n, e, bound);
        }
    }

    std::printf("channel values within %.2f LSB of the filtered DFT\n", worst);
    return check::finish("taps");
}
