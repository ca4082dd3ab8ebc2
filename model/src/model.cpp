// Whole downlink path, frame by frame
#include "das_model.h"

#include <cstring>
#include <stdexcept>

namespace das {

namespace {

bool same_subband(const SubbandCfg& a, const SubbandCfg& b)
{
    if (a.enable != b.enable)
        return false;
    return !a.enable || (a.first == b.first && a.width == b.width);
}

}

Model::Model()
{
    tables();
    reset();
}

// The plan is a host setting and survives the reset. Only the switch frame of
// the active-map message restarts at 0, with the new frame count.
void Model::reset()
{
    frame_ = 0;
    stepped_ = false;
    switch_frame_ = 0;
    std::memset(samples_, 0, sizeof samples_);
    std::memset(xhist_, 0, sizeof xhist_);
    std::memset(vhist_, 0, sizeof vhist_);
    std::memset(out_, 0, sizeof out_);
    std::memset(x_tap_, 0, sizeof x_tap_);
    std::memset(w_tap_, 0, sizeof w_tap_);
    std::memset(v_tap_, 0, sizeof v_tap_);
    for (LinkFrame& l : links_)
        l.fill(0);
    for (int port = 0; port < N_PORTS; port++)
        message_[port] = map_message(plan_, port, 0, 0, switch_frame_);
}

// A context whose channels change loses its transform history and outputs,
// because those belong to the old sub-band. Every other context keeps them.
void Model::set_plan(const Plan& plan)
{
    const std::string error = check_plan(plan);
    if (!error.empty())
        throw std::invalid_argument("plan rejected: " + error);

    for (int context = 0; context < N_CONTEXTS; context++) {
        if (same_subband(plan.subband[context], plan_.subband[context]))
            continue;
        std::memset(vhist_[context], 0, sizeof vhist_[context]);
        std::memset(out_[context], 0, sizeof out_[context]);
    }
    plan_ = plan;
    switch_frame_ = frame_;
}

void Model::step(const int16_t band0[64], const int16_t band1[64], bool band0_valid, bool band1_valid)
{
    const uint32_t frame = frame_;
    const int16_t* input[N_BANDS] = { band0, band1 };
    const bool valid[N_BANDS] = { band0_valid, band1_valid };

    // samples x[64F .. 64F+63]
    for (int band = 0; band < N_BANDS; band++) {
        int16_t* ring = samples_[band];
        const uint64_t base = uint64_t(frame) * 64;
        for (int i = 0; i < 64; i++) {
            const int16_t x = valid[band] ? input[band][i] : 0;
            if (x < -(1 << (ADC_BITS - 1)) || x >= (1 << (ADC_BITS - 1)))
                throw std::invalid_argument("ADC sample outside 14 bits");
            ring[(base + i) % SAMPLE_RING] = x;
        }
    }

    for (int band = 0; band < N_BANDS; band++)
        for (int half = 0; half < 2; half++)
            run_block(band, half, 2 * uint64_t(frame) + half);

    // output frame F of every enabled context
    const Tables& tab = tables();
    for (int context = 0; context < N_CONTEXTS; context++) {
        const SubbandCfg& sb = plan_.subband[context];
        if (!sb.enable)
            continue;
        const int k = sb.width;
        iq15* out = out_[context][frame % OUTPUT_RING];
        cplx vhist[BLOCK_RING];
        for (int r = 0; r < k; r++) {
            const uint64_t n = uint64_t(k) * frame + r;
            const uint64_t mt = 2 * n / k;
            const int index = int(n % k);
            for (int b = 0; b < tab.span; b++)
                vhist[b] = mt >= uint64_t(b) ? vhist_[context][(mt - b) % BLOCK_RING][index] : cplx{ 0, 0 };
            out[r] = synth_sample(k, n, vhist);
        }
    }

    build_links(frame);
    stepped_ = true;
    frame_ = frame + 1;
}

void Model::run_block(int band, int half, uint64_t m)
{
    const Tables& tab = tables();

    // polyphase filter and FFT
    int16_t window[PFB_TAPS];
    const uint64_t newest = 32 * m + 31;
    for (int i = 0; i < PFB_TAPS; i++)
        window[i] = newest >= uint64_t(i) ? samples_[band][(newest - i) % SAMPLE_RING] : 0;
    int32_t u[64];
    pfb_block(window, u);
    cplx* x = xhist_[band][m % BLOCK_RING];
    fft_block(u, uint32_t(m), x);
    std::memcpy(x_tap_[band][half], x, sizeof x_tap_[band][half]);

    // channel history and edge filters
    cplx* w = w_tap_[band][half];
    std::memset(w, 0, sizeof w_tap_[band][half]);
    cplx hist[BLOCK_RING];
    for (int c = 0; c < N_CHANNELS; c++) {
        EdgeKind kind;
        if (!channel_role(plan_, band, c, kind))
            continue;
        for (int i = 0; i < tab.n_e; i++)
            hist[i] = m >= uint64_t(i) ? xhist_[band][(m - i) % BLOCK_RING][c] : cplx{ 0, 0 };
        w[c] = condition(hist, kind);
    }

    // transforms of the band's sub-bands
    cplx* v = v_tap_[band][half];
    std::memset(v, 0, sizeof v_tap_[band][half]);
    int offset = 0;
    for (int s = 0; s < N_SUBBANDS; s++) {
        const int context = N_SUBBANDS * band + s;
        const SubbandCfg& sb = plan_.subband[context];
        if (!sb.enable)
            continue;
        cplx* dest = vhist_[context][m % BLOCK_RING];
        transform(sb.width, w + sb.first, dest);
        std::memcpy(v + offset, dest, sizeof(cplx) * sb.width);
        offset += sb.width;
    }
}

// Fresh slots carry zeros for as long as the plan marks them, so the length of
// the mute is set by whoever writes the plans.
void Model::build_links(uint32_t frame)
{
    const bool muted = frame < uint32_t(N_FILL);
    const int64_t f = int64_t(frame) - L_LINK;

    for (int port = 0; port < N_PORTS; port++) {
        iq15 slots[N_SLOTS] = {};
        if (!muted && f >= 0) {
            for (int s = 0; s < N_SLOTS; s++) {
                const SlotCfg& slot = plan_.slot[port][s];
                if (!slot.valid || slot.fresh)
                    continue;
                const int start = container_start(plan_, port, slot.context);
                slots[s] = out_[slot.context][f % OUTPUT_RING][s - start];
            }
        }
        LinkFrame& link = links_[port];
        pack_slots(slots, link);
        link[0] = control_word0(plan_.version, frame);
        // the message of a superframe is latched at its first frame
        if (frame % 16 == 0)
            message_[port] = map_message(plan_, port, 0, 0, switch_frame_);
        link[1] = message_[port][frame % 16];
    }
}

const LinkFrame& Model::link(int port) const
{
    if (port < 0 || port >= N_PORTS)
        throw std::out_of_range("port out of range");
    return links_[port];
}

uint32_t Model::frame() const { return frame_; }

const cplx* Model::channels(int band, int half) const { return x_tap_[band & 1][half & 1]; }
const cplx* Model::conditioned(int band, int half) const { return w_tap_[band & 1][half & 1]; }
const cplx* Model::transformed(int band, int half) const { return v_tap_[band & 1][half & 1]; }

iq15 Model::output(int context, uint64_t n) const
{
    if (context < 0 || context >= N_CONTEXTS || !plan_.subband[context].enable)
        throw std::out_of_range("context not enabled");
    if (!stepped_)
        throw std::out_of_range("no frame computed yet");
    const int k = plan_.subband[context].width;
    const uint64_t f = n / k;
    const uint64_t last = frame_ - 1;
    if (f > last || last - f >= uint64_t(OUTPUT_RING))
        throw std::out_of_range("output frame no longer held");
    return out_[context][f % OUTPUT_RING][n % k];
}

}
