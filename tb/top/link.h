// Link frame format, C++ framer and remote depacker
#pragma once
#include <array>
#include <climits>
#include <cstdint>
#include <functional>
#include <map>
#include <string>
#include <vector>

namespace tb {

constexpr int FRAME_WORDS = 32;
constexpr int FRAME_SLOTS = 16;
constexpr int FRAME_NIBBLES = 4 * FRAME_WORDS;
constexpr int SYNC_CODE = 0x2d;  // 101101
constexpr int MESSAGE_START = 0xa;

using Frame = std::array<uint16_t, FRAME_WORDS>;
using Message = std::array<uint16_t, 16>;

uint16_t crc16_ccitt(const uint16_t* words, int count);

uint32_t get_slot(const Frame& frame, int slot);
void put_slot(Frame& frame, int slot, uint32_t value);
int slot_i(uint32_t value);
int slot_q(uint32_t value);

struct SlotMap {
  bool valid[FRAME_SLOTS] = {};
  int context[FRAME_SLOTS] = {};
  uint16_t fresh = 0;
  int version = 0;
  bool operator==(const SlotMap& other) const;
  std::string describe() const;
};

struct MapMessage {
  int type = 0;  // 0 active, 1 next
  int version = 0;
  int left = 0;
  uint16_t switch_frame = 0;
  SlotMap map;
};

Message build_message(const MapMessage& message);
// Returns an empty string when the message is well formed, otherwise the fault.
std::string parse_message(const Message& words, MapMessage& message);

// Framer written from the link frame section, used to test the depacker alone
struct LinkPinState {
  bool clk = false;
  uint8_t data = 0;  // bit d = pair d
};

class SpecFramer {
 public:
  // Frames are requested on demand, one per 32 words.
  std::function<Frame(uint32_t frame)> source;
  void word_nibbles(const Frame& frame, int word, uint8_t nibble[4]) const;
};

// Remote depacker of one port
struct ReceivedFrame {
  uint64_t number = 0;       // unwrapped
  Frame words{};
  int64_t start_time = 0;    // pin time of the first bit
};

struct ContainerSample {
  int context;
  int64_t n;
  uint32_t value;
  int width = 0;
  uint64_t frame = 0;        // link frame that carried it
};

class Depacker {
 public:
  explicit Depacker(int port = 0) : port_(port) {}

  int port() const { return port_; }

  // One bit time of the four pairs (bit d = pair d), sampled at time t.
  void push_nibble(uint8_t nibble, int64_t time);
  // The forwarded clock stopped: the frame in progress is dropped and sync is hunted again.
  void clock_lost();

  // Observers
  std::function<void(const ReceivedFrame&)> on_frame;
  std::function<void(const std::string&)> on_error;   // messages with a bad CRC
  std::function<void(const std::string&)> on_event;   // lock, loss
  // Full number of the first frame at a lock, from its 8 bits, the depacker's own guess and
  // its pin time. Without it the count starts from the 8 bits.
  std::function<uint64_t(uint64_t low, uint64_t guess, int64_t start_time)> resolve_number;

  bool locked() const { return locked_; }
  uint64_t frames_received() const { return frames_received_; }
  uint64_t crc_errors() const { return crc_errors_; }
  uint64_t messages() const { return messages_; }
  void reset();

 private:
  bool sync_at(uint64_t start) const;
  Frame frame_at(uint64_t start) const;
  void deliver(const Frame& frame, int64_t start_time);
  void message_word(uint64_t number, uint16_t word);
  void error(const std::string& text);
  void event(const std::string& text);

  int port_;
  std::vector<uint8_t> ring_ = std::vector<uint8_t>(4 * FRAME_NIBBLES);
  std::vector<int64_t> ring_time_ = std::vector<int64_t>(4 * FRAME_NIBBLES);
  uint64_t count_ = 0;
  bool locked_ = false;
  uint64_t next_start_ = 0;
  uint64_t last_start_ = 0;
  uint64_t number_ = 0;
  bool have_number_ = false;
  uint64_t frames_received_ = 0;

  // message channel
  Message assembling_{};
  int next_word_ = -1;
  uint64_t crc_errors_ = 0;
  uint64_t messages_ = 0;
};

// Remote depacker of one port after the frame sync, following the horizon rule of the plan
// switch: it plays a frame only when a recent valid message names the version in use, it
// holds that map, and control word 0 shows that version.
struct RemoteMap {
  bool held = false;
  SlotMap map;
  uint64_t switch_frame = 0;   // first frame of the map, for the new-container mute
};

struct RemoteFrame {
  uint64_t number = 0;
  int64_t start_time = 0;
  bool played = false;
  SlotMap map;                 // map played, when played
  uint16_t muted_slots = 0;    // new containers still muted
  std::string why;             // reason of a mute
};

class Remote {
 public:
  static constexpr int R = 4;
  int fresh_frames = 4;        // N_FRESH
  int latency_frames = 7;      // L_LINK
  // planted faults of the self-test: 1 map chosen by the control word 0 version alone,
  // 2 no horizon, 3 new-container mask ignored
  int planted = 0;

  explicit Remote(int port = 0) : port_(port) {}
  // One frame slot of the link, with its number counted by the receiver, whether or not it
  // carries a good sync.
  void frame(const Frame& words, uint64_t number, int64_t start_time);
  // no frames arrive (clock stopped or the remote restarted)
  void restart();

  std::function<void(const RemoteFrame&)> on_frame;
  std::function<void(const ContainerSample&)> on_sample;
  std::function<void(const std::string&)> on_error;   // a message that a correct hub never sends
  std::function<void(const std::string&)> on_event;

  bool locked() const { return locked_; }
  int horizon() const { return horizon_; }
  int version_in_use() const { return in_use_; }
  uint64_t played() const { return played_; }
  uint64_t muted() const { return muted_; }
  uint64_t contradictions() const { return contradictions_; }

 private:
  void forget(const std::string& why);
  void message(uint64_t last_frame);
  RemoteMap* buffer(int version);
  void error(const std::string& text);
  void event(const std::string& text);

  int port_;
  bool locked_ = false;
  uint64_t count_ = 0;          // frame number expected next
  int bad_sync_ = 0;
  int bad_number_ = 0;
  bool have_previous_ = false;  // a good frame seen just before, for the lock
  uint64_t previous_ = 0;

  RemoteMap maps_[2];
  int tag_[2] = {-1, -1};
  int in_use_ = -1;
  int scheduled_ = -1;
  int left_ = 0;
  int horizon_ = 0;

  Message words_{};
  uint32_t word_mask_ = 0;
  uint64_t superframe_ = 0;

  uint64_t played_ = 0, muted_ = 0, contradictions_ = 0;
};

// Samples the four pairs a fixed delay after every edge of the forwarded clock, as the remote
// receiver does with its clock delayed by a quarter period.
class LinkReceiver {
 public:
  int64_t bit_time = 2083;
  int64_t sample_delay = 1041;
  int64_t margin = 400;   // closest allowed data edge to a sampling instant
  Depacker* depacker = nullptr;
  std::function<void(const std::string&)> on_error;

  void clock_edge(int64_t time);
  void data_edge(int64_t time);
  int64_t next_sample() const { return pending_.empty() ? INT64_MAX : pending_.front(); }
  void sample(int64_t time, uint8_t data);

  int64_t worst_margin() const { return worst_margin_; }
  uint64_t clock_faults() const { return clock_faults_; }
  uint64_t edges() const { return edges_; }

 private:
  std::vector<int64_t> pending_;
  int64_t last_clock_ = INT64_MIN;
  int64_t last_data_ = INT64_MIN;
  int64_t last_sample_ = INT64_MIN;
  int64_t worst_margin_ = INT64_MAX;
  uint64_t clock_faults_ = 0;
  uint64_t edges_ = 0;
};

}  // namespace tb
