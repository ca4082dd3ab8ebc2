// Unit test of xfs_output: unfolding, lane, order and pacing of the transform stream
#include "Vxfs_output.h"
#include "verilated.h"

#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <map>
#include <random>
#include <string>
#include <vector>

namespace {

// field positions in the packed set_t and xform_stream_t
constexpr int SET_V = 0, SET_U = 8 * 44, SET_BLOCK = SET_U + 9 * 44, SET_CONTEXT = SET_BLOCK + 4, SET_K = SET_CONTEXT + 4,
              SET_VALID = SET_K + 5;
constexpr int XF_DATA = 0, XF_BLOCK = 64, XF_INDEX = 72, XF_CONTEXT = 80, XF_VALID = 88;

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

int32_t sat16(int64_t v)
{
    return int32_t(std::min<int64_t>(32767, std::max<int64_t>(-32768, v)));
}

struct Value {
    long set, arrival;
    int context, index, block;
    int32_t re, im;
    long release;       // first cycle in which its lane may take the set, -1 while it is not due
};

struct Set {
    long arrival = 0, id = 0;
    int k = 1, context = 0, block = 0;
    int64_t u[9][2] = {}, v[8][2] = {};
};

// values of a set by the unfolding rule of the transform document
std::vector<std::array<int32_t, 2>> unfold(const Set& s)
{
    std::vector<std::array<int32_t, 2>> y(size_t(s.k));
    for (int r = 0; r < s.k; r++) {
        for (int part = 0; part < 2; part++) {
            int64_t sum;
            if (s.k == 16)
                sum = r <= 8 ? s.u[r][part] : s.v[r - 8][part];
            else if (r <= s.k / 2)
                sum = s.u[r][part] + s.v[r][part];
            else
                sum = s.u[s.k - r][part] - s.v[s.k - r][part];
            y[size_t(r)][size_t(part)] = sat16(sum);
        }
    }
    return y;
}

int64_t draw(std::mt19937& rng, int mode)
{
    switch (mode) {
    case 0: return int64_t(rng() % (1u << 22)) - (1 << 21);          // any 22-bit sum
    case 1: return int64_t(rng() % (1u << 17)) - (1 << 16);          // around the 16-bit rails
    case 2: return int64_t(rng() % 65) - 32;
    default: return int64_t(rng() % (1u << 16)) - (1 << 15);
    }
}

void fill(Set& s, std::mt19937& rng)
{
    const int mode = int(rng() % 5);
    const bool junk = rng() % 2;   // entries that the set does not use carry junk
    for (int r = 0; r < 9; r++)
        for (int part = 0; part < 2; part++)
            s.u[r][part] = junk ? draw(rng, 0) : 0;
    for (int f = 0; f < 8; f++)
        for (int part = 0; part < 2; part++)
            s.v[f][part] = junk ? draw(rng, 0) : 0;

    const int k = s.k;
    const int u_last = k == 16 ? 8 : k / 2;
    const int v_last = k == 16 ? 7 : (k <= 2 ? 0 : (k + 1) / 2 - 1);
    for (int r = 0; r <= u_last; r++)
        for (int part = 0; part < 2; part++)
            s.u[r][part] = draw(rng, mode == 4 ? int(rng() % 4) : mode);
    for (int f = 1; f <= v_last; f++)
        for (int part = 0; part < 2; part++)
            s.v[f][part] = draw(rng, mode == 4 ? int(rng() % 4) : mode);
    s.v[0][0] = s.v[0][1] = 0;
    if (k <= 2)
        for (int f = 0; f < 8; f++)
            s.v[f][0] = s.v[f][1] = 0;
    if (k % 2 == 0 && k < 16)
        s.v[k / 2][0] = s.v[k / 2][1] = 0;

    // sums one step inside and outside the rails
    if (mode == 3 && v_last >= 1) {
        const int64_t edge[4] = { 32767, 32768, -32768, -32769 };
        const int f = 1 + int(rng() % uint32_t(v_last));
        const int64_t target = edge[rng() % 4];
        s.v[f][0] = draw(rng, 1);
        s.u[f][0] = target - s.v[f][0];
    }
}

}

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    uint32_t seed = 1;
    long frames = 4000;
    long reset_interval = 150;   // mean frames between resets, 0 for none
    int queue_limit = 14;        // sets held by a lane model that sends at once, kept below the 16-set queue
    bool hold = false;           // sets enter not due at random, with a due step every 16 cycles
    for (int i = 1; i < argc; i++) {
        const std::string arg = argv[i];
        if (arg == "--seed" && i + 1 < argc)
            seed = uint32_t(std::atoi(argv[++i]));
        else if (arg == "--frames" && i + 1 < argc)
            frames = std::atol(argv[++i]);
        else if (arg == "--reset-interval" && i + 1 < argc)
            reset_interval = std::atol(argv[++i]);
        else if (arg == "--queue-limit" && i + 1 < argc)
            queue_limit = std::atoi(argv[++i]);
        else if (arg == "--hold")
            hold = true;
        else {
            std::printf("output_tb: unknown argument %s\n", arg.c_str());
            return 2;
        }
    }
    std::mt19937 rng(seed);

    // Schedule of sets, a frame of two blocks at a time. Both blocks of a frame carry the same
    // sizes, so a lane gets at most 32 values per frame. A frame is drawn again when a lane model
    // that sends without delay would hold more than queue_limit sets.
    std::map<long, Set> schedule;
    const int base_block = int(rng() % 16);
    long lane_free[2] = { 0, 0 };
    std::deque<std::pair<long, long>> held;   // arrival and finish of recent sets
    int held_max = 0;
    long redrawn = 0, set_count = 0, value_count = 0;
    std::array<long, 17> size_count{};
    std::vector<int> offsets;
    std::vector<int> widths;
    // partitions of a full band, among them the worst of the transform document and the ones
    // that put 20 values of a block on one lane
    const std::vector<std::vector<int>> named = {
        { 11, 11, 10 }, { 13, 13, 6 }, { 7, 7, 7, 7, 4 }, { 16, 16 }, { 3, 3, 3, 3, 3, 3, 3, 11 },
        { 16, 11, 1, 1, 1, 1, 1 }, { 15, 11, 1, 1, 1, 1, 1, 1 }, { 1, 1, 1, 1, 1, 1, 1, 1 }, { 5, 5, 5, 5, 3, 3, 3, 3 },
        { 9, 7, 5, 3, 3, 3, 1, 1 }, { 2, 2, 2, 2, 2, 2, 2, 2 }, { 15, 15, 2 },
    };

    for (long f = 0; f < frames; f++) {
        // keep the plan for a few frames, as the unit does between plan changes
        if (f == 0 || rng() % 4 == 0 || widths.empty()) {
            widths.clear();
            const int wanted = 1 + int(rng() % 8);
            int left = 32;
            const int style = int(rng() % 5);
            if (style == 4)
                widths = named[rng() % named.size()];
            for (int i = 0; i < wanted && left > 0 && style != 4; i++) {
                int w;
                if (style == 0)
                    w = 1 + int(rng() % 2);
                else if (style == 1)
                    w = std::min(left, 16 - int(rng() % 6));
                else
                    w = 1 + int(rng() % uint32_t(std::min(16, left)));
                w = std::min(w, left);
                widths.push_back(w);
                left -= w;
            }
            std::shuffle(widths.begin(), widths.end(), rng);
        }
        std::vector<int> contexts(16);
        for (int c = 0; c < 16; c++)
            contexts[size_t(c)] = c;
        std::shuffle(contexts.begin(), contexts.end(), rng);

        for (int attempt = 0;; attempt++) {
            // arrival offsets within a block, the same in both blocks of the frame
            const int count = int(widths.size());
            offsets.clear();
            const int style = attempt >= 8 ? 3 : int(rng() % 4);
            if (style == 0) {
                const int first = int(rng() % uint32_t(17 - count));
                for (int i = 0; i < count; i++)
                    offsets.push_back(first + i);
            }
            else if (style == 3) {
                for (int i = 0; i < count; i++)
                    offsets.push_back(i * 16 / count);
            }
            else {
                std::vector<int> cycle(16);
                for (int c = 0; c < 16; c++)
                    cycle[size_t(c)] = c;
                std::shuffle(cycle.begin(), cycle.end(), rng);
                offsets.assign(cycle.begin(), cycle.begin() + count);
                std::sort(offsets.begin(), offsets.end());
            }

            // lane model: a value leaves at least one cycle after its set and one per cycle
            long free_try[2] = { lane_free[0], lane_free[1] };
            std::deque<std::pair<long, long>> held_try = held;
            int peak = 0;
            for (int half = 0; half < 2; half++) {
                const int block = (base_block + 2 * int(f) + half) % 16;
                for (size_t i = 0; i < widths.size(); i++) {
                    const long arrival = 32 * f + 16 * half + offsets[i];
                    long finish = arrival;
                    for (int r = 0; r < widths[i]; r++) {
                        const int lane = (r + block) % 2;
                        free_try[lane] = std::max(free_try[lane], arrival + 1);
                        finish = std::max(finish, free_try[lane]);
                        free_try[lane]++;
                    }
                    while (!held_try.empty() && held_try.front().second < arrival)
                        held_try.pop_front();
                    held_try.emplace_back(arrival, finish);
                    int now = 0;
                    for (const auto& h : held_try)
                        now += h.second >= arrival;
                    peak = std::max(peak, now);
                }
            }
            if (peak > queue_limit && attempt < 12) {
                redrawn++;
                continue;
            }
            lane_free[0] = free_try[0];
            lane_free[1] = free_try[1];
            held = held_try;
            held_max = std::max(held_max, peak);
            break;
        }

        for (int half = 0; half < 2; half++) {
            for (size_t i = 0; i < widths.size(); i++) {
                Set s;
                s.arrival = 32 * f + 16 * half + offsets[i];
                s.k = widths[i];
                s.context = contexts[i];
                s.block = (base_block + 2 * int(f) + half) % 16;
                s.id = set_count++;
                fill(s, rng);
                schedule[s.arrival] = s;
                size_count[size_t(s.k)]++;
                value_count += s.k;
            }
        }
    }

    // resets of 1 to 4 cycles that end just before a set, so a set comes in the first cycle after
    const long cycles = 32 * frames + 400;
    std::vector<uint8_t> rst(size_t(cycles) + 8, 0);
    for (int n = 0; n < 4; n++)
        rst[size_t(n)] = 1;
    long reset_count = 0;
    if (reset_interval > 0) {
        long f = 20 + long(rng() % uint32_t(reset_interval));
        while (f < frames - 4) {
            auto it = schedule.lower_bound(32 * f + 8);
            if (it == schedule.end())
                break;
            const long end = it->first;
            const int length = 1 + int(rng() % 4);
            for (int i = 1; i <= length; i++)
                rst[size_t(end - i)] = 1;
            reset_count++;
            f += 2 + long(rng() % uint32_t(2 * reset_interval));
        }
    }

    Vxfs_output dut;
    std::deque<Value> lane[2];
    long last_sent[2] = { -1000, -1000 };
    int latency[2] = { -1, -1 };
    // The hold: a set that enters due behind sets that all are may be taken from the next cycle,
    // any other waits for the next due step, after which every set that the lane holds may be.
    bool all_due[2] = { true, true };
    const int step_phase = int(rng() % 16);
    long held_sets = 0;
    if (hold)
        latency[0] = latency[1] = 3;
    long errors = 0, checks = 0, accepted = 0, dropped_sets = 0, dropped_values = 0, sent = 0, timing_errors = 0;
    int printed = 0;

    auto fail = [&](const char* text) {
        errors++;
        if (printed++ < 30)
            std::printf("%s", text);
    };
    char line[400];

    for (long n = 0; n < cycles; n++) {
        dut.rst = rst[size_t(n)];
        constexpr int SET_WORDS = (SET_VALID + 32) / 32;
        for (int w = 0; w < SET_WORDS; w++)
            dut.set[w] = rng();
        // Verilator takes the bits above the port's width to be zero
        dut.set[SET_WORDS - 1] &= (1u << (SET_VALID + 1 - 32 * (SET_WORDS - 1))) - 1;
        set_bits(dut.set, SET_VALID, 1, 0);
        dut.sixteen = uint16_t(rng() & 0x3fff);
        dut.lanes = uint8_t(dut.set[0] & 3);
        // Without the hold every set is due as it enters, as at T_C of 7 or more, so a due step
        // changes nothing.
        const bool set_due = !hold || rng() % 2 == 0;
        const bool step = hold ? n % 16 == step_phase : rng() % 16 == 0;
        dut.due = set_due;
        dut.due_step = step;
        auto it = schedule.find(n);
        if (it != schedule.end()) {
            const Set& s = it->second;
            set_bits(dut.set, SET_VALID, 1, 1);
            set_bits(dut.set, SET_K, 5, uint64_t(s.k));
            dut.sixteen = s.k == 16 ? 0x3fff : 0;
            dut.lanes = s.k != 1 ? 3 : 1 << (s.block & 1);
            set_bits(dut.set, SET_CONTEXT, 4, uint64_t(s.context));
            set_bits(dut.set, SET_BLOCK, 4, uint64_t(s.block));
            for (int r = 0; r < 9; r++) {
                set_bits(dut.set, SET_U + 44 * r + 22, 22, uint64_t(s.u[r][0]));
                set_bits(dut.set, SET_U + 44 * r, 22, uint64_t(s.u[r][1]));
            }
            for (int f = 0; f < 8; f++) {
                set_bits(dut.set, SET_V + 44 * f + 22, 22, uint64_t(s.v[f][0]));
                set_bits(dut.set, SET_V + 44 * f, 22, uint64_t(s.v[f][1]));
            }
            if (rst[size_t(n)]) {
                dropped_sets++;
            }
            else {
                accepted++;
                const auto y = unfold(s);
                bool entered[2] = { false, false };
                for (int r = 0; r < s.k; r++) {
                    const int l = (r + s.block) % 2;
                    Value v{ s.id, n, s.context, r, s.block, y[size_t(r)][0], y[size_t(r)][1],
                             set_due && all_due[l] ? n + 1 : -1 };
                    lane[l].push_back(v);
                    entered[l] = true;
                }
                for (int l = 0; l < 2; l++)
                    if (entered[l]) {
                        held_sets += !(set_due && all_due[l]);
                        all_due[l] = set_due && all_due[l];
                    }
            }
        }
        if (step)
            for (int l = 0; l < 2; l++) {
                for (Value& v : lane[l])
                    if (v.release < 0)
                        v.release = n + 1;
                all_due[l] = true;
            }

        // Values of the first reset cycle were registered before it, so the queue is emptied
        // from the cycle after.
        if (rst[size_t(n)]) {
            for (int l = 0; l < 2; l++) {
                dropped_values += long(lane[l].size());
                lane[l].clear();
                last_sent[l] = -1000;
                all_due[l] = true;
            }
        }

        dut.clk = 0;
        dut.eval();
        dut.clk = 1;
        dut.eval();

        // outputs after this edge belong to cycle n + 1
        const long cycle = n + 1;
        const uint64_t valid = get_bits(dut.xf, XF_VALID, 2);
        for (int l = 0; l < 2; l++) {
            if (!((valid >> l) & 1))
                continue;
            const int context = int(get_bits(dut.xf, XF_CONTEXT + 4 * l, 4));
            const int index = int(get_bits(dut.xf, XF_INDEX + 4 * l, 4));
            const int block = int(get_bits(dut.xf, XF_BLOCK + 4 * l, 4));
            const int32_t re = int32_t(sign_extend(get_bits(dut.xf, XF_DATA + 32 * l + 16, 16), 16));
            const int32_t im = int32_t(sign_extend(get_bits(dut.xf, XF_DATA + 32 * l, 16), 16));
            sent++;
            checks++;
            if ((index + block) % 2 != l) {
                std::snprintf(line, sizeof line, "FAIL: cycle %ld lane %d carries index %d of block %d\n", cycle, l, index,
                              block);
                fail(line);
            }
            if (lane[l].empty()) {
                std::snprintf(line, sizeof line, "FAIL: cycle %ld lane %d unexpected value context %d index %d block %d\n",
                              cycle, l, context, index, block);
                fail(line);
                continue;
            }
            const Value want = lane[l].front();
            lane[l].pop_front();
            if (context != want.context || index != want.index || block != want.block || re != want.re || im != want.im) {
                std::snprintf(line, sizeof line,
                              "FAIL: cycle %ld lane %d got context %d index %d block %d value %d%+dj, expected set %ld "
                              "(cycle %ld) context %d index %d block %d value %d%+dj\n",
                              cycle, l, context, index, block, re, im, want.set, want.arrival, want.context, want.index,
                              want.block, want.re, want.im);
                fail(line);
            }

            // pacing: one value per cycle while the lane has one, a fixed latency after the set may
            // be taken
            if (want.release < 0) {
                std::snprintf(line, sizeof line, "FAIL: cycle %ld lane %d sent set %ld (cycle %ld) before it was due\n",
                              cycle, l, want.set, want.arrival);
                fail(line);
            }
            if (latency[l] < 0)
                latency[l] = int(cycle - want.arrival);
            const long due = std::max(std::max(want.arrival, want.release - 1) + latency[l], last_sent[l] + 1);
            checks++;
            if (cycle != due) {
                timing_errors++;
                std::snprintf(line, sizeof line,
                              "FAIL: cycle %ld lane %d sent set %ld (cycle %ld) index %d, due in cycle %ld (latency %d)\n",
                              cycle, l, want.set, want.arrival, want.index, due, latency[l]);
                fail(line);
            }
            last_sent[l] = cycle;
        }
        if (errors > 300)
            break;
    }
    for (int l = 0; l < 2; l++)
        for (const Value& v : lane[l]) {
            std::snprintf(line, sizeof line, "FAIL: lane %d never sent set %ld (cycle %ld) context %d index %d\n", l, v.set,
                          v.arrival, v.context, v.index);
            fail(line);
        }
    if (latency[0] != latency[1]) {
        std::snprintf(line, sizeof line, "FAIL: lane latencies differ, %d and %d cycles\n", latency[0], latency[1]);
        fail(line);
    }

    std::printf("output_tb: seed %u, %ld frames, %ld sets (%ld values), %ld accepted, %ld offered in reset, %ld resets "
                "dropped %ld values, %ld values sent, latency %d and %d cycles, lane model held up to %d sets "
                "(%ld frames redrawn), %ld pacing errors, %ld lane sets held for a due step\n", seed, frames, set_count,
                value_count, accepted, dropped_sets, reset_count, dropped_values, sent, latency[0], latency[1], held_max,
                redrawn, timing_errors, held_sets);
    std::printf("sizes:");
    for (int k = 1; k <= 16; k++)
        std::printf(" %d:%ld", k, size_count[size_t(k)]);
    std::printf("\n%ld checks, %ld errors\n", checks, errors);
    return errors == 0 && checks > 0 ? 0 : 1;
}
