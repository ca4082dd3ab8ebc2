// Frame timer testbench: alignment, PPS jitter, missing and late PPS, offset writes
#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <cstdint>
#include <random>
#include <string>
#include <vector>
#include "Vframe_timer.h"

namespace {

constexpr int SYNC_DELAY = 3;     // pin to edge register, see frame_timer
constexpr uint64_t PULSE = 2000;  // PPS high time in cycles

struct Bench {
    Vframe_timer top;
    uint64_t cycle = 0;
    int errors = 0;

    // reference grid, valid once the first alignment is seen
    bool ref_aligned = false;
    uint64_t ref_start = 0;       // cycle of frame 0, cycle 0

    void tick()
    {
        top.clk = 0;
        top.eval();
        top.clk = 1;
        top.eval();
        cycle++;
    }

    void fail(const std::string& what)
    {
        if (errors < 20)
            std::printf("cycle %llu: %s\n", (unsigned long long)cycle, what.c_str());
        errors++;
    }

    void check_grid()
    {
        if (!ref_aligned)
            return;
        const uint64_t since = cycle - ref_start;
        const uint32_t frame = uint32_t(since / 32);
        const uint32_t t = uint32_t(since % 32);
        const uint64_t grid = top.grid;
        const uint32_t got_frame = uint32_t(grid >> 5);
        const uint32_t got_cycle = uint32_t(grid & 31);
        if (got_frame != frame || got_cycle != t || !top.aligned)
            fail("grid " + std::to_string(got_frame) + "/" + std::to_string(got_cycle) + ", expected " +
                 std::to_string(frame) + "/" + std::to_string(t));
    }
};

}

int main(int argc, char** argv)
{
    uint64_t second = 120000000;
    if (argc > 1)
        second = std::strtoull(argv[1], nullptr, 0);
    const bool full = second == 120000000;
    std::mt19937 rng(7);

    Bench b;
    b.top.pps = 0;
    b.top.pps_offset = 1000;
    b.top.align_request = 0;
    b.top.rst = 1;
    for (int i = 0; i < 8; i++)
        b.tick();
    b.top.rst = 0;

    // the PPS pin edges, one per second, with the cases placed on chosen seconds
    const uint64_t first = 5000;
    const int seconds = full ? 2 : 9;
    std::vector<int64_t> edge(seconds + 1);
    for (int s = 0; s <= seconds; s++)
        edge[s] = int64_t(first + s * second) + int64_t(rng() % 3) - 1;
    const int missing = full ? -1 : 4;      // no PPS this second
    const int realign = full ? -1 : 6;      // align_request in second 5, applied at this edge
    const int late = full ? -1 : 8;         // PPS three cycles late
    if (late >= 0)
        edge[late] = edge[realign] + int64_t((late - realign) * second) + 3;
    const uint64_t offset_write = first + second / 2;
    const uint64_t request_at = realign >= 0 ? first + (realign - 1) * second + second / 2 : 0;
    const int after_reset = full ? -1 : 3;  // core reset in second 2, aligned again at this edge
    const uint64_t reset_at = after_reset >= 0 ? first + (after_reset - 1) * second + second / 2 : 0;
    const uint64_t reset_end = reset_at + 5;
    const uint64_t end = first + seconds * second + second / 2;

    int expect_offset = 1000;
    int pps_index = 0;
    bool alarm_expected = false;
    uint64_t alarm_checks = 0;

    while (b.cycle < end) {
        // PPS pin
        bool high = false;
        const int near_second = int((b.cycle + second / 2) / second);
        for (int s = std::max(0, near_second - 1); s <= std::min(seconds, near_second + 1); s++) {
            if (s == missing)
                continue;
            if (b.cycle >= uint64_t(edge[s]) && b.cycle < uint64_t(edge[s]) + PULSE)
                high = true;
        }
        b.top.pps = high;

        // offset write, effective only at the next alignment
        if (b.cycle == offset_write)
            b.top.pps_offset = 2000;
        // a reset in mid-traffic, with an align request in the first cycle after it
        b.top.rst = reset_at != 0 && b.cycle >= reset_at && b.cycle < reset_end;
        b.top.align_request = (b.cycle == request_at && request_at != 0) || (reset_at != 0 && b.cycle == reset_end);
        if (reset_at != 0 && b.cycle == reset_at + 1)
            b.ref_aligned = false;
        if (reset_at != 0 && b.cycle == reset_at)
            expect_offset = 2000;

        // expected placement of frame 0
        if (pps_index <= seconds && b.cycle == uint64_t(edge[pps_index]) + SYNC_DELAY + expect_offset) {
            if (pps_index == 0 || pps_index == realign || pps_index == after_reset) {
                b.ref_aligned = true;
                b.ref_start = b.cycle;
            }
        }
        if (pps_index <= seconds && b.cycle > uint64_t(edge[pps_index]) + SYNC_DELAY + 2000)
            pps_index++;
        if (realign >= 0 && b.cycle == request_at)
            expect_offset = 2000;

        b.check_grid();
        if (!b.ref_aligned && (b.top.aligned || (b.top.grid >> 5) != 0))
            b.fail("aligned or counting frames before frame 0 was due");

        // alarm: low while every PPS lands in its window
        const uint64_t t = b.cycle;
        auto near = [&](int s) { return s >= 0 && s <= seconds && t >= uint64_t(edge[s]) &&
                                        t < uint64_t(edge[s]) + 64; };
        if (!near(missing) && !near(missing + 1) && !near(late) && !near(late + 1)) {
            if (missing >= 0 && t > uint64_t(edge[missing]) && t < uint64_t(edge[missing + 1]))
                alarm_expected = true;
            else if (late >= 0 && t > uint64_t(edge[late]) && t < uint64_t(edge[late + 1]))
                alarm_expected = true;
            else
                alarm_expected = false;
            if (bool(b.top.pps_alarm) != alarm_expected)
                b.fail(std::string("pps_alarm ") + (b.top.pps_alarm ? "high" : "low") + ", expected the opposite");
            alarm_checks++;
        }

        b.tick();
        if (b.errors >= 20)
            break;
    }

    if (!b.ref_aligned)
        b.fail("frame 0 never placed");
    if (alarm_checks == 0)
        b.fail("alarm never checked");
    std::printf("frame timer, second %llu cycles, %d PPS: %s\n", (unsigned long long)second, seconds + 1,
                b.errors ? "FAILED" : "passed");
    std::printf("%d passed, %d failed\n", b.errors ? 0 : 1, b.errors ? 1 : 0);
    return b.errors ? 1 : 0;
}
