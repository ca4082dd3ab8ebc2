// Whole path: tones in sub-bands, checked in the link frames of every port
#include "das_model.h"
#include "check.h"

#include <cmath>
#include <complex>
#include <vector>

using std::complex;

namespace {

const double pi = std::acos(-1.0);

das::Plan test_plan()
{
    das::Plan plan;
    plan.version = 2;
    plan.subband[0] = { true, 4, 6 };
    plan.subband[1] = { true, 20, 3 };
    plan.subband[2] = { true, 14, 1 };
    plan.subband[8] = { true, 10, 5 };
    for (int s = 0; s < 6; s++) {
        plan.slot[0][2 + s] = { true, 0, false };
        plan.slot[3][10 + s] = { true, 0, false };
    }
    for (int s = 0; s < 3; s++)
        plan.slot[1][s] = { true, 1, false };
    plan.slot[1][3] = { true, 2, false };
    for (int s = 0; s < 5; s++)
        plan.slot[2][5 + s] = { true, 8, false };
    return plan;
}

// delay in ADC samples from the band to the output: filter centre, edge
// history and the peak of the synthesis prototype
double path_delay(int k)
{
    const das::Tables& tab = das::tables();
    size_t peak = 0;
    for (size_t j = 0; j < tab.g[k].size(); j++)
        if (std::abs(tab.g[k][j]) > std::abs(tab.g[k][peak]))
            peak = j;
    return (das::PFB_TAPS - 1) / 2.0 + 32.0 * tab.d_e + 32.0 * double(peak) / k;
}

struct Case {
    int context;
    double offset;    // tone from the sub-band centre, in channel spacings
    int bin;          // expected bin of a 64-frame output DFT
    bool timed;       // clean enough to time its arrival
};

}

int main(int argc, char** argv)
{
    check::parse(argc, argv);
    const das::Plan plan = test_plan();
    CHECK(das::check_plan(plan).empty(), "test plan: %s", das::check_plan(plan).c_str());

    const int start = 40, frames = 200, amplitude = 4000;
    const Case cases[] = {
        { 0, 10.0 / 64, 10, true },
        { 0, -1.0 + 3.0 / 64, 384 - 61, false },    // next to the seam of channels 5 and 6
        { 1, 7.0 / 64, 7, true },
        { 2, -5.0 / 64, 64 - 5, true },
    };

    for (const Case& tc : cases) {
        const das::SubbandCfg& sb = plan.subband[tc.context];
        const int k = sb.width;
        const double centre = sb.first + k / 2.0;
        const double frequency = (centre + tc.offset + (check::inject && tc.context == 1 ? 1.0 / 64 : 0.0)) / 64;
        std::printf("context %d, k %d, tone at %.4f channel spacings\n", tc.context, k, centre + tc.offset);

        das::Model model;
        model.set_plan(plan);
        std::vector<complex<double>> output;
        int first_frame = -1;
        double level[das::N_CONTEXTS] = {};
        int16_t band0[64], band1[64] = {};

        for (int f = 0; f < frames; f++) {
            for (int i = 0; i < 64; i++) {
                const long n = 64L * f + i;
                band0[i] = f < start ? 0 : int16_t(std::lround(amplitude * std::cos(2 * pi * frequency * n)));
            }
            model.step(band0, band1);

            for (int port = 0; port < das::N_PORTS; port++) {
                const das::LinkFrame& link = model.link(port);
                das::iq15 slots[16];
                das::unpack_slots(link, slots);
                CHECK(link[0] == das::control_word0(plan.version, f), "frame %d port %d control word 0", f, port);
                for (int s = 0; s < 16; s++) {
                    const das::SlotCfg& slot = plan.slot[port][s];
                    das::iq15 expected = { 0, 0 };
                    if (slot.valid && f >= das::N_FILL) {
                        const int width = plan.subband[slot.context].width;
                        const int s0 = das::container_start(plan, port, slot.context);
                        expected = model.output(slot.context, uint64_t(width) * (f - das::L_LINK) + s - s0);
                    }
                    CHECK(slots[s].i == expected.i && slots[s].q == expected.q, "frame %d port %d slot %d", f, port, s);

                    // nothing may arrive before the tone does
                    const bool quiet = f < start + das::L_LINK;
                    CHECK(!quiet || (slots[s].i == 0 && slots[s].q == 0), "frame %d port %d slot %d before the tone", f, port, s);
                }
            }

            // steady state of every context over the last 64 frames
            const int out_frame = f - das::L_LINK;
            for (int context = 0; context < das::N_CONTEXTS; context++) {
                if (!plan.subband[context].enable || out_frame < frames - 64 - das::L_LINK)
                    continue;
                const int width = plan.subband[context].width;
                for (int r = 0; r < width; r++) {
                    const das::iq15 y = model.output(context, uint64_t(width) * out_frame + r);
                    level[context] += double(y.i) * y.i + double(y.q) * y.q;
                    if (context == tc.context)
                        output.push_back({ double(y.i), double(y.q) });
                }
            }
        }

        // arrival: first link frame whose samples pass half the steady amplitude
        const double steady = std::sqrt(level[tc.context] / output.size());
        {
            das::Model again;
            again.set_plan(plan);
            for (int f = 0; f < frames && first_frame < 0; f++) {
                for (int i = 0; i < 64; i++) {
                    const long n = 64L * f + i;
                    band0[i] = f < start ? 0 : int16_t(std::lround(amplitude * std::cos(2 * pi * frequency * n)));
                }
                again.step(band0, band1);
                das::iq15 slots[16];
                const int port = tc.context == 0 ? 3 : 1;
                das::unpack_slots(again.link(port), slots);
                for (const das::iq15& y : slots)
                    if (std::hypot(double(y.i), double(y.q)) > steady / 2)
                        first_frame = f;
            }
        }
        const double predicted = start + das::L_LINK + path_delay(k) / 64;
        std::printf("  steady amplitude %.1f, first link frame %d, from the filter delays %.2f\n",
                    steady, first_frame, predicted);
        CHECK(!tc.timed || (first_frame >= 0 && std::abs(first_frame - predicted) <= 1.5), "tone arrives in frame %d", first_frame);

        // the tone lands on its own bin
        const int points = int(output.size());
        std::vector<double> power(points);
        double total = 0;
        for (int b = 0; b < points; b++) {
            complex<double> sum = 0;
            for (int n = 0; n < points; n++)
                sum += output[n] * std::polar(1.0, -2 * pi * double(b) * n / points);
            power[b] = std::norm(sum);
            total += power[b];
        }
        int peak = 0;
        for (int b = 0; b < points; b++)
            if (power[b] > power[peak])
                peak = b;
        std::printf("  peak in bin %d of %d with %.2f%% of the power\n", peak, points, 100 * power[peak] / total);
        CHECK(peak == tc.bin, "tone in bin %d, expected %d", peak, tc.bin);
        CHECK(power[peak] > 0.95 * total, "tone holds %.3f of the power", power[peak] / total);
        CHECK(steady > amplitude / 64.0, "steady amplitude %.1f", steady);

        // other sub-bands of the band stay quiet and the silent band is zero
        for (int context = 0; context < das::N_CONTEXTS; context++) {
            if (!plan.subband[context].enable || context == tc.context)
                continue;
            const int width = plan.subband[context].width;
            const double rms = std::sqrt(level[context] / (64.0 * width));
            std::printf("  context %d at %.1f dB\n", context, 20 * std::log10((rms + 1e-9) / steady));
            if (context >= 8)
                CHECK(rms == 0, "band 1 context %d carries %.2f", context, rms);
            else
                CHECK(rms < steady * 0.003, "context %d carries %.2f", context, rms);
        }
    }

    // a muted band delivers zeros
    das::Model model;
    model.set_plan(plan);
    int16_t band[64];
    for (int f = 0; f < 80; f++) {
        for (int i = 0; i < 64; i++)
            band[i] = int16_t(std::lround(amplitude * std::cos(2 * pi * 0.11 * (64 * f + i))));
        model.step(band, band, false, true);
        das::iq15 slots[16];
        das::unpack_slots(model.link(0), slots);
        for (const das::iq15& y : slots)
            CHECK(y.i == 0 && y.q == 0, "muted band frame %d", f);
    }
    return check::finish("path");
}
