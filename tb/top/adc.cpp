// ADC models: band stimulus and the serialized pins of one converter
#include "adc.h"

#include <algorithm>
#include <cmath>

namespace tb {

uint64_t mix64(uint64_t x) {
  x += 0x9e3779b97f4a7c15ull;
  x = (x ^ (x >> 30)) * 0xbf58476d1ce4e5b9ull;
  x = (x ^ (x >> 27)) * 0x94d049bb133111ebull;
  return x ^ (x >> 31);
}

static double unit(uint64_t key) { return double(mix64(key) >> 11) / double(1ull << 53); }

void BandSignal::add_tone(double frequency, double level_db, double phase) {
  components_.push_back({frequency, ADC_FULL_SCALE * std::pow(10.0, level_db / 20.0), phase});
  cache_.clear();
}

// A carrier is a comb of tones with random phases, one per 50 kHz, which is noise-like
// to every channel and band-limited by construction.
void BandSignal::add_carrier(double centre, double width, double level_db, uint64_t seed) {
  int count = std::max(8, int(width / 50e3));
  double amplitude = ADC_FULL_SCALE * std::pow(10.0, level_db / 20.0) / std::sqrt(double(count));
  for (int i = 0; i < count; i++) {
    double offset = (i + unit(seed * 7919 + 2 * i)) / count - 0.5;
    components_.push_back({centre + offset * width, amplitude, 2 * M_PI * unit(seed * 7919 + 2 * i + 1)});
  }
  cache_.clear();
}

int16_t BandSignal::sample(int64_t s) {
  if (s < 0) return 0;
  while (int64_t(cache_.size()) <= s) {
    int64_t n = int64_t(cache_.size());
    double value = 0;
    for (const Component& c : components_) {
      // reduce the phase in integer cycles first so that long runs keep full precision
      double cycles = c.frequency / SAMPLE_RATE * double(n);
      cycles -= std::floor(cycles);
      value += c.amplitude * std::cos(2 * M_PI * cycles + c.phase);
    }
    if (dither_) value += double(int64_t(mix64(seed_ ^ (uint64_t(n) << 1)) % uint64_t(2 * dither_ + 1)) - dither_);
    long rounded = std::lround(value);
    if (rounded > ADC_FULL_SCALE) { rounded = ADC_FULL_SCALE; clipped_++; }
    if (rounded < -ADC_FULL_SCALE - 1) { rounded = -ADC_FULL_SCALE - 1; clipped_++; }
    cache_.push_back(int16_t(rounded));
  }
  return cache_[size_t(s)];
}

// pins
AdcPins::AdcPins() {
  for (int d = 0; d < ADC_LANES; d++) {
    lane_bit[d][0] = 2 * d + 1;
    lane_bit[d][1] = 2 * d;
  }
}

int64_t AdcPins::drift_offset(int64_t half_index) const {
  int64_t offset = 0;
  if (drift_amplitude && drift_period) {
    int64_t t = half_index * half_period;
    int64_t position = ((t % drift_period) + drift_period) % drift_period;
    int64_t quarter = drift_period / 4;
    // triangle: 0 -> +A -> 0 -> -A -> 0
    if (position < quarter)
      offset = drift_amplitude * position / quarter;
    else if (position < 3 * quarter)
      offset = drift_amplitude - drift_amplitude * (position - quarter) / quarter;
    else
      offset = -drift_amplitude + drift_amplitude * (position - 3 * quarter) / quarter;
  }
  if (ramp_size && ramp_to > ramp_from) {
    int64_t nominal = phase + half_index * half_period;
    if (nominal >= ramp_to)
      offset += ramp_size;
    else if (nominal > ramp_from)
      offset += int64_t(double(ramp_size) * double(nominal - ramp_from) / double(ramp_to - ramp_from));
  }
  return offset;
}

int64_t AdcPins::phase_offset(int64_t half_index) const {
  int64_t offset = drift_offset(half_index);
  int64_t nominal = phase + half_index * half_period;
  for (const Outage& outage : outages)
    if (nominal >= outage.to) offset += outage.phase_step;
  return offset;
}

int64_t AdcPins::edge_time(int64_t half_index) const {
  return phase + half_index * half_period + phase_offset(half_index);
}

int64_t AdcPins::sample_at(int64_t t) const {
  int64_t s = (t - phase) / (2 * half_period) + 2;
  while (sample_time(s) > t) s--;
  return s;
}

bool AdcPins::clock_running(int64_t t) const {
  for (const Outage& outage : outages)
    if (t >= outage.from && t < outage.to) return false;
  return true;
}

bool AdcPins::in_pattern(int64_t t) const {
  for (const auto& window : pattern_windows)
    if (t >= window.first && t < window.second) return true;
  return false;
}

uint16_t AdcPins::lane_word(int64_t s) const {
  int64_t t = sample_time(s);
  if (in_pattern(t)) return pattern_words[((s % 2) + 2) % 2];
  return uint16_t(signal ? signal->sample(s) : 0) & 0x3fff;
}

void AdcPins::generate(int64_t horizon) {
  int64_t lead = std::min<int64_t>(0, data_delay);
  int64_t low_skew = 0;
  for (int d = 0; d < ADC_LANES; d++) low_skew = std::min(low_skew, skew[d]);
  lead += low_skew;

  for (;;) {
    int64_t h = next_half_;
    int64_t clock_edge = edge_time(h);
    if (clock_edge + lead > horizon) break;
    next_half_++;
    if (!clock_running(clock_edge)) continue;

    uint8_t level = (h & 1) ? 0 : 1;
    if (level != last_[ADC_LANES]) {
      pin[ADC_LANES].push_back({clock_edge, level});
      last_[ADC_LANES] = level;
    }

    int64_t s = (h >= 0) ? h / 2 : -((1 - h) / 2);
    uint16_t word = lane_word(s);
    bool corrupt = corrupt_lane >= 0 && in_pattern(clock_edge) && clock_edge >= corrupt_from &&
                   clock_edge < corrupt_to;
    for (int d = 0; d < ADC_LANES; d++) {
      uint8_t bit = (word >> lane_bit[d][h & 1]) & 1;
      if (corrupt && d == corrupt_lane) bit = uint8_t(mix64(uint64_t(h) * 31 + 7) & 1);
      if (bit == last_[d]) continue;
      pin[d].push_back({clock_edge + data_delay + skew[d], bit});
      last_[d] = bit;
    }
  }
}

}  // namespace tb
