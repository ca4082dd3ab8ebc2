// Snapshot capture and band monitor checks of the top-level testbench
#include "units.h"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <memory>

#include "monitor_reference.h"

namespace tb {

namespace {

// registers of Ports and registers
constexpr uint16_t ALARM = 0x0002;
constexpr uint16_t MONITOR_CONTROL = 0x0100, MONITOR_STATUS = 0x0101, POWER = 0x0140;
constexpr uint16_t CAPTURE_CONTROL = 0x0200, CAPTURE_LENGTH = 0x0201, CAPTURE_STATUS = 0x0202,
                   CAPTURE_COUNT = 0x0203, CAPTURE_FRAME = 0x0204, READ_ADDRESS = 0x0205, READ_DATA = 0x0206;
constexpr uint32_t CAPTURE_START = 1u << 16, READ_READY = 1u << 8, READ_TOO_EARLY = 1u << 9;
constexpr uint32_t STATE_DONE = 3, ERROR_NO_CONTAINER = 3, ALARM_CAPTURE = 1u << 6;
constexpr uint32_t MONITOR_ENABLE = 1u << 8, MONITOR_FIRST = 1u << 31;
constexpr int64_t US = 1000000;

// the channelizer delay T_C (Band monitor, Block numbers)
constexpr int CHANNEL_DELAY = 45;

// H at the seam (Filter design, Analysis prototype H), given to 0.1 dB
constexpr double SEAM_GAIN_DB = 6.4, SEAM_TABLE_STEP_DB = 0.05;
// POWER against 640 log10(S / (2^(P-1) P_FS)) (Band monitor, Scale)
constexpr double CONVERSION_DB = 0.04;

std::string hex(uint32_t value) {
  char text[16];
  snprintf(text, sizeof text, "0x%08x", value);
  return text;
}

// READ_DATA of a link slot value: I in 29:15 and Q in 14:0, each sign-extended to 16 bits
uint32_t read_word(uint32_t slot) {
  auto extend = [](uint32_t v) { return uint16_t(int16_t(int32_t((v & 0x7fff) ^ 0x4000) - 0x4000)); };
  return (uint32_t(extend(slot >> 15)) << 16) | extend(slot);
}

}  // namespace

UnitChecks::UnitChecks(QspiHost& host, const Scenario& scenario, Hooks hooks, int64_t core_period,
                       int64_t frame_period)
    : host_(host), scenario_(scenario), hooks_(std::move(hooks)), core_period_(core_period),
      frame_period_(frame_period) {
  snapshot_ = scenario_.snapshot.port >= 0;
  monitor_ = scenario_.monitor_exponent > 0;
  exponent_ = scenario_.monitor_exponent;
}

// Cycle of the units' grid counted from cycle 0 of frame 0, in which time t falls.
int64_t UnitChecks::unit_cycle(int64_t t) const {
  int64_t from = t - hooks_.unit_frame0();
  return from >= 0 ? from / core_period_ : -((core_period_ - 1 - from) / core_period_);
}

// A request is valid at a unit's port in the cycle after the fourth core edge that follows its
// hand-over (the specification, host bus turnaround), one cycle later with a late synchronizer.
int64_t UnitChecks::request_cycle(int64_t handover) const { return unit_cycle(handover) + 4; }

void UnitChecks::expect(uint16_t address, uint32_t mask, uint32_t want, const std::string& kind,
                        const std::string& what) {
  host_.read(address, [this, address, mask, want, kind, what](uint32_t value) {
    if ((value & mask) == want) {
      hooks_.pass(kind);
    } else {
      char text[200];
      snprintf(text, sizeof text, "%s: 0x%04x reads %s, expected %s in %s", what.c_str(), address, hex(value).c_str(),
               hex(want).c_str(), hex(mask).c_str());
      hooks_.fail(kind, text);
    }
  });
}

// Reads an address until the condition holds, with a wait between reads, then goes on.
void UnitChecks::poll(uint16_t address, std::function<bool(uint32_t)> until, int64_t delay, int tries,
                      std::function<void(uint32_t)> then) {
  auto again = std::make_shared<std::function<void(uint32_t)>>();
  auto left = std::make_shared<int>(tries);
  *again = [this, address, until, delay, left, then, again](uint32_t value) {
    if (until(value) || --*left <= 0) {
      then(value);
      // the closure holds itself until the poll ends
      *again = nullptr;
      return;
    }
    QspiHost::Step read{QspiHost::Step::read};
    read.address = address;
    read.done = *again;
    host_.push_front(read);
    if (delay > 0) {
      QspiHost::Step wait{QspiHost::Step::wait};
      wait.delay = delay;
      host_.push_front(wait);
    }
  };
  host_.read(address, *again);
}

// The programmes start after the last switch of the scenario, in whose map the containers
// of unchanged sub-bands are no longer marked new.
void UnitChecks::switch_known(uint32_t switch_frame, int64_t link_frame0) {
  (void)link_frame0;
  // A capture of length 0 starts after the first switch and is ended by the next one, so the
  // host reads its status only once that switch has passed.
  const bool until_switch = snapshot_ && scenario_.snapshot.until_switch;
  if (until_switch && started_) {
    if (first_frame_ != 0 && end_frame_ == 0) {
      end_frame_ = switch_frame;
      hooks_.at(hooks_.unit_frame0() + int64_t(switch_frame + 2) * frame_period_, [this](int64_t) { snapshot_end(); });
    }
    return;
  }
  int commits = 1;
  for (const ReplayLine& line : scenario_.replay.lines) commits += line.command == "commit" ? 1 : 0;
  if (started_ || (!until_switch && ++switches_ < commits)) return;
  started_ = true;
  switch_frame_ = switch_frame;
  // Both programmes begin once the new containers have left their mute.
  int64_t from = hooks_.unit_frame0() + int64_t(switch_frame + das::n_fresh() + 2) * frame_period_;
  if (snapshot_) hooks_.at(from, [this](int64_t) { snapshot_start(); });
  if (monitor_) hooks_.at(from, [this](int64_t t) { monitor_start(t); });
}

// snapshot capture

void UnitChecks::snapshot_start() {
  const SnapshotSpec& spec = scenario_.snapshot;
  first_frame_ = uint64_t(unit_cycle(hooks_.now()) / 32);
  const uint32_t length = spec.until_switch ? 0 : uint32_t(spec.length);
  host_.write(CAPTURE_LENGTH, length);
  expect(CAPTURE_LENGTH, ~0u, length, "capture", "CAPTURE_LENGTH read back");
  uint32_t control = uint32_t(spec.port) | (uint32_t(spec.context) << 8) | CAPTURE_START;
  host_.write(CAPTURE_CONTROL, control, [this](uint32_t) {
    // The start is taken in cycle t of frame F at the unit's port: link frame F + 2 when t = 0,
    // else F + 3.
    int64_t handover = hooks_.now() - 2 * host_.half_period;
    start_frames_.clear();
    for (int64_t cycle = request_cycle(handover); cycle <= request_cycle(handover) + 1; cycle++) {
      uint64_t frame = uint64_t(cycle / 32 + (cycle % 32 == 0 ? 2 : 3));
      if (start_frames_.empty() || start_frames_.back() != frame) start_frames_.push_back(frame);
    }
    printf("  capture start handed over at %lld ps, unit cycle %lld, first link frame %llu%s\n",
           (long long)handover, (long long)request_cycle(handover), (unsigned long long)start_frames_.front(),
           start_frames_.size() > 1 ? " or the next" : "");
  });

  if (spec.until_switch) {
    expect(CAPTURE_STATUS, 0x70, 0, "capture", "CAPTURE_STATUS after the start");
    return;
  }

  // The capture ends by its length.
  poll(CAPTURE_STATUS, [](uint32_t v) { return (v & 3) == STATE_DONE || ((v >> 4) & 7) != 0; }, 2 * US, 400,
       [this](uint32_t status) {
         const SnapshotSpec& spec = scenario_.snapshot;
         if ((status & 0x73) == STATE_DONE) {
           hooks_.pass("capture");
           capture_ended_ = true;
         } else {
           hooks_.fail("capture", "CAPTURE_STATUS " + hex(status) + " at the end of the capture, expected done without "
                                  "error");
         }
         host_.read(CAPTURE_COUNT, [this, spec](uint32_t value) {
           capture_count_ = value;
           if (value == uint32_t(spec.length))
             hooks_.pass("capture");
           else
             hooks_.fail("capture", "CAPTURE_COUNT " + std::to_string(value) + " after a capture of " +
                                        std::to_string(spec.length));
         });
         read_capture_frame();
         host_.call([this, spec]() { snapshot_read_back(spec.length); });
       });
}

void UnitChecks::read_capture_frame() {
  host_.read(CAPTURE_FRAME, [this](uint32_t value) {
    capture_frame_ = value;
    bool good = false;
    for (uint64_t frame : start_frames_) good = good || frame == value;
    if (good)
      hooks_.pass("capture");
    else
      hooks_.fail("capture", "CAPTURE_FRAME " + std::to_string(value) + ", expected " +
                                 std::to_string(start_frames_.empty() ? 0 : start_frames_.front()));
  });
}

// A container marked new in the port ends the capture at the switch frame F, so the record holds
// the k samples of every link frame from CAPTURE_FRAME to F - 1.
void UnitChecks::snapshot_end() {
  end_status_ = STATE_DONE | ERROR_NO_CONTAINER << 4;
  poll(CAPTURE_STATUS, [](uint32_t v) { return (v & 3) == STATE_DONE || (v & 3) == 0; }, 2 * US, 400,
       [this](uint32_t status) {
         if ((status & 0x73) == end_status_) {
           hooks_.pass("capture");
           capture_ended_ = true;
         } else {
           hooks_.fail("capture", "CAPTURE_STATUS " + hex(status) + " after the switch at frame " +
                                      std::to_string(end_frame_) + ", expected done with error no container");
         }
         read_capture_frame();
         host_.read(CAPTURE_COUNT, [this](uint32_t value) {
           capture_count_ = value;
           const int width = scenario_.width_of(scenario_.snapshot.context);
           const int64_t want = int64_t(width) * (int64_t(end_frame_) - int64_t(capture_frame_));
           if (int64_t(value) == want)
             hooks_.pass("capture");
           else
             hooks_.fail("capture", "CAPTURE_COUNT " + std::to_string(value) + " for a capture from link frame " +
                                        std::to_string(capture_frame_) + " ended by the switch at frame " +
                                        std::to_string(end_frame_) + ", expected " + std::to_string(want));
         });
         host_.call([this]() { snapshot_read_back(int(std::min<uint32_t>(capture_count_, 4096))); });
       });
}

// READ_ADDRESS, the ready bit, then every sample through READ_DATA
void UnitChecks::snapshot_read_back(int length) {
  read_length_ = length;
  auto polls = std::make_shared<int>(0);
  host_.write(READ_ADDRESS, 0);
  poll(CAPTURE_STATUS, [polls](uint32_t v) { ++*polls; return (v & READ_READY) != 0; }, 0, 40,
       [this, length, polls](uint32_t status) {
         if (!(status & READ_READY)) {
           hooks_.fail("capture read-back", "read data ready never set after READ_ADDRESS, CAPTURE_STATUS " +
                                                hex(status));
           snapshot_done_ = true;
           return;
         }
         printf("  read data ready at poll %d after READ_ADDRESS\n", *polls);
         read_.clear();
         for (int i = 0; i < length; i++) host_.read(READ_DATA, [this](uint32_t value) { read_.push_back(value); });
         expect(CAPTURE_STATUS, READ_TOO_EARLY | 0x73, end_status_, "capture read-back",
                "CAPTURE_STATUS after the read-back");
         host_.call([this]() { snapshot_reject(); });
       });
}

// A start that must be rejected leaves the record, the count and the frame as they were.
void UnitChecks::snapshot_reject() {
  const SnapshotSpec& spec = scenario_.snapshot;
  if (spec.reject_port < 0) {
    snapshot_done_ = true;
    return;
  }
  uint32_t control = uint32_t(spec.reject_port) | (uint32_t(spec.reject_context) << 8) | CAPTURE_START;
  host_.write(CAPTURE_CONTROL, control);
  expect(CAPTURE_STATUS, 0x73, uint32_t(spec.reject_error) << 4, "capture reject", "CAPTURE_STATUS after the start");
  expect(ALARM, ALARM_CAPTURE, ALARM_CAPTURE, "capture reject", "ALARM after the rejected start");
  expect(CAPTURE_COUNT, ~0u, capture_count_, "capture reject", "CAPTURE_COUNT after the rejected start");
  expect(CAPTURE_FRAME, ~0u, capture_frame_, "capture reject", "CAPTURE_FRAME after the rejected start");
  host_.write(ALARM, ALARM_CAPTURE);
  expect(ALARM, ALARM_CAPTURE, 0, "capture reject", "ALARM after its clear");

  // the first samples again, from the memory the rejected start left alone
  host_.write(READ_ADDRESS, 0);
  poll(CAPTURE_STATUS, [](uint32_t v) { return (v & READ_READY) != 0; }, 0, 40, [this](uint32_t status) {
    if (!(status & READ_READY)) {
      hooks_.fail("capture reject", "read data ready never set after the rejected start");
      snapshot_done_ = true;
      return;
    }
    for (size_t i = 0; i < 8 && i < read_.size(); i++) {
      uint32_t want = read_[i];
      host_.read(READ_DATA, [this, i, want](uint32_t value) {
        if (value == want)
          hooks_.pass("capture reject");
        else
          hooks_.fail("capture reject", "sample " + std::to_string(i) + " reads " + hex(value) +
                                            " after the rejected start, " + hex(want) + " before");
      });
    }
    host_.call([this]() { snapshot_done_ = true; });
  });
}

void UnitChecks::on_sample(int port, const ContainerSample& sample) {
  const SnapshotSpec& spec = scenario_.snapshot;
  if (!snapshot_ || port != spec.port || sample.context != spec.context || !started_ || first_frame_ == 0) return;
  int width = scenario_.width_of(spec.context);
  // a capture of length 0 keeps the container's samples up to the switch that ends it
  uint64_t last = spec.until_switch ? (end_frame_ ? end_frame_ - 1 : first_frame_ + 4096)
                                    : first_frame_ + uint64_t(spec.length / width + 16);
  if (sample.frame < first_frame_ || sample.frame > last) return;
  link_[sample.n] = {sample.frame, sample.value};
}

// band monitor

// The write goes into the middle of a period, so that the period it starts is known from its
// hand-over whatever the exact delay of the units' grid copies.
void UnitChecks::monitor_start(int64_t now) {
  const int64_t period = int64_t(1) << exponent_;
  const int64_t block = (unit_cycle(now) - CHANNEL_DELAY) / 16;
  int64_t target = block + 16;
  if (target % period < 16 || target % period > period - 16) target = (target / period + 1) * period + 16;
  int64_t at = hooks_.unit_frame0() + (16 * target + CHANNEL_DELAY) * core_period_ - US / 2;
  hooks_.at(at, [this, period](int64_t) {
    uint32_t control = MONITOR_ENABLE | uint32_t(exponent_);
    host_.write(MONITOR_CONTROL, control, [this, period](uint32_t) {
      int64_t handover = hooks_.now() - 2 * host_.half_period;
      int64_t position = request_cycle(handover) - CHANNEL_DELAY;
      int64_t offset = position % (16 * period);
      // a few cycles either way must not change the period
      if (offset < 64 || offset > 16 * period - 64)
        hooks_.fail("monitor status", "MONITOR_CONTROL handed over " + std::to_string(offset) +
                                          " cycles into a period, too close to its edge to predict");
      first_period_ = position / (16 * period) + 1;
      printf("  MONITOR_CONTROL handed over at %lld ps, stream position %lld, first period %lld (block %lld)\n",
             (long long)handover, (long long)position, (long long)first_period_, (long long)(first_period_ * period));
    });
    expect(MONITOR_CONTROL, ~0u, control, "monitor status", "MONITOR_CONTROL read back");
    monitor_read(0);
  });
}

// MONITOR_STATUS counts a period, then both bands' POWER registers, then the count again
void UnitChecks::monitor_read(int round) {
  poll(MONITOR_STATUS, [](uint32_t v) { return (v & 0xffff) >= 1 && !(v & MONITOR_FIRST); }, 2 * US, 200,
       [this, round](uint32_t status) {
         if ((status & 0xffff) == 0 || (status & MONITOR_FIRST)) {
           hooks_.fail("monitor status", "MONITOR_STATUS " + hex(status) + ", no period counted");
           monitor_done_ = true;
           return;
         }
         auto values = std::make_shared<std::array<int32_t, 64>>();
         auto upper = std::make_shared<uint32_t>(0);
         for (int i = 0; i < 64; i++)
           host_.read(uint16_t(POWER + i), [values, upper, i](uint32_t value) {
             (*values)[size_t(i)] = int16_t(uint16_t(value));
             *upper |= value >> 16;
           });
         host_.read(MONITOR_STATUS, [this, round, status, values, upper](uint32_t after) {
           if (after != status) {
             if (round < 3) {
               monitor_read(round + 1);
             } else {
               hooks_.fail("monitor status", "MONITOR_STATUS moved during every read of the POWER registers");
               monitor_done_ = true;
             }
             return;
           }
           if (*upper)
             hooks_.fail("monitor power", "POWER registers read nonzero bits above bit 15");
           count_ = status & 0xffff;
           power_ = *values;
           power_read_ = true;
           monitor_done_ = true;
           hooks_.pass("monitor status");
           printf("  POWER registers read with MONITOR_STATUS %s\n", hex(status).c_str());
         });
       });
}

// Lane 0 carries channel 0 and the odd channels, lane 1 channel 31 and the even channels, and
// the monitor takes lane 0 of even blocks and lane 1 of odd ones.
void UnitChecks::on_model_frame(uint64_t frame, const das::Model& model) {
  if (!monitor_) return;
  for (int half = 0; half < 2; half++) {
    const int64_t block = int64_t(2 * frame) + half;
    auto& sums = sums_[block >> exponent_];
    for (int band = 0; band < 2; band++) {
      const das::cplx* values = model.channels(band, half);
      for (int i = 0; i < 16; i++) {
        int channel = half == 0 ? (i == 0 ? 0 : 2 * i - 1) : (i == 0 ? 31 : 2 * i);
        const das::cplx& x = values[channel];
        sums[size_t(band)][size_t(channel)] += uint64_t(int64_t(x.re) * x.re + int64_t(x.im) * x.im);
      }
    }
    model_blocks_ = uint64_t(block + 1);
  }
}

void UnitChecks::model_restarted() {
  sums_.clear();
  model_blocks_ = 0;
}

void UnitChecks::monitor_compare() {
  if (!power_read_ || first_period_ < 0) {
    hooks_.fail("monitor power", "the POWER registers were not read");
    return;
  }
  const int64_t period = first_period_ + int64_t(count_) - 1;
  const int64_t length = int64_t(1) << exponent_;
  // the model starts with an empty filter history, 14 blocks long
  if (period * length < 16) {
    hooks_.fail("monitor power", "period " + std::to_string(period) + " starts inside the model's filter fill");
    return;
  }
  if (int64_t(model_blocks_) < (period + 1) * length || !sums_.count(period)) {
    hooks_.fail("monitor power", "the model did not reach the end of period " + std::to_string(period));
    return;
  }
  const auto& sums = sums_.at(period);
  int bad = 0;
  for (int band = 0; band < 2; band++)
    for (int c = 0; c < 32; c++) {
      int32_t want = das::monitor_power(sums[size_t(band)][size_t(c)], exponent_);
      int32_t got = power_[size_t(32 * band + c)];
      if (got == want) {
        hooks_.pass("monitor power");
      } else {
        bad++;
        hooks_.fail("monitor power", "band " + std::to_string(band) + " channel " + std::to_string(c) + " reads " +
                                         std::to_string(got) + ", model " + std::to_string(want) + " in period " +
                                         std::to_string(period));
      }
    }
  printf("  period %lld of 2^%d blocks: %d of 64 POWER values differ from the model\n", (long long)period, exponent_,
         bad);

  // Tones at a channel centre read their level, tones on a seam their level plus H at the seam
  // in both channels. Channels 0 and 31 also carry the image of a real tone and are left out.
  const double spacing = 3.75e6;
  for (const ToneSpec& tone : scenario_.tones) {
    double position = tone.frequency / spacing;
    std::vector<int> channels;
    double want_db = tone.level, within = CONVERSION_DB;
    if (std::fabs(position - std::round(position)) < 1e-9) {
      int seam = int(std::lround(position));
      channels = {seam - 1, seam};
      want_db += SEAM_GAIN_DB;
      within += SEAM_TABLE_STEP_DB;
    } else if (std::fabs(position - 0.5 - std::round(position - 0.5)) < 1e-9) {
      channels = {int(std::lround(position - 0.5))};
    }
    for (int c : channels) {
      if (c < 1 || c > 30) continue;
      double got = power_[size_t(32 * tone.band + c)] / 64.0;
      char text[160];
      snprintf(text, sizeof text, "band %d channel %d reads %.3f dB for a tone of %.2f dBFS at %.4f MHz, expected %.3f",
               tone.band, c, got, tone.level, tone.frequency / 1e6, want_db);
      printf("  %s\n", text);
      if (std::fabs(got - want_db) <= within)
        hooks_.pass("monitor level");
      else
        hooks_.fail("monitor level", text);
    }
  }
}

void UnitChecks::finish() {
  if (monitor_) {
    if (!monitor_done_) hooks_.fail("monitor status", "the monitor programme did not end");
    monitor_compare();
  }
  if (!snapshot_) return;
  const SnapshotSpec& spec = scenario_.snapshot;
  if (!snapshot_done_) hooks_.fail("capture", "the capture programme did not end");
  if (spec.until_switch && !end_frame_) hooks_.fail("capture", "no plan switch came after the capture start");
  const int length = read_length_;
  if (!capture_ended_ || !length || int(read_.size()) != length) {
    hooks_.fail("capture samples", std::to_string(read_.size()) + " samples read back of " + std::to_string(length));
    return;
  }

  // sample i of the record is sample i of the container from CAPTURE_FRAME on
  int64_t first = INT64_MIN;
  for (const auto& [n, slot] : link_)
    if (slot.first == capture_frame_) {
      first = n;
      break;
    }
  if (first == INT64_MIN) {
    hooks_.fail("capture samples", "the remote depacker gave no sample of link frame " + std::to_string(capture_frame_));
    return;
  }
  int bad = 0;
  for (int i = 0; i < length; i++) {
    auto it = link_.find(first + i);
    if (it == link_.end()) {
      hooks_.fail("capture samples", "sample " + std::to_string(i) + " of the record has no link sample");
      bad++;
      continue;
    }
    uint32_t want = read_word(it->second.second);
    if (read_[size_t(i)] == want) {
      hooks_.pass("capture samples");
    } else {
      bad++;
      hooks_.fail("capture samples", "sample " + std::to_string(i) + " reads " + hex(read_[size_t(i)]) + ", link frame " +
                                         std::to_string(it->second.first) + " carries " + hex(want));
    }
  }
  printf("  capture of %d samples from link frame %u: %d differ from the link\n", length, capture_frame_, bad);
}

}  // namespace tb
