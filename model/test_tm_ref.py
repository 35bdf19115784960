import io
import os
import unittest
import zlib

import tm_ref

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPOSITORY, "tests", "cases")


class CrcTest(unittest.TestCase):

    def test_check_value(self):
        self.assertEqual(tm_ref.crc32(b"123456789"), 0xCBF43926)

    def test_matches_zlib(self):
        for length in (0, 1, 13, 76, 80):
            data = tm_ref.payload(length, length + 1)
            self.assertEqual(tm_ref.crc32(data), zlib.crc32(data))

    def test_sent_least_significant_byte_first(self):
        frame = tm_ref.init_frame(3)
        body = frame[:tm_ref.HEADER_BYTES]
        expected = zlib.crc32(body).to_bytes(4, "little")
        self.assertEqual(frame[tm_ref.HEADER_BYTES:tm_ref.HEADER_BYTES + 4], expected)


class CellTest(unittest.TestCase):

    def test_last_cell_trimmed(self):
        lengths = [len(cell["data"]) for cell in tm_ref.cells(bytes(65))]
        self.assertEqual(lengths, [64, 1])
        lengths = [len(cell["data"]) for cell in tm_ref.cells(bytes(9600))]
        self.assertEqual(lengths, [64] * 150)

    def test_packet_boundaries(self):
        marks = [(cell["sop"], cell["eop"]) for cell in tm_ref.cells(bytes(129))]
        self.assertEqual(marks, [(True, False), (False, False), (False, True)])
        marks = [(cell["sop"], cell["eop"]) for cell in tm_ref.cells(bytes(1))]
        self.assertEqual(marks, [(True, True)])


class FrameTest(unittest.TestCase):

    def make(self, length, sequence=0):
        cell = tm_ref.cells(tm_ref.payload(length, 7))[-1]
        return tm_ref.data_frame(cell, 5, 0x2A, 2, sequence)

    def test_lengths(self):
        self.assertEqual(len(self.make(64)), 80)
        self.assertEqual(len(self.make(1)), 24)
        self.assertEqual(len(self.make(8)), 24)
        self.assertEqual(len(self.make(9)), 32)
        self.assertEqual(len(tm_ref.init_frame(1)), 16)
        self.assertEqual(len(tm_ref.count_frame(1, 3, 100)), 16)

    def test_header_fields(self):
        frame = self.make(33, sequence=0x1234)
        self.assertEqual(frame[0], 0x15)
        # destination 0x2A is port 2, local destination 10
        self.assertEqual(frame[1], 0x0A | (2 << 6))
        self.assertEqual(frame[2], 32 | 0x40 | 0x80)
        self.assertEqual(frame[4:6], bytes([0x34, 0x12]))
        self.assertEqual(frame[6:12], bytes(6))

    def test_count_frame(self):
        frame = tm_ref.count_frame(2, 0x13, 0xABC)
        self.assertEqual(frame[0], 0x32)
        self.assertEqual(frame[1], 0x03)
        self.assertEqual(frame[6:8], bytes([0xBC, 0x0A]))
        self.assertEqual(frame[2:6], bytes(4))

    def test_checker_accepts_good_frames(self):
        for length in (1, 32, 33, 64):
            self.assertTrue(tm_ref.check_frame(self.make(length)))

    def test_checker_rejects_bad_crc(self):
        frame = bytearray(self.make(33))
        frame[20] ^= 0x01
        with self.assertRaisesRegex(ValueError, "bad CRC"):
            tm_ref.check_frame(bytes(frame))

    def test_checker_rejects_wrong_trim(self):
        frame = bytearray(self.make(1))
        frame[2] = (frame[2] & 0xC0) | 9
        with self.assertRaisesRegex(ValueError, "byte count"):
            tm_ref.check_frame(bytes(frame))
        # last cell of a 65-byte packet sent untrimmed, padded to 64 bytes
        cell = tm_ref.cells(tm_ref.payload(65, 3))[-1]
        fields = tm_ref.header(tm_ref.FRAME_DATA, 1, 0, 0, 1, False, True)
        untrimmed = tm_ref.frame(fields, cell["data"] + bytes(63))
        with self.assertRaisesRegex(ValueError, "byte count"):
            tm_ref.check_frame(untrimmed)


class LaneTest(unittest.TestCase):

    def test_striping_marker_and_parity(self):
        frame = bytes(range(16))
        cycles = tm_ref.lane_cycles(frame)
        self.assertEqual(len(cycles), 2)
        word, marker, parity = cycles[0]
        self.assertEqual(word, 0x0706050403020100)
        self.assertEqual(marker, 0xF)
        # lane 0 carries 0x0100, one bit, plus the marker
        self.assertEqual(parity & 1, 0)
        word, marker, parity = cycles[1]
        self.assertEqual((word >> 48) & 0xFFFF, 0x0F0E)
        self.assertEqual(marker, 0)
        self.assertEqual((parity >> 3) & 1, 1)

    def test_every_lane_parity_even(self):
        for word, marker, parity in tm_ref.lane_cycles(self.frame()):
            for lane in range(4):
                bits = bin((word >> (16 * lane)) & 0xFFFF).count("1")
                bits += (marker >> lane) & 1
                bits += (parity >> lane) & 1
                self.assertEqual(bits % 2, 0)

    def frame(self):
        cell = tm_ref.cells(tm_ref.payload(64, 11))[0]
        return tm_ref.data_frame(cell, 1, 5, 1, 7)

    def test_rejects_partial_cycle(self):
        with self.assertRaises(ValueError):
            tm_ref.lane_cycles(bytes(12))


class FigureTest(unittest.TestCase):

    def test_overhead(self):
        values = tm_ref.figures()
        self.assertEqual(values["port_bytes_trimmed"], 104)
        self.assertEqual(values["port_bytes_padded"], 160)
        self.assertEqual(round(values["packets_per_second"] / 1e6), 294)
        self.assertEqual(round(values["port_rate_trimmed_bps"] / 1e9), 245)
        self.assertEqual(round(values["port_rate_padded_bps"] / 1e9), 376)
        self.assertEqual(round(values["port_capacity_bps"] / 1e9), 320)
        self.assertEqual(round(values["cells_per_second"] / 1e6), 588)


class StreamTest(unittest.TestCase):

    def test_sequence_per_port(self):
        packets = [{"length": 65, "queue": 0x05, "seed": 1},
                   {"length": 1, "queue": 0x45, "seed": 2},
                   {"length": 1, "queue": 0x06, "seed": 3}]
        frames = tm_ref.port_frames(packets)
        self.assertEqual([item[4] for item in frames[0]], [0, 1, 2])
        self.assertEqual([item[4] for item in frames[1]], [0])
        for port in frames.values():
            for item in port:
                tm_ref.check_frame(item)

    def test_payload_generator(self):
        # seed 1 steps to 0x00042021, then 0x04080601
        self.assertEqual(tm_ref.payload(2, 1), bytes([0x21, 0x01]))
        with self.assertRaises(ValueError):
            tm_ref.payload(1, 0)

    def test_generated_files_current(self):
        packets_path = os.path.join(CASES, "mixed_packets.txt")
        out = io.StringIO()
        tm_ref.write_packets("python3 model/tm_ref.py packets --output tests/cases/mixed_packets.txt", out)
        with open(packets_path, encoding="ascii") as stored:
            self.assertEqual(stored.read(), out.getvalue())

        frames = tm_ref.port_frames(tm_ref.read_packets(packets_path))
        out = io.StringIO()
        tm_ref.write_hex(frames, "python3 model/tm_ref.py frames tests/cases/mixed_packets.txt"
                         " --output tests/cases/mixed_frames.hex", out)
        hex_path = os.path.join(CASES, "mixed_frames.hex")
        with open(hex_path, encoding="ascii") as stored:
            self.assertEqual(stored.read(), out.getvalue())
        self.assertLess(os.path.getsize(hex_path), 200 * 1024)


if __name__ == "__main__":
    unittest.main()
