"""Stimulus and log file readers"""

import json
import re


class FileError(ValueError):
    pass


def _lines(path):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if line:
                yield number, line.split()


def _word(text, where):
    if len(text) != 32:
        raise FileError(f"{where}: word must be 32 hex digits")
    try:
        return int(text, 16)
    except ValueError:
        raise FileError(f"{where}: bad hex word") from None


def _int(text, where, low=None, high=None):
    try:
        value = int(text)
    except ValueError:
        raise FileError(f"{where}: not an integer: {text}") from None
    if (low is not None and value < low) or (high is not None and value > high):
        raise FileError(f"{where}: {value} out of range")
    return value


def read_hits(path):
    """Lines <coarse> <channel> <word>."""
    hits = []
    for number, fields in _lines(path):
        where = f"{path}:{number}"
        if len(fields) != 3:
            raise FileError(f"{where}: expected 3 fields")
        hits.append((_int(fields[0], where, 0), _int(fields[1], where, 0, 7), _word(fields[2], where)))
    return hits


def read_refs(path):
    """Lines <slot_from> <channel> <word>; return [(slot_from, [eight words])]."""
    groups = {}
    for number, fields in _lines(path):
        where = f"{path}:{number}"
        if len(fields) != 3:
            raise FileError(f"{where}: expected 3 fields")
        slot = _int(fields[0], where, 0)
        groups.setdefault(slot, [None] * 8)[_int(fields[1], where, 0, 7)] = _word(fields[2], where)
    for slot, words in groups.items():
        if None in words:
            raise FileError(f"{path}: group {slot} lacks a channel")
    return sorted(groups.items())


def read_sent(path):
    """Lines <time_ps> <coarse20> <channel> <ref> <word> <flag>."""
    frames = []
    for number, fields in _lines(path):
        where = f"{path}:{number}"
        if len(fields) != 6:
            raise FileError(f"{where}: expected 6 fields")
        try:
            time_ps = float(fields[0])
        except ValueError:
            raise FileError(f"{where}: bad time") from None
        if fields[5] not in ("-", "X", "R"):
            raise FileError(f"{where}: flag must be -, X or R")
        frames.append((time_ps, _int(fields[1], where, 0, (1 << 20) - 1), _int(fields[2], where, 0, 7),
                       _int(fields[3], where, 0, 1), _word(fields[4], where), fields[5]))
    return frames


def read_tags(path):
    """Lines <absolute_slot> <channel> <fine>.

    A stream that starts in slot 2^48 - 1 or 2^48 - 2 goes on past 2^48 in
    the packet decode, so slots up to 2^49 - 1 are read as they are.
    """
    tags = []
    for number, fields in _lines(path):
        where = f"{path}:{number}"
        if len(fields) != 3:
            raise FileError(f"{where}: expected 3 fields")
        tags.append((_int(fields[0], where, 0, (1 << 49) - 1), _int(fields[1], where, 0, 31),
                     _int(fields[2], where, 0, (1 << 17) - 1)))
    return tags


def write_tags(path, tags):
    with open(path, "w") as handle:
        handle.writelines(f"{slot} {channel} {fine}\n" for slot, channel, fine in tags)


def write_sent(path, frames):
    with open(path, "w") as handle:
        for time_ps, coarse, channel, ref, word, flag in frames:
            handle.write(f"{int(round(time_ps))} {coarse & 0xFFFFF} {channel} {ref} {word:032x} {flag}\n")


def read_packets(path):
    """Lines <time_ps> <packet_sequence> <stream_sequence> <words> <live_mask>."""
    packets = []
    for number, fields in _lines(path):
        where = f"{path}:{number}"
        if len(fields) != 5:
            raise FileError(f"{where}: expected 5 fields")
        packets.append((_int(fields[0], where, 0), _int(fields[1], where, 0, (1 << 32) - 1),
                        _int(fields[2], where, 0, 0xFFFF), _int(fields[3], where, 4, 368), _int(fields[4], where, 0, 15)))
    return packets


def read_json(path):
    with open(path) as handle:
        try:
            return json.load(handle)
        except ValueError as error:
            raise FileError(f"{path}: {error}") from None


def read_registers(path):
    """A JSON object of register name to value, every value an integer of 32 bits."""
    values = read_json(path)
    if not isinstance(values, dict):
        raise FileError(f"{path}: expected an object of register names")
    for name, value in values.items():
        if not isinstance(value, int) or isinstance(value, bool) or not 0 <= value < 1 << 32:
            raise FileError(f"{path}: {name} = {value!r} is not a 32-bit value")
    return values


def read_host_sent(path):
    """Lines <time_ps> <frame hex>: every frame the host sent, from the destination MAC to the FCS."""
    frames = []
    for number, fields in _lines(path):
        where = f"{path}:{number}"
        if len(fields) != 2:
            raise FileError(f"{where}: expected 2 fields")
        try:
            frame = bytes.fromhex(fields[1])
        except ValueError:
            raise FileError(f"{where}: bad hex frame") from None
        frames.append((_int(fields[0], where, 0), frame))
    return frames


LED_LINE = re.compile(r"^\[top\]\s+([0-9.]+) us: leds ([0-9a-fA-F]{2})$")


def read_leds(path):
    """(time_ps, value) of every LED change that the testbench printed in sim.log."""
    changes = []
    with open(path) as handle:
        for line in handle:
            match = LED_LINE.match(line.strip())
            if match:
                changes.append((int(round(float(match.group(1)) * 1e6)), int(match.group(2), 16)))
    return changes
