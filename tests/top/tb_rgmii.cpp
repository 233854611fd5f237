// RGMII transmit-side receiver
#include "tb_rgmii.h"

#include <cinttypes>

namespace {

const size_t MAX_WORDS = 368;
const size_t NOTE_LIMIT = 40;
const uint64_t SLOT_MASK = (1ull << 48) - 1;

// A 48-bit slot or slot difference as a signed number, so that slot 2^48 - 1 comes just before slot 0
int64_t signed_slot(uint64_t slot) {
    slot &= SLOT_MASK;
    return slot >> 47 ? static_cast<int64_t>(slot) - (1ll << 48) : static_cast<int64_t>(slot);
}

// Whether a marker's slot[39:9] comes after the last one, across the wrap of the 31-bit field
bool marker_after(uint32_t marker, uint32_t last) {
    uint32_t step = (marker - last) & 0x7FFFFFFF;
    return step != 0 && step < 0x40000000;
}

uint32_t crc32(const uint8_t *data, size_t length) {
    uint32_t crc = 0xFFFFFFFFu;
    for (size_t i = 0; i < length; i++) {
        crc ^= data[i];
        for (int bit = 0; bit < 8; bit++)
            crc = (crc >> 1) ^ (0xEDB88320u & (0u - (crc & 1)));
    }
    return ~crc;
}

uint32_t word_at(const uint8_t *data) {
    return (static_cast<uint32_t>(data[0]) << 24) | (static_cast<uint32_t>(data[1]) << 16) |
           (static_cast<uint32_t>(data[2]) << 8) | data[3];
}

}  // namespace

bool RgmiiReceiver::open(const std::string &folder) {
    tags_ = fopen((folder + "/rx.tags").c_str(), "w");
    packets_ = fopen((folder + "/rx.packets").c_str(), "w");
    replies_ = fopen((folder + "/host.replies").c_str(), "w");
    return tags_ && packets_ && replies_;
}

void RgmiiReceiver::close() {
    if (in_frame_)
        note("frame still in progress at the end of the run");
    if (frame_dump)
        fclose(frame_dump);
    frame_dump = nullptr;
    if (tags_)
        fclose(tags_);
    if (packets_)
        fclose(packets_);
    if (replies_)
        fclose(replies_);
    tags_ = packets_ = replies_ = nullptr;
}

void RgmiiReceiver::disarm() {
    if (in_frame_)
        note("frame cut short by a board reset");
    armed_ = watching_ = in_frame_ = have_rising_ = false;
}

void RgmiiReceiver::global_clear(const uint64_t edge_ps[4]) {
    for (int k = 0; k < 4; k++)
        next_base_ps_[k] = edge_ps[k];
    next_base_ = true;
}

void RgmiiReceiver::note(const std::string &text) {
    if (notes.size() < NOTE_LIMIT)
        notes.push_back(text);
}

void RgmiiReceiver::keep_reply() {
    reply_frames++;

    // Flip the last payload bit of one UDP reply and mend its FCS, so only the reply check can see it
    bool udp = wire_.size() >= 50 && wire_[12] == 0x08 && wire_[13] == 0x00 && wire_[23] == 17;
    if (udp && ++udp_replies_ == flip_reply) {
        size_t udp_length = (wire_[38] << 8) | wire_[39];
        size_t last = 34 + udp_length - 1;
        if (udp_length >= 16 && last < wire_.size() - 4) {
            wire_[last] ^= 1;
            uint32_t fcs = crc32(wire_.data(), wire_.size() - 4);
            for (int i = 0; i < 4; i++)
                wire_[wire_.size() - 4 + i] = static_cast<uint8_t>(fcs >> (8 * i));
            char text[40];
            snprintf(text, sizeof text, "0x%08x", word_at(wire_.data() + 46));
            planted_reply = text;
        }
    }

    fprintf(replies_, "%" PRIu64 " ", frame_start_);
    for (uint8_t value : wire_)
        fprintf(replies_, "%02x", value);
    fputc('\n', replies_);
}

void RgmiiReceiver::edge(uint64_t now, bool rising, int control, int data) {
    // Outputs are not defined under the board reset, so the first frame can only start after an idle cycle
    if (!watching_) {
        watching_ = armed_ && rising && !control;
        return;
    }
    if (rising) {
        enable_ = control;
        low_nibble_ = data & 15;
        have_rising_ = true;
        if (enable_ && !in_frame_) {
            in_frame_ = true;
            frame_start_ = now;
            bytes_.clear();
        }
        return;
    }
    if (!have_rising_)
        return;
    have_rising_ = false;

    // TX_CTL at the falling edge is TX_EN xor TX_ER
    int error = control ^ enable_;
    if (enable_) {
        if (error)
            transmit_errors++;
        bytes_.push_back(static_cast<uint8_t>(((data & 15) << 4) | low_nibble_));
    } else if (in_frame_) {
        in_frame_ = false;
        frame_end_ = now;
        frame_done();
    }
}

void RgmiiReceiver::frame_done() {
    frames++;
    char text[160];

    // Check the preamble and start delimiter
    size_t start = 0;
    while (start < bytes_.size() && bytes_[start] == 0x55)
        start++;
    if (start != 7 || start >= bytes_.size() || bytes_[start] != 0xD5) {
        preamble_errors++;
        snprintf(text, sizeof text, "frame at %" PRIu64 " ps: bad preamble (%zu bytes of 0x55)", frame_start_, start);
        note(text);
        return;
    }
    std::vector<uint8_t> body(bytes_.begin() + 8, bytes_.end());
    if (frame_dump) {
        fprintf(frame_dump, "%" PRIu64 " ", frame_start_);
        for (uint8_t value : body)
            fprintf(frame_dump, "%02x", value);
        fputc('\n', frame_dump);
    }

    // Check length and FCS
    if (body.size() < 64) {
        runt_frames++;
        snprintf(text, sizeof text, "frame at %" PRIu64 " ps: %zu bytes, below 64", frame_start_, body.size());
        note(text);
        return;
    }
    size_t length = body.size() - 4;
    bool data_packet = body.size() > 46 && body[12] == 0x08 && body[13] == 0x00 && body[42] == 0x54 && body[43] == 0x54;
    if (data_packet && ++data_seen_ == corrupt_frame)
        body[length / 2] ^= 0x10;
    uint32_t fcs = crc32(body.data(), length);
    uint32_t sent = body[length] | (body[length + 1] << 8) | (body[length + 2] << 16) |
                    (static_cast<uint32_t>(body[length + 3]) << 24);
    if (fcs != sent) {
        fcs_errors++;
        snprintf(text, sizeof text, "frame at %" PRIu64 " ps: FCS %08x, expected %08x", frame_start_, sent, fcs);
        note(text);
        return;
    }
    wire_ = body;
    body.resize(length);

    unsigned type = (body[12] << 8) | body[13];
    if (type == 0x0806) {
        arp_frames++;
        keep_reply();
        return;
    }
    if (type != 0x0800) {
        other_frames++;
        keep_reply();
        return;
    }
    decode_ipv4(body);
}

void RgmiiReceiver::decode_ipv4(const std::vector<uint8_t> &body) {
    char text[160];
    const uint8_t *ip = body.data() + 14;
    size_t available = body.size() - 14;
    size_t header = (ip[0] & 15) * 4;
    size_t total = (ip[2] << 8) | ip[3];
    if ((ip[0] >> 4) != 4 || header < 20 || total < header + 8 || total > available) {
        malformed_packets++;
        snprintf(text, sizeof text, "frame at %" PRIu64 " ps: bad IPv4 header", frame_start_);
        note(text);
        return;
    }

    // Check the header checksum
    uint32_t sum = 0;
    for (size_t i = 0; i < header; i += 2)
        sum += (ip[i] << 8) | ip[i + 1];
    while (sum >> 16)
        sum = (sum & 0xFFFF) + (sum >> 16);
    if (sum != 0xFFFF) {
        ip_checksum_errors++;
        snprintf(text, sizeof text, "frame at %" PRIu64 " ps: IPv4 header checksum fails", frame_start_);
        note(text);
        return;
    }
    if (ip[9] != 17) {
        other_frames++;
        keep_reply();
        return;
    }

    const uint8_t *udp = ip + header;
    size_t udp_length = (udp[4] << 8) | udp[5];
    if (udp_length != total - header || udp_length < 8) {
        malformed_packets++;
        snprintf(text, sizeof text, "frame at %" PRIu64 " ps: UDP length %zu against IP %zu", frame_start_,
                 udp_length, total - header);
        note(text);
        return;
    }
    const uint8_t *payload = udp + 8;
    size_t length = udp_length - 8;
    if (length >= 4 && payload[0] == 0x54 && payload[1] == 0x54) {
        if (udp[6] || udp[7]) {
            malformed_packets++;
            note("data packet with a UDP checksum");
            return;
        }
        decode_data(payload, length);
    } else {
        other_frames++;
        keep_reply();
    }
}

void RgmiiReceiver::decode_data(const uint8_t *payload, size_t length) {
    char text[200];
    size_t words = length / 4;
    if (length % 4 || words < 4 || words > MAX_WORDS) {
        malformed_packets++;
        snprintf(text, sizeof text, "packet at %" PRIu64 " ps: %zu bytes of payload", frame_start_, length);
        note(text);
        return;
    }
    uint32_t head = word_at(payload);
    uint32_t second = word_at(payload + 4);
    uint32_t sequence = word_at(payload + 8);
    unsigned version = (head >> 8) & 0xFF;
    unsigned live = (head >> 4) & 15;
    unsigned stream = second >> 16;
    uint64_t slot_high = second & 0xFFFF;
    if (version != 1 || (head & 15)) {
        malformed_packets++;
        snprintf(text, sizeof text, "packet at %" PRIu64 " ps: header word %08x", frame_start_, head);
        note(text);
        return;
    }
    data_packets++;
    streams[stream]++;
    if (!first_packet_ps)
        first_packet_ps = frame_start_;
    last_packet_ps = frame_start_;
    fprintf(packets_, "%" PRIu64 " %u %u %zu %u\n", frame_start_, sequence, stream, words, live);

    // Count the slots of a new stream from the latest global clear, since S restarted there
    if (have_stream_ && stream != last_stream_ && next_base_)
        for (int k = 0; k < 4; k++)
            clear_ps[k] = next_base_ps_[k];

    // Follow the packet sequence within a stream
    if (!have_stream_ || stream != last_stream_) {
        if (sequence != 0) {
            sequence_gaps++;
            snprintf(text, sizeof text, "packet at %" PRIu64 " ps: stream %u starts at packet %u", frame_start_,
                     stream, sequence);
            note(text);
        }
        have_slot_ = false;
    } else if (sequence != last_packet_ + 1) {
        sequence_gaps++;
        snprintf(text, sizeof text, "packet at %" PRIu64 " ps: packet %u follows %u", frame_start_, sequence,
                 last_packet_);
        note(text);
    }
    have_stream_ = true;
    last_stream_ = stream;
    last_packet_ = sequence;

    // Walk the records
    bool have_marker = false;
    bool marker_open = false;
    uint64_t base = 0;
    uint32_t last_marker = 0;
    for (size_t n = 3; n < words; n++) {
        uint32_t record = word_at(payload + 4 * n);
        records++;
        if (record >> 31) {
            uint32_t marker = record & 0x7FFFFFFF;
            markers++;
            // Compare markers and slots on their difference, since a tag just after a clear can lie below slot 0
            if (marker_open || (have_marker && !marker_after(marker, last_marker))) {
                marker_errors++;
                snprintf(text, sizeof text, "packet at %" PRIu64 " ps: word %zu marker %08x not followed by a new slot",
                         frame_start_, n, record);
                note(text);
            }
            uint64_t marker_high = marker >> 23;
            base = (slot_high >> 8) << 40;
            if (marker_high < (slot_high & 0xFF))
                base += 1ull << 40;
            base += static_cast<uint64_t>(marker) << 9;
            have_marker = true;
            marker_open = true;
            last_marker = marker;
            continue;
        }
        if (!have_marker) {
            marker_errors++;
            snprintf(text, sizeof text, "packet at %" PRIu64 " ps: tag before the first marker", frame_start_);
            note(text);
            continue;
        }
        marker_open = false;
        unsigned channel = (record >> 26) & 31;
        uint64_t slot = (base + ((record >> 17) & 0x1FF)) & SLOT_MASK;
        unsigned fine = record & 0x1FFFF;
        if (have_slot_ && signed_slot(slot - last_slot_) < 0) {
            order_errors++;
            snprintf(text, sizeof text, "packet at %" PRIu64 " ps: slot %" PRIu64 " after %" PRIu64, frame_start_, slot,
                     last_slot_);
            note(text);
        }
        have_slot_ = true;
        last_slot_ = slot;
        uint64_t clear = clear_ps[channel >> 3];
        if (clear) {
            int64_t hit_ps = static_cast<int64_t>(clear) + signed_slot(slot) * 4000;
            uint64_t latency = static_cast<int64_t>(frame_end_) > hit_ps ? frame_end_ - hit_ps : 0;
            if (latency > max_latency_ps)
                max_latency_ps = latency;
            if (latency > latency_limit_ps)
                late_tags++;
        }
        tags++;
        if (tags == flip_tag) {
            fine ^= 1;
            planted = "slot " + std::to_string(slot) + " channel " + std::to_string(channel) + " fine " +
                      std::to_string(fine);
        }
        fprintf(tags_, "%" PRIu64 " %u %u\n", slot, channel, fine);
    }
    if (marker_open) {
        marker_errors++;
        snprintf(text, sizeof text, "packet at %" PRIu64 " ps: ends on a marker", frame_start_);
        note(text);
    }
}
