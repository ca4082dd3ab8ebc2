// Top-level testbench harness: drives the pins of das_top in Verilator timing mode and checks
// every link frame against the bit-exact model
#include <sys/resource.h>
#include <sys/wait.h>
#include <unistd.h>

#include <algorithm>
#include <chrono>
#include <climits>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <map>
#include <memory>
#include <set>
#include <string>
#include <vector>

#include "Vtb_top.h"
#include "adc.h"
#include "das_model.h"
#include "host.h"
#include "link.h"
#include "registers.h"
#include "replay.h"
#include "scenario.h"
#include "units.h"
#include "verilated.h"

using namespace tb;

// plusargs of the command line, which every run's own context takes too
static int command_argc = 0;
static char** command_argv = nullptr;

namespace {

// Clocks in ps. A reference half period of 16664 ps keeps the 240 MHz bit time at exactly
// 2083 ps, so the PLL model and the ADC models never drift against each other by rounding.
constexpr int64_t REF_HALF = 16664;
constexpr int64_t CORE_PERIOD = 8332;
constexpr int64_t BIT_TIME = 2083;
constexpr int64_t FRAME_PERIOD = 32 * CORE_PERIOD;
constexpr int64_t US = 1000000;

// registers of doc/interface.rst
constexpr uint16_t REG_ID = 0x0000, REG_STATUS = 0x0001, REG_ALARM = 0x0002, REG_CONTROL = 0x0003,
                   REG_PPS_OFFSET = 0x0004, REG_CAPTURE_PHASE = 0x0006, REG_ADC_STATE = 0x0007,
                   REG_UNMAPPED = 0x0009, REG_PLAN = 0x0010, REG_PLAN_COMMIT = 0x0020, REG_PLAN_STATUS = 0x0021,
                   REG_MAP = 0x0040;
constexpr uint32_t ID_VALUE = 0x5d450200;
// both ADCs in state 2, locked
constexpr uint32_t ADC_STATE_MASK = 0x0303, ADC_STATE_LOCKED = 0x0202;
constexpr uint32_t CONTROL_ALIGN = 1, CONTROL_TRAIN = 6;

// Check bookkeeping: the first few messages of each kind are printed, all are counted.
class Checks {
 public:
  void fail(const std::string& kind, const std::string& text) {
    int& count = failures_[kind];
    count++;
    bool all = getenv("TB_ALL_FAILURES") != nullptr;
    if (count <= 5 || all) printf("  FAIL %s: %s\n", kind.c_str(), text.c_str());
    if (count == 5 && !all) printf("  (further %s failures counted only)\n", kind.c_str());
  }
  void pass(const std::string& kind) { passes_[kind]++; }
  bool passed(const std::string& kind) const { return passes_.count(kind) && passes_.at(kind) > 0; }
  int failures() const {
    int total = 0;
    for (auto& [kind, count] : failures_) total += count;
    return total;
  }
  void summary() const {
    std::set<std::string> kinds;
    for (auto& [kind, count] : failures_) kinds.insert(kind);
    for (auto& [kind, count] : passes_) kinds.insert(kind);
    for (const std::string& kind : kinds) {
      auto f = failures_.find(kind);
      auto p = passes_.find(kind);
      printf("  %-22s %10llu good %8d bad\n", kind.c_str(),
             (unsigned long long)(p == passes_.end() ? 0 : p->second), f == failures_.end() ? 0 : f->second);
    }
  }

 private:
  std::map<std::string, int> failures_;
  std::map<std::string, uint64_t> passes_;
};

int64_t floor_div(int64_t a, int64_t b) { return a >= 0 ? a / b : -((b - 1 - a) / b); }

struct Alignment {
  int64_t pps_time = 0;     // rising PPS edge that aligned the frames
  bool checked = false;     // the plan was in force, so its frames are compared
  int offset_change = 0;    // PPS_OFFSET now less PPS_OFFSET at the first alignment
  int64_t frame0 = -1;      // pin time of link frame 0
  int64_t sample0[2] = {INT64_MIN, INT64_MIN};  // pin sample index of x[0], per band
  bool band_calibrated[2] = {false, false};
  bool pps_checked = false;
  bool calibrated = false;  // the model runs, with a provisional offset for a band without data
};

class Bench {
 public:
  explicit Bench(const Scenario& scenario) : scenario_(scenario) {}
  int run();

 private:
  // setup
  void build_plan();
  void build_stimulus();

  // plans
  void write_plan(const das::PlanRequest& request);
  void commit_plan();
  void resolve_commit(int64_t handover, uint32_t status);
  void after_switch(uint32_t frame);
  void perform(const ReplayLine& line, int64_t t);
  void host_line(const ReplayLine& line);
  void forget_plans(int64_t t);
  void send(QspiHost::Step::Kind kind, uint16_t address, uint32_t data, std::function<void(uint32_t)> done);
  bool pause_next_ = false;
  bool replay_reset_ = false;         // a core reset of a line, not yet seen on the probe
  int first_line_cycle_ = -1;         // cycle after the release of a paused line
  bool in_core_reset(int64_t t) const { return t >= core_reset_from_ && (core_reset_to_ < 0 || t < core_reset_to_); }
  int64_t frame_of(int64_t t) const;
  void process(int port, const ReceivedFrame& frame);
  void flush();
  uint64_t data_start() const;
  int64_t data_shift() const;
  bool alarm_cleared_ = false;
  uint64_t samples_ = 0;
  // register writes that ended inside a core reset, taken if their hand-over reaches the release
  std::vector<std::pair<int64_t, std::pair<int, uint32_t>>> late_writes_;
  bool hub_reset_ = false;            // the hub forgot its plans since the current alignment
  int reset_generation_ = 0;          // timeline actions of an earlier alignment are dropped
  int64_t core_reset_seen_ = INT64_MAX;   // core reset on the probe
  void host_setup(bool first);
  void schedule_pps(int64_t first);
  void schedule_resets();
  void check_reset_phase();
  void prepare_toggle();
  void first_cycle_access(bool now);
  void clock_stop_board(int64_t length, bool commit);
  void clock_stop_core(bool reads, bool commit);
  void clock_stop_poll(bool status);
  void write_stop_commit();
  void judge_clock_stop_reads();

  // event loop
  int64_t next_event() const;
  void apply_inputs(int64_t t);
  void observe_outputs(int64_t t);

  // checking
  void on_frame(int port, const ReceivedFrame& frame);
  void on_sample(int port, const ContainerSample& sample);
  void on_remote(int port, const RemoteFrame& frame);
  uint64_t resolve(int port, uint64_t low, uint64_t guess, int64_t start);
  void calibrate(int band, uint64_t from, das::Plan in_force);
  uint64_t band_start(int band, das::Plan* in_force) const;
  void close_alignment();
  void start_model();
  void compare(int port, const ReceivedFrame& frame, bool report);
  const das::LinkFrame& expected(uint64_t number, int port);
  void realign(int64_t pps_time);
  bool band_running(int band, int64_t t) const;
  bool alarm_cleared(int band, int64_t t) const;
  bool muted(int band, int64_t s) const;
  void add_loss(int band, int64_t from);
  void on_band_valid(int band, bool valid, int64_t t);
  void finish();

  Scenario scenario_;
  Checks checks_;
  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vtb_top> top_;

  das::PlanRequest initial_;          // plan of the subband and container lines
  das::Plan plan_;                    // the hub's active map when the current alignment took place
  uint32_t written_[16] = {};         // PLAN registers as queued by the host
  uint32_t plan_registers_[16] = {};  // PLAN registers as taken by the core
  struct Commit {
    das::PlanRequest request;
    uint32_t frame, switch_frame;
  };
  std::vector<Commit> commits_;       // accepted commits of the current alignment
  std::vector<Commit> early_commits_; // accepted after a core reset, before the next alignment
  int64_t last_switch_ = INT64_MIN;
  int active_version_ = 0;
  bool commit_unresolved_ = false;
  bool plan_requested_ = false;       // the initial plan is committed in this alignment
  uint64_t newest_frame_ = 0;
  int64_t core_reset_from_ = INT64_MAX, core_reset_to_ = -1;
  int64_t last_frame_time_[4] = {-1, -1, -1, -1};
  std::unique_ptr<ReplayRunner> runner_;
  Remote remote_[4] = {Remote(0), Remote(1), Remote(2), Remote(3)};
  PortFrame current_[4];
  das::Plan hub_map_[4];
  bool band_carried_[2] = {};         // a compared frame had slots of the band
  bool remote_played_[4] = {};
  bool tampering_ = false;            // lines that make the remote mute on purpose
  BandSignal signal_[2];
  AdcPins adc_[2];
  Depacker depacker_[4] = {Depacker(0), Depacker(1), Depacker(2), Depacker(3)};
  LinkReceiver receiver_[4];
  QspiHost host_;
  QspiPins qspi_;
  std::unique_ptr<SystemRegisters> registers_;
  std::unique_ptr<UnitChecks> units_;
  void add_timed(std::vector<SystemRegisters::Timed> actions) {
    for (auto& action : actions) timeline_.push_back(action);
    std::sort(timeline_.begin() + long(timeline_index_), timeline_.end(),
              [](const auto& a, const auto& b) { return a.first < b.first; });
  }

  // pins
  bool ref_level_ = false;
  int64_t ref_next_ = REF_HALF;
  int64_t ref_stop_from_ = INT64_MAX, ref_stop_to_ = INT64_MAX;
  bool rst_n_ = false;
  uint8_t adc_clk_ = 0;
  uint16_t adc_d_ = 0;
  std::vector<std::pair<int64_t, bool>> pps_edges_;
  size_t pps_index_ = 0;
  std::vector<std::pair<int64_t, std::function<void(int64_t)>>> timeline_;
  size_t timeline_index_ = 0;
  uint8_t link_clk_seen_ = 0;
  uint16_t link_d_seen_ = 0;
  uint8_t alarm_seen_ = 0;

  uint8_t core_rst_seen_ = 2;
  uint8_t core_ready_seen_ = 0;
  uint8_t frame_start_seen_ = 0;
  int64_t frame_start_time_ = -1;   // core edge that started cycle 0 of frame 0 at the units
  static constexpr int64_t GRID_TREE_CYCLES = 2;
  uint8_t band_valid_seen_ = 0;
  uint64_t outputs_seen_ = 0;
  bool hr_reported_ = false;
  int64_t hr_select_start_ = -1;
  int64_t hr_release_ = INT64_MIN;   // CS# rise, after which the device lets go of DQ and RWDS
  int hr_errors_ = 0;

  // host and resets
  bool setup_done_ = false;
  int64_t setup_time_ = 0;
  uint32_t offset_shadow_ = 0;   // PPS_OFFSET as last written
  int offset_register_ = 0;      // PPS_OFFSET in force for the next alignment
  int first_offset_ = -1;
  size_t next_reset_ = 0;
  bool access_pending_ = false;
  std::string last_reset_;   // domain of the last board or core reset
  int64_t release_due_ = -1;

  // host traffic in a reset that stops the core clock: the core reset root on its probe, the
  // release of the host bus's copy after it, and every read of the poll
  uint8_t core_root_seen_ = 2;
  bool watch_root_ = false;
  int64_t root_rise_ = INT64_MAX, root_release_ = INT64_MAX;
  bool commit_at_root_ = false;
  int64_t stop_commit_ = -1;
  std::vector<std::pair<int64_t, uint32_t>> stop_reads_;   // hand-over and value

  // alignments
  std::vector<Alignment> alignments_;
  bool align_armed_ = true;
  size_t checked_alignments_ = 0;
  size_t expected_alignments_ = 1;
  int64_t pin_latency_[2] = {INT64_MIN, INT64_MIN};
  int64_t capture_delay_[2] = {INT64_MIN, INT64_MIN};
  int64_t pps_delay_ = INT64_MIN;
  std::vector<std::pair<int64_t, int64_t>> quiet_;   // windows where a sync loss is expected
  bool quiet(int64_t t) const {
    for (auto& [from, to] : quiet_)
      if (t >= from && t <= to) return true;
    return false;
  }

  // model and comparison
  std::unique_ptr<das::Model> model_;
  uint64_t model_frames_ = 0;
  std::map<uint64_t, std::array<das::LinkFrame, 4>> expected_;
  std::vector<std::pair<int, ReceivedFrame>> stored_;
  std::map<std::pair<int, int>, int64_t> next_n_;                          // (port, context) -> next n
  std::map<std::pair<int, int64_t>, std::pair<int, uint32_t>> multicast_;  // (32 context + k, n) -> (port, value)
  std::set<int> multicast_contexts_;
  uint64_t checked_frames_[4] = {};
  uint64_t last_frame_[4] = {};
  // ADC clock losses: pin time of the stop and of the band's return, the link frame from which
  // its history is new again, and what was seen meanwhile
  struct Loss {
    int64_t from;
    int64_t back = -1;
    uint64_t resume = UINT64_MAX;
    bool alarm = false;
    bool started = false;
    uint64_t handovers = 0;
    int64_t cleared = -1;   // the ADC alarm latched in the loss is cleared by then
  };
  std::vector<Loss> losses_[2];
  // changes of band valid since the alignment (core edge, new level) and the level before them
  std::vector<std::pair<int64_t, bool>> valid_edges_[2];
  bool valid_at_align_[2] = {true, true};
  bool finished_ = false;
  bool listed_frame_ = false;
  uint64_t trace_edges_ = 0;

 public:
  uint64_t trace_hash_ = 0xcbf29ce484222325ull;
  int random_seed_ = 1;
};

// plan

void Bench::build_plan() {
  initial_ = das::PlanRequest();
  for (const SubbandSpec& s : scenario_.subbands) initial_.context[s.context()] = {true, s.first, s.width, 0};
  for (const ContainerSpec& c : scenario_.containers) initial_.context[c.context].ports |= 1 << c.port;
  plan_ = das::Plan();
  // every context that some plan sends to two ports
  std::vector<das::PlanRequest> plans = {initial_};
  for (auto& [name, request] : scenario_.replay.plans) plans.push_back(request);
  for (const das::PlanRequest& request : plans)
    for (int c = 0; c < 16; c++)
      if (request.context[c].enable && __builtin_popcount(unsigned(request.context[c].ports)) > 1)
        multicast_contexts_.insert(c);
  for (const ReplayLine& line : scenario_.replay.lines)
    if (line.command == "corrupt-cw0" || line.command == "corrupt-cw1" || line.command == "drop" ||
        line.command == "reset")
      tampering_ = true;
  if (scenario_.protocol) tampering_ = true;
}

void Bench::build_stimulus() {
  for (int b = 0; b < 2; b++) {
    signal_[b].set_seed(scenario_.seed * 2 + uint64_t(b));
    adc_[b].signal = &signal_[b];
    const AdcSpec& spec = scenario_.adc[b];
    adc_[b].phase = spec.phase;
    adc_[b].data_delay = spec.data_delay;
    for (int d = 0; d < ADC_LANES; d++) adc_[b].skew[d] = spec.skew[d];
    adc_[b].drift_amplitude = spec.drift_amplitude;
    adc_[b].drift_period = int64_t(spec.drift_period_us * US);
    adc_[b].pattern_windows.push_back({0, INT64_MAX});
    adc_[b].corrupt_lane = spec.corrupt_lane;
    adc_[b].corrupt_from = 0;
    adc_[b].corrupt_to = spec.corrupt_lane >= 0 ? INT64_MAX : 0;
  }
  uint64_t key = scenario_.seed * 1000;
  for (const ToneSpec& tone : scenario_.tones)
    signal_[tone.band].add_tone(tone.frequency, tone.level, 2 * M_PI * double(mix64(key++) % 1000) / 1000);
  for (const CarrierSpec& carrier : scenario_.carriers)
    signal_[carrier.band].add_carrier(carrier.centre, carrier.width, carrier.level, key++);
}

// plans through the PLAN registers

// Only registers whose value changes are written, so a plan takes a few transfers.
void Bench::write_plan(const das::PlanRequest& request) {
  for (int c = 0; c < 16; c++) {
    uint32_t value = das::plan_register(request.context[c]);
    if (value == written_[c]) continue;
    written_[c] = value;
    send(QspiHost::Step::write, uint16_t(REG_PLAN + c), value, [this, c, value](uint32_t) {
      int64_t now = int64_t(context_->time());
      if (!in_core_reset(now))
        plan_registers_[c] = value;
      else
        late_writes_.push_back({now, {c, value}});
    });
  }
}

// A transfer placed in the first cycles after a core reset stops before its hand-over edge
// until the release is known.
void Bench::send(QspiHost::Step::Kind kind, uint16_t address, uint32_t data, std::function<void(uint32_t)> done) {
  QspiHost::Step step{kind};
  step.address = address;
  step.data = data;
  step.done = done;
  if (pause_next_) {
    step.pause = kind == QspiHost::Step::write ? 13 : 5;
    pause_next_ = false;
  }
  host_.push_back(step);
}

// Frame of the current alignment at pin time t, -1 before it or after a reset that it precedes.
int64_t Bench::frame_of(int64_t t) const {
  if (alignments_.empty() || alignments_.back().frame0 < 0 || t < alignments_.back().frame0) return -1;
  if (t >= core_reset_from_ && alignments_.back().pps_time < core_reset_from_) return -1;
  return (t - alignments_.back().frame0) / FRAME_PERIOD;
}

// PLAN_COMMIT, then PLAN_STATUS is polled until the build is over. Frames wait for the
// outcome, so the model takes the plan before it builds a frame that announces it.
void Bench::commit_plan() {
  commit_unresolved_ = true;
  if (runner_) runner_->commit_sent();
  auto handover = std::make_shared<int64_t>(0);
  send(QspiHost::Step::write, REG_PLAN_COMMIT, 1, [this, handover](uint32_t) { *handover = int64_t(context_->time()); });
  auto poll = std::make_shared<std::function<void(uint32_t)>>();
  auto polls = std::make_shared<int>(0);
  // A commit handed over in a core reset is reported once the core runs again, and reads in
  // the reset return zero, so the poll waits for a read that starts after the release.
  *poll = [this, poll, polls, handover](uint32_t status) {
    int64_t now = int64_t(context_->time());
    bool in_reset = in_core_reset(*handover) && (core_reset_to_ < 0 || now < core_reset_to_ + US);
    if ((in_reset || (status & 3) == das::STATE_BUILD) && ++*polls < 400) {
      QspiHost::Step again{QspiHost::Step::read};
      again.address = REG_PLAN_STATUS;
      again.done = *poll;
      host_.push_front(again);
      if (in_reset) {
        QspiHost::Step wait{QspiHost::Step::wait};
        wait.delay = US;
        host_.push_front(wait);
      }
      return;
    }
    resolve_commit(*handover, status);
  };
  host_.read(REG_PLAN_STATUS, *poll);
}

void Bench::resolve_commit(int64_t handover, uint32_t status) {
  commit_unresolved_ = false;
  printf("  commit handed over at %lld ps, PLAN_STATUS 0x%08x\n", (long long)handover, status);
  const int state = int(status & 3), error = int((status >> 4) & 7), reason = int((status >> 8) & 15);
  const int active = int((status >> 12) & 3), pending = int((status >> 14) & 3);
  int64_t frame = frame_of(handover);
  das::PlanRequest request;
  for (int c = 0; c < 16; c++) request.context[c] = das::plan_entry(plan_registers_[c]);
  const int want_reason = das::check_request(request);
  char text[200];
  auto verdict = [this, &text](bool ok) {
    if (ok)
      checks_.pass("plan status");
    else
      checks_.fail("plan status", text);
  };

  if (in_core_reset(handover)) {
    snprintf(text, sizeof text, "commit during the core reset: PLAN_STATUS 0x%08x, expected error dropped", status);
    verdict(error == das::ERROR_DROPPED);
    if (runner_) runner_->commit_refused();
  } else if (frame >= 0 && last_switch_ > frame) {
    snprintf(text, sizeof text, "commit in frame %lld before the switch at %lld: PLAN_STATUS 0x%08x, expected busy",
             (long long)frame, (long long)last_switch_, status);
    verdict(state == das::STATE_PENDING && error == das::ERROR_BUSY);
    if (runner_) runner_->commit_refused();
  } else if (want_reason) {
    snprintf(text, sizeof text, "commit of a plan that breaks rule %d: PLAN_STATUS 0x%08x, expected invalid",
             want_reason, status);
    verdict(state == das::STATE_IDLE && error == das::ERROR_INVALID && reason == want_reason);
    if (runner_) runner_->commit_refused();
  } else {
    // F holds 16 bits, unwrapped near the commit
    int64_t base = std::max<int64_t>(frame, 0);
    int64_t f = (base & ~int64_t(0xffff)) | int64_t(status >> 16);
    if (f < base) f += 0x10000;
    int64_t superframe = frame >= 0 ? frame / 16 : -1;
    bool lead = f % 16 == 0 && f >= 16 * (superframe + 1 + das::R_ANNOUNCE) &&
                f <= 16 * (superframe + 2 + das::R_ANNOUNCE);
    snprintf(text, sizeof text,
             "commit in frame %lld: PLAN_STATUS 0x%08x, expected pending version %d after %d with F at 16 (S_A + 4)",
             (long long)frame, status, (active_version_ + 1) & 3, active_version_);
    bool good = state == das::STATE_PENDING && lead && pending == ((active_version_ + 1) & 3) && active == active_version_;
    verdict(good);
    if (!good) {
      // the model cannot follow a switch whose frame it does not know
      finished_ = true;
      return;
    }
    Commit commit{request, uint32_t(std::max<int64_t>(frame, 0)), uint32_t(f)};
    // a commit before the alignment belongs to the next one
    (frame >= 0 ? commits_ : early_commits_).push_back(commit);
    last_switch_ = f;
    active_version_ = (active_version_ + 1) & 3;
    if (model_ && frame >= 0) {
      try {
        model_->commit(commit.request, commit.frame, commit.switch_frame);
      } catch (const std::exception& e) {
        checks_.fail("plan status", std::string("the model refuses the switch: ") + e.what());
      }
    }
    if (runner_) runner_->switch_known(uint64_t(f));
    printf("  plan committed in frame %lld, switch at frame %lld\n", (long long)frame, (long long)f);
    if (frame >= 0 && units_->active()) units_->switch_known(uint32_t(f), alignments_.back().frame0);
    if (!scenario_.protocol && frame >= 0) after_switch(uint32_t(f));
    if (frame >= 0 && commits_.size() == 1 && !alignments_.empty() && alignments_.back().checked) schedule_resets();
  }
  flush();
}

// Once the switch is over, PLAN_STATUS shows the new version and MAP reads the model's map.
void Bench::after_switch(uint32_t frame) {
  int64_t at = alignments_.back().frame0 + int64_t(frame + 24) * FRAME_PERIOD;
  const int version = active_version_;
  const bool read_map = commits_.size() == 1;
  const int generation = reset_generation_;
  timeline_.push_back({at, [this, frame, version, read_map, generation](int64_t) {
                         if (generation != reset_generation_) return;
                         host_.read(REG_PLAN_STATUS, [this, version, generation](uint32_t status) {
                           if (generation != reset_generation_) return;
                           if ((status & 3) == das::STATE_IDLE && int((status >> 12) & 3) == version)
                             checks_.pass("plan status");
                           else
                             checks_.fail("plan status", "after the switch PLAN_STATUS reads " + std::to_string(status) +
                                                             ", expected idle with version " + std::to_string(version));
                         });
                         das::Plan hub = das::Plan();
                         if (model_) hub = model_->plan_at(frame);
                         auto map = std::make_shared<das::Plan>(hub);
                         bool known = model_ != nullptr && read_map;
                         for (int p = 0; p < 4 && known; p++) {
                           bool used = false;
                           for (int s = 0; s < 16; s++) used = used || hub.slot[p][s].valid;
                           for (int s = 0; s < 16 && used; s++) {
                             const das::SlotCfg& slot = hub.slot[p][s];
                             uint32_t want = slot.valid ? 1u | (uint32_t(slot.context) << 4) | (slot.fresh ? 0x100u : 0) : 0;
                             host_.read(uint16_t(REG_MAP + 16 * p + s), [this, p, s, want, generation](uint32_t value) {
                               if (generation != reset_generation_) return;
                               if ((value & 0x1f1u) == want)
                                 checks_.pass("map register");
                               else
                                 checks_.fail("map register", "MAP port " + std::to_string(p) + " slot " + std::to_string(s) +
                                                                  " reads " + std::to_string(value) + ", model " +
                                                                  std::to_string(want));
                             });
                           }
                         }
                       }});
  std::sort(timeline_.begin() + long(timeline_index_), timeline_.end(),
            [](const auto& a, const auto& b) { return a.first < b.first; });
}

// A board or core reset clears the plan registers and both banks of the allocator.
// The frames of the alignment before the reset are still compared with its own commits.
void Bench::forget_plans(int64_t t) {
  core_reset_from_ = t;
  core_reset_to_ = -1;
  alarm_cleared_ = false;
  for (int c = 0; c < 16; c++) written_[c] = plan_registers_[c] = 0;
  early_commits_.clear();
  last_switch_ = INT64_MIN;
  active_version_ = 0;
  hub_reset_ = true;
  reset_generation_++;
}

// scenario lines

void Bench::host_line(const ReplayLine& line) {
  const std::string& c = line.command;
  if (c == "write") {
    write_plan(scenario_.replay.plans.at(line.name));
  } else if (c == "commit") {
    commit_plan();
  } else if (c == "clear") {
    host_.write(REG_PLAN_STATUS, 1u << 4);
  } else if (c == "status") {
    ReplayLine copy = line;
    send(QspiHost::Step::read, REG_PLAN_STATUS, 0, [this, copy](uint32_t status) {
      int state = int(status & 3), error = int((status >> 4) & 7);
      bool ok = std::find(copy.states.begin(), copy.states.end(), state) != copy.states.end() && error == copy.error;
      if (ok)
        checks_.pass("plan status");
      else
        checks_.fail("plan status", "line " + std::to_string(copy.line) + " reads state " + std::to_string(state) +
                                        " error " + std::to_string(error) + ": " + copy.text);
    });
  }
}

void Bench::perform(const ReplayLine& line, int64_t t) {
  const std::string& c = line.command;
  if (c == "write" || c == "commit" || c == "clear" || c == "status") {
    host_line(line);
    return;
  }
  if (c != "reset") return;
  if (line.domain == "remote") {
    runner_->reset_started(t);
    runner_->reset_released(t + FRAME_PERIOD);
  } else if (line.domain == "host") {
    runner_->reset_started(t);
    host_.cut_write(REG_PPS_OFFSET, 0x1111, 13);
    host_.call([this]() { runner_->reset_released(int64_t(context_->time())); });
    host_.read(REG_PPS_OFFSET, [this](uint32_t value) {
      if (value == offset_shadow_)
        checks_.pass("host reset");
      else
        checks_.fail("host reset", "PPS_OFFSET reads " + std::to_string(value) + " after a cut write");
    });
  } else {
    // One frame without reference: the core restarts and aligns at the next PPS. The reset
    // starts when the PLL sees the long period, and R counts from there.
    runner_->reset_coming();
    replay_reset_ = true;
    runner_->alignment(INT64_MIN);
    forget_plans(t);
    offset_register_ = 0;
    offset_shadow_ = 0;
    ref_stop_from_ = t;
    ref_stop_to_ = t + FRAME_PERIOD;
    quiet_.push_back({t, INT64_MAX});
    printf("  reference stopped at %lld ps for one frame\n", (long long)t);
    // A host line in the first cycles after the release is handed over in that cycle.
    const ReplayLine* next = runner_->peek();
    if (next && next->at.base == 'R' && next->at.frames == 0 &&
        (next->command == "write" || next->command == "commit" || next->command == "status")) {
      runner_->take_early();
      first_line_cycle_ = next->at.cycle;
      pause_next_ = true;
      host_line(*next);
      pause_next_ = false;
    }
  }
}

// host programme: identity, plan, training and read-back

void Bench::host_setup(bool first) {
  if (!first && scenario_.host_delay_us) host_.wait(int64_t(scenario_.host_delay_us) * US);
  auto poll_id = std::make_shared<std::function<void(uint32_t)>>();
  auto tries = std::make_shared<int>(0);
  *poll_id = [this, poll_id, tries](uint32_t value) {
    if (value == ID_VALUE) return;
    if (++*tries > 200) {
      checks_.fail("host", "ID never read back, last value " + std::to_string(value));
      finished_ = true;
      return;
    }
    QspiHost::Step again{QspiHost::Step::read};
    again.address = REG_ID;
    again.done = *poll_id;
    host_.push_front(again);
  };
  host_.read(REG_ID, *poll_id);

  host_.write(REG_PPS_OFFSET, uint32_t(scenario_.pps.offset),
              [this](uint32_t) { offset_shadow_ = uint32_t(scenario_.pps.offset); });
  // The plan is committed once the frames are aligned, see resolve().
  if (!scenario_.protocol) write_plan(initial_);

  // Training runs on the test pattern. A corrupted lane must fail it, so the lane is cleaned
  // and training is started again.
  auto train_round = std::make_shared<int>(0);
  auto poll_lock = std::make_shared<std::function<void(uint32_t)>>();
  auto polls = std::make_shared<int>(0);
  // ADC_STATE values seen while polling, one bit per state and ADC
  auto states = std::make_shared<unsigned>(0);
  auto start_training = [this]() {
    host_.write(REG_CONTROL, 0);
    host_.write(REG_CONTROL, CONTROL_TRAIN);
  };
  if (first) {
    start_training();
    *poll_lock = [this, poll_lock, polls, train_round, start_training, states](uint32_t status) {
      for (int b = 0; b < 2; b++) *states |= 1u << (4 * b + ((status >> (8 * b)) & 3));
      if ((status & ADC_STATE_MASK) == ADC_STATE_LOCKED) {
        // every ADC is seen training, and an ADC with a corrupted lane failed
        for (int b = 0; b < 2; b++) {
          bool trained = (*states >> (4 * b + 1)) & 1;
          bool failed = (*states >> (4 * b + 3)) & 1;
          if (trained && failed == (scenario_.adc[b].corrupt_lane >= 0))
            checks_.pass("adc state");
          else
            checks_.fail("adc state", "ADC " + std::to_string(b) + " states seen while training: " +
                                          std::to_string((*states >> (4 * b)) & 15));
        }
        bool corrupt = scenario_.adc[0].corrupt_lane >= 0 || scenario_.adc[1].corrupt_lane >= 0;
        if (corrupt && *train_round == 0)
          checks_.fail("training", "both ADCs report locked with a corrupted lane");
        else
          checks_.pass("training");
        return;
      }
      // no lock after 400 us: training again, three times at most
      ++*polls;
      if (*polls % 160 == 0) {
        bool corrupt = scenario_.adc[0].corrupt_lane >= 0 || scenario_.adc[1].corrupt_lane >= 0;
        if (corrupt && *train_round == 0) {
          checks_.pass("training");
          int64_t now = int64_t(context_->time());
          for (int b = 0; b < 2; b++) adc_[b].corrupt_to = now;
          printf("  training failed on the corrupted lane as it should, retraining\n");
        } else if (*train_round >= 3) {
          checks_.fail("training", "ADCs not locked after " + std::to_string(*train_round) +
                                       " training runs, ADC_STATE " + std::to_string(status));
          finished_ = true;
          return;
        } else {
          printf("  ADC_STATE 0x%04x after training, training again\n", status);
        }
        *train_round += 1;
        QspiHost::Step again{QspiHost::Step::read};
        again.address = REG_ADC_STATE;
        again.done = *poll_lock;
        host_.push_front(again);
        QspiHost::Step train_write{QspiHost::Step::write};
        train_write.address = REG_CONTROL;
        train_write.data = CONTROL_TRAIN;
        host_.push_front(train_write);
        QspiHost::Step clear{QspiHost::Step::write};
        clear.address = REG_CONTROL;
        clear.data = 0;
        host_.push_front(clear);
        return;
      }
      QspiHost::Step wait{QspiHost::Step::wait};
      wait.delay = 2 * US;
      QspiHost::Step again{QspiHost::Step::read};
      again.address = REG_ADC_STATE;
      again.done = *poll_lock;
      host_.push_front(again);
      host_.push_front(wait);
    };
    host_.read(REG_ADC_STATE, *poll_lock);
  }

  // training ends, the pattern goes off and the plan registers are read back
  host_.write(REG_CONTROL, 0);
  host_.call([this]() {
    int64_t now = int64_t(context_->time());
    for (int b = 0; b < 2; b++)
      if (adc_[b].pattern_windows.back().second == INT64_MAX) adc_[b].pattern_windows.back().second = now;
  });
  host_.wait(2 * US);
  for (int c = 0; c < 16; c++) {
    uint32_t want = das::plan_register(initial_.context[c]);
    if (scenario_.protocol || !want) continue;
    host_.read(uint16_t(REG_PLAN + c), [this, want, c](uint32_t value) {
      if (value == want)
        checks_.pass("register read-back");
      else
        checks_.fail("register read-back", "PLAN " + std::to_string(c) + " reads " + std::to_string(value) +
                                               ", wrote " + std::to_string(want));
    });
  }

  // the other registers of doc/interface.rst, masked to the bits whose value is known here
  auto read_back = [this](uint16_t address, uint32_t mask, uint32_t want) {
    host_.read(address, [this, address, mask, want](uint32_t value) {
      if ((value & mask) == want) {
        checks_.pass("register read-back");
      } else {
        char text[96];
        snprintf(text, sizeof text, "register 0x%04x reads 0x%08x, expected 0x%08x in 0x%08x", address, value,
                 want, mask);
        checks_.fail("register read-back", text);
      }
    });
  };
  // The training levels are cleared, and bit 0 reads 0.
  read_back(REG_CONTROL, ~0u, 0);
  // Both targets are written with their value after configuration, 3, so the capture is
  // unchanged. The measured phases in 10:8 and 14:12 are not compared.
  host_.write(REG_CAPTURE_PHASE, 0x33);
  read_back(REG_CAPTURE_PHASE, ~0x7700u, 0x33);
  // An address outside the map reads 0 and its write changes nothing.
  host_.write(REG_UNMAPPED, ~0u);
  read_back(REG_UNMAPPED, ~0u, 0);
  read_back(REG_PPS_OFFSET, ~0u, uint32_t(scenario_.pps.offset));
  registers_->test_pll_alarms(!first && last_reset_ == "core");
  host_.write(REG_ALARM, 0x7f, [this](uint32_t) { alarm_cleared_ = true; });
  host_.call([this, first]() {
    setup_done_ = true;
    setup_time_ = int64_t(context_->time());
    offset_register_ = scenario_.pps.offset;
    // A random start moves the end of the setup, so the PPS then waits for the next 100 us
    // mark and both runs see the same ADC samples.
    int64_t pps = setup_time_ + 3 * US;
    if (scenario_.random_start) pps = (pps / (100 * US) + 1) * 100 * US;
    if (first) schedule_pps(pps);
    if (first && scenario_.register_test)
      add_timed({{pps + 3 * US, [this](int64_t) { registers_->test_all(); }}});
  });

  // after a reset the plan is in force only now, so the frames are aligned again
  if (!first) {
    host_.write(REG_CONTROL, CONTROL_ALIGN);
    host_.call([this]() { align_armed_ = true; });
  }
}

// PPS: pulses of 1 us. The first rising edge is placed a quarter of a core clock period
// after a rising edge of the reference, as the PPS is disciplined with the reference, so its
// phase to every core clock edge is the same in every run.
void Bench::schedule_pps(int64_t first) {
  int64_t ref_rise = REF_HALF + ((first - REF_HALF) / (2 * REF_HALF) + 1) * 2 * REF_HALF;
  first = ref_rise + BIT_TIME;
  const PpsSpec& pps = scenario_.pps;
  // without a period the pulses come every 64 frames, so resets find a PPS to align to
  int period = pps.period_frames ? pps.period_frames : 64;
  int pulses = pps.period_frames ? pps.pulses : 400;
  for (int i = 0; i < pulses; i++) {
    if (pps.missing.count(i)) continue;
    int jitter = pps.jitter.empty() || i == 0 ? 0 : pps.jitter[size_t(i) % pps.jitter.size()];
    int64_t t = first + int64_t(i) * period * FRAME_PERIOD + jitter * CORE_PERIOD;
    pps_edges_.push_back({t, true});
    pps_edges_.push_back({t + US, false});
  }
  if (pps.realign_pulse > 0) {
    int64_t t = first + int64_t(pps.realign_pulse) * pps.period_frames * FRAME_PERIOD - 2 * US;
    timeline_.push_back({t, [this](int64_t) {
                           host_.write(REG_CONTROL, CONTROL_ALIGN, [this](uint32_t) { align_armed_ = true; });
                         }});
  }
  if (pps.rewrite_pulse > 0) {
    int64_t t = first + int64_t(pps.rewrite_pulse) * pps.period_frames * FRAME_PERIOD - 4 * US;
    timeline_.push_back({t, [this](int64_t) {
                           host_.write(REG_PPS_OFFSET, uint32_t(scenario_.pps.rewrite_value), [this](uint32_t) {
                             offset_register_ = scenario_.pps.rewrite_value;
                             offset_shadow_ = uint32_t(scenario_.pps.rewrite_value);
                           });
                           host_.read(REG_PPS_OFFSET, [this](uint32_t value) {
                             if (value == uint32_t(scenario_.pps.rewrite_value))
                               checks_.pass("register read-back");
                             else
                               checks_.fail("register read-back", "PPS_OFFSET reads " + std::to_string(value));
                           });
                         }});
  }
  std::sort(pps_edges_.begin(), pps_edges_.end());
  if (pps.second) add_timed(registers_->pps_checks(first, CORE_PERIOD, FRAME_PERIOD));
}

// Before a reset with an access after it, the request toggle is left at 1 with a write to
// PPS_OFFSET as the held request, which a receiver that forgot the toggle level would replay.
void Bench::prepare_toggle() {
  if (host_.handovers() % 2 == 0) host_.read(REG_ID, nullptr);
  host_.write(REG_PPS_OFFSET, 0x0abc, [this](uint32_t) { offset_shadow_ = 0x0abc; });
}

// A read of ID is started before the core reset ends and its SCK stops before the hand-over
// edge. Once the core clock alignment reports done, the reset synchronizer releases the core
// at the second core edge after the next one, and the host bus's copy of the reset, two
// registers down the reset tree, two edges later. The hand-over edge goes half a cycle before
// the second edge after the next one, so the synchronized toggle changes in the first core
// cycle in which the host bus is out of reset.
void Bench::first_cycle_access(bool now) {
  QspiHost::Step id{QspiHost::Step::read};
  id.address = REG_ID;
  id.pause = 5;
  id.done = [this](uint32_t value) {
    if (value == ID_VALUE)
      checks_.pass("reset access");
    else
      checks_.fail("reset access", "ID read in the first cycle after the reset gives " + std::to_string(value));
  };
  QspiHost::Step zero{QspiHost::Step::read};
  zero.address = REG_PPS_OFFSET;
  zero.done = [this](uint32_t value) {
    if (value == 0)
      checks_.pass("reset access");
    else
      checks_.fail("reset access", "PPS_OFFSET reads " + std::to_string(value) +
                                       " after the reset, so a held request was taken again");
  };
  if (now) {
    host_.push_front(zero);
    host_.push_front(id);
  } else {
    host_.push_back(id);
    host_.push_back(zero);
  }
  access_pending_ = true;
}

// A board reset with host traffic while the core clock is stopped. The host first reads
// CAPTURE_PHASE, so the last value read before the reset is known and not zero, and rst_n falls
// as that read ends. 100 ns later the host either polls ID through the reset, or writes
// PLAN_COMMIT and polls ID from the rise of rst_n, followed by PLAN_STATUS. Transfers are 40 ns
// apart, the shortest CS# high time of the bus.
void Bench::clock_stop_board(int64_t length, bool commit) {
  host_.gap = 40000;
  host_.ahead([this, length, commit]() {
    host_.read(REG_CAPTURE_PHASE, [this](uint32_t value) {
      if ((value & ~0x7700u) == 0x33)
        checks_.pass("register read-back");
      else
        checks_.fail("register read-back", "CAPTURE_PHASE reads " + std::to_string(value) + " before the board reset");
    });
    host_.call([this, length, commit]() {
      int64_t t = int64_t(context_->time());
      watch_root_ = true;
      root_rise_ = root_release_ = INT64_MAX;
      stop_reads_.clear();
      rst_n_ = false;
      last_reset_ = "board";
      forget_plans(t);
      quiet_.push_back({t, INT64_MAX});
      printf("  board reset at %lld ps for %lld ps, host traffic while the core clock is stopped\n", (long long)t,
             (long long)length);
      add_timed({{t + length, [this, commit](int64_t) {
                    rst_n_ = true;
                    setup_done_ = false;
                    offset_register_ = 0;
                    if (commit) host_.ahead([this]() { host_.call([this]() { clock_stop_poll(true); }); });
                    host_setup(false);
                  }}});
      // the host stays idle after the commit until rst_n rises
      if (commit)
        host_.ahead([this, t, length]() {
          host_.wait(100000);
          write_stop_commit();
          QspiHost::Step idle{QspiHost::Step::until};
          idle.delay = t + length;
          host_.push_back(idle);
        });
      else
        host_.ahead([this]() {
          host_.wait(100000);
          host_.call([this]() { clock_stop_poll(false); });
        });
    });
  });
}

// A PLL A loss: the reference stops, and the core reset begins when PLL A loses lock. Either the
// host polls ID from the stop of the reference through the reset, or it writes PLAN_COMMIT as soon
// as the reset root is seen asserted and then polls ID and reads PLAN_STATUS.
void Bench::clock_stop_core(bool reads, bool commit) {
  host_.gap = 40000;
  watch_root_ = true;
  root_rise_ = root_release_ = INT64_MAX;
  stop_reads_.clear();
  if (reads) host_.ahead([this]() { host_.call([this]() { clock_stop_poll(false); }); });
  commit_at_root_ = commit;
}

// The hand-over edge of a write comes one SCK period before CS# rises.
void Bench::write_stop_commit() {
  host_.write(REG_PLAN_COMMIT, 1, [this](uint32_t) { stop_commit_ = int64_t(context_->time()) - 2 * host_.half_period; });
}

// ID is read until a read handed over after the core reset returns 0x5D450200.
void Bench::clock_stop_poll(bool status) {
  auto poll = std::make_shared<std::function<void(uint32_t)>>();
  auto tries = std::make_shared<int>(0);
  *poll = [this, poll, tries, status](uint32_t value) {
    // CS# rises 17 SCK cycles after the hand-over edge of a read
    int64_t handover = int64_t(context_->time()) - 34 * host_.half_period;
    stop_reads_.push_back({handover, value});
    bool out = root_release_ != INT64_MAX && handover >= root_release_ && value == ID_VALUE;
    if (!out && ++*tries < 400) {
      QspiHost::Step again{QspiHost::Step::read};
      again.address = REG_ID;
      again.done = *poll;
      host_.push_front(again);
      return;
    }
    if (!out) checks_.fail("reset reads", "ID never read 0x5d450200 after the core reset");
    judge_clock_stop_reads();
    watch_root_ = false;
    host_.gap = 60000;
    if (status) {
      int64_t commit = stop_commit_;
      int reads = 0;
      for (auto& [handover, read] : stop_reads_) reads += handover > commit && handover < root_release_ ? 1 : 0;
      QspiHost::Step clear{QspiHost::Step::write};
      clear.address = REG_PLAN_STATUS;
      clear.data = 1u << 4;
      QspiHost::Step check{QspiHost::Step::read};
      check.address = REG_PLAN_STATUS;
      check.done = [this, commit, reads](uint32_t plan_status) {
        char text[200];
        snprintf(text, sizeof text,
                 "PLAN_COMMIT handed over %lld ps into the core reset with %d ID reads behind it in the reset: "
                 "PLAN_STATUS 0x%08x, expected idle with error dropped",
                 (long long)(commit - root_rise_), reads, plan_status);
        if (commit < root_rise_ || commit + 7 * CORE_PERIOD / 2 >= root_release_)
          checks_.fail("plan status", "PLAN_COMMIT handed over at " + std::to_string(commit) +
                                          " ps, outside the core reset");
        else if ((plan_status & 0x73) == uint32_t(das::ERROR_DROPPED) << 4)
          checks_.pass("plan status");
        else
          checks_.fail("plan status", text);
      };
      host_.push_front(clear);
      host_.push_front(check);
    }
    *poll = nullptr;
  };
  QspiHost::Step first{QspiHost::Step::read};
  first.address = REG_ID;
  first.done = *poll;
  host_.push_front(first);
}

// Reads handed over in the core reset, more than 3.5 cycles before the host bus leaves it,
// return zero. Reads handed over after that return ID, and so do reads fetched before the
// reset began. The others may give either.
void Bench::judge_clock_stop_reads() {
  if (root_rise_ == INT64_MAX || root_release_ == INT64_MAX) {
    checks_.fail("reset reads", "the core reset was not seen on its probes");
    return;
  }
  int in_reset = 0;
  for (auto& [handover, value] : stop_reads_) {
    int64_t fetch = handover + 16 * host_.half_period;
    bool zero = handover >= root_rise_ && handover + 7 * CORE_PERIOD / 2 < root_release_;
    bool running = handover >= root_release_ || fetch < root_rise_;
    in_reset += zero ? 1 : 0;
    bool good = zero ? value == 0 : running ? value == ID_VALUE : value == 0 || value == ID_VALUE;
    char text[160];
    snprintf(text, sizeof text, "ID read handed over %lld ps after the core reset began reads 0x%08x, expected %s",
             (long long)(handover - root_rise_), value, zero ? "0" : running ? "0x5d450200" : "0 or 0x5d450200");
    if (good)
      checks_.pass("reset reads");
    else
      checks_.fail("reset reads", text);
  }
  printf("  %zu ID reads around the core reset, %d of them handed over in it\n", stop_reads_.size(), in_reset);
  if (!in_reset) checks_.fail("reset reads", "no ID read was handed over in the core reset");
}

// The phase reading of each ADC just before a board or core reset, against the scenario's
// expect phase line, so that a scenario shows it reached the phase it was written for
void Bench::check_reset_phase() {
  for (int b = 0; b < 2; b++) {
    int reading = int(top_->probe_adc_phase >> (3 * b)) & 7;
    int want = scenario_.expect_phase[b];
    printf("  ADC %d reads phase %d before the reset\n", b, reading);
    if (want < 0) continue;
    if (reading == want)
      checks_.pass("reset phase");
    else
      checks_.fail("reset phase", "ADC " + std::to_string(b) + " reads phase " + std::to_string(reading) +
                                      " before the reset, expected " + std::to_string(want));
  }
}

// resets in mid-traffic
void Bench::schedule_resets() {
  // each reset counts its frame from the alignment that followed the previous one
  while (next_reset_ < scenario_.resets.size()) {
    const ResetSpec& reset = scenario_.resets[next_reset_++];
    int64_t at = alignments_.back().frame0 + int64_t(reset.at_frame + data_shift()) * FRAME_PERIOD + FRAME_PERIOD / 3;
    int64_t length = int64_t(reset.cycles) * CORE_PERIOD;
    bool access = reset.access_after;
    bool reads = reset.reads, commit = reset.commit;
    if (reset.domain == "board" || reset.domain == "core")
      timeline_.push_back({at - CORE_PERIOD, [this](int64_t) { check_reset_phase(); }});
    if (access)
      timeline_.push_back({at - 6 * US, [this](int64_t) { prepare_toggle(); }});
    if (reset.domain == "board" && (reads || commit)) {
      timeline_.push_back({at, [this, length, commit](int64_t) { clock_stop_board(length, commit); }});
    } else if (reset.domain == "board") {
      timeline_.push_back({at, [this, length, access](int64_t t) {
                             rst_n_ = false;
                             last_reset_ = "board";
                             forget_plans(t);
                             quiet_.push_back({t, INT64_MAX});
                             if (access) first_cycle_access(true);
                             printf("  board reset at %lld ps for %lld ps\n", (long long)t, (long long)length);
                           }});
      timeline_.push_back({at + length, [this](int64_t) {
                             rst_n_ = true;
                             setup_done_ = false;
                             offset_register_ = 0;
                             host_setup(false);
                           }});
    } else if (reset.domain == "core") {
      // The core domain alone restarts when its PLL loses the reference: the reference stops
      // for the given time and the ADC clocks keep running.
      timeline_.push_back({at, [this, length, access, reads, commit](int64_t t) {
                             if (access) first_cycle_access(true);
                             if (reads || commit) clock_stop_core(reads, commit);
                             last_reset_ = "core";
                             forget_plans(t);
                             ref_stop_from_ = t;
                             ref_stop_to_ = t + length;
                             quiet_.push_back({t, INT64_MAX});
                             printf("  reference stopped at %lld ps for %lld ps\n", (long long)t, (long long)length);
                           }});
      timeline_.push_back({at + length + 4 * US, [this](int64_t) {
                             setup_done_ = false;
                             offset_register_ = 0;
                             host_setup(false);
                           }});
    } else if (reset.domain == "host") {
      // The QSPI shift logic is cleared by CS#: a write cut one nibble short must leave the
      // register as it was, and the next transfer must work from its first edge.
      timeline_.push_back({at, [this](int64_t) {
                             host_.cut_write(REG_PPS_OFFSET, 0x1111, 13);
                             host_.read(REG_PPS_OFFSET, [this](uint32_t value) {
                               if (value == offset_shadow_)
                                 checks_.pass("host reset");
                               else
                                 checks_.fail("host reset", "PPS_OFFSET reads " + std::to_string(value) +
                                                                " after a cut write");
                             });
                             host_.read(REG_ID, [this](uint32_t value) {
                               if (value == ID_VALUE)
                                 checks_.pass("host reset");
                               else
                                 checks_.fail("host reset", "ID reads " + std::to_string(value));
                             });
                           }});
    } else {
      int band = reset.domain == "adc0" ? 0 : 1;
      timeline_.push_back({at, [this, band, length](int64_t t) {
                             adc_[band].outages.push_back({t, t + length, 0});
                             add_loss(band, t);
                             printf("  ADC %d clock stopped at %lld ps for %lld ps\n", band, (long long)t,
                                    (long long)length);
                           }});
    }
    if (reset.domain == "board" || reset.domain == "core") break;
  }
  if (checked_alignments_ > 1) {
    std::sort(timeline_.begin() + long(timeline_index_), timeline_.end(),
              [](const auto& a, const auto& b) { return a.first < b.first; });
    return;
  }
  for (int b = 0; b < 2; b++) {
    const AdcSpec& spec = scenario_.adc[b];
    if (spec.ramp_size) {
      adc_[b].ramp_size = spec.ramp_size;
      adc_[b].ramp_from = alignments_.front().frame0 + int64_t(spec.ramp_frame + data_shift()) * FRAME_PERIOD;
      adc_[b].ramp_to = adc_[b].ramp_from + int64_t(spec.ramp_frames) * FRAME_PERIOD;
      printf("  ADC %d clock phase moves by %lld ps from %lld ps to %lld ps\n", b, (long long)spec.ramp_size,
             (long long)adc_[b].ramp_from, (long long)adc_[b].ramp_to);
      // pin edges are made 20 ns ahead, so an earlier start would have skipped part of the ramp
      if (adc_[b].ramp_from < int64_t(context_->time()) + 20000)
        checks_.fail("stimulus", "ADC " + std::to_string(b) + " ramp starts before its edges are made");
    }
  }
  for (int b = 0; b < 2; b++)
    for (const OutageSpec& outage : scenario_.adc[b].outages) {
      int64_t at = alignments_.front().frame0 + int64_t(outage.from_frame + data_shift()) * FRAME_PERIOD;
      int64_t to = at + int64_t(outage.frames) * FRAME_PERIOD;
      adc_[b].outages.push_back({at, to, outage.phase_step});
      add_loss(b, at);
      if (scenario_.register_test && outage.frames >= 8)
        timeline_.push_back({at + US / 2, [this, b](int64_t) { registers_->test_clock_loss(b); }});
    }
  std::sort(timeline_.begin() + long(timeline_index_), timeline_.end(),
            [](const auto& a, const auto& b) { return a.first < b.first; });
}

// event loop

int64_t Bench::next_event() const {
  int64_t t = INT64_MAX;
  auto low = [&t](int64_t v) { t = std::min(t, v); };
  low(ref_next_);
  for (int b = 0; b < 2; b++)
    for (int p = 0; p <= ADC_LANES; p++)
      if (!adc_[b].pin[p].empty()) low(adc_[b].pin[p].front().time);
  if (pps_index_ < pps_edges_.size()) low(pps_edges_[pps_index_].first);
  if (timeline_index_ < timeline_.size()) low(timeline_[timeline_index_].first);
  low(host_.next_time());
  for (int p = 0; p < 4; p++) low(receiver_[p].next_sample());
  return t;
}

void Bench::apply_inputs(int64_t t) {
  while (ref_next_ <= t) {
    bool stopped = ref_next_ >= ref_stop_from_ && ref_next_ < ref_stop_to_;
    ref_level_ = stopped ? false : !ref_level_;
    ref_next_ += REF_HALF;
  }
  for (int b = 0; b < 2; b++) {
    adc_[b].generate(t + 20000);
    for (int p = 0; p <= ADC_LANES; p++) {
      auto& queue = adc_[b].pin[p];
      while (!queue.empty() && queue.front().time <= t) {
        uint8_t value = queue.front().value;
        if (p == ADC_LANES)
          adc_clk_ = uint8_t((adc_clk_ & ~(1u << b)) | (value << b));
        else
          adc_d_ = uint16_t((adc_d_ & ~(1u << (7 * b + p))) | (value << (7 * b + p)));
        queue.pop_front();
      }
    }
  }
  while (pps_index_ < pps_edges_.size() && pps_edges_[pps_index_].first <= t) {
    bool rising = pps_edges_[pps_index_].second;
    top_->pps = rising;
    pps_index_++;
    if (rising && align_armed_) {
      align_armed_ = false;
      realign(t);
    }
  }
  while (timeline_index_ < timeline_.size() && timeline_[timeline_index_].first <= t) {
    auto action = timeline_[timeline_index_].second;
    timeline_index_++;
    action(t);
  }
  if (runner_)
    while (const ReplayLine* line = runner_->take(t)) perform(*line, t);
  host_.advance(t, qspi_, top_->qspi_seen);

  top_->ref_clk = ref_level_;
  top_->rst_n = rst_n_;
  top_->adc_clk = adc_clk_;
  top_->adc_d = adc_d_;
  top_->qspi_sck = qspi_.sck;
  top_->qspi_cs_n = qspi_.cs_n;
  top_->qspi_drive = qspi_.drive;
  top_->qspi_drive_en = qspi_.drive_en;
}

void Bench::observe_outputs(int64_t t) {
  for (int p = 0; p < 4; p++) {
    uint8_t data = uint8_t((top_->link_d >> (4 * p)) & 15);
    if (data != ((link_d_seen_ >> (4 * p)) & 15)) receiver_[p].data_edge(t);
    while (receiver_[p].next_sample() <= t) receiver_[p].sample(receiver_[p].next_sample(), data);
    bool clock = (top_->link_clk >> p) & 1;
    if (clock != bool((link_clk_seen_ >> p) & 1)) {
      receiver_[p].clock_edge(t);
    }
  }
  // Trace of the output pins from link frame 0 of the first alignment up to the first reset,
  // for the random-start check. The alarms are left out because the ADC dividers start in a
  // random phase and the slip that corrects it moves the alarm edges.
  uint64_t outputs = uint64_t(top_->link_d) | (uint64_t(top_->link_clk) << 16) |
                     (uint64_t(top_->qspi_seen) << 23) | (uint64_t(top_->hr_seen) << 27) |
                     (uint64_t(top_->hr_ck) << 36) | (uint64_t(top_->hr_ck_n) << 37) |
                     (uint64_t(top_->hr_cs_n) << 38) | (uint64_t(top_->hr_reset_n) << 39);
  if (outputs != outputs_seen_) {
    outputs_seen_ = outputs;
    if (!alignments_.empty() && alignments_.front().frame0 >= 0 && t >= alignments_.front().frame0 &&
        checked_alignments_ == 1 && quiet_.size() == 1) {
      for (uint64_t word : {uint64_t(t - alignments_.front().frame0), outputs}) {
        trace_hash_ ^= word;
        trace_hash_ *= 0x100000001b3ull;
      }
      trace_edges_++;
    }
  }
  link_d_seen_ = top_->link_d;
  link_clk_seen_ = top_->link_clk;

  // HyperRAM bus: between transactions CK is low and DQ and RWDS are released, and CS# never
  // stays low longer than the device's 4 us. The device lets go of DQ and RWDS within tOZ
  // (1 ns in the model) after CS# rises.
  if (top_->hr_errors != hr_errors_) {
    checks_.fail("hyperram protocol", "the HyperRAM model reports a violation at " + std::to_string(t) + " ps");
    hr_errors_ = top_->hr_errors;
  }
  if (!top_->hr_cs_n) hr_release_ = INT64_MAX;
  else if (hr_release_ == INT64_MAX) hr_release_ = t;
  if (rst_n_ && t > 5 * US) {
    std::string fault;
    bool released = hr_release_ == INT64_MIN || t > hr_release_ + 1000;
    if (top_->hr_cs_n && (top_->hr_ck != 0 || (released && top_->hr_seen != 0)))
      fault = "HyperRAM bus not idle with CS# high at " + std::to_string(t) + " ps";
    if (!top_->hr_cs_n && hr_select_start_ < 0) hr_select_start_ = t;
    if (top_->hr_cs_n) hr_select_start_ = -1;
    if (hr_select_start_ >= 0 && t - hr_select_start_ > 4 * US)
      fault = "HyperRAM CS# low for more than 4 us at " + std::to_string(t) + " ps";
    if (!fault.empty() && !hr_reported_) {
      checks_.fail("idle pins", fault);
      hr_reported_ = true;
    }
  }

  if (top_->probe_core_root != core_root_seen_) {
    core_root_seen_ = top_->probe_core_root;
    if (watch_root_ && core_root_seen_ && root_rise_ == INT64_MAX) {
      root_rise_ = t;
      printf("  core reset root asserted at %lld ps\n", (long long)t);
      if (commit_at_root_) {
        commit_at_root_ = false;
        host_.ahead([this]() {
          write_stop_commit();
          host_.call([this]() { clock_stop_poll(true); });
        });
      }
    }
  }
  if (top_->probe_core_rst != core_rst_seen_) {
    core_rst_seen_ = top_->probe_core_rst;
    if (!core_rst_seen_ && watch_root_ && root_rise_ != INT64_MAX && root_release_ == INT64_MAX) root_release_ = t;
    printf("  core reset %s at %lld ps\n", core_rst_seen_ ? "asserted" : "released", (long long)t);
    if (core_rst_seen_ && t > 0) core_reset_seen_ = t;
    if (core_rst_seen_ && replay_reset_) {
      runner_->reset_started(t);
      replay_reset_ = false;
    }
    if (!core_rst_seen_) {
      if (release_due_ >= 0 && t != release_due_)
        checks_.fail("reset access", "core reset released at " + std::to_string(t) + " ps, not five cycles after "
                                     "the clock alignment");
      release_due_ = -1;
      // the frame timer is armed by the reset, so the next PPS edge aligns
      align_armed_ = true;
      if (core_reset_from_ != INT64_MAX && core_reset_to_ < 0) core_reset_to_ = t;
      // A transfer handed over less than 3.5 cycles before the release is taken after it, as
      // the first-cycle transfers are placed.
      for (auto& [when, write] : late_writes_)
        if (when - 2 * host_.half_period >= t - 7 * CORE_PERIOD / 2) plan_registers_[write.first] = write.second;
      late_writes_.clear();
      if (runner_ && core_reset_from_ != INT64_MAX) runner_->reset_released(t);
    }
  }
  // The frame timer's start goes high for the cycle before frame 0, cycle 0.
  if (top_->probe_frame_start != frame_start_seen_) {
    frame_start_seen_ = top_->probe_frame_start;
    // The units take the grid through two registers of the reset and grid tree, so their
    // frame 0 starts two core cycles after the timer's.
    if (frame_start_seen_) frame_start_time_ = t + CORE_PERIOD + GRID_TREE_CYCLES * CORE_PERIOD;
  }
  if (top_->probe_core_ready != core_ready_seen_) {
    core_ready_seen_ = top_->probe_core_ready;
    if (core_ready_seen_ && first_line_cycle_ >= 0) {
      int64_t next_edge = t + 3 * CORE_PERIOD / 4;
      if (host_.paused()) {
        host_.resume(next_edge - CORE_PERIOD / 2 + first_line_cycle_ * CORE_PERIOD);
        printf("  line handed over %d cycles after the release\n", first_line_cycle_);
      } else {
        checks_.fail("replay line", "the paused line was not ready when the core clock alignment ended");
      }
      first_line_cycle_ = -1;
    }
    if (core_ready_seen_ && access_pending_) {
      access_pending_ = false;
      // core_ready comes from the 90 degree clock, a quarter cycle after a core edge
      if (host_.paused()) {
        int64_t next_edge = t + 3 * CORE_PERIOD / 4;
        const int64_t handover = next_edge + 2 * CORE_PERIOD - CORE_PERIOD / 2;
        host_.resume(handover);
        release_due_ = next_edge + 4 * CORE_PERIOD;
        printf("  core clock alignment done at %lld ps, ID read handed over at %lld ps\n", (long long)t,
               (long long)handover);
      } else {
        checks_.fail("reset access", "the paused read was not ready when the core clock alignment ended");
      }
    }
  }
  if (top_->probe_band_valid != band_valid_seen_) {
    for (int b = 0; b < 2; b++) {
      bool now = (top_->probe_band_valid >> b) & 1;
      bool rose = now && !((band_valid_seen_ >> b) & 1);
      // after a core reset of a protocol line the host clears the alarms once the bands are back
      if (rose && scenario_.protocol && !alarm_cleared_ && (top_->probe_band_valid & 3) == 3)
        host_.write(REG_ALARM, 7, [this](uint32_t) { alarm_cleared_ = true; });
      if (now != bool((band_valid_seen_ >> b) & 1)) on_band_valid(b, now, t);
    }
    band_valid_seen_ = top_->probe_band_valid;
    printf("  band valid %u, ADC phases %u %u at %lld ps\n", band_valid_seen_, top_->probe_adc_phase & 7,
           (top_->probe_adc_phase >> 3) & 7, (long long)t);
  }

  // ADC alarms: high at some time while a band is lost, low whenever frames of a running
  // band are checked. The host count at the stop shows later whether the host acted.
  for (int b = 0; b < 2; b++)
    for (Loss& loss : losses_[b]) {
      if (t < loss.from || loss.back >= 0) continue;
      if (!loss.started) loss.handovers = host_.write_handovers();
      loss.started = true;
      if ((top_->alarm >> b) & 1) loss.alarm = true;
    }

  if (top_->alarm != alarm_seen_) {
    printf("  alarm %u -> %u at %lld ps\n", alarm_seen_, top_->alarm, (long long)t);
    alarm_seen_ = top_->alarm;
  }
}

// frames and samples

uint64_t Bench::resolve(int port, uint64_t low, uint64_t guess, int64_t start) {
  (void)guess;
  if (alignments_.empty()) return low;
  Alignment& a = alignments_.back();
  if (a.frame0 < 0) {
    // the first frames after an aligning PPS number from zero
    if (start < a.pps_time) return low;
    a.frame0 = start - int64_t(low) * FRAME_PERIOD;
    printf("  port %d: link frame 0 on the pins %lld ps (%.3f core cycles) after the PPS edge\n", port,
           (long long)(a.frame0 - a.pps_time), double(a.frame0 - a.pps_time) / CORE_PERIOD);
    if (a.checked) {
      checked_alignments_++;
      if (runner_) runner_->alignment(a.frame0);
      // Resets and clock losses count their frames from the first frame with data.
      if (data_start() != UINT64_MAX) schedule_resets();
      if (!scenario_.protocol && data_start() == UINT64_MAX && !plan_requested_) {
        plan_requested_ = true;
        commit_plan();
      }
    }
    return low;
  }
  int64_t offset = start - a.frame0;
  int64_t number = (offset + FRAME_PERIOD / 2) / FRAME_PERIOD;
  if (offset < 0 || uint64_t(number & 0xff) != low) {
    checks_.fail("frame number", "port " + std::to_string(port) + " frame with number " + std::to_string(low) +
                                     " at " + std::to_string(start) + " ps, grid says " + std::to_string(number));
    return low;
  }
  return uint64_t(number);
}

const das::LinkFrame& Bench::expected(uint64_t number, int port) {
  while (model_frames_ <= number) {
    int16_t band[2][64];
    bool valid[2];
    for (int b = 0; b < 2; b++) {
      int64_t base = alignments_.back().sample0[b] + int64_t(model_frames_) * 64;
      for (int i = 0; i < 64; i++)
        band[b][i] = muted(b, int64_t(model_frames_) * 64 + i) ? int16_t(0) : signal_[b].sample(base + i);
      valid[b] = true;
    }
    model_->step(band[0], band[1], valid[0], valid[1]);
    units_->on_model_frame(model_frames_, *model_);
    std::array<das::LinkFrame, 4> frames;
    for (int p = 0; p < 4; p++) frames[size_t(p)] = model_->link(p);
    if (int64_t(model_frames_) == scenario_.tamper_frame)
      frames[0][size_t(scenario_.tamper_word)] ^= uint16_t(1u << scenario_.tamper_bit);
    expected_[model_frames_] = frames;
    expected_.erase(expected_.begin(), expected_.lower_bound(model_frames_ > 64 ? model_frames_ - 64 : 0));
    model_frames_++;
  }
  return expected_.at(number)[size_t(port)];
}

// the latched ADC alarm of a loss stays up until the host has cleared it after the return
bool Bench::alarm_cleared(int band, int64_t t) const {
  for (const Loss& loss : losses_[band])
    if (t >= loss.from && (loss.cleared < 0 || t <= loss.cleared)) return false;
  return true;
}

bool Bench::band_running(int band, int64_t t) const {
  for (const Loss& loss : losses_[band])
    if (t >= loss.from && (loss.back < 0 || t <= loss.back)) return false;
  return true;
}

// Sample x[s] of the alignment reaches the core in cycle s / 2 from frame 0, cycle 0, on the
// core edge counted from the frame timer. A sample taken while band valid was low is zero to
// the channelizer, so the model gets a zero there. The lost band is then compared exactly, in
// the frames it mutes as well as after its return.
bool Bench::muted(int band, int64_t s) const {
  bool valid = valid_at_align_[band];
  int64_t cycle = floor_div(s, 2);
  for (const auto& [edge, level] : valid_edges_[band]) {
    if (floor_div(edge - frame_start_time_ + CORE_PERIOD / 2, CORE_PERIOD) > cycle) break;
    valid = level;
  }
  return !valid;
}

void Bench::add_loss(int band, int64_t from) {
  Loss loss;
  loss.from = from;
  losses_[band].push_back(loss);
  std::sort(losses_[band].begin(), losses_[band].end(),
            [](const Loss& x, const Loss& y) { return x.from < y.from; });
}

// A band that comes back after a loss must do so in cycle 0 of a frame and without any host
// write since the loss.
void Bench::on_band_valid(int band, bool valid, int64_t t) {
  if (!alignments_.empty()) valid_edges_[band].push_back({t, valid});
  if (alignments_.empty() || alignments_.back().frame0 < 0) return;

  // The probe decides which samples the model takes as zero, so a band may only fall while
  // the frames are aligned within 1 us of a stop of its clock.
  if (!valid) {
    if (quiet(t)) return;
    bool lost = false;
    for (const Loss& loss : losses_[band]) lost = lost || (t >= loss.from && t <= loss.from + US);
    if (lost)
      checks_.pass("band valid");
    else
      checks_.fail("band valid", "band " + std::to_string(band) + " muted at " + std::to_string(t) +
                                     " ps with its clock running");
    return;
  }
  for (Loss& loss : losses_[band]) {
    if (loss.from >= t || loss.back >= 0) continue;
    int64_t frame = (t - alignments_.back().frame0) / FRAME_PERIOD;
    loss.back = t;
    loss.resume = uint64_t(frame + das::N_FILL + 4);
    printf("  band %d back at frame %lld, its history is new from frame %llu\n", band, (long long)frame,
           (unsigned long long)loss.resume);
    int64_t cycle = floor_div(t - frame_start_time_ + CORE_PERIOD / 2, CORE_PERIOD) & 31;
    if (frame_start_time_ < 0 || cycle != 0)
      checks_.fail("rejoin", "band " + std::to_string(band) + " valid again in cycle " + std::to_string(cycle) +
                                 " of a frame");
    else
      checks_.pass("rejoin");
    if (host_.write_handovers() != loss.handovers)
      checks_.fail("rejoin", "band " + std::to_string(band) + " came back after " +
                                 std::to_string(host_.write_handovers() - loss.handovers) + " host writes");
    else
      checks_.pass("rejoin");
    // the ADC alarm latches, so the host clears it once the band is back
    const int64_t from = loss.from;
    host_.write(REG_ALARM, 1u << band, [this, band, from](uint32_t) {
      for (Loss& cleared : losses_[band])
        if (cleared.from == from) cleared.cleared = int64_t(context_->time()) + US;
    });
    break;
  }
}

void Bench::compare(int port, const ReceivedFrame& frame, bool report) {
  const das::LinkFrame& want = expected(frame.number, port);
  int bad = 0;
  std::string first;
  for (int w = 0; w < FRAME_WORDS; w++) {
    if (frame.words[size_t(w)] == want[size_t(w)]) continue;
    if (!bad) {
      char text[160];
      snprintf(text, sizeof text, "word %d is %04x, model %04x", w, frame.words[size_t(w)], want[size_t(w)]);
      first = text;
    }
    bad++;
  }
  if (!report) return;

  // The slots of a band around a clock loss are also counted on their own: from the stop until
  // the band's history is new again they must carry the model's output of the muted input,
  // and for 16 frames after that the model's output of the signal itself. The slots are those
  // of the model's map of the frame, since plans are committed after the alignment.
  if (alignments_.back().frame0 >= 0) {
    Frame model_frame;
    std::copy(want.begin(), want.end(), model_frame.begin());
    int64_t carried = alignments_.back().frame0 + int64_t(frame.number) * FRAME_PERIOD;
    const das::Plan& map = model_->plan_at(uint32_t(frame.number));
    for (int s = 0; s < 16; s++) {
      const das::SlotCfg& cfg = map.slot[port][s];
      if (!cfg.valid) continue;
      band_carried_[cfg.context / 8] = true;
      for (const Loss& loss : losses_[cfg.context / 8]) {
        const char* kind = nullptr;
        if (carried >= loss.from && frame.number < loss.resume)
          kind = "lost band slots";
        else if (loss.back >= 0 && frame.number >= loss.resume && frame.number < loss.resume + 16)
          kind = "rejoined band slots";
        if (!kind) continue;
        if (get_slot(frame.words, s) == get_slot(model_frame, s))
          checks_.pass(kind);
        else
          checks_.fail(kind, "port " + std::to_string(port) + " frame " + std::to_string(frame.number) + " slot " +
                                 std::to_string(s) + " of band " + std::to_string(cfg.context / 8));
      }
    }
  }

  if (bad) {
    checks_.fail("link frame", "port " + std::to_string(port) + " frame " + std::to_string(frame.number) + ": " +
                                   std::to_string(bad) + " words differ, first " + first);
    // the first bad frame of a run is listed whole, pins against model
    if (!listed_frame_) {
      listed_frame_ = true;
      for (int w = 0; w < FRAME_WORDS; w++)
        printf("    word %2d  %04x  %04x%s\n", w, frame.words[size_t(w)], want[size_t(w)],
               frame.words[size_t(w)] == want[size_t(w)] ? "" : "  *");
    }
  }
  else
    checks_.pass("link frame");
  checked_frames_[port]++;
}

void Bench::on_frame(int port, const ReceivedFrame& frame) {
  if (alignments_.empty() || alignments_.back().frame0 < 0 || !alignments_.back().checked) return;
  Alignment& a = alignments_.back();

  for (int b = 0; b < 2; b++) {
    bool running = band_running(b, frame.start_time) && alarm_cleared(b, frame.start_time);
    // the alarms are latched until the host clears them after a reset
    if (running && alarm_cleared_ && ((top_->alarm >> b) & 1))
      checks_.fail("alarm", "ADC " + std::to_string(b) + " alarm high in frame " + std::to_string(frame.number) +
                                " of port " + std::to_string(port) + " while the band runs");
  }

  // the frame grid runs free from frame 0
  int64_t due = a.frame0 + int64_t(frame.number) * FRAME_PERIOD;
  if (frame.start_time != due)
    checks_.fail("frame timing", "port " + std::to_string(port) + " frame " + std::to_string(frame.number) +
                                     " starts " + std::to_string(frame.start_time - due) + " ps off the grid");
  else
    checks_.pass("frame timing");

  if (last_frame_[port] && frame.number != last_frame_[port] + 1 && frame.number != 0)
    checks_.fail("continuity", "port " + std::to_string(port) + " frame " + std::to_string(frame.number) +
                                   " follows " + std::to_string(last_frame_[port]));
  last_frame_[port] = frame.number;

  // a core reset keeps every frame sync off for N_GAP frames at least
  if (last_frame_time_[port] >= 0 && last_frame_time_[port] < core_reset_seen_ && frame.start_time > core_reset_seen_) {
    if (frame.start_time - last_frame_time_[port] < int64_t(das::N_GAP + 1) * FRAME_PERIOD)
      checks_.fail("sync gap", "port " + std::to_string(port) + " sends a frame sync " +
                                   std::to_string(frame.start_time - last_frame_time_[port]) + " ps after the last one "
                                   "across a core reset");
    else
      checks_.pass("sync gap");
  }
  last_frame_time_[port] = frame.start_time;

  stored_.push_back({port, frame});
  newest_frame_ = std::max(newest_frame_, frame.number);
  flush();
}

// First frame whose containers all carry data: after the fill when the alignment took a plan
// in force, else after the mute of the first switch of the alignment.
int64_t Bench::data_shift() const {
  uint64_t from = data_start();
  return from == UINT64_MAX ? 0 : int64_t(from) - das::N_FILL;
}

uint64_t Bench::data_start() const {
  return std::min(band_start(0, nullptr), band_start(1, nullptr));
}

// First frame in which a band carries data, UINT64_MAX while no plan gives it a container.
uint64_t Bench::band_start(int band, das::Plan* in_force) const {
  auto carries = [band](const das::Plan& plan) {
    for (auto& port : plan.slot)
      for (auto& slot : port)
        if (slot.valid && slot.context / 8 == band) return true;
    return false;
  };
  if (carries(plan_)) {
    if (in_force) *in_force = plan_;
    return uint64_t(das::N_FILL);
  }
  das::Plan plan = plan_;
  for (const Commit& c : commits_) {
    plan = das::build_plan(plan, c.request);
    if (carries(plan)) {
      if (in_force) *in_force = plan;
      return c.switch_frame + uint64_t(das::n_fresh());
    }
  }
  return UINT64_MAX;
}

// Frames wait while the switch frame of a commit is not known, so the model takes every plan
// before it builds the frames that announce it.
void Bench::flush() {
  if (alignments_.empty() || alignments_.back().frame0 < 0 || commit_unresolved_) return;
  Alignment& a = alignments_.back();
  uint64_t start[2];
  bool restart = !a.calibrated;
  for (int b = 0; b < 2; b++) {
    das::Plan in_force;
    start[b] = band_start(b, &in_force);
    if (!a.band_calibrated[b] && start[b] != UINT64_MAX && newest_frame_ >= start[b] + 12) {
      calibrate(b, start[b], in_force);
      restart = true;
    }
    if (!a.band_calibrated[b]) a.sample0[b] = adc_[b].sample_at(a.frame0);
  }
  // A band calibrated later restarts the model, whose earlier frames did not depend on it.
  if (restart) {
    a.calibrated = true;
    start_model();
  }
  size_t done = 0;
  for (; done < stored_.size(); done++) {
    const auto& [port, frame] = stored_[done];
    bool ready = true;
    for (int b = 0; b < 2; b++)
      if (!a.band_calibrated[b] && frame.number != UINT64_MAX && frame.number >= start[b]) ready = false;
    if (!ready) break;
    process(port, frame);
  }
  stored_.erase(stored_.begin(), stored_.begin() + long(done));
}

// Frames of an alignment that ends before a band could be calibrated cannot be compared.
void Bench::close_alignment() {
  if (alignments_.empty()) return;
  flush();
  if (stored_.empty()) return;
  checks_.fail("calibration", "the alignment ended before every band carried data long enough to be calibrated, " +
                                  std::to_string(stored_.size()) + " frames not compared");
  stored_.clear();
}

void Bench::process(int port, const ReceivedFrame& frame) {
  if (frame.number == UINT64_MAX) {
    remote_[port].restart();
    remote_played_[port] = false;
    return;
  }
  compare(port, frame, true);

  // the remote depacker sees the frame as the lines corrupt it
  hub_map_[port] = model_->plan_at(uint32_t(frame.number));
  current_[port] = PortFrame();
  current_[port].port = port;
  current_[port].number = frame.number;
  current_[port].start_time = frame.start_time;
  current_[port].pins = frame.words;
  current_[port].hub = &hub_map_[port];
  Frame words = frame.words;
  bool restart = false, deliver = true;
  if (runner_) deliver = runner_->tamper(port, frame.start_time, words, restart);
  if (restart) remote_[port].restart();
  if (deliver) remote_[port].frame(words, frame.number, frame.start_time);
  if (runner_) runner_->observe(current_[port]);

  uint64_t needed = data_start() == UINT64_MAX ? 0 : data_start() + uint64_t(scenario_.frames);
  bool done = !commit_unresolved_ && units_->done();
  for (int p = 0; p < 4; p++)
    if (last_frame_[p] < needed) done = false;
  if (runner_) {
    int64_t last = runner_->last_needed();
    done = done && runner_->lines_done() && (last == INT64_MIN || frame.start_time > last + 2 * FRAME_PERIOD);
  }
  if (done && checked_alignments_ >= expected_alignments_) finished_ = true;
}

// What the remote plays must be the hub's map of that frame, or nothing.
void Bench::on_remote(int port, const RemoteFrame& frame) {
  current_[port].remote = frame;
  bool quiet_now = quiet(frame.start_time);
  if (frame.played) {
    SlotMap want;
    const das::Plan& hub = hub_map_[port];
    want.version = hub.version;
    for (int s = 0; s < 16; s++) {
      want.valid[s] = hub.slot[port][s].valid;
      want.context[s] = want.valid[s] ? hub.slot[port][s].context : 0;
      if (want.valid[s] && hub.slot[port][s].fresh) want.fresh = uint16_t(want.fresh | (1u << s));
    }
    if (frame.map == want)
      checks_.pass("remote map");
    else
      checks_.fail("remote map", "port " + std::to_string(port) + " frame " + std::to_string(frame.number) +
                                     ": the remote plays " + frame.map.describe() + ", the hub sends " + want.describe());
    remote_played_[port] = true;
    // a new container starts its sample count again after its mute
    for (int s = 0; s < 16; s++)
      if ((frame.muted_slots >> s) & 1) next_n_.erase({port, frame.map.context[s]});
  } else {
    next_n_.erase(next_n_.lower_bound({port, INT_MIN}), next_n_.lower_bound({port + 1, INT_MIN}));
    if (remote_played_[port] && !tampering_ && !quiet_now)
      checks_.fail("remote play", "port " + std::to_string(port) + " frame " + std::to_string(frame.number) +
                                      ": the remote mutes (" + frame.why + ") after it played");
  }
}

void Bench::on_sample(int port, const ContainerSample& sample) {
  if (alignments_.empty() || !alignments_.back().calibrated) return;
  auto key = std::make_pair(port, sample.context);
  auto it = next_n_.find(key);
  if (it != next_n_.end() && it->second != sample.n)
    checks_.fail("continuity", "port " + std::to_string(port) + " context " + std::to_string(sample.context) +
                                   " sample " + std::to_string(sample.n) + " follows " + std::to_string(it->second - 1));
  next_n_[key] = sample.n + 1;
  samples_++;
  units_->on_sample(port, sample);

  // The value must be the model's y[n]: the slot that the depacker takes for sample n must sit
  // in link frame floor(n / k) + L_LINK, counted from the ADC samples on the grid.
  if (model_) {
    bool good = false;
    try {
      das::iq15 y = model_->output(sample.context, sample.width, uint64_t(sample.n));
      uint32_t want = (uint32_t(uint16_t(y.i) & 0x7fff) << 15) | (uint16_t(y.q) & 0x7fff);
      good = sample.value == want;
    } catch (const std::out_of_range&) {
    }
    (good ? current_[port].good : current_[port].bad)[sample.context]++;
    if (!good)
      checks_.fail("sample latency", "port " + std::to_string(port) + " context " + std::to_string(sample.context) +
                                         " sample " + std::to_string(sample.n) + " of width " +
                                         std::to_string(sample.width) + " in frame " + std::to_string(sample.frame) +
                                         " is not the model's y[n]");
    else
      checks_.pass("sample latency");
  }

  // every port of a multicast sub-band carries the same samples
  if (multicast_contexts_.count(sample.context)) {
    const int key = 32 * sample.context + sample.width;
    auto m = multicast_.find({key, sample.n});
    if (m == multicast_.end()) {
      multicast_[{key, sample.n}] = {port, sample.value};
    } else {
      if (m->second.second != sample.value)
        checks_.fail("multicast", "context " + std::to_string(sample.context) + " sample " + std::to_string(sample.n) +
                                      " differs between ports " + std::to_string(m->second.first) + " and " +
                                      std::to_string(port));
      else
        checks_.pass("multicast");
    }
    // the oldest entries go first, since n grows with time within a key
    if (multicast_.size() > 20000) {
      auto oldest = multicast_.begin();
      for (auto e = multicast_.begin(); e != multicast_.end(); ++e)
        if (e->second.first >= 0 && e->first.second < oldest->first.second) oldest = e;
      multicast_.erase(oldest);
    }
  }
}

// The pin sample that becomes x[0] of each band is found once per alignment by running the
// model from each candidate over the first frames that carry data. The latency from the ADC
// pin to the link pin must come out the same at every alignment.
// A band is calibrated on the first ten frames in which it carries data: after the fill under
// the plan in force at the alignment, or after the mute of the first switch that gives it a
// container. The candidate models start 40 frames before, with that plan in every stage,
// which fills every history in time.
void Bench::calibrate(int band, uint64_t from, das::Plan in_force) {
  Alignment& a = alignments_.back();
  const bool kept = from == uint64_t(das::N_FILL);
  const uint64_t begin = kept ? 0 : from > 40 ? from - 40 : 0;
  for (auto& port : in_force.slot)
    for (das::SlotCfg& slot : port) slot.fresh = false;
  std::vector<std::pair<int, ReceivedFrame>> data;
  for (auto& item : stored_)
    if (item.second.number >= from && item.second.number < from + 10) data.push_back(item);
  a.band_calibrated[band] = true;

  const int b = band;
  das::Plan plan = in_force;
  bool used = false;
  for (int c = 0; c < 16; c++)
    if (c / 8 != b) plan.subband[c].enable = false;
  for (int p = 0; p < 4; p++)
    for (int s = 0; s < 16; s++) {
      if (plan.slot[p][s].valid && plan.slot[p][s].context / 8 != b) plan.slot[p][s] = das::SlotCfg();
      if (plan.slot[p][s].valid) used = true;
    }
  if (!used) {
    a.sample0[b] = adc_[b].sample_at(a.frame0);
    return;
  }

  // candidates: the previous latency first, then a window before frame 0 on the pins
  std::vector<int64_t> candidates;
  if (alignments_.size() > 1 && pin_latency_[b] != INT64_MIN)
    candidates.push_back(adc_[b].sample_at(a.frame0 - pin_latency_[b]));
  int64_t centre = adc_[b].sample_at(a.frame0);
  for (int64_t d = 0; d <= 1200; d++) candidates.push_back(centre - d);
  for (int64_t d = 1; d <= 64; d++) candidates.push_back(centre + d);

  // The first candidate that matches every slot wins. Failing that, the best one with three
  // quarters of the slots right is kept, so that a fault in a few slots is reported as such.
  std::vector<std::pair<int, ReceivedFrame>> sorted = data;
  std::sort(sorted.begin(), sorted.end(),
            [](const auto& x, const auto& y) { return x.second.number < y.second.number; });
  int total = 0;
  for (const auto& [port, frame] : sorted)
    for (int s = 0; s < 16; s++) total += plan.slot[port][s].valid ? 1 : 0;
  int64_t found = INT64_MIN;
  int best = -1;
  int64_t best_s0 = INT64_MIN;
  for (int64_t s0 : candidates) {
    das::Model model;
    model.reset(uint32_t(begin));
    model.set_plan(plan);
    int wrong = 0;
    size_t index = 0;
    while (index < sorted.size() && sorted[index].second.number < begin) index++;
    for (uint64_t f = begin; f < from + 10 && 4 * wrong <= total; f++) {
      int16_t band[2][64] = {};
      for (int i = 0; i < 64; i++) band[b][i] = signal_[b].sample(s0 + int64_t(f) * 64 + i);
      model.step(band[0], band[1]);
      while (index < sorted.size() && sorted[index].second.number == f) {
        const auto& [port, frame] = sorted[index];
        Frame want;
        std::copy(model.link(port).begin(), model.link(port).end(), want.begin());
        for (int s = 0; s < 16; s++)
          if (plan.slot[port][s].valid && get_slot(frame.words, s) != get_slot(want, s)) wrong++;
        index++;
      }
    }
    if (wrong == 0) {
      found = s0;
      break;
    }
    if (4 * wrong <= total && total - wrong > best) {
      best = total - wrong;
      best_s0 = s0;
    }
  }
  if (found == INT64_MIN && best_s0 != INT64_MIN) {
    checks_.fail("calibration", "band " + std::to_string(b) + ": best ADC sample offset matches " +
                                    std::to_string(best) + " of " + std::to_string(total) + " slots");
    found = best_s0;
  }
  if (found == INT64_MIN) {
    checks_.fail("calibration", "band " + std::to_string(b) +
                                    ": no ADC sample offset makes the link frames match the model");
    a.sample0[b] = centre;
    return;
  }
  a.sample0[b] = found;
  int64_t latency = a.frame0 - adc_[b].sample_time(found);
  printf("  band %d: x[0] is pin sample %lld, ADC pin to link frame latency %lld ps\n", b, (long long)found,
         (long long)latency);
  // D_CAP of doc/capture.rst, ADC clock edge of x[0] to the core edge that starts cycle 0 of
  // frame 0. It must not move between alignments unless the ADC clock drifts. The range
  // that the document gives is only reported.
  if (frame_start_time_ > 0) {
    int64_t capture = frame_start_time_ - adc_[b].sample_time(found);
    bool inside = 8 * capture >= 115 * CORE_PERIOD && 8 * capture <= 129 * CORE_PERIOD;
    printf("  band %d: D_CAP %lld ps (%.3f core cycles)%s\n", b, (long long)capture, double(capture) / CORE_PERIOD,
           inside ? "" : ", outside the 14.375 to 16.125 cycles of doc/capture.rst");
    // A drifting clock moves its pin edges and D_CAP with them, so what must stay is D_CAP
    // plus the drift of the edge of x[0].
    int64_t drift = adc_[b].drift_offset(2 * found);
    int64_t steady = capture + drift;
    if (drift) printf("  band %d: clock drifted by %lld ps, D_CAP plus the drift %lld ps\n", b, (long long)drift,
                      (long long)steady);
    if (capture_delay_[b] != INT64_MIN) {
      if (std::llabs(steady - capture_delay_[b]) > 100)
        checks_.fail("capture delay", "band " + std::to_string(b) + " D_CAP plus drift " + std::to_string(steady) +
                                          " ps after realignment, was " + std::to_string(capture_delay_[b]));
      else
        checks_.pass("capture delay");
    }
    capture_delay_[b] = steady;
  }

  // The requirement's 10 us bound, without the filter group delay that the model adds
  int64_t frame_latency = latency + das::L_LINK * FRAME_PERIOD;
  if (frame_latency < 10 * US)
    checks_.pass("latency bound");
  else
    checks_.fail("latency bound", "band " + std::to_string(b) + ": ADC pin of x[64f] to link frame f + L_LINK is " +
                                      std::to_string(frame_latency) + " ps");
  if (pin_latency_[b] == INT64_MIN) {
    pin_latency_[b] = latency;
  } else if (std::llabs(latency - pin_latency_[b]) > 2 * BIT_TIME) {
    checks_.fail("pin latency", "band " + std::to_string(b) + " latency " + std::to_string(latency) +
                                    " ps after realignment, was " + std::to_string(pin_latency_[b]));
  } else {
    checks_.pass("pin latency");
  }


  // the PPS to frame 0 delay is fixed
  if (a.pps_checked) return;
  a.pps_checked = true;
  int64_t pps_delay = a.frame0 - a.pps_time;
  if (pps_delay_ == INT64_MIN) pps_delay_ = pps_delay;
  if (pps_delay != pps_delay_ + int64_t(a.offset_change) * CORE_PERIOD)
    checks_.fail("pps timing", "frame 0 " + std::to_string(pps_delay) + " ps after the PPS, first alignment gave " +
                                   std::to_string(pps_delay_));
  else
    checks_.pass("pps timing");
  if (scenario_.expect_pps_cycles >= 0) {
    int64_t cycles = pps_delay / CORE_PERIOD;
    if (cycles != scenario_.expect_pps_cycles)
      checks_.fail("pps timing", "frame 0 " + std::to_string(cycles) + " whole core cycles after the PPS, expected " +
                                     std::to_string(scenario_.expect_pps_cycles));
  }

}

// The model of an alignment starts with the map in force at the alignment and takes every
// accepted commit of it.
void Bench::start_model() {
  model_ = std::make_unique<das::Model>();
  model_->set_plan(plan_);
  for (const Commit& c : commits_) {
    try {
      model_->commit(c.request, c.frame, c.switch_frame);
    } catch (const std::exception& e) {
      checks_.fail("plan status", std::string("the model refuses the switch: ") + e.what());
    }
  }
  model_frames_ = 0;
  expected_.clear();
  units_->model_restarted();
}

void Bench::realign(int64_t pps_time) {
  if (!alignments_.empty()) {
    close_alignment();
    // the map in force goes on through an alignment, unless a reset emptied it
    if (hub_reset_) {
      plan_ = das::Plan();
    } else {
      for (const Commit& c : commits_) plan_ = das::build_plan(plan_, c.request);
      if (last_switch_ != INT64_MIN && frame_of(pps_time) < last_switch_)
        checks_.fail("run", "realignment during a pending switch is not covered by the model");
    }
  }
  hub_reset_ = false;
  flush();
  commits_.swap(early_commits_);
  early_commits_.clear();
  last_switch_ = commits_.empty() ? INT64_MIN : int64_t(commits_.back().switch_frame);
  plan_requested_ = false;
  newest_frame_ = 0;
  Alignment a;
  a.pps_time = pps_time;
  a.checked = setup_done_;
  for (int b = 0; b < 2; b++) {
    valid_edges_[b].clear();
    valid_at_align_[b] = (band_valid_seen_ >> b) & 1;
  }
  if (first_offset_ < 0 && a.checked) first_offset_ = offset_register_;
  a.offset_change = a.checked ? offset_register_ - first_offset_ : 0;
  quiet_.push_back({pps_time, pps_time + int64_t(offset_register_ + 200) * CORE_PERIOD + 3 * FRAME_PERIOD});
  for (auto& window : quiet_)
    if (window.second == INT64_MAX) window.second = quiet_.back().second;
  printf("  %s alignment at the PPS edge of %lld ps\n", a.checked ? "checked" : "unchecked", (long long)pps_time);
  alignments_.push_back(a);
  stored_.clear();
  next_n_.clear();
  multicast_.clear();
  for (int p = 0; p < 4; p++) last_frame_[p] = 0;
}

void Bench::finish() {
  if (commit_unresolved_) checks_.fail("coverage", "a commit never left the build");
  close_alignment();
  if (runner_) runner_->finish();
  std::vector<das::PlanRequest> plans = {initial_};
  for (auto& [name, request] : scenario_.replay.plans) plans.push_back(request);
  for (int p = 0; p < 4; p++) {
    bool used = false;
    for (const das::PlanRequest& request : plans)
      for (int c = 0; c < 16; c++) used = used || (request.context[c].enable && ((request.context[c].ports >> p) & 1));
    if (!used) continue;
    if (checked_frames_[p] < uint64_t(scenario_.frames))
      checks_.fail("coverage", "port " + std::to_string(p) + " delivered " + std::to_string(checked_frames_[p]) +
                                   " checked frames of " + std::to_string(scenario_.frames));
    else
      checks_.pass("coverage");
    if (receiver_[p].worst_margin() < receiver_[p].margin)
      checks_.fail("link timing", "port " + std::to_string(p) + " data edge " +
                                      std::to_string(receiver_[p].worst_margin()) + " ps from a sampling instant");
    else
      checks_.pass("link timing");
  }
  for (int b = 0; b < 2; b++) {
    for (const Loss& loss : losses_[b]) {
      if (!loss.alarm)
        checks_.fail("alarm", "ADC " + std::to_string(b) + " alarm never rose while its clock was lost");
      else
        checks_.pass("alarm");
      if (loss.back < 0) checks_.fail("rejoin", "band " + std::to_string(b) + " did not come back after its clock");
    }
    if (losses_[b].empty() || !band_carried_[b]) continue;
    if (!checks_.passed("lost band slots") || !checks_.passed("rejoined band slots"))
      checks_.fail("coverage", "band " + std::to_string(b) + " lost its clock, but its slots were not compared "
                                                            "through the loss and after the return");
  }
  // a scenario that expects a phase at its reset is about the delay after that reset
  if ((scenario_.expect_phase[0] >= 0 || scenario_.expect_phase[1] >= 0) &&
      (!checks_.passed("reset phase") || !checks_.passed("capture delay")))
    checks_.fail("coverage", "the phase before a reset or D_CAP after it was not checked");
  for (int b = 0; b < 2; b++)
    if (signal_[b].clipped()) checks_.fail("stimulus", "band " + std::to_string(b) + " clipped " +
                                                          std::to_string(signal_[b].clipped()) + " samples");
  if (!samples_) checks_.fail("coverage", "no container sample was extracted");
  units_->finish();
  if (hr_errors_)
    checks_.fail("hyperram protocol", std::to_string(hr_errors_) + " violations reported by the HyperRAM model");
  else
    checks_.pass("hyperram protocol");
}

int Bench::run() {
  context_ = std::make_unique<VerilatedContext>();
  if (command_argc) context_->commandArgs(command_argc, command_argv);
  context_->randReset(2);
  context_->randSeed(random_seed_);
  top_ = std::make_unique<Vtb_top>(context_.get(), "tb");

  SystemRegisters::Hooks hooks;
  hooks.now = [this]() { return int64_t(context_->time()); };
  hooks.alarm_pins = [this]() { return unsigned(top_->alarm); };
  hooks.adc_phases = [this]() { return unsigned(top_->probe_adc_phase); };
  hooks.frame = [this]() {
    int64_t t = int64_t(context_->time());
    return frame_start_time_ < 0 || t < frame_start_time_ ? int64_t(-1) : (t - frame_start_time_) / FRAME_PERIOD;
  };
  hooks.fail = [this](const std::string& kind, const std::string& text) { checks_.fail(kind, text); };
  hooks.pass = [this](const std::string& kind) { checks_.pass(kind); };
  registers_ = std::make_unique<SystemRegisters>(host_, scenario_, hooks);

  UnitChecks::Hooks unit_hooks;
  unit_hooks.now = [this]() { return int64_t(context_->time()); };
  unit_hooks.unit_frame0 = [this]() { return frame_start_time_; };
  unit_hooks.at = [this](int64_t t, std::function<void(int64_t)> action) { add_timed({{t, action}}); };
  unit_hooks.fail = [this](const std::string& kind, const std::string& text) { checks_.fail(kind, text); };
  unit_hooks.pass = [this](const std::string& kind) { checks_.pass(kind); };
  units_ = std::make_unique<UnitChecks>(host_, scenario_, unit_hooks, CORE_PERIOD, FRAME_PERIOD);

  build_plan();
  int reason = das::check_request(initial_);
  if (!scenario_.protocol && reason) {
    printf("  plan refused by the model, reason %d\n", reason);
    return 2;
  }
  build_stimulus();
  expected_alignments_ = 1 + (scenario_.pps.realign_pulse > 0 ? 1 : 0);
  for (const ResetSpec& reset : scenario_.resets)
    if (reset.domain == "board" || reset.domain == "core") expected_alignments_++;
  for (const ReplayLine& line : scenario_.replay.lines)
    if (line.command == "reset" && line.domain == "core") expected_alignments_++;
  if (!scenario_.replay.lines.empty()) {
    runner_ = std::make_unique<ReplayRunner>(scenario_.replay, FRAME_PERIOD, CORE_PERIOD);
    runner_->fail = [this](const std::string& kind, const std::string& text) { checks_.fail(kind, text); };
    runner_->pass = [this](const std::string& kind) { checks_.pass(kind); };
  }

  for (int p = 0; p < 4; p++) {
    receiver_[p].bit_time = BIT_TIME;
    receiver_[p].sample_delay = BIT_TIME / 2;
    receiver_[p].depacker = &depacker_[p];
    receiver_[p].on_error = [this](const std::string& text) {
      if (!quiet(int64_t(context_->time()))) checks_.fail("link clock", text);
    };
    depacker_[p].on_frame = [this, p](const ReceivedFrame& frame) { on_frame(p, frame); };
    remote_[p].fresh_frames = das::n_fresh();
    remote_[p].latency_frames = das::L_LINK;
    remote_[p].on_sample = [this, p](const ContainerSample& sample) { on_sample(p, sample); };
    remote_[p].on_frame = [this, p](const RemoteFrame& frame) { on_remote(p, frame); };
    remote_[p].on_error = [this](const std::string& text) {
      if (!alignments_.empty() && alignments_.back().checked) checks_.fail("remote", text);
    };
    depacker_[p].on_error = [this](const std::string& text) {
      bool checked = !alignments_.empty() && alignments_.back().checked;
      if (checked && !quiet(int64_t(context_->time()))) checks_.fail("message channel", text);
    };
    depacker_[p].on_event = [this, p](const std::string& text) {
      int64_t now = int64_t(context_->time());
      if (text.find("lost") != std::string::npos && !quiet(now)) checks_.fail("frame sync", text);
      // the remote loses its lock in sequence with the frames it has been given
      if (text.find("lost") != std::string::npos) {
        ReceivedFrame marker;
        marker.number = UINT64_MAX;
        stored_.push_back({p, marker});
      }
      if (getenv("TB_VERBOSE")) printf("  %lld: %s\n", (long long)now, text.c_str());
    };
    depacker_[p].resolve_number = [this, p](uint64_t low, uint64_t guess, int64_t start) {
      return resolve(p, low, guess, start);
    };
  }

  timeline_.push_back({2 * US, [this](int64_t) { rst_n_ = true; }});
  // CS# starts low and rises after 100 ns: the clear of the QSPI shift logic is level
  // sensitive in the device, and in a two-state simulation it needs that edge.
  qspi_.cs_n = false;
  timeline_.push_back({100000, [this](int64_t) { qspi_.cs_n = true; }});
  host_.wait(6 * US);
  first_cycle_access(false);
  host_setup(true);

  // The run ends when every port has carried the checked frames of the last alignment.
  int64_t limit = int64_t(scenario_.frames + das::N_FILL + 200) * FRAME_PERIOD *
                      int64_t(1 + scenario_.resets.size()) + 2000 * US;
  if (runner_) limit += int64_t(200 + 250 * scenario_.replay.lines.size()) * FRAME_PERIOD;
  auto begin = std::chrono::steady_clock::now();
  top_->pps = 0;
  apply_inputs(0);
  top_->eval();
  while (!finished_ && !context_->gotFinish()) {
    int64_t t = next_event();
    if (runner_) t = std::min(t, runner_->next_time(int64_t(context_->time())));
    // A host queue that was idle reports the end of its last transfer, which has passed.
    t = std::max(t, int64_t(context_->time()));
    if (top_->eventsPending()) t = std::min<int64_t>(t, int64_t(top_->nextTimeSlot()));
    if (t > limit) break;
    context_->time(uint64_t(t));
    apply_inputs(t);
    top_->eval();
    observe_outputs(t);
  }
  double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - begin).count();
  int64_t now = int64_t(context_->time());
  printf("  simulated %.1f us in %.1f s\n", double(now) / US, seconds);

  if (!finished_) checks_.fail("run", "stopped at " + std::to_string(now / US) + " us before every port was checked");
  finish();
  top_->final();
  checks_.summary();
  printf("  output trace from the first frame 0: %llu changes, hash %016llx\n",
         (unsigned long long)trace_edges_, (unsigned long long)trace_hash_);
  printf("  %d check failures\n", checks_.failures());
  return checks_.failures() ? 1 : 0;
}

}  // namespace

// Runner: each scenario in its own process, at most --jobs at a time.

struct Job {
  std::string name, log;
  bool expect_failure = false;
  pid_t pid = 0;
  std::chrono::steady_clock::time_point start;
  bool done = false, timed_out = false;
  int status = 0;
};

static int run_child(const std::string& path, const std::string& log) {
  if (!log.empty()) {
    FILE* out = freopen(log.c_str(), "w", stdout);
    if (!out) return 2;
    dup2(fileno(stdout), 2);
  }
  setvbuf(stdout, nullptr, _IOLBF, 0);
  Scenario scenario;
  std::string fault = load_scenario(path, scenario);
  if (!fault.empty()) {
    printf("%s\n", fault.c_str());
    return 2;
  }
  printf("scenario %s\n", scenario.name.c_str());
  try {
    Bench bench(scenario);
    int code = bench.run();
    if (!scenario.random_start) return code;

    // The same run from another random power-up state must give the same pins, otherwise an
    // output depends on a flop that the reset does not reach.
    Bench again(scenario);
    again.random_seed_ = 977;
    printf("scenario %s again from another random start\n", scenario.name.c_str());
    int second = again.run();
    if (again.trace_hash_ != bench.trace_hash_) {
      printf("  FAIL random start: output trace differs between two random power-up states\n");
      return 1;
    }
    printf("  random start: output traces agree\n");
    return std::max(code, second);
  } catch (const std::exception& error) {
    printf("could not run: %s\n", error.what());
    return 2;
  }
}

static std::string tail(const std::string& path, int lines) {
  FILE* in = fopen(path.c_str(), "r");
  if (!in) return "";
  std::vector<std::string> kept;
  char buffer[512];
  while (fgets(buffer, sizeof buffer, in)) {
    kept.push_back(buffer);
    if (int(kept.size()) > lines) kept.erase(kept.begin());
  }
  fclose(in);
  std::string text;
  for (auto& line : kept) text += line;
  return text;
}

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  command_argc = argc;
  command_argv = argv;
  std::vector<std::string> cases;
  std::string selftest, log_folder = "build/tb/log", single;
  int jobs = 3;
  double timeout = 480;
  for (int i = 1; i < argc; i++) {
    std::string arg = argv[i];
    auto value = [&]() -> std::string {
      if (i + 1 >= argc) {
        fprintf(stderr, "%s needs a value\n", arg.c_str());
        exit(2);
      }
      return argv[++i];
    };
    if (arg == "--selftest") selftest = value();
    else if (arg == "--jobs") jobs = std::max(1, atoi(value().c_str()));
    else if (arg == "--timeout") timeout = atof(value().c_str());
    else if (arg == "--log") log_folder = value();
    else if (arg == "--single") single = value();
    else if (arg.rfind("+", 0) == 0) continue;
    else cases.push_back(arg);
  }
  if (!single.empty()) return run_child(single, "");

  int passed = 0, failed = 0;
  if (system(("mkdir -p " + log_folder).c_str()) != 0) return 2;

  if (!selftest.empty()) {
    std::string log = log_folder + "/selftest.log";
    int code = system((selftest + " > " + log + " 2>&1").c_str());
    std::string last = tail(log, 1);
    int p = 0, f = 0;
    if (sscanf(last.c_str(), "%d passed, %d failed", &p, &f) == 2 && code == 0 && f == 0) {
      printf("PASS selftest (%d models checks)\n", p);
      passed++;
    } else {
      printf("FAIL selftest\n%s", tail(log, 20).c_str());
      failed++;
    }
  }

  if (cases.empty()) {
    printf("FAIL no scenario given\n");
    failed++;
  }

  std::vector<Job> all;
  for (const std::string& path : cases) {
    Job job;
    Scenario scenario;
    std::string fault = load_scenario(path, scenario);
    job.name = fault.empty() ? scenario.name : path;
    job.log = log_folder + "/" + job.name + ".log";
    job.expect_failure = scenario.expect_failure;
    if (!fault.empty()) {
      printf("FAIL %s: %s\n", path.c_str(), fault.c_str());
      failed++;
      continue;
    }
    job.name = path;
    all.push_back(job);
  }

  size_t next = 0, running = 0;
  while (next < all.size() || running > 0) {
    while (running < size_t(jobs) && next < all.size()) {
      Job& job = all[next++];
      fflush(stdout);
      job.start = std::chrono::steady_clock::now();
      job.pid = fork();
      if (job.pid == 0) _exit(run_child(job.name, job.log));
      running++;
    }
    usleep(100000);
    for (Job& job : all) {
      if (!job.pid || job.done) continue;
      int status = 0;
      pid_t got = waitpid(job.pid, &status, WNOHANG);
      double age = std::chrono::duration<double>(std::chrono::steady_clock::now() - job.start).count();
      if (got == 0 && age > timeout) {
        kill(job.pid, SIGKILL);
        waitpid(job.pid, &status, 0);
        job.timed_out = true;
        got = job.pid;
      }
      if (got != job.pid) continue;
      job.done = true;
      job.status = status;
      running--;
      int code = WIFEXITED(status) ? WEXITSTATUS(status) : -1;
      // A planted fault counts as caught only by the checks of a run that reached its end,
      // never by a stop of the simulation.
      bool ended = tail(job.log, 40).find(" check failures\n") != std::string::npos;
      bool ok = job.expect_failure ? code == 1 && ended : code == 0;
      const char* why = job.timed_out ? " (time-out)" : code < 0 ? " (crashed)" : code == 2 ? " (could not run)" : "";
      printf("%s %s%s%s, %.0f s\n", ok ? "PASS" : "FAIL", job.name.c_str(),
             job.expect_failure ? (ok ? " (planted fault caught)" : " (planted fault missed)") : "", why, age);
      if (!ok) printf("%s", tail(job.log, 25).c_str());
      (ok ? passed : failed)++;
    }
  }
  printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
