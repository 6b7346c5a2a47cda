# ============================================================================
# test_model.py : hand-worked checks of the reference model
# ============================================================================

import contextlib
import io
import random
import sys
import tempfile
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import pfu_model as model

CAR = 13
PERSON = 11
ROAD = 0
CITY_MASK = 0x7F800


def flat_scores(width, height, value=10):
    return [[value] * width for _ in range(height)]


def fill(scores, cells, score):
    for x, y in cells:
        scores[y][x] = score


def logits_for(cls, winner=50):
    logits = [-20] * model.NUM_CLASSES
    logits[cls] = winner
    return logits


def key_peaks(scores, threshold):
    # Literal form of the rule: the key {s, ~y, ~x} is the maximum of the window
    height = len(scores)
    width = len(scores[0])

    def key(x, y):
        return (scores[y][x], ~y & 0x7FF, ~x & 0x7FF)

    peaks = []
    for y in range(height):
        for x in range(width):
            if scores[y][x] <= threshold:
                continue
            window = [key(qx, qy)
                      for qy in range(max(0, y - 3), min(height, y + 4))
                      for qx in range(max(0, x - 3), min(width, x + 4))]
            if max(window) == key(x, y):
                peaks.append((x, y, scores[y][x]))
    return peaks


# ============================================================================
# Peaks and list
# ============================================================================

class PeakTest(unittest.TestCase):

    def test_plateau_in_one_row(self):
        scores = flat_scores(16, 5)
        fill(scores, [(x, 2) for x in range(4, 9)], 200)
        self.assertEqual(model.find_peaks(scores, 100), [(4, 2, 200)])

    def test_saturated_blob(self):
        scores = flat_scores(16, 12)
        fill(scores, [(x, y) for y in range(3, 9) for x in range(5, 11)], 255)
        self.assertEqual(model.find_peaks(scores, 100), [(5, 3, 255)])
        self.assertEqual(model.find_peaks(scores, 254), [(5, 3, 255)])

    def test_equal_peaks_four_apart(self):
        scores = flat_scores(16, 10)
        fill(scores, [(6, 1), (2, 1), (2, 5)], 150)
        peaks = model.find_peaks(scores, 100)
        self.assertEqual(peaks, [(2, 1, 150), (6, 1, 150), (2, 5, 150)])
        self.assertEqual(model.build_list(peaks), [(2, 1), (6, 1), (2, 5)])

    def test_equal_peaks_three_apart(self):
        scores = flat_scores(16, 10)
        fill(scores, [(2, 1), (5, 1), (5, 4)], 150)
        self.assertEqual(model.find_peaks(scores, 100), [(2, 1, 150)])

    def test_l_plateau_gives_two_peaks(self):
        scores = flat_scores(24, 16)
        arm = [(15, y) for y in range(2, 11)] + [(x, 10) for x in range(5, 15)]
        fill(scores, arm, 160)
        self.assertEqual(model.find_peaks(scores, 100), [(15, 2, 160), (5, 10, 160)])

    def test_plateau_across_multiples_of_eight(self):
        scores = flat_scores(16, 16)
        fill(scores, [(x, y) for y in range(6, 10) for x in range(6, 10)], 190)
        self.assertEqual(model.find_peaks(scores, 100), [(6, 6, 190)])

    def test_threshold_is_strict(self):
        scores = flat_scores(8, 4)
        scores[1][3] = 120
        self.assertEqual(model.find_peaks(scores, 120), [])
        self.assertEqual(model.find_peaks(scores, 119), [(3, 1, 120)])

    def test_window_clipped_at_edges(self):
        scores = flat_scores(8, 2)
        scores[0][7] = 90
        scores[1][0] = 95
        self.assertEqual(model.find_peaks(scores, 50), [(7, 0, 90), (0, 1, 95)])

    def test_zero_peaks(self):
        scores = flat_scores(8, 4, 255)
        self.assertEqual(model.find_peaks(scores, 255), [])

    def test_rule_matches_key_form(self):
        rng = random.Random(7)
        for _ in range(40):
            width = rng.choice((8, 16, 24))
            height = rng.randint(1, 12)
            scores = [[rng.choice((0, 100, 200, 200, 201)) for _ in range(width)] for _ in range(height)]
            self.assertEqual(model.find_peaks(scores, 50), key_peaks(scores, 50))


class ListTest(unittest.TestCase):

    def test_strongest_first_then_raster(self):
        peaks = [(1, 0, 120), (9, 0, 200), (3, 4, 120), (20, 6, 200)]
        self.assertEqual(model.build_list(peaks), [(9, 0), (20, 6), (1, 0), (3, 4)])

    def test_full_list_keeps_earlier_equal_scores(self):
        peaks = [(x, 0, 100) for x in range(40)] + [(0, 1, 101)]
        entries = model.build_list(peaks)
        self.assertEqual(len(entries), model.LIST_ENTRIES)
        self.assertEqual(entries[0], (0, 1))
        self.assertEqual(entries[1:], [(x, 0) for x in range(31)])


# ============================================================================
# Lanes
# ============================================================================

class LaneTest(unittest.TestCase):

    def test_argmax_ties(self):
        logits = [-128] * model.NUM_CLASSES
        self.assertEqual(model.argmax_class(logits), 0)
        logits[CAR] = 40
        logits[18] = 40
        self.assertEqual(model.argmax_class(logits), CAR)
        logits[ROAD + 5] = 40
        self.assertEqual(model.argmax_class(logits), 5)
        logits[2] = 41
        self.assertEqual(model.argmax_class(logits), 2)

    def test_nine_bit_mask(self):
        mask = sum(1 << cls for cls in (0, 2, 4, 6, 8, 10, 12, 14, 16))
        self.assertEqual(model.thing_column(mask, 0), 0)
        self.assertEqual(model.thing_column(mask, 14), 7)
        self.assertIsNone(model.thing_column(mask, 16))
        self.assertIsNone(model.thing_column(mask, 1))
        self.assertEqual(model.column_classes(mask), [0, 2, 4, 6, 8, 10, 12, 14])

        scores = flat_scores(8, 1)
        scores[0][2] = 200
        pixels = [(logits_for(16), 0, 0), (logits_for(14), 1, 0)] + [(logits_for(1), 0, 0)] * 6
        result = model.run_frame(8, 1, 100, mask, scores, pixels)
        self.assertEqual(result.labels[:3], [(16, 0), (14, 1), (1, 0)])
        self.assertEqual(result.trailer[0], (14, 1))

    def test_distance_ties_take_lower_rank(self):
        entries = [(30, 4), (10, 4), (20, 4)]
        self.assertEqual(model.nearest_instance(15, 4, entries), 2)
        self.assertEqual(model.nearest_instance(25, 4, entries), 1)
        self.assertEqual(model.nearest_instance(20, 14, [(10, 4), (30, 4)]), 1)

    def test_distance_ties_in_a_frame(self):
        scores = flat_scores(40, 8)
        scores[4][30] = 220
        scores[4][10] = 200
        scores[4][20] = 200
        pixels = [(logits_for(CAR), 0, 0)] * (40 * 8)
        pixels[0] = (logits_for(CAR), 15, 4)
        pixels[1] = (logits_for(CAR), 24, 4)
        result = model.run_frame(40, 8, 100, CITY_MASK, scores, pixels)
        self.assertEqual(result.entries, [(30, 4), (10, 4), (20, 4)])
        self.assertEqual(result.labels[0], (CAR, 2))
        self.assertEqual(result.labels[1], (CAR, 1))

    def test_far_distances_are_exact(self):
        self.assertEqual(model.squared_distance(-32768, 0, 2047, 2047), 34815 ** 2 + 2047 ** 2)
        entries = [(800, 0), (0, 0)]
        self.assertGreater(model.squared_distance(-32768, -32000, 800, 0), 1 << 31)
        self.assertLess(model.squared_distance(-32768, -32000, 0, 0), 1 << 31)
        self.assertEqual(model.nearest_instance(-32768, -32000, entries), 2)

    def test_stuff_and_empty_list_give_instance_zero(self):
        self.assertEqual(model.lane_result(0, 0, model.Record(tuple(logits_for(ROAD)), 0, 0),
                                           [(0, 0)], CITY_MASK), (ROAD, 0, None))
        self.assertEqual(model.lane_result(0, 0, model.Record(tuple(logits_for(CAR)), 0, 0),
                                           [], CITY_MASK), (CAR, 0, None))


# ============================================================================
# Histogram and frame
# ============================================================================

class HistogramTest(unittest.TestCase):

    def test_layout(self):
        self.assertEqual(model.hist_location(1, 0), (0, 0))
        self.assertEqual(model.hist_location(1, 5), (1, 2))
        self.assertEqual(model.hist_location(32, 7), (95, 1))

    def test_counter_saturation(self):
        histogram = model.Histogram()
        self.assertEqual(model.saturating_increment(model.COUNTER_MAX), model.COUNTER_MAX)
        for column in (3, 4, 5):
            histogram.set_count(7, column, model.COUNTER_MAX - 1)
        self.assertEqual(histogram.vote(7, 4), model.COUNTER_MAX)
        self.assertEqual(histogram.vote(7, 4), model.COUNTER_MAX)
        self.assertEqual(histogram.count(7, 3), model.COUNTER_MAX - 1)
        self.assertEqual(histogram.count(7, 5), model.COUNTER_MAX - 1)
        histogram.vote(7, 3)
        histogram.vote(7, 5)
        word, _ = model.hist_location(7, 3)
        self.assertEqual(histogram.words[word], (1 << 63) - 1)
        self.assertEqual(histogram.majority(7), 3)

    def test_majority_ties(self):
        histogram = model.Histogram()
        for _ in range(3):
            histogram.vote(2, 5)
        for _ in range(3):
            histogram.vote(2, 1)
        self.assertEqual(histogram.majority(2), 1)
        histogram.vote(2, 5)
        self.assertEqual(histogram.majority(2), 5)
        self.assertIsNone(histogram.majority(3))

    def test_instance_zero_is_never_counted(self):
        with self.assertRaises(ValueError):
            model.Histogram().vote(0, 0)

    def test_zero_peaks_frame(self):
        scores = flat_scores(8, 2, 255)
        pixels = [(logits_for(CAR), 0, 0)] * 16
        result = model.run_frame(8, 2, 255, CITY_MASK, scores, pixels)
        self.assertEqual(result.count, 0)
        self.assertEqual(set(result.labels), {(CAR, 0)})
        self.assertEqual(result.trailer, [(model.NO_MAJORITY, n) for n in range(1, 33)])

    def test_trailer_maps_columns_to_classes(self):
        scores = flat_scores(8, 1)
        scores[0][1] = 150
        scores[0][6] = 140
        pixels = [(logits_for(PERSON), 1 - x, 0) for x in range(4)]
        pixels += [(logits_for(CAR), 2, 0), (logits_for(CAR), 1, 0), (logits_for(PERSON), 0, 0),
                   (logits_for(ROAD), 0, 0)]
        result = model.run_frame(8, 1, 100, CITY_MASK, scores, pixels)
        self.assertEqual(result.trailer[:3], [(PERSON, 1), (CAR, 2), (model.NO_MAJORITY, 3)])


# ============================================================================
# Beats and case folders
# ============================================================================

class PackingTest(unittest.TestCase):

    def test_pixel_round_trip(self):
        logits = [c - 9 for c in range(model.NUM_CLASSES)]
        logits[0] = -128
        logits[18] = 127
        beat = model.pack_pixel(logits, -32768, 32767)
        self.assertEqual(beat & 0xFF, 0x80)
        self.assertEqual((beat >> 144) & 0xFF, 0x7F)
        self.assertEqual(beat >> 152, 0x7FFF8000)
        self.assertEqual(model.unpack_pixel(beat), (tuple(logits), -32768, 32767))
        beat = model.pack_pixel(logits, 32767, -1)
        self.assertEqual(beat >> 152, 0xFFFF7FFF)
        self.assertEqual(model.unpack_pixel(beat), (tuple(logits), 32767, -1))

    def test_heatmap_order(self):
        scores = [list(range(16)), list(range(100, 116))]
        beats = model.pack_heatmap(scores)
        self.assertEqual(beats[0], 0x0706050403020100)
        self.assertEqual(beats[3], 0x737271706F6E6D6C)
        self.assertEqual(model.unpack_heatmap(beats, 16, 2), scores)

    def test_label_and_trailer_beats(self):
        labels = [(CAR, 3), (ROAD, 0), (PERSON, 1), (18, 32)] + [(ROAD, 0)] * 4
        trailer = [(CAR if n == 5 else model.NO_MAJORITY, n) for n in range(1, 33)]
        beats = model.pack_output(model.FrameResult(0, [], labels, trailer))
        self.assertEqual(len(beats), 2 + 8)
        self.assertEqual(beats[0], 0x12200B0100000D03)
        self.assertEqual(beats[2], 0xFF04FF03FF02FF01)
        self.assertEqual(beats[3], 0xFF08FF07FF060D05)
        self.assertEqual(beats[9], 0xFF20FF1FFF1EFF1D)

    def test_list_coord(self):
        coord = model.pack_list_coord([(5, 3), (2047, 1040)])
        self.assertEqual(coord & 0x3FFFFF, (3 << 11) | 5)
        self.assertEqual(coord >> 22, (1040 << 11) | 2047)


class CaseFolderTest(unittest.TestCase):

    def write_case(self, folder):
        scores = flat_scores(16, 2)
        scores[1][9] = 180
        pixels = [(logits_for(CAR), 9 - x, 1 - y) for y in range(2) for x in range(16)]
        result = model.run_frame(16, 2, 100, CITY_MASK, scores, pixels)
        hm = model.pack_heatmap(scores)
        pix = [model.pack_pixel(*record) for record in pixels]
        lbl = model.pack_output(result)
        rows = [model.FrameRow(0, 3, 3, 16, 2, 100, CITY_MASK, 0, len(hm), 0, len(pix), 0, len(lbl)),
                model.FrameRow(1, 3, 4, 16, 2, 100, CITY_MASK, len(hm), 0, len(pix), 1, len(lbl), 0)]
        model.write_frames(folder / "frames.txt", rows)
        model.write_hex(folder / "hm.hex", hm, model.HM_BITS)
        model.write_hex(folder / "pix.hex", pix + [0], model.PIX_BITS)
        model.write_hex(folder / "lbl.hex", lbl, model.LBL_BITS)

    def run_command(self, folder):
        with contextlib.redirect_stdout(io.StringIO()):
            return model.main([str(folder)])

    def test_command_passes_and_fails(self):
        with tempfile.TemporaryDirectory() as name:
            folder = Path(name)
            self.write_case(folder)
            self.assertEqual(len((folder / "pix.hex").read_text().split()[0]), 46)
            self.assertEqual(self.run_command(folder), 0)

            lines = (folder / "lbl.hex").read_text().splitlines()
            lines[-1] = "ff01" + lines[-1][4:]
            (folder / "lbl.hex").write_text("\n".join(lines) + "\n")
            self.assertEqual(self.run_command(folder), 1)


if __name__ == "__main__":
    unittest.main()
