// Top-level testbench
#include <algorithm>
#include <chrono>
#include <cinttypes>
#include <cstdio>
#include <cstring>
#include <fstream>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

#include "Vdut.h"
#include "tb_chip.h"
#include "tb_host.h"
#include "tb_rgmii.h"
#include "verilated.h"
#ifdef TB_PROBES
#include "Vdut___024root.h"
#endif
#ifdef TB_WAVE
#include "verilated_fst_c.h"
#endif
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

namespace {

const int LINKS = 4;
const uint64_t NEVER = UINT64_MAX;
const uint64_t RX_HALF_PS = 4000;
// A link that locks gets a clear of its own chip once the restart frame of the latest clear can no longer arrive
// (42 us), so the host waits this long for it before it starts anyway
const uint64_t LOCK_CLEAR_WAIT_PS = 50000000;
// Every chip sees a global clear at the same reference edge, and link clears come a period or more apart
const uint64_t GLOBAL_SPREAD_PS = 20000;
// The close slot follows S in steps of 10 slots every 40 ns, or the slowest joined link's items and tokens
const uint64_t CLOSE_PAUSE_PS = 50000;

// A reset held by the testbench, timed from the traffic clear
struct Hold {
    std::string domain;
    uint64_t start_ps;
    uint64_t length_ps;
};

// A domain reset inside the design and the spans in which it was asserted
struct DomainReset {
    std::string name;
    const CData *level;
    bool asserted;
    uint64_t since;
    std::vector<std::pair<uint64_t, uint64_t>> spans;
};

struct Config {
    uint64_t reset_ps = 2000000;
    uint64_t min_ps = 0;
    uint64_t drain_ps = 60000000;
    uint64_t max_ps = 0;
    uint64_t progress_ps = 20000000;
    uint64_t clear_deadline_ps = 100000000;
    uint64_t silence_limit_ps = 150000000;
    bool hold_hits = false;
    bool idle_log = false;
    std::string host_schedule;
    uint64_t reply_timeout_ps = 300000000;
    std::vector<Hold> holds;
    ChipSettings chips;
};

bool read_config(const std::string &path, Config &config, std::string &error) {
    std::ifstream file(path);
    if (!file) {
        error = "cannot read " + path;
        return false;
    }
    std::string line;
    int number = 0;
    while (std::getline(file, line)) {
        number++;
        if (line.empty() || line[0] == '#')
            continue;
        std::istringstream fields(line);
        std::string key, rest;
        fields >> key;
        bool ok = true;
        if (key == "reset_ps") {
            ok = static_cast<bool>(fields >> config.reset_ps);
        } else if (key == "min_ps") {
            ok = static_cast<bool>(fields >> config.min_ps);
        } else if (key == "drain_ps") {
            ok = static_cast<bool>(fields >> config.drain_ps);
        } else if (key == "max_ps") {
            ok = static_cast<bool>(fields >> config.max_ps);
        } else if (key == "clear_deadline_ps") {
            ok = static_cast<bool>(fields >> config.clear_deadline_ps);
        } else if (key == "silence_limit_ps") {
            ok = static_cast<bool>(fields >> config.silence_limit_ps);
        } else if (key == "hold_hits") {
            ok = static_cast<bool>(fields >> config.hold_hits);
        } else if (key == "idle_log") {
            ok = static_cast<bool>(fields >> config.idle_log);
        } else if (key == "host_schedule") {
            ok = static_cast<bool>(fields >> config.host_schedule);
        } else if (key == "reply_timeout_ps") {
            ok = static_cast<bool>(fields >> config.reply_timeout_ps);
        } else if (key == "progress_ps") {
            ok = static_cast<bool>(fields >> config.progress_ps);
        } else if (key == "hold") {
            Hold hold;
            ok = static_cast<bool>(fields >> hold.domain >> hold.start_ps >> hold.length_ps) && hold.domain == "eth_tx";
            config.holds.push_back(hold);
        } else {
            ok = parse_chip_line(key, fields, config.chips) == ChipLine::OK;
        }
        if (!ok || (fields >> rest)) {
            error = path + ":" + std::to_string(number) + ": unreadable line";
            return false;
        }
    }
    if (!config.max_ps) {
        error = path + ": max_ps missing";
        return false;
    }
    return true;
}

void write_summary(const std::string &path, const RgmiiReceiver &rx, const std::vector<std::unique_ptr<Chip>> &chips,
                   const Host *host, const uint64_t *lock_losses, const std::vector<DomainReset> &resets,
                   uint64_t end_ps, const char *stop_reason, double wall_seconds) {
    FILE *file = fopen(path.c_str(), "w");
    if (!file)
        return;
    fprintf(file, "{\n");
    fprintf(file, "  \"end_ps\": %" PRIu64 ",\n", end_ps);
    fprintf(file, "  \"stop_reason\": \"%s\",\n", stop_reason);
    fprintf(file, "  \"wall_seconds\": %.1f,\n", wall_seconds);
    fprintf(file, "  \"ethernet_frames\": %" PRIu64 ",\n", rx.frames);
    fprintf(file, "  \"data_packets\": %" PRIu64 ",\n", rx.data_packets);
    fprintf(file, "  \"arp_frames\": %" PRIu64 ",\n", rx.arp_frames);
    fprintf(file, "  \"other_frames\": %" PRIu64 ",\n", rx.other_frames);
    fprintf(file, "  \"reply_frames\": %" PRIu64 ",\n", rx.reply_frames);
    fprintf(file, "  \"host_entries\": %zu,\n", host ? host->entries() : 0);
    fprintf(file, "  \"host_sent\": %zu,\n", host ? host->sent() : 0);
    fprintf(file, "  \"host_timeouts\": %" PRIu64 ",\n", host ? host->timeouts : 0);
    fprintf(file, "  \"board_resets\": [");
    if (host)
        for (size_t i = 0; i < host->board_resets.size(); i++)
            fprintf(file, "%s[%" PRIu64 ", %" PRIu64 "]", i ? ", " : "", host->board_resets[i].first,
                    host->board_resets[i].second);
    fprintf(file, "],\n");
    fprintf(file, "  \"preamble_errors\": %" PRIu64 ",\n", rx.preamble_errors);
    fprintf(file, "  \"runt_frames\": %" PRIu64 ",\n", rx.runt_frames);
    fprintf(file, "  \"fcs_errors\": %" PRIu64 ",\n", rx.fcs_errors);
    fprintf(file, "  \"ip_checksum_errors\": %" PRIu64 ",\n", rx.ip_checksum_errors);
    fprintf(file, "  \"transmit_errors\": %" PRIu64 ",\n", rx.transmit_errors);
    fprintf(file, "  \"malformed_packets\": %" PRIu64 ",\n", rx.malformed_packets);
    fprintf(file, "  \"marker_errors\": %" PRIu64 ",\n", rx.marker_errors);
    fprintf(file, "  \"sequence_gaps\": %" PRIu64 ",\n", rx.sequence_gaps);
    fprintf(file, "  \"order_errors\": %" PRIu64 ",\n", rx.order_errors);
    fprintf(file, "  \"records\": %" PRIu64 ",\n", rx.records);
    fprintf(file, "  \"markers\": %" PRIu64 ",\n", rx.markers);
    fprintf(file, "  \"tags\": %" PRIu64 ",\n", rx.tags);
    fprintf(file, "  \"planted_tag\": \"%s\",\n", rx.planted.c_str());
    fprintf(file, "  \"planted_reply\": \"%s\",\n", rx.planted_reply.c_str());
    fprintf(file, "  \"max_latency_ps\": %" PRIu64 ",\n", rx.max_latency_ps);
    fprintf(file, "  \"late_tags\": %" PRIu64 ",\n", rx.late_tags);
    fprintf(file, "  \"first_packet_ps\": %" PRIu64 ",\n", rx.first_packet_ps);
    fprintf(file, "  \"last_packet_ps\": %" PRIu64 ",\n", rx.last_packet_ps);
    fprintf(file, "  \"streams\": {");
    const char *separator = "";
    for (const auto &stream : rx.streams) {
        fprintf(file, "%s\"%u\": %" PRIu64, separator, stream.first, stream.second);
        separator = ", ";
    }
    fprintf(file, "},\n");
    fprintf(file, "  \"links\": [\n");
    for (size_t k = 0; k < chips.size(); k++) {
        const Chip &chip = *chips[k];
        fprintf(file,
                "    {\"link\": %zu, \"first_clear_ps\": %" PRIu64 ", \"frames\": %" PRIu64 ", \"hit_frames\": %" PRIu64
                ", \"ref_frames\": %" PRIu64 ", \"restart_frames\": %" PRIu64 ", \"corrupted_frames\": %" PRIu64
                ", \"corrupted_logged\": %" PRIu64 ", \"hits_in_file\": %zu, \"hits_unsent\": %zu"
                ", \"dropped_at_clear\": %" PRIu64 ", \"ref_requests\": %" PRIu64 ", \"clear_requests\": %" PRIu64
                ", \"ignored_requests\": %" PRIu64 ", \"clears_after_hits\": %" PRIu64 ", \"lock_losses\": %" PRIu64
                ", \"last_hit_sent_ps\": %" PRIu64 "}%s\n",
                k, chip.first_clear_ps(), chip.frames_sent, chip.hit_frames, chip.ref_frames, chip.restart_frames,
                chip.corrupted_frames, chip.corrupted_logged, chip.hits_total(), chip.hits_pending(),
                chip.dropped_at_clear, chip.ref_requests, chip.clear_requests, chip.ignored_requests,
                chip.clears_after_hits, lock_losses[k], chip.last_hit_sent_ps(), k + 1 < chips.size() ? "," : "");
    }
    fprintf(file, "  ],\n");
    fprintf(file, "  \"fault_windows\": [");
    separator = "";
    for (const auto &chip : chips)
        for (const FaultWindow &window : chip->windows) {
            fprintf(file,
                    "%s\n    {\"link\": %d, \"kind\": \"%s\", \"start_ps\": %" PRIu64 ", \"end_ps\": %" PRIu64
                    ", \"last_frame_ps\": %" PRIu64 ", \"slots_behind\": %" PRId64 "}",
                    separator, window.link, window.kind.c_str(), window.start_ps, window.end_ps, window.last_frame_ps,
                    window.slots_behind);
            separator = ",";
        }
    fprintf(file, "\n  ],\n");
    fprintf(file, "  \"domain_resets\": [");
    separator = "";
    for (const DomainReset &reset : resets)
        for (const auto &span : reset.spans) {
            fprintf(file, "%s\n    {\"domain\": \"%s\", \"start_ps\": %" PRIu64 ", \"end_ps\": %" PRIu64 "}", separator,
                    reset.name.c_str(), span.first, span.second);
            separator = ",";
        }
    fprintf(file, "\n  ],\n");
    fprintf(file, "  \"notes\": [");
    separator = "";
    for (const std::string &text : rx.notes) {
        fprintf(file, "%s\n    \"%s\"", separator, text.c_str());
        separator = ",";
    }
    fprintf(file, "\n  ]\n}\n");
    fclose(file);
}

const char *context_plusarg(int argc, char **argv, const char *prefix) {
    size_t length = strlen(prefix);
    for (int i = 1; i < argc; i++)
        if (!strncmp(argv[i], prefix, length))
            return argv[i] + length;
    return nullptr;
}

}  // namespace

int main(int argc, char **argv) {
    if (argc < 2 || argv[1][0] == '+') {
        fprintf(stderr, "usage: %s OUTDIR [+verilator+...]\n", argv[0]);
        return 2;
    }
    std::string folder = argv[1];

    // Read the run settings and the chips' stimulus
    Config config;
    std::string error;
    if (!read_config(folder + "/harness.cfg", config, error)) {
        fprintf(stderr, "[top] error: %s\n", error.c_str());
        return 2;
    }
    std::vector<std::unique_ptr<Chip>> chips;
    for (int k = 0; k < LINKS; k++) {
        chips.emplace_back(new Chip(k, config.chips.timing[k]));
        if (!chips[k]->load(folder, error)) {
            fprintf(stderr, "[top] error: %s\n", error.c_str());
            return 2;
        }
        chips[k]->open_log(folder + "/link" + std::to_string(k) + ".sent");
        chips[k]->open_request_log(folder + "/link" + std::to_string(k) + ".requests");
        if (config.idle_log)
            chips[k]->open_idle_log(folder + "/link" + std::to_string(k) + ".idle");
    }
    if (config.hold_hits)
        for (auto &chip : chips)
            chip->hold();
    for (const auto &entry : config.chips.faults)
        chips[entry.first]->add_fault(entry.second);
    RgmiiReceiver rx;
    const char *planted = context_plusarg(argc, argv, "+tb_corrupt_fcs=");
    if (planted)
        rx.corrupt_frame = strtoull(planted, nullptr, 10);
    planted = context_plusarg(argc, argv, "+tb_flip_fine=");
    if (planted)
        rx.flip_tag = strtoull(planted, nullptr, 10);
    planted = context_plusarg(argc, argv, "+tb_flip_reply=");
    if (planted)
        rx.flip_reply = strtoull(planted, nullptr, 10);
    if (!rx.open(folder)) {
        fprintf(stderr, "[top] error: cannot write the rx files in %s\n", folder.c_str());
        return 2;
    }

    // Load the host's frames for the RGMII receive pins
    std::unique_ptr<Host> host;
    if (!config.host_schedule.empty()) {
        host.reset(new Host(RX_HALF_PS, RX_HALF_PS));
        host->reply_timeout_ps = config.reply_timeout_ps;
        if (!host->load(folder + "/" + config.host_schedule, error) || !host->open_log(folder + "/host.sent")) {
            fprintf(stderr, "[top] error: %s\n", error.empty() ? "cannot write host.sent" : error.c_str());
            return 2;
        }
        printf("[top] host schedule of %zu entries\n", host->entries());
    }

    // Build the model
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->timeunit(-12);
    context->timeprecision(-12);
    auto top = std::make_unique<Vdut>(context.get(), "top");

    // Watch the domain resets and reach the eth_tx request, where tb_top.vlt makes them public
    std::vector<DomainReset> domain_resets;
#ifdef TB_PROBES
    auto *root = top->rootp;
    domain_resets.push_back({"core", &root->tt_top__DOT__resets__DOT__core_reset, true, 0, {}});
    domain_resets.push_back({"eth_tx", &root->tt_top__DOT__resets__DOT__eth_tx_reset, true, 0, {}});
    domain_resets.push_back({"eth_rx", &root->tt_top__DOT__resets__DOT__eth_rx_reset, true, 0, {}});

    // Log every pause of the drain's close slot, from its last advance to its next
    FILE *close_log = fopen((folder + "/close.pauses").c_str(), "w");
    if (!close_log) {
        fprintf(stderr, "[top] error: cannot write close.pauses in %s\n", folder.c_str());
        return 2;
    }
    uint64_t close_slot = root->tt_top__DOT__queue__DOT__close_slot;
    uint64_t close_since = 0;
#else
    if (!config.holds.empty()) {
        fprintf(stderr, "[top] error: a held reset needs the probes of tb_top.vlt, which only tt_top has\n");
        return 2;
    }
#endif

    uint8_t link_clock[LINKS] = {0, 0, 0, 0};
    uint8_t link_data[LINKS][6] = {};
    uint8_t clock_25m = 0;
    uint8_t rx_clock = 0;
    top->clk_25m = 0;
    top->rst_n = 0;
    top->link_clk = 0;
    top->link_data = 0;
    top->rgmii_rxc = 0;
    top->rgmii_rx_ctl = 0;
    top->rgmii_rxd = 0;
    context->time(0);
    top->eval();

    // Optional record of the unit intervals as the DUT samples them, one character per interval
    FILE *pin_dump[LINKS] = {};
    uint8_t dumped_clock[LINKS] = {};
    if (context_plusarg(argc, argv, "+tb_dump_raw")) {
        for (int k = 0; k < LINKS; k++)
            pin_dump[k] = fopen((folder + "/link" + std::to_string(k) + ".pins").c_str(), "w");
        rx.frame_dump = fopen((folder + "/rx.frames").c_str(), "w");
    }

#ifdef TB_WAVE
    // Dump waves between +tb_wave_from= and +tb_wave_to= (ps), all of the run by default
    const char *wave_arg = context_plusarg(argc, argv, "+tb_wave_from=");
    uint64_t wave_from = wave_arg ? strtoull(wave_arg, nullptr, 10) : 0;
    wave_arg = context_plusarg(argc, argv, "+tb_wave_to=");
    uint64_t wave_to = wave_arg ? strtoull(wave_arg, nullptr, 10) : NEVER;
    context->traceEverOn(true);
    VerilatedFstC wave;
    top->trace(&wave, 99);
    wave.open((folder + "/wave.fst").c_str());
#endif

    uint64_t next_clock_25m = 20000;
    uint64_t next_rx_clock = RX_HALF_PS;
    uint64_t next_progress = config.progress_ps;
    uint8_t last_sync = top->sync_out;
    uint8_t last_trigger = top->trig_out;
    uint8_t last_txc = top->rgmii_txc;
    uint8_t last_led = top->led;
    uint64_t lock_losses[LINKS] = {};
    uint64_t locked_since[LINKS] = {};
    bool lock_cleared[LINKS] = {};
    bool clear_waiting[LINKS] = {};
    uint64_t clear_requests[LINKS] = {};
    uint64_t clear_edge[LINKS] = {};
    uint64_t global_clear_ps = 0;
    uint64_t traffic_clear_ps = 0;
    uint64_t replies_seen = 0;
    const char *stop_reason = "max_ps reached";
    auto wall_start = std::chrono::steady_clock::now();
    uint64_t now = 0;
    uint64_t evaluations = 0;

    printf("[top] running to at most %.1f us\n", config.max_ps / 1e6);
    fflush(stdout);
    while (!context->gotFinish()) {
        // Find the next time at which anything happens
        uint64_t next = top->eventsPending() ? top->nextTimeSlot() : NEVER;
        next = std::min(next, next_clock_25m);
        next = std::min(next, next_rx_clock);
        // Wake at the end of the power-up reset only, since a board reset from the host ends on its own time
        if (now < config.reset_ps)
            next = std::min(next, config.reset_ps);
        for (auto &chip : chips)
            next = std::min(next, chip->next_time());
        if (host)
            next = std::min(next, host->next_time());
        for (const Hold &hold : config.holds)
            for (uint64_t edge : {traffic_clear_ps + hold.start_ps, traffic_clear_ps + hold.start_ps + hold.length_ps})
                if (traffic_clear_ps && edge > now)
                    next = std::min(next, edge);
        if (next > config.max_ps)
            break;
        now = next;
        context->time(now);

        // Drive the inputs that change now
        for (int k = 0; k < LINKS; k++)
            if (!rx.clear_ps[k] && chips[k]->cleared())
                rx.clear_ps[k] = chips[k]->first_clear_ps();
        if (now == next_clock_25m) {
            clock_25m ^= 1;
            next_clock_25m += 20000;
        }
        if (now == next_rx_clock) {
            rx_clock ^= 1;
            next_rx_clock += RX_HALF_PS;
        }
        if (host) {
            host->step(now);
            top->rgmii_rx_ctl = host->rx_ctl();
            top->rgmii_rxd = host->rxd();
            if (host->take_release())
                for (auto &chip : chips)
                    chip->release();
        }
        bool board_reset = now < config.reset_ps || (host && host->reset_low());
#ifdef TB_PROBES
        // Force the eth_tx reset request high through each hold of the scenario
        bool holding = false;
        for (const Hold &hold : config.holds)
            holding = holding || (traffic_clear_ps && now >= traffic_clear_ps + hold.start_ps &&
                                  now < traffic_clear_ps + hold.start_ps + hold.length_ps);
        if (holding != static_cast<bool>(root->tt_top__DOT__resets__DOT__eth_tx_soft_reset__VforceEn))
            printf("[top] %9.3f us: eth_tx reset request %s by the testbench\n", now / 1e6, holding ? "held" : "let go");
        root->tt_top__DOT__resets__DOT__eth_tx_soft_reset__VforceEn = holding;
        root->tt_top__DOT__resets__DOT__eth_tx_soft_reset__VforceVal = holding;
#endif
        top->rst_n = !board_reset;
        if (board_reset)
            rx.disarm();
        else
            rx.arm();
        uint32_t data_word = 0;
        uint8_t clock_word = 0;
        for (int k = 0; k < LINKS; k++) {
            while (chips[k]->next_time() <= now)
                chips[k]->step(now, link_clock[k], link_data[k]);
            clock_word |= link_clock[k] << k;
            int unit = 0;
            for (int pair = 0; pair < 6; pair++) {
                data_word |= static_cast<uint32_t>(link_data[k][pair]) << (6 * k + pair);
                unit |= link_data[k][pair] << pair;
            }
            if (pin_dump[k] && link_clock[k] != dumped_clock[k])
                fputc('0' + unit, pin_dump[k]);
            dumped_clock[k] = link_clock[k];
        }
        top->clk_25m = clock_25m;
        top->rgmii_rxc = rx_clock;
        top->link_clk = clock_word;
        top->link_data = data_word;
        top->eval();
        evaluations++;
#ifdef TB_WAVE
        if (now >= wave_from && now <= wave_to)
            wave.dump(now);
#endif

        // Watch the outputs
        uint8_t sync = top->sync_out;
        uint8_t trigger = top->trig_out;
        for (int k = 0; k < LINKS; k++) {
            if ((sync ^ last_sync) >> k & 1) {
                chips[k]->sync_edge(now, sync >> k & 1);
                if (clear_waiting[k] && (sync >> k & 1)) {
                    clear_waiting[k] = false;
                    clear_edge[k] = now;
                    lock_cleared[k] = lock_cleared[k] || locked_since[k] != 0;
                }
            }
            if ((trigger ^ last_trigger) >> k & 1 && top->rst_n)
                chips[k]->trigger_edge(now, trigger >> k & 1);

            // Note a clear request once the chip has taken it, which its trigger delay can put in a later step
            if (chips[k]->clear_requests != clear_requests[k]) {
                clear_requests[k] = chips[k]->clear_requests;
                clear_waiting[k] = true;
            }
        }
        last_sync = sync;
        last_trigger = trigger;

        // Pass a clear of every chip at one reference edge to the receiver as the base of the next stream
        uint64_t earliest = *std::min_element(clear_edge, clear_edge + LINKS);
        uint64_t latest = *std::max_element(clear_edge, clear_edge + LINKS);
        if (earliest > global_clear_ps && latest - earliest < GLOBAL_SPREAD_PS) {
            global_clear_ps = latest;
            rx.global_clear(clear_edge);
            printf("[top] %9.3f us: global clear at every chip\n", latest / 1e6);
        }

#ifdef TB_PROBES
        // Count a change of the close slot as an advance only while it is valid
        if (root->tt_top__DOT__queue__DOT__close_valid && top->rst_n &&
            root->tt_top__DOT__queue__DOT__close_slot != close_slot) {
            if (now - close_since >= CLOSE_PAUSE_PS)
                fprintf(close_log, "%" PRIu64 " %" PRIu64 "\n", close_since, now);
            close_slot = root->tt_top__DOT__queue__DOT__close_slot;
            close_since = now;
        }
#endif

        // Log every domain reset once it ends
        for (DomainReset &reset : domain_resets) {
            bool asserted = *reset.level;
            if (asserted == reset.asserted)
                continue;
            reset.asserted = asserted;
            if (asserted) {
                reset.since = now;
                continue;
            }
            reset.spans.push_back({reset.since, now});
            printf("[top] %9.3f us: %s reset ends after %.3f us\n", now / 1e6, reset.name.c_str(),
                   (now - reset.since) / 1e6);
        }

        // Count lock losses (LED bit k) once the link has sent its first hit
        uint8_t led = top->led;
        if (led != last_led && top->rst_n)
            printf("[top] %9.3f us: leds %02x\n", now / 1e6, led);
        for (int k = 0; k < LINKS; k++) {
            if ((last_led >> k & 1) && !(led >> k & 1) && chips[k]->first_hit_sent_ps() <= now)
                lock_losses[k]++;
            if (!(led >> k & 1) || !top->rst_n) {
                locked_since[k] = 0;
                lock_cleared[k] = false;
            } else if (!locked_since[k]) {
                locked_since[k] = now;
            }
        }
        last_led = led;

        uint8_t txc = top->rgmii_txc;
        if (txc != last_txc)
            rx.edge(now, txc, top->rgmii_tx_ctl, top->rgmii_txd);
        last_txc = txc;

        // Tell the host about locks, the traffic clear and its replies
        if (host) {
            // Start the setup once every link is locked and its chip has had the clear that follows the lock
            bool settled = top->rst_n && (led & 15) == 15;
            for (int k = 0; k < LINKS; k++)
                settled = settled && (lock_cleared[k] || now >= locked_since[k] + LOCK_CLEAR_WAIT_PS);
            if (settled && !host->lock_seen()) {
                printf("[top] %9.3f us: every link locked and its chip cleared\n", now / 1e6);
                host->locked(now);
            }
            bool cleared = true;
            uint64_t clear_ps = NEVER;
            for (auto &chip : chips) {
                cleared = cleared && chip->cleared();
                clear_ps = std::min(clear_ps, chip->first_clear_ps());
            }
            if (cleared)
                host->cleared(clear_ps);
            if (cleared && !traffic_clear_ps)
                traffic_clear_ps = clear_ps;
            for (; replies_seen < rx.reply_frames; replies_seen++)
                host->reply_seen(now);
        }

        // Report progress
        if (now >= next_progress) {
            double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
            uint64_t sent = 0, pending = 0;
            for (auto &chip : chips) {
                sent += chip->hit_frames;
                pending += chip->hits_pending();
            }
            printf("[top] %7.1f us: %" PRIu64 " hit frames sent, %" PRIu64 " to go, %" PRIu64 " packets, %" PRIu64
                   " tags received, %zu host frames sent, %" PRIu64 " replies, leds %02x, %.1f s\n",
                   now / 1e6, sent, pending, rx.data_packets, rx.tags, host ? host->sent() : 0, rx.reply_frames,
                   top->led, wall);
            fflush(stdout);
            next_progress += config.progress_ps;
        }

        // Give up early when the design never clears the chips or never sends a packet
        if (now > config.clear_deadline_ps) {
            bool cleared = true;
            for (auto &chip : chips)
                cleared = cleared && chip->cleared();
            if (!cleared) {
                stop_reason = "no counter clear on every chip";
                break;
            }
        }
        if (!rx.data_packets) {
            uint64_t first_hit = NEVER;
            for (auto &chip : chips)
                first_hit = std::min(first_hit, chip->first_hit_sent_ps());
            if (first_hit != NEVER && now > first_hit + config.silence_limit_ps) {
                stop_reason = "no data packet";
                break;
            }
        }

        // Stop once every hit is sent and has had time to leave, and the host has read the registers
        bool done = now >= config.min_ps;
        uint64_t last_hit = 0;
        for (auto &chip : chips) {
            done = done && chip->cleared() && chip->finished();
            last_hit = std::max(last_hit, chip->last_hit_sent_ps());
        }
        if (done && now >= last_hit + config.drain_ps) {
            if (host && host->timed_done())
                host->drained(now);
            if (!host || host->done()) {
                stop_reason = "drained";
                break;
            }
        }
    }
    if (context->gotFinish())
        stop_reason = "finish called";
#ifdef TB_PROBES
    // Close the pause still open at the end, marked by a third field
    if (now - close_since >= CLOSE_PAUSE_PS)
        fprintf(close_log, "%" PRIu64 " %" PRIu64 " open\n", close_since, now);
    fclose(close_log);
#endif
    top->final();
#ifdef TB_WAVE
    wave.close();
#endif
#if VM_COVERAGE
    context->coveragep()->write((folder + "/coverage.dat").c_str());
#endif

    double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
    for (int k = 0; k < LINKS; k++) {
        chips[k]->close_log();
        if (pin_dump[k])
            fclose(pin_dump[k]);
    }
    rx.close();
    if (host)
        host->close_log();
    write_summary(folder + "/rx.summary.json", rx, chips, host.get(), lock_losses, domain_resets, now, stop_reason,
                  wall);
    printf("[top] stopped at %.1f us (%s) after %.1f s, %" PRIu64 " evaluations: %" PRIu64 " packets, %" PRIu64
           " tags, %" PRIu64 " FCS errors\n",
           now / 1e6, stop_reason, wall, evaluations, rx.data_packets, rx.tags, rx.fcs_errors);
    return 0;
}
