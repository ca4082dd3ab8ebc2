// Scenario files of the top-level testbench
#pragma once
#include <cstdint>
#include <set>
#include <string>
#include <vector>

#include "replay.h"

namespace tb {

struct SubbandSpec {
  int band, index, first, width;
  int context() const { return 8 * band + index; }
};

struct ContainerSpec {
  int port, context;
};

struct ToneSpec {
  int band;
  double frequency, level;
};

struct CarrierSpec {
  int band;
  double centre, width, level;
};

struct OutageSpec {
  int from_frame, frames;
  int64_t phase_step;
};

struct AdcSpec {
  int64_t phase = 0;
  int64_t data_delay = 0;  // data edges after the clock edge of the same bit, ps
  int64_t skew[7] = {};
  int64_t drift_amplitude = 0;
  double drift_period_us = 0;
  int64_t ramp_size = 0;   // ps, from link frame ramp_frame of the first alignment over ramp_frames
  int ramp_frame = 0, ramp_frames = 0;
  std::vector<OutageSpec> outages;
  int corrupt_lane = -1;   // corrupted while the first training runs
};

struct PpsSpec {
  int offset = 40;             // PPS_OFFSET, core cycles
  int period_frames = 0;       // 0: one pulse only
  int pulses = 1;
  std::vector<int> jitter;     // core cycles per pulse, repeated
  std::set<int> missing;       // pulse numbers left out
  int rewrite_pulse = -1;      // a new PPS_OFFSET is written before this pulse
  int rewrite_value = 0;
  int realign_pulse = -1;      // a realign request is written before this pulse
  int second = 0;              // core cycles per second of a short-second build, 0 for the real one
};

struct SnapshotSpec {
  int port = -1, context = 0, length = 0;   // the capture, read back whole
  bool until_switch = false;   // length 0 from the first switch on, ended by the next switch
  int reject_port = -1, reject_context = 0, reject_error = 0;   // a start that must be rejected
};

struct ResetSpec {
  std::string domain;   // board, core, adc0, adc1, host
  int at_frame;
  int cycles;
  bool access_after;    // a register access lands in the first core cycle after the release
  bool reads = false;   // the host reads ID through the reset, every read judged
  bool commit = false;  // a PLAN_COMMIT in the reset, then ID polled and PLAN_STATUS read
};

struct Scenario {
  std::string name;
  std::string file;
  int frames = 96;        // link frames after alignment
  uint64_t seed = 1;
  std::vector<SubbandSpec> subbands;
  std::vector<ContainerSpec> containers;
  std::vector<ToneSpec> tones;
  std::vector<CarrierSpec> carriers;
  AdcSpec adc[2];
  PpsSpec pps;
  std::vector<ResetSpec> resets;
  ReplayScript replay;           // plan lines, or a whole protocol scenario
  bool protocol = false;         // a protocol scenario: no plan before the lines
  int host_delay_us = 0;         // the host waits this long after a reset before it programs
  bool expect_failure = false;
  bool random_start = false;     // run twice from different random power-up states   // the checks must catch a planted fault
  int tamper_frame = -1, tamper_word = 0, tamper_bit = 0;
  int expect_pps_cycles = -1;    // PPS edge to link frame 0 on the pins, in core cycles
  int expect_phase[2] = {-1, -1};  // phase reading of each ADC when a board or core reset begins
  bool register_test = false;    // every system register through the pins, and ADC_STATE in clock losses
  SnapshotSpec snapshot;
  int monitor_exponent = 0;      // band monitor period 2^P blocks, 0 for no monitor check

  int width_of(int context) const;
  int band_of(int context) const { return context / 8; }
};

// Returns an empty string on success, otherwise "file:line: fault".
std::string load_scenario(const std::string& path, Scenario& scenario);
std::string check_scenario(const Scenario& scenario);

}  // namespace tb
