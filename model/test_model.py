import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ame_model


class RoundingTest(unittest.TestCase):

    def test_wrap_at_positive_end(self):
        self.assertEqual(ame_model.round_vector(131071, 2), -131072)
        self.assertEqual(ame_model.round_vector(131065, 4), -131072)
        self.assertEqual(ame_model.round_vector(131064, 4), 131056)

    def test_half_toward_zero(self):
        self.assertEqual(ame_model.round_vector(2, 2), 0)
        self.assertEqual(ame_model.round_vector(-2, 2), 0)
        self.assertEqual(ame_model.round_vector(6, 2), 4)
        self.assertEqual(ame_model.round_vector(-6, 2), -4)
        self.assertEqual(ame_model.round_vector(24, 4), 16)
        self.assertEqual(ame_model.round_vector(-24, 4), -16)
        self.assertEqual(ame_model.round_vector(-7, 0), -7)


class BitsTest(unittest.TestCase):

    def test_golomb_lengths(self):
        lengths = {0: 1, 1: 3, -1: 3, 2: 5, 3: 5, -4: 7}
        for value, length in lengths.items():
            self.assertEqual(ame_model.golomb_length(value), length, value)

    def test_later_point_relative_to_first(self):
        vectors = ((16, 0), (0, 0), (0, 0))
        predictors = ((0, 0), (0, 0), (0, 0))
        self.assertEqual(ame_model.estimate_bits(vectors, predictors, 2, 0), 11 + 1 + 11 + 1 + 2)
        self.assertEqual(ame_model.estimate_bits(vectors, predictors, 2, 2), 3 + 1 + 3 + 1 + 2)

    def test_largest_estimate(self):
        vectors = ((-131072, -131072),) * 3
        predictors = ((0, 0), (0, 0), (0, 0))
        self.assertEqual(ame_model.golomb_length(-131072), 37)
        self.assertEqual(ame_model.estimate_bits(vectors, predictors, 3, 0), 37 * 2 + 1 * 4 + 2)


class VectorTest(unittest.TestCase):

    # bandwidth products of 165 and 176 for an 8x8 cu
    def test_fallback_boundary(self):
        _, fallback = ame_model.subblock_vectors(((0, 0), (64, 64)), False, 8, 8)
        self.assertFalse(fallback)
        vectors, fallback = ame_model.subblock_vectors(((0, 0), (96, 64)), False, 8, 8)
        self.assertTrue(fallback)
        self.assertEqual(len(set(vectors)), 1)

    def test_translation(self):
        vectors, fallback = ame_model.subblock_vectors(((-37, 5), (-37, 5), (-37, 5)), True, 16, 8)
        self.assertFalse(fallback)
        self.assertEqual(vectors, [(-37, 5)] * 8)


class FilterTest(unittest.TestCase):

    def test_phase_zero_returns_sample(self):
        block = [[(37 * i + 101 * j) % 1024 for i in range(9)] for j in range(9)]
        prediction = ame_model.interpolate(block, 0, 0)
        for r in range(4):
            for c in range(4):
                self.assertEqual(prediction[r][c], block[r + 2][c + 2])

    def test_flat_block_at_half_phase(self):
        block = [[1023] * 9 for _ in range(9)]
        self.assertEqual(ame_model.interpolate(block, 8, 8), [[1023] * 4] * 4)

    def test_clamped_read(self):
        window = [[row * 12 + column for column in range(12)] for row in range(10)]
        block, clamped = ame_model.reference_block(window, 1, 10, -1, 0)
        self.assertTrue(clamped)
        self.assertEqual(block[0][:3], [0, 0, 1])
        _, clamped = ame_model.reference_block(window, 1, 10, 3, 1)
        self.assertFalse(clamped)
        _, clamped = ame_model.reference_block(window, 1, 10, 4, 1)
        self.assertTrue(clamped)


class SatdTest(unittest.TestCase):

    def test_single_coefficient(self):
        residual = [[0] * 4 for _ in range(4)]
        residual[2][1] = 5
        self.assertEqual(ame_model.satd4x4(residual), 40)
        residual[2][1] = -3
        self.assertEqual(ame_model.satd4x4(residual), 24)


class BeatTest(unittest.TestCase):

    def test_header_round_trip(self):
        header = ame_model.Header(3, 1, 7, 45, 9, 4, 0xFFFF, ((-131072, 131071), (-1, 0), (5, -6)), 15)
        beat = ame_model.pack_header(header)
        self.assertEqual(beat >> 159, 1)
        self.assertEqual(ame_model.unpack_header(beat), header)

    def test_original_lanes(self):
        beat = ame_model.pack_original_fill([1023, 0, 0, 0, 0, 0, 0, 5], True, 9)
        self.assertEqual(beat, (5 << 112) | (1 << 15) | (9 << 11) | 1023)


if __name__ == "__main__":
    unittest.main()
