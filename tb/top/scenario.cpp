// Scenario files of the top-level testbench
#include "scenario.h"

#include <fstream>
#include <sstream>

namespace tb {

int Scenario::width_of(int context) const {
  for (const SubbandSpec& s : subbands)
    if (s.context() == context) return s.width;
  return 0;
}

static bool parse_int(const std::string& text, long long& value) {
  try {
    size_t used = 0;
    value = std::stoll(text, &used, 0);
    return used == text.size();
  } catch (...) {
    return false;
  }
}

static bool parse_real(const std::string& text, double& value) {
  try {
    size_t used = 0;
    value = std::stod(text, &used);
    return used == text.size();
  } catch (...) {
    return false;
  }
}

std::string load_scenario(const std::string& path, Scenario& scenario) {
  std::ifstream in(path);
  if (!in) return path + ": cannot open";
  scenario = Scenario();
  scenario.file = path;
  size_t slash = path.find_last_of('/');
  scenario.name = path.substr(slash == std::string::npos ? 0 : slash + 1);
  if (scenario.name.size() > 4 && scenario.name.substr(scenario.name.size() - 4) == ".scn")
    scenario.name.resize(scenario.name.size() - 4);

  // A protocol scenario is all plan lines, replayed on a default stimulus.
  if (scenario.name.size() > 4 && scenario.name.substr(scenario.name.size() - 4) == ".txt") {
    scenario.name.resize(scenario.name.size() - 4);
    scenario.protocol = true;
    scenario.frames = 16;
    std::string fault = load_replay(path, scenario.replay);
    if (!fault.empty()) return fault;
    scenario.tones = {{0, 9.4e6, -13}, {0, 30.0e6, -16}, {1, 41.3e6, -13}, {1, 60.0e6, -16}};
    scenario.carriers = {{0, 48.0e6, 10.0e6, -18}, {1, 22.0e6, 8.0e6, -18}};
    return "";
  }

  // the plan of the subband and container lines is named initial in plan lines
  scenario.replay.plans["initial"] = das::PlanRequest();
  std::string line;
  int number = 0;
  while (std::getline(in, line)) {
    number++;
    size_t hash = line.find('#');
    if (hash != std::string::npos) line.resize(hash);
    std::istringstream words(line);
    std::vector<std::string> w;
    for (std::string word; words >> word;) w.push_back(word);
    if (w.empty()) continue;

    std::string where = path + ":" + std::to_string(number) + ": ";
    auto integer = [&](size_t i, long long& value) {
      return i < w.size() && parse_int(w[i], value);
    };
    auto real = [&](size_t i, double& value) { return i < w.size() && parse_real(w[i], value); };
    long long a = 0, b = 0, c = 0, d = 0;
    double x = 0, y = 0, z = 0;
    const std::string& key = w[0];
    bool ok = true;

    if (key == "frames") {
      ok = integer(1, a) && a > 0 && w.size() == 2;
      scenario.frames = int(a);
    } else if (key == "seed") {
      ok = integer(1, a) && w.size() == 2;
      scenario.seed = uint64_t(a);
    } else if (key == "plan") {
      std::string fault = parse_replay_line(line, number, scenario.replay);
      if (!fault.empty()) return where + fault;
    } else if (key == "at") {
      std::string fault = parse_replay_line(line.substr(line.find("at") + 2), number, scenario.replay);
      if (!fault.empty()) return where + fault;
    } else if (key == "subband") {
      ok = integer(1, a) && integer(2, b) && integer(3, c) && integer(4, d) && w.size() == 5;
      scenario.subbands.push_back({int(a), int(b), int(c), int(d)});
    } else if (key == "container") {
      // container <port> <band> <sub-band>, placed by the allocator
      ok = integer(1, a) && integer(2, b) && integer(3, c) && w.size() == 4;
      scenario.containers.push_back({int(a), int(8 * b + c)});
    } else if (key == "tone") {
      ok = integer(1, a) && real(2, x) && real(3, y) && w.size() == 4;
      scenario.tones.push_back({int(a), x * 1e6, y});
    } else if (key == "seam") {
      // seam <band> <channel> <level> [offset in kHz]
      ok = integer(1, a) && integer(2, b) && real(3, y) && (w.size() == 4 || (w.size() == 5 && real(4, z)));
      scenario.tones.push_back({int(a), double(b) * 3.75e6 + z * 1e3, y});
    } else if (key == "carrier") {
      ok = integer(1, a) && real(2, x) && real(3, y) && real(4, z) && w.size() == 5;
      scenario.carriers.push_back({int(a), x * 1e6, y * 1e6, z});
    } else if (key == "adc") {
      ok = integer(1, a) && a >= 0 && a < 2 && w.size() >= 3;
      if (ok) {
        AdcSpec& adc = scenario.adc[a];
        const std::string& what = w[2];
        if (what == "phase") {
          ok = integer(3, b) && w.size() == 4;
          adc.phase = b;
        } else if (what == "data") {
          ok = integer(3, b) && w.size() == 4;
          adc.data_delay = b;
        } else if (what == "skew") {
          ok = integer(3, b) && b >= 0 && b < 7 && integer(4, c) && w.size() == 5;
          if (ok) adc.skew[b] = c;
        } else if (what == "drift") {
          ok = integer(3, b) && real(4, x) && x > 0 && w.size() == 5;
          adc.drift_amplitude = b;
          adc.drift_period_us = x;
        } else if (what == "ramp") {
          ok = integer(3, b) && integer(4, c) && c >= 0 && integer(5, d) && d > 0 && w.size() == 6;
          adc.ramp_size = b;
          adc.ramp_frame = int(c);
          adc.ramp_frames = int(d);
        } else if (what == "loss") {
          ok = integer(3, b) && integer(4, c) && (w.size() == 5 || (w.size() == 6 && integer(5, d)));
          adc.outages.push_back({int(b), int(c), d});
        } else if (what == "corrupt") {
          ok = integer(3, b) && b >= 0 && b < 7 && w.size() == 4;
          adc.corrupt_lane = int(b);
        } else {
          ok = false;
        }
      }
    } else if (key == "pps") {
      ok = w.size() >= 3;
      PpsSpec& pps = scenario.pps;
      if (ok && w[1] == "offset") {
        ok = integer(2, a) && a >= 0 && a < 65536 && w.size() == 3;
        pps.offset = int(a);
      } else if (ok && w[1] == "period") {
        ok = integer(2, a) && a > 0 && w.size() == 5 && w[3] == "pulses" && integer(4, b) && b > 0;
        pps.period_frames = int(a);
        pps.pulses = int(b);
      } else if (ok && w[1] == "jitter") {
        pps.jitter.clear();
        for (size_t i = 2; ok && i < w.size(); i++) {
          ok = integer(i, a);
          pps.jitter.push_back(int(a));
        }
      } else if (ok && w[1] == "missing") {
        ok = integer(2, a) && a > 0 && w.size() == 3;
        pps.missing.insert(int(a));
      } else if (ok && w[1] == "realign") {
        ok = integer(2, a) && a > 0 && w.size() == 3;
        pps.realign_pulse = int(a);
      } else if (ok && w[1] == "second") {
        ok = integer(2, a) && a > 0 && a % 32 == 0 && w.size() == 3;
        pps.second = int(a);
      } else if (ok && w[1] == "rewrite") {
        ok = integer(2, a) && a > 0 && integer(3, b) && b >= 0 && b < 65536 && w.size() == 4;
        pps.rewrite_pulse = int(a);
        pps.rewrite_value = int(b);
      } else {
        ok = false;
      }
    } else if (key == "reset") {
      ok = w.size() >= 4 && integer(2, a) && integer(3, b) && b > 0;
      ok = ok && (w[1] == "board" || w[1] == "core" || w[1] == "adc0" || w[1] == "adc1" || w[1] == "host");
      const std::string option = w.size() == 5 ? w[4] : "";
      bool clock_stop = (option == "reads" || option == "commit") && (w[1] == "board" || w[1] == "core");
      ok = ok && (w.size() == 4 || option == "access" || clock_stop);
      ResetSpec reset{w[1], int(a), int(b), option == "access"};
      reset.reads = option == "reads";
      reset.commit = option == "commit";
      scenario.resets.push_back(reset);
    } else if (key == "host") {
      ok = w.size() == 3 && w[1] == "delay" && integer(2, a) && a >= 0;
      scenario.host_delay_us = int(a);
    } else if (key == "registers") {
      ok = w.size() == 1;
      scenario.register_test = true;
    } else if (key == "snapshot") {
      // snapshot <port> <band> <sub-band> <samples> | switch | reject <error>
      ok = integer(1, a) && a >= 0 && a < 4 && integer(2, b) && b >= 0 && b < 2 && integer(3, c) && c >= 0 && c < 8;
      if (ok && w.size() == 5 && integer(4, d) && d > 0 && d <= 4096) {
        scenario.snapshot.port = int(a);
        scenario.snapshot.context = int(8 * b + c);
        scenario.snapshot.length = int(d);
      } else if (ok && w.size() == 5 && w[4] == "switch") {
        scenario.snapshot.port = int(a);
        scenario.snapshot.context = int(8 * b + c);
        scenario.snapshot.until_switch = true;
      } else if (ok && w.size() == 6 && w[4] == "reject" && integer(5, d) && d > 0 && d < 8) {
        scenario.snapshot.reject_port = int(a);
        scenario.snapshot.reject_context = int(8 * b + c);
        scenario.snapshot.reject_error = int(d);
      } else {
        ok = false;
      }
    } else if (key == "monitor") {
      ok = integer(1, a) && a >= 1 && a <= 20 && w.size() == 2;
      scenario.monitor_exponent = int(a);
    } else if (key == "random-start") {
      ok = w.size() == 1;
      scenario.random_start = true;
    } else if (key == "expect") {
      if (w.size() == 2 && w[1] == "failure")
        scenario.expect_failure = true;
      else if (w.size() == 3 && w[1] == "pps" && integer(2, a))
        scenario.expect_pps_cycles = int(a);
      else if (w.size() == 4 && w[1] == "phase" && integer(2, a) && a >= 0 && a < 2 && integer(3, b) && b >= 0 &&
               b < 8)
        scenario.expect_phase[a] = int(b);
      else
        ok = false;
    } else if (key == "tamper") {
      ok = integer(1, a) && integer(2, b) && b >= 0 && b < 32 && integer(3, c) && c >= 0 && c < 16 && w.size() == 4;
      scenario.tamper_frame = int(a);
      scenario.tamper_word = int(b);
      scenario.tamper_bit = int(c);
    } else {
      return where + "unknown keyword '" + key + "'";
    }
    if (!ok) return where + "cannot parse '" + line + "'";
  }
  das::PlanRequest& initial = scenario.replay.plans["initial"];
  for (const SubbandSpec& sub : scenario.subbands)
    if (sub.index >= 0 && sub.index < 8 && sub.band >= 0 && sub.band < 2)
      initial.context[sub.context()] = {true, sub.first, sub.width, 0};
  for (const ContainerSpec& c : scenario.containers)
    if (c.context >= 0 && c.context < 16 && c.port >= 0 && c.port < 4) initial.context[c.context].ports |= 1 << c.port;
  return check_scenario(scenario);
}

// The plan rules of the band plan section, checked before the design sees the plan.
std::string check_scenario(const Scenario& scenario) {
  std::string where = scenario.file + ": ";
  bool used[2][32] = {};
  std::set<int> contexts;
  for (const SubbandSpec& s : scenario.subbands) {
    if (s.band < 0 || s.band > 1 || s.index < 0 || s.index > 7) return where + "sub-band out of range";
    if (s.width < 1 || s.width > 16 || s.first < 0 || s.first + s.width > 32)
      return where + "sub-band " + std::to_string(s.context()) + " outside channels 0 to 31";
    if (!contexts.insert(s.context()).second) return where + "context given twice";
    for (int c = s.first; c < s.first + s.width; c++) {
      if (used[s.band][c]) return where + "sub-bands share channel " + std::to_string(c);
      used[s.band][c] = true;
    }
  }
  int load[4] = {};
  std::set<std::pair<int, int>> placed;
  for (const ContainerSpec& c : scenario.containers) {
    int k = scenario.width_of(c.context);
    if (!k) return where + "container of a context that is not enabled";
    if (c.port < 0 || c.port > 3) return where + "container outside the ports";
    if (!placed.insert({c.port, c.context}).second) return where + "two containers of one context in a port";
    load[c.port] += k;
    if (load[c.port] > 16) return where + "port " + std::to_string(c.port) + " holds more than 16 slots";
  }
  if (scenario.containers.empty()) return where + "no container";
  const SnapshotSpec& snapshot = scenario.snapshot;
  if (snapshot.reject_port >= 0 && snapshot.port < 0) return where + "a rejected capture start needs a capture";
  if (snapshot.port >= 0 && !placed.count({snapshot.port, snapshot.context}))
    return where + "the snapshot context has no container in its port";
  int commits = 0;
  for (const ReplayLine& line : scenario.replay.lines) commits += line.command == "commit" ? 1 : 0;
  if (snapshot.until_switch && !commits) return where + "a capture ended by a switch needs a commit line";
  const PpsSpec& pps = scenario.pps;
  if (pps.second && (pps.period_frames * 32 != pps.second || pps.realign_pulse > 0 || pps.missing.count(0)))
    return where + "the PPS alarm checks need pulses one second apart, the first present, and no realignment";
  if (scenario.replay.lines.size() && scenario.resets.size())
    return where + "plan lines and resets of the scenario format cannot be mixed";
  return "";
}

}  // namespace tb
