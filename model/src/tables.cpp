// Generated coefficients and transforms in the model's own layout
#include "das_model.h"

#include <cmath>
#include <stdexcept>

#include "das_coef.h"

// The library builds without the transform tables so that the other stages
// can be used while they are missing. transform() then throws.
#if __has_include("das_xform.h")
#include "das_xform.h"
#define DAS_HAVE_XFORM 1
#else
#define DAS_HAVE_XFORM 0
#endif

namespace das {

namespace {

// entry codes of the generated A and C
[[maybe_unused]] cplx unit_entry(int code)
{
    switch (code) {
    case 0: return { 0, 0 };
    case 1: return { 1, 0 };
    case 2: return { -1, 0 };
    case 3: return { 0, 1 };
    case 4: return { 0, -1 };
    }
    throw std::logic_error("transform entry code " + std::to_string(code) + " is not 0 to 4");
}

// sub-band transforms
void load_transforms([[maybe_unused]] Tables& tab)
{
#if DAS_HAVE_XFORM
    static_assert(xform::VALUE_BITS == VALUE_BITS, "transform tables generated for other value widths");
    for (int k = 1; k <= K_MAX; k++) {
        Xform& x = tab.xform[k];
        x.m = xform::M[k];
        x.sa = xform::SA[k];
        x.sc = xform::SC[k];
        for (int i = 0; i < x.m * k; i++)
            x.a.push_back(unit_entry(xform::A[xform::A_OFFSET[k] + i]));
        for (int i = 0; i < x.m; i++) {
            x.d.push_back({ xform::D_RE[xform::D_OFFSET[k] + i], xform::D_IM[xform::D_OFFSET[k] + i] });
            x.trivial.push_back(xform::D_TRIVIAL[xform::D_OFFSET[k] + i]);
        }
        for (int i = 0; i < k * x.m; i++)
            x.c.push_back(unit_entry(xform::C[xform::C_OFFSET[k] + i]));
    }
#endif

    for (int k = 1; k <= K_MAX; k++) {
        Xform& x = tab.xform[k];
        x.a_rows.assign(x.m, {});
        x.c_rows.assign(k, {});
        for (int i = 0; i < x.m; i++)
            for (int c = 0; c < k; c++)
                if (const cplx e = x.a[size_t(i) * k + c]; e.re || e.im)
                    x.a_rows[i].push_back({ c, e });
        for (int r = 0; r < k && x.m; r++)
            for (int i = 0; i < x.m; i++)
                if (const cplx e = x.c[size_t(r) * x.m + i]; e.re || e.im)
                    x.c_rows[r].push_back({ i, e });
    }
}

Tables build()
{
    Tables tab;
    const double pi = std::acos(-1.0);

    // polyphase filter
    tab.s_pfb = coef::S_PFB;
    tab.s_x = coef::S_X;
    for (int i = 0; i < PFB_TAPS; i++)
        tab.hq[i] = coef::HQ[i];

    // FFT twiddles, from their defining formulas
    for (int p = 0; p < 32; p++)
        tab.pre_twiddle[p] = { int32_t(std::lround(131072.0 * std::cos(pi * p / 64))),
                               int32_t(std::lround(131072.0 * std::sin(pi * p / 64))) };
    for (int e = 0; e < 16; e++)
        tab.twiddle[e] = { int32_t(std::lround(131072.0 * std::cos(2 * pi * e / 32))),
                           -int32_t(std::lround(131072.0 * std::sin(2 * pi * e / 32))) };

    // edge filters
    tab.n_e = coef::N_E;
    tab.d_e = coef::D_E;
    tab.s_e = coef::S_E;
    for (int i = 0; i < tab.n_e; i++)
        tab.el.push_back({ coef::EL_RE[i], coef::EL_IM[i] });

    // synthesis and rotator
    tab.span = coef::B;
    tab.s_g = coef::S_G;
    tab.s_r = coef::S_R;
    for (int k = 1; k <= K_MAX; k++) {
        for (int j = 0; j < k * tab.span; j++)
            tab.g[k].push_back(coef::G[coef::G_OFFSET[k] + j]);
        for (int i = 0; i < 2 * k; i++)
            tab.rot[k].push_back({ coef::R_RE[coef::R_OFFSET[k] + i], coef::R_IM[coef::R_OFFSET[k] + i] });
    }

    load_transforms(tab);
    return tab;
}

void validate(const Tables& tab)
{
    if (tab.n_e < 1 || tab.n_e > 32 || tab.d_e != (tab.n_e - 1) / 2)
        throw std::logic_error("edge filter length outside the model's history");
    if (tab.span < 1 || tab.span > 31)
        throw std::logic_error("synthesis span outside the model's history");
    for (int k = 1; k <= K_MAX && DAS_HAVE_XFORM; k++) {
        const Xform& x = tab.xform[k];
        if (x.m < 1 || x.m > 256)
            throw std::logic_error("transform of size " + std::to_string(k) + " has too many products");
        for (int i = 0; i < x.m; i++) {
            const cplx d = x.d[i];
            if (x.trivial[i] && std::abs(d.re) + std::abs(d.im) != 1)
                throw std::logic_error("trivial transform constant is not +-1 or +-j");
        }
    }
}

}

const Tables& tables()
{
    static const Tables tab = [] {
        Tables t = build();
        validate(t);
        return t;
    }();
    return tab;
}

}
