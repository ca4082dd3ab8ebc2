// Loader schedule of the transform unit over every ordered pair of band plans
//
// The loader of band_xform_stream shares one fold among three cursors: main (entries 1 on of a
// block's sub-bands of three or more channels), head (entry 0 of the newest block, one group
// at a time from the top) and small (the one- and two-channel sub-bands). Each cycle the first
// of them that may pick does. This program runs that rule, cycle by cycle, over two blocks of
// one plan followed by two of another, for every pair of plans, and checks that every step of
// a sub-band is picked before the sequencer issues it. Cycles count from the block's S: a
// block's first pick is at FIRST_PICK and the sequencer issues sub-band i at ISSUE_OFFSET plus
// the beats before it, both read from the unit's package. A sub-band of k channels takes
// floor((k - 1) / 4) + 1 steps, and step g writes group g of the engine's second input register.
//
// A plan acts only through the steps and beats of its sub-bands of three or more channels in
// widest-first order and the count of the others, so each such signature is run once.
#include "Vxfs_loader_constants.h"
#include "verilated.h"

#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <functional>
#include <map>
#include <string>
#include <vector>

namespace {

constexpr int BEATS[17] = { 0, 0, 0, 1, 1, 2, 2, 3, 2, 4, 4, 6, 4, 6, 5, 7, 8 };
constexpr int BLOCK = 16;

int first_pick = 0;
int issue_offset = 0;

struct Plan {
    std::vector<int> steps;         // per engine sub-band, widest first
    std::vector<int> beats;
    int small = 0;
    std::vector<int> widths;        // an example partition
};

struct Outcome {
    bool ok = true;
    std::string miss;
    int least_margin = 1 << 20;     // cycles between a sub-band's last pick and its issue, less one
    int latest_small = -1;          // latest small pick after its block's S
};

Outcome run(const std::vector<const Plan*>& blocks)
{
    const int n = int(blocks.size());
    std::vector<std::vector<int>> issue(blocks.size());
    for (int b = 0; b < n; b++) {
        int before = 0;
        for (size_t j = 0; j < blocks[size_t(b)]->steps.size(); j++) {
            issue[size_t(b)].push_back(BLOCK * b + issue_offset + before);
            before += blocks[size_t(b)]->beats[j];
        }
    }

    Outcome out;
    auto engines = [&](int b) { return int(blocks[size_t(b)]->steps.size()); };

    // cursors
    int head_block = 0, head_group = -1;
    auto next_head = [&]() {
        while (head_block < n && engines(head_block) == 0)
            head_block++;
        if (head_block < n)
            head_group = blocks[size_t(head_block)]->steps[0] - 1;
    };
    int main_block = 0, main_entry = 1, main_step = 0;
    auto next_main = [&]() {
        while (main_block < n && main_entry >= engines(main_block)) {
            main_block++;
            main_entry = 1;
        }
    };
    int small_block = 0, small_entry = 0;
    auto next_small = [&]() {
        while (small_block < n && small_entry >= blocks[size_t(small_block)]->small) {
            small_block++;
            small_entry = 0;
        }
    };
    next_head();
    next_main();
    next_small();

    auto late = [&](const char* who, int b, int j, int t) {
        char text[160];
        std::snprintf(text, sizeof text, "%s of block %d, sub-band %d, picked at S + %d, issued at S + %d", who, b, j,
                      t - BLOCK * b, issue[size_t(b)][size_t(j)] - BLOCK * b);
        out.ok = false;
        out.miss = text;
    };

    for (int t = 0; t < BLOCK * n + 200 && out.ok; t++) {
        // A group is free once every sub-band of the block before that uses it is issued. Main
        // waits for the issue of the sub-band before its own and for its block's head.
        bool head_ready = false, main_ready = false, small_ready = false;
        if (head_block < n && t >= BLOCK * head_block + first_pick) {
            head_ready = true;
            if (head_block > 0) {
                const Plan& before = *blocks[size_t(head_block - 1)];
                for (size_t j = 0; j < before.steps.size(); j++)
                    if (before.steps[j] > head_group && issue[size_t(head_block - 1)][j] > t)
                        head_ready = false;
            }
        }
        if (main_block < n && head_block > main_block && (main_step > 0 || t >= issue[size_t(main_block)][size_t(main_entry - 1)]))
            main_ready = true;
        if (small_block < n && t >= BLOCK * small_block + first_pick)
            small_ready = true;

        if (main_ready) {
            const int deadline = issue[size_t(main_block)][size_t(main_entry)] - 1;
            if (t > deadline)
                late("main", main_block, main_entry, t);
            out.least_margin = std::min(out.least_margin, deadline - t);
            if (++main_step == blocks[size_t(main_block)]->steps[size_t(main_entry)]) {
                main_step = 0;
                main_entry++;
                next_main();
            }
        }
        else if (head_ready) {
            const int deadline = issue[size_t(head_block)][0] - 1;
            if (t > deadline)
                late("head", head_block, 0, t);
            out.least_margin = std::min(out.least_margin, deadline - t);
            if (--head_group < 0) {
                head_block++;
                next_head();
            }
        }
        else if (small_ready) {
            out.latest_small = std::max(out.latest_small, t - BLOCK * small_block);
            small_entry++;
            next_small();
        }
    }
    if (out.ok && (head_block < n || main_block < n || small_block < n)) {
        out.ok = false;
        out.miss = "a cursor did not finish";
    }
    return out;
}

std::string describe(const Plan& p)
{
    std::string s;
    for (int w : p.widths)
        s += (s.empty() ? "" : " + ") + std::to_string(w);
    return s.empty() ? "empty" : s;
}

}  // namespace

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    Vxfs_loader_constants constants;
    constants.eval();
    first_pick = constants.first_pick;
    issue_offset = constants.issue_offset;
    const int engine_offset = constants.engine_offset;

    // --earlier N issues every sub-band N cycles before the unit does
    int earlier = 0;
    for (int i = 1; i < argc; i++) {
        if (!std::strcmp(argv[i], "--earlier") && i + 1 < argc)
            earlier = std::atoi(argv[++i]);
        else {
            std::fprintf(stderr, "usage: %s [--earlier CYCLES]\n", argv[0]);
            return 2;
        }
    }
    if (first_pick < 1 || issue_offset <= first_pick) {
        std::printf("loader_check: first pick S + %d and issue S + %d from the package are out of order\n", first_pick,
                    issue_offset);
        return 1;
    }
    issue_offset -= earlier;

    // partitions of at most 32 channels into at most 8 sub-bands of 1 to 16 channels
    std::vector<std::vector<int>> partitions;
    std::vector<int> current;
    std::function<void(int, int)> extend = [&](int widest, int left) {
        partitions.push_back(current);
        if (current.size() == 8)
            return;
        for (int k = std::min(widest, left); k >= 1; k--) {
            current.push_back(k);
            extend(k, left - k);
            current.pop_back();
        }
    };
    extend(16, 32);

    std::map<std::vector<int>, Plan> signatures;
    for (const auto& widths : partitions) {
        Plan p;
        p.widths = widths;
        for (int k : widths)
            if (k >= 3) {
                p.steps.push_back((k - 1) / 4 + 1);
                p.beats.push_back(BEATS[k]);
            }
            else
                p.small++;
        std::vector<int> key = p.steps;
        key.insert(key.end(), p.beats.begin(), p.beats.end());
        key.push_back(100 + p.small);
        signatures.emplace(key, p);
    }
    std::vector<const Plan*> plans;
    for (const auto& [key, p] : signatures)
        plans.push_back(&p);

    long pairs = 0, misses = 0;
    int least_margin = 1 << 20, latest_small = -1;
    std::string latest_pair;
    for (const Plan* a : plans)
        for (const Plan* b : plans) {
            const Outcome o = run({ a, a, b, b });
            pairs++;
            if (!o.ok) {
                if (misses < 5)
                    std::printf("MISS: %s then %s: %s\n", describe(*a).c_str(), describe(*b).c_str(), o.miss.c_str());
                misses++;
                continue;
            }
            least_margin = std::min(least_margin, o.least_margin);
            if (o.latest_small > latest_small) {
                latest_small = o.latest_small;
                latest_pair = describe(*a) + " then " + describe(*b);
            }
        }

    std::printf("loader_check: ENGINE_OFFSET %d, first pick S + %d, first issue S + %d, %zu partitions in %zu signatures, "
                "%ld pairs\n", engine_offset, first_pick, issue_offset, partitions.size(), plans.size(), pairs);
    if (misses == 0)
        std::printf("least margin to an issue %d cycles, latest small pick S + %d (%s)\n", least_margin, latest_small,
                    latest_pair.c_str());
    std::printf("%ld passed, %ld failed\n", pairs - misses, misses);
    return misses == 0 && pairs > 0 ? 0 : 1;
}
