// Throughput of the model on full plans, one core
#include "das_model.h"
#include "check.h"

#include <chrono>
#include <random>
#include <vector>

namespace {

// sub-bands of the given widths across a band, all 32 slots of two ports used
void add_band(das::Plan& plan, int band, const std::vector<int>& widths)
{
    int channel = 0, port = 2 * band, slot = 0;
    for (size_t s = 0; s < widths.size(); s++) {
        const int context = 8 * band + int(s);
        plan.subband[context] = { true, channel, widths[s] };
        channel += widths[s];
        if (slot + widths[s] > das::N_SLOTS) {
            port++;
            slot = 0;
        }
        for (int i = 0; i < widths[s]; i++)
            plan.slot[port][slot + i] = { true, context, false };
        slot += widths[s];
    }
}

}

int main(int argc, char** argv)
{
    check::parse(argc, argv);
    const double required = check::inject ? 1e9 : 2000;
    const std::vector<std::vector<int>> partitions[] = {
        { { 4, 4, 4, 4, 4, 4, 4, 4 }, { 4, 4, 4, 4, 4, 4, 4, 4 } },
        { { 11, 11, 10 }, { 13, 13, 6 } },
        { { 7, 7, 7, 7, 4 }, { 16, 16 } },
    };

    std::mt19937 random(5);
    std::uniform_int_distribution<int> value(-8192, 8191);
    std::vector<int16_t> input(2 * 64 * 256);
    for (int16_t& v : input)
        v = int16_t(value(random));

    for (const auto& partition : partitions) {
        das::Plan plan;
        add_band(plan, 0, partition[0]);
        add_band(plan, 1, partition[1]);
        CHECK(das::check_plan(plan).empty(), "plan: %s", das::check_plan(plan).c_str());
        das::Model model;
        model.set_plan(plan);

        const int frames = 20000;
        uint32_t checksum = 0;
        const auto begin = std::chrono::steady_clock::now();
        for (int f = 0; f < frames; f++) {
            const int16_t* frame = &input[size_t(f % 256) * 128];
            model.step(frame, frame + 64);
            checksum += model.link(f % 4)[2 + f % 30];
        }
        const double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - begin).count();
        const double rate = frames / seconds;
        std::printf("partition %zu + %zu sub-bands: %.0f frames per second (checksum %08x)\n",
                    partition[0].size(), partition[1].size(), rate, checksum);
        CHECK(rate >= required, "%.0f frames per second", rate);
    }
    return check::finish("speed");
}
