import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import crp_model as model


def sector(words):
    return model.words_to_sector(words)


class ClassTest(unittest.TestCase):

    def test_zero(self):
        self.assertEqual(model.encode(0x1234_5678_9ABC_DEF1, 0), (0, [0x1234_5678_9ABC_DEE1]))

    def test_constant(self):
        code, slots = model.encode(0x0000_0000_0000_0002, sector([0xDEADBEEF] * 8))
        self.assertEqual(code, 1)
        self.assertEqual(slots, [0x0000_0000_0000_0006, 0x0000_0000_DEAD_BEEF])

    def test_delta8(self):
        words = [0x100 + i for i in range(8)]
        code, slots = model.encode(0, sector(words))
        self.assertEqual(code, 2)
        self.assertEqual(slots[1:], [0x0403_0201_0000_0100, 0x0000_0000_0007_0605])

    def test_delta16(self):
        words = [0x10000, 0x10100] + [0xFFFF] * 6
        code, slots = model.encode(3, sector(words))
        self.assertEqual(code, 3)
        self.assertEqual(slots, [0x0000_0000_0000_000F, 0xFFFF_0100_0001_0000,
                                 0xFFFF_FFFF_FFFF_FFFF, 0x0000_0000_0000_FFFF])

    def test_raw(self):
        words = [0x1000, 0x1000 + 0x8000] + [0x1000] * 6
        code, slots = model.encode(1, sector(words))
        self.assertEqual(code, 4)
        self.assertEqual(slots, [0x11, 0x0000_9000_0000_1000, 0x0000_1000_0000_1000,
                                 0x0000_1000_0000_1000, 0x0000_1000_0000_1000])

    def test_boundaries(self):
        expected = {127: 2, -128: 2, 128: 3, -129: 3, 32767: 3, -32768: 3, 32768: 4, -32769: 4}
        for delta, code in expected.items():
            with self.subTest(delta=delta):
                self.assertEqual(model.classify(sector([0x5000_0000, 0x5000_0000 + delta] + [0x5000_0000] * 6)), code)

    def test_wraparound(self):
        self.assertEqual(model.classify(sector([0xFFFF_FFFF, 0x0000_007E] + [0xFFFF_FFFF] * 6)), 2)
        self.assertEqual(model.classify(sector([0xFFFF_FFFF, 0x0000_007F] + [0xFFFF_FFFF] * 6)), 3)
        self.assertEqual(model.classify(sector([0x7FFF_FFFF, 0x8000_0000] * 4)), 2)
        self.assertEqual(model.classify(sector([0x0000_0000, 0x8000_0000] + [0] * 6)), 4)

    def test_class_enable(self):
        self.assertEqual(model.encode(0, 0, 0xE), (1, [0x4, 0]))
        self.assertEqual(model.encode(0, 0, 0xC), (2, [0x8, 0, 0]))
        self.assertEqual(model.encode(0, 0, 0x8), (3, [0xC, 0, 0, 0]))
        self.assertEqual(model.encode(0, 0, 0x0), (4, [0x10, 0, 0, 0, 0]))

    def test_header_slot(self):
        self.assertEqual(model.header_slot(0xFFFF_FFFF_FFFF_FFFF, 2), 0xFFFF_FFFF_FFFF_FFEB)


def raw_sectors(count, port=0):
    return [(port | (index << 8), sector([index * 0x10000 + k * 0x9000 for k in range(8)]))
            for index in range(count)]


class PackTest(unittest.TestCase):

    def test_four_raw_in_five_flits(self):
        packets = model.pack(raw_sectors(4))
        self.assertEqual([packet.slot_counts() for packet in packets], [[4, 4, 4, 4, 4]])

    def test_raw_max_flits(self):
        packets = model.pack(raw_sectors(9), max_flits=10)
        self.assertEqual([len(packet.flits) for packet in packets], [10, 2])
        self.assertEqual([len(packet.sectors) for packet in packets], [8, 1])

    def test_max_flits_one(self):
        packets = model.pack(raw_sectors(3), max_flits=1)
        self.assertEqual([packet.slot_counts() for packet in packets], [[4, 1]] * 3)
        delta8 = [(0, sector([0x100 + i for i in range(8)]))] * 3
        packets = model.pack(delta8, max_flits=1)
        self.assertEqual([packet.slot_counts() for packet in packets], [[4, 2], [3]])

    def test_port_change_and_ready(self):
        sectors = raw_sectors(2, 0) + raw_sectors(1, 1)
        packets = model.pack(sectors)
        self.assertEqual([(packet.port, packet.sectors) for packet in packets], [(0, [0, 1]), (1, [2])])
        packets = model.pack(raw_sectors(3), ready=lambda index, flit: index != 2)
        self.assertEqual([packet.sectors for packet in packets], [[0, 1], [2]])

    def test_round_trip(self):
        streams = model.case_streams()
        for name in ("directed", "mixed_stream"):
            sectors = [(header & ~3, data) for header, data in streams[name]]
            packets = model.decode(model.packet_flits(model.pack(sectors, 3)), port=0, max_flits=3)
            decoded = [item for packet in packets for item in packet]
            self.assertEqual([data for _, _, data in decoded], [data for _, data in sectors])
            self.assertEqual([header & ~0x1C for header, _, _ in decoded],
                             [header & ~0x1C for header, _ in sectors])

    def test_decoder_rejects(self):
        full = (0xFFFF << 192)
        with self.assertRaises(ValueError):
            model.decode([(True, 3, full)])
        with self.assertRaises(ValueError):
            model.decode([(False, 2, 0)])
        with self.assertRaises(ValueError):
            model.decode([(True, 1, 0x10)])


if __name__ == "__main__":
    unittest.main()
