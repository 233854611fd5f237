// Front-end chip model
#pragma once

#include <cstdint>
#include <cstdio>
#include <deque>
#include <queue>
#include <sstream>
#include <string>
#include <vector>

struct Word128 {
    uint64_t high = 0;
    uint64_t low = 0;
    bool zero() const { return high == 0 && low == 0; }
    int bit(int i) const { return i >= 64 ? (high >> (i - 64)) & 1 : (low >> i) & 1; }
};

struct HitLine {
    int64_t coarse;
    int channel;
    Word128 word;
};

struct RefGroup {
    int64_t slot_from;
    Word128 word[8];
};

struct ChipTiming {
    double phase_ps = 0;
    double wander_ps = 0;
    double wander_period_ps = 0;
    int64_t skew_ps[6] = {0, 0, 0, 0, 0, 0};
    int64_t start_count = -1;  // free-running count at power-up, -1 for the default
    uint64_t send_delay_ps = 0;  // every pin leaves this much later than the chip makes it
    uint64_t trigger_delay_ps = 0;  // trigger pair from the FPGA pin to the chip's sampling flop
};

// Fault times count from the chip's first counter clear. A silent or garbage
// window that starts at 0 runs for its length from power-up instead.
struct ChipFault {
    enum Kind { CRC_BURST, CLOCK_STOP, SAMPLER_STOP, SILENT, GARBAGE } kind;
    int64_t start_ps;
    int64_t length_ps;
};

struct FaultWindow {
    int link;
    std::string kind;
    uint64_t start_ps;
    uint64_t end_ps;
    uint64_t last_frame_ps = 0;  // end of the last whole frame on the pins before the window, 0 when none
    int64_t slots_behind = -1;   // edges a sampler stop missed, -1 until the sampler restarts
};

struct PinEvent {
    uint64_t time;
    uint64_t order;
    int pin;  // 0..5 data pair, 6 forwarded clock
    int value;
    bool operator>(const PinEvent &other) const {
        return time != other.time ? time > other.time : order > other.order;
    }
};

// Chip lines of harness.cfg
struct ChipSettings {
    ChipTiming timing[4];
    std::vector<std::pair<int, ChipFault>> faults;
};

enum class ChipLine { NOT_CHIP, OK, BAD };

// Read one settings line whose key is already taken from the stream
ChipLine parse_chip_line(const std::string &key, std::istringstream &fields, ChipSettings &settings);

class Chip {
public:
    Chip(int index, const ChipTiming &timing);
    bool load(const std::string &folder, std::string &error);
    void add_fault(const ChipFault &fault);
    void open_log(const std::string &path);
    void open_idle_log(const std::string &path);
    void open_request_log(const std::string &path);
    void close_log();

    uint64_t next_time() const;
    // Run the chip's own events at time now and update its pins
    void step(uint64_t now, uint8_t &clock_pin, uint8_t data_pins[6]);
    void sync_edge(uint64_t now, int value);
    void trigger_edge(uint64_t now, int value);

    // Send no hit until the first clear after release(), which then counts as the chip's first clear
    void hold() { held_ = true; }
    void release() { release_at_clear_ = true; }
    bool held() const { return held_; }

    bool finished() const { return next_hit_ >= hits_.size() && queue_empty(); }
    bool cleared() const { return clears_ > 0; }
    uint64_t first_clear_ps() const { return first_clear_ps_; }
    uint64_t last_hit_sent_ps() const { return last_hit_sent_ps_; }
    uint64_t first_hit_sent_ps() const { return first_hit_sent_ps_; }
    size_t hits_total() const { return hits_loaded_; }
    size_t hits_pending() const;

    // Counters for the summary
    uint64_t frames_sent = 0, hit_frames = 0, ref_frames = 0, restart_frames = 0;
    uint64_t corrupted_frames = 0, corrupted_logged = 0, dropped_at_clear = 0, clears_after_hits = 0;
    uint64_t ref_requests = 0, clear_requests = 0, ignored_requests = 0;
    std::vector<FaultWindow> windows;

private:
    struct Queued {
        int64_t coarse;
        int channel;
        Word128 word;
        int window;  // trigger window of its request, -1 when none
    };

    // Sampler edge placed on a sync edge, with the wander it carries
    struct Anchor {
        uint64_t time;
        uint64_t sync;
        double shift;
    };

    double phase_at(uint64_t t) const;
    void fire_edge(uint64_t now);
    void take_trigger(uint64_t now, int value);
    void log_request(uint64_t now, int &window);
    void count_or_clear(uint64_t now);
    void schedule_unit(uint64_t centre, bool clock_high);
    int next_bit(uint64_t unit_start);
    void compose(uint64_t unit_start);
    bool queue_empty() const { return refs_queued_.empty(); }
    void arm_faults(uint64_t clear_time);
    bool sampler_stopped(uint64_t t) const;
    void resume_sampler(uint64_t now);
    int quiet_at(uint64_t wire_time) const;

    int index_;
    ChipTiming timing_;
    std::vector<HitLine> hits_;
    size_t hits_loaded_ = 0;
    std::vector<RefGroup> ref_groups_;
    std::vector<ChipFault> faults_;
    size_t next_hit_ = 0;
    std::deque<Queued> refs_queued_;

    // Sampler clock
    uint64_t next_edge_ = 0;
    uint64_t next_edge_sync_ = 0;  // sync edge this sampler edge is anchored to, 0 when free-running
    double next_edge_shift_ = 0;
    uint64_t last_edge_ = 0;
    double last_edge_shift_ = 0;
    std::deque<Anchor> anchors_;
    uint64_t sync_count_ = 0;
    int64_t anchor_count_ = 0;  // count at the latest anchored edge
    uint64_t anchor_sync_ = 0;

    // Count and commands
    int64_t count_ = 0;
    uint64_t clears_ = 0;
    bool clear_pending_ = false;
    uint64_t clear_sync_ = 0;
    bool restart_pending_ = false;
    uint64_t clear_edge_ps_ = 0;
    uint64_t trigger_rise_ = 0;
    int trigger_level_ = 0;
    std::deque<std::pair<uint64_t, int>> triggers_;  // trigger edges still on their way to the flop
    uint64_t first_clear_ps_ = 0;
    bool held_ = false;
    bool release_at_clear_ = false;

    // Faults armed in absolute time. Sampler stops are in chip time, the
    // others in wire time, which is later by the send delay.
    std::vector<std::pair<uint64_t, uint64_t>> clock_stops_;
    std::vector<std::pair<uint64_t, uint64_t>> sampler_stops_;
    int64_t missed_edges_ = 0;
    struct Quiet {
        uint64_t start;
        uint64_t end;
        bool garbage;
    };
    std::vector<Quiet> quiet_;
    uint64_t noise_ = 0;
    struct Burst {
        uint64_t start;
        uint64_t end;
        int window;
    };
    std::vector<Burst> bursts_;

    // Serial stream
    uint8_t frame_bits_[160];
    int frame_position_ = 0;
    uint8_t unit_bits_[6];

    std::priority_queue<PinEvent, std::vector<PinEvent>, std::greater<PinEvent>> pins_;
    uint64_t order_ = 0;
    uint64_t last_hit_sent_ps_ = 0;
    uint64_t first_hit_sent_ps_ = UINT64_MAX;
    uint64_t frame_end_[2] = {0, 0};  // ends on the pins of the last two frames, newest first
    FILE *log_ = nullptr;
    FILE *idle_log_ = nullptr;
    FILE *request_log_ = nullptr;
};
