// Self-test of the testbench models: link framer into depacker, ADC serializer into a
// reference deserializer, and the scenario files
#include <algorithm>
#include <stdexcept>
#include <cstdio>
#include <cstring>
#include <dirent.h>
#include <map>
#include <string>
#include <vector>

#include "adc.h"
#include "das_model.h"
#include "link.h"
#include "replay.h"
#include "scenario.h"

using namespace tb;

static int passed = 0, failed = 0;

static void check(bool ok, const std::string& name) {
  printf("%s %s\n", ok ? "PASS" : "FAIL", name.c_str());
  (ok ? passed : failed)++;
}

// CRC

static uint16_t crc_bytes(const char* text) {
  uint16_t crc = 0xffff;
  for (const char* p = text; *p; p++) {
    crc ^= uint16_t(uint8_t(*p) << 8);
    for (int b = 0; b < 8; b++) crc = (crc & 0x8000) ? uint16_t((crc << 1) ^ 0x1021) : uint16_t(crc << 1);
  }
  return crc;
}

static void test_crc() {
  check(crc_bytes("123456789") == 0x29b1, "crc: CRC-16/CCITT-FALSE check value");
  uint16_t words[4] = {0x3132, 0x3334, 0x3536, 0x3738};
  check(crc16_ccitt(words, 4) == crc_bytes("12345678"), "crc: word order matches byte order");
}

// message channel

static MapMessage random_message(uint64_t key) {
  MapMessage message;
  message.type = int(mix64(key) & 1);
  message.map.version = int(mix64(key + 1) & 3);
  message.left = message.type ? int(mix64(key + 2) & 0xff) : 0;
  message.switch_frame = uint16_t(mix64(key + 3));
  for (int s = 0; s < FRAME_SLOTS; s++) {
    message.map.valid[s] = mix64(key + 10 + s) & 1;
    message.map.context[s] = message.map.valid[s] ? int(mix64(key + 30 + s) & 15) : 0;
  }
  message.map.fresh = uint16_t(mix64(key + 4));
  return message;
}

static void test_messages() {
  int round_trip = 0, caught = 0, flips = 0;
  for (int trial = 0; trial < 200; trial++) {
    MapMessage sent = random_message(uint64_t(trial) * 101);
    Message words = build_message(sent);
    MapMessage got;
    if (parse_message(words, got).empty() && got.map == sent.map && got.type == sent.type &&
        got.left == sent.left && got.switch_frame == sent.switch_frame)
      round_trip++;
    for (int bit = 0; bit < 256; bit += 7) {
      Message bad = words;
      bad[bit / 16] ^= uint16_t(1u << (bit % 16));
      flips++;
      if (!parse_message(bad, got).empty()) caught++;
    }
  }
  check(round_trip == 200, "message: 200 random maps survive build and parse");
  check(caught == flips, "message: every single-bit error is rejected");
}

// link loopback

struct LinkBench {
  // slot map of the port and a sample value that depends only on (context, n)
  SlotMap map;
  int first_frame = 0;
  int latency = das::L_LINK;
  std::map<uint32_t, Frame> sent;
  uint32_t last_sent[256] = {};
  int flip_frame = -1, flip_word = 0, flip_bit = 0;

  static uint32_t value(int context, int64_t n) {
    return uint32_t(mix64(uint64_t(context) * 1000003 + uint64_t(n)) & 0x3fffffff);
  }

  Frame make(uint32_t number) {
    Frame frame{};
    frame[0] = uint16_t((SYNC_CODE << 10) | (map.version << 8) | (number & 0xff));
    MapMessage message;
    message.map = map;
    message.switch_frame = 0;
    frame[1] = build_message(message)[number & 15];
    int64_t f = int64_t(number) - latency;
    std::map<int, int> first;
    for (int s = FRAME_SLOTS - 1; s >= 0; s--)
      if (map.valid[s]) first[map.context[s]] = s;
    std::map<int, int> width;
    for (int s = 0; s < FRAME_SLOTS; s++)
      if (map.valid[s]) width[map.context[s]]++;
    for (int s = 0; s < FRAME_SLOTS; s++) {
      if (!map.valid[s] || f < 0) continue;
      int c = map.context[s];
      put_slot(frame, s, value(c, int64_t(width[c]) * f + s - first[c]));
    }
    sent[number] = frame;
    last_sent[number & 0xff] = number;
    if (int(number) == flip_frame) frame[flip_word] ^= uint16_t(1u << flip_bit);
    return frame;
  }
};

struct LinkResult {
  int frames = 0, mismatched = 0, samples = 0, wrong = 0, gaps = 0, errors = 0, locks = 0, version_mutes = 0;
  int64_t margin = 0;
  uint64_t clock_faults = 0;
};

// Frames go out on the pins with an edge-aligned forwarded clock. The receiver joins at an
// arbitrary bit; an optional jump in the frame numbers stands for a restart of the link.
static LinkResult run_link(LinkBench& bench, int frames, int join_bit, int jump_at = -1, int jump_to = 0) {
  LinkResult result;
  Depacker depacker(0);
  Remote remote(0);
  LinkReceiver receiver;
  receiver.depacker = &depacker;
  std::map<int, int64_t> next_n;
  depacker.on_frame = [&](const ReceivedFrame& frame) {
    result.frames++;
    auto it = bench.sent.find(uint32_t(frame.number));
    if (it == bench.sent.end() || it->second != frame.words) result.mismatched++;
    remote.frame(frame.words, frame.number, frame.start_time);
  };
  remote.on_frame = [&](const RemoteFrame& frame) {
    if (frame.why.find("control word 0") != std::string::npos) result.version_mutes++;
  };
  remote.on_error = [&](const std::string&) { result.errors++; };
  remote.on_sample = [&](const ContainerSample& sample) {
    result.samples++;
    if (sample.value != LinkBench::value(sample.context, sample.n)) result.wrong++;
    auto it = next_n.find(sample.context);
    if (it != next_n.end() && it->second != sample.n) result.gaps++;
    next_n[sample.context] = sample.n + 1;
  };
  depacker.on_error = [&](const std::string&) { result.errors++; };
  depacker.on_event = [&](const std::string& text) {
    if (text.find("frame sync at") != std::string::npos) {
      result.locks++;
      next_n.clear();
    }
    if (text.find("lost") != std::string::npos) remote.restart();
  };
  receiver.on_error = [&](const std::string&) { result.errors++; };
  depacker.resolve_number = [&](uint64_t low, uint64_t, int64_t) { return uint64_t(bench.last_sent[low]); };

  SpecFramer framer;
  const int64_t bit = receiver.bit_time;
  int64_t t = 1000;
  bool clock = false;
  uint8_t data = 0;
  int bit_count = 0;
  uint32_t number = uint32_t(bench.first_frame);
  for (int f = 0; f < frames; f++, number++) {
    if (f == jump_at) number = uint32_t(jump_to);
    Frame frame = bench.make(number);
    for (int w = 0; w < FRAME_WORDS; w++) {
      uint8_t nibbles[4];
      framer.word_nibbles(frame, w, nibbles);
      for (int b = 0; b < 4; b++, bit_count++, t += bit) {
        // the pins change together with the clock, and the receiver samples half a bit later
        while (receiver.next_sample() <= t) receiver.sample(receiver.next_sample(), data);
        clock = !clock;
        if (nibbles[b] != data) receiver.data_edge(t);
        data = nibbles[b];
        if (bit_count >= join_bit) receiver.clock_edge(t);
      }
    }
  }
  while (receiver.next_sample() <= t) receiver.sample(receiver.next_sample(), data);
  result.margin = receiver.worst_margin();
  result.clock_faults = receiver.clock_faults();
  return result;
}

static SlotMap three_containers() {
  SlotMap map;
  map.version = 2;
  // k = 3 at slot 0, k = 4 at slots 5..8 and k = 6 at slots 10..15
  for (int s = 0; s < 3; s++) map.valid[s] = true, map.context[s] = 1;
  for (int s = 5; s < 9; s++) map.valid[s] = true, map.context[s] = 9;
  for (int s = 10; s < 16; s++) map.valid[s] = true, map.context[s] = 14;
  return map;
}

static void test_link() {
  LinkBench bench;
  bench.map = three_containers();
  bench.first_frame = 250;  // crosses the 8-bit wrap
  LinkResult r = run_link(bench, 120, 777);
  check(r.locks == 1 && r.frames >= 110 && r.mismatched == 0, "link: depacker locks and every frame is exact");
  check(r.samples > 0 && r.wrong == 0 && r.gaps == 0, "link: containers of k = 3, 4 and 6 extracted in order");
  check(r.errors == 0 && r.clock_faults == 0, "link: no protocol or clock fault");
  check(r.margin >= 1000, "link: sampling half a bit from the data edges");

  // joining at 15 different bit times
  int good = 0;
  for (int join = 0; join < 128; join += 9) {
    LinkBench b;
    b.map = three_containers();
    LinkResult q = run_link(b, 40, join * 4 + 1);
    if (q.locks == 1 && q.mismatched == 0 && q.wrong == 0 && q.errors == 0) good++;
  }
  check(good == 15, "link: lock from 15 different join points");

  // full port of one k = 16 container, and one-slot containers
  LinkBench full;
  for (int s = 0; s < 16; s++) full.map.valid[s] = true, full.map.context[s] = 12;
  r = run_link(full, 60, 5);
  check(r.wrong == 0 && r.gaps == 0 && r.samples > 0 && r.errors == 0, "link: a port full of one k = 16 container");
  LinkBench ones;
  for (int s = 0; s < 16; s++) ones.map.valid[s] = true, ones.map.context[s] = s;
  r = run_link(ones, 60, 5);
  check(r.wrong == 0 && r.gaps == 0 && r.samples > 0 && r.errors == 0, "link: sixteen k = 1 containers");

  // restart of the frame numbers, as after a core reset
  LinkBench restart;
  restart.map = three_containers();
  restart.first_frame = 100;
  r = run_link(restart, 90, 3, 50, 0);
  check(r.locks == 2 && r.mismatched == 0, "link: relock after the frame numbers restart");

  // planted faults must be seen
  LinkBench slot_flip;
  slot_flip.map = three_containers();
  slot_flip.flip_frame = 40;
  slot_flip.flip_word = 12;
  slot_flip.flip_bit = 4;
  r = run_link(slot_flip, 60, 3);
  check(r.mismatched == 1 && r.wrong == 1, "link: a flipped slot bit is caught");

  LinkBench message_flip;
  message_flip.map = three_containers();
  message_flip.flip_frame = 37;
  message_flip.flip_word = 1;
  message_flip.flip_bit = 11;
  r = run_link(message_flip, 60, 3);
  check(r.mismatched == 1 && r.errors == 1, "link: a flipped message bit fails the CRC");

  LinkBench sync_flip;
  sync_flip.map = three_containers();
  sync_flip.flip_frame = 25;
  sync_flip.flip_word = 0;
  sync_flip.flip_bit = 13;
  r = run_link(sync_flip, 60, 3);
  check(r.locks == 2, "link: a broken frame sync drops and regains lock");

  LinkBench version;
  version.map = three_containers();
  version.flip_frame = 40;
  version.flip_word = 0;
  version.flip_bit = 9;
  r = run_link(version, 60, 3);
  check(r.version_mutes == 1 && r.errors == 0, "link: a wrong map version in control word 0 mutes that frame");
}

// ADC loopback into a reference deserializer with lane training

struct PinTrace {
  std::vector<PinEdge> edges;
  uint8_t at(int64_t t) const {
    auto it = std::upper_bound(edges.begin(), edges.end(), t,
                               [](int64_t time, const PinEdge& e) { return time < e.time; });
    return it == edges.begin() ? 0 : (it - 1)->value;
  }
};

struct AdcLoop {
  AdcPins pins;
  BandSignal signal;
  PinTrace trace[ADC_LANES + 1];

  void run(int64_t until) {
    pins.signal = &signal;
    pins.generate(until);
    for (int p = 0; p <= ADC_LANES; p++) {
      for (const PinEdge& e : pins.pin[p]) trace[p].edges.push_back(e);
      pins.pin[p].clear();
    }
  }

  // clock edges in [from, to)
  std::vector<std::pair<int64_t, uint8_t>> clock_edges(int64_t from, int64_t to) const {
    std::vector<std::pair<int64_t, uint8_t>> edges;
    for (const PinEdge& e : trace[ADC_LANES].edges)
      if (e.time >= from && e.time < to) edges.push_back({e.time, e.value});
    return edges;
  }
};

// One lane's bit pair of sample s at sampling delay `delay` after its two clock edges.
static int lane_pair(const AdcLoop& loop, int lane, int64_t rise, int64_t fall, int64_t delay) {
  return (loop.trace[lane].at(rise + delay) << 1) | loop.trace[lane].at(fall + delay);
}

static uint16_t expected_pair(const AdcPins& pins, uint16_t word, int lane) {
  return uint16_t((((word >> pins.lane_bit[lane][0]) & 1) << 1) | ((word >> pins.lane_bit[lane][1]) & 1));
}

// Training: per lane, the widest run of delays that reproduces the pattern is found and its
// centre is kept. Returns the delays, or an empty vector when a lane has no window.
static std::vector<int64_t> train(const AdcLoop& loop, int64_t from, int64_t to) {
  std::vector<int64_t> chosen;
  auto edges = loop.clock_edges(from, to);
  const int64_t step = 65;
  for (int lane = 0; lane < ADC_LANES; lane++) {
    int best_start = 0, best_length = 0, start = 0, length = 0;
    std::vector<int64_t> delays;
    for (int64_t d = -2000; d <= 2000; d += step) delays.push_back(d);
    for (size_t i = 0; i < delays.size(); i++) {
      bool ok = true;
      int checked = 0;
      for (size_t e = 0; e + 1 < edges.size() && checked < 64; e++) {
        if (edges[e].second != 1) continue;
        int64_t s = loop.pins.sample_at(edges[e].first);
        uint16_t want = expected_pair(loop.pins, loop.pins.pattern_words[s & 1], lane);
        if (lane_pair(loop, lane, edges[e].first, edges[e + 1].first, delays[i]) != want) ok = false;
        checked++;
      }
      if (ok) {
        if (!length) start = int(i);
        length++;
        if (length > best_length) best_length = length, best_start = start;
      } else {
        length = 0;
      }
    }
    if (best_length < 3) return {};
    chosen.push_back(delays[size_t(best_start + best_length / 2)]);
  }
  return chosen;
}

static int compare_samples(AdcLoop& loop, const std::vector<int64_t>& delay, int64_t from, int64_t to) {
  int wrong = 0;
  auto edges = loop.clock_edges(from, to);
  for (size_t e = 0; e + 1 < edges.size(); e++) {
    if (edges[e].second != 1) continue;
    int64_t s = loop.pins.sample_at(edges[e].first);
    uint16_t word = 0;
    for (int lane = 0; lane < ADC_LANES; lane++) {
      int pair = lane_pair(loop, lane, edges[e].first, edges[e + 1].first, delay[size_t(lane)]);
      word |= uint16_t(((pair >> 1) & 1) << loop.pins.lane_bit[lane][0]);
      word |= uint16_t((pair & 1) << loop.pins.lane_bit[lane][1]);
    }
    if (word != (uint16_t(loop.signal.sample(s)) & 0x3fff)) wrong++;
  }
  return wrong;
}

static void test_adc() {
  const int64_t us = 1000000;

  // skewed lanes, trained on the pattern, then a tone and a carrier
  AdcLoop loop;
  loop.pins.phase = 1234;
  const int64_t skews[ADC_LANES] = {0, 300, -450, 700, -800, 150, 900};
  for (int d = 0; d < ADC_LANES; d++) loop.pins.skew[d] = skews[d];
  loop.pins.pattern_windows.push_back({0, 2 * us});
  loop.signal.add_tone(18.75e6, -6);
  loop.signal.add_carrier(50e6, 10e6, -12, 5);
  loop.run(6 * us);
  auto delay = train(loop, 200000, 2 * us - 10000);
  check(delay.size() == ADC_LANES, "adc: every lane trains on the test pattern with skew up to 900 ps");
  bool follows = true;
  for (int d = 0; d < ADC_LANES && delay.size() == ADC_LANES; d++)
    follows = follows && std::abs((delay[size_t(d)] - skews[d])) <= 200;
  check(follows, "adc: trained delays follow the lane skews");
  if (delay.size() == ADC_LANES)
    check(compare_samples(loop, delay, 2 * us + 10000, 6 * us) == 0, "adc: samples recovered exactly after training");
  check(loop.signal.clipped() == 0, "adc: stimulus within full scale");

  // a corrupted lane fails the first training and passes a second one
  AdcLoop corrupt;
  corrupt.pins.corrupt_lane = 3;
  corrupt.pins.corrupt_from = 0;
  corrupt.pins.corrupt_to = 1 * us;
  corrupt.pins.pattern_windows.push_back({0, 2 * us});
  corrupt.run(3 * us);
  check(train(corrupt, 100000, 1 * us - 10000).empty(), "adc: a corrupted lane has no training window");
  check(train(corrupt, 1 * us + 10000, 2 * us - 10000).size() == ADC_LANES, "adc: training passes once the lane is clean");

  // slow phase drift: sampling on the ADC clock follows it
  AdcLoop drift;
  drift.pins.drift_amplitude = 1500;
  drift.pins.drift_period = 20 * us;
  drift.signal.add_carrier(80e6, 20e6, -10, 9);
  drift.run(20 * us);
  std::vector<int64_t> centre(ADC_LANES, 0);
  check(compare_samples(drift, centre, 10000, 20 * us) == 0, "adc: samples exact under a drifting clock phase");
  int64_t widest = 0;
  for (int64_t h = 0; h < 9000; h++) {
    int64_t gap = drift.pins.edge_time(h + 1) - drift.pins.edge_time(h);
    widest = std::max(widest, std::abs(gap - drift.pins.half_period));
  }
  check(widest > 0 && widest <= 2, "adc: drift moves each edge by at most 2 ps");

  // clock loss and return with a phase step
  AdcLoop loss;
  loss.pins.outages.push_back({2 * us, 3 * us, 1000});
  loss.signal.add_tone(33e6, -3);
  loss.run(5 * us);
  check(loss.clock_edges(2 * us + 5000, 3 * us - 5000).empty(), "adc: no clock edge during the outage");
  int64_t after = loss.clock_edges(3 * us, 4 * us).front().first;
  check(((after - 1000) % 2083 + 2083) % 2083 == 0, "adc: clock returns with the stated phase step");
  check(compare_samples(loss, centre, 3 * us + 5000, 5 * us) == 0, "adc: samples exact after the clock returns");
}

// Plan-switch scenarios replayed against the bit-exact model as the hub. Time counts core
// cycles. The hub builds a plan in 8 frames and announces it at the next superframe, a core
// reset lasts one frame and the frames are aligned again 8 frames after it.

struct HubRun {
  int failures = 0, passes = 0;
  std::vector<std::string> faults;
};

// A scenario with a plan of its own commits it in frame 2 of the alignment, as the bench does
// once the frames are aligned.
static HubRun replay_on_model(const ReplayScript& script, const das::PlanRequest* initial, int remote_fault) {
  HubRun run;
  const int64_t frame_period = 32;
  ReplayRunner runner(script, frame_period, 1);
  runner.fail = [&run](const std::string& kind, const std::string& text) {
    run.failures++;
    if (run.faults.size() < 8) run.faults.push_back(kind + ": " + text);
  };
  runner.pass = [&run](const std::string&) { run.passes++; };
  auto hub_fail = [&run](const std::string& text) {
    run.failures++;
    if (run.faults.size() < 8) run.faults.push_back(text);
  };

  BandSignal signal[2];
  for (int b = 0; b < 2; b++) {
    signal[b].set_seed(uint64_t(7 + b));
    signal[b].add_tone(b ? 41.3e6 : 9.4e6, -9);
    signal[b].add_tone(b ? 60.0e6 : 30.0e6, -12);
    signal[b].add_tone(b ? 97.1e6 : 75.2e6, -10);
  }
  das::Model model;
  Remote remote[4] = {Remote(0), Remote(1), Remote(2), Remote(3)};
  PortFrame current[4];
  for (int p = 0; p < 4; p++) {
    remote[p].planted = remote_fault;
    remote[p].fresh_frames = das::n_fresh();
    remote[p].latency_frames = das::L_LINK;
    remote[p].on_sample = [&, p](const ContainerSample& sample) {
      try {
        das::iq15 y = model.output(sample.context, sample.width, uint64_t(sample.n));
        uint32_t want = (uint32_t(uint16_t(y.i) & 0x7fff) << 15) | (uint16_t(y.q) & 0x7fff);
        (sample.value == want ? current[p].good : current[p].bad)[sample.context]++;
      } catch (const std::out_of_range& error) {
        current[p].bad[sample.context]++;
        hub_fail("port " + std::to_string(p) + " frame " + std::to_string(sample.frame) + " context " +
                 std::to_string(sample.context) + " of width " + std::to_string(sample.width) + ": " + error.what());
      }
    };
    remote[p].on_frame = [&, p](const RemoteFrame& frame) { current[p].remote = frame; };
    remote[p].on_error = [&](const std::string& text) { hub_fail("remote: " + text); };
  }

  // hub state
  das::PlanRequest registers;
  int64_t frame0 = 0, reset_until = INT64_MIN, realign_at = INT64_MIN;
  int64_t switch_frame = INT64_MIN, build_until = INT64_MIN;
  int error = 0;
  bool dropped = false;
  int64_t resolve_at = INT64_MIN, resolved_switch = INT64_MIN;
  runner.alignment(0);
  auto frame_now = [&](int64_t t) { return (t - frame0) / frame_period; };

  auto perform = [&](const ReplayLine& line, int64_t t) {
    const std::string& c = line.command;
    bool in_reset = t < reset_until;
    if (c == "write") {
      if (!in_reset) registers = script.plans.at(line.name);
    } else if (c == "commit") {
      runner.commit_sent();
      resolve_at = t + 5 * frame_period;
      int64_t f = frame_now(t);
      if (in_reset) {
        dropped = true;
        resolved_switch = INT64_MIN;
      } else if (switch_frame > f) {
        error = das::ERROR_BUSY;
        resolved_switch = INT64_MIN;
      } else if (das::check_request(registers) != 0) {
        error = das::ERROR_INVALID;
        resolved_switch = INT64_MIN;
      } else {
        build_until = f + 8;
        int64_t armed = 16 * ((f + 8) / 16 + 1);
        switch_frame = armed + 16 * das::R_ANNOUNCE;
        das::CommitOutcome outcome = model.commit(registers, uint32_t(f), uint32_t(switch_frame));
        if (outcome.error) hub_fail("model refused a commit that the hub took");
        resolved_switch = switch_frame;
      }
    } else if (c == "clear") {
      if (!in_reset) error = 0;
    } else if (c == "status") {
      int64_t f = frame_now(t);
      int state = in_reset ? 0 : f < build_until ? das::STATE_BUILD : switch_frame > f ? das::STATE_PENDING : das::STATE_IDLE;
      int shown = in_reset ? 0 : error;
      bool ok = std::find(line.states.begin(), line.states.end(), state) != line.states.end() && shown == line.error;
      if (ok)
        run.passes++;
      else
        hub_fail("line " + std::to_string(line.line) + ": status shows state " + std::to_string(state) + " error " +
                 std::to_string(shown) + ": " + line.text);
    } else if (c == "reset") {
      runner.reset_started(t);
      runner.reset_released(t + frame_period);
      if (line.domain == "core") {
        reset_until = t + frame_period;
        realign_at = reset_until + (das::N_GAP + 4) * frame_period;
        runner.alignment(INT64_MIN);
      }
    }
  };

  const int64_t limit = 4000 * frame_period;
  for (int64_t tick = 0; tick < limit; tick += frame_period) {
    if (initial && tick == 2 * frame_period) {
      ReplayLine write, commit;
      registers = *initial;
      commit.command = "commit";
      perform(commit, tick);
    }
    for (int64_t t = tick; t < tick + frame_period; t++) {
      if (t == reset_until) {
        registers = das::PlanRequest();
        switch_frame = INT64_MIN;
        build_until = INT64_MIN;
        error = dropped ? das::ERROR_DROPPED : 0;
        dropped = false;
      }
      if (t == realign_at) {
        frame0 = t;
        model.reset();
        runner.alignment(frame0);
      }
      if (t == resolve_at) {
        if (resolved_switch == INT64_MIN)
          runner.commit_refused();
        else
          runner.switch_known(uint64_t(resolved_switch));
      }
      while (const ReplayLine* line = runner.take(t)) perform(*line, t);
    }
    if (runner.lines_done() && tick > runner.last_needed() + 2 * frame_period) break;

    // frames without sync from the core reset until the realignment
    bool gap = tick >= reset_until - frame_period && tick < realign_at;
    int16_t band[2][64];
    int64_t number = frame_now(tick);
    if (!gap) {
      for (int b = 0; b < 2; b++)
        for (int i = 0; i < 64; i++) band[b][i] = signal[b].sample(number * 64 + i);
      model.step(band[0], band[1]);
    }
    das::Plan hub = gap ? das::Plan() : model.plan_at(uint32_t(number));
    for (int p = 0; p < 4; p++) {
      current[p] = PortFrame();
      current[p].port = p;
      current[p].number = uint64_t(number);
      current[p].start_time = tick;
      if (!gap) {
        std::copy(model.link(p).begin(), model.link(p).end(), current[p].pins.begin());
        current[p].hub = &hub;
      }
      Frame words = current[p].pins;
      bool restart = false;
      bool deliver = runner.tamper(p, tick, words, restart);
      if (restart) remote[p].restart();
      if (deliver) remote[p].frame(words, uint64_t(number), tick);
      runner.observe(current[p]);
    }
  }
  if (!runner.lines_done() || runner.last_needed() >= limit) hub_fail("replay did not finish");
  runner.finish();
  return run;
}

static std::vector<std::string> files_in(const std::string& folder, const std::string& suffix) {
  std::vector<std::string> names;
  DIR* dir = opendir(folder.c_str());
  if (!dir) return names;
  while (dirent* entry = readdir(dir)) {
    std::string name = entry->d_name;
    if (name.size() > suffix.size() && name.substr(name.size() - suffix.size()) == suffix)
      names.push_back(folder + "/" + name);
  }
  closedir(dir);
  std::sort(names.begin(), names.end());
  return names;
}

static void test_protocol(const std::string& folder) {
  std::vector<std::string> files = files_in(folder, ".txt");
  check(!files.empty(), "protocol: scenarios found in " + folder);
  for (const std::string& path : files) {
    ReplayScript script;
    std::string fault = load_replay(path, script);
    HubRun run = replay_on_model(script, nullptr, 0);
    if (!fault.empty()) run.failures++, run.faults.push_back(fault);
    for (const std::string& text : run.faults) printf("  %s\n", text.c_str());
    check(run.failures == 0 && run.passes > 0,
          "protocol: " + path + " against the model hub, " + std::to_string(run.passes) + " checks");
  }

  // planted remote faults, each caught by the scenario written for it
  struct Planted { int fault; const char* file; const char* what; };
  const Planted planted[] = {
      {1, "cw0_version_corrupt.txt", "map chosen by the control word 0 version"},
      {2, "missed_announcement.txt", "remote without a horizon"},
      {3, "commit_while_pending.txt", "new-container mask ignored"},
  };
  for (const Planted& p : planted) {
    ReplayScript script;
    load_replay(folder + "/" + p.file, script);
    HubRun run = replay_on_model(script, nullptr, p.fault);
    check(run.failures > 0, std::string("protocol: planted ") + p.what + " fails " + p.file);
  }

  // lines the replay cannot perform are refused
  const char* bad[] = {
      "plan P 0:2:4:0001\n0 write Q\n",
      "plan P 0:2:4:0001\n0 frobnicate\n",
      "plan P 0:2:4:001\n",
      "plan P 0:2:4:0001\nF+ commit\n",
      "plan P 0:2:4:0001\n0 status pending maybe\n",
      "plan P 0:2:4:0001\n0 expect 0 5 play\n",
      "plan P 0:2:4:0001\n0 reset remote\n",
      "plan P 0:2:4:0001\n0.32 commit\n",
  };
  int refused = 0;
  for (const char* text : bad) {
    const char* path = "/tmp/tb_selftest_bad.txt";
    FILE* out = fopen(path, "w");
    fputs(text, out);
    fclose(out);
    ReplayScript script;
    if (!load_replay(path, script).empty()) refused++;
  }
  remove("/tmp/tb_selftest_bad.txt");
  check(refused == int(sizeof bad / sizeof bad[0]), "protocol: unknown and broken lines are refused");
}

// scenario files

static void test_scenarios(const std::vector<std::string>& folders) {
  int files = 0, good = 0;
  for (const std::string& folder : folders) {
    DIR* dir = opendir(folder.c_str());
    if (!dir) continue;
    std::vector<std::string> names;
    while (dirent* entry = readdir(dir)) {
      std::string name = entry->d_name;
      if (name.size() > 4 && name.substr(name.size() - 4) == ".scn") names.push_back(folder + "/" + name);
    }
    closedir(dir);
    std::sort(names.begin(), names.end());
    for (const std::string& path : names) {
      Scenario scenario;
      std::string fault = load_scenario(path, scenario);
      files++;
      if (fault.empty())
        good++;
      else
        printf("  %s\n", fault.c_str());
      if (!fault.empty() || scenario.replay.lines.empty()) continue;
      das::PlanRequest initial;
      for (const SubbandSpec& sub : scenario.subbands) initial.context[sub.context()] = {true, sub.first, sub.width, 0};
      for (const ContainerSpec& c : scenario.containers) initial.context[c.context].ports |= 1 << c.port;
      HubRun run = replay_on_model(scenario.replay, &initial, 0);
      for (const std::string& text : run.faults) printf("  %s\n", text.c_str());
      check(run.failures == 0 && run.passes > 0,
            "scenario: " + path + " plan lines against the model hub, " + std::to_string(run.passes) + " checks");
    }
  }
  check(files > 0 && good == files, "scenario: " + std::to_string(files) + " files parse and hold valid plans");

  // broken inputs must be refused
  const char* bad[] = {
      "subband 0 0 30 4\ncontainer 0 0 0\n",
      "subband 0 0 0 4\nsubband 0 1 3 2\ncontainer 0 0 0\n",
      "subband 0 0 0 12\nsubband 1 0 0 8\ncontainer 0 0 0\ncontainer 0 1 0\n",
      "subband 0 0 0 4\ncontainer 0 0 0\ncontainer 0 0 0\n",
      "subband 0 0 0 4\ncontainer 0 0 0\nfrobnicate 3\n",
      "subband 0 0 0 4\ncontainer 0 0 0\ntone 0 abc -3\n",
      "subband 0 0 0 4\n",
      "subband 0 0 0 4\ncontainer 0 0 0\nat 3 frobnicate\n",
      "subband 0 0 0 4\ncontainer 0 0 0\nplan P 0:0:4:0001\nat 3 write Q\n",
      "subband 0 0 0 4\ncontainer 0 0 0 0\n",
      "subband 0 0 0 4\ncontainer 0 0 0\nreset adc0 40 100 reads\n",
      "subband 0 0 0 4\ncontainer 0 0 0\nsnapshot 0 0 0 switch\n",
  };
  int refused = 0;
  for (const char* text : bad) {
    const char* path = "/tmp/tb_selftest_bad.scn";
    FILE* out = fopen(path, "w");
    fputs(text, out);
    fclose(out);
    Scenario scenario;
    if (!load_scenario(path, scenario).empty()) refused++;
  }
  remove("/tmp/tb_selftest_bad.scn");
  check(refused == int(sizeof bad / sizeof bad[0]), "scenario: invalid plans and unparsed lines are refused");
}

int main(int argc, char** argv) {
  setvbuf(stdout, nullptr, _IOLBF, 0);
  std::vector<std::string> folders;
  for (int i = 1; i < argc; i++) folders.push_back(argv[i]);
  if (folders.empty()) folders = {"tests/cases/top/short", "tests/cases/top/long"};

  test_crc();
  test_messages();
  test_link();
  test_adc();
  test_scenarios(folders);
  test_protocol("tests/cases/protocol");

  printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
