import random
import unittest

from model import fp16
from model import slice_model as rop

HALF = 0x3800
QUARTER = 0x3400
ONE = fp16.ONE
TWO = 0x4000
STEP = 0x1000  # 2**-11, half an ulp of 1.0


def fragment(x, y, red=0, green=0, blue=0, alpha_weight=0, alpha=0):
    return rop.Fragment(red, green, blue, alpha_weight, alpha, x, y)


def finish_tile(model):
    assert model.accept(0, rop.tile_end_packet()) == []
    beats = model.accept(1, rop.tile_end_packet())
    assert len(beats) == rop.PAIRS
    return [rop.unpack_beat(beat) for beat in beats]


def resolved_pixel(beats, x, y):
    beat = beats[rop.pair_number(x, y)]
    return rop.unpack_rgba(beat.pixel_odd if x & 1 else beat.pixel_even)


class TestResolve(unittest.TestCase):

    def test_empty_tile_after_reset(self):
        beats = finish_tile(rop.Slice())
        for pair, beat in enumerate(beats):
            x, y = rop.pair_position(pair)
            self.assertEqual((beat.pixel_even, beat.pixel_odd), (0, 0))
            self.assertEqual(beat.address, pair)
            self.assertEqual(beat.first, int(pair == 0))
            self.assertEqual(beat.last, int(pair == 1023))
            self.assertEqual(beat.end_of_row, int(x == 62))
            self.assertEqual(beat.error, 0)
        self.assertEqual(sum(beat.end_of_row for beat in beats), 32)

    def test_single_fragment(self):
        model = rop.Slice()
        model.accept(0, rop.fragments_packet([fragment(3, 1, red=HALF, green=QUARTER, alpha_weight=HALF, alpha=HALF)]))
        self.assertEqual(model.pixel(3, 1), (rop.pack_rgba(HALF, QUARTER, 0, HALF), HALF))
        beats = finish_tile(model)
        self.assertEqual(resolved_pixel(beats, 3, 1), (ONE, HALF, 0, HALF))
        self.assertEqual(resolved_pixel(beats, 2, 1), (0, 0, 0, 0))

    def test_epsilon_replaces_small_alpha(self):
        model = rop.Slice()
        model.accept(0, rop.fragments_packet([fragment(0, 0, red=0x0200, alpha_weight=0x0100)]))
        model.accept(0, rop.fragments_packet([fragment(1, 0, red=0x0200, alpha_weight=0x8000)]))
        model.accept(1, rop.fragments_packet([fragment(2, 0, red=ONE, alpha_weight=fp16.CANONICAL_NAN)]))
        beats = finish_tile(model)
        self.assertEqual(resolved_pixel(beats, 0, 0)[0], HALF)
        self.assertEqual(resolved_pixel(beats, 1, 0)[0], HALF)
        self.assertEqual(resolved_pixel(beats, 2, 0)[0], fp16.div(ONE, fp16.SMALLEST_NORMAL))

    def test_zero_epsilon_divides_by_zero(self):
        model = rop.Slice()
        model.accept(0, rop.config_packet(rop.EPSILON, 0))
        model.accept(0, rop.fragments_packet([fragment(4, 4, red=ONE, green=0xBC00), fragment(5, 4)]))
        beats = finish_tile(model)
        self.assertEqual(resolved_pixel(beats, 4, 4)[:3], (fp16.POSITIVE_INFINITY, fp16.NEGATIVE_INFINITY,
                                                           fp16.CANONICAL_NAN))
        self.assertEqual(resolved_pixel(beats, 5, 4)[:3], (fp16.CANONICAL_NAN,) * 3)

    def test_resolve_clears_the_tile(self):
        model = rop.Slice()
        model.accept(1, rop.fragments_packet([fragment(63, 31, red=ONE, alpha_weight=ONE, alpha=HALF)]))
        finish_tile(model)
        self.assertEqual(model.pixel(63, 31), (0, ONE))
        beats = finish_tile(model)
        self.assertTrue(all(beat.pixel_even == 0 and beat.pixel_odd == 0 for beat in beats))

    def test_uncovered_slots_are_dropped(self):
        model = rop.Slice()
        uncovered = rop.Fragment(ONE, ONE, ONE, ONE, ONE, 7, 7, coverage=0)
        model.accept(0, rop.fragments_packet([uncovered] * 4))
        model.accept(0, rop.pack_packet(rop.FRAGMENTS))
        self.assertEqual(model.pixel(7, 7), (0, ONE))
        self.assertEqual(model.pixel(0, 0), (0, ONE))
        self.assertFalse(model.error)


class TestAccumulationOrder(unittest.TestCase):
    # 1 + 2**-11 + 2**-11 is 1.0 when the 1 comes first and 1 + 2**-10 when it comes last

    def test_slot_order(self):
        model = rop.Slice()
        model.accept(0, rop.fragments_packet([fragment(9, 9, red=ONE), fragment(9, 9, red=STEP),
                                              fragment(9, 9, red=STEP)]))
        model.accept(0, rop.fragments_packet([fragment(10, 9, red=STEP), fragment(10, 9, red=STEP),
                                              None, fragment(10, 9, red=ONE)]))
        self.assertEqual(rop.unpack_rgba(model.pixel(9, 9)[0])[0], ONE)
        self.assertEqual(rop.unpack_rgba(model.pixel(10, 9)[0])[0], 0x3C01)

    def test_port_order_within_a_clock(self):
        first = rop.Slice()
        first.accept(0, rop.fragments_packet([fragment(9, 9, red=STEP), fragment(9, 9, red=STEP)]))
        first.accept(1, rop.fragments_packet([fragment(9, 9, red=ONE)]))
        self.assertEqual(rop.unpack_rgba(first.pixel(9, 9)[0])[0], 0x3C01)

        second = rop.Slice()
        second.accept(0, rop.fragments_packet([fragment(9, 9, red=ONE)]))
        second.accept(1, rop.fragments_packet([fragment(9, 9, red=STEP), fragment(9, 9, red=STEP)]))
        self.assertEqual(rop.unpack_rgba(second.pixel(9, 9)[0])[0], ONE)

    def test_revealage_rounds_twice(self):
        model = rop.Slice()
        alpha = 0x3555
        model.accept(0, rop.fragments_packet([fragment(1, 2, alpha=alpha), fragment(1, 2, alpha=alpha)]))
        transmittance = fp16.from_fraction(1 - fp16.to_fraction(alpha))
        expected = fp16.from_fraction(fp16.to_fraction(transmittance) ** 2)
        self.assertEqual(transmittance, fp16.sub(ONE, alpha))
        self.assertEqual(model.pixel(1, 2)[1], expected)

    def test_random_traffic_against_pixel_lists(self):
        generator = random.Random(12)
        model = rop.Slice()
        history = {}
        for _ in range(3000):
            port = generator.randrange(2)
            fragments = []
            for _ in range(4):
                x, y = generator.randrange(8), generator.randrange(4)
                fragments.append(rop.Fragment(*(generator.choice([0x0000, 0x1000, 0x2E66, 0x3C00, 0x3555, 0xB800])
                                                 for _ in range(5)), x, y, coverage=generator.randrange(2)))
            model.accept(port, rop.fragments_packet(fragments))
            for item in fragments:
                if item.coverage:
                    history.setdefault((item.x, item.y), []).append(item)
        beats = finish_tile(model)

        for (x, y), items in history.items():
            channels = [0, 0, 0, 0]
            reveal = ONE
            for item in items:
                terms = (item.red, item.green, item.blue, item.alpha_weight)
                channels = [fp16.add(channel, term) for channel, term in zip(channels, terms)]
                reveal = fp16.mul(reveal, fp16.sub(ONE, item.alpha))
            divisor = channels[3] if fp16.greater(channels[3], fp16.SMALLEST_NORMAL) else fp16.SMALLEST_NORMAL
            expected = tuple(fp16.div(channel, divisor) for channel in channels[:3]) + (fp16.sub(ONE, reveal),)
            self.assertEqual(resolved_pixel(beats, x, y), expected, msg=(x, y))


class TestConfiguration(unittest.TestCase):

    def test_reset_values(self):
        model = rop.Slice()
        for config in (model.pending, model.active):
            self.assertEqual((config.clear_rgba, config.clear_reveal, config.epsilon, config.tile_base),
                             (0, 0x3C00, 0x0400, 0))

    def test_epsilon_applies_to_the_next_resolve(self):
        model = rop.Slice()
        model.accept(0, rop.fragments_packet([fragment(0, 0, red=HALF, alpha_weight=HALF)]))
        model.accept(1, rop.config_packet(rop.EPSILON, ONE))
        self.assertEqual(model.active.epsilon, fp16.SMALLEST_NORMAL)
        self.assertEqual(model.pending.epsilon, ONE)
        beats = finish_tile(model)
        self.assertEqual(model.active.epsilon, ONE)
        self.assertEqual(resolved_pixel(beats, 0, 0)[0], HALF)

    def test_config_after_one_tile_end_applies(self):
        model = rop.Slice()
        model.accept(0, rop.tile_end_packet())
        model.accept(1, rop.config_packet(rop.TILE_BASE, 0x80001000))
        beats = [rop.unpack_beat(beat) for beat in model.accept(1, rop.tile_end_packet())]
        self.assertEqual([beat.address for beat in beats[:2]], [0x8000100, 0x8000101])
        self.assertEqual(beats[-1].address, 0x8000100 + 1023)

    def test_tile_base_wraps(self):
        model = rop.Slice()
        model.accept(0, rop.config_packet(rop.TILE_BASE, 0xFFFFFFF0))
        beats = finish_tile(model)
        self.assertEqual([beat.address for beat in beats[:3]], [0xFFFFFFF, 0, 1])

    def test_clear_values_start_the_next_tile(self):
        clear_rgba = rop.pack_rgba(ONE, HALF, QUARTER, TWO)
        clear_reveal = QUARTER
        model = rop.Slice()
        model.accept(0, rop.config_packet(rop.CLEAR_RGBA, clear_rgba))
        model.accept(1, rop.config_packet(rop.CLEAR_REVEAL, clear_reveal))
        self.assertEqual(model.pixel(5, 5), (0, ONE))

        beats = finish_tile(model)
        self.assertEqual(resolved_pixel(beats, 5, 5), (0, 0, 0, 0))
        self.assertEqual(model.pixel(5, 5), (clear_rgba, clear_reveal))

        model.accept(0, rop.fragments_packet([fragment(5, 5, red=ONE, alpha_weight=ONE, alpha=HALF)]))
        beats = finish_tile(model)
        self.assertEqual(resolved_pixel(beats, 5, 5), (fp16.div(TWO, 0x4200), fp16.div(HALF, 0x4200),
                                                       fp16.div(QUARTER, 0x4200), 0x3B00))
        self.assertEqual(resolved_pixel(beats, 6, 5), (HALF, QUARTER, 0x3000, 0x3A00))

    def test_later_write_wins(self):
        model = rop.Slice()
        model.accept(0, rop.config_packet(rop.EPSILON, HALF))
        model.accept(1, rop.config_packet(rop.EPSILON, QUARTER))
        self.assertEqual(model.pending.epsilon, QUARTER)

    def test_unused_value_bits_are_ignored(self):
        model = rop.Slice()
        model.accept(0, rop.config_packet(rop.EPSILON, 0xFFFF_0000_0000_3800))
        model.accept(0, rop.config_packet(rop.CLEAR_REVEAL, 0x1234_0000_0000_3400))
        model.accept(0, rop.config_packet(rop.TILE_BASE, 0xABCD_0000_1234_5670))
        _, slots = rop.unpack_packet(rop.config_packet(rop.CLEAR_RGBA, 1))
        model.accept(1, rop.pack_packet(rop.CONFIG, [slots[0], (1 << 92) - 1, (1 << 92) - 1, (1 << 92) - 1]))
        self.assertEqual((model.pending.epsilon, model.pending.clear_reveal, model.pending.tile_base,
                          model.pending.clear_rgba), (HALF, QUARTER, 0x12345670, 1))
        self.assertFalse(model.error)

    def test_reset_restores_everything(self):
        model = rop.Slice()
        model.accept(0, rop.config_packet(rop.CLEAR_RGBA, 0x3C00))
        model.accept(0, rop.reserved_packet())
        model.accept(0, rop.fragments_packet([fragment(1, 1, red=ONE)]))
        finish_tile(model)
        model.accept(0, rop.tile_end_packet())
        model.reset()
        self.assertFalse(model.error)
        self.assertFalse(model.blocked(0))
        self.assertEqual(model.pixel(1, 1), (0, ONE))
        self.assertEqual(model.active.clear_rgba, 0)
        self.assertEqual(model.pending.clear_rgba, 0)


class TestErrorFlag(unittest.TestCase):

    def test_reserved_type(self):
        model = rop.Slice()
        model.accept(1, rop.reserved_packet([rop.pack_fragment(fragment(0, 0, red=ONE, alpha_weight=ONE))] * 4))
        self.assertTrue(model.error)
        self.assertEqual(model.pixel(0, 0), (0, ONE))
        beats = finish_tile(model)
        self.assertTrue(all(beat.error for beat in beats))

    def test_reserved_index(self):
        for index in range(4, 16):
            model = rop.Slice()
            model.accept(0, rop.config_packet(index, 0x3C00))
            self.assertTrue(model.error, msg=index)
            self.assertEqual(model.pending, rop.Config())

    def test_tile_base_low_bits(self):
        model = rop.Slice()
        model.accept(0, rop.config_packet(rop.TILE_BASE, 0x1000))
        for low_bits in (1, 2, 4, 8, 0xF):
            model.accept(0, rop.config_packet(rop.TILE_BASE, 0x2000 | low_bits))
        self.assertTrue(model.error)
        self.assertEqual(model.pending.tile_base, 0x1000)
        beats = finish_tile(model)
        self.assertEqual(beats[0].address, 0x100)

    def test_flag_is_sampled_at_resolve_start_and_sticky(self):
        model = rop.Slice()
        self.assertFalse(any(beat.error for beat in finish_tile(model)))
        model.accept(0, rop.tile_end_packet())
        model.accept(1, rop.config_packet(9, 0))
        beats = [rop.unpack_beat(beat) for beat in model.accept(1, rop.tile_end_packet())]
        self.assertTrue(all(beat.error for beat in beats))
        self.assertTrue(all(beat.error for beat in finish_tile(model)))
        model.reset()
        self.assertFalse(any(beat.error for beat in finish_tile(model)))


class TestBlocking(unittest.TestCase):

    def test_blocked_port_refuses_every_packet(self):
        model = rop.Slice()
        model.accept(0, rop.tile_end_packet())
        self.assertTrue(model.blocked(0))
        for packet in (rop.tile_end_packet(), rop.config_packet(rop.EPSILON, 0),
                       rop.fragments_packet([fragment(0, 0)]), rop.reserved_packet()):
            with self.assertRaises(rop.PortBlockedError):
                model.accept(0, packet)
        self.assertFalse(model.error)

    def test_other_port_goes_on_until_its_tile_end(self):
        model = rop.Slice()
        model.accept(1, rop.tile_end_packet())
        self.assertEqual(model.accept(0, rop.fragments_packet([fragment(0, 0, red=ONE, alpha_weight=ONE)])), [])
        self.assertEqual(model.accept(0, rop.config_packet(rop.EPSILON, HALF)), [])
        beats = [rop.unpack_beat(beat) for beat in model.accept(0, rop.tile_end_packet())]
        self.assertEqual(rop.unpack_rgba(beats[0].pixel_even)[0], ONE)
        self.assertFalse(model.blocked(0) or model.blocked(1))
        self.assertEqual(model.accept(0, rop.fragments_packet([fragment(0, 0)])), [])

    def test_bad_port(self):
        with self.assertRaises(ValueError):
            rop.Slice().accept(2, rop.tile_end_packet())


if __name__ == "__main__":
    unittest.main()
