// Tone analysis of the bit-exact model: rejection, ripple and delay of every sub-band width
#include "das_coef.h"
#include "das_model.h"

#include <algorithm>
#include <atomic>
#include <cmath>
#include <complex>
#include <cstdlib>
#include <fstream>
#include <iostream>
#include <map>
#include <mutex>
#include <set>
#include <sstream>
#include <stdexcept>
#include <string>
#include <thread>
#include <vector>

namespace {

using das::K_MAX;
using das::N_BANDS;
using das::N_CHANNELS;
using das::N_SUBBANDS;
using cd = std::complex<double>;

constexpr double PI = 3.14159265358979323846;

// Tones sit on a grid of 1/64 channel spacing, so the whole path repeats after
// 64 frames and every output line falls on a bin of a 64-frame record.
constexpr int GRID = 64;
constexpr int RECORD_FRAMES = 64;
constexpr int SETTLE_FRAMES = 24;
constexpr int AMPLITUDE = 8191;

// targets of the requirements
constexpr double STOP_LIMIT = -70.0;       // dB below a full-scale tone
constexpr double IMAGE_LIMIT = -70.0;
constexpr double RIPPLE_LIMIT = 0.1;       // dB peak to peak
constexpr double NOISE_LIMIT = -70.0;
// every sub-band must show the path delay of the generated tables
constexpr double NOMINAL_DELAY = das::coef::DELAY_HALF_SAMPLES / 2.0;    // ADC samples
constexpr double DELAY_LIMIT = 0.05;       // samples
constexpr double PHASE_LIMIT = 0.5;        // degrees

struct Subband {
    int band, first, width;
    std::string group;
};

struct Plan {
    std::string name;
    std::vector<Subband> subbands;
};

struct Figures {
    double stop = -300, images = -300, noise = -300;
    double gain_min = 1e9, gain_max = -1e9;
    double phase = 0;
    double delay = NOMINAL_DELAY;
    double stop_at = -1, images_at = -1, noise_at = -1;
    int tones = 0, passband_tones = 0;
    // phase against frequency, for the delay fit
    std::vector<std::pair<double, double>> phases;
};

double db(double power) { return 10 * std::log10(std::max(power, 1e-30)); }

// sub-bands laid out in a band from a first channel
std::vector<Subband> lay(int band, int first, std::vector<int> widths, const std::string& group)
{
    std::vector<Subband> out;
    for (int k : widths) {
        out.push_back({ band, first, k, group.empty() ? "k = " + std::to_string(k) : group });
        first += k;
    }
    return out;
}

std::vector<Plan> plans()
{
    std::vector<Plan> all;
    auto add = [&](const std::string& name, std::vector<Subband> a, std::vector<Subband> b) {
        a.insert(a.end(), b.begin(), b.end());
        all.push_back({ name, a });
    };
    // every width, at the low and the high end of a band as well as inside it
    add("widths 1 to 10", lay(0, 0, { 1, 2, 3, 4, 5, 6, 7 }, ""), lay(1, 5, { 8, 9, 10 }, ""));
    add("widths 11 to 14", lay(0, 0, { 11, 12 }, ""), lay(1, 4, { 13, 14 }, ""));
    add("widths 15, 16 and 7 to 1", lay(0, 1, { 15, 16 }, ""), lay(1, 4, { 7, 6, 5, 4, 3, 2, 1 }, ""));
    // the named partitions
    add("partitions 11+11+10 and 13+13+6", lay(0, 0, { 11, 11, 10 }, "11+11+10"), lay(1, 0, { 13, 13, 6 }, "13+13+6"));
    add("partitions 7+7+7+7+4 and 16+16", lay(0, 0, { 7, 7, 7, 7, 4 }, "7+7+7+7+4"), lay(1, 0, { 16, 16 }, "16+16"));
    return all;
}

// tone grid of one band: a coarse sweep, every seam and a fine sweep round every sub-band edge
std::vector<int> tones(const std::vector<Subband>& subbands, int band, int step)
{
    std::set<int> q;
    for (int i = 0; i <= N_CHANNELS * GRID; i += step)
        q.insert(i);
    for (int c = 0; c <= N_CHANNELS; c++)
        for (int d : { -1, 0, 1 })
            q.insert(c * GRID + d);
    for (const Subband& s : subbands) {
        if (s.band != band)
            continue;
        for (int edge : { s.first, s.first + s.width })
            for (int d = -GRID; d <= GRID; d += 2)
                q.insert(edge * GRID + d);
    }
    std::vector<int> out;
    for (int v : q)
        if (v > 0 && v < N_CHANNELS * GRID)
            out.push_back(v);
    return out;
}

das::Plan model_plan(const Plan& plan)
{
    das::Plan p;
    int used[N_BANDS] = { 0, 0 };
    for (const Subband& s : plan.subbands) {
        if (used[s.band] >= N_SUBBANDS)
            throw std::logic_error(plan.name + ": too many sub-bands in a band");
        das::SubbandCfg& cfg = p.subband[N_SUBBANDS * s.band + used[s.band]++];
        cfg.enable = true;
        cfg.first = s.first;
        cfg.width = s.width;
    }
    const std::string error = das::check_plan(p);
    if (!error.empty())
        throw std::logic_error(plan.name + ": " + error);
    return p;
}

int context_of(const Plan& plan, size_t index)
{
    int used[N_BANDS] = { 0, 0 };
    for (size_t i = 0; i < index; i++)
        used[plan.subbands[i].band]++;
    return N_SUBBANDS * plan.subbands[index].band + used[plan.subbands[index].band];
}

// One run of the model with a tone in each band. Returns, per sub-band, the wanted
// line, the power of the tone's other lines and the power of everything else.
struct Measure {
    cd wanted;
    double lines = 0, rest = 0;
};

std::vector<Measure> run(const Plan& plan, const das::Plan& model_plan_, const int q[N_BANDS])
{
    das::Model model;
    model.set_plan(model_plan_);
    const int frames = SETTLE_FRAMES + RECORD_FRAMES;
    std::vector<std::vector<das::iq15>> out(plan.subbands.size());
    int16_t samples[N_BANDS][64];
    for (int frame = 0; frame < frames; frame++) {
        for (int band = 0; band < N_BANDS; band++)
            for (int i = 0; i < 64; i++) {
                // phase 2 pi q i / 4096 reduced exactly
                const int64_t turn = (int64_t(q[band]) * (64 * int64_t(frame) + i)) % (GRID * 64);
                samples[band][i] = int16_t(std::lround(AMPLITUDE * std::cos(2 * PI * double(turn) / (GRID * 64))));
            }
        model.step(samples[0], samples[1]);
        if (frame < SETTLE_FRAMES)
            continue;
        for (size_t s = 0; s < plan.subbands.size(); s++) {
            const int k = plan.subbands[s].width;
            const int context = context_of(plan, s);
            for (int r = 0; r < k; r++)
                out[s].push_back(model.output(context, uint64_t(k) * frame + r));
        }
    }

    std::vector<Measure> result(plan.subbands.size());
    for (size_t s = 0; s < plan.subbands.size(); s++) {
        const Subband& sb = plan.subbands[s];
        const int k = sb.width;
        const int period = GRID * k;
        const uint64_t n0 = uint64_t(k) * SETTLE_FRAMES;
        const std::vector<das::iq15>& y = out[s];
        const double count = double(y.size());

        double total = 0;
        for (const das::iq15& v : y)
            total += double(v.i) * v.i + double(v.q) * v.q;
        total /= count;

        // lines of +f and -f at f - centre + p, in units of 1/64 channel spacing
        const int centre = GRID * sb.first + GRID * k / 2;
        const int tone = q[sb.band];
        std::set<int> lines;
        for (int p = 0; p < k; p++)
            for (int sign : { 1, -1 }) {
                int line = (sign * tone - centre + GRID * p) % period;
                lines.insert(line < 0 ? line + period : line);
            }
        const int own = ((tone - centre) % period + period) % period;
        const bool inside = tone >= GRID * sb.first && tone <= GRID * (sb.first + k);

        double line_power = 0;
        for (int line : lines) {
            cd acc = 0;
            for (size_t i = 0; i < y.size(); i++) {
                const uint64_t n = n0 + i;
                const int turn = int((uint64_t(line) * n) % uint64_t(period));
                acc += cd(y[i].i, y[i].q) * std::polar(1.0, -2 * PI * turn / period);
            }
            acc /= count;
            if (inside && line == own)
                result[s].wanted = acc;
            else
                line_power += std::norm(acc);
        }
        result[s].lines = line_power;
        result[s].rest = std::max(0.0, total - line_power - std::norm(result[s].wanted));
    }
    return result;
}

void account(Figures& f, const Subband& sb, int q, const Measure& m)
{
    const double reference = double(AMPLITUDE) * AMPLITUDE;
    const double freq = double(q) / GRID;
    const bool stop = freq < sb.first || freq > sb.first + sb.width;
    const bool passband = freq >= sb.first + 0.5 && freq <= sb.first + sb.width - 0.5;
    f.tones++;
    const double noise = db(m.rest / reference);
    if (noise > f.noise) {
        f.noise = noise;
        f.noise_at = freq;
    }
    if (stop) {
        const double level = db(m.lines / reference);
        if (level > f.stop) {
            f.stop = level;
            f.stop_at = freq;
        }
    }
    if (passband) {
        f.passband_tones++;
        const double images = db(m.lines / reference);
        if (images > f.images) {
            f.images = images;
            f.images_at = freq;
        }
        const double gain = 20 * std::log10(std::abs(m.wanted) / AMPLITUDE);
        f.gain_min = std::min(f.gain_min, gain);
        f.gain_max = std::max(f.gain_max, gain);
        // wanted line against DELAY_SIGN A exp(-j 2 pi f delay / 64)
        const double expected = -2 * PI * freq * NOMINAL_DELAY / 64;
        double error = std::arg(double(das::coef::DELAY_SIGN) * m.wanted * std::polar(1.0, -expected));
        f.phases.push_back({ freq, error });
        f.phase = std::max(f.phase, std::abs(error) * 180 / PI);
    }
}

// least-squares slope of phase error against frequency gives the delay offset
void fit_delay(Figures& f)
{
    if (f.phases.size() < 2)
        return;
    double sx = 0, sy = 0, sxx = 0, sxy = 0;
    for (auto [x, y] : f.phases) {
        sx += x;
        sy += y;
        sxx += x * x;
        sxy += x * y;
    }
    const double n = double(f.phases.size());
    const double slope = (n * sxy - sx * sy) / (n * sxx - sx * sx);
    f.delay = NOMINAL_DELAY - slope * 64 / (2 * PI);
}

void merge(Figures& into, const Figures& f)
{
    if (f.stop > into.stop) {
        into.stop = f.stop;
        into.stop_at = f.stop_at;
    }
    if (f.images > into.images) {
        into.images = f.images;
        into.images_at = f.images_at;
    }
    if (f.noise > into.noise) {
        into.noise = f.noise;
        into.noise_at = f.noise_at;
    }
    into.gain_min = std::min(into.gain_min, f.gain_min);
    into.gain_max = std::max(into.gain_max, f.gain_max);
    into.phase = std::max(into.phase, f.phase);
    if (std::abs(f.delay - NOMINAL_DELAY) > std::abs(into.delay - NOMINAL_DELAY))
        into.delay = f.delay;
    into.tones += f.tones;
    into.passband_tones += f.passband_tones;
}

std::string fixed(double v, int digits)
{
    std::ostringstream s;
    s.setf(std::ios::fixed);
    s.precision(digits);
    s << v;
    return s.str();
}

struct Verdict {
    bool stop, images, ripple, delay, noise;
    bool all() const { return stop && images && ripple && delay && noise; }
};

Verdict judge(const Figures& f)
{
    const bool has_passband = f.passband_tones > 0;
    return {
        f.stop <= STOP_LIMIT,
        !has_passband || f.images <= IMAGE_LIMIT,
        !has_passband || f.gain_max - f.gain_min <= RIPPLE_LIMIT,
        !has_passband || (std::abs(f.delay - NOMINAL_DELAY) <= DELAY_LIMIT && f.phase <= PHASE_LIMIT),
        f.noise <= NOISE_LIMIT,
    };
}

std::string row(const std::string& name, const Figures& f)
{
    const Verdict v = judge(f);
    const bool has_passband = f.passband_tones > 0;
    auto mark = [](bool ok) { return ok ? std::string("") : std::string(" (miss)"); };
    std::ostringstream s;
    s << "| " << name << " | " << f.tones << " | " << fixed(f.stop, 2) << " at " << fixed(f.stop_at, 3) << mark(v.stop)
      << " | " << (has_passband ? fixed(f.images, 2) + " at " + fixed(f.images_at, 3) : std::string("none"))
      << mark(v.images) << " | "
      << (has_passband ? fixed(f.gain_max - f.gain_min, 4) : std::string("none")) << mark(v.ripple) << " | "
      << (has_passband ? fixed(f.delay, 3) + ", " + fixed(f.phase, 3) + " deg" : std::string("none"))
      << mark(v.delay) << " | " << fixed(f.noise, 2) << mark(v.noise) << " | " << (v.all() ? "pass" : "miss") << " |\n";
    return s.str();
}

}

int main(int argc, char** argv)
{
    std::string report_path = "build/analysis/report.md";
    int step = 8;
    int threads = 3;
    for (int i = 1; i < argc; i++) {
        const std::string arg = argv[i];
        if (arg == "--report" && i + 1 < argc)
            report_path = argv[++i];
        else if (arg == "--step" && i + 1 < argc)
            step = std::atoi(argv[++i]);
        else if (arg == "--threads" && i + 1 < argc)
            threads = std::atoi(argv[++i]);
        else {
            std::cerr << "usage: analysis [--report FILE] [--step N] [--threads N]\n";
            return 2;
        }
    }
    if (step < 1 || threads < 1) {
        std::cerr << "analysis: step and threads must be positive\n";
        return 2;
    }

    try {
        const std::vector<Plan> all = plans();
        std::map<std::string, Figures> by_group;
        std::vector<std::pair<std::string, Figures>> by_subband;

        for (const Plan& plan : all) {
            const das::Plan mp = model_plan(plan);
            const std::vector<int> grid0 = tones(plan.subbands, 0, step);
            const std::vector<int> grid1 = tones(plan.subbands, 1, step);
            const size_t runs = std::max(grid0.size(), grid1.size());
            std::vector<Figures> figures(plan.subbands.size());
            std::mutex lock;
            std::atomic<size_t> next{ 0 };
            std::vector<std::string> errors;

            auto worker = [&]() {
                try {
                    for (size_t i = next++; i < runs; i = next++) {
                        // both bands carry a tone, the shorter grid wraps round
                        const int q[N_BANDS] = { grid0[i % grid0.size()], grid1[i % grid1.size()] };
                        const std::vector<Measure> m = run(plan, mp, q);
                        std::lock_guard<std::mutex> guard(lock);
                        for (size_t s = 0; s < plan.subbands.size(); s++) {
                            const Subband& sb = plan.subbands[s];
                            if ((sb.band == 0 && i >= grid0.size()) || (sb.band == 1 && i >= grid1.size()))
                                continue;
                            account(figures[s], sb, q[sb.band], m[s]);
                        }
                    }
                }
                catch (const std::exception& e) {
                    std::lock_guard<std::mutex> guard(lock);
                    errors.push_back(e.what());
                    next = runs;
                }
            };
            std::vector<std::thread> pool;
            for (int t = 0; t < threads; t++)
                pool.emplace_back(worker);
            for (std::thread& t : pool)
                t.join();
            if (!errors.empty())
                throw std::runtime_error(errors.front());

            for (size_t s = 0; s < plan.subbands.size(); s++) {
                const Subband& sb = plan.subbands[s];
                fit_delay(figures[s]);
                const std::string name = "band " + std::to_string(sb.band) + ", channels " + std::to_string(sb.first)
                    + " to " + std::to_string(sb.first + sb.width - 1) + " (k = " + std::to_string(sb.width)
                    + ", " + plan.name + ")";
                by_subband.push_back({ name, figures[s] });
                merge(by_group[sb.group], figures[s]);
                // every sub-band also counts for its width
                if (sb.group.rfind("k = ", 0) != 0)
                    merge(by_group["k = " + std::to_string(sb.width)], figures[s]);
            }
            std::cerr << "analysis: " << plan.name << " done, " << runs << " runs\n";
        }

        const std::string header =
            "| Case | Tones | Stopband (dB, at f/Δ) | Images of passband tones (dB, at f/Δ) | Ripple (dB p-p) "
            "| Delay (samples), phase error | Rounding noise (dB) | Result |\n"
            "|---|---|---|---|---|---|---|---|\n";
        std::ostringstream report;
        report << "# Filter analysis of the bit-exact model\n\n"
               << "Real full-scale tones (amplitude " << AMPLITUDE << ") on a grid of Δ/" << GRID
               << ", coarse step Δ/" << GRID / step << " plus every seam and a fine sweep round every sub-band edge. "
               << "Each tone runs " << SETTLE_FRAMES << " frames to settle and " << RECORD_FRAMES
               << " frames of record. Levels are the power of the tone's own output lines "
                  "(leakage, aliases and images) against a full-scale output tone. Rounding noise is the power "
                  "left over after all those lines.\n\n"
               << "Limits: stopband and images " << STOP_LIMIT << " dB, ripple " << RIPPLE_LIMIT
               << " dB peak to peak, delay " << NOMINAL_DELAY << " ± " << DELAY_LIMIT << " samples and phase error "
               << PHASE_LIMIT << " degrees, rounding noise " << NOISE_LIMIT << " dB. "
               << "A one-channel sub-band has no passband, so only its stopband and noise are judged.\n\n";

        bool all_pass = true;
        report << "## Cases\n\n" << header;
        std::vector<std::string> order;
        for (int k = 1; k <= K_MAX; k++)
            order.push_back("k = " + std::to_string(k));
        for (const char* p : { "11+11+10", "13+13+6", "7+7+7+7+4", "16+16" })
            order.push_back(p);
        for (const std::string& name : order) {
            auto it = by_group.find(name);
            if (it == by_group.end())
                throw std::logic_error("case " + name + " was not measured");
            report << row(name, it->second);
            all_pass = all_pass && judge(it->second).all();
        }
        report << "\n## Sub-bands\n\n" << header;
        for (const auto& [name, f] : by_subband)
            report << row(name, f);
        report << "\nResult: " << (all_pass ? "every case passes" : "at least one case misses") << "\n";

        std::ofstream file(report_path);
        if (!file)
            throw std::runtime_error("cannot write " + report_path);
        file << report.str();
        file.close();
        if (!file)
            throw std::runtime_error("cannot write " + report_path);
        std::cout << report.str();
        return all_pass ? 0 : 1;
    }
    catch (const std::exception& e) {
        std::cerr << "analysis: " << e.what() << "\n";
        return 2;
    }
}
