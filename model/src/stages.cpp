// Stage functions of the channelizer, transform and reassembly
#include "das_model.h"

#include <stdexcept>

namespace das {

namespace {

// saturating unit rotations of values with parts of the given width
cplx negate(cplx v, int bits) { return { int32_t(sat(-int64_t(v.re), bits)), int32_t(sat(-int64_t(v.im), bits)) }; }
cplx conj(cplx v, int bits) { return { v.re, int32_t(sat(-int64_t(v.im), bits)) }; }

// multiply by (-j)^q
cplx rotate(cplx v, int q, int bits)
{
    switch (q & 3) {
    case 0: return v;
    case 1: return { v.im, int32_t(sat(-int64_t(v.re), bits)) };
    case 2: return negate(v, bits);
    default: return { int32_t(sat(-int64_t(v.im), bits)), v.re };
    }
}

cplx product_round(cplx a, cplx b, int shift)
{
    const int64_t re = int64_t(a.re) * b.re - int64_t(a.im) * b.im;
    const int64_t im = int64_t(a.re) * b.im + int64_t(a.im) * b.re;
    return { sat18(rnd(re, shift)), sat18(rnd(im, shift)) };
}

// transform product, with the value width
cplx product_round_even(cplx a, cplx b, int shift)
{
    const int64_t re = int64_t(a.re) * b.re - int64_t(a.im) * b.im;
    const int64_t im = int64_t(a.re) * b.im + int64_t(a.im) * b.re;
    return { sat16(rnde(re, shift)), sat16(rnde(im, shift)) };
}

// a unit value (+-1, +-j, or 0) times v, exact
inline void accumulate_unit(int64_t& re, int64_t& im, cplx unit, cplx v)
{
    if (unit.re) {
        re += unit.re * int64_t(v.re);
        im += unit.re * int64_t(v.im);
    }
    else if (unit.im) {
        re -= unit.im * int64_t(v.im);
        im += unit.im * int64_t(v.re);
    }
}

int bitrev5(int q)
{
    int r = 0;
    for (int b = 0; b < 5; b++)
        r |= ((q >> b) & 1) << (4 - b);
    return r;
}

}

void pfb_block(const int16_t window[448], int32_t u[64])
{
    const Tables& tab = tables();
    for (int p = 0; p < 64; p++) {
        int64_t acc = 0;
        for (int t = 0; t < 7; t++)
            acc += int64_t(tab.hq[p + 64 * t]) * window[p + 64 * t];
        u[p] = sat18(rnd(acc, tab.s_pfb));
    }
}

void fft_block(const int32_t u[64], uint32_t m, cplx X[32])
{
    const Tables& tab = tables();
    cplx d[32];

    // pre-twiddle
    d[0] = { u[0], u[32] };
    for (int p = 1; p < 32; p++)
        d[p] = product_round({ u[p], u[p + 32] }, tab.pre_twiddle[p], 17);

    // radix-2 DIF stages
    // The rounded difference can reach 2^17 when a = 2^17 - 1 and b = -2^17, so we
    // saturate it to 18 bits like every other stored value before the twiddle. The last
    // stage rounds S_X bits more and keeps 16 bits, which sets the channel level.
    for (int s = 0; s < 5; s++) {
        const int half = 16 >> s;
        const int shift = s == 4 ? 1 + tab.s_x : 1;
        const int bits = s == 4 ? VALUE_BITS : DATA_BITS;
        for (int i = 0; i < 32; i++) {
            if (i & half)
                continue;
            const cplx a = d[i], b = d[i + half];
            const int e = (i % half) << s;
            d[i] = { int32_t(sat(rnd(int64_t(a.re) + b.re, shift), bits)),
                     int32_t(sat(rnd(int64_t(a.im) + b.im, shift), bits)) };
            const cplx w = { int32_t(sat(rnd(int64_t(a.re) - b.re, shift), bits)),
                             int32_t(sat(rnd(int64_t(a.im) - b.im, shift), bits)) };
            if (e == 0)
                d[i + half] = w;
            else if (e == 8)
                d[i + half] = rotate(w, 1, DATA_BITS);
            else
                d[i + half] = product_round(w, tab.twiddle[e], 17);
        }
    }

    // channel mapping and block phase
    // The conjugate of odd channels saturates on its own, then the whole factor
    // (-1)^(cm) (-j)^m is applied as one rotation, so a full-scale value is clipped
    // at most once by the phase removal.
    for (int c = 0; c < 32; c++) {
        cplx y;
        if (c % 2 == 0)
            y = d[bitrev5((32 - c / 2) % 32)];
        else
            y = conj(d[bitrev5((c + 1) / 2)], VALUE_BITS);
        const int q = int(m & 3) + ((c & 1) && (m & 1) ? 2 : 0);
        X[c] = rotate(y, q, VALUE_BITS);
    }
}

cplx condition(const cplx* hist, EdgeKind kind)
{
    const Tables& tab = tables();
    if (kind == EdgeKind::interior)
        return hist[tab.d_e];

    int64_t re = 0, im = 0;

    // one channel, EO[i] = 2 Re(EL[i]) - 2^S_E delta(i - D_E)
    if (kind == EdgeKind::one) {
        for (int i = 0; i < tab.n_e; i++) {
            re += int64_t(tab.el[i].re) * hist[i].re;
            im += int64_t(tab.el[i].re) * hist[i].im;
        }
        re = 2 * re - (int64_t(hist[tab.d_e].re) << tab.s_e);
        im = 2 * im - (int64_t(hist[tab.d_e].im) << tab.s_e);
        return { sat16(rnd(re, tab.s_e)), sat16(rnd(im, tab.s_e)) };
    }

    for (int i = 0; i < tab.n_e; i++) {
        cplx e = tab.el[i];
        if (kind == EdgeKind::upper)
            e = conj(e, DATA_BITS);
        re += int64_t(e.re) * hist[i].re - int64_t(e.im) * hist[i].im;
        im += int64_t(e.re) * hist[i].im + int64_t(e.im) * hist[i].re;
    }
    return { sat16(rnd(re, tab.s_e)), sat16(rnd(im, tab.s_e)) };
}

void transform(int k, const cplx* w, cplx* V)
{
    if (k < 1 || k > K_MAX)
        throw std::invalid_argument("transform size out of range");
    const Xform& x = tables().xform[k];
    if (x.m == 0)
        throw std::logic_error("no transform tables were generated");
    cplx p[256];

    // pre-additions and constants
    for (int i = 0; i < x.m; i++) {
        int64_t re = 0, im = 0;
        for (const Xform::Term& t : x.a_rows[i])
            accumulate_unit(re, im, t.unit, w[t.index]);
        const cplx a = { sat16(rnde(re, x.sa)), sat16(rnde(im, x.sa)) };
        if (x.trivial[i]) {
            const cplx unit = x.d[i];
            if (unit.re == 1)
                p[i] = a;
            else if (unit.re == -1)
                p[i] = negate(a, VALUE_BITS);
            else if (unit.im == 1)
                p[i] = rotate(a, 3, VALUE_BITS);
            else
                p[i] = rotate(a, 1, VALUE_BITS);
        }
        else {
            p[i] = product_round_even(a, x.d[i], 17);
        }
    }

    // post-additions
    for (int r = 0; r < k; r++) {
        int64_t re = 0, im = 0;
        for (const Xform::Term& t : x.c_rows[r])
            accumulate_unit(re, im, t.unit, p[t.index]);
        V[r] = { sat16(rnde(re, x.sc)), sat16(rnde(im, x.sc)) };
    }
}

iq15 synth_sample(int k, uint64_t n, const cplx* vhist)
{
    if (k < 1 || k > K_MAX)
        throw std::invalid_argument("synthesis size out of range");
    const Tables& tab = tables();
    const int phase = int((2 * n) % uint64_t(k));
    const int32_t* g = tab.g[k].data();

    int64_t re = 0, im = 0;
    for (int b = 0; b < tab.span; b++) {
        const int64_t coef = g[phase + k * b];
        re += coef * vhist[b].re;
        im += coef * vhist[b].im;
    }
    // s is held to 17 bits so that s.re + s.im fits the 18-bit multiplier input
    const cplx s = { int32_t(sat(rnd(re, tab.s_g), DATA_BITS - 1)), int32_t(sat(rnd(im, tab.s_g), DATA_BITS - 1)) };

    const cplx r = tab.rot[k][n % uint64_t(2 * k)];
    const int64_t yre = int64_t(s.re) * r.re - int64_t(s.im) * r.im;
    const int64_t yim = int64_t(s.re) * r.im + int64_t(s.im) * r.re;
    return { int16_t(sat(rnd(yre, tab.s_r), OUT_BITS)), int16_t(sat(rnd(yim, tab.s_r), OUT_BITS)) };
}

}
