import unittest
from collections import defaultdict

from model import slice_model as rop

PIXELS = [(x, y) for y in range(rop.TILE_HEIGHT) for x in range(rop.TILE_WIDTH)]


def quad(x, y):
    return [(x, y), (x + 1, y), (x, y + 1), (x + 1, y + 1)]


class TestLaneMapping(unittest.TestCase):

    def test_known_lanes(self):
        expected = {(0, 0): 0, (1, 0): 1, (2, 0): 2, (3, 0): 3,
                    (0, 1): 4, (1, 1): 5, (0, 2): 2, (2, 2): 0, (3, 3): 5}
        for (x, y), lane in expected.items():
            self.assertEqual(rop.lane(x, y), lane, msg=(x, y))
        self.assertEqual(rop.bank(0, 0), 0)
        self.assertEqual(rop.bank(2, 0), 1)
        self.assertEqual(rop.bank(0, 1), 2)
        self.assertEqual(rop.bank(2, 1), 3)

    def test_every_pixel_has_one_place(self):
        places = {(rop.lane(x, y), rop.lane_index(x, y)) for x, y in PIXELS}
        self.assertEqual(len(places), rop.PIXELS)
        per_lane = defaultdict(int)
        for lane, index in places:
            self.assertIn(lane, range(rop.LANES))
            self.assertIn(index, range(rop.PIXELS_PER_LANE))
            per_lane[lane] += 1
        self.assertEqual(set(per_lane.values()), {rop.PIXELS_PER_LANE})

    def test_bank_and_lane_in_bank(self):
        for x, y in PIXELS:
            lane = rop.lane(x, y)
            self.assertEqual(rop.bank(x, y) * rop.LANES_PER_BANK + rop.lane_in_bank(x, y), lane)

    def test_quad_covers_four_lanes_of_two_banks(self):
        for y in range(0, rop.TILE_HEIGHT, 2):
            for x in range(0, rop.TILE_WIDTH, 2):
                pixels = quad(x, y)
                self.assertEqual(len({rop.lane(*pixel) for pixel in pixels}), 4)
                self.assertEqual(len({rop.bank(*pixel) for pixel in pixels}), 2)

    def test_neighbouring_quads_cover_all_lanes(self):
        for y in range(0, rop.TILE_HEIGHT, 2):
            for x in range(0, rop.TILE_WIDTH, 2):
                if x + 2 < rop.TILE_WIDTH:
                    lanes = {rop.lane(*pixel) for pixel in quad(x, y) + quad(x + 2, y)}
                    self.assertEqual(lanes, set(range(rop.LANES)), msg=("horizontal", x, y))
                if y + 2 < rop.TILE_HEIGHT:
                    lanes = {rop.lane(*pixel) for pixel in quad(x, y) + quad(x, y + 2)}
                    self.assertEqual(lanes, set(range(rop.LANES)), msg=("vertical", x, y))


class TestMemoryMapping(unittest.TestCase):

    def test_rgba_words_are_unique(self):
        words = {(rop.lane(x, y), rop.rgba_sram(x, y), rop.rgba_word(x, y)) for x, y in PIXELS}
        self.assertEqual(len(words), rop.PIXELS)
        for x, y in PIXELS:
            self.assertIn(rop.rgba_sram(x, y), (0, 1))
            self.assertIn(rop.rgba_word(x, y), range(128))

    def test_revealage_fields_are_unique(self):
        fields = {(rop.lane(x, y), rop.reveal_word(x, y), rop.reveal_field(x, y)) for x, y in PIXELS}
        self.assertEqual(len(fields), rop.PIXELS)
        for x, y in PIXELS:
            self.assertIn(rop.reveal_word(x, y), range(64))
            self.assertEqual(rop.reveal_field(x, y), y >> 3)

    def test_revealage_word_sharers_are_eight_rows_apart(self):
        sharers = defaultdict(list)
        for x, y in PIXELS:
            sharers[(rop.lane(x, y), rop.reveal_word(x, y))].append((x, y))
        self.assertEqual(len(sharers), rop.LANES * 64)
        for pixels in sharers.values():
            self.assertEqual(len(pixels), 4)
            self.assertEqual(len({x for x, _ in pixels}), 1)
            rows = sorted(y for _, y in pixels)
            self.assertEqual([row - rows[0] for row in rows], [0, 8, 16, 24])

    def test_pair_is_read_from_one_bank(self):
        for pair in range(rop.PAIRS):
            x, y = rop.pair_position(pair)
            self.assertEqual(rop.pair_number(x, y), pair)
            self.assertEqual(rop.pair_number(x + 1, y), pair)
            self.assertEqual(rop.bank(x, y), rop.bank(x + 1, y))
            self.assertEqual((rop.lane_in_bank(x, y), rop.lane_in_bank(x + 1, y)), (0, 1))
            self.assertEqual(rop.read_request_index(x, y), rop.read_request_index(x + 1, y))
            self.assertEqual(rop.read_request_index(x, y), ((y >> 1) << 4) | (x >> 2))

    def test_raster_order(self):
        self.assertEqual(rop.pair_position(0), (0, 0))
        self.assertEqual(rop.pair_position(31), (62, 0))
        self.assertEqual(rop.pair_position(32), (0, 1))
        self.assertEqual(rop.pair_position(1023), (62, 31))


if __name__ == "__main__":
    unittest.main()
