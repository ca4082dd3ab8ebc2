// Reassembly testbench: random transform streams and plans on four ports, checked sample by
// sample against the model's synthesis, including containers that move and multicast contexts
#include <algorithm>
#include <cstdlib>
#include <cstdio>
#include <cstdint>
#include <deque>
#include <map>
#include <random>
#include <string>
#include <vector>
#include "Vreasm_tb_top.h"
#include "das_model.h"

namespace {

constexpr int PLAN_CYCLE = 10;      // cycle of frame f + PLAN_FRAMES at which the plan of output frame f is taken
constexpr int PLAN_FRAMES = das::L_LINK - 2;

template <typename Words>
struct Packer {
    Words& words;
    int pos;
    void put(uint64_t value, int bits)
    {
        pos -= bits;
        for (int b = 0; b < bits; b++) {
            const int at = pos + b;
            const uint32_t mask = 1u << (at % 32);
            if ((value >> b) & 1)
                words[at / 32] |= mask;
            else
                words[at / 32] &= ~mask;
        }
    }
};

template <typename Words>
void pack_plan(Words& words, const das::Plan& plan)
{
    Packer<Words> p{ words, 562 };
    p.put(plan.version, 2);
    for (int c = 15; c >= 0; c--) {
        p.put(plan.subband[c].enable, 1);
        p.put(plan.subband[c].first, 5);
        p.put(plan.subband[c].width & 31, 5);
    }
    for (int port = 3; port >= 0; port--)
        for (int s = 15; s >= 0; s--) {
            const das::SlotCfg& sl = plan.slot[port][s];
            p.put(sl.valid, 1);
            p.put(sl.context, 4);
            p.put(sl.fresh, 1);
        }
}

struct Lane { bool valid = false; int context = 0, index = 0, block = 0; das::cplx data{}; };

template <typename Words>
void pack_stream(Words& words, const Lane lane[2])
{
    Packer<Words> p{ words, 90 };
    p.put(lane[1].valid, 1);
    p.put(lane[0].valid, 1);
    for (int l = 1; l >= 0; l--) p.put(lane[l].context, 4);
    for (int l = 1; l >= 0; l--) p.put(lane[l].index, 4);
    for (int l = 1; l >= 0; l--) p.put(lane[l].block, 4);
    for (int l = 1; l >= 0; l--) {
        p.put(uint32_t(lane[l].data.re) & 0xffff, 16);
        p.put(uint32_t(lane[l].data.im) & 0xffff, 16);
    }
}

// a valid plan: sub-bands of each band on disjoint channels, containers of exactly k slots
das::Plan random_plan(std::mt19937& rng, int& next_k, int version)
{
    das::Plan plan;
    plan.version = version;
    for (int band = 0; band < 2; band++) {
        int channel = int(rng() % 3);
        for (int s = 0; s < 8; s++) {
            const int k = next_k;
            if (channel + k > 32)
                break;
            next_k = next_k % 16 + 1;
            das::SubbandCfg& sb = plan.subband[8 * band + s];
            sb.enable = true;
            sb.first = channel;
            sb.width = k;
            channel += k + int(rng() % 3);
        }
    }
    // containers: a context may be placed in several ports
    for (int port = 0; port < 4; port++) {
        int slot = int(rng() % 2);
        for (int tries = 0; tries < 24 && slot < 16; tries++) {
            const int context = int(rng() % 16);
            const das::SubbandCfg& sb = plan.subband[context];
            if (!sb.enable || slot + sb.width > 16)
                continue;
            bool used = false;
            for (int s = 0; s < 16; s++)
                used |= plan.slot[port][s].valid && plan.slot[port][s].context == context;
            if (used)
                continue;
            for (int i = 0; i < sb.width; i++)
                plan.slot[port][slot + i] = { true, context, rng() % 8 == 0 };
            slot += sb.width + int(rng() % 2);
        }
    }
    return plan;
}

// the same sub-bands with every container placed anew
das::Plan moved_plan(std::mt19937& rng, const das::Plan& old)
{
    das::Plan plan = old;
    for (int port = 0; port < 4; port++)
        for (int s = 0; s < 16; s++)
            plan.slot[port][s] = {};
    std::vector<std::pair<int, int>> containers;   // port, context
    for (int port = 0; port < 4; port++)
        for (int context = 0; context < 16; context++)
            if (das::container_start(old, port, context) >= 0)
                containers.push_back({ port, context });
    for (auto& c : containers) {
        const int k = plan.subband[c.second].width;
        for (int tries = 0; tries < 40; tries++) {
            const int port = tries < 20 ? int(rng() % 4) : c.first;
            const int start = int(rng() % (17 - k));
            bool free = das::container_start(plan, port, c.second) < 0;
            for (int i = 0; i < k && free; i++)
                free = !plan.slot[port][start + i].valid;
            if (!free)
                continue;
            for (int i = 0; i < k; i++)
                plan.slot[port][start + i] = { true, c.second, false };
            break;
        }
    }
    return plan;
}

struct Delivery { int context, index; };

}

int main(int argc, char** argv)
{
    int plans = argc > 1 ? std::atoi(argv[1]) : 48;
    // the earliest offer of block m, 16m + earliest, below the bound only in a planted run
    const int earliest = argc > 2 ? std::atoi(argv[2]) : das::T_V_EARLIEST;
    const int B = das::tables().span;
    std::mt19937 rng(5);
    Vreasm_tb_top top;
    int errors = 0;
    long checked = 0, nonzero = 0, saturated = 0;
    long per_width[17] = {};
    long moved_first = 0, multicast = 0;
    auto fail = [&](const std::string& what) {
        if (errors < 25)
            std::printf("%s\n", what.c_str());
        errors++;
    };

    // plan schedule: each plan is presented at a frame boundary and held for some frames
    int next_k = 1;
    std::vector<das::Plan> schedule;
    std::vector<int> start_frame;
    int frame = 0;
    schedule.push_back(random_plan(rng, next_k, 0));
    start_frame.push_back(0);
    for (int i = 1; i < plans; i++) {
        frame += 6 + int(rng() % 6);
        if (i % 2 == 1)
            schedule.push_back(moved_plan(rng, schedule.back()));
        else
            schedule.push_back(random_plan(rng, next_k, i % 4));
        start_frame.push_back(frame);
    }
    const int frames = frame + 16;

    // transform history of the testbench, V[context][m][r], with the block from which a
    // context's current configuration was written
    std::map<long, das::cplx> history;
    auto key = [](int context, long m, int r) { return (long(context) * 1000000 + m) * 16 + r; };
    int config_block[16];
    das::SubbandCfg config[16];
    for (int c = 0; c < 16; c++) {
        config_block[c] = 0;
        config[c] = schedule[0].subband[c];
    }

    std::deque<Delivery> queue[2][2];      // [band][lane]
    std::deque<long> queue_block[2][2];
    int plan_index = 0;
    das::Plan presented = schedule[0];
    pack_plan(top.plan, presented);

    // plan of every output frame as the units take it
    std::map<int, das::Plan> output_plan;

    auto tick = [&]() {
        top.clk = 0;
        top.eval();
        top.clk = 1;
        top.eval();
    };

    top.rst = 1;
    top.grid = 0;
    Lane idle[2];
    pack_stream(top.xf0, idle);
    pack_stream(top.xf1, idle);
    for (int i = 0; i < 4; i++)
        tick();
    top.rst = 0;

    // a reset of the units alone in mid-traffic, with a transform value in the first cycle after it
    const long reset_start = long(frames / 2) * 32 + 7, reset_end = reset_start + 3;
    long lost_values = 0, after_reset_checked = 0;

    for (long cycle = 0; cycle < long(frames) * 32; cycle++) {
        const int f = int(cycle / 32), t = int(cycle % 32);
        top.grid = (uint64_t(f) << 5) | uint64_t(t);
        top.rst = cycle >= reset_start && cycle < reset_end;

        // the plan input changes with the frame that starts the next plan's first output frame
        if (t == 0 && plan_index + 1 < int(schedule.size()) && f == start_frame[plan_index + 1] + PLAN_FRAMES) {
            plan_index++;
            presented = schedule[plan_index];
            pack_plan(top.plan, presented);
        }
        if (t == PLAN_CYCLE) {
            output_plan[f - PLAN_FRAMES] = presented;
            // a new configuration is written from the next block on
            for (int c = 0; c < 16; c++) {
                const das::SubbandCfg& a = presented.subband[c];
                if (a.enable != config[c].enable || a.first != config[c].first || a.width != config[c].width) {
                    config[c] = a;
                    config_block[c] = int(cycle / 16) + 2;
                    // the transform stops sending a context whose configuration changed
                    for (int band = 0; band < 2; band++)
                        for (int lane = 0; lane < 2; lane++) {
                            auto& q = queue[band][lane];
                            auto& qb = queue_block[band][lane];
                            for (size_t i = 0; i < q.size();)
                                if (q[i].context == c) {
                                    q.erase(q.begin() + long(i));
                                    qb.erase(qb.begin() + long(i));
                                } else {
                                    i++;
                                }
                        }
                }
            }
        }

        // Transform block m is produced at 16m + 32 and offered from 16m + T_V_EARLIEST on, the
        // earliest cycle the transform unit may deliver it.
        if (t % 16 == 0) {
            const long m = cycle / 16 - 2;
            if (m >= 0) {
                const int scale = rng() % 4 == 0 ? 0 : int(rng() % 8);
                for (int c = 0; c < 16; c++) {
                    if (!config[c].enable)
                        continue;
                    for (int r = 0; r < config[c].width; r++) {
                        das::cplx v;
                        v.re = (int32_t(rng() & 0xffff) << 16 >> 16) >> scale;
                        v.im = (int32_t(rng() & 0xffff) << 16 >> 16) >> scale;
                        history[key(c, m, r)] = v;
                        const int band = c / 8, lane = int((r + m) % 2);
                        queue[band][lane].push_back({ c, r });
                        queue_block[band][lane].push_back(m);
                    }
                }
                for (int band = 0; band < 2; band++)
                    for (int lane = 0; lane < 2; lane++) {
                        // shuffle the new entries of this block
                        auto& q = queue[band][lane];
                        auto& qb = queue_block[band][lane];
                        size_t first = 0;
                        while (first < qb.size() && qb[first] != m)
                            first++;
                        for (size_t i = q.size(); i > first + 1; i--) {
                            const size_t j = first + rng() % (i - first);
                            std::swap(q[i - 1], q[j]);
                        }
                    }
            }
        }

        Lane lanes[2][2];
        for (int band = 0; band < 2; band++)
            for (int lane = 0; lane < 2; lane++) {
                auto& q = queue[band][lane];
                auto& qb = queue_block[band][lane];
                if (q.empty() || (rng() % 8 == 0 && cycle != reset_end))
                    continue;
                const long m = qb.front();
                if (cycle < 16 * m + earliest)
                    continue;
                if (cycle >= 16 * m + das::T_V) {
                    fail("testbench missed the transform deadline");
                    break;
                }
                Lane& l = lanes[band][lane];
                l.valid = true;
                l.context = q.front().context;
                l.index = q.front().index;
                l.block = int(m % 16);
                l.data = history[key(l.context, m, l.index)];
                // a value offered during the reset is refused, so the outputs that need it are not checked
                if (top.rst) {
                    history.erase(key(l.context, m, l.index));
                    lost_values++;
                }
                q.pop_front();
                qb.pop_front();
            }
        pack_stream(top.xf0, lanes[0]);
        pack_stream(top.xf1, lanes[1]);

        tick();

        // slot values of output frame f0 arrive in frame f0 + L_LINK - 1, slot s at cycle 2s
        const long next = cycle + 1;
        const int of = int(next / 32) - (das::L_LINK - 1), ot = int(next % 32);
        const uint64_t outs[4] = { top.slot0, top.slot1, top.slot2, top.slot3 };
        for (int port = 0; port < 4; port++) {
            const uint64_t word = outs[port];
            const bool valid = (word >> 34) & 1;
            const int slot = int((word >> 30) & 15);
            const uint32_t data = uint32_t(word & 0x3fffffff);
            const bool due = ot % 2 == 0 && ot < 32;
            if (of < 0 || (next >= reset_start && next < reset_end + 16))
                continue;
            if (valid != due || (valid && slot != ot / 2)) {
                char line[120];
                std::snprintf(line, sizeof line, "frame %d cycle %d port %d: slot stream valid %d slot %d", of + das::L_LINK - 1,
                              ot, port, valid, slot);
                fail(line);
                continue;
            }
            if (!valid || of < 4 || !output_plan.count(of))
                continue;

            const das::Plan& plan = output_plan[of];
            const das::SlotCfg& sl = plan.slot[port][slot];
            uint32_t expected = 0;
            bool check = true;
            if (sl.valid && plan.subband[sl.context].enable) {
                const int k = plan.subband[sl.context].width;
                const int j = slot - das::container_start(plan, port, sl.context);
                const uint64_t n = uint64_t(k) * uint64_t(of) + uint64_t(j);
                const long mt = long(2 * n / uint64_t(k));
                if (mt - (B - 1) < config_block[sl.context] + 1)
                    check = false;
                das::cplx vhist[16];
                for (int b = 0; b < B; b++) {
                    auto it = history.find(key(sl.context, mt - b, j));
                    if (it == history.end()) {
                        check = false;
                        vhist[b] = { 0, 0 };
                    } else {
                        vhist[b] = it->second;
                    }
                }
                if (check) {
                    const das::iq15 y = das::synth_sample(k, n, vhist);
                    expected = ((uint32_t(y.i) & 0x7fff) << 15) | (uint32_t(y.q) & 0x7fff);
                    if (y.i == 16383 || y.i == -16384)
                        saturated++;
                }
            }
            if (!check)
                continue;
            if (data != expected) {
                char line[160];
                std::snprintf(line, sizeof line, "output frame %d port %d slot %d: got %08x, expected %08x",
                              of, port, slot, data, expected);
                fail(line);
                if (getenv("REASM_DEBUG")) {
                    const int k = plan.subband[sl.context].width;
                    const int j = slot - das::container_start(plan, port, sl.context);
                    for (int dm = -4; dm <= 4; dm++)
                        for (int dn = -2; dn <= 2; dn++) {
                            const uint64_t n = uint64_t(k) * uint64_t(of) + uint64_t(j) + dn;
                            const long mt = long(2 * (uint64_t(k) * uint64_t(of) + j) / uint64_t(k)) + dm;
                            das::cplx vh[16];
                            for (int b = 0; b < B; b++) {
                                auto it = history.find(key(sl.context, mt - b, j));
                                vh[b] = it == history.end() ? das::cplx{0, 0} : it->second;
                            }
                            const das::iq15 y = das::synth_sample(k, n, vh);
                            const uint32_t e = ((uint32_t(y.i) & 0x7fff) << 15) | (uint32_t(y.q) & 0x7fff);
                            if (e == data)
                                std::printf("  matches dm %d dn %d (k %d j %d)\n", dm, dn, k, j);
                        }
                }
            }
            checked++;
            nonzero += expected != 0;
            after_reset_checked += next >= reset_end && next < reset_end + 32 * 8;
            if (sl.valid && plan.subband[sl.context].enable) {
                per_width[plan.subband[sl.context].width]++;
                int ports = 0;
                for (int p = 0; p < 4; p++)
                    ports += das::container_start(plan, p, sl.context) >= 0;
                multicast += ports > 1;
                // first frame of a plan whose containers were moved, with this one in a new place
                for (size_t i = 1; i < schedule.size(); i += 2)
                    if (start_frame[i] == of && das::container_start(schedule[i - 1], port, sl.context) !=
                                                    das::container_start(plan, port, sl.context))
                        moved_first++;
            }
        }
        if (errors >= 25)
            break;
    }

    for (int k = 1; k <= 16; k++)
        if (per_width[k] < 20)
            fail("too few samples checked for k = " + std::to_string(k));
    if (lost_values == 0 || after_reset_checked < 100)
        fail("reset case not exercised");
    if (moved_first < 50 || multicast < 100)
        fail("too few moved or multicast containers checked");
    if (checked < 1000 || nonzero < 500)
        fail("too few samples checked: " + std::to_string(checked));
    std::printf("reassembly, B = %d, %d plans, %d frames: %ld slot values checked (%ld nonzero, %ld saturated, "
                "%ld in the first frame after a move, %ld of multicast contexts, %ld in the 8 frames after "
                "a reset that refused %ld values): %s\n",
                B, plans, frames, checked, nonzero, saturated, moved_first, multicast, after_reset_checked, lost_values,
                errors ? "FAILED" : "passed");
    std::printf("%d passed, %d failed\n", errors ? 0 : 1, errors ? 1 : 0);
    return errors ? 1 : 0;
}
