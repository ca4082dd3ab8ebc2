// Plan stage testbench: the cycle at which each unit's stage moves the pending plan into use,
// and the early window of the reassembly unit, against the takes of the units
#include <cstdio>
#include <cstdint>
#include <cstdlib>
#include <string>
#include "Vstage_tb_top.h"

namespace {

constexpr int L_LINK = 7, T_C = 45, T_V_EARLIEST = 63;

template <typename W>
void put(W& w, int low, int count, uint64_t value)
{
    for (int i = 0; i < count; i++) {
        const int at = low + i;
        if ((value >> i) & 1)
            w[at / 32] |= 1u << (at % 32);
        else
            w[at / 32] &= ~(1u << (at % 32));
    }
}

}

int main()
{
    Vstage_tb_top top;
    int errors = 0, checks = 0;
    auto check = [&](bool ok, const std::string& what) {
        checks++;
        if (!ok) {
            if (errors < 20)
                std::printf("FAIL: %s\n", what.c_str());
            errors++;
        }
    };

    uint64_t time = 0;
    uint32_t frame = 200;
    int cycle = 0;
    auto tick = [&]() {
        top.grid = (uint64_t(frame) << 5) | uint64_t(cycle);
        top.clk = 0;
        top.eval();
        top.clk = 1;
        top.eval();
        time++;
        if (++cycle == 32) {
            cycle = 0;
            frame++;
        }
    };

    // the plan version stands for the plan: 1 in force, 2 pending
    put(top.plan_switch, 560, 2, 1);
    for (int i = 0; i < 64; i++)
        tick();

    for (int round = 0; round < 3; round++) {
        while (cycle != 1)
            tick();
        const uint32_t F = ((frame >> 4) + 5) << 4;
        const int old_version = round % 2 ? 2 : 1, new_version = 3 - old_version;
        put(top.plan_switch, 594, 1, 1);
        put(top.plan_switch, 562, 32, F);
        put(top.plan_switch, 560, 2, uint64_t(new_version));

        // absolute cycle of frame n, cycle t
        auto at = [&](uint32_t n, int t) { return int64_t(n) * 32 + t; };
        int64_t xform_switch = -1, reasm_switch = -1, early_on = -1, early_off = -1;
        int last_xform = old_version, last_reasm = old_version, last_early = 0;
        while (!(frame == F && cycle == 17)) {
            const int64_t now = at(frame, cycle);
            tick();
            // outputs after the edge belong to the next cycle
            const int64_t next = now + 1;
            const int xv = int(top.xform_version), rv = int(top.reasm_version), ev = int(top.reasm_early);
            if (xv != last_xform) {
                xform_switch = next;
                last_xform = xv;
            }
            if (rv != last_reasm) {
                reasm_switch = next;
                last_reasm = rv;
            }
            if (ev != last_early) {
                (ev ? early_on : early_off) = next;
                last_early = ev;
            }
            // the unit takes: the transform at the first beat of each even block, the
            // reassembly in cycle 10 of each frame for link frame n + 2
            if (cycle == T_C % 32) {
                const uint32_t link = frame - T_C / 32 + L_LINK;   // link frame of the block taken now
                check(xv == (link >= F ? new_version : old_version),
                      "transform take for link frame " + std::to_string(link) + " sees version " + std::to_string(xv));
            }
            if (cycle == 10) {
                const uint32_t link = frame + 2;
                check(rv == (link >= F ? new_version : old_version),
                      "reassembly take for link frame " + std::to_string(link) + " sees version " + std::to_string(rv));
            }
        }
        put(top.plan_switch, 594, 1, 0);
        for (int i = 0; i < 8; i++)
            tick();

        const int64_t base = int64_t(F) * 32;
        std::printf("F = %u: transform switch at 32F%+lld, reassembly at 32F%+lld, early window 32F%+lld to "
                    "32F%+lld, early block %u\n",
                    F, (long long)(xform_switch - base), (long long)(reasm_switch - base),
                    (long long)(early_on - base), (long long)(early_off - base), unsigned(top.reasm_block));
        check(xform_switch == base - 32 * L_LINK + T_C - 16, "transform stage switch cycle");
        check(reasm_switch == base - 32 * 2 + 10 - 16, "reassembly stage switch cycle");
        // first value of block 2(F - L_LINK) at 32(F - L_LINK) + T_V_EARLIEST, block 2(F - L_LINK) + 8
        // from 32(F - L_LINK + 4) + T_V_EARLIEST
        const int64_t block_eight = base - 32 * (L_LINK - 4) + T_V_EARLIEST;
        check(early_on > 0 && early_on <= base - 32 * L_LINK + T_V_EARLIEST, "early window opens before block 2(F - L_LINK)");
        check(early_off > base - 54 && early_off <= block_eight, "early window closes between the take and block 2(F - L_LINK) + 8");
        check(int(top.reasm_block) == int((2 * (F - L_LINK)) % 16), "early block");
    }

    std::printf("%d passed, %d failed\n", checks - errors, errors);
    return errors ? 1 : 0;
}
