#!/usr/bin/env python3
"""Calibration smoke test: drive one lane in Icarus and check it against the reference.

usage: smoke.py [--out DIR] [--seed N] [--rtl FILE...]
"""
import argparse
import copy
import os
import pathlib
import random
import re
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import calibration_ref as ref  # noqa: E402

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]
RTL = ["rtl/lane/tt_calibration.v", "rtl/lane/tt_cal_histogram.v", "rtl/lane/tt_cal_table.v"]

CONTROL, ROUND_K, GUARD_G, STATUS = 0x00, 0x01, 0x02, 0x03
DECODE_ERRORS, SWAPS, STALLS, REBUILDS = 0x04, 0x05, 0x06, 0x07
HIST_ADDR, HIST_DATA, TABLE_ADDR, TABLE_DATA = 0x10, 0x11, 0x14, 0x15


class DelayLine:
    """Uneven taps of one channel, four edges per hit."""

    def __init__(self, rng):
        widths = [rng.uniform(0.4, 1.6) for _ in range(128)]
        scale = 1.35 / sum(widths)
        self.bounds = []
        edge = 0.0
        for width in widths:
            edge += width * scale
            self.bounds.append(edge)

    def positions(self, phase):
        result = []
        for edge in range(4):
            delay = phase + 0.3 - 0.07 * edge
            result.append(min(127, sum(1 for bound in self.bounds if bound <= delay)))
        return result


class Script:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.lines = [DelayLine(self.rng) for _ in range(8)]
        self.items = []
        self.item_text = []
        self.reg_text = []
        self.tags = []
        self.coarse = 1000
        self.full_rate = []

    def item(self, kind, channel, good=1):
        self.coarse += self.rng.randint(0, 3)
        positions = self.lines[channel].positions(self.rng.random())
        self.items.append((kind, self.coarse, channel, positions, good))
        self.item_text.append("I %d %d %d %d %d %d %d %d" % (
            kind, self.coarse, channel, *positions, good))

    def photon(self, channel):
        self.item(ref.PHOTON, channel)

    def mixed(self, count, channels):
        for _ in range(count):
            roll = self.rng.random()
            if roll < 0.08:
                self.item(ref.TOKEN, 0, 0)
            elif roll < 0.115:
                self.item(ref.REF, self.rng.randrange(8))
            elif roll < 0.12:
                self.item(ref.REF, self.rng.randrange(8), 0)
            elif roll < 0.15:
                self.item(ref.PHOTON, self.rng.randrange(8), 0)
            elif roll < 0.16:
                self.item(ref.RESTART, 0, 0)
            else:
                self.photon(self.rng.choice(channels))

    def mode(self, gap, stall):
        self.item_text.append("M %d %d" % (gap, stall))

    def pause(self):
        self.item_text.append("P")

    def write(self, addr, value):
        self.reg_text.append("W %x %x" % (addr, value))

    def read(self, addr, tag="check"):
        self.reg_text.append("R %x" % addr)
        self.tags.append(tag)

    def cmd(self, text):
        self.reg_text.append(text)

    def reset(self):
        self.cmd("T 4")
        self.read(STATUS, "resync")

    def settle(self):
        """Wait for the items, the output and every queued rebuild."""
        self.cmd("D")
        self.cmd("Z 5000")

    def read_back(self, channels):
        for addr in (ROUND_K, GUARD_G, CONTROL, STATUS, DECODE_ERRORS, SWAPS, REBUILDS):
            self.read(addr)
        for channel in channels:
            for _ in range(6):
                index = self.rng.randrange(1024)
                self.write(TABLE_ADDR, (channel << 16) | index)
                self.read(TABLE_DATA)
            for _ in range(3):
                bin_index = self.rng.randrange(512)
                self.write(HIST_ADDR, (channel << 16) | bin_index)
                self.read(HIST_DATA)


def build_script(seed):
    s = Script(seed)

    # Reset, settings and their clamps
    s.reset()
    s.read(ROUND_K)
    s.read(GUARD_G)
    s.write(ROUND_K, 3)
    s.read(ROUND_K)
    s.write(ROUND_K, 99)
    s.read(ROUND_K)
    s.write(GUARD_G, 0x12345)
    s.read(GUARD_G)
    s.cmd("K")
    s.tags.append(3)
    s.write(ROUND_K, 8)
    s.write(GUARD_G, 40)

    # Mixed traffic with gaps, back-pressure and read-back in flight
    start = len(s.items)
    s.mode(30, 30)
    s.mixed(6000, [0, 1, 2, 3, 3, 2])
    s.first_block = len(s.items)
    s.pause()
    s.cmd("G")
    for after in range(300, 5700, 150):
        channel = s.rng.choice([0, 2, 3])
        s.cmd("A %d" % (start + after))
        if after % 300:
            s.cmd("L")
        else:
            s.write(HIST_ADDR, (channel << 16) | s.rng.randrange(512))
        s.read(HIST_DATA, "live")
        s.write(TABLE_ADDR, (channel << 16) | s.rng.randrange(1024))
        s.read(TABLE_DATA, "none")
    s.settle()
    s.read_back([0, 1, 2, 3])

    # Frozen traffic leaves the rounds alone
    s.write(CONTROL, 1)
    s.mixed(400, [0, 3])
    s.pause()
    s.cmd("G")
    s.settle()
    s.read_back([0, 3])
    s.write(CONTROL, 2)
    s.read(DECODE_ERRORS)

    # Full rate with the default guard: eight rebuilds queue up and the last
    # channel must still swap without a stall
    for guard, stall_tag in ((ref.G_RESET, "zero"), (1024, "nonzero")):
        s.reset()
        s.write(ROUND_K, 8)
        s.write(GUARD_G, guard)
        s.mode(0, 0)
        s.full_rate.append(s.reg_text.count("G") + 1)
        for _ in range(256):
            for channel in range(8):
                s.photon(channel)
        for _ in range(guard + 1):
            s.photon(7)
        for _ in range(40):
            for channel in range(8):
                s.photon(channel)
        s.pause()
        s.cmd("G")
        s.settle()
        s.read(STALLS, stall_tag)
        s.read_back([7])

    # Reset in mid-traffic, then traffic on the kept tables
    s.write(ROUND_K, 8)
    s.write(GUARD_G, 20)
    start = len(s.items)
    s.mode(20, 20)
    s.mixed(3000, [4, 5, 6])
    s.pause()
    s.cmd("G")
    s.cmd("A %d" % (start + 1700))
    s.reset()
    s.write(ROUND_K, 8)
    s.write(GUARD_G, 20)
    s.settle()
    s.read_back([4, 5, 6])

    # Reset while a rebuild is half done, then let the same channels swap
    start = len(s.items)
    s.mixed(3000, [1, 5, 6])
    s.pause()
    s.cmd("G")
    s.cmd("A %d" % (start + 600))
    s.cmd("U")
    s.reset()
    s.write(ROUND_K, 8)
    s.write(GUARD_G, 20)
    s.settle()
    s.read_back([1, 5, 6])

    # Full rate into a mostly stalled binner, with histogram reads in flight,
    # so that the issue forecast meets a full output queue and stolen cycles
    start = len(s.items)
    s.mode(0, 85)
    s.mixed(2500, [0, 2, 7])
    s.pause()
    s.cmd("G")
    for after in range(100, 2400, 25):
        s.cmd("A %d" % (start + after))
        if after % 50:
            s.cmd("L")
        else:
            s.cmd("Z %d" % s.rng.randrange(8))
            s.write(HIST_ADDR, (s.rng.choice([0, 2, 7]) << 16) | s.rng.randrange(512))
        s.read(HIST_DATA, "live")
    s.settle()
    s.read_back([0, 2, 7])
    return s


def check_live(items, steal, select, value):
    """Judge a histogram read taken while items were in flight.

    The read must count every increment of the items that entered the lookup
    before its stolen cycle, including the edges already issued of the item
    in the lookup, and none after. A channel whose rebuild is pending is
    skipped, because the reference clears its histogram at hit N at once.
    """
    if steal is None:
        return "wrong"
    lane, index, base, (moves, issue_valid, issue_edge) = steal
    channel, bin_index = select
    last = base + moves - 1
    before = copy.deepcopy(lane)
    for position in range(index, last):
        before.step(*items[position])
    after = copy.deepcopy(before)
    after.step(*items[last])
    if before.state[channel] == ref.GUARD or after.state[channel] == ref.GUARD:
        return "skipped"
    expected = before.histograms[channel][bin_index]
    grown = after.histograms[channel][bin_index] - expected
    if grown and (not issue_valid or issue_edge > bin_index // 128):
        expected += grown
    return "exact" if value == expected else "wrong"


def check(script, log_lines):
    lane = ref.Lane()
    index = 0
    outputs = 0
    dropped = 0
    tag_index = 0
    hist_select = (0, 0)
    table_select = (0, 0)
    failures = []
    stats = {"rebuild_resets": 0, "rates": [], "stalls": [], "swaps": 0, "resets": 0, "reads": 0, "live": {"exact": 0, "skipped": 0, "wrong": 0}}
    base = 0
    steal = None
    block_start = None
    blocks = 0

    def fail(text):
        if len(failures) < 20:
            print("FAIL: " + text)
        failures.append(text)

    for number, line in enumerate(log_lines, 1):
        words = line.split()
        if not words:
            continue
        code, values = words[0], [int(word) for word in words[1:]]
        if code == "O":
            if index >= len(script.items):
                fail("line %d: output beyond the last item" % number)
                continue
            expected = lane.step(*script.items[index])
            if tuple(values) != expected:
                fail("line %d: item %d gave %s, expected %s" % (number, index, values, expected))
            index += 1
            outputs += 1
        elif code == "X":
            accepted, done = values
            if done != outputs or index != outputs + dropped:
                fail("line %d: reset bookkeeping %s against %d outputs" % (number, values, outputs))
            dropped += accepted - index
            index = accepted
            base = accepted
            lane.reset()
            stats["resets"] += 1
        elif code == "C":
            if values[0] != 512:
                fail("line %d: lane refused input for %d cycles after reset, expected 512"
                     % (number, values[0]))
        elif code == "K":
            expected = script.tags[tag_index]
            tag_index += 1
            if values[0] != expected:
                fail("line %d: %d clamps counted, expected %d" % (number, values[0], expected))
        elif code == "B":
            block_start = values
            blocks += 1
        elif code == "F":
            if block_start and blocks in script.full_rate:
                cycles = values[0] - values[2]
                hits = values[1] - block_start[1]
                stats["rates"].append((hits, cycles))
            block_start = None
        elif code == "S":
            steal = (copy.deepcopy(lane), index, base, values)
        elif code == "W":
            addr, data, accepted, done, accepted_end = values
            settled = index == accepted == accepted_end
            if addr in (CONTROL, ROUND_K, GUARD_G) and not settled:
                fail("line %d: setting written while items were in flight" % number)
            if addr == CONTROL:
                lane.freeze = data & 1
                if data & 2:
                    lane.decode_errors = lane.swaps = lane.rebuilds = 0
            elif addr == ROUND_K:
                lane.write_k(data)
            elif addr == GUARD_G:
                lane.write_g(data)
            elif addr == HIST_ADDR:
                hist_select = ((data >> 16) & 7, data & 511)
            elif addr == TABLE_ADDR:
                table_select = ((data >> 16) & 7, data & 1023)
        elif code == "R":
            addr, value, accepted, done, accepted_end = values
            tag = script.tags[tag_index]
            tag_index += 1
            stats["reads"] += 1
            if tag == "resync":
                lane.calibrated = [(value >> bit) & 1 for bit in range(8)]
                lane.active = [(value >> (8 + bit)) & 1 for bit in range(8)]
                continue
            if tag == "none":
                continue
            if tag == "live":
                verdict = check_live(script.items, steal, hist_select, value)
                steal = None
                stats["live"][verdict] += 1
                if verdict == "wrong":
                    fail("line %d: histogram read %d in flight does not fit the items before it"
                         % (number, value))
                continue
            if tag in ("zero", "nonzero"):
                print("[smoke] stall cycles read %d (expected %s)" % (value, tag))
                stats["stalls"].append(value)
                if (value == 0) != (tag == "zero"):
                    fail("line %d: %d late-rebuild stall cycles, expected %s" % (number, value, tag))
                continue
            if not (index == accepted == done + dropped == accepted_end):
                fail("line %d: check read while items were in flight" % number)
                continue
            if addr == STATUS:
                expected = sum(bit << n for n, bit in enumerate(lane.calibrated))
                expected |= sum(bit << (8 + n) for n, bit in enumerate(lane.active))
                value &= 0xffff
            else:
                expected = {
                    CONTROL: lane.freeze,
                    ROUND_K: lane.k,
                    GUARD_G: lane.g,
                    DECODE_ERRORS: lane.decode_errors,
                    SWAPS: lane.swaps,
                    REBUILDS: lane.rebuilds,
                    HIST_DATA: lane.histograms[hist_select[0]][hist_select[1]],
                    TABLE_DATA: lane.tables[table_select[0]][table_select[1]],
                }.get(addr)
            if addr == SWAPS:
                stats["swaps"] = max(stats["swaps"], value)
            if value != expected:
                fail("line %d: register 0x%02x read %d, expected %s" % (number, addr, value, expected))
        elif code == "U":
            stats["rebuild_resets"] += 1
        elif code == "E":
            if values[2] != 0:
                fail("testbench reported %d errors" % values[2])
        else:
            fail("line %d: unparsed log line %r" % (number, line))
    if tag_index != len(script.tags):
        fail("%d of %d register checks were logged" % (tag_index, len(script.tags)))
    if not log_lines or not log_lines[-1].startswith("E "):
        fail("the log has no end line")
    return failures, outputs, stats


def cross_check_model(script, count):
    """Run the first traffic block through the reference and model.lane side by side."""
    sys.path.insert(0, str(ROOT))
    from model import lane as model_lane

    reference = ref.Lane()
    reference.write_k(8)
    reference.write_g(40)
    channels = [model_lane.ChannelCalibration(8, 40) for _ in range(8)]
    compared = 0
    for kind, coarse, channel, positions, good in script.items[:count]:
        expected = reference.step(kind, coarse, channel, positions, good)
        if kind == ref.PHOTON and good:
            phase = channels[channel].photon(tuple(positions))
        elif kind == ref.REF and good:
            phase = channels[channel].lookup(tuple(positions))
        else:
            continue
        compared += 1
        if phase != expected[3]:
            print("FAIL: item %d: model.lane gives phase %d, the reference %d"
                  % (compared, phase, expected[3]))
            return False
    swaps = sum(channel.swaps for channel in channels)
    print("[smoke] reference and model.lane agree on %d lookups with %d swaps" % (compared, swaps))
    return compared > 1000 and swaps >= 2


def compile_sim(target, sources):
    print("[smoke] compiling %s with iverilog" % target.name)
    run = subprocess.run(["iverilog", "-g2005", "-Wall", "-Wno-timescale",
                          "-Wno-sensitivity-entire-array", "-o", str(target)] + sources)
    if run.returncode != 0:
        print("FAIL: iverilog exited with status %d" % run.returncode)
        return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.environ.get("BUILD", "build"), "cal", "smoke"))
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--rtl", nargs="*", default=RTL)
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Write the stimulus
    script = build_script(args.seed)
    (out / "items.txt").write_text("\n".join(script.item_text) + "\n")
    (out / "regs.txt").write_text("\n".join(script.reg_text) + "\n")
    print("[smoke] %d items, %d register commands" % (len(script.items), len(script.reg_text)))

    # Check the reference against the project's model
    if not cross_check_model(script, script.first_block):
        print("FAIL: the reference and model.lane disagree")
        return 1

    # Check the histogram alone at every increment spacing
    rtl = [str(ROOT / path) if not os.path.isabs(path) else path for path in args.rtl]
    histogram = [path for path in rtl if path.endswith("tt_cal_histogram.v")]
    print("[smoke] histogram read-modify-write testbench")
    if not compile_sim(out / "histogram.vvp", histogram + [str(HERE / "tb_cal_histogram.v")]):
        return 1
    run = subprocess.run(["vvp", "-n", str(out / "histogram.vvp")], capture_output=True, text=True)
    print("\n".join(line for line in run.stdout.splitlines() if "$finish" not in line))
    if run.returncode != 0 or "PASS" not in run.stdout or "FAIL" in run.stdout:
        print("FAIL: histogram testbench")
        return 1

    # Compile and run the lane testbench
    sim = out / "sim.vvp"
    if not compile_sim(sim, rtl + [str(HERE / "tb_calibration.v")]):
        return 1
    print("[smoke] simulating the lane")
    log = out / "sim.log"
    if log.exists():
        log.unlink()
    run = subprocess.run(["vvp", "-n", str(sim), "+items=%s" % (out / "items.txt"),
                          "+regs=%s" % (out / "regs.txt"), "+log=%s" % log,
                          "+seed=%d" % args.seed], capture_output=True, text=True)
    print(run.stdout.strip())
    if run.returncode != 0 or "FAIL" in run.stdout or not log.exists():
        print("FAIL: simulation did not complete")
        return 1

    # Compare with the reference
    print("[smoke] checking against the reference")
    failures, outputs, stats = check(script, log.read_text().splitlines())
    print("[smoke] %d outputs compared, %d register reads, %d swaps seen, %d resets"
          % (outputs, stats["reads"], stats["swaps"], stats["resets"]))
    print("[smoke] histogram reads in flight: %(exact)d exact, %(skipped)d skipped "
          "during a rebuild, %(wrong)d wrong" % stats["live"])
    # Allow the 9-cycle latency and the drain check on top of 4 cycles per hit
    for (hits, cycles), stalls in zip(stats["rates"], stats["stalls"]):
        print("[smoke] full rate: %d hits in %d cycles with %d stall cycles" % (hits, cycles, stalls))
        if cycles - stalls > 4 * hits + 12:
            failures.append("full rate missed")
            print("FAIL: full rate took %d cycles beyond 4 per hit and the stalls"
                  % (cycles - stalls - 4 * hits))
    if len(stats["rates"]) != 2 or len(stats["stalls"]) != 2:
        failures.append("full-rate blocks not measured")
        print("FAIL: %d full-rate blocks measured, expected 2" % len(stats["rates"]))
    if stats["rebuild_resets"] != 1:
        failures.append("no reset during a rebuild")
        print("FAIL: %d resets during a rebuild, expected 1" % stats["rebuild_resets"])
    if stats["live"]["exact"] < 10:
        failures.append("too few exact histogram reads in flight")
        print("FAIL: only %d histogram reads in flight were checked" % stats["live"]["exact"])
    if outputs < 1000:
        failures.append("too few outputs")
        print("FAIL: only %d outputs" % outputs)
    forecast = re.search(r"issue forecast checked in (\d+) cycles, (\d+) behind a stolen cycle, "
                         r"(\d+) after a full output queue popped", run.stdout)
    if not forecast or int(forecast.group(2)) == 0 or int(forecast.group(3)) == 0:
        failures.append("issue forecast not exercised")
        print("FAIL: the issue forecast did not meet both a stolen cycle and a full output queue")
    if failures:
        print("FAIL: %d mismatches" % len(failures))
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
