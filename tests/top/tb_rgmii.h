// RGMII transmit-side receiver
#pragma once

#include <cstdint>
#include <cstdio>
#include <map>
#include <string>
#include <vector>

class RgmiiReceiver {
public:
    bool open(const std::string &folder);
    void close();
    // Sample TX_CTL and TXD at one edge of TXC
    void edge(uint64_t now, bool rising, int control, int data);
    // Start watching at the first idle cycle after the board reset
    void arm() { armed_ = true; }
    // Stop watching while the board reset is asserted again
    void disarm();

    uint64_t frames = 0, data_packets = 0, other_frames = 0, arp_frames = 0;
    uint64_t preamble_errors = 0, fcs_errors = 0, ip_checksum_errors = 0, runt_frames = 0;
    uint64_t malformed_packets = 0, marker_errors = 0, sequence_gaps = 0, order_errors = 0;
    uint64_t transmit_errors = 0, tags = 0, records = 0, markers = 0;
    uint64_t reply_frames = 0;  // every good frame that is not a data packet, kept in host.replies
    uint64_t first_packet_ps = 0, last_packet_ps = 0;

    // Latency from the hit's slot to the end of its packet on the wire
    uint64_t clear_ps[4] = {0, 0, 0, 0};
    // Take the clear edges of a later global clear as the time base of the next stream
    void global_clear(const uint64_t edge_ps[4]);
    uint64_t latency_limit_ps = 100000000;
    uint64_t max_latency_ps = 0, late_tags = 0;
    std::map<unsigned, uint64_t> streams;  // stream sequence to packet count
    std::vector<std::string> notes;

    // Planted faults that show the checks work, 0 when off: the data packet whose FCS check fails, the tag
    // whose fine bit flips and the UDP reply whose last bit flips, counted from 1
    uint64_t corrupt_frame = 0;
    uint64_t flip_tag = 0;
    uint64_t flip_reply = 0;
    std::string planted;
    std::string planted_reply;

    // Optional record of every frame after its start delimiter
    FILE *frame_dump = nullptr;

private:
    void frame_done();
    void decode_ipv4(const std::vector<uint8_t> &body);
    void decode_data(const uint8_t *payload, size_t length);
    void note(const std::string &text);
    void keep_reply();

    std::vector<uint8_t> bytes_;
    std::vector<uint8_t> wire_;  // frame from the destination MAC to the FCS
    uint64_t udp_replies_ = 0;
    uint64_t data_seen_ = 0;
    bool armed_ = false;
    bool watching_ = false;
    bool in_frame_ = false;
    bool have_rising_ = false;
    int enable_ = 0;
    int low_nibble_ = 0;
    uint64_t frame_start_ = 0;
    uint64_t frame_end_ = 0;

    bool have_stream_ = false;
    uint64_t next_base_ps_[4] = {0, 0, 0, 0};
    bool next_base_ = false;
    unsigned last_stream_ = 0;
    uint32_t last_packet_ = 0;
    bool have_slot_ = false;
    uint64_t last_slot_ = 0;

    FILE *tags_ = nullptr;
    FILE *packets_ = nullptr;
    FILE *replies_ = nullptr;
};
