// Ethernet smoke test: tags in, RGMII out; ARP and commands in, replies out

#include "Vtb_eth_top.h"
#include "verilated.h"

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <functional>
#include <string>
#include <vector>

static Vtb_eth_top* top;
static uint64_t now_ps = 0;
static uint64_t core_cycle = 0;
static int failures = 0;
static bool verbose = false;

#define CHECK(cond, ...)                                              \
    do {                                                              \
        if (!(cond)) {                                                \
            failures++;                                               \
            printf("FAIL %s:%d: ", __FILE__, __LINE__);               \
            printf(__VA_ARGS__);                                      \
            printf("\n");                                             \
        }                                                             \
    } while (0)

// ---------------------------------------------------------------- utilities

static uint32_t crc32(const std::vector<uint8_t>& data, size_t length) {
    uint32_t crc = 0xFFFFFFFFu;
    for (size_t i = 0; i < length; i++) {
        crc ^= data[i];
        for (int b = 0; b < 8; b++)
            crc = (crc >> 1) ^ ((crc & 1) ? 0xEDB88320u : 0);
    }
    return ~crc;
}

static uint32_t be32(const std::vector<uint8_t>& d, size_t at) {
    return (uint32_t(d[at]) << 24) | (uint32_t(d[at + 1]) << 16) | (uint32_t(d[at + 2]) << 8) | d[at + 3];
}
static uint16_t be16(const std::vector<uint8_t>& d, size_t at) { return uint16_t((d[at] << 8) | d[at + 1]); }
static void put16(std::vector<uint8_t>& d, uint16_t v) { d.push_back(v >> 8); d.push_back(v & 0xFF); }
static void put32(std::vector<uint8_t>& d, uint32_t v) { put16(d, v >> 16); put16(d, v & 0xFFFF); }
static void put48(std::vector<uint8_t>& d, uint64_t v) { put16(d, v >> 32); put32(d, uint32_t(v)); }
static uint64_t be48(const std::vector<uint8_t>& d, size_t at) { return (uint64_t(be16(d, at)) << 32) | be32(d, at + 2); }

static uint16_t ip_sum(const std::vector<uint8_t>& d, size_t at, size_t length) {
    uint32_t sum = 0;
    for (size_t i = 0; i < length; i += 2) sum += be16(d, at + i);
    while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
    return uint16_t(sum);
}

static const uint64_t LOCAL_MAC = 0x025454000001ull;
static const uint32_t LOCAL_IP = 0x0A000002;
static const uint32_t DATA_IP = 0x0A000001;
static const uint16_t DATA_PORT = 21588, CONTROL_PORT = 21589;
static const uint64_t HOST_MAC = 0x0200000000AAull;
static const uint32_t HOST_IP = 0x0A000001;
static const uint16_t HOST_PORT = 40000;

// ---------------------------------------------------------------- clocks

struct Clock { uint64_t half; uint64_t next; int value; };
static Clock clocks[3] = {{6667, 6667, 0}, {4000, 4000, 0}, {4000, 1500, 0}};

// drain source
struct Tag { uint64_t slot; int channel; int fine; };
static std::deque<Tag> offered;
static std::vector<Tag> accepted;
static std::vector<uint64_t> accepted_cycle;
static bool drain_enable = true;

// The drain offers only tags at or below C, which is at least 5,750 slots
// behind S, so S follows the offered tag at that distance unless a test
// moves it on.
static uint64_t slot_counter = 0;

static void drive_slot_counter() {
    uint64_t front = offered.empty() ? (accepted.empty() ? 0 : accepted.back().slot) : offered.front().slot;
    if (front + 5750 > slot_counter) slot_counter = front + 5750;
    top->slot_count = slot_counter & 0xFFFFFFFFFFFFull;
}

static void drive_drain() {
    bool valid = drain_enable && !offered.empty();
    top->in_valid = valid;
    if (valid) {
        top->in_slot = offered.front().slot;
        top->in_channel = offered.front().channel;
        top->in_fine = offered.front().fine;
    }
}

// transmit monitor
struct Frame { uint64_t start_ps; uint64_t end_ps; std::vector<uint8_t> raw; bool error; int gap_before; };
static std::vector<Frame> frames;
static bool tx_in_frame = false;
static int tx_idle = 1000;
static Frame tx_frame;
static FILE* tx_trace = nullptr;

static void monitor_tx() {
    bool enable = top->tx_ctl_rise;
    bool error = top->tx_ctl_rise ^ top->tx_ctl_fall;
    uint8_t value = uint8_t((top->txd_fall << 4) | top->txd_rise);
    // log every active RGMII cycle for a cycle-exact comparison of two builds
    if (tx_trace && (enable || error || value))
        fprintf(tx_trace, "%llu %d %d %02x\n", (unsigned long long)now_ps, enable, error, value);
    if (enable) {
        if (!tx_in_frame) {
            tx_frame = Frame{now_ps, 0, {}, false, tx_idle};
            tx_in_frame = true;
        }
        tx_frame.raw.push_back(value);
        if (error) tx_frame.error = true;
        tx_idle = 0;
    } else {
        if (tx_in_frame) {
            tx_frame.end_ps = now_ps;
            frames.push_back(tx_frame);
            tx_in_frame = false;
        }
        tx_idle++;
    }
}

// receive driver
struct RxCycle { uint8_t value; bool valid; bool error; };
static std::deque<RxCycle> rx_queue;

static void drive_rx() {
    RxCycle c{0, false, false};
    if (!rx_queue.empty()) { c = rx_queue.front(); rx_queue.pop_front(); }
    top->rxd_rise = c.value & 0xF;
    top->rxd_fall = c.value >> 4;
    top->rx_ctl_rise = c.valid;
    top->rx_ctl_fall = c.valid ^ c.error;
}

static void send_frame(std::vector<uint8_t> body, bool corrupt = false) {
    while (body.size() < 60) body.push_back(0);
    uint32_t fcs = crc32(body, body.size());
    if (corrupt) fcs ^= 1;
    for (int i = 0; i < 4; i++) body.push_back(uint8_t(fcs >> (8 * i)));
    for (int i = 0; i < 7; i++) rx_queue.push_back({0x55, true, false});
    rx_queue.push_back({0xD5, true, false});
    for (uint8_t b : body) rx_queue.push_back({b, true, false});
    for (int i = 0; i < 12; i++) rx_queue.push_back({0, false, false});
}

// one simulation step to the next clock edge
static void step() {
    uint64_t t = clocks[0].next;
    for (auto& c : clocks) if (c.next < t) t = c.next;
    now_ps = t;
    bool rising[3] = {false, false, false};
    top->eval();
    bool fire = top->in_valid && top->in_ready;
    for (int i = 0; i < 3; i++) {
        if (clocks[i].next == t) {
            clocks[i].value ^= 1;
            clocks[i].next += clocks[i].half;
            rising[i] = clocks[i].value;
        }
    }
    top->clk_core = clocks[0].value;
    top->clk_eth_tx = clocks[1].value;
    top->clk_eth_rx = clocks[2].value;
    top->eval();
    if (rising[0]) {
        core_cycle++;
        if (fire) {
            accepted.push_back(offered.front());
            accepted_cycle.push_back(core_cycle);
            offered.pop_front();
        }
        drive_drain();
        drive_slot_counter();
        top->counter_clear = 0;
    }
    if (rising[1]) monitor_tx();
    if (rising[2]) drive_rx();
    top->eval();
}

static bool run_until(std::function<bool()> done, uint64_t limit_ps) {
    uint64_t end = now_ps + limit_ps;
    while (now_ps < end) {
        step();
        if (done()) return true;
    }
    return false;
}

static void run_for(uint64_t ps) { run_until([] { return false; }, ps); }

// ---------------------------------------------------------------- frame checks

struct Parsed {
    bool ok = false;
    bool is_arp = false;
    uint64_t dest_mac = 0, source_mac = 0;
    uint16_t ident = 0, source_port = 0, dest_port = 0;
    uint32_t source_ip = 0, dest_ip = 0;
    std::vector<uint32_t> words;
    std::vector<uint8_t> body;
};

static size_t frames_checked = 0;

// check the framing, FCS, IP and UDP headers of every new frame
static Parsed parse(const Frame& f) {
    Parsed p;
    const auto& r = f.raw;
    if (f.error) { printf("  frame with TX_ER at %.3f us\n", f.start_ps / 1e6); return p; }
    CHECK(r.size() >= 8 + 64, "frame of %zu bytes is short", r.size());
    if (r.size() < 8 + 64) return p;
    for (int i = 0; i < 7; i++) CHECK(r[i] == 0x55, "preamble byte %d is %02x", i, r[i]);
    CHECK(r[7] == 0xD5, "SFD is %02x", r[7]);
    CHECK(f.gap_before >= 12, "inter-frame gap of %d bytes", f.gap_before);
    std::vector<uint8_t> d(r.begin() + 8, r.end());
    uint32_t fcs = uint32_t(d[d.size() - 4]) | (uint32_t(d[d.size() - 3]) << 8) |
                   (uint32_t(d[d.size() - 2]) << 16) | (uint32_t(d[d.size() - 1]) << 24);
    CHECK(crc32(d, d.size() - 4) == fcs, "bad FCS");
    p.body = d;
    p.dest_mac = be48(d, 0);
    p.source_mac = be48(d, 6);
    CHECK(p.source_mac == LOCAL_MAC, "source MAC %012llx", (unsigned long long)p.source_mac);
    uint16_t type = be16(d, 12);
    if (type == 0x0806) {
        p.is_arp = true;
        p.ok = true;
        return p;
    }
    CHECK(type == 0x0800, "ethertype %04x", type);
    CHECK(d[14] == 0x45, "version and length %02x", d[14]);
    CHECK(ip_sum(d, 14, 20) == 0xFFFF, "IP header checksum");
    uint16_t total = be16(d, 16);
    p.ident = be16(d, 18);
    CHECK(be16(d, 20) == 0x4000, "flags %04x", be16(d, 20));
    CHECK(d[22] == 64 && d[23] == 17, "TTL %d protocol %d", d[22], d[23]);
    p.source_ip = be32(d, 26);
    p.dest_ip = be32(d, 30);
    CHECK(p.source_ip == LOCAL_IP, "source IP");
    p.source_port = be16(d, 34);
    p.dest_port = be16(d, 36);
    uint16_t udp_length = be16(d, 38);
    CHECK(be16(d, 40) == 0, "UDP checksum not zero");
    CHECK(udp_length + 20 == total, "UDP length %d, IP length %d", udp_length, total);
    CHECK((udp_length - 8) % 4 == 0, "payload not whole words");
    CHECK(14 + total + 4 <= d.size(), "frame shorter than its IP length");
    size_t pad = d.size() - 4 - 14 - total;
    CHECK(pad == 0 || d.size() == 64, "padding %zu bytes on a %zu byte frame", pad, d.size());
    for (size_t i = 42; i + 4 <= 34u + udp_length; i += 4) p.words.push_back(be32(d, i));
    p.ok = true;
    return p;
}

// data stream checker
static size_t next_expected = 0;
static bool allow_skips = false;
static size_t skipped_tags = 0;
static int expected_stream = -1;
static uint32_t expected_packet = 0;
static size_t data_packets = 0, data_records = 0, data_markers = 0, full_packets = 0, missing_packets = 0;
static int last_ident = -1;
static std::vector<std::pair<uint64_t, size_t>> data_frame_times;

static void check_data(const Frame& f, const Parsed& p) {
    const auto& w = p.words;
    CHECK(p.dest_mac == 0xFFFFFFFFFFFFull, "data destination MAC");
    CHECK(p.dest_ip == DATA_IP && p.source_port == DATA_PORT && p.dest_port == DATA_PORT, "data addresses");
    CHECK(w.size() >= 5 && w.size() <= 368, "payload of %zu words", w.size());
    if (w.size() < 5) return;
    if (w.size() == 368) full_packets++;
    CHECK((w[0] >> 16) == 0x5454 && ((w[0] >> 8) & 0xFF) == 1 && (w[0] & 0xF) == 0, "header word 0 %08x", w[0]);
    CHECK(((w[0] >> 4) & 0xF) == top->live_mask, "live mask in %08x", w[0]);
    int stream = w[1] >> 16;
    uint32_t packet = w[2];
    if (stream != expected_stream) {
        CHECK(packet == 0 || allow_skips, "stream %d starts at packet %u", stream, packet);
        CHECK(expected_stream < 0 || stream == expected_stream + 1, "stream %d follows stream %d", stream, expected_stream);
        expected_stream = stream;
        expected_packet = packet;
    }
    if (packet != expected_packet) {
        CHECK(allow_skips, "packet sequence %u, expected %u", packet, expected_packet);
        if (verbose) printf("  packets %u to %u missing\n", expected_packet, packet - 1);
        missing_packets += packet - expected_packet;
    }
    expected_packet = packet + 1;
    data_packets++;
    if (verbose) {
        printf("  packet %u stream %d words:", packet, stream);
        for (size_t i = 0; i < 8 && i < w.size(); i++) printf(" %08x", w[i]);
        printf(" ... %08x %08x\n", w[w.size() - 2], w[w.size() - 1]);
    }
    data_frame_times.push_back({f.start_ps, w.size()});
    uint64_t high = w[1] & 0xFFFF;
    CHECK((w[3] >> 31) == 1, "word 3 is not a marker");
    int64_t marker = -1;
    uint64_t previous_high_slot = ~0ull;
    for (size_t i = 3; i < w.size(); i++) {
        if (w[i] >> 31) {
            uint64_t m = w[i] & 0x7FFFFFFF;
            if (i == 3) CHECK(((m >> 23) & 0xFF) == (high & 0xFF), "first marker disagrees with word 1");
            CHECK(int64_t(m) != marker, "marker repeated without a change");
            CHECK(i + 1 < w.size() && !(w[i + 1] >> 31), "marker not followed by a tag");
            marker = int64_t(m);
            data_markers++;
            continue;
        }
        uint64_t slot = ((high >> 8) << 40) | (uint64_t(marker) << 9) | ((w[i] >> 17) & 0x1FF);
        if (((uint64_t(marker) >> 23) & 0xFF) < (high & 0xFF)) slot += 1ull << 40;
        slot &= 0xFFFFFFFFFFFFull;
        int channel = (w[i] >> 26) & 0x1F, fine = w[i] & 0x1FFFF;
        if (previous_high_slot != ~0ull)
            CHECK(((slot >> 9) == previous_high_slot) == (w[i - 1] >> 31 == 0), "marker placement at word %zu", i);
        previous_high_slot = slot >> 9;
        data_records++;
        bool found = false;
        size_t first_try = next_expected;
        while (next_expected < accepted.size()) {
            const Tag& t = accepted[next_expected++];
            if (t.slot == slot && t.channel == channel && t.fine == fine) { found = true; break; }
            if (!allow_skips) break;
            skipped_tags++;
        }
        CHECK(found, "tag %llx %d %d out of order or unknown, expected %llx %d %d", (unsigned long long)slot, channel, fine,
              first_try < accepted.size() ? (unsigned long long)accepted[first_try].slot : 0ull,
              first_try < accepted.size() ? accepted[first_try].channel : -1,
              first_try < accepted.size() ? accepted[first_try].fine : -1);
    }
}

// control replies and ARP
struct Reply { uint32_t tag; std::vector<uint32_t> status; std::vector<uint32_t> data; };
static std::deque<Reply> replies;
static std::deque<Parsed> arp_replies;

static void check_new_frames() {
    while (frames_checked < frames.size()) {
        const Frame& f = frames[frames_checked++];
        Parsed p = parse(f);
        if (verbose)
            printf("  frame at %.3f us, %zu bytes, port %u, %zu words\n", f.start_ps / 1e6, f.raw.size(),
                   p.source_port, p.words.size());
        if (!p.ok) continue;
        if (p.is_arp) { arp_replies.push_back(p); continue; }
        if (last_ident >= 0 && !allow_skips) CHECK(p.ident == uint16_t(last_ident + 1), "identification %u after %d", p.ident, last_ident);
        last_ident = p.ident;
        if (p.source_port == DATA_PORT) {
            check_data(f, p);
        } else if (p.source_port == CONTROL_PORT) {
            CHECK(p.dest_mac == HOST_MAC && p.dest_ip == HOST_IP && p.dest_port == HOST_PORT, "reply addresses");
            Reply r;
            CHECK(p.words.size() >= 2 && (p.words[0] >> 8) == 0x544301, "reply header %08x", p.words.empty() ? 0 : p.words[0]);
            r.tag = p.words.size() > 1 ? p.words[1] : 0;
            for (size_t i = 2; i + 1 < p.words.size(); i += 2) {
                r.status.push_back(p.words[i]);
                r.data.push_back(p.words[i + 1]);
            }
            replies.push_back(r);
        } else {
            CHECK(false, "frame from port %u", p.source_port);
        }
    }
}

// ---------------------------------------------------------------- host side

static std::vector<uint8_t> udp_frame(uint64_t dest_mac, uint32_t dest_ip, uint16_t dest_port,
                                      const std::vector<uint32_t>& words) {
    std::vector<uint8_t> d;
    put48(d, dest_mac);
    put48(d, HOST_MAC);
    put16(d, 0x0800);
    size_t ip = d.size();
    put16(d, 0x4500);
    put16(d, uint16_t(28 + 4 * words.size()));
    put16(d, 0x1234);
    put16(d, 0x4000);
    put16(d, 0x4011);
    put16(d, 0);
    put32(d, HOST_IP);
    put32(d, dest_ip);
    uint16_t sum = ip_sum(d, ip, 20);
    d[ip + 10] = uint8_t(~sum >> 8);
    d[ip + 11] = uint8_t(~sum);
    put16(d, HOST_PORT);
    put16(d, dest_port);
    put16(d, uint16_t(8 + 4 * words.size()));
    put16(d, 0);
    for (uint32_t w : words) put32(d, w);
    return d;
}

struct Op { bool write; uint16_t addr; uint32_t data; };
static uint32_t next_tag = 0x100;

static std::vector<uint32_t> command_words(const std::vector<Op>& ops, uint32_t tag, uint32_t magic = 0x5443) {
    std::vector<uint32_t> w{(magic << 16) | (1u << 8) | uint32_t(ops.size()), tag};
    for (const Op& o : ops) {
        w.push_back((o.write ? 0x80000000u : 0) | o.addr);
        w.push_back(o.data);
    }
    return w;
}

// send a command packet and wait for its reply
static bool command(const std::vector<Op>& ops, Reply& reply, uint64_t limit_ps = 200000000) {
    uint32_t tag = next_tag++;
    send_frame(udp_frame(LOCAL_MAC, LOCAL_IP, CONTROL_PORT, command_words(ops, tag)));
    bool got = run_until([&] {
        check_new_frames();
        for (auto it = replies.begin(); it != replies.end(); ++it)
            if (it->tag == tag) { reply = *it; replies.erase(it); return true; }
        return false;
    }, limit_ps);
    CHECK(got, "no reply to command tag %x", tag);
    if (got) CHECK(reply.status.size() == ops.size(), "reply holds %zu commands", reply.status.size());
    return got && reply.status.size() == ops.size();
}

static uint32_t read_register(uint16_t addr) {
    Reply r;
    if (!command({{false, addr, 0}}, r)) return 0xDEADDEAD;
    CHECK(((r.status[0] >> 16) & 0xFF) == 0, "status %u reading %04x", (r.status[0] >> 16) & 0xFF, addr);
    return r.data[0];
}

static void write_register(uint16_t addr, uint32_t value) {
    Reply r;
    if (command({{true, addr, value}}, r))
        CHECK(((r.status[0] >> 16) & 0xFF) == 0, "status writing %04x", addr);
}

// ---------------------------------------------------------------- stimulus

static uint64_t slot_cursor = 0x12FFFFFF0000ull - 300000;
static uint32_t random_state = 12345;
static uint32_t rnd() { random_state = random_state * 1103515245u + 12345u; return random_state >> 8; }

static void offer_tags(size_t count, int max_step) {
    for (size_t i = 0; i < count; i++) {
        slot_cursor += rnd() % (max_step + 1);
        offered.push_back({slot_cursor & 0xFFFFFFFFFFFFull, int(rnd() % 32), int(rnd() % 131072)});
    }
}

static bool wait_drained(uint64_t limit_ps) {
    return run_until([] {
        check_new_frames();
        return offered.empty() && next_expected == accepted.size();
    }, limit_ps);
}

// The time base follows every core reset with a global clear
static void clear_after_reset() {
    run_for(20 * 13334);
    top->counter_clear = 1;
    run_for(13334);
}

static void reset_all() {
    top->rst_core = 1; top->rst_eth_tx = 1; top->rst_eth_rx = 1;
    run_for(400000);
    top->rst_core = 0; top->rst_eth_tx = 0; top->rst_eth_rx = 0;
    clear_after_reset();
    run_for(4000000);
}

// wait until the frame on the receive pins has sent this many bytes
static void run_to_byte(size_t queued, size_t byte) {
    run_until([&] { return rx_queue.size() + byte <= queued; }, 10000000);
}

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    top = new Vtb_eth_top;
    verbose = getenv("TB_VERBOSE") != nullptr;
    if (const char* name = getenv("TB_TX_TRACE")) {
        tx_trace = fopen(name, "w");
        if (!tx_trace) {
            printf("FAIL cannot write %s\n", name);
            return 1;
        }
    }
    top->live_mask = 0x5;
    drive_drain();
    drive_slot_counter();
    drive_rx();
    top->eval();
    reset_all();
    printf("[eth-smoke] reset done at %.3f us\n", now_ps / 1e6);

    // ARP
    printf("[eth-smoke] ARP request\n");
    {
        std::vector<uint8_t> d;
        put48(d, 0xFFFFFFFFFFFFull); put48(d, HOST_MAC); put16(d, 0x0806);
        put16(d, 1); put16(d, 0x0800); d.push_back(6); d.push_back(4); put16(d, 1);
        put48(d, HOST_MAC); put32(d, HOST_IP); put48(d, 0); put32(d, LOCAL_IP);
        send_frame(d);
        bool got = run_until([] { check_new_frames(); return !arp_replies.empty(); }, 20000000);
        CHECK(got, "no ARP reply");
        if (got) {
            const auto& b = arp_replies.front().body;
            CHECK(be48(b, 0) == HOST_MAC, "ARP reply destination");
            CHECK(be16(b, 14) == 1 && be16(b, 16) == 0x0800 && b[18] == 6 && b[19] == 4 && be16(b, 20) == 2, "ARP reply header");
            CHECK(be48(b, 22) == LOCAL_MAC && be32(b, 28) == LOCAL_IP, "ARP sender");
            CHECK(be48(b, 32) == HOST_MAC && be32(b, 38) == HOST_IP, "ARP target");
            arp_replies.pop_front();
        }
        // an ARP request for another address gets no reply
        std::vector<uint8_t> other = d;
        other[41] ^= 0x40;
        send_frame(other);
        run_for(20000000);
        check_new_frames();
        CHECK(arp_replies.empty(), "ARP reply for another address");
    }

    // commands
    printf("[eth-smoke] register commands\n");
    {
        Reply r;
        // nothing is dropped at configuration
        if (command({{false, 0x5034, 0}, {false, 0x5050, 0}, {false, 0x5054, 0}}, r))
            CHECK(r.data[0] == 0 && r.data[1] == 0 && r.data[2] == 0,
                  "TX_DROPS %u, COMMAND_DROPS %u, REPLY_DROPS %u after configuration", r.data[0], r.data[1], r.data[2]);
        if (command({{true, 0x0028, 0xCAFEF00D}, {false, 0x0028, 0}, {false, 0x0000, 0},
                     {false, 0x7000, 0}, {false, 0x5004, 0}, {false, 0x0012, 0}}, r)) {
            CHECK(((r.status[0] >> 16) & 0xFF) == 0 && r.data[0] == 0, "write reply %08x %08x", r.status[0], r.data[0]);
            CHECK((r.status[0] & 0xFFFF) == 0x0028 && (r.status[0] >> 31) == 1, "write reply word %08x", r.status[0]);
            CHECK(r.data[1] == 0xCAFEF00D, "scratch read %08x, the write was not seen", r.data[1]);
            CHECK(r.data[2] == 0x54544147, "identity %08x", r.data[2]);
            CHECK(((r.status[3] >> 16) & 0xFF) == 1 && r.data[3] == 0, "unmapped read %08x %08x", r.status[3], r.data[3]);
            CHECK(r.data[4] == 0x54000001, "local MAC low %08x", r.data[4]);
            CHECK(((r.status[5] >> 16) & 0xFF) == 1, "unaligned read status %08x", r.status[5]);
        }
        uint64_t start = now_ps;
        if (command({{false, 0x3000, 0}}, r))
            CHECK(((r.status[0] >> 16) & 0xFF) == 2, "absent block status %08x", r.status[0]);
        CHECK(now_ps - start > 4096ull * 13333, "time-out after %.3f us", (now_ps - start) / 1e6);
        CHECK(read_register(0x001C) == 2, "unmapped count");
        CHECK(read_register(0x0020) == 1, "time-out count");
        CHECK(read_register(0x000C) == 0x5501, "status register %08x", read_register(0x000C));
        uint32_t low = read_register(0x0010), high = read_register(0x0014);
        CHECK(low == 0x56789ABC && high == 0x1234, "slot counter %04x %08x", high, low);
    }

    // stream of tags
    printf("[eth-smoke] tag stream\n");
    {
        offer_tags(4000, 700);
        bool drained = wait_drained(400000000);
        CHECK(drained, "stream did not drain: %zu offered, %zu accepted, %zu checked", offered.size(), accepted.size(), next_expected);
        CHECK(full_packets >= 5, "only %zu full packets", full_packets);
        printf("  %zu packets, %zu full, %zu records, %zu markers\n", data_packets, full_packets, data_records, data_markers);
        CHECK(read_register(0x5024) == data_packets, "packet count");
        CHECK(read_register(0x5028) == data_records, "record count");
        CHECK(read_register(0x502C) == data_markers, "marker count");
    }

    // flush timer
    printf("[eth-smoke] flush timer\n");
    {
        for (int flush : {1200, 100}) {
            if (flush != 1200) write_register(0x5020, flush);
            size_t before = data_frame_times.size();
            size_t first = accepted.size();
            offer_tags(3, 2);
            bool got = run_until([&] { check_new_frames(); return data_frame_times.size() > before; }, 100000000);
            CHECK(got, "no packet after flush time %d", flush);
            if (got) {
                double cycles = (data_frame_times[before].first - double(accepted_cycle[first]) * 13334) / 13334.0;
                printf("  flush %d: frame starts %.0f core cycles after the first record\n", flush, cycles);
                CHECK(cycles >= flush && cycles <= flush + 40, "packet left %.0f cycles after its first record", cycles);
                CHECK(data_frame_times[before].second == 3 + 1 + 3, "flushed packet has %zu words", data_frame_times[before].second);
            }
        }
        // the shortest flush time with a new marker for every tag, offered
        // at random gaps, so the timer often ends right after a marker
        write_register(0x5020, 16);
        size_t before = data_packets;
        for (int i = 0; i < 300; i++) {
            offer_tags(1, 0);
            offered.back().slot = (slot_cursor += 512 + rnd() % 512) & 0xFFFFFFFFFFFFull;
            drain_enable = true;
            run_for(13334 * (1 + rnd() % 24));
            drain_enable = false;
            run_for(13334 * (rnd() % 3));
        }
        drain_enable = true;
        CHECK(wait_drained(100000000), "short-flush stream did not drain");
        printf("  flush 16: %zu packets for 300 tags\n", data_packets - before);
        write_register(0x5020, 5);
        CHECK(read_register(0x5020) == 16, "flush time not clamped to 16");
        CHECK(read_register(0x0018) == 1, "clamp count");
        write_register(0x5020, 1200);
    }

    // receive errors
    printf("[eth-smoke] bad frames\n");
    {
        uint32_t fcs = read_register(0x5038), malformed = read_register(0x5044), drops = read_register(0x5048);
        send_frame(udp_frame(LOCAL_MAC, LOCAL_IP, CONTROL_PORT, command_words({{false, 0, 0}}, 1)), true);
        send_frame(udp_frame(LOCAL_MAC, LOCAL_IP, CONTROL_PORT, command_words({{false, 0, 0}}, 2, 0x1111)));
        send_frame(udp_frame(0x020000000099ull, LOCAL_IP, CONTROL_PORT, command_words({{false, 0, 0}}, 3)));
        run_for(20000000);
        check_new_frames();
        CHECK(replies.empty(), "reply to a bad frame");
        CHECK(read_register(0x5038) == fcs + 1, "FCS error count");
        CHECK(read_register(0x5044) == malformed + 1, "malformed count");
        CHECK(read_register(0x5048) == drops + 1, "drop count");
        CHECK(read_register(0x503C) == 1, "ARP reply count");
    }

    // command ring full: six packets back to back, each held by a time-out
    printf("[eth-smoke] command ring full\n");
    {
        uint32_t full_before = read_register(0x504C);
        uint32_t first_tag = next_tag;
        for (int i = 0; i < 6; i++)
            send_frame(udp_frame(LOCAL_MAC, LOCAL_IP, CONTROL_PORT, command_words({{false, 0x3000, 0}}, next_tag++)));
        std::vector<uint32_t> order;
        run_until([&] {
            check_new_frames();
            while (!replies.empty()) { order.push_back(replies.front().tag); replies.pop_front(); }
            return order.size() >= 4 && now_ps > 6 * 4200ull * 13334;
        }, 400000000);
        run_for(20000000);
        check_new_frames();
        while (!replies.empty()) { order.push_back(replies.front().tag); replies.pop_front(); }
        CHECK(order.size() == 4, "%zu replies to six packets into four slots", order.size());
        for (size_t i = 0; i < order.size(); i++)
            CHECK(order[i] == first_tag + i, "reply %zu has tag %x", i, order[i]);
        uint32_t full = read_register(0x504C) - full_before;
        printf("  %zu replies, %u packets counted as dropped for a full ring\n", order.size(), full);
        CHECK(full == 2, "command-full count %u", full);
    }

    // eth_tx reset in mid-traffic
    printf("[eth-smoke] eth_tx reset during a data frame\n");
    {
        allow_skips = true;
        offer_tags(6000, 50);
        run_until([] { check_new_frames(); return tx_in_frame && tx_frame.raw.size() > 600; }, 100000000);
        top->rst_eth_tx = 1;
        run_for(160000);
        check_new_frames();
        last_ident = -1;
        top->rst_eth_tx = 0;
        bool drained = wait_drained(600000000);
        CHECK(drained, "stream did not resume after the eth_tx reset");
        uint32_t drops = read_register(0x5034);
        printf("  %zu packets missing, %u counted as dropped\n", missing_packets, drops);
        CHECK(missing_packets >= 1 && drops == missing_packets, "dropped packets %u, missing %zu", drops, missing_packets);
        bool aborted = false;
        for (const Frame& f : frames) if (f.error) aborted = true;
        CHECK(aborted, "the frame in flight was not ended with TX_ER");
    }

    // tags that wait through an eth_tx hold
    printf("[eth-smoke] stale rule after an eth_tx hold\n");
    for (int age : {18000, 30000}) {
        uint32_t stale = read_register(0x5058);
        size_t skipped = skipped_tags;
        top->rst_eth_tx = 1;
        run_for(200000);
        size_t taken = accepted.size();
        offer_tags(8, 40);
        uint64_t first = offered.front().slot;
        run_for(2000000);
        CHECK(accepted.size() - taken == 2, "the packer took %zu tags with eth_tx held", accepted.size() - taken);
        // let S run on as a long hold would
        slot_counter = first + 5750 + age;
        run_for(200000);
        last_ident = -1;
        top->rst_eth_tx = 0;
        slot_cursor = slot_counter - 5750;
        offer_tags(20, 40);
        CHECK(wait_drained(100000000), "stream did not drain after the hold");
        uint32_t dropped = read_register(0x5058) - stale;
        size_t lost = skipped_tags - skipped;
        printf("  S %d slots past the first held tag: STALE %u, %zu tags missing\n", 5750 + age, dropped, lost);
        uint32_t due = age > 25000 - 5750 ? 8 : 0;
        CHECK(dropped == due && lost == due, "STALE %u and %zu tags missing, %u due", dropped, lost, due);
    }

    // a dropped tag between two tags that are taken
    printf("[eth-smoke] marker after a stale tag\n");
    {
        uint32_t stale = read_register(0x5058);
        size_t skipped = skipped_tags;
        uint64_t base = (slot_cursor + 4096) & ~511ull;
        drain_enable = false;
        offered.push_back({base + 2000, 1, 11});
        offered.push_back({base, 2, 22});
        offered.push_back({base + 300, 3, 33});
        slot_counter = base + 25100;
        slot_cursor = base + 2000;
        drain_enable = true;
        CHECK(wait_drained(100000000), "the three tags did not drain");
        uint32_t dropped = read_register(0x5058) - stale;
        printf("  STALE %u, %zu tags missing\n", dropped, skipped_tags - skipped);
        CHECK(dropped == 1 && skipped_tags - skipped == 1, "STALE %u and %zu missing, 1 due", dropped, skipped_tags - skipped);
        slot_cursor = slot_counter - 5750;
    }

    // eth_rx reset during a command
    printf("[eth-smoke] eth_rx reset during a command frame\n");
    {
        uint32_t drops = read_register(0x5050);
        uint32_t tag = next_tag++;
        send_frame(udp_frame(LOCAL_MAC, LOCAL_IP, CONTROL_PORT, command_words({{true, 0x0028, 0x11111111}}, tag)));
        run_for(40 * 8000);
        top->rst_eth_rx = 1;
        run_until([] { return rx_queue.size() <= 11; }, 10000000);
        rx_queue.clear();
        top->rst_eth_rx = 0;
        // a command whose preamble starts in the first cycle after the reset
        Reply r;
        if (command({{false, 0x0028, 0}}, r))
            CHECK(r.data[0] == 0xCAFEF00D, "scratch %08x after a dropped write", r.data[0]);
        CHECK(replies.empty(), "reply to the interrupted command");
        uint32_t after = read_register(0x5050);
        printf("  reset to the end of the frame: COMMAND_DROPS %u to %u\n", drops, after);
        CHECK(after == drops + 1, "COMMAND_DROPS %u after a frame cut by the eth_rx reset, was %u", after, drops);

        // a reset inside the payload that ends before the frame does
        drops = after;
        send_frame(udp_frame(LOCAL_MAC, LOCAL_IP, CONTROL_PORT,
                             command_words({{true, 0x0028, 0x22222222}, {false, 0x0000, 0}, {false, 0x0004, 0}}, next_tag++)));
        size_t queued = rx_queue.size();
        run_to_byte(queued, 56);
        top->rst_eth_rx = 1;
        run_for(20 * 8000);
        top->rst_eth_rx = 0;
        run_for(20000000);
        check_new_frames();
        CHECK(replies.empty(), "reply to a command cut in its payload");
        CHECK(read_register(0x0028) == 0xCAFEF00D, "scratch written by a command cut in its payload");
        after = read_register(0x5050);
        printf("  reset inside the payload: COMMAND_DROPS %u to %u\n", drops, after);
        CHECK(after == drops + 1, "COMMAND_DROPS %u after a frame cut in its payload, was %u", after, drops);

        // a reset with no frame on the line drops nothing
        drops = after;
        top->rst_eth_rx = 1;
        run_for(30 * 8000);
        top->rst_eth_rx = 0;
        run_for(2000000);
        after = read_register(0x5050);
        CHECK(after == drops, "COMMAND_DROPS %u after a reset between frames, was %u", after, drops);
    }

    // core reset with two commands in the ring, one of them running
    printf("[eth-smoke] core reset with commands queued\n");
    {
        send_frame(udp_frame(LOCAL_MAC, LOCAL_IP, CONTROL_PORT, command_words({{false, 0x3000, 0}}, next_tag++)));
        send_frame(udp_frame(LOCAL_MAC, LOCAL_IP, CONTROL_PORT, command_words({{true, 0x0028, 0x44444444}}, next_tag++)));
        run_for(1000 * 13334);
        top->rst_core = 1;
        run_for(10 * 13334);
        top->rst_core = 0;
        clear_after_reset();
        run_for(20000000);
        check_new_frames();
        CHECK(replies.empty(), "reply to a command dropped by the core reset");
        uint32_t drops = read_register(0x5050);
        printf("  COMMAND_DROPS %u after the core reset\n", drops);
        CHECK(drops == 2, "COMMAND_DROPS %u after a core reset with two commands in the ring", drops);
        CHECK(read_register(0x0028) == 0, "scratch written by a command dropped by the core reset");
    }

    // core reset during a command, then the clear that follows it
    printf("[eth-smoke] core reset during a command frame and its clear\n");
    {
        offer_tags(3000, 50);
        run_for(20000000);
        check_new_frames();
        int stream = expected_stream;
        CHECK(read_register(0x0024) == uint32_t(stream), "stream sequence register before the reset");
        send_frame(udp_frame(LOCAL_MAC, LOCAL_IP, CONTROL_PORT,
                             command_words({{true, 0x0028, 0x33333333}, {false, 0x0000, 0}, {false, 0x0004, 0}}, next_tag++)));
        size_t queued = rx_queue.size();
        run_to_byte(queued, 56);
        // The drain sends nothing from a core reset until C is valid after its clear
        drain_enable = false;
        top->rst_core = 1;
        run_for(10 * 13334);
        top->rst_core = 0;
        clear_after_reset();
        run_for(2000000);
        drain_enable = true;
        bool drained = wait_drained(600000000);
        CHECK(drained, "stream did not resume after the core reset");
        CHECK(expected_stream == stream + 1, "stream %d after the reset and its clear, was %d", expected_stream, stream);
        uint32_t sequence = read_register(0x0024);
        printf("  stream %d before the reset, %d after it, STREAM_SEQUENCE %u\n", stream, expected_stream, sequence);
        CHECK(sequence == uint32_t(stream + 1), "stream sequence register %u after the reset", sequence);
        CHECK(replies.empty(), "reply to the command cut by the core reset");
        uint32_t drops = read_register(0x5050);
        printf("  COMMAND_DROPS %u after the core reset\n", drops);
        CHECK(drops == 1, "COMMAND_DROPS %u after a frame cut by the core reset", drops);
        CHECK(read_register(0x0028) == 0, "scratch %08x after the core reset", read_register(0x0028));

        top->counter_clear = 1;
        offer_tags(50, 50);
        drained = wait_drained(100000000);
        CHECK(drained, "stream did not resume after the counter clear");
        CHECK(expected_stream == stream + 2, "stream %d after the clear", expected_stream);
        CHECK(read_register(0x0024) == uint32_t(stream + 2), "stream sequence register");
    }

    check_new_frames();
    printf("[eth-smoke] %zu frames, %zu data packets, %zu tags checked, %zu skipped at resets\n",
           frames.size(), data_packets, data_records, skipped_tags);
    top->final();
    delete top;
    if (tx_trace) fclose(tx_trace);
    if (failures) {
        printf("[eth-smoke] FAILED with %d errors\n", failures);
        return 1;
    }
    printf("[eth-smoke] passed\n");
    return 0;
}
