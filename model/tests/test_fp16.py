import unittest
import warnings
from fractions import Fraction

import numpy

from model import fp16

SAMPLE_SIZE = 400_000

SPECIAL_VALUES = [
    0x0000, 0x8000,  # zeros
    0x0001, 0x8001, 0x0002, 0x03FF, 0x83FF,  # subnormals
    0x0400, 0x8400, 0x0401,  # smallest normals
    0x3555, 0x3800, 0x3BFF, 0x3C00, 0xBC00, 0x3C01, 0x4000, 0x4248, 0xC500,
    0x1000, 0x5BFF, 0x7800,
    0x7BFF, 0xFBFF,  # largest finite
    0x7C00, 0xFC00,  # infinities
    0x7E00, 0x7C01, 0xFFFF,  # NaNs
]

EXHAUSTIVE_PARTNERS = [0x0000, 0x8000, 0x0001, 0x83FF, 0x0400, 0x3C00, 0xBC01, 0x7BFF, 0xFC00, 0x7E00]

OPERATIONS = {
    "add": (fp16.add, numpy.add),
    "sub": (fp16.sub, numpy.subtract),
    "mul": (fp16.mul, numpy.multiply),
    "div": (fp16.div, numpy.divide),
}


def reference(numpy_operation, left, right):
    with warnings.catch_warnings():
        warnings.simplefilter("ignore")
        with numpy.errstate(all="ignore"):
            result = numpy_operation(left.view(numpy.float16), right.view(numpy.float16))
    return result.view(numpy.uint16)


def mismatches(operation, numpy_operation, left, right):
    expected = reference(numpy_operation, left, right)
    actual = numpy.fromiter(map(operation, left.tolist(), right.tolist()),
                            dtype=numpy.uint16, count=len(left))

    # numpy keeps NaN payloads, so a NaN reference only asks for the canonical NaN
    expected_nan = (expected & 0x7FFF) > 0x7C00
    wrong = numpy.where(expected_nan, actual != fp16.CANONICAL_NAN, actual != expected)
    return [(hex(a), hex(b), hex(e), hex(o))
            for a, b, e, o in zip(left[wrong][:5], right[wrong][:5], expected[wrong][:5], actual[wrong][:5])]


def every_encoding():
    return numpy.arange(1 << 16, dtype=numpy.uint32).astype(numpy.uint16)


class TestAgainstNumpy(unittest.TestCase):

    def test_random_encodings(self):
        generator = numpy.random.default_rng(20240611)
        for name, (operation, numpy_operation) in OPERATIONS.items():
            left = generator.integers(0, 1 << 16, SAMPLE_SIZE, dtype=numpy.uint16)
            right = generator.integers(0, 1 << 16, SAMPLE_SIZE, dtype=numpy.uint16)
            with self.subTest(operation=name):
                self.assertEqual(mismatches(operation, numpy_operation, left, right), [])

    def test_every_encoding_against_special_values(self):
        encodings = every_encoding()
        for name, (operation, numpy_operation) in OPERATIONS.items():
            for special in EXHAUSTIVE_PARTNERS:
                fixed = numpy.full(len(encodings), special, dtype=numpy.uint16)
                with self.subTest(operation=name, special=hex(special)):
                    self.assertEqual(mismatches(operation, numpy_operation, encodings, fixed), [])
                    self.assertEqual(mismatches(operation, numpy_operation, fixed, encodings), [])

    def test_cancellation_near_equal_magnitudes(self):
        # Opposite signs and exponents at most one apart exercise the long renormalization
        generator = numpy.random.default_rng(7)
        left = generator.integers(0, 0x7C00, SAMPLE_SIZE, dtype=numpy.uint16)
        step = generator.integers(-0x400, 0x401, SAMPLE_SIZE)
        right = numpy.clip(left.astype(numpy.int64) + step, 0, 0x7BFF).astype(numpy.uint16)
        right |= 0x8000
        self.assertEqual(mismatches(fp16.add, numpy.add, left, right), [])
        self.assertEqual(mismatches(fp16.sub, numpy.subtract, left, right ^ 0x8000), [])

    def test_subnormal_and_small_operands(self):
        generator = numpy.random.default_rng(11)
        count = SAMPLE_SIZE // 2
        small = generator.integers(0, 0x1400, count, dtype=numpy.uint16)
        small ^= generator.integers(0, 2, count, dtype=numpy.uint16) << 15
        other = generator.integers(0, 1 << 16, count, dtype=numpy.uint16)
        for name, (operation, numpy_operation) in OPERATIONS.items():
            with self.subTest(operation=name):
                self.assertEqual(mismatches(operation, numpy_operation, small, small[::-1].copy()), [])
                self.assertEqual(mismatches(operation, numpy_operation, small, other), [])

    def test_greater_random_and_special(self):
        generator = numpy.random.default_rng(3)
        left = numpy.concatenate([generator.integers(0, 1 << 16, SAMPLE_SIZE, dtype=numpy.uint16),
                                  numpy.repeat(numpy.array(SPECIAL_VALUES, dtype=numpy.uint16), len(SPECIAL_VALUES))])
        right = numpy.concatenate([generator.integers(0, 1 << 16, SAMPLE_SIZE, dtype=numpy.uint16),
                                   numpy.tile(numpy.array(SPECIAL_VALUES, dtype=numpy.uint16), len(SPECIAL_VALUES))])
        expected = left.view(numpy.float16) > right.view(numpy.float16)
        actual = numpy.fromiter(map(fp16.greater, left.tolist(), right.tolist()), dtype=bool, count=len(left))
        self.assertTrue(numpy.array_equal(expected, actual))

    def test_conversion_of_every_encoding(self):
        for bits in range(1 << 16):
            value = fp16.to_float(bits)
            if fp16.is_nan(bits):
                self.assertEqual(fp16.from_float(value), fp16.CANONICAL_NAN)
            else:
                self.assertEqual(fp16.from_float(value), bits)
                self.assertEqual(numpy.float16(value).view(numpy.uint16), bits)

    def test_rounding_of_every_midpoint(self):
        # Midpoints between neighbouring encodings, and a hair either side, all against numpy
        values = []
        for bits in range(0x7C00):
            low = fp16.to_fraction(bits)
            high = fp16.to_fraction(bits + 1) if bits < 0x7BFF else Fraction(65536)
            middle = (low + high) / 2
            values += [middle, middle - (high - low) / 1024, middle + (high - low) / 1024]
        with numpy.errstate(over="ignore"):
            for value in values:
                for signed in (value, -value):
                    expected = int(numpy.float16(float(signed)).view(numpy.uint16))
                    self.assertEqual(fp16.from_fraction(signed), expected, msg=str(signed))


class TestSpecialCases(unittest.TestCase):

    def check(self, operation, left, right, expected):
        self.assertEqual(operation(left, right), expected,
                         msg="%s(0x%04x, 0x%04x)" % (operation.__name__, left, right))

    def test_signed_zeros(self):
        self.check(fp16.add, 0x0000, 0x0000, 0x0000)
        self.check(fp16.add, 0x0000, 0x8000, 0x0000)
        self.check(fp16.add, 0x8000, 0x0000, 0x0000)
        self.check(fp16.add, 0x8000, 0x8000, 0x8000)
        self.check(fp16.sub, 0x8000, 0x0000, 0x8000)
        self.check(fp16.sub, 0x0000, 0x0000, 0x0000)
        self.check(fp16.add, 0x3C00, 0xBC00, 0x0000)
        self.check(fp16.add, 0x8001, 0x0001, 0x0000)
        self.check(fp16.sub, 0xBC00, 0xBC00, 0x0000)
        self.check(fp16.mul, 0x8000, 0x3C00, 0x8000)
        self.check(fp16.mul, 0x8000, 0x8000, 0x0000)
        self.check(fp16.div, 0x0000, 0xBC00, 0x8000)

    def test_subnormal_results(self):
        self.check(fp16.mul, 0x0001, 0x3C00, 0x0001)
        self.check(fp16.mul, 0x0001, 0x3800, 0x0000)  # tie to even, down
        self.check(fp16.mul, 0x0003, 0x3800, 0x0002)  # tie to even, up
        self.check(fp16.mul, 0x8001, 0x3800, 0x8000)  # underflow keeps the sign
        self.check(fp16.mul, 0x0400, 0x3800, 0x0200)
        self.check(fp16.sub, 0x0401, 0x0400, 0x0001)
        self.check(fp16.add, 0x03FF, 0x0001, 0x0400)
        self.check(fp16.div, 0x0400, 0x4000, 0x0200)
        self.check(fp16.div, 0x0001, 0x4000, 0x0000)
        self.check(fp16.div, 0x0003, 0x4000, 0x0002)

    def test_ties_to_even(self):
        self.check(fp16.add, 0x3C00, 0x1000, 0x3C00)  # 1 + 2**-11
        self.check(fp16.add, 0x3C01, 0x1000, 0x3C02)
        self.check(fp16.sub, 0x3C00, 0x0C00, 0x3C00)  # 1 - 2**-12
        self.check(fp16.add, 0x6400, 0x3800, 0x6400)  # 1024 + 0.5
        self.check(fp16.add, 0x6401, 0x3800, 0x6402)

    def test_overflow(self):
        self.check(fp16.add, 0x7BFF, 0x7BFF, 0x7C00)
        self.check(fp16.add, 0x7BFF, 0x4C00, 0x7C00)  # 65504 + 16 is the tie above the largest value
        self.check(fp16.add, 0x7BFF, 0x4BFF, 0x7BFF)
        self.check(fp16.sub, 0xFBFF, 0x7BFF, 0xFC00)
        self.check(fp16.mul, 0x7BFF, 0x3C01, 0x7C00)
        self.check(fp16.mul, 0x7800, 0xC000, 0xFC00)
        self.check(fp16.div, 0x7BFF, 0x0001, 0x7C00)
        self.check(fp16.div, 0x7BFF, 0x3BFF, 0x7C00)

    def test_infinities(self):
        self.check(fp16.add, 0x7C00, 0x7C00, 0x7C00)
        self.check(fp16.add, 0xFC00, 0x7BFF, 0xFC00)
        self.check(fp16.sub, 0x7C00, 0xFC00, 0x7C00)
        self.check(fp16.mul, 0xFC00, 0xBC00, 0x7C00)
        self.check(fp16.div, 0x7C00, 0xBC00, 0xFC00)
        self.check(fp16.div, 0x3C00, 0x7C00, 0x0000)
        self.check(fp16.div, 0x3C00, 0xFC00, 0x8000)

    def test_division_by_zero(self):
        self.check(fp16.div, 0x3C00, 0x0000, 0x7C00)
        self.check(fp16.div, 0x3C00, 0x8000, 0xFC00)
        self.check(fp16.div, 0xBC00, 0x0000, 0xFC00)
        self.check(fp16.div, 0x0001, 0x8000, 0xFC00)

    def test_canonical_nan(self):
        for left, right in [(0x7C00, 0xFC00), (0xFC00, 0x7C00)]:
            self.check(fp16.add, left, right, fp16.CANONICAL_NAN)
        self.check(fp16.sub, 0x7C00, 0x7C00, fp16.CANONICAL_NAN)
        self.check(fp16.mul, 0x0000, 0x7C00, fp16.CANONICAL_NAN)
        self.check(fp16.mul, 0xFC00, 0x8000, fp16.CANONICAL_NAN)
        self.check(fp16.div, 0x0000, 0x0000, fp16.CANONICAL_NAN)
        self.check(fp16.div, 0x8000, 0x0000, fp16.CANONICAL_NAN)
        self.check(fp16.div, 0x7C00, 0xFC00, fp16.CANONICAL_NAN)
        for nan in (0x7C01, 0x7E00, 0x7FFF, 0xFC01, 0xFE00, 0xFFFF):
            for operation in (fp16.add, fp16.sub, fp16.mul, fp16.div):
                self.check(operation, nan, 0x3C00, fp16.CANONICAL_NAN)
                self.check(operation, 0x3C00, nan, fp16.CANONICAL_NAN)
                self.check(operation, nan, 0x7C00, fp16.CANONICAL_NAN)
                self.check(operation, 0x0000, nan, fp16.CANONICAL_NAN)

    def test_greater(self):
        self.assertFalse(fp16.greater(0x0000, 0x8000))
        self.assertFalse(fp16.greater(0x8000, 0x0000))
        self.assertTrue(fp16.greater(0x0001, 0x8000))
        self.assertTrue(fp16.greater(0x3C00, 0xBC00))
        self.assertTrue(fp16.greater(0x7C00, 0x7BFF))
        self.assertTrue(fp16.greater(0xFBFF, 0xFC00))
        self.assertFalse(fp16.greater(0x0400, 0x0400))
        for nan in (0x7E00, 0x7C01, 0xFFFF):
            self.assertFalse(fp16.greater(nan, 0xFC00))
            self.assertFalse(fp16.greater(0x7C00, nan))
            self.assertFalse(fp16.greater(nan, nan))


class TestRevealageStep(unittest.TestCase):

    def test_one_minus_alpha_for_every_alpha(self):
        alphas = every_encoding()
        ones = numpy.full(len(alphas), fp16.ONE, dtype=numpy.uint16)
        self.assertEqual(mismatches(fp16.sub, numpy.subtract, ones, alphas), [])


if __name__ == "__main__":
    unittest.main()
