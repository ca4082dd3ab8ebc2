// Unit test of band_xform_stream against the model's condition() and transform()
#include "Vband_xform_stream.h"
#include "das_model.h"
#include "verilated.h"

#include <algorithm>
#include <array>
#include <climits>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <map>
#include <random>
#include <sstream>
#include <string>
#include <tuple>
#include <vector>

namespace {

constexpr int T_V = das::T_V;
constexpr int PENDING_DELAY = 24;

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

int32_t sign16(uint64_t v)
{
    const int32_t x = int32_t(v & 0xffff);
    return x & 0x8000 ? x - 0x10000 : x;
}

struct Expected {
    int context, index, block;
    das::cplx value;
};

struct Subband { bool enable; int first, width; };
using BandPlan = std::array<Subband, 8>;

std::string describe(const BandPlan& plan)
{
    std::string text;
    for (int s = 0; s < 8; s++)
        if (plan[s].enable)
            text += " s" + std::to_string(s) + ":" + std::to_string(plan[s].first) + "+" + std::to_string(plan[s].width);
    return text;
}

// widths laid out from a start channel with the given gaps, sub-band indices shuffled
BandPlan layout(const std::vector<int>& widths, std::mt19937& rng, bool gaps, bool shuffle)
{
    BandPlan plan{};
    for (auto& s : plan)
        s = { false, int(rng() % 32), int(rng() % 16) + 1 };   // disabled entries hold junk
    int used = 0;
    for (int w : widths)
        used += w;
    int spare = 32 - used;
    std::vector<int> index(8);
    for (int s = 0; s < 8; s++)
        index[s] = s;
    if (shuffle)
        std::shuffle(index.begin(), index.end(), rng);
    int c = 0;
    for (size_t i = 0; i < widths.size(); i++) {
        if (gaps && spare > 0) {
            const int gap = int(rng() % (spare + 1));
            c += gap;
            spare -= gap;
        }
        plan[index[i]] = { true, c, widths[i] };
        c += widths[i];
    }
    return plan;
}

// Channel of a beat and lane as the channelizer sends it. Lane 0 carries channel 0 and the odd
// channels, lane 1 channel 31 and the even channels from 2.
int channelizer_channel(int beat, int lane)
{
    const int index = ((beat & 7) << 2) | (((beat >> 3) & 1) << 1) | lane;
    int q = 0;
    for (int b = 0; b < 5; b++)
        q |= ((index >> b) & 1) << (4 - b);
    if (q == 0)
        return 0;
    return q <= 16 ? 2 * q - 1 : 64 - 2 * q;
}

// lane of a channel by the lane rule of the channel stream
int lane_of(int channel)
{
    return channel == 0 || (channel % 2 == 1 && channel != 31) ? 0 : 1;
}

std::vector<int> random_widths(std::mt19937& rng)
{
    std::vector<int> widths;
    int left = 32;
    const int count = int(rng() % 8) + 1;
    for (int i = 0; i < count && left > 0; i++) {
        const int w = int(rng() % std::min(16, left)) + 1;
        widths.push_back(w);
        left -= w;
    }
    std::shuffle(widths.begin(), widths.end(), rng);
    return widths;
}

}

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    int band = 0;
    uint32_t seed = 1;
    int blocks_per_plan = 24;
    int t_c = das::T_C_MAX;
    bool reshuffle = false;
    long reset_block = 600;     // the stream restarts with this block after a reset, 0 for none
    long show_w = -1;           // print the model's conditioned values of this block
    bool plan_latency = false;  // print the latest delivery of every plan
    std::vector<int> chosen;    // run only these plans of the list, in this order
    int reset_cycles = 5;
    long wrong_block = -1;      // block with one channel on the wrong lane, -1 for none
    int wrong_lane = 0;
    bool let_wrong_lane = false;
    bool leave_out_reset = false;
    long error_limit = 200;     // the run stops after this many errors
    std::vector<int> widths_given;  // run only this partition, sub-bands 0 on from channel 0
    int switch_cycle = 0;       // cycle of the frame from which a new plan is in use
    bool frame_plans = false;   // every block must use the plan of its frame
    for (int i = 1; i < argc; i++) {
        const std::string arg = argv[i];
        if (arg == "--band" && i + 1 < argc)
            band = std::atoi(argv[++i]);
        else if (arg == "--seed" && i + 1 < argc)
            seed = uint32_t(std::atoi(argv[++i]));
        else if (arg == "--blocks" && i + 1 < argc)
            blocks_per_plan = std::atoi(argv[++i]);
        else if (arg == "--tc" && i + 1 < argc)
            t_c = std::atoi(argv[++i]);
        else if (arg == "--reshuffle")
            reshuffle = true;
        else if (arg == "--reset-block" && i + 1 < argc)
            reset_block = std::atol(argv[++i]);
        else if (arg == "--show-w" && i + 1 < argc)
            show_w = std::atol(argv[++i]);
        else if (arg == "--plan-latency")
            plan_latency = true;
        else if (arg == "--reset-cycles" && i + 1 < argc)
            reset_cycles = std::atoi(argv[++i]);
        else if (arg == "--wrong-lane" && i + 1 < argc) {
            const std::string value = argv[++i];
            const size_t colon = value.find(':');
            wrong_block = std::atol(value.substr(0, colon).c_str());
            if (colon != std::string::npos)
                wrong_lane = std::atoi(value.substr(colon + 1).c_str());
        }
        else if (arg == "--let-wrong-lane")
            let_wrong_lane = true;
        else if (arg == "--leave-out-reset")
            leave_out_reset = true;
        else if (arg == "--error-limit" && i + 1 < argc)
            error_limit = std::atol(argv[++i]);
        else if (arg == "--switch-cycle" && i + 1 < argc)
            switch_cycle = std::atoi(argv[++i]);
        else if (arg == "--frame-plans")
            frame_plans = true;
        else if (arg == "--widths" && i + 1 < argc) {
            std::stringstream list(argv[++i]);
            std::string item;
            while (std::getline(list, item, ','))
                widths_given.push_back(std::atoi(item.c_str()));
        }
        else if (arg == "--plans" && i + 1 < argc) {
            std::stringstream list(argv[++i]);
            std::string item;
            while (std::getline(list, item, ','))
                chosen.push_back(std::atoi(item.c_str()));
        }
        else {
            std::printf("xfs_tb: unknown argument %s\n", arg.c_str());
            return 2;
        }
    }
    int width_sum = 0;
    for (int w : widths_given)
        width_sum += w;
    if (reset_cycles < 1 || wrong_lane < 0 || wrong_lane > 1 || (leave_out_reset && reset_block <= 0) || switch_cycle < 0
        || switch_cycle > 31 || width_sum > 32 || widths_given.size() > 8
        || std::any_of(widths_given.begin(), widths_given.end(), [](int w) { return w < 1 || w > 16; })) {
        std::printf("xfs_tb: --reset-cycles needs at least 1, --wrong-lane a lane of 0 or 1, --leave-out-reset a reset block, "
                    "--switch-cycle 0 to 31, --widths up to 8 widths of 1 to 16 within 32 channels\n");
        return 2;
    }
    std::mt19937 rng(seed);

    // plans in order: every k alone, the named worst partitions, then random partitions
    std::vector<BandPlan> plans;
    std::vector<std::string> names;
    for (int k = 1; k <= 16; k++) {
        plans.push_back(layout({ k }, rng, true, true));
        names.push_back("k=" + std::to_string(k));
    }
    const std::vector<std::vector<int>> named = {
        { 11, 11, 10 }, { 13, 13, 6 }, { 7, 7, 7, 7, 4 }, { 16, 16 }, { 15, 15, 2 }, { 15, 11, 1, 1, 1, 1, 1, 1 },
        { 11, 11, 2, 2, 2, 2, 1, 1 }, { 3, 11, 11, 4, 3 }, { 3, 16, 13 }, { 3, 3, 3, 3, 3, 3, 3, 11 },
        { 1, 2, 1, 2, 1, 2, 1, 2 }, { 2, 1, 2, 2, 1, 1, 2, 2 }, { 1, 1, 1, 1, 1, 1, 1, 1 }, { 2, 2, 2, 2, 2, 2, 2, 2 },
        { 16, 10, 1, 1, 1, 1, 1, 1 }, { 11, 11, 9, 1 }, { 11, 11, 5, 5 }, { 4, 4, 4, 4, 4, 4, 4, 4 },
    };
    for (const auto& w : named) {
        for (int shuffled = 0; shuffled < 2; shuffled++) {
            std::vector<int> order = w;
            if (shuffled)
                std::shuffle(order.begin(), order.end(), rng);
            plans.push_back(layout(order, rng, false, true));
            std::string n = "partition";
            for (int x : order)
                n += " " + std::to_string(x);
            names.push_back(n);
        }
    }
    for (int i = 0; i < 40; i++) {
        plans.push_back(layout(random_widths(rng), rng, true, true));
        names.push_back("random " + std::to_string(i));
    }

    // Partitions whose loader, sequencer or small sets have no cycle to spare next to 16 + 16 or
    // to each other, as listed, reversed and shuffled. They draw from a generator of their own, so
    // the plans before them stay as they were.
    std::mt19937 tight_rng(seed + 1000);
    const std::vector<std::vector<int>> tight = {
        { 11, 11, 7, 3 }, { 11, 9, 3, 3, 3, 3 }, { 14, 4, 4, 4, 3, 3 }, { 16, 6, 5, 5 }, { 13, 13, 1, 1, 1, 1, 1, 1 },
    };
    for (const auto& w : tight)
        for (int placement = 0; placement < 3; placement++) {
            std::vector<int> order = w;
            if (placement == 1)
                std::reverse(order.begin(), order.end());
            else if (placement == 2)
                std::shuffle(order.begin(), order.end(), tight_rng);
            plans.push_back(layout(order, tight_rng, false, true));
            std::string n = "partition";
            for (int x : order)
                n += " " + std::to_string(x);
            names.push_back(n);
        }
    if (!widths_given.empty()) {
        plans.push_back(layout(widths_given, rng, false, false));
        std::string n = "widths";
        for (int x : widths_given)
            n += " " + std::to_string(x);
        names.push_back(n);
        chosen = { int(plans.size()) - 1 };
    }
    if (!chosen.empty()) {
        std::vector<BandPlan> some;
        std::vector<std::string> some_names;
        for (int p : chosen) {
            if (p < 0 || p >= int(plans.size())) {
                std::printf("xfs_tb: no plan %d\n", p);
                return 2;
            }
            some.push_back(plans[size_t(p)]);
            some_names.push_back(names[size_t(p)]);
        }
        plans = some;
        names = some_names;
    }

    // channel order in the stream: the channelizer's, or shuffled within each lane every block
    std::array<std::vector<int>, 2> lane_order;
    for (int l = 0; l < 2; l++)
        for (int beat = 0; beat < 16; beat++)
            lane_order[size_t(l)].push_back(channelizer_channel(beat, l));
    for (int l = 0; l < 2; l++) {
        std::vector<int> sorted = lane_order[size_t(l)];
        std::sort(sorted.begin(), sorted.end());
        for (int i = 0; i < 16; i++)
            if (sorted[size_t(i)] != (l == 0 ? (i == 0 ? 0 : 2 * i - 1) : (i == 15 ? 31 : 2 * i + 2))) {
                std::printf("xfs_tb: channel map of lane %d is wrong\n", l);
                return 1;
            }
    }

    Vband_xform_stream dut;
    dut.band = band;
    dut.rst = 1;
    dut.clk = 0;
    for (int i = 0; i < 4; i++) {
        dut.clk = 0;
        dut.eval();
        dut.clk = 1;
        dut.eval();
    }
    dut.rst = 0;

    // each plan is in force for a whole number of frames, from cycle switch_cycle of its first frame
    const int frames_per_plan = (blocks_per_plan + 1) / 2;
    const int total_frames = frames_per_plan * int(plans.size()) + 8;
    const long cycles = 32L * total_frames;
    const long last_block = (cycles - 200 - t_c) / 16;

    // the reset ends in the first cycle of block reset_block's channel stream
    const long reset_end = reset_block > 0 && !leave_out_reset ? 16 * reset_block + t_c : -1;
    const long reset_start = reset_end - reset_cycles;
    long floor_block = 0;   // history before this block is zero
    long dropped = 0;

    std::map<long, std::array<das::cplx, 32>> x;
    std::map<long, int> block_plan;
    std::map<int, long> plan_latest;
    long errors = 0, checked = 0, expected_total = 0, latest = 0, earliest = 1L << 30, blocks_sent = 0;

    // The lane rule leaves the values free from the block with the wrong-lane write until the
    // reset after it. Without that reset the window runs until no tap reaches the block, because
    // the channel that the write displaced never arrived.
    long planted_cycle = -1, not_compared = 0, not_compared_differ = 0;
    long free_end = LONG_MAX;
    if (reset_block > wrong_block)
        free_end = leave_out_reset ? std::max<long>(reset_block, wrong_block + das::tables().n_e) : reset_block;
    auto is_free = [&](long m) { return wrong_block >= 0 && m >= wrong_block && m < free_end; };
    int tone_rate[32];
    for (int c = 0; c < 32; c++)
        tone_rate[c] = int(rng() % 997);
    // the expected outputs of block m, keyed by (context, index, m mod 16)
    std::map<std::tuple<int, int, int>, std::pair<long, das::cplx>> expect;

    auto plan_of_frame = [&](long f) { return int(std::min<long>(f / frames_per_plan, long(plans.size()) - 1)); };
    auto plan_of_cycle = [&](long n) { return plan_of_frame(std::max<long>(n - switch_cycle, 0) / 32); };

    // The plan in use carries version p mod 4. The pending plan follows it as a plan stage shows
    // it: the plan in use for PENDING_DELAY cycles after each switch, as the finished switch does,
    // and then the next plan of the list, as the next switch armed.
    auto apply_plan = [&](int p) {
        for (int c = 0; c < 16; c++) {
            const bool own = c / 8 == band;
            const Subband s = own ? plans[p][c % 8] : Subband{ bool(rng() & 1), int(rng() % 32), int(rng() % 16) + 1 };
            const int low = 384 + 11 * c;
            set_bits(dut.plan, low + 10, 1, s.enable);
            set_bits(dut.plan, low + 5, 5, uint64_t(s.first));
            set_bits(dut.plan, low, 5, uint64_t(s.width & 31));
        }
        set_bits(dut.plan, 560, 2, uint64_t(p % 4));
    };

    auto apply_pending = [&](int q) {
        for (int c = 0; c < 16; c++) {
            const Subband s = c / 8 == band ? plans[q][c % 8] : Subband{ false, 0, 0 };
            const int low = 384 + 11 * c;
            set_bits(dut.pending, low + 10, 1, s.enable);
            set_bits(dut.pending, low + 5, 5, uint64_t(s.first));
            set_bits(dut.pending, low, 5, uint64_t(s.width & 31));
        }
        set_bits(dut.pending, 560, 2, uint64_t(q % 4));
    };

    auto make_block = [&](long m) {
        std::array<das::cplx, 32> v{};
        const int mode = int((m / 7) % 3);
        for (int c = 0; c < 32; c++) {
            if (mode == 0) {
                v[c] = { int32_t(rng() % 65536) - 32768, int32_t(rng() % 65536) - 32768 };
            }
            else if (mode == 1) {
                const double phase = 2 * 3.14159265358979 * tone_rate[c] * double(m) / 997.0;
                v[c] = { int32_t(std::lround(32767 * std::cos(phase))), int32_t(std::lround(32767 * std::sin(phase))) };
            }
            else {
                // full-scale corners, where every saturation shows
                const int32_t corners[4] = { -32768, 32767, -32767, 0 };
                v[c] = { corners[rng() % 4], corners[rng() % 4] };
            }
        }
        return v;
    };

    auto predict = [&](long m, int p) {
        const BandPlan& plan = plans[size_t(p)];
        for (int s = 0; s < 8; s++) {
            if (!plan[s].enable)
                continue;
            const int k = plan[s].width, c0 = plan[s].first;
            das::cplx w[16], V[16];
            for (int i = 0; i < k; i++) {
                const int c = c0 + i;
                const int taps = das::tables().n_e;
                std::vector<das::cplx> hist(size_t(taps), das::cplx{ 0, 0 });
                for (int t = 0; t < taps && m - t >= floor_block; t++)
                    hist[size_t(t)] = x[m - t][size_t(c)];
                das::EdgeKind kind = das::EdgeKind::interior;
                if (k == 1)
                    kind = das::EdgeKind::one;
                else if (i == 0)
                    kind = das::EdgeKind::lower;
                else if (i == k - 1)
                    kind = das::EdgeKind::upper;
                w[i] = das::condition(hist.data(), kind);
                if (m == show_w)
                    std::printf("model W block %ld channel %d = %d%+dj\n", m, c, w[i].re, w[i].im);
            }
            das::transform(k, w, V);
            for (int r = 0; r < k; r++) {
                const auto key = std::make_tuple(8 * band + s, r, int(m % 16));
                if (expect.count(key)) {
                    const long older = expect[key].first;
                    const int po = block_plan[older];
                    std::printf("FAIL: block %ld (%s, plan%s) context %d V[%d] never delivered, block %ld reuses its tag\n",
                                older, names[size_t(po)].c_str(), describe(plans[size_t(po)]).c_str(), 8 * band + s, r, m);
                    errors++;
                }
                expect[key] = { m, V[r] };
                expected_total++;
            }
        }
    };

    int last_plan = -1, last_pending = -1;
    for (long n = 0; n < cycles; n++) {
        dut.grid = (uint64_t(n / 32) << 5) | uint64_t(n % 32);
        const int p = plan_of_cycle(n);
        if (p != last_plan) {
            apply_plan(p);
            last_plan = p;
        }
        const int q = plan_of_cycle(n + 32L * frames_per_plan - PENDING_DELAY);
        if (q != last_pending) {
            apply_pending(q);
            last_pending = q;
        }

        // reset in mid-traffic: everything in flight is dropped and the history restarts
        dut.rst = n >= reset_start && n < reset_end;
        if (n == reset_start) {
            dropped = long(expect.size());
            expected_total -= dropped;
            expect.clear();
            floor_block = reset_block;
        }

        // channel stream of block m in cycles 16m + T_C .. + 15, none across the reset
        const long rel = n - t_c;
        const long m = rel >= 0 ? rel / 16 : -1;
        const bool in_reset = reset_end > 0 && 16 * m + t_c + 15 >= reset_start && 16 * m + t_c < reset_end;
        const bool streaming = m >= 0 && m < last_block && !in_reset;
        if (streaming) {
            const int beat = int(rel % 16);
            if (beat == 0) {
                if (reshuffle)
                    for (auto& lane : lane_order)
                        std::shuffle(lane.begin(), lane.end(), rng);
                x[m] = make_block(m);
                x.erase(m - 20);
                if (m == wrong_block) {
                    das::cplx& planted = x[m][size_t(wrong_lane == 0 ? 2 : 1)];
                    if (planted.re == 0 && planted.im == 0)
                        planted = { 32767, -32768 };
                }
                // both blocks of a frame use the plan taken at the even block, unless the
                // odd block is the first one after a reset
                const int used = m % 2 == 1 && m - 1 >= floor_block && block_plan.count(m - 1) ? block_plan[m - 1] : p;
                block_plan[m] = used;
                if (frame_plans && used != plan_of_frame(m / 2)) {
                    std::printf("FAIL: block %ld of frame %ld starts in cycle %ld = 32 * %ld + %ld and takes plan %d, its "
                                "frame has plan %d\n", m, m / 2, n, n / 32, n % 32, used, plan_of_frame(m / 2));
                    errors++;
                }
                predict(m, used);
                blocks_sent++;
            }
            set_bits(dut.chan, 78, 1, 1);
            set_bits(dut.chan, 74, 4, uint64_t(m % 16));
            for (int l = 0; l < 2; l++) {
                int c = lane_order[size_t(l)][size_t(beat)];
                // planted write: channel 2 in the beat of channel 1 on lane 0, the reverse on lane 1
                if (m == wrong_block && l == wrong_lane && c == (l == 0 ? 1 : 2)) {
                    c = l == 0 ? 2 : 1;
                    planted_cycle = n;
                }
                set_bits(dut.chan, 64 + 5 * l, 5, uint64_t(c));
                const das::cplx v = x[m][size_t(c)];
                set_bits(dut.chan, 32 * l + 16, 16, uint64_t(uint32_t(v.re) & 0xffff));
                set_bits(dut.chan, 32 * l, 16, uint64_t(uint32_t(v.im) & 0xffff));
            }
        }
        else {
            set_bits(dut.chan, 78, 1, 0);
        }

        // lane rule on the stream as driven
        if (get_bits(dut.chan, 78, 1))
            for (int l = 0; l < 2; l++) {
                const int c = int(get_bits(dut.chan, 64 + 5 * l, 5));
                if (lane_of(c) == l)
                    continue;
                if (let_wrong_lane && n == planted_cycle) {
                    std::printf("xfs_tb: cycle %ld, block %ld: lane %d carries channel %d, planted and let through\n", n, m,
                                l, c);
                    continue;
                }
                std::printf("FAIL: cycle %ld, block %ld: lane %d carries channel %d, which the lane rule puts on lane %d\n",
                            n, m, l, c, 1 - l);
                std::printf("xfs_tb: stopped on the lane rule after %ld checks, %ld errors\n", checked, errors);
                return 1;
            }

        dut.clk = 0;
        dut.eval();
        dut.clk = 1;
        dut.eval();

        // outputs after this edge are delivered in cycle n + 1
        const uint64_t valid = get_bits(dut.xf, 88, 2);
        for (int l = 0; l < 2; l++) {
            if (!((valid >> l) & 1))
                continue;
            const int context = int(get_bits(dut.xf, 80 + 4 * l, 4));
            const int index = int(get_bits(dut.xf, 72 + 4 * l, 4));
            const int block = int(get_bits(dut.xf, 64 + 4 * l, 4));
            const das::cplx got = { sign16(get_bits(dut.xf, 32 * l + 16, 16)), sign16(get_bits(dut.xf, 32 * l, 16)) };
            const auto key = std::make_tuple(context, index, block);
            checked++;
            if ((index + block) % 2 != l) {
                std::printf("FAIL: cycle %ld lane %d carries context %d index %d block %d\n", n + 1, l, context, index, block);
                errors++;
            }
            auto it = expect.find(key);
            if (it == expect.end()) {
                std::printf("FAIL: cycle %ld lane %d unexpected context %d index %d block %d (%s in force, plan%s)\n", n + 1, l,
                            context, index, block, names[size_t(p)].c_str(), describe(plans[size_t(p)]).c_str());
                errors++;
                continue;
            }
            const long mv = it->second.first;
            const das::cplx want = it->second.second;
            const int pv = block_plan[mv];
            if (is_free(mv)) {
                not_compared++;
                if (got.re != want.re || got.im != want.im)
                    not_compared_differ++;
            }
            else if (got.re != want.re || got.im != want.im) {
                if (errors < 20)
                    std::printf("FAIL: block %ld (%s, plan%s) context %d V[%d] = %d%+dj, model %d%+dj\n", mv,
                                names[size_t(pv)].c_str(), describe(plans[size_t(pv)]).c_str(), context, index, got.re, got.im,
                                want.re, want.im);
                errors++;
            }
            latest = std::max(latest, n + 1 - 16 * mv);
            plan_latest[pv] = std::max(plan_latest[pv], n + 1 - 16 * mv);
            earliest = std::min(earliest, n + 1 - 16 * mv);
            if (n + 1 >= 16 * mv + das::T_V || n + 1 < 16 * mv + das::T_V_EARLIEST) {
                std::printf("FAIL: block %ld (%s, plan%s) context %d V[%d] delivered in cycle %ld = 16m + %ld, outside "
                            "16m + T_V_EARLIEST .. 16m + T_V - 1\n", mv, names[size_t(pv)].c_str(), describe(plans[size_t(pv)]).c_str(), context,
                            index, n + 1, n + 1 - 16 * mv);
                errors++;
            }
            expect.erase(it);
        }
        if (errors > error_limit)
            break;
    }
    for (const auto& [key, value] : expect) {
        if (errors < 220)
            std::printf("FAIL: block %ld context %d V[%d] never delivered\n", value.first, std::get<0>(key), std::get<1>(key));
        errors++;
    }
    if (wrong_block >= 0) {
        if (planted_cycle < 0) {
            std::printf("FAIL: no wrong-lane write was sent in block %ld\n", wrong_block);
            errors++;
        }
        std::printf("xfs_tb: %ld values of blocks %ld to %ld not compared, because the lane rule leaves them free, %ld of them "
                    "differ from the model\n", not_compared, wrong_block, std::min(free_end, last_block) - 1,
                    not_compared_differ);
    }
    if (plan_latency)
        for (const auto& [p, l] : plan_latest)
            std::printf("plan %d (%s): latest 16m + %ld\n", p, names[size_t(p)].c_str(), l);
    std::printf("xfs_tb: band %d, seed %u, T_C %d, %ld blocks, %zu plans, %ld values checked of %ld expected, %ld values "
                "dropped by the reset\n", band, seed, t_c, blocks_sent, plans.size(), checked, expected_total, dropped);
    std::printf("xfs_tb: delivery window 16m + %ld to 16m + %ld, allowed 16m + %d to 16m + %d\n", earliest, latest,
                das::T_V_EARLIEST, das::T_V - 1);
    std::printf("%ld checks, %ld errors\n", checked, errors);
    return errors == 0 && checked == expected_total && checked > 0 ? 0 : 1;
}
