// Bit-exact model of the downlink path
#pragma once

#include <array>
#include <cstddef>
#include <cstdint>
#include <string>
#include <vector>

namespace das {

struct cplx { int32_t re, im; };
struct iq15 { int16_t i, q; };

// mirrored from rtl/das_pkg.sv
constexpr int CYCLES_PER_FRAME = 32;
constexpr int CYCLES_PER_BLOCK = 16;
constexpr int N_BANDS = 2;
constexpr int N_PORTS = 4;
constexpr int N_CHANNELS = 32;
constexpr int N_SUBBANDS = 8;
constexpr int N_CONTEXTS = N_BANDS * N_SUBBANDS;
constexpr int N_SLOTS = 16;
constexpr int K_MAX = 16;
constexpr int ADC_BITS = 14;
constexpr int DATA_BITS = 18;
constexpr int VALUE_BITS = 16;     // channel, conditioned and transform values, each part
constexpr int OUT_BITS = 15;
constexpr int L_LINK = 7, N_FILL = 32, T_V = 160, T_V_EARLIEST = 63, T_C_MAX = 45;

// link frame layout
constexpr int FRAME_WORDS = 32;
constexpr uint16_t FRAME_SYNC = 0x2D;       // 101101
constexpr uint16_t MESSAGE_START = 0xA;     // 1010
constexpr int PFB_TAPS = 448;

// arithmetic operators
inline int64_t rnd(int64_t v, int s)
{
    return s > 0 ? (v + (int64_t(1) << (s - 1))) >> s : v;
}

// round half to even, used by the sub-band transform
inline int64_t rnde(int64_t v, int s)
{
    return s > 0 ? (v + (int64_t(1) << (s - 1)) - 1 + ((v >> s) & 1)) >> s : v;
}

inline int64_t sat(int64_t v, int bits)
{
    const int64_t hi = (int64_t(1) << (bits - 1)) - 1;
    const int64_t lo = -(int64_t(1) << (bits - 1));
    return v > hi ? hi : (v < lo ? lo : v);
}

inline int32_t sat18(int64_t v) { return int32_t(sat(v, DATA_BITS)); }
inline int32_t sat16(int64_t v) { return int32_t(sat(v, VALUE_BITS)); }

// stage functions
void pfb_block(const int16_t window[448], int32_t u[64]);      // window[i] = x[32m+31-i]
void fft_block(const int32_t u[64], uint32_t m, cplx X[32]);    // X_m[c], block phase removed
enum class EdgeKind { interior, lower, upper, one };
cplx condition(const cplx* hist, EdgeKind kind);                 // hist[i] = X_(m-i)[c], i = 0..N_E-1
void transform(int k, const cplx* w, cplx* V);                   // w[0..k-1] to V[0..k-1]
iq15 synth_sample(int k, uint64_t n, const cplx* vhist);         // vhist[b] = V_(mt-b)[n mod k], b = 0..B-1
uint16_t crc16(const uint16_t* words, int count);                // words most significant bit first

// CRC-16 of a byte string with the same polynomial and start value
uint16_t crc16_bytes(const uint8_t* bytes, size_t count);

// band plan
struct SubbandCfg { bool enable = false; int first = 0; int width = 1; };
struct SlotCfg { bool valid = false; int context = 0; bool fresh = false; };
struct Plan {
    int version = 0;
    SubbandCfg subband[16];
    SlotCfg slot[4][16];
};
std::string check_plan(const Plan& plan);                        // empty when valid, else the first rule broken

// host plan, one PLAN register per context
struct ContextRequest { bool enable = false; int first = 0; int width = 0; int ports = 0; };
struct PlanRequest { ContextRequest context[16]; };
uint32_t plan_register(const ContextRequest& entry);
ContextRequest plan_entry(uint32_t value);

// rejection reasons of PLAN_STATUS, 0 when the request fits
enum Reason { REASON_NONE = 0, REASON_WIDTH = 1, REASON_CHANNELS = 2, REASON_SHARED = 3, REASON_PORT_FULL = 4,
              REASON_NO_PORT = 5 };
int check_request(const PlanRequest& request);

// plan switch
constexpr int SUPERFRAME = 16;
constexpr int R_ANNOUNCE = 4;      // superframes of next-map messages before F
constexpr int N_GAP = 4;           // frames without sync after a core reset
enum PlanError { ERROR_NONE = 0, ERROR_BUSY = 1, ERROR_INVALID = 2, ERROR_DROPPED = 3 };
enum PlanState { STATE_IDLE = 0, STATE_BUILD = 1, STATE_PENDING = 2 };
int n_fresh();                     // ceil((B - 1) / 2) output frames

// Maps of the allocator for a request against the active plan, version active + 1.
// defragmented[p] tells whether port p needed the defragment pass.
struct BuildTrace { bool defragmented[4] = {}; };
Plan build_plan(const Plan& active, const PlanRequest& request, BuildTrace* trace = nullptr);
bool same_subband(const SubbandCfg& a, const SubbandCfg& b);

// edge role of channel c in band b, or false when it is in no enabled sub-band
bool channel_role(const Plan& plan, int band, int channel, EdgeKind& kind);

// first slot of the container of a context in a port, -1 when there is none
int container_start(const Plan& plan, int port, int context);

// link frame
using LinkFrame = std::array<uint16_t, 32>;
using Message = std::array<uint16_t, 16>;

uint16_t control_word0(int version, uint32_t frame);
Message map_message(const Plan& plan, int port, int type, int superframes_left, uint32_t switch_frame);
void pack_slots(const iq15 slots[16], LinkFrame& frame);
void unpack_slots(const LinkFrame& frame, iq15 slots[16]);

// generated tables in the form the stage functions use
struct Xform {
    int m = 0, sa = 0, sc = 0;
    std::vector<cplx> a;             // m rows of k, entries 0, +-1, +-j
    std::vector<cplx> d;             // m constants, scale 2^17 unless trivial
    std::vector<uint8_t> trivial;    // d[i] is +-1 or +-j (stored as a unit value)
    std::vector<cplx> c;             // k rows of m, entries 0, +-1, +-j

    // nonzero entries of a and c, row by row
    struct Term { int index; cplx unit; };
    std::vector<std::vector<Term>> a_rows, c_rows;
};

struct Tables {
    int s_pfb = 0;
    int s_x = 0;                           // extra shift of the last FFT stage
    int32_t hq[PFB_TAPS];
    cplx pre_twiddle[32];
    cplx twiddle[16];
    int n_e = 0, d_e = 0, s_e = 0;
    std::vector<cplx> el;                  // lower edge, EO is derived from it
    int span = 0;                          // B
    int s_g = 0, s_r = 0;
    std::vector<int32_t> g[K_MAX + 1];     // g[k][phase + k * b]
    std::vector<cplx> rot[K_MAX + 1];      // rot[k][n mod 2k]
    Xform xform[K_MAX + 1];
};
const Tables& tables();

struct CommitOutcome { int error = ERROR_NONE; int reason = REASON_NONE; BuildTrace trace; };

class Model {
public:
    Model();
    // Restarts every history with the empty plan of version 0, first frame given.
    void reset(uint32_t first_frame = 0);
    // A plan in force in every stage from the next step(), as at an alignment
    void set_plan(const Plan& plan);
    // PLAN_COMMIT handed over in link frame commit_frame, whose switch the hub announced for
    // switch_frame. Stages switch at their own frames: transform blocks from 2(F - L_LINK),
    // output frames from F - L_LINK, link frames from F.
    CommitOutcome commit(const PlanRequest& request, uint32_t commit_frame, uint32_t switch_frame);
    // consumes x[64F .. 64F+63] of both bands, a band that is not valid is taken as zero
    void step(const int16_t band0[64], const int16_t band1[64], bool band0_valid = true, bool band1_valid = true);
    const LinkFrame& link(int port) const;
    uint32_t frame() const;

    // taps of block 2F + half of the last step()
    const cplx* channels(int band, int half) const;
    const cplx* conditioned(int band, int half) const;
    const cplx* transformed(int band, int half) const;             // enabled contexts in order, concatenated
    iq15 output(int context, uint64_t n) const;                    // output frames F-31 .. F, newest width
    iq15 output(int context, int width, uint64_t n) const;         // sample n of a sub-band of this width

    // plan of the link frames that the next step() sends
    const Plan& plan() const { return plan_at(frame_); }
    const Plan& plan_at(uint32_t link_frame) const;
    uint32_t switch_frame_at(uint32_t link_frame) const;   // first link frame of that plan
    bool fresh_at(int port, int slot, uint32_t link_frame) const;
    int state_at(uint32_t link_frame) const;               // idle or pending
    uint32_t last_switch_frame() const { return timeline_.back().frame; }
    const Message& message(int port) const { return message_[port]; }

private:
    struct Scheduled {
        uint32_t frame;    // first link frame of the plan
        uint32_t field;    // switch frame of its active-map message
        Plan plan;
    };
    size_t index_at(uint32_t link_frame) const;
    void latch_messages(uint32_t frame);
    static constexpr int SAMPLE_RING = 512;
    static constexpr int BLOCK_RING = 32;
    static constexpr int OUTPUT_RING = 32;

    void run_block(int band, int half, uint64_t m);
    void build_links(uint32_t frame);

    std::vector<Scheduled> timeline_;
    Plan xplan_;                      // plan of the transform and reassembly stages
    uint32_t frame_ = 0;
    bool stepped_ = false;
    Message message_[N_PORTS];

    int16_t samples_[N_BANDS][SAMPLE_RING];
    cplx xhist_[N_BANDS][BLOCK_RING][N_CHANNELS];
    cplx vhist_[N_CONTEXTS][BLOCK_RING][K_MAX];
    iq15 out_[N_CONTEXTS][OUTPUT_RING][K_MAX];
    int out_width_[N_CONTEXTS][OUTPUT_RING];

    cplx x_tap_[N_BANDS][2][N_CHANNELS];
    cplx w_tap_[N_BANDS][2][N_CHANNELS];
    cplx v_tap_[N_BANDS][2][N_CHANNELS];

    LinkFrame links_[N_PORTS];
};

}
