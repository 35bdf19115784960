#!/usr/bin/env python3
"""Reference model of the frames that Thermal-TM sends on its fabric lanes."""

import argparse
import sys

CELL_BYTES = 64
HEADER_BYTES = 12
CRC_BYTES = 4
LANE_CYCLE_BYTES = 8
LANES = 4
PORTS = 4

FRAME_DATA = 1
FRAME_INIT = 2
FRAME_COUNT = 3

CRC_POLYNOMIAL_REFLECTED = 0xEDB88320

# Rates of the overhead figures
LINE_RATE_BPS = 200e9
LINE_OVERHEAD_BYTES = 20
LANE_CLOCK_HZ = 1.25e9
LANE_BITS = 16


def crc32(data, crc=0):
    """IEEE 802.3 CRC-32, bit by bit, in the form the framer computes it."""
    crc ^= 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            if crc & 1:
                crc = (crc >> 1) ^ CRC_POLYNOMIAL_REFLECTED
            else:
                crc >>= 1
    return crc ^ 0xFFFFFFFF


def payload(length, seed):
    """Payload bytes from a 32-bit xorshift generator, one byte per step."""
    state = seed & 0xFFFFFFFF
    if state == 0:
        raise ValueError("seed must be non-zero")
    data = bytearray()
    for _ in range(length):
        state ^= (state << 13) & 0xFFFFFFFF
        state ^= state >> 17
        state ^= (state << 5) & 0xFFFFFFFF
        data.append(state & 0xFF)
    return bytes(data)


def split_queue(queue):
    destination = queue >> 2
    return destination >> 4, destination, queue & 3


def cells(packet):
    """Cuts a packet into 64-byte cells, the last one trimmed to its length."""
    result = []
    for start in range(0, len(packet), CELL_BYTES):
        chunk = packet[start:start + CELL_BYTES]
        result.append({
            "data": chunk,
            "sop": start == 0,
            "eop": start + CELL_BYTES >= len(packet),
        })
    return result


def header(frame_type, session, destination=0, traffic_class=0,
           byte_count=0, sop=False, eop=False, sequence=0, count=0):
    fields = bytearray(HEADER_BYTES)
    fields[0] = (session & 0xF) | (frame_type << 4)
    # Local destination only: each port's lanes go to one fabric port
    fields[1] = (destination & 0x0F) | ((traffic_class & 3) << 6)
    if frame_type == FRAME_DATA:
        fields[2] = ((byte_count - 1) & 0x3F) | (int(eop) << 6) | (int(sop) << 7)
        fields[4] = sequence & 0xFF
        fields[5] = (sequence >> 8) & 0xFF
    if frame_type == FRAME_COUNT:
        fields[6] = count & 0xFF
        fields[7] = (count >> 8) & 0xF
    return bytes(fields)


def frame(header_bytes, data=b""):
    """Header, payload, CRC least significant byte first, zero padding."""
    body = header_bytes + data
    body += crc32(body).to_bytes(CRC_BYTES, "little")
    padding = -len(body) % LANE_CYCLE_BYTES
    return body + bytes(padding)


def data_frame(cell, session, destination, traffic_class, sequence):
    fields = header(FRAME_DATA, session, destination, traffic_class,
                    len(cell["data"]), cell["sop"], cell["eop"], sequence)
    return frame(fields, cell["data"])


def init_frame(session):
    return frame(header(FRAME_INIT, session))


def count_frame(session, destination, count):
    return frame(header(FRAME_COUNT, session, destination, count=count))


def lane_cycles(frame_bytes):
    """Lane cycles of one frame as (data, marker, parity), data as 64 bits.

    Lane L carries byte 2L on data[16L+7:16L] and byte 2L+1 above it, so a
    lane cycle is its eight bytes read little-endian.
    """
    if len(frame_bytes) % LANE_CYCLE_BYTES:
        raise ValueError("frame does not end on a lane cycle")
    result = []
    for offset in range(0, len(frame_bytes), LANE_CYCLE_BYTES):
        word = int.from_bytes(frame_bytes[offset:offset + LANE_CYCLE_BYTES], "little")
        marker = 0xF if offset == 0 else 0
        parity = 0
        for lane in range(LANES):
            bits = bin((word >> (16 * lane)) & 0xFFFF).count("1") + ((marker >> lane) & 1)
            parity |= (bits & 1) << lane
        result.append((word, marker, parity))
    return result


def check_frame(frame_bytes):
    """Rejects a data frame whose CRC, trim or padding is wrong."""
    if len(frame_bytes) % LANE_CYCLE_BYTES:
        raise ValueError("frame does not end on a lane cycle")
    if frame_bytes[0] >> 4 != FRAME_DATA:
        raise ValueError("not a data frame")
    byte_count = (frame_bytes[2] & 0x3F) + 1
    end = HEADER_BYTES + byte_count + CRC_BYTES
    if len(frame_bytes) != end + (-end % LANE_CYCLE_BYTES):
        raise ValueError("frame length does not match its byte count")
    if any(frame_bytes[end:]):
        raise ValueError("padding is not zero")
    body = frame_bytes[:HEADER_BYTES + byte_count]
    sent = int.from_bytes(frame_bytes[HEADER_BYTES + byte_count:end], "little")
    if crc32(body) != sent:
        raise ValueError("bad CRC")
    return True


def port_frames(packets, session=1):
    """Data frames per port for packets sent in order after link initialization.

    Each port numbers its data frames from 0. The interleaving of queues on
    one port depends on the scheduler, so a stream that is to be checked
    frame by frame keeps one queue per port.
    """
    frames = {port: [] for port in range(PORTS)}
    for packet in packets:
        port, destination, traffic_class = split_queue(packet["queue"])
        data = payload(packet["length"], packet["seed"])
        for cell in cells(data):
            sequence = len(frames[port]) & 0xFFFF
            frames[port].append(data_frame(cell, session, destination,
                                           traffic_class, sequence))
    return frames


def read_packets(path):
    packets = []
    with open(path, encoding="ascii") as listing:
        for line in listing:
            text = line.split("#", 1)[0].split()
            if not text:
                continue
            length, queue, seed = (int(field, 0) for field in text)
            if not 1 <= length <= 9600:
                raise ValueError(f"packet length {length} out of range")
            if not 0 <= queue <= 255:
                raise ValueError(f"queue {queue} out of range")
            packets.append({"length": length, "queue": queue, "seed": seed})
    return packets


# One queue per port, so that each port's frame order is fixed
MIXED_PACKETS = [
    (1, 0x05, 0x1),
    (32, 0x4B, 0x2),
    (9600, 0x8E, 0x3),
    (65, 0xC0, 0x4),
    (65, 0x05, 0x5),
    (64, 0x4B, 0x6),
    (1, 0x8E, 0x7),
    (65, 0xC0, 0x8),
    (33, 0x05, 0x9),
    (65, 0x4B, 0xA),
    (33, 0xC0, 0xB),
    (64, 0xC0, 0xC),
]


def write_packets(command, out):
    out.write(f"# Generated by model/tm_ref.py with: {command}\n")
    out.write("# length queue seed, payload from the 32-bit xorshift (13, 17, 5) of the seed\n")
    for length, queue, seed in MIXED_PACKETS:
        out.write(f"{length} 0x{queue:02x} 0x{seed:x}\n")


def figures():
    """Overhead of 65-byte packets at line rate."""
    packet = 65
    packets_per_second = LINE_RATE_BPS / ((packet + LINE_OVERHEAD_BYTES) * 8)
    trimmed = sum(len(data_frame(cell, 1, 0, 0, 0)) for cell in cells(bytes(packet)))
    padded = len(cells(bytes(packet))) * len(data_frame(cells(bytes(CELL_BYTES))[0], 1, 0, 0, 0))
    cells_per_second = packets_per_second * len(cells(bytes(packet)))
    port_capacity = PORTS * LANES * LANE_BITS * LANE_CLOCK_HZ
    return {
        "packet_bytes": packet,
        "packets_per_second": packets_per_second,
        "port_bytes_trimmed": trimmed,
        "port_bytes_padded": padded,
        "port_rate_trimmed_bps": packets_per_second * trimmed * 8,
        "port_rate_padded_bps": packets_per_second * padded * 8,
        "port_capacity_bps": port_capacity,
        "cells_per_second": cells_per_second,
    }


def print_figures(out):
    values = figures()
    out.write(f"packet of {values['packet_bytes']} bytes at 200 Gb/s line rate: "
              f"{values['packets_per_second'] / 1e6:.1f} Mpps\n")
    out.write(f"bytes on the ports per packet: {values['port_bytes_trimmed']} trimmed, "
              f"{values['port_bytes_padded']} padded\n")
    out.write(f"port rate: {values['port_rate_trimmed_bps'] / 1e9:.0f} Gb/s trimmed, "
              f"{values['port_rate_padded_bps'] / 1e9:.0f} Gb/s padded, "
              f"of {values['port_capacity_bps'] / 1e9:.0f} Gb/s\n")
    out.write(f"cells: {values['cells_per_second'] / 1e6:.0f} M cells/s each way\n")


def write_hex(frames, command, out):
    """Lane words for $readmemh, port P's section at word address P * 0x1000."""
    out.write(f"// Generated by model/tm_ref.py with: {command}\n")
    out.write("// Data frames of each port in order, one lane cycle of 64 bits per line.\n")
    out.write("// Word 0 of a section is the number of lane words that follow it.\n")
    for port in range(PORTS):
        words = [word for item in frames[port] for word, _, _ in lane_cycles(item)]
        if len(words) >= 0x1000:
            raise ValueError(f"port {port} has too many lane words for its section")
        out.write(f"@{port * 0x1000:x}\n")
        out.write(f"{len(words):016x}\n")
        for word in words:
            out.write(f"{word:016x}\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("figures", help="print the overhead figures")
    packets_command = commands.add_parser("packets", help="write the mixed packet list")
    packets_command.add_argument("--output", help="file to write, default standard output")
    frames_command = commands.add_parser("frames", help="expected lane words of a packet list")
    frames_command.add_argument("packets")
    frames_command.add_argument("--session", type=int, default=1)
    frames_command.add_argument("--output", help="file to write, default standard output")
    arguments = parser.parse_args(argv)

    if arguments.command == "figures":
        print_figures(sys.stdout)
        return 0

    if arguments.command == "packets":
        command = "python3 model/tm_ref.py packets"
        if arguments.output:
            command += f" --output {arguments.output}"
            with open(arguments.output, "w", encoding="ascii") as out:
                write_packets(command, out)
        else:
            write_packets(command, sys.stdout)
        return 0

    frames = port_frames(read_packets(arguments.packets), arguments.session)
    command = f"python3 model/tm_ref.py frames {arguments.packets}"
    if arguments.session != 1:
        command += f" --session {arguments.session}"
    if arguments.output:
        command += f" --output {arguments.output}"
        with open(arguments.output, "w", encoding="ascii") as out:
            write_hex(frames, command, out)
    else:
        write_hex(frames, command, sys.stdout)
    return 0


if __name__ == "__main__":
    sys.exit(main())
