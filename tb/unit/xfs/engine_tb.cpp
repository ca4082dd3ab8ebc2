// Unit test of xfs_engine against the model's transform()
#include "Vxfs_engine.h"
#include "Vxfs_engine_xfs_tables_pkg.h"
#include "das_model.h"
#include "verilated.h"

#include <algorithm>
#include <array>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <map>
#include <random>
#include <string>
#include <vector>

namespace {

// field positions in the packed fold_t and set_t
constexpr int FOLD_D = 0, FOLD_S = 8 * 34;
constexpr int SET_V = 0, SET_U = 8 * 44, SET_BLOCK = SET_U + 9 * 44, SET_CONTEXT = SET_BLOCK + 4, SET_K = SET_CONTEXT + 4,
              SET_VALID = SET_K + 5;

constexpr int32_t VALUE_MAX = (1 << (das::VALUE_BITS - 1)) - 1, VALUE_MIN = -VALUE_MAX - 1;

// beats per sub-band in the engine table of the transform document, an upper bound for BEATS
constexpr int DOC_BEATS[17] = { 0, 0, 0, 1, 1, 2, 2, 3, 2, 4, 4, 6, 4, 6, 5, 7, 8 };

template <typename W>
void set_bits(W& word, int low, int width, uint64_t value)
{
    for (int b = 0; b < width; b++) {
        const int bit = low + b;
        const uint32_t mask = 1u << (bit % 32);
        if ((value >> b) & 1)
            word[bit / 32] |= mask;
        else
            word[bit / 32] &= ~mask;
    }
}

template <typename W>
uint64_t get_bits(const W& word, int low, int width)
{
    uint64_t value = 0;
    for (int b = 0; b < width; b++)
        value |= uint64_t((word[(low + b) / 32] >> ((low + b) % 32)) & 1) << b;
    return value;
}

int64_t sign_extend(uint64_t v, int width)
{
    const int64_t x = int64_t(v & ((uint64_t(1) << width) - 1));
    return x & (int64_t(1) << (width - 1)) ? x - (int64_t(1) << width) : x;
}

enum Kind { full_scale, small, corners, tone, impulse, realistic, mixed, kind_count };
const char* const kind_name[kind_count] = { "full-scale", "small", "corners", "tone", "impulse", "realistic", "mixed" };

struct SubBand {
    long start = 0, due = 0;
    int k = 0, context = 0, block = 0, kind = 0;
    bool dropped = false;     // a reset comes before the set
    bool optional = false;    // the set falls in the first reset cycle
    std::array<das::cplx, 16> x{}, want{};
};

int32_t uniform(std::mt19937& rng, int32_t low, int32_t high)
{
    return low + int32_t(rng() % uint32_t(high - low + 1));
}

void make_input(SubBand& s, std::mt19937& rng, int detail)
{
    const int k = s.k;
    const int32_t corner[2] = { VALUE_MIN, VALUE_MAX };
    for (int i = 0; i < 16; i++)
        s.x[i] = { 0, 0 };
    switch (s.kind) {
    case full_scale:
        for (int i = 0; i < k; i++)
            s.x[i] = { uniform(rng, VALUE_MIN, VALUE_MAX), uniform(rng, VALUE_MIN, VALUE_MAX) };
        break;
    case small:
        for (int i = 0; i < k; i++)
            s.x[i] = { uniform(rng, -16, 16), uniform(rng, -16, 16) };
        break;
    case corners: {
        // detail selects one fixed pattern, otherwise every component is a random rail
        for (int i = 0; i < k; i++) {
            if (detail == 0)
                s.x[i] = { corner[0], corner[0] };
            else if (detail == 1)
                s.x[i] = { corner[1], corner[1] };
            else if (detail == 2)
                s.x[i] = { corner[i & 1], corner[(i >> 1) & 1] };
            else if (detail == 3)
                s.x[i] = { corner[1], corner[0] };
            else
                s.x[i] = { corner[rng() & 1], corner[rng() & 1] };
        }
        break;
    }
    case tone: {
        const int bin = detail >= 0 ? detail % k : int(rng() % uint32_t(k));
        const double amplitude = detail >= 0 ? double(VALUE_MAX) : double(uniform(rng, 1, VALUE_MAX));
        const double phase = detail >= 0 ? 0.0 : 2 * M_PI * double(rng() % 4096) / 4096.0;
        for (int i = 0; i < k; i++) {
            const double angle = 2 * M_PI * bin * i / k + phase;
            s.x[i] = { int32_t(std::lround(amplitude * std::cos(angle))), int32_t(std::lround(amplitude * std::sin(angle))) };
        }
        break;
    }
    case impulse: {
        const int at = detail >= 0 ? detail % k : int(rng() % uint32_t(k));
        s.x[at] = { corner[rng() & 1], corner[rng() & 1] };
        break;
    }
    case realistic: {
        // sum of |re| + |im| below 2^14, where the transform never saturates
        int64_t total = 0;
        std::array<das::cplx, 16> v{};
        for (int i = 0; i < k; i++) {
            v[i] = { uniform(rng, VALUE_MIN, VALUE_MAX), uniform(rng, VALUE_MIN, VALUE_MAX) };
            total += std::abs(int64_t(v[i].re)) + std::abs(int64_t(v[i].im));
        }
        for (int i = 0; i < k; i++)
            s.x[i] = { int32_t(int64_t(v[i].re) * 16383 / (total + 1)), int32_t(int64_t(v[i].im) * 16383 / (total + 1)) };
        break;
    }
    default:
        for (int i = 0; i < k; i++) {
            const int choice = int(rng() % 4);
            if (choice == 0)
                s.x[i] = { corner[rng() & 1], uniform(rng, VALUE_MIN, VALUE_MAX) };
            else if (choice == 1)
                s.x[i] = { uniform(rng, -4, 4), corner[rng() & 1] };
            else
                s.x[i] = { uniform(rng, VALUE_MIN, VALUE_MAX), uniform(rng, VALUE_MIN, VALUE_MAX) };
        }
        break;
    }
    das::cplx V[16];
    das::transform(k, s.x.data(), V);
    for (int r = 0; r < k; r++)
        s.want[r] = V[r];
}

template <typename W>
void put_cplx17(W& word, int low, int64_t re, int64_t im)
{
    set_bits(word, low + 17, 17, uint64_t(re) & 0x1ffff);
    set_bits(word, low, 17, uint64_t(im) & 0x1ffff);
}

// The positions beyond the fold indices of the sub-band keep the junk of the cycle, as the staging
// store keeps older sub-bands there, and the engine must not read them.
template <typename W>
void drive_fold(W& fold, const SubBand& s)
{
    const int k = s.k;
    const auto& x = s.x;
    if (k == 16) {
        // x[f] +- x[8+f], with the parts of D[4] to D[7] crossed
        for (int f = 0; f < 8; f++) {
            const int64_t re = int64_t(x[f].re) - x[8 + f].re, im = int64_t(x[f].im) - x[8 + f].im;
            put_cplx17(fold, FOLD_S + 34 * f, int64_t(x[f].re) + x[8 + f].re, int64_t(x[f].im) + x[8 + f].im);
            if (f < 4)
                put_cplx17(fold, FOLD_D + 34 * f, re, im);
            else
                put_cplx17(fold, FOLD_D + 34 * f, im, re);
        }
        return;
    }
    put_cplx17(fold, FOLD_S, x[0].re, x[0].im);
    for (int f = 1; f <= (k - 1) / 2; f++) {
        put_cplx17(fold, FOLD_S + 34 * f, int64_t(x[f].re) + x[k - f].re, int64_t(x[f].im) + x[k - f].im);
        put_cplx17(fold, FOLD_D + 34 * f, int64_t(x[f].re) - x[k - f].re, int64_t(x[f].im) - x[k - f].im);
    }
    if (k % 2 == 0)
        put_cplx17(fold, FOLD_S + 34 * (k / 2), x[k / 2].re, x[k / 2].im);
}

}

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    uint32_t seed = 1;
    long count = 100000;        // random sub-bands after the directed ones
    long reset_interval = 3000; // mean cycles between resets, 0 for none
    for (int i = 1; i < argc; i++) {
        const std::string arg = argv[i];
        if (arg == "--seed" && i + 1 < argc)
            seed = uint32_t(std::atoi(argv[++i]));
        else if (arg == "--count" && i + 1 < argc)
            count = std::atol(argv[++i]);
        else if (arg == "--reset-interval" && i + 1 < argc)
            reset_interval = std::atol(argv[++i]);
        else {
            std::printf("engine_tb: unknown argument %s\n", arg.c_str());
            return 2;
        }
    }
    std::mt19937 rng(seed);

    using Tables = Vxfs_engine_xfs_tables_pkg;
    const int latency = int(Tables::ENGINE_LATENCY);
    const int fold_read = int(Tables::FOLD_READ);
    int beats[17];
    long errors = 0, checks = 0;
    for (int k = 0; k <= 16; k++)
        beats[k] = int(Tables::BEATS[k]);
    std::printf("engine_tb: ENGINE_LATENCY = %d, FOLD_READ = %d, BEATS =", latency, fold_read);
    for (int k = 3; k <= 16; k++)
        std::printf(" %d", beats[k]);
    std::printf("\n");

    // the beat table must fit the document's schedule
    for (int k = 3; k <= 16; k++) {
        checks++;
        if (beats[k] < 1 || beats[k] > DOC_BEATS[k]) {
            std::printf("FAIL: BEATS[%d] = %d, the transform document allows 1 to %d\n", k, beats[k], DOC_BEATS[k]);
            errors++;
        }
    }
    if (latency < 1 || latency > 64 || fold_read < 1 || fold_read >= latency) {
        std::printf("FAIL: ENGINE_LATENCY = %d or FOLD_READ = %d is out of range\n", latency, fold_read);
        return 1;
    }

    // directed sub-bands first: every k with fixed corners, impulses and full-scale tones at every bin
    std::vector<SubBand> directed;
    for (int k = 3; k <= 16; k++) {
        auto add = [&](int kind, int detail) {
            SubBand s;
            s.k = k;
            s.kind = kind;
            s.context = int(rng() % 16);
            s.block = int(rng() % 16);
            make_input(s, rng, detail);
            directed.push_back(s);
        };
        for (int d = 0; d < 5; d++)
            add(corners, d);
        for (int d = 0; d < k; d++) {
            add(impulse, d);
            add(tone, d);
        }
        add(small, -1);
        add(realistic, -1);
    }

    // resets of 1 to 4 cycles, the first one at the start
    const long horizon = 40L * (count + long(directed.size())) + 1000;
    std::vector<uint8_t> rst(size_t(horizon) + 64, 0);
    for (int n = 0; n < 4; n++)
        rst[size_t(n)] = 1;
    long reset_count = 0;
    if (reset_interval > 0) {
        long n = 4 + 40L * long(directed.size()) + long(rng() % uint32_t(reset_interval));
        while (n < horizon - 100) {
            const int length = 1 + int(rng() % 4);
            for (int i = 0; i < length; i++)
                rst[size_t(n + i)] = 1;
            n += length + 1 + long(rng() % uint32_t(2 * reset_interval));
        }
    }

    Vxfs_engine dut;
    // sub-bands by the cycle of their set; a start after a reset can be due before a dropped one
    std::map<long, SubBand> pending;
    long started = 0, delivered = 0, dropped = 0, junk_starts = 0, back_to_back = 0, saturated = 0;
    std::array<long, 17> per_k{};
    long next_allowed = 0;
    size_t next_directed = 0;
    bool dense = true;
    int printed = 0;
    long n = 0;
    // the folded inputs stay from FOLD_READ cycles after the first beat to FOLD_READ cycles after the
    // last, the first beat being the cycle after the start
    std::map<long, SubBand> folds;

    for (; n < horizon; n++) {
        const bool reset_now = rst[size_t(n)];
        const bool after_reset = n > 0 && rst[size_t(n - 1)] && !reset_now;
        if (reset_now && (n == 0 || !rst[size_t(n - 1)]))
            reset_count++;
        if (n % 500 == 0)
            dense = rng() % 3 != 0;

        // junk on every input outside a start
        dut.rst = reset_now;
        dut.start = 0;
        dut.k = rng() % 32;
        dut.context_id = rng() % 16;
        dut.block = rng() % 16;
        for (int w = 0; w < 17; w++)
            dut.fold[w] = rng();
        // a start after a reset takes over from one that the reset dropped
        while (!folds.empty() && folds.begin()->first + fold_read + beats[folds.begin()->second.k] < n)
            folds.erase(folds.begin());
        for (auto it = folds.rbegin(); it != folds.rend(); ++it)
            if (it->first + 1 + fold_read <= n && n <= it->first + fold_read + beats[it->second.k]) {
                drive_fold(dut.fold, it->second);
                break;
            }

        // Half of the resets are followed by a start in the first cycle after, the other half by
        // idle cycles, in which beats left over from before the reset would show.
        bool start_after = false;
        if (after_reset) {
            start_after = rng() % 2 == 0;
            next_allowed = start_after ? n : n + 24;
        }
        const bool more = next_directed < directed.size() || started < long(directed.size()) + count;
        bool start = false;
        if (reset_now) {
            // a start while in reset must be ignored
            if (rng() % 2 == 0) {
                dut.start = 1;
                dut.k = 3 + rng() % 14;
                junk_starts++;
            }
        }
        else if (more && n >= next_allowed) {
            start = start_after || (dense ? rng() % 8 != 0 : rng() % 4 == 0);
        }

        if (start) {
            SubBand s;
            if (next_directed < directed.size()) {
                s = directed[next_directed++];
            }
            else {
                s.k = 3 + int(rng() % 14);
                s.kind = int(rng() % kind_count);
                s.context = int(rng() % 16);
                s.block = int(rng() % 16);
                make_input(s, rng, s.kind == corners ? int(rng() % 5) : -1);
            }
            s.start = n;
            s.due = n + beats[s.k] + latency;
            for (long c = n; c < s.due; c++)
                if (rst[size_t(c)])
                    s.dropped = true;
            s.optional = !s.dropped && rst[size_t(s.due)];
            if (n == next_allowed && n > 0 && !after_reset)
                back_to_back++;
            next_allowed = n + beats[s.k];
            started++;
            dut.start = 1;
            dut.k = s.k;
            dut.context_id = s.context;
            dut.block = s.block;
            folds[n] = s;
            auto clash = pending.find(s.due);
            if (clash != pending.end() && !clash->second.dropped) {
                std::printf("engine_tb: two sub-bands due in cycle %ld\n", s.due);
                return 1;
            }
            pending[s.due] = s;
        }
        if (!more && pending.empty())
            break;

        dut.clk = 0;
        dut.eval();
        dut.clk = 1;
        dut.eval();

        // the set after this edge is the one of cycle n + 1
        const long cycle = n + 1;

        // the output queue's copies of k[4] follow every valid set (the set's valid reads the
        // reset of cycle n here, so cycles next to a reset are left out)
        if (!reset_now && !rst[size_t(cycle)]) {
            const bool sixteen = get_bits(dut.set, SET_VALID, 1) && get_bits(dut.set, SET_K, 5) == 16;
            checks++;
            if (dut.sixteen != (sixteen ? 0x3fff : 0)) {
                errors++;
                if (printed++ < 20)
                    std::printf("FAIL: cycle %ld copies of k[4] are %02x for a set %s\n", cycle, unsigned(dut.sixteen),
                                sixteen ? "of 16 channels" : "of another size or none");
            }
        }
        while (!pending.empty() && pending.begin()->first < cycle) {
            const SubBand& s = pending.begin()->second;
            if (!s.dropped && !s.optional) {
                errors++;
                if (printed++ < 20)
                    std::printf("FAIL: cycle %ld no set for the start in cycle %ld (k %d, context %d, block %d)\n", s.due,
                                s.start, s.k, s.context, s.block);
            }
            pending.erase(pending.begin());
        }
        const bool valid = get_bits(dut.set, SET_VALID, 1);
        if (pending.empty() || pending.begin()->first != cycle) {
            if (valid) {
                errors++;
                if (printed++ < 20)
                    std::printf("FAIL: cycle %ld unexpected set (k %d, context %d, block %d)\n", cycle,
                                int(get_bits(dut.set, SET_K, 5)), int(get_bits(dut.set, SET_CONTEXT, 4)),
                                int(get_bits(dut.set, SET_BLOCK, 4)));
            }
            continue;
        }
        const SubBand s = pending.begin()->second;
        pending.erase(pending.begin());
        if (s.dropped) {
            checks++;
            dropped++;
            if (valid) {
                errors++;
                if (printed++ < 20)
                    std::printf("FAIL: cycle %ld set of the start in cycle %ld survived a reset\n", cycle, s.start);
            }
            continue;
        }
        checks++;
        if (!valid) {
            if (s.optional) {
                dropped++;
                continue;
            }
            errors++;
            if (printed++ < 20)
                std::printf("FAIL: cycle %ld no set for the start in cycle %ld (k %d, context %d, block %d), "
                            "latency %d\n", cycle, s.start, s.k, s.context, s.block, latency);
            continue;
        }
        delivered++;
        per_k[size_t(s.k)]++;

        // header
        const int k = int(get_bits(dut.set, SET_K, 5));
        const int context = int(get_bits(dut.set, SET_CONTEXT, 4));
        const int block = int(get_bits(dut.set, SET_BLOCK, 4));
        checks++;
        if (k != s.k || context != s.context || block != s.block) {
            errors++;
            if (printed++ < 20)
                std::printf("FAIL: cycle %ld set of the start in cycle %ld has k %d, context %d, block %d, "
                            "started with %d, %d, %d\n", cycle, s.start, k, context, block, s.k, s.context, s.block);
            continue;
        }

        // exact sums and the values they give
        int64_t u[9][2], v[8][2];
        for (int r = 0; r < 9; r++) {
            u[r][0] = sign_extend(get_bits(dut.set, SET_U + 44 * r + 22, 22), 22);
            u[r][1] = sign_extend(get_bits(dut.set, SET_U + 44 * r, 22), 22);
        }
        for (int f = 0; f < 8; f++) {
            v[f][0] = sign_extend(get_bits(dut.set, SET_V + 44 * f + 22, 22), 22);
            v[f][1] = sign_extend(get_bits(dut.set, SET_V + 44 * f, 22), 22);
        }
        das::cplx got[16];
        if (k == 16) {
            for (int r = 0; r <= 8; r++)
                got[r] = { das::sat16(u[r][0]), das::sat16(u[r][1]) };
            for (int f = 1; f <= 7; f++)
                got[8 + f] = { das::sat16(v[f][0]), das::sat16(v[f][1]) };
        }
        else {
            for (int r = 0; r <= k / 2; r++)
                got[r] = { das::sat16(u[r][0] + v[r][0]), das::sat16(u[r][1] + v[r][1]) };
            for (int r = 1; r <= (k + 1) / 2 - 1; r++)
                got[k - r] = { das::sat16(u[r][0] - v[r][0]), das::sat16(u[r][1] - v[r][1]) };
        }
        bool bad = false;
        for (int r = 0; r < k; r++) {
            checks++;
            saturated += std::abs(s.want[r].re) >= VALUE_MAX || std::abs(s.want[r].im) >= VALUE_MAX;
            if (got[r].re != s.want[r].re || got[r].im != s.want[r].im) {
                errors++;
                bad = true;
                if (printed++ < 20)
                    std::printf("FAIL: cycle %ld start %ld k %d (%s) V[%d] = %d%+dj, model %d%+dj\n", cycle, s.start, k,
                                kind_name[s.kind], r, got[r].re, got[r].im, s.want[r].re, s.want[r].im);
            }
        }

        // V[0] and, for even k below 16, V[k/2] have no antisymmetric part
        checks++;
        if (v[0][0] || v[0][1] || (k % 2 == 0 && k < 16 && (v[k / 2][0] || v[k / 2][1]))) {
            errors++;
            bad = true;
            if (printed++ < 20)
                std::printf("FAIL: cycle %ld start %ld k %d v[0] = %lld%+lldj, v[k/2] = %lld%+lldj, both must be zero\n",
                            cycle, s.start, k, (long long)v[0][0], (long long)v[0][1], (long long)v[k / 2 % 8][0],
                            (long long)v[k / 2 % 8][1]);
        }
        if (bad && printed <= 20) {
            std::printf("  inputs:");
            for (int i = 0; i < k; i++)
                std::printf(" %d%+dj", s.x[i].re, s.x[i].im);
            std::printf("\n");
        }
        if (errors > 500)
            break;
    }
    for (const auto& [due, s] : pending)
        if (!s.dropped && !s.optional) {
            errors++;
            if (printed++ < 40)
                std::printf("FAIL: no set for the start in cycle %ld (k %d), simulation ended\n", s.start, s.k);
        }
    if (started < long(directed.size()) + count && errors <= 500) {
        std::printf("FAIL: only %ld of %ld sub-bands were started\n", started, long(directed.size()) + count);
        errors++;
    }

    std::printf("engine_tb: seed %u, %ld cycles, %ld sub-bands started (%ld back to back), %ld sets checked, %ld dropped "
                "by %ld resets, %ld starts in reset ignored\n", seed, n, started, back_to_back, delivered, dropped,
                reset_count, junk_starts);
    std::printf("engine_tb: sets per k");
    for (int k = 3; k <= 16; k++)
        std::printf(" %d:%ld", k, per_k[size_t(k)]);
    std::printf(", %ld values on a rail\n", saturated);
    std::printf("%ld checks, %ld errors\n", checks, errors);
    return errors == 0 && checks > 0 && delivered > 0 ? 0 : 1;
}
