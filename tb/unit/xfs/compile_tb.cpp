// Plan compiler of the transform unit against the per-block sort it replaces, over every partition
#include "Vxfs_compile_top.h"
#include "verilated.h"

#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <random>
#include <string>
#include <vector>

namespace {

constexpr int VERSION_LOW = 560;
constexpr int SUBBAND_LOW = 384;
constexpr int COMPILE_LIMIT = 40;   // cycles from the new plan to its count

struct Subband { bool enable; int first, width; };
using BandPlan = std::array<Subband, 8>;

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
void put_plan(W& word, const BandPlan& plan, int band, int version)
{
    for (int c = 0; c < 16; c++) {
        const Subband s = c / 8 == band ? plan[size_t(c % 8)] : Subband{ true, 31, 31 };
        const int low = SUBBAND_LOW + 11 * c;
        set_bits(word, low + 10, 1, s.enable);
        set_bits(word, low + 5, 5, uint64_t(s.first));
        set_bits(word, low, 5, uint64_t(s.width));
    }
    set_bits(word, VERSION_LOW, 2, uint64_t(version));
}

// partitions of at most 32 channels into at most 8 sub-bands of 1 to 16, widest first
void partitions(std::vector<int>& part, int largest, int left, std::vector<std::vector<int>>& out)
{
    out.push_back(part);
    if (part.size() == 8)
        return;
    for (int w = std::min(largest, left); w >= 1; w--) {
        part.push_back(w);
        partitions(part, w, left - w, out);
        part.pop_back();
    }
}

std::string describe(const BandPlan& plan)
{
    std::string text;
    for (int s = 0; s < 8; s++)
        text += " s" + std::to_string(s) + (plan[size_t(s)].enable ? ":" : ":off ") + std::to_string(plan[size_t(s)].first)
              + "+" + std::to_string(plan[size_t(s)].width);
    return text;
}

}

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    uint32_t seed = 1;
    for (int i = 1; i < argc; i++) {
        const std::string arg = argv[i];
        if (arg == "--seed" && i + 1 < argc)
            seed = uint32_t(std::atoi(argv[++i]));
        else {
            std::printf("compile_tb: unknown argument %s\n", arg.c_str());
            return 2;
        }
    }
    std::mt19937 rng(seed);

    std::vector<std::vector<int>> all;
    std::vector<int> part;
    partitions(part, 16, 32, all);

    Vxfs_compile_top dut;
    long cycle = 0;
    auto tick = [&]() {
        dut.clk = 0;
        dut.eval();
        dut.clk = 1;
        dut.eval();
        cycle++;
    };

    dut.rst = 1;
    dut.reference_start = 0;
    dut.taken_valid = 0;
    for (int i = 0; i < 4; i++)
        tick();

    long cases = 0, checks = 0, errors = 0, latest = 0, by_reset = 0, withdrawn = 0;
    int version = 0;
    BandPlan in_use{};

    // Each partition is placed in three ways: widest first from sub-band 0, narrowest first at
    // the top sub-bands, and in a random order over random sub-bands. Disabled sub-bands hold
    // random fields, because the sort ranks them too. Every sixteenth case goes through a reset
    // with the plan in use and the pending plan the same, the others are a pending plan of the
    // next version.
    for (size_t p = 0; p < all.size(); p++)
        for (int placing = 0; placing < 3; placing++) {
            const std::vector<int>& widths = all[p];
            const int n = int(widths.size());
            std::vector<int> order = widths;
            std::array<int, 8> index{ 0, 1, 2, 3, 4, 5, 6, 7 };
            if (placing == 1) {
                std::reverse(order.begin(), order.end());
                std::rotate(index.begin(), index.begin() + (8 - n) % 8, index.end());
            }
            else if (placing == 2) {
                std::shuffle(order.begin(), order.end(), rng);
                std::shuffle(index.begin(), index.end(), rng);
            }
            BandPlan plan;
            for (auto& s : plan)
                s = { false, int(rng() % 32), int(rng() % 32) };
            int spare = 32;
            for (int w : widths)
                spare -= w;
            int c = 0;
            for (int i = 0; i < n; i++) {
                const int gap = spare > 0 ? int(rng() % (spare + 1)) : 0;
                c += gap;
                spare -= gap;
                plan[size_t(index[size_t(i)])] = { true, c, order[size_t(i)] };
                c += order[size_t(i)];
            }
            const int band = int(cases % 2);
            const bool through_reset = cases % 16 == 0;
            dut.band = band;
            int target;
            if (through_reset) {
                target = int(rng() % 4);
                dut.rst = 1;
                put_plan(dut.plan, plan, band, target);
                put_plan(dut.pending, plan, band, target);
                dut.taken_valid = 0;
                tick();
                tick();
                dut.rst = 0;
                by_reset++;
            }
            else {
                target = (version + 1) % 4;
                put_plan(dut.plan, in_use, band, version);
                put_plan(dut.pending, plan, band, target);
                dut.taken = version;
                dut.taken_valid = 1;
            }

            // A pending plan withdrawn during its compile may leave only entries read before the
            // change, with its own values, and no count. It is then armed again.
            if (cases % 16 == 8) {
                const int cut = 1 + int(rng() % 16);
                std::array<int64_t, 8> part, reference;
                part.fill(-1);
                reference.fill(-1);
                dut.reference_start = 1;
                for (int t = 0; t < COMPILE_LIMIT + 10; t++) {
                    if (t == cut)
                        put_plan(dut.pending, in_use, band, version);
                    tick();
                    dut.reference_start = 0;
                    if (dut.list_write) {
                        if ((dut.list_address >> 3) != target) {
                            std::printf("FAIL: case %ld writes list slot %d, not %d\n", cases, dut.list_address >> 3, target);
                            errors++;
                        }
                        part[size_t(dut.list_address & 7)] = dut.list_entry;
                    }
                    if (dut.count_write) {
                        std::printf("FAIL: case %ld counts a plan withdrawn after %d cycles\n", cases, cut);
                        errors++;
                    }
                    if (dut.reference_write)
                        reference[size_t(dut.reference_address)] = dut.reference_entry;
                }
                for (int i = 0; i < 8; i++) {
                    checks++;
                    if (part[size_t(i)] >= 0 && part[size_t(i)] != reference[size_t(i)]) {
                        std::printf("FAIL: case %ld withdrawn after %d cycles writes position %d as %07llx, sort %07llx\n",
                                    cases, cut, i, (long long)part[size_t(i)], (long long)reference[size_t(i)]);
                        errors++;
                    }
                }
                withdrawn++;
                put_plan(dut.pending, plan, band, target);
            }

            // the reference sort takes the same plan
            dut.reference_start = 1;
            std::array<int64_t, 8> got, want;
            got.fill(-1);
            want.fill(-1);
            int got_count = -1, want_count = -1, got_engines = -1, want_engines = -1;
            long start = cycle;
            for (int t = 0; t < COMPILE_LIMIT + 10; t++) {
                tick();
                dut.reference_start = 0;
                if (dut.list_write) {
                    const int slot = dut.list_address >> 3, position = dut.list_address & 7;
                    if (slot != target) {
                        std::printf("FAIL: case %ld writes list slot %d, not %d\n", cases, slot, target);
                        errors++;
                    }
                    else if (got[size_t(position)] >= 0) {
                        std::printf("FAIL: case %ld writes position %d twice\n", cases, position);
                        errors++;
                    }
                    got[size_t(position)] = dut.list_entry;
                }
                if (dut.count_write) {
                    if (dut.count_version != target) {
                        std::printf("FAIL: case %ld writes the count of version %d, not %d\n", cases, dut.count_version, target);
                        errors++;
                    }
                    got_count = dut.count_value;
                    got_engines = dut.count_engine;
                    latest = std::max(latest, cycle - start);
                }
                if (dut.reference_write)
                    want[size_t(dut.reference_address)] = dut.reference_entry;
                if (dut.reference_count_write) {
                    want_count = dut.reference_count;
                    want_engines = dut.reference_engine;
                }
            }
            for (int i = 0; i < 8; i++) {
                checks++;
                if (got[size_t(i)] != want[size_t(i)]) {
                    if (errors < 20)
                        std::printf("FAIL: case %ld (plan%s) position %d: compiler %07llx, sort %07llx\n", cases,
                                    describe(plan).c_str(), i, (long long)got[size_t(i)], (long long)want[size_t(i)]);
                    errors++;
                }
            }
            checks++;
            if (got_count != want_count) {
                std::printf("FAIL: case %ld count %d, sort %d\n", cases, got_count, want_count);
                errors++;
            }
            checks++;
            if (got_engines != want_engines) {
                std::printf("FAIL: case %ld count of sub-bands of three or more channels %d, sort %d\n", cases, got_engines,
                            want_engines);
                errors++;
            }

            // The switch moves the pending plan into use, and the stage then shows it as pending
            // too. Its version is held, so nothing is compiled again.
            version = target;
            in_use = plan;
            put_plan(dut.plan, in_use, band, version);
            put_plan(dut.pending, in_use, band, version);
            dut.taken = version;
            dut.taken_valid = 1;
            for (int t = 0; t < 4; t++) {
                tick();
                checks++;
                if (dut.list_write || dut.count_write) {
                    std::printf("FAIL: case %ld compiles the plan in use again after the switch\n", cases);
                    errors++;
                    break;
                }
            }
            cases++;
            if (errors > 200)
                break;
        }

    std::printf("compile_tb: %zu partitions with the empty plan, %ld cases, %ld through a reset, %ld withdrawn once, "
                "latest count %ld cycles after the plan\n", all.size(), cases, by_reset, withdrawn, latest);
    std::printf("%ld checks, %ld errors\n", checks, errors);
    return errors == 0 && checks > 0 && latest <= COMPILE_LIMIT ? 0 : 1;
}
