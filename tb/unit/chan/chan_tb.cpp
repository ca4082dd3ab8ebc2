// Channelizer testbench: every channel of every valid block against the model's stage functions
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <random>
#include <string>
#include <vector>

#include "Vchannelizer.h"
#include "Vchannelizer___024root.h"
#include "das_model.h"

namespace {

// channel stream fields, from the packed chan_stream_t (valid, block, channel[1:0], data[1:0])
struct Lane { int channel; das::cplx value; };

int32_t field16(uint64_t bits)
{
    const int32_t v = int32_t(bits & 0xffff);
    return v & 0x8000 ? v - 0x10000 : v;
}

struct Bench {
    Vchannelizer top;
    int t_c;
    uint64_t cycle = 0;            // grid cycle A = 32 F + t of the inputs being driven
    uint64_t first_frame;
    std::vector<int16_t> x;        // sample n = 2A + l as the channelizer must see it
    int64_t last_reset = -1;
    int errors = 0;
    long blocks = 0, values = 0, saturated = 0, railed = 0;
    std::vector<int32_t> coefficients;   // own hq for the overload run, else the model's

    // output block being collected
    bool collecting = false;
    uint64_t block = 0;
    int seen[32];
    das::cplx got[32];

    // samples before the first driven cycle count as zero
    Bench(int t_c_, uint64_t frame) : t_c(t_c_), first_frame(frame)
    {
        cycle = 32 * frame;
    }

    void fail(const std::string& what)
    {
        if (errors < 20)
            std::printf("cycle %llu: %s\n", (unsigned long long)cycle, what.c_str());
        errors++;
    }

    int16_t sample(uint64_t n) const
    {
        const uint64_t base = 64 * first_frame;
        return n < base || n - base >= x.size() ? 0 : x[n - base];
    }

    // one core cycle with the given inputs; outputs are read for cycle A + 1
    void step(bool rst, bool valid, int16_t s0, int16_t s1)
    {
        top.rst = rst;
        top.grid = cycle;   // {frame, cycle} packs to A itself
        top.sample_valid = valid;
        top.sample = (uint32_t(uint16_t(s1) & 0x3fff) << 14) | (uint16_t(s0) & 0x3fff);
        const bool live = valid && !rst;
        x.push_back(live ? s0 : 0);
        x.push_back(live ? s1 : 0);
        if (rst) {
            // samples from before a release count as zero
            last_reset = int64_t(cycle);
            std::fill(x.begin(), x.end(), 0);
        }
        top.clk = 0;
        top.eval();
        top.clk = 1;
        top.eval();
        cycle++;
        check_output();
    }

    void check_output()
    {
        const VlWide<3>& w = top.chan;   // 1 + 4 + 10 + 64 = 79 bits
        auto bits = [&](int lo, int n) {
            uint64_t v = 0;
            for (int i = 0; i < n; i++)
                v |= uint64_t((w[(lo + i) / 32] >> ((lo + i) % 32)) & 1) << i;
            return v;
        };
        const bool valid = bits(78, 1);
        const int block_field = int(bits(74, 4));
        Lane lane[2];
        for (int l = 0; l < 2; l++) {
            lane[l].channel = int(bits(64 + 5 * l, 5));
            const uint64_t data = bits(32 * l, 32);
            lane[l].value = { field16(data >> 16), field16(data & 0xffff) };
        }

        // expected flag: the output block started after the last reset cycle
        const int64_t since = int64_t(cycle) - t_c;
        const int phase = int(((since % 16) + 16) % 16);
        const int64_t start = since - phase;
        const bool expect = since >= 0 && last_reset < start && last_reset >= 0;
        if (valid != expect)
            fail(std::string("valid is ") + (valid ? "1" : "0") + " outside its blocks");
        if (!valid) {
            collecting = false;
            return;
        }

        const uint64_t m = uint64_t(start) / 16;
        if (block_field != int(m % 16))
            fail("block number " + std::to_string(block_field) + ", expected " + std::to_string(m % 16));
        if (phase == 0) {
            collecting = true;
            block = m;
            for (int c = 0; c < 32; c++)
                seen[c] = 0;
        }
        if (!collecting)
            return;
        for (int l = 0; l < 2; l++) {
            seen[lane[l].channel]++;
            got[lane[l].channel] = lane[l].value;
        }
        if (phase == 15) {
            compare(block);
            collecting = false;
        }
    }

    // the polyphase filter formula with other coefficients and the model's shift
    void branch_sums(const int16_t window[448], int32_t u[64]) const
    {
        const int shift = das::tables().s_pfb;
        for (int p = 0; p < 64; p++) {
            int64_t acc = 0;
            for (int t = 0; t < 7; t++)
                acc += int64_t(coefficients[p + 64 * t]) * window[p + 64 * t];
            u[p] = das::sat18(das::rnd(acc, shift));
        }
    }

    void compare(uint64_t m)
    {
        int16_t window[448];
        for (int i = 0; i < 448; i++) {
            const int64_t n = int64_t(32 * m) + 31 - i;
            window[i] = n < 0 ? 0 : sample(uint64_t(n));
        }
        int32_t u[64];
        das::cplx X[32];
        if (coefficients.empty())
            das::pfb_block(window, u);
        else
            branch_sums(window, u);
        das::fft_block(u, uint32_t(m), X);
        for (int p = 0; p < 64; p++)
            saturated += u[p] == 131071 || u[p] == -131072;

        blocks++;
        for (int c = 0; c < 32; c++) {
            values++;
            for (int32_t part : { X[c].re, X[c].im })
                railed += part == 32767 || part == -32768;
            if (seen[c] != 1) {
                fail("block " + std::to_string(m) + ": channel " + std::to_string(c) + " sent " +
                     std::to_string(seen[c]) + " times");
                continue;
            }
            if (got[c].re != X[c].re || got[c].im != X[c].im) {
                char text[160];
                std::snprintf(text, sizeof text, "block %llu channel %d: (%d, %d), model (%d, %d)",
                              (unsigned long long)m, c, got[c].re, got[c].im, X[c].re, X[c].im);
                fail(text);
            }
        }
    }
};

}

// stimulus of one cycle
struct Source {
    std::mt19937_64 random { 12345 };
    enum Kind { noise, tone, overdrive, extremes, constant } kind = noise;
    double frequency = 0, amplitude = 0, phase = 0;

    int16_t next(uint64_t n)
    {
        switch (kind) {
        case noise:
            return int16_t(int(random() % 16384) - 8192);
        case tone: {
            const double v = amplitude * std::cos(2 * M_PI * frequency * double(n) + phase);
            return int16_t(std::lround(std::max(-8192.0, std::min(8191.0, v))));
        }
        case overdrive:
            return (n / 3) % 2 ? 8191 : -8192;
        case constant:
            return 8191;
        default:
            return random() % 2 ? 8191 : -8192;
        }
    }
};

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    const uint64_t first_frame = 0x7ffffff0ull;   // the block counter wraps during the run
    Bench bench(0, first_frame);

    // --expect-rail: some channel value must reach the 16-bit rails
    bool expect_rail = false;
    for (int i = 1; i < argc; i++)
        expect_rail |= std::string(argv[i]) == "--expect-rail";

    // --coefficients FILE: the RTL was built with this hq file instead of the generated one
    for (int i = 1; i + 1 < argc; i++) {
        if (std::string(argv[i]) != "--coefficients")
            continue;
        FILE* file = std::fopen(argv[i + 1], "r");
        if (!file) {
            std::printf("cannot read %s\n", argv[i + 1]);
            return 1;
        }
        char line[256];
        while (std::fgets(line, sizeof line, file)) {
            if (line[0] == '/' || line[0] == '\n')
                continue;
            int32_t v = int32_t(std::strtol(line, nullptr, 16));
            bench.coefficients.push_back(v & 0x20000 ? v - 0x40000 : v);
        }
        std::fclose(file);
        if (bench.coefficients.size() != 448) {
            std::printf("%s holds %zu coefficients, not 448\n", argv[i + 1], bench.coefficients.size());
            return 1;
        }
    }
    bench.t_c = int(bench.top.rootp->channelizer__DOT__T_C);
    std::printf("T_C = %d, T_C_MAX = %d\n", bench.t_c, das::T_C_MAX);
    if (bench.t_c > das::T_C_MAX || bench.t_c < 16)
        bench.fail("T_C outside 16 to T_C_MAX");

    Source source;
    uint64_t n = 0;
    auto run = [&](int cycles, bool rst = false, double muted = 0.0) {
        for (int i = 0; i < cycles; i++) {
            const bool valid = muted == 0.0 || std::uniform_real_distribution<>(0, 1)(source.random) >= muted;
            const int16_t s0 = source.next(n), s1 = source.next(n + 1);
            n += 2;
            bench.step(rst, valid, s0, s1);
        }
    };

    // reset at start, released in the middle of a block
    run(37, true);
    source.kind = Source::noise;
    run(16 * 200);

    // tones on a channel centre, on a seam and between, near full scale
    const double centres[] = { 5.5 / 64, 12.0 / 64, 20.3 / 64, 31.5 / 64, 0.5 / 64 };
    source.kind = Source::tone;
    for (double f : centres) {
        source.frequency = f;
        source.amplitude = 8000;
        source.phase = 0.3;
        run(16 * 40);
    }

    // overload, so that the branch sums and the FFT saturate
    source.kind = Source::overdrive;
    run(16 * 30);
    source.kind = Source::extremes;
    run(16 * 30);

    // A constant full-scale input with flat coefficients saturates every branch sum alike,
    // which takes the last FFT stage past 16 bits.
    source.kind = Source::constant;
    run(16 * 30);

    // muted lanes for whole and scattered cycles
    source.kind = Source::noise;
    run(16 * 20, false, 1.0);
    run(16 * 30, false, 0.3);

    // reset alone in mid-traffic: seven cycles from phase 10, then one, then three
    run(16 * 20 + 5);
    run(7, true);
    run(16 * 40 + 9);
    run(1, true);
    run(16 * 40);
    source.kind = Source::tone;
    source.frequency = 3.0 / 64;
    run(16 * 20);
    run(3, true);
    run(16 * 30 + 2);

    // reset released on a block boundary, so the first sample after it opens a valid block
    run(16, true);
    run(16 * 30);

    std::printf("%ld blocks, %ld channel values compared, %ld saturated branch sums, %ld channel parts at the rails\n",
                bench.blocks, bench.values, bench.saturated, bench.railed);
    if (bench.blocks < 600)
        bench.fail("too few blocks compared");
    if (!bench.coefficients.empty() && bench.saturated == 0)
        bench.fail("the overload run never saturated a branch sum");
    if (expect_rail && bench.railed == 0)
        bench.fail("no channel value reached the 16-bit rails");
    std::printf("chan: %ld passed, %d failed\n", bench.errors ? 0 : bench.blocks, bench.errors);
    return bench.errors ? 1 : 0;
}
