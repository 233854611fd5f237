// Front-end chip model
#include "tb_chip.h"

#include <algorithm>
#include <cinttypes>
#include <cmath>
#include <cstring>
#include <fstream>
#include <sstream>

namespace {

const uint64_t SLOT_PS = 4000;
const uint64_t REFERENCE_PS = 40000;
const uint64_t REQUEST_LIMIT_PS = 53333;  // 4 core cycles
const int64_t ELIGIBLE_DELAY = 4;
const int64_t COUNT_MASK = (1 << 20) - 1;
const int64_t SLOTS_PER_REFERENCE = 10;
// A clear pulse falls 20 ns from both neighbouring reference edges, so a longer trigger delay could move its clear edge
const int64_t TRIGGER_DELAY_LIMIT_PS = 20000;
const uint64_t FRAME_PS = 53334;
// A frame starts anywhere in a unit interval, so its last bit leaves at most 28 intervals after that unit starts
const uint64_t FRAME_SPAN_PS = 56000;

bool parse_word(const std::string &text, Word128 &word) {
    if (text.size() != 32)
        return false;
    for (size_t i = 0; i < 32; i++)
        if (!isxdigit(static_cast<unsigned char>(text[i])))
            return false;
    word.high = std::stoull(text.substr(0, 16), nullptr, 16);
    word.low = std::stoull(text.substr(16, 16), nullptr, 16);
    return true;
}

uint8_t crc8(const uint8_t bits[160]) {
    uint8_t crc = 0xFF;
    for (int i = 159; i >= 8; i--) {
        int feedback = ((crc >> 7) & 1) ^ bits[i];
        crc = static_cast<uint8_t>(crc << 1);
        if (feedback)
            crc ^= 0x1D;
    }
    return crc;
}

}  // namespace

ChipLine parse_chip_line(const std::string &key, std::istringstream &fields, ChipSettings &settings) {
    bool ok = true;
    if (key == "chip") {
        int link;
        ChipTiming timing;
        ok = static_cast<bool>(fields >> link >> timing.phase_ps >> timing.wander_ps >> timing.wander_period_ps);
        for (int pair = 0; ok && pair < 6; pair++)
            ok = static_cast<bool>(fields >> timing.skew_ps[pair]);
        ok = ok && link >= 0 && link < 4;
        if (ok)
            settings.timing[link] = timing;
    } else if (key == "start_count") {
        int link;
        int64_t count;
        ok = static_cast<bool>(fields >> link >> count) && link >= 0 && link < 4 && count >= 0;
        if (ok)
            settings.timing[link].start_count = count;
    } else if (key == "send_delay") {
        int link;
        int64_t delay;
        ok = static_cast<bool>(fields >> link >> delay) && link >= 0 && link < 4 && delay >= 0;
        if (ok)
            settings.timing[link].send_delay_ps = static_cast<uint64_t>(delay);
    } else if (key == "trigger_delay") {
        int link;
        int64_t delay;
        ok = static_cast<bool>(fields >> link >> delay) && link >= 0 && link < 4 && delay >= 0 &&
             delay < TRIGGER_DELAY_LIMIT_PS;
        if (ok)
            settings.timing[link].trigger_delay_ps = static_cast<uint64_t>(delay);
    } else if (key == "fault") {
        int link;
        std::string kind;
        ChipFault fault{ChipFault::CRC_BURST, 0, 0};
        ok = static_cast<bool>(fields >> link >> kind >> fault.start_ps >> fault.length_ps) && link >= 0 && link < 4 &&
             fault.start_ps >= 0 && fault.length_ps > 0;
        if (kind == "clock_stop")
            fault.kind = ChipFault::CLOCK_STOP;
        else if (kind == "sampler_stop")
            fault.kind = ChipFault::SAMPLER_STOP;
        else if (kind == "silent")
            fault.kind = ChipFault::SILENT;
        else if (kind == "garbage")
            fault.kind = ChipFault::GARBAGE;
        else if (kind != "crc_burst")
            ok = false;
        if (ok)
            settings.faults.push_back({link, fault});
    } else {
        return ChipLine::NOT_CHIP;
    }
    return ok ? ChipLine::OK : ChipLine::BAD;
}

Chip::Chip(int index, const ChipTiming &timing) : index_(index), timing_(timing) {
    // Start free-running at a count and phase of its own, so the links differ before the clear
    count_ = timing.start_count >= 0 ? timing.start_count : 100000 * (index + 1) + 17 * index;
    next_edge_ = SLOT_PS + 900 * index + 250;
    noise_ = 0x9E3779B97F4A7C15ull * static_cast<uint64_t>(index + 1);
    memset(frame_bits_, 0, sizeof frame_bits_);
}

void Chip::add_fault(const ChipFault &fault) {
    faults_.push_back(fault);

    // Keep the pins quiet from power-up, which comes before any clear
    if ((fault.kind == ChipFault::SILENT || fault.kind == ChipFault::GARBAGE) && fault.start_ps == 0)
        quiet_.push_back(Quiet{0, static_cast<uint64_t>(fault.length_ps), fault.kind == ChipFault::GARBAGE});
}

bool Chip::load(const std::string &folder, std::string &error) {
    std::string name = folder + "/link" + std::to_string(index_) + ".hits";
    std::ifstream hits(name);
    if (!hits) {
        error = "cannot read " + name;
        return false;
    }
    std::string line;
    int number = 0;
    while (std::getline(hits, line)) {
        number++;
        if (line.empty())
            continue;
        std::istringstream fields(line);
        HitLine hit;
        std::string word, rest;
        if (!(fields >> hit.coarse >> hit.channel >> word) || (fields >> rest) || hit.channel < 0 ||
            hit.channel > 7 || hit.coarse < 0 || !parse_word(word, hit.word)) {
            error = name + ":" + std::to_string(number) + ": unreadable line";
            return false;
        }
        if (!hits_.empty() && hit.coarse < hits_.back().coarse) {
            error = name + ":" + std::to_string(number) + ": coarse count goes back";
            return false;
        }
        hits_.push_back(hit);
    }
    hits_loaded_ = hits_.size();

    name = folder + "/link" + std::to_string(index_) + ".refs";
    std::ifstream refs(name);
    if (!refs) {
        error = "cannot read " + name;
        return false;
    }
    number = 0;
    int channel_expected = 0;
    while (std::getline(refs, line)) {
        number++;
        if (line.empty())
            continue;
        std::istringstream fields(line);
        int64_t slot_from;
        int channel;
        std::string word, rest;
        Word128 value;
        if (!(fields >> slot_from >> channel >> word) || (fields >> rest) || !parse_word(word, value) ||
            channel != channel_expected) {
            error = name + ":" + std::to_string(number) + ": unreadable line";
            return false;
        }
        if (channel == 0) {
            ref_groups_.push_back(RefGroup());
            ref_groups_.back().slot_from = slot_from;
        } else if (ref_groups_.back().slot_from != slot_from) {
            error = name + ":" + std::to_string(number) + ": group start differs within a group";
            return false;
        }
        ref_groups_.back().word[channel] = value;
        channel_expected = (channel + 1) % 8;
    }
    if (channel_expected != 0) {
        error = name + ": last reference group is not complete";
        return false;
    }
    return true;
}

void Chip::open_log(const std::string &path) { log_ = fopen(path.c_str(), "w"); }

void Chip::open_idle_log(const std::string &path) { idle_log_ = fopen(path.c_str(), "w"); }

void Chip::open_request_log(const std::string &path) { request_log_ = fopen(path.c_str(), "w"); }

void Chip::close_log() {
    if (log_)
        fclose(log_);
    if (idle_log_)
        fclose(idle_log_);
    if (request_log_)
        fclose(request_log_);
    log_ = idle_log_ = request_log_ = nullptr;
}

size_t Chip::hits_pending() const { return hits_.size() - next_hit_; }

double Chip::phase_at(uint64_t t) const {
    double phase = timing_.phase_ps;
    if (timing_.wander_ps != 0 && timing_.wander_period_ps > 0)
        phase += timing_.wander_ps * sin(2 * M_PI * static_cast<double>(t) / timing_.wander_period_ps);
    return phase;
}

uint64_t Chip::next_time() const {
    uint64_t t = next_edge_;
    if (!pins_.empty() && pins_.top().time < t)
        t = pins_.top().time;
    if (!triggers_.empty() && triggers_.front().first < t)
        t = triggers_.front().first;
    return t;
}

void Chip::step(uint64_t now, uint8_t &clock_pin, uint8_t data_pins[6]) {
    if (next_edge_ == now)
        fire_edge(now);

    // A trigger edge that meets a sampler edge at the same picosecond reads the count after it
    while (!triggers_.empty() && triggers_.front().first <= now) {
        int value = triggers_.front().second;
        triggers_.pop_front();
        take_trigger(now, value);
    }
    while (!pins_.empty() && pins_.top().time <= now) {
        const PinEvent &event = pins_.top();
        if (event.pin == 6)
            clock_pin = static_cast<uint8_t>(event.value);
        else
            data_pins[event.pin] = static_cast<uint8_t>(event.value);
        pins_.pop();
    }
}

void Chip::sync_edge(uint64_t now, int value) {
    if (!value)
        return;
    sync_count_++;
    int64_t phase = llround(phase_at(now));
    double shift = static_cast<double>(phase) - timing_.phase_ps;
    anchors_.push_back(Anchor{now + REFERENCE_PS + phase, sync_count_ + 1, shift});
}

void Chip::trigger_edge(uint64_t now, int value) {
    if (!timing_.trigger_delay_ps)
        take_trigger(now, value);
    else
        triggers_.push_back({now + timing_.trigger_delay_ps, value});
}

void Chip::take_trigger(uint64_t now, int value) {
    // A stopped sampler cannot see its trigger input
    if (sampler_stopped(now)) {
        trigger_level_ = 0;
        return;
    }
    if (value) {
        trigger_rise_ = now;
        trigger_level_ = 1;
        return;
    }
    if (!trigger_level_)
        return;
    trigger_level_ = 0;
    uint64_t width = now - trigger_rise_;
    if (width >= REQUEST_LIMIT_PS) {
        clear_requests++;
        clear_pending_ = true;
        clear_sync_ = sync_count_ + 1;
        return;
    }

    // Queue the eight reference frames of the latest group in force
    ref_requests++;
    const RefGroup *group = nullptr;
    for (const RefGroup &candidate : ref_groups_)
        if (candidate.slot_from <= count_)
            group = &candidate;
    if (!clears_ || !group) {
        ignored_requests++;
        return;
    }
    int window = -1;
    log_request(now, window);
    for (int channel = 0; channel < 8; channel++)
        refs_queued_.push_back(Queued{count_, channel, group->word[channel], window});
}

void Chip::log_request(uint64_t now, int &window) {
    // Measure the trigger edge from the sampler edges around it, as they are and as they would be without wander
    uint64_t after = now - last_edge_;
    uint64_t before = next_edge_ - now;
    double edge = after <= before ? static_cast<double>(after) : -static_cast<double>(before);
    double from_last = static_cast<double>(now) - (static_cast<double>(last_edge_) - last_edge_shift_);
    double to_next = static_cast<double>(next_edge_) - next_edge_shift_ - static_cast<double>(now);
    double nominal = std::min(fabs(from_last), fabs(to_next));

    // Mark a request that the wander can move across an edge, because the board then breaks its trigger timing
    double wander = fabs(timing_.wander_ps);
    if (wander > 0 && nominal <= wander) {
        uint64_t start = now + timing_.send_delay_ps;
        uint64_t last = frame_end_[0] <= start ? frame_end_[0] : frame_end_[1];
        window = static_cast<int>(windows.size());
        windows.push_back(FaultWindow{index_, "trigger_wander", start, start, last});
    }

    // The gap counts from the anchored edge of the sync edge that started this reference period
    int64_t gap = count_ - anchor_count_ - SLOTS_PER_REFERENCE * static_cast<int64_t>(sync_count_ - anchor_sync_);
    if (request_log_)
        fprintf(request_log_, "%" PRIu64 " %" PRId64 " %" PRId64 " %.0f %.0f %d\n", now, count_, gap, edge, nominal,
                window);
}

void Chip::arm_faults(uint64_t clear_time) {
    for (const ChipFault &fault : faults_) {
        uint64_t start = clear_time + fault.start_ps;
        uint64_t end = start + fault.length_ps;
        const char *name = "crc_burst";
        switch (fault.kind) {
        case ChipFault::CRC_BURST:
            bursts_.push_back(Burst{start, end, -1});
            continue;
        case ChipFault::CLOCK_STOP:
            name = "clock_stop";
            clock_stops_.push_back({start, end});
            break;
        case ChipFault::SAMPLER_STOP:
            name = "sampler_stop";
            sampler_stops_.push_back({start, end});
            break;
        case ChipFault::SILENT:
        case ChipFault::GARBAGE:
            name = fault.kind == ChipFault::SILENT ? "silent" : "garbage";
            if (fault.start_ps == 0) {
                start = 0;
                end = fault.length_ps;
            } else {
                quiet_.push_back(Quiet{start, end, fault.kind == ChipFault::GARBAGE});
            }
            break;
        }

        // Record the window as the link sees it
        uint64_t delay = fault.kind == ChipFault::SAMPLER_STOP ? timing_.send_delay_ps : 0;
        windows.push_back(FaultWindow{index_, name, start + delay, end + delay});
        printf("[chip %d] %s from %.3f us to %.3f us\n", index_, name, (start + delay) / 1e6, (end + delay) / 1e6);
    }
    fflush(stdout);
}

bool Chip::sampler_stopped(uint64_t t) const {
    for (const auto &stop : sampler_stops_)
        if (t >= stop.first && t < stop.second)
            return true;
    return false;
}

int Chip::quiet_at(uint64_t wire_time) const {
    for (const Quiet &quiet : quiet_)
        if (wire_time >= quiet.start && wire_time < quiet.end)
            return quiet.garbage ? 2 : 1;
    return 0;
}

void Chip::resume_sampler(uint64_t now) {
    // Hits that arrived while the sampler stood still are lost, and the later
    // ones are counted from the count that now lags by the missed edges
    int64_t missed = missed_edges_;
    missed_edges_ = 0;
    auto first_lost = hits_.begin() + static_cast<std::ptrdiff_t>(next_hit_);
    while (first_lost != hits_.end() && first_lost->coarse <= count_)
        ++first_lost;
    auto first_kept = first_lost;
    while (first_kept != hits_.end() && first_kept->coarse <= count_ + missed)
        ++first_kept;
    for (auto hit = first_kept; hit != hits_.end(); ++hit)
        hit->coarse -= missed;
    uint64_t lost = static_cast<uint64_t>(first_kept - first_lost);
    hits_.erase(first_lost, first_kept);

    // Give the count lost to the latest sampler stop window that has begun
    FaultWindow *stop = nullptr;
    for (FaultWindow &window : windows)
        if (window.kind == "sampler_stop" && window.start_ps <= now + timing_.send_delay_ps &&
            (!stop || window.start_ps > stop->start_ps))
            stop = &window;
    if (stop)
        stop->slots_behind = missed;
    printf("[chip %d] %.3f us: sampler restarts %" PRId64 " slots behind, %" PRIu64 " hits lost\n", index_, now / 1e6,
           missed, lost);
    fflush(stdout);
}

void Chip::fire_edge(uint64_t now) {
    if (sampler_stopped(now)) {
        // Count nothing and drop a clear that the stop interrupts
        missed_edges_++;
        if (clear_pending_) {
            clear_pending_ = false;
            ignored_requests++;
        }
    } else {
        if (missed_edges_)
            resume_sampler(now);
        count_or_clear(now);
        if (next_edge_sync_) {
            anchor_count_ = count_;
            anchor_sync_ = next_edge_sync_;
        }
    }
    last_edge_ = now;
    last_edge_shift_ = next_edge_shift_;

    // Next edge, locked to the reference when the anchor is near
    uint64_t candidate = now + SLOT_PS;
    uint64_t next = candidate;
    uint64_t next_sync = 0;
    while (!anchors_.empty() && anchors_.front().time <= now + 1000)
        anchors_.pop_front();
    if (!anchors_.empty() && anchors_.front().time <= candidate + SLOT_PS / 2) {
        next = anchors_.front().time;
        next_sync = anchors_.front().sync;
        next_edge_shift_ = anchors_.front().shift;
        anchors_.pop_front();
    }
    next_edge_ = next;
    next_edge_sync_ = next_sync;

    // Unit intervals centred on the rising and falling forwarded-clock edges, none while the sampler stands still
    if (sampler_stopped(next))
        return;
    schedule_unit(next, true);
    schedule_unit(next + SLOT_PS / 2, false);
}

void Chip::count_or_clear(uint64_t now) {
    // Clear at the sampler edge of the sync edge after the request
    if (clear_pending_ && next_edge_sync_ != 0 && next_edge_sync_ >= clear_sync_) {
        clear_pending_ = false;
        if (held_ && release_at_clear_)
            held_ = false;
        if (held_) {
            // A clear while held restarts the count and sends an unlogged restart frame
            count_ = 0;
            restart_pending_ = true;
            clear_edge_ps_ = now;
        } else if (clears_ == 0) {
            first_clear_ps_ = now;
            arm_faults(now);
        } else {
            // Later clears drop the hits already detected and rebase the rest
            // on the new count. This edge would have counted count_ + 1, and
            // it counts 0 instead.
            int64_t cleared = count_ + 1;
            while (next_hit_ < hits_.size() && hits_[next_hit_].coarse < cleared) {
                next_hit_++;
                dropped_at_clear++;
            }
            dropped_at_clear += refs_queued_.size();
            refs_queued_.clear();
            for (size_t i = next_hit_; i < hits_.size(); i++)
                hits_[i].coarse -= cleared;
        }
        if (!held_) {
            clears_++;
            if (first_hit_sent_ps_ != UINT64_MAX)
                clears_after_hits++;
            count_ = 0;
            restart_pending_ = true;
            clear_edge_ps_ = now;
        }
    } else {
        count_++;
    }
}

void Chip::schedule_unit(uint64_t centre, bool clock_high) {
    uint64_t start = centre - SLOT_PS / 4;
    for (int pair = 0; pair < 6; pair++)
        unit_bits_[pair] = static_cast<uint8_t>(next_bit(start));

    // Replace the bits on the wire inside a silent or garbage window
    uint64_t wire = centre + timing_.send_delay_ps;
    int quiet = quiet_at(wire);
    for (int pair = 0; quiet && pair < 6; pair++) {
        noise_ ^= noise_ << 13;
        noise_ ^= noise_ >> 7;
        noise_ ^= noise_ << 17;
        unit_bits_[pair] = quiet == 2 ? static_cast<uint8_t>(noise_ >> 63) : 0;
    }
    for (int pair = 0; pair < 6; pair++)
        pins_.push(PinEvent{static_cast<uint64_t>(static_cast<int64_t>(start + timing_.send_delay_ps) +
                                                  timing_.skew_ps[pair]),
                            order_++, pair, unit_bits_[pair]});

    int clock = clock_high && quiet != 1 ? 1 : 0;
    for (const auto &stop : clock_stops_)
        if (wire >= stop.first && wire < stop.second)
            clock = 0;
    pins_.push(PinEvent{wire, order_++, 6, clock});
}

int Chip::next_bit(uint64_t unit_start) {
    if (frame_position_ == 0)
        compose(unit_start);
    frame_position_--;
    return frame_bits_[frame_position_];
}

void Chip::compose(uint64_t unit_start) {
    Word128 word;
    int64_t coarse;
    int channel = 0;
    int ref = 0;
    char flag = '-';
    bool logged = false;
    bool hit = false;
    bool idle = false;

    // Pick the frame: restart, oldest eligible hit or reference, else idle
    if (restart_pending_) {
        restart_pending_ = false;
        coarse = 0;
        ref = 1;
        flag = 'R';
        logged = true;
        restart_frames++;
    } else if (!clears_) {
        coarse = count_ - ELIGIBLE_DELAY;
        if (clear_edge_ps_ && coarse < 0)
            coarse = 0;
    } else {
        bool hit_ready = next_hit_ < hits_.size() && hits_[next_hit_].coarse + ELIGIBLE_DELAY <= count_;
        bool ref_ready = !refs_queued_.empty() && refs_queued_.front().coarse + ELIGIBLE_DELAY <= count_;
        if (hit_ready && (!ref_ready || hits_[next_hit_].coarse <= refs_queued_.front().coarse)) {
            const HitLine &line = hits_[next_hit_++];
            coarse = line.coarse;
            channel = line.channel;
            word = line.word;
            logged = hit = true;
            hit_frames++;
        } else if (ref_ready) {
            const Queued &item = refs_queued_.front();
            coarse = item.coarse;
            channel = item.channel;
            word = item.word;
            ref = 1;
            logged = true;
            if (item.window >= 0)
                windows[item.window].end_ps = unit_start + timing_.send_delay_ps + FRAME_PS;
            refs_queued_.pop_front();
            ref_frames++;
        } else {
            // Idle frames carry the newest count whose hits are all eligible
            coarse = count_ - ELIGIBLE_DELAY < 0 ? 0 : count_ - ELIGIBLE_DELAY;
            idle = true;
        }
    }

    // Assemble the 160 frame bits
    int64_t coarse20 = coarse & COUNT_MASK;
    for (int i = 0; i < 128; i++)
        frame_bits_[32 + i] = static_cast<uint8_t>(word.bit(i));
    for (int i = 0; i < 20; i++)
        frame_bits_[12 + i] = static_cast<uint8_t>((coarse20 >> i) & 1);
    for (int i = 0; i < 3; i++)
        frame_bits_[9 + i] = static_cast<uint8_t>((channel >> i) & 1);
    frame_bits_[8] = static_cast<uint8_t>(ref);
    uint8_t crc = crc8(frame_bits_);
    for (int i = 0; i < 8; i++)
        frame_bits_[i] = static_cast<uint8_t>((crc >> i) & 1);

    // Corrupt the frame inside a CRC burst
    uint64_t wire = unit_start + timing_.send_delay_ps;
    for (Burst &burst : bursts_) {
        if (wire >= burst.start && wire < burst.end) {
            if (burst.window < 0) {
                burst.window = static_cast<int>(windows.size());
                windows.push_back(FaultWindow{index_, "crc_burst", wire, wire});
                windows.back().last_frame_ps = wire;
            }
            windows[burst.window].end_ps = wire + FRAME_PS;
            frame_bits_[0] ^= 1;
            corrupted_frames++;
            flag = 'X';
            break;
        }
    }

    // Note the last whole frame before each window that is known ahead
    uint64_t frame_end = wire + FRAME_SPAN_PS;
    for (FaultWindow &window : windows)
        if (window.kind != "crc_burst" && frame_end <= window.start_ps)
            window.last_frame_ps = frame_end;
    frame_end_[1] = frame_end_[0];
    frame_end_[0] = frame_end;

    if (idle && idle_log_)
        fprintf(idle_log_, "%" PRIu64 " %" PRId64 "\n", unit_start, coarse);

    frames_sent++;
    frame_position_ = 160;
    if (hit) {
        last_hit_sent_ps_ = wire;
        if (first_hit_sent_ps_ == UINT64_MAX)
            first_hit_sent_ps_ = wire;
    }
    if (logged && clears_ && log_) {
        if (flag == 'X')
            corrupted_logged++;

        // A restart frame carries count 0, so it is logged at the clear edge that the count refers to
        uint64_t logged_time = flag == 'R' ? clear_edge_ps_ : wire;
        fprintf(log_, "%" PRIu64 " %" PRId64 " %d %d %016" PRIx64 "%016" PRIx64 " %c\n", logged_time, coarse20,
                channel, ref, word.high, word.low, flag);
    }
}
