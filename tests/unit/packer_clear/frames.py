"""Ethernet, IPv4 and UDP decoding of captured data frames."""

import zlib

PREAMBLE = bytes([0x55] * 7 + [0xD5])


def read_frames(path):
    """Return (time_ps, bytes or None) for every captured frame, in order."""
    frames = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) == 3 and fields[0] == "F":
                frames.append((int(fields[1]), bytes.fromhex(fields[2])))
            elif len(fields) == 3 and fields[0] == "E":
                frames.append((int(fields[1]), None))
            else:
                raise ValueError(f"{path}:{number}: unreadable line")
    return frames


def ip_checksum(header):
    total = 0
    for i in range(0, len(header), 2):
        total += (header[i] << 8) | header[i + 1]
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def decode(frame):
    """Split one captured frame into its addresses and UDP payload.

    Returns a dict, or raises ValueError naming what is wrong."""
    if frame[:8] != PREAMBLE:
        raise ValueError("bad preamble or SFD " + frame[:8].hex())
    body = frame[8:]
    if len(body) < 64:
        raise ValueError(f"runt frame of {len(body)} bytes")
    if zlib.crc32(body[:-4]).to_bytes(4, "little") != body[-4:]:
        raise ValueError("bad FCS")
    if body[12:14] != b"\x08\x00":
        raise ValueError("not IPv4, type " + body[12:14].hex())
    ip = body[14:34]
    if ip[0] != 0x45 or ip[9] != 17:
        raise ValueError("not a plain IPv4/UDP header")
    if ip_checksum(ip) != 0xFFFF:
        raise ValueError("bad IP header checksum")
    ip_length = int.from_bytes(ip[2:4], "big")
    udp = body[34:42]
    udp_length = int.from_bytes(udp[4:6], "big")
    if udp_length != ip_length - 20:
        raise ValueError("UDP length does not match the IP length")
    payload = body[42:42 + udp_length - 8]
    if len(payload) != udp_length - 8:
        raise ValueError("frame shorter than its UDP length")
    return {
        "dest_mac": body[0:6].hex(),
        "source_mac": body[6:12].hex(),
        "source_ip": ip[12:16].hex(),
        "dest_ip": ip[16:20].hex(),
        "source_port": int.from_bytes(udp[0:2], "big"),
        "dest_port": int.from_bytes(udp[2:4], "big"),
        "payload": payload,
    }


def decode_packet(payload):
    """Decode a data packet payload into its header and absolute tags.

    Returns (stream_sequence, packet_sequence, live_mask, tags, markers)
    where tags is a list of (slot, channel, fine)."""
    if len(payload) % 4:
        raise ValueError("payload is not whole words")
    words = [int.from_bytes(payload[i:i + 4], "big") for i in range(0, len(payload), 4)]
    if len(words) < 4 or len(words) > 368:
        raise ValueError(f"packet of {len(words)} words")
    if words[0] >> 16 != 0x5454 or (words[0] >> 8) & 0xFF != 1 or words[0] & 0xF:
        raise ValueError(f"bad header word 0x{words[0]:08x}")
    live_mask = (words[0] >> 4) & 0xF
    stream_sequence = words[1] >> 16
    high = words[1] & 0xFFFF
    packet_sequence = words[2]
    if not words[3] >> 31:
        raise ValueError("word 3 is not a slot marker")
    tags = []
    markers = 0
    base = None
    for word in words[3:]:
        if word >> 31:
            marker = word & 0x7FFFFFFF
            base = ((high >> 8) << 40) | (marker << 9)
            if marker >> 23 < (high & 0xFF):
                base += 1 << 40
            markers += 1
        else:
            slot = base | ((word >> 17) & 0x1FF)
            tags.append((slot, (word >> 26) & 0x1F, word & 0x1FFFF))
    if words[-1] >> 31:
        raise ValueError("packet ends in a marker")
    return stream_sequence, packet_sequence, live_mask, tags, markers
