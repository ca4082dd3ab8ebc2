// Snapshot capture and band monitor checks of the top-level testbench
#pragma once
#include <array>
#include <cstdint>
#include <functional>
#include <map>
#include <string>
#include <vector>

#include "das_model.h"
#include "host.h"
#include "link.h"
#include "scenario.h"

namespace tb {

class UnitChecks {
 public:
  struct Hooks {
    std::function<int64_t()> now;
    std::function<int64_t()> unit_frame0;                  // core edge of cycle 0 of frame 0 at the units
    std::function<void(int64_t, std::function<void(int64_t)>)> at;   // an action at a pin time
    std::function<void(const std::string&, const std::string&)> fail;
    std::function<void(const std::string&)> pass;
  };

  UnitChecks(QspiHost& host, const Scenario& scenario, Hooks hooks, int64_t core_period, int64_t frame_period);

  bool active() const { return snapshot_ || monitor_; }
  // the host programme of both units has ended
  bool done() const { return (!snapshot_ || snapshot_done_) && (!monitor_ || monitor_done_); }

  // The first switch of the alignment is known: its frame F and the pin time of link frame 0.
  void switch_known(uint32_t switch_frame, int64_t link_frame0);
  // every container sample that the remote depacker cuts out
  void on_sample(int port, const ContainerSample& sample);
  // the model has stepped link frame F, so blocks 2F and 2F + 1 are known
  void on_model_frame(uint64_t frame, const das::Model& model);
  void model_restarted();
  void finish();

 private:
  int64_t unit_cycle(int64_t t) const;
  int64_t request_cycle(int64_t handover) const;

  // snapshot
  void snapshot_start();
  void snapshot_end();
  void read_capture_frame();
  void snapshot_read_back(int length);
  void snapshot_reject();
  void poll(uint16_t address, std::function<bool(uint32_t)> until, int64_t delay, int tries,
            std::function<void(uint32_t)> then);
  void expect(uint16_t address, uint32_t mask, uint32_t want, const std::string& kind, const std::string& what);

  // monitor
  void monitor_start(int64_t link_frame0);
  void monitor_read(int round);
  void monitor_compare();

  QspiHost& host_;
  const Scenario& scenario_;
  Hooks hooks_;
  const int64_t core_period_, frame_period_;
  bool started_ = false;
  int switches_ = 0;

  bool snapshot_ = false, snapshot_done_ = false;
  uint32_t switch_frame_ = 0;
  std::vector<uint64_t> start_frames_;              // CAPTURE_FRAME values the start allows
  uint64_t first_frame_ = 0;                        // samples are kept from this link frame
  std::map<int64_t, std::pair<uint64_t, uint32_t>> link_;   // n -> link frame and slot value
  std::vector<uint32_t> read_;                      // READ_DATA in order
  uint32_t capture_frame_ = 0, capture_count_ = 0;
  bool capture_ended_ = false;
  uint32_t end_frame_ = 0;                          // switch frame that ends a capture of length 0
  uint32_t end_status_ = 3;                         // state and error of CAPTURE_STATUS at the end
  int read_length_ = 0;                             // samples read back

  bool monitor_ = false, monitor_done_ = false;
  int exponent_ = 0;
  int64_t first_period_ = -1;                       // first period after the MONITOR_CONTROL write
  uint32_t count_ = 0;
  std::array<int32_t, 64> power_{};
  bool power_read_ = false;
  uint64_t model_blocks_ = 0;                       // blocks summed so far
  std::map<int64_t, std::array<std::array<uint64_t, 32>, 2>> sums_;   // period -> band -> channel
};

}  // namespace tb
