// Framer testbench: control words, message channel and CRC, slot packing and masking
#include <cstdio>
#include <cstdint>
#include <random>
#include <string>
#include "Vframer.h"
#include "das_model.h"

namespace {

constexpr int PORT = FRAMER_PORT;

// plan_t packing of rtl/das_pkg.sv, most significant field first
struct Packer {
    uint32_t* words;
    int width;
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

void drive_plan(Vframer& top, const das::Plan& plan)
{
    Packer p{ top.plan.data(), 562, 562 };
    p.put(plan.version, 2);
    for (int c = 15; c >= 0; c--) {
        const das::SubbandCfg& sb = plan.subband[c];
        p.put(sb.enable, 1);
        p.put(sb.first, 5);
        p.put(sb.width & 31, 5);
    }
    for (int port = 3; port >= 0; port--)
        for (int s = 15; s >= 0; s--) {
            const das::SlotCfg& sl = plan.slot[port][s];
            p.put(sl.valid, 1);
            p.put(sl.context, 4);
            p.put(sl.fresh, 1);
        }
}

das::Plan random_plan(std::mt19937& rng, int version)
{
    das::Plan plan;
    plan.version = version;
    for (int port = 0; port < 4; port++) {
        int s = int(rng() % 3);
        while (s < 16) {
            const int k = 1 + int(rng() % 6);
            const int context = int(rng() % 16);
            const bool fresh = rng() % 4 == 0;
            for (int i = 0; i < k && s < 16; i++, s++)
                plan.slot[port][s] = { true, context, fresh };
            s += int(rng() % 3);
        }
    }
    return plan;
}

}

int main()
{
    std::mt19937 rng(11);
    Vframer top;
    int errors = 0;
    auto fail = [&](const std::string& what) {
        if (errors < 20)
            std::printf("%s\n", what.c_str());
        errors++;
    };

    das::Plan plan = random_plan(rng, 1);
    das::Plan pending = plan;
    drive_plan(top, plan);

    auto set_grid = [&](uint32_t frame, int cycle) { top.grid = (uint64_t(frame) << 5) | uint64_t(cycle); };
    auto tick = [&]() {
        top.clk = 0;
        top.eval();
        top.clk = 1;
        top.eval();
    };

    top.rst = 1;
    top.slot = 0;
    set_grid(0, 0);
    for (int i = 0; i < 4; i++)
        tick();
    top.rst = 0;

    // reference state
    const int frames = 400;
    const int change_at[] = { 70, 100, 101, 250, 350, 371 };     // link frames that get a new plan
    uint32_t switch_frame = 0;
    das::Message message{};
    uint32_t frame_data[16] = {};
    das::Plan frame_plan = plan;
    das::LinkFrame expected{}, got{};
    int checked = 0;

    const int reset_at = 330;       // a core reset restarts the grid at frame 0
    for (int step = 0; step < frames; step++) {
        const uint32_t f = uint32_t(step < reset_at ? step : step - reset_at);
        if (step == reset_at) {
            // half a frame of traffic, then the reset
            for (int t = 0; t < 16; t++) {
                set_grid(uint32_t(step), t);
                top.slot = (uint64_t(1) << 34) | (uint64_t(t) << 30) | (rng() & 0x3fffffff);
                tick();
            }
            top.rst = 1;
            top.slot = 0;
            set_grid(0, 0);
            for (int i = 0; i < 3; i++)
                tick();
            top.rst = 0;
            switch_frame = 0;
            for (int s = 0; s < 16; s++)
                frame_data[s] = 0;
        }

        // the plan of frame f was presented during frame f - 1
        frame_plan = plan;
        if (f % 16 == 0)
            message = das::map_message(frame_plan, PORT, 0, 0, switch_frame);

        das::iq15 slots[16] = {};
        for (int s = 0; s < 16; s++) {
            const das::SlotCfg& sl = frame_plan.slot[PORT][s];
            if (f >= uint32_t(das::N_FILL) && sl.valid && !sl.fresh) {
                slots[s].i = int16_t(frame_data[s] >> 15);
                slots[s].q = int16_t(frame_data[s] & 0x7fff);
            }
        }
        das::pack_slots(slots, expected);
        expected[0] = das::control_word0(frame_plan.version, f);
        expected[1] = message[f % 16];

        // slot values for frame f + 1, in a random order over the whole frame
        int order[16];
        for (int s = 0; s < 16; s++)
            order[s] = s;
        for (int s = 15; s > 0; s--)
            std::swap(order[s], order[rng() % (s + 1)]);
        int cycle_of[16];
        for (int s = 0; s < 16; s++)
            cycle_of[s] = s == 15 ? 31 : 2 * s + int(rng() % 2);
        uint32_t fresh_data[16];
        for (int s = 0; s < 16; s++)
            fresh_data[s] = rng() & 0x3fffffff;

        bool change = false;
        for (int c : change_at)
            change |= c == step + 1;
        if (change)
            pending = random_plan(rng, int((f / 7) % 4));

        for (int t = 0; t < 32; t++) {
            set_grid(f, t);
            top.slot = 0;
            for (int i = 0; i < 16; i++)
                if (cycle_of[i] == t) {
                    const int s = order[i];
                    top.slot = (uint64_t(1) << 34) | (uint64_t(s) << 30) | fresh_data[s];
                }
            if (t == 10 && change) {
                plan = pending;
                drive_plan(top, plan);
            }
            top.eval();
            // word t - 1 of this frame, or word 31 of the last one
            if (t > 0)
                got[t - 1] = uint16_t(top.link_word);
            tick();
        }
        // word 31 leaves in the first cycle of the next frame
        top.eval();
        got[31] = uint16_t(top.link_word);

        for (int w = 0; w < 32; w++)
            if (got[w] != expected[w]) {
                char line[96];
                std::snprintf(line, sizeof line, "frame %u word %d: got %04x, expected %04x", f, w, got[w], expected[w]);
                fail(line);
            }
        checked++;

        for (int s = 0; s < 16; s++)
            frame_data[s] = fresh_data[s];
        // a changed map is recorded with the frame that first uses it
        if (change) {
            bool same = plan.version == frame_plan.version;
            for (int s = 0; s < 16; s++) {
                const das::SlotCfg& a = plan.slot[PORT][s];
                const das::SlotCfg& b = frame_plan.slot[PORT][s];
                same &= a.valid == b.valid && (!a.valid || (a.context == b.context && a.fresh == b.fresh));
            }
            if (!same)
                switch_frame = f + 1;
        }
    }

    std::printf("framer port %d, %d link frames: %s\n", PORT, checked, errors ? "FAILED" : "passed");
    std::printf("%d passed, %d failed\n", errors ? 0 : 1, errors ? 1 : 0);
    return errors ? 1 : 0;
}
