// ADC models: band stimulus and the serialized pins of one converter
#pragma once
#include <cstdint>
#include <deque>
#include <string>
#include <vector>

namespace tb {

constexpr double SAMPLE_RATE = 240e6;
constexpr double CHANNEL_SPACING = 3.75e6;
constexpr int ADC_LANES = 7;
constexpr int ADC_FULL_SCALE = 8191;

// Real IF of one band, sample by sample, made of tones, noise carriers and dither
class BandSignal {
 public:
  void add_tone(double frequency, double level_db, double phase = 0.0);
  void add_carrier(double centre, double width, double level_db, uint64_t seed);
  void set_dither(int lsb) { dither_ = lsb; }
  void set_seed(uint64_t seed) { seed_ = seed; }
  int16_t sample(int64_t s);
  int clipped() const { return clipped_; }

 private:
  struct Component {
    double frequency, amplitude, phase;
  };
  std::vector<Component> components_;
  std::vector<int16_t> cache_;
  int dither_ = 2;
  uint64_t seed_ = 1;
  int clipped_ = 0;
};

uint64_t mix64(uint64_t x);

struct PinEdge {
  int64_t time;
  uint8_t value;
};

// One converter's clock pair and 7 data pairs on the pins
class AdcPins {
 public:
  struct Outage {
    int64_t from, to;    // pin time, ps
    int64_t phase_step;  // clock phase after the return, relative to before
  };

  int64_t half_period = 2083;           // ps, 240 MHz clock
  int64_t phase = 0;                    // rising edge of sample 0
  int64_t data_delay = -1041;           // data edges relative to the clock edge of the same bit
  int64_t skew[ADC_LANES] = {};         // per lane, added to data_delay
  int64_t drift_amplitude = 0;          // ps, triangular wander of the clock phase
  int64_t drift_period = 0;             // ps
  int64_t ramp_size = 0;                // ps, phase moved linearly from ramp_from to ramp_to, then kept
  int64_t ramp_from = 0, ramp_to = 0;   // pin time, ps
  std::vector<Outage> outages;
  std::vector<std::pair<int64_t, int64_t>> pattern_windows;  // test pattern instead of samples
  uint16_t pattern_words[2] = {0x2aaa, 0x0000};  // user pattern of doc/capture.rst
  int corrupt_lane = -1;                // lane that is inverted while pattern is on
  int64_t corrupt_from = 0, corrupt_to = 0;
  BandSignal* signal = nullptr;

  // first half of each sample carries bit lane_bit[d][0] on pair d, second half lane_bit[d][1]
  int lane_bit[ADC_LANES][2];

  AdcPins();
  // Edges of pair p (0..6 data, 7 clock) up to the horizon, in time order.
  void generate(int64_t horizon);
  std::deque<PinEdge> pin[ADC_LANES + 1];

  // Rising edge time of sample s, and the sample whose rising edge is last at or before t.
  int64_t edge_time(int64_t half_index) const;
  int64_t sample_time(int64_t s) const { return edge_time(2 * s); }
  // the part of an edge's phase offset that comes from the wander and the ramp, not the outages
  int64_t drift_offset(int64_t half_index) const;
  int64_t sample_at(int64_t t) const;
  uint16_t lane_word(int64_t s) const;
  bool clock_running(int64_t t) const;

 private:
  int64_t phase_offset(int64_t half_index) const;
  int64_t next_half_ = -4;
  uint8_t last_[ADC_LANES + 1] = {};
  bool in_pattern(int64_t t) const;
};

}  // namespace tb
