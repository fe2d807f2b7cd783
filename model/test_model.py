#!/usr/bin/env python3
import os
import sys
import unittest

# Keep bytecode caches out of the source tree
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gpm_model as gpm


def flat_job(log2w, log2h, tag=0x1234, partitions=None):
    """Job whose predictions all equal the source, so every distortion is 0."""
    size = (1 << log2w) << log2h
    source = [(37 * i) % 1024 for i in range(size)]
    prediction = [v << 4 for v in source]
    return gpm.Job(tag, log2w, log2h, partitions or list(range(16)), 5, 2, source,
                   [list(prediction) for _ in range(13)],
                   [list(prediction) for _ in range(13)])


class Weights(unittest.TestCase):

    def test_vertical_split_8x8(self):
        # Partition 0 is angleIdx 0, distanceIdx 1, so shiftHor is 1 and offsetX is -3.
        # weightIdxL = 16x - 8 on every row, and w = Clip3(0, 8, (16x - 4) >> 3).
        expected_row = [0, 1, 3, 5, 7, 8, 8, 8]
        weight_map = gpm.weights(0, 3, 3)
        for y in range(8):
            self.assertEqual(weight_map[8 * y:8 * y + 8], expected_row)

    def test_diagonal_16x8(self):
        # Partition 20 is angleIdx 11, distanceIdx 0 with disLut -4 and -8.
        # Row 0 gives w = Clip3(0, 8, 19 - x) and row 3 gives Clip3(0, 8, 13 - x).
        weight_map = gpm.weights(20, 4, 3)
        self.assertEqual(weight_map[0:16], [8] * 12 + [7, 6, 5, 4])
        self.assertEqual(weight_map[48:64], [8] * 6 + [7, 6, 5, 4, 3, 2, 1, 0, 0, 0])

    def test_range_and_size(self):
        for partition in range(64):
            for log2w in (3, 4):
                for log2h in (3, 4):
                    weight_map = gpm.weights(partition, log2w, log2h)
                    self.assertEqual(len(weight_map), (1 << log2w) << log2h)
                    self.assertTrue(all(0 <= w <= 8 for w in weight_map))


class Hadamard(unittest.TestCase):

    def test_ramp_rows(self):
        # Each row [1, 2, 3, 4] transforms to [10, -2, -4, 0], and four equal rows
        # leave only the first row, scaled by 4: 40 + 8 + 16 = 64, SATD 32.
        tile = [1, 2, 3, 4] * 4
        block = gpm.hadamard([tile[4 * r:4 * r + 4] for r in range(4)])
        self.assertEqual(block[0], [40, -8, -16, 0])
        self.assertEqual(block[1:], [[0] * 4] * 3)
        self.assertEqual(gpm.satd(tile), 32)

    def test_single_sample(self):
        tile = [0] * 16
        tile[5] = -3
        self.assertEqual(gpm.satd(tile), 24)

    def test_matrix_product(self):
        tile = [(7 * i * i - 45 * i + 11) % 97 - 48 for i in range(16)]
        block = [tile[4 * r:4 * r + 4] for r in range(4)]
        h = gpm.HADAMARD
        product = [[sum(h[u][r] * block[r][c] * h[v][c] for r in range(4) for c in range(4))
                    for v in range(4)] for u in range(4)]
        self.assertEqual(gpm.hadamard(block), product)


class Rounding(unittest.TestCase):

    def test_round10(self):
        cases = {-32768: 0, -9: 0, -8: 0, 0: 0, 7: 0, 8: 1, 16375: 1023,
                 16376: 1023, 16392: 1023, 32767: 1023, 100: 6}
        for prediction, expected in cases.items():
            self.assertEqual(gpm.round10(prediction), expected, prediction)

    def test_blend_clips(self):
        self.assertEqual(gpm.blend([32767, -32768, 64], [-32768, 32767, 64], [8, 8, 4]),
                         [1023, 0, 4])


class TieOrder(unittest.TestCase):

    def test_best_two(self):
        self.assertEqual(gpm.best_two([9, 3, 5, 3, 3, 7, 9, 9, 9, 9, 9, 9, 9]), (1, 3))
        self.assertEqual(gpm.best_two([4, 6, 5, 5, 4, 9, 9, 9, 9, 9, 9, 9, 9]), (0, 4))
        self.assertEqual(gpm.best_two([0] * 13), (0, 1))

    def test_rank(self):
        scores = [50, 10, 30, 10, 20, 30, 30, 40, 30, 30, 60, 10, 70, 80, 90, 30]
        self.assertEqual(gpm.rank(scores), [1, 3, 11, 4, 2, 5, 6, 8])

    def test_decide(self):
        def candidate(position, ka, kb, cost):
            return gpm.Candidate(position, ka, kb, 0, 0, cost)

        # Pairing order puts kA1 = 9 before kA2 = 4, but the lower offset index wins.
        tied = [candidate(6, 9, 3, 100), candidate(6, 9, 1, 101),
                candidate(6, 4, 3, 100), candidate(6, 4, 1, 100),
                candidate(2, 12, 12, 100), candidate(1, 0, 0, 99)]
        self.assertEqual(gpm.decide(tied[:4]), tied[3])
        self.assertEqual(gpm.decide(tied[:5]), tied[4])
        self.assertEqual(gpm.decide(tied), tied[5])


class CostAndRecord(unittest.TestCase):

    def test_cost_rounding(self):
        self.assertEqual(gpm.cost(0, 16, 256), 16)
        self.assertEqual(gpm.cost(10, 1, 127), 10)
        self.assertEqual(gpm.cost(10, 1, 128), 11)
        self.assertEqual(gpm.cost(523776, 765, 65535), 523776 + 195837)

    def test_register_words(self):
        words = [0xABCD1234, 0x04030201, 0x08070605, 0x0C0B0A09, 0x100F0E0D,
                 0x44332211, 0x88776655, 0xCCBBAA99, 0xFFEEDD7F]
        registers = gpm.Registers.from_words(words)
        self.assertEqual(registers.lambda_value, 0x1234)
        self.assertEqual(registers.split_bits, list(range(1, 17)))
        self.assertEqual(registers.offset_bits[12], 0x7F)
        self.assertEqual(registers.words()[8], 0x7F)

    def test_mixed_words(self):
        old = gpm.Registers(0x0111, [1] * 16, [2] * 13)
        new = gpm.Registers(0x0222, [3] * 16, [4] * 13)
        # Words 0 (LAMBDA), 2 (SPLIT_BITS1) and 8 (OFFSET_BITS3) from the new set
        mixed = gpm.Registers.mixed(old, new, 0x105)
        self.assertEqual(mixed.lambda_value, 0x0222)
        self.assertEqual(mixed.split_bits, [1] * 4 + [3] * 4 + [1] * 8)
        self.assertEqual(mixed.offset_bits, [2] * 12 + [4])

    def test_recost(self):
        # With perfect predictions every distortion is 0, so the cost is the rate term alone.
        job = flat_job(3, 3)
        candidates = gpm.evaluate(job, gpm.Registers()).candidates
        registers = gpm.Registers(512, list(range(16)), [1] * 13)
        self.assertEqual(gpm.decide(gpm.recost(candidates, registers)),
                         gpm.evaluate(job, registers).decision)
        self.assertEqual(gpm.decide(gpm.recost(candidates, registers)).cost, 4)

    def test_record_layout(self):
        # Bits 47:20 read 0 101 011 1011 101010 1100 0111 111 from the top.
        record = gpm.result_record(0xBEEF, 5, 3, 11, 42, 12, 7, 0x7FFFFF)
        self.assertEqual(f"{record:016x}", "beef577563ffffff")
        self.assertEqual(gpm.error_record(0x00A5, 2), 0x00A5_8000_0000_0002)


class WholeCu(unittest.TestCase):

    def test_perfect_predictions(self):
        # Every distortion is 0 and every position ties, so the cost is the
        # rate term alone and the decision is position 0 with offsets 0 and 0.
        job = flat_job(3, 3)
        registers = gpm.Registers(256, [10] * 16, [3] * 13)
        record = gpm.run_cu(job, registers)
        self.assertEqual(gpm.record_fields(record),
                         {"tag": 0x1234, "error": 0, "merge_a": 5, "merge_b": 2,
                          "position": 0, "partition": 0, "ka": 0, "kb": 0, "cost": 16})

    def test_pack_and_parse(self):
        job = flat_job(4, 3, partitions=[(5 * s + 1) % 64 for s in range(16)])
        job.preds_a[4][17] = -32768
        job.preds_b[12][127] = 32767
        fields = [v | 0xFC00 for v in job.source]
        words = gpm.pack_job(job, ignored0=(1 << 128) - 1, ignored1=(1 << 128) - 1,
                             source_fields=fields)
        self.assertEqual(len(words), gpm.cu_beat_count(4, 3))
        self.assertEqual(gpm.parse_job(words), job)

    def test_beat_layout(self):
        # Sample 9 of tile 1 (row 2, column 1 of the tile) is column 5, row 2 of
        # a 16x8 CU, and goes into beat 2 + 3 at bits 31:16.
        job = flat_job(4, 3)
        job.source = [0] * 128
        job.source[2 * 16 + 5] = 0x2AB
        words = gpm.pack_job(job)
        self.assertEqual(words[5], 0x2AB << 16)
        self.assertTrue(all(w == 0 for i, w in enumerate(words[2:18]) if i != 3))


class Framing(unittest.TestCase):

    def test_faults_and_recovery(self):
        good = gpm.pack_job(flat_job(3, 3, tag=0x0001))
        illegal = gpm.pack_descriptor(0x0002, 5, 4, [0] * 16, 0, 0) + [0] * 6
        early = gpm.pack_job(flat_job(3, 3, tag=0x0003))[:40]
        late = gpm.pack_job(flat_job(3, 3, tag=0x0004)) + good
        on_descriptor = gpm.pack_job(flat_job(4, 4, tag=0x0005))[:1]
        stream = []
        for words in (good, illegal, good, early, late, on_descriptor, good):
            stream += gpm.with_last(words)
        registers = [gpm.Registers(256, [10] * 16, [3] * 13)] * 7
        records = gpm.run_stream(stream, registers)
        self.assertEqual(len(records), 7)
        self.assertEqual(records[1], gpm.error_record(0x0002, 1))
        self.assertEqual(records[3], gpm.error_record(0x0003, 2))
        self.assertEqual(records[4], gpm.error_record(0x0004, 3))
        self.assertEqual(records[5], gpm.error_record(0x0005, 2))
        self.assertEqual(records[0], records[2])
        self.assertEqual(records[0], records[6])
        self.assertEqual(gpm.record_fields(records[0])["cost"], 16)


if __name__ == "__main__":
    result = unittest.main(exit=False, verbosity=1).result
    sys.exit(0 if result.wasSuccessful() else 1)
