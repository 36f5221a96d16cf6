import random
import unittest

from model import slice_model as rop


def random_fragment(generator):
    return rop.Fragment(red=generator.getrandbits(16),
                        green=generator.getrandbits(16),
                        blue=generator.getrandbits(16),
                        alpha_weight=generator.getrandbits(16),
                        alpha=generator.getrandbits(16),
                        x=generator.randrange(64),
                        y=generator.randrange(32),
                        coverage=generator.getrandbits(1))


class TestFieldPositions(unittest.TestCase):

    def test_fragment_fields(self):
        empty = dict(red=0, green=0, blue=0, alpha_weight=0, alpha=0, x=0, y=0, coverage=0)
        expected = {
            "red": 0, "green": 16, "blue": 32, "alpha_weight": 48, "alpha": 64,
            "x": 80, "y": 86, "coverage": 91,
        }
        for name, position in expected.items():
            fields = dict(empty, **{name: 1})
            self.assertEqual(rop.pack_fragment(rop.Fragment(**fields)), 1 << position, msg=name)
        top = rop.Fragment(red=0, green=0, blue=0, alpha_weight=0, alpha=0, x=63, y=31, coverage=1)
        self.assertEqual(rop.pack_fragment(top), ((1 << 12) - 1) << 80)

    def test_packet_type_and_slots(self):
        self.assertEqual(rop.pack_packet(rop.RESERVED), 3 << 368)
        self.assertEqual(rop.tile_end_packet(), 2 << 368)
        packet = rop.pack_packet(rop.FRAGMENTS, [0, 0, 0, 1 << 91])
        self.assertEqual(packet, 1 << (92 * 3 + 91))
        self.assertEqual(packet.bit_length(), 368)
        self.assertLess(rop.reserved_packet([(1 << 92) - 1] * 4), 1 << 370)

    def test_config_slot(self):
        packet = rop.config_packet(rop.TILE_BASE, 0x12345670)
        self.assertEqual(packet, (1 << 368) | (3 << 64) | 0x12345670)
        self.assertEqual(rop.unpack_config_slot(rop.unpack_packet(packet)[1][0]), (3, 0x12345670))

    def test_beat_fields(self):
        beat = rop.Beat(pixel_even=0x0123456789ABCDEF, pixel_odd=0xFEDCBA9876543210,
                        address=0xFFFFFFF, first=0, last=1, end_of_row=0, error=1)
        word = rop.pack_beat(beat)
        self.assertEqual(word & ((1 << 64) - 1), 0x0123456789ABCDEF)
        self.assertEqual((word >> 64) & ((1 << 64) - 1), 0xFEDCBA9876543210)
        self.assertEqual((word >> 128) & 0xFFFFFFF, 0xFFFFFFF)
        self.assertEqual(word >> 156, 0b1010)
        self.assertEqual(rop.pack_beat(rop.Beat(0, 0, 0, 1, 0, 0, 0)), 1 << 156)
        self.assertEqual(rop.pack_beat(rop.Beat(0, 0, 0, 0, 0, 1, 0)), 1 << 158)

    def test_rgba_channel_order(self):
        self.assertEqual(rop.pack_rgba(0x1111, 0x2222, 0x3333, 0x4444), 0x4444333322221111)
        self.assertEqual(rop.unpack_rgba(0x4444333322221111), (0x1111, 0x2222, 0x3333, 0x4444))


class TestRoundTrips(unittest.TestCase):

    def test_fragments(self):
        generator = random.Random(5)
        for _ in range(2000):
            fragment = random_fragment(generator)
            self.assertEqual(rop.unpack_fragment(rop.pack_fragment(fragment)), fragment)

    def test_packets(self):
        generator = random.Random(6)
        for _ in range(500):
            fragments = [random_fragment(generator) for _ in range(4)]
            packet_type, slots = rop.unpack_packet(rop.fragments_packet(fragments))
            self.assertEqual(packet_type, rop.FRAGMENTS)
            self.assertEqual([rop.unpack_fragment(slot) for slot in slots], fragments)

    def test_short_packet_pads_uncovered_slots(self):
        fragment = rop.Fragment(0x3C00, 0, 0, 0, 0, 5, 6)
        _, slots = rop.unpack_packet(rop.fragments_packet([fragment, None]))
        self.assertEqual(rop.unpack_fragment(slots[0]), fragment)
        self.assertEqual(slots[1:], [0, 0, 0])

    def test_beats(self):
        generator = random.Random(7)
        for _ in range(500):
            beat = rop.Beat(pixel_even=generator.getrandbits(64),
                            pixel_odd=generator.getrandbits(64),
                            address=generator.getrandbits(28),
                            first=generator.getrandbits(1),
                            last=generator.getrandbits(1),
                            end_of_row=generator.getrandbits(1),
                            error=generator.getrandbits(1))
            word = rop.pack_beat(beat)
            self.assertLess(word, 1 << 160)
            self.assertEqual(rop.unpack_beat(word), beat)


if __name__ == "__main__":
    unittest.main()
