#!/usr/bin/env python3
# ============================================================================
# pfu_model.py : reference model of the panoptic fusion unit
# ============================================================================

import argparse
import sys
from pathlib import Path
from typing import NamedTuple

# ============================================================================
# Constants
# ============================================================================

NUM_CLASSES     = 19
LIST_ENTRIES    = 32
WINDOW_RADIUS   = 3
THING_COLUMNS   = 8
COUNTER_BITS    = 21
COUNTER_MAX     = (1 << COUNTER_BITS) - 1
FIELDS_PER_WORD = 3
HIST_WORDS      = FIELDS_PER_WORD * LIST_ENTRIES
NO_MAJORITY     = 0xFF

MAX_WIDTH       = 2048
MAX_HEIGHT      = 2048
SCORES_PER_BEAT = 8
LABELS_PER_BEAT = 4
TRAILER_BEATS   = LIST_ENTRIES // LABELS_PER_BEAT

PIX_DX_LSB      = 152
PIX_DY_LSB      = 168
PIX_BITS        = 184
HM_BITS         = 64
LBL_BITS        = 64
COORD_BITS      = 11

MAX_PIX_BEATS   = 300000
MAX_HM_BEATS    = 40000


class Record(NamedTuple):
    logits: tuple
    dx: int
    dy: int


class FrameResult(NamedTuple):
    count: int
    entries: list
    labels: list
    trailer: list


# ============================================================================
# Center partition
# ============================================================================

def find_peaks(scores, threshold):
    # A peak holds the maximum of the key {score, ~y, ~x} over its clipped
    # 7x7 window, so an equal score earlier in raster order suppresses it.
    height = len(scores)
    width = len(scores[0])
    peaks = []
    for y, row in enumerate(scores):
        top = max(0, y - WINDOW_RADIUS)
        bottom = min(height, y + WINDOW_RADIUS + 1)
        for x, score in enumerate(row):
            if score <= threshold:
                continue
            left = max(0, x - WINDOW_RADIUS)
            right = min(width, x + WINDOW_RADIUS + 1)
            if is_window_maximum(scores, x, y, score, top, bottom, left, right):
                peaks.append((x, y, score))
    return peaks


def is_window_maximum(scores, x, y, score, top, bottom, left, right):
    for window_y in range(top, bottom):
        span = scores[window_y][left:right]
        if max(span) > score:
            return False
        if window_y < y and score in span:
            return False
        if window_y == y and score in scores[y][left:x]:
            return False
    return True


def build_list(peaks):
    # Stable sort keeps earlier peaks ahead of later equal scores
    ranked = sorted(peaks, key=lambda peak: -peak[2])
    return [(x, y) for x, y, _ in ranked[:LIST_ENTRIES]]


# ============================================================================
# Lane partition
# ============================================================================

def argmax_class(logits):
    best = 0
    for cls in range(1, NUM_CLASSES):
        if logits[cls] > logits[best]:
            best = cls
    return best


def thing_column(mask, cls):
    # Set bits past the eighth count as stuff
    if not (mask >> cls) & 1:
        return None
    column = bin(mask & ((1 << cls) - 1)).count("1")
    if column >= THING_COLUMNS:
        return None
    return column


def column_classes(mask):
    classes = [cls for cls in range(NUM_CLASSES) if (mask >> cls) & 1]
    return classes[:THING_COLUMNS]


def squared_distance(vote_x, vote_y, center_x, center_y):
    return (vote_x - center_x) ** 2 + (vote_y - center_y) ** 2


def nearest_instance(vote_x, vote_y, entries):
    best_rank = None
    best_distance = None
    for rank, (center_x, center_y) in enumerate(entries):
        distance = squared_distance(vote_x, vote_y, center_x, center_y)
        if best_distance is None or distance < best_distance:
            best_rank = rank
            best_distance = distance
    if best_rank is None:
        return 0
    return best_rank + 1


def lane_result(x, y, record, entries, mask):
    cls = argmax_class(record.logits)
    column = thing_column(mask, cls)
    if column is None:
        return cls, 0, None
    instance = nearest_instance(x + record.dx, y + record.dy, entries)
    if instance == 0:
        return cls, 0, None
    return cls, instance, column


# ============================================================================
# Histogram and majority
# ============================================================================

def saturating_increment(count):
    return min(count + 1, COUNTER_MAX)


def hist_location(instance, column):
    word = FIELDS_PER_WORD * (instance - 1) + column // FIELDS_PER_WORD
    field = column % FIELDS_PER_WORD
    return word, field


class Histogram:

    def __init__(self):
        self.words = [0] * HIST_WORDS
        self.best = [None] * LIST_ENTRIES

    def count(self, instance, column):
        word, field = hist_location(instance, column)
        return (self.words[word] >> (COUNTER_BITS * field)) & COUNTER_MAX

    def set_count(self, instance, column, value):
        word, field = hist_location(instance, column)
        shift = COUNTER_BITS * field
        cleared = self.words[word] & ~(COUNTER_MAX << shift)
        self.words[word] = cleared | ((value & COUNTER_MAX) << shift)

    def vote(self, instance, column):
        if not 1 <= instance <= LIST_ENTRIES:
            raise ValueError(f"instance {instance} is never counted")
        value = saturating_increment(self.count(instance, column))
        self.set_count(instance, column, value)

        # Running majority, lowest column on a tie
        best = self.best[instance - 1]
        if best is None or value > best[0] or (value == best[0] and column < best[1]):
            self.best[instance - 1] = (value, column)
        return value

    def majority(self, instance):
        best = self.best[instance - 1]
        if best is None:
            return None
        return best[1]

    def trailer(self, mask):
        classes = column_classes(mask)
        entries = []
        for instance in range(1, LIST_ENTRIES + 1):
            column = self.majority(instance)
            cls = NO_MAJORITY if column is None else classes[column]
            entries.append((cls, instance))
        return entries


# ============================================================================
# Frame
# ============================================================================

def check_frame_size(width, height):
    if width % SCORES_PER_BEAT or not SCORES_PER_BEAT <= width <= MAX_WIDTH:
        raise ValueError(f"width {width} is not a multiple of 8 in 8..2048")
    if not 1 <= height <= MAX_HEIGHT:
        raise ValueError(f"height {height} is outside 1..2048")


def run_frame(width, height, threshold, mask, scores, pixels):
    check_frame_size(width, height)
    if len(scores) != height or any(len(row) != width for row in scores):
        raise ValueError("heatmap does not match the frame size")
    if len(pixels) != width * height:
        raise ValueError("pixel count does not match the frame size")

    # Center list
    entries = build_list(find_peaks(scores, threshold))

    # Lanes and histogram
    histogram = Histogram()
    labels = []
    for index, pixel in enumerate(pixels):
        record = pixel if isinstance(pixel, Record) else Record(*pixel)
        cls, instance, column = lane_result(index % width, index // width, record, entries, mask)
        labels.append((cls, instance))
        if column is not None:
            histogram.vote(instance, column)

    return FrameResult(len(entries), entries, labels, histogram.trailer(mask))


# ============================================================================
# Beat packing
# ============================================================================

def pack_heatmap(scores):
    flat = [score for row in scores for score in row]
    beats = []
    for start in range(0, len(flat), SCORES_PER_BEAT):
        beat = 0
        for lane, score in enumerate(flat[start:start + SCORES_PER_BEAT]):
            beat |= (score & 0xFF) << (8 * lane)
        beats.append(beat)
    return beats


def unpack_heatmap(beats, width, height):
    flat = [(beat >> (8 * lane)) & 0xFF for beat in beats for lane in range(SCORES_PER_BEAT)]
    return [flat[y * width:(y + 1) * width] for y in range(height)]


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_pixel(logits, dx, dy):
    beat = 0
    for cls, logit in enumerate(logits):
        beat |= (logit & 0xFF) << (8 * cls)
    beat |= (dx & 0xFFFF) << PIX_DX_LSB
    beat |= (dy & 0xFFFF) << PIX_DY_LSB
    return beat


def unpack_pixel(beat):
    logits = tuple(to_signed(beat >> (8 * cls), 8) for cls in range(NUM_CLASSES))
    return Record(logits, to_signed(beat >> PIX_DX_LSB, 16), to_signed(beat >> PIX_DY_LSB, 16))


def label_word(cls, instance):
    return ((cls & 0xFF) << 8) | (instance & 0xFF)


def pack_words(words):
    beats = []
    for start in range(0, len(words), LABELS_PER_BEAT):
        beat = 0
        for lane, word in enumerate(words[start:start + LABELS_PER_BEAT]):
            beat |= word << (16 * lane)
        beats.append(beat)
    return beats


def pack_output(result):
    labels = pack_words([label_word(cls, instance) for cls, instance in result.labels])
    trailer = pack_words([label_word(cls, instance) for cls, instance in result.trailer])
    return labels + trailer


def pack_list_coord(entries):
    coord = 0
    for rank, (x, y) in enumerate(entries):
        coord |= ((y << COORD_BITS) | x) << (2 * COORD_BITS * rank)
    return coord


# ============================================================================
# Case folders
# ============================================================================

FRAME_FIELDS = ("kind", "camera", "pix_camera", "width", "height", "threshold", "mask",
                "hm_first", "hm_beats", "pix_first", "pix_beats", "lbl_first", "lbl_beats")

KIND_NORMAL  = 0
KIND_DROPPED = 1


class FrameRow(NamedTuple):
    kind: int
    camera: int
    pix_camera: int
    width: int
    height: int
    threshold: int
    mask: int
    hm_first: int
    hm_beats: int
    pix_first: int
    pix_beats: int
    lbl_first: int
    lbl_beats: int

    def line(self):
        fields = [f"{value:05x}" if name == "mask" else str(value)
                  for name, value in zip(FRAME_FIELDS, self)]
        return " ".join(fields)


def read_hex(path):
    beats = []
    for line in Path(path).read_text().splitlines():
        text = line.split("//")[0].strip()
        if text:
            beats.append(int(text, 16))
    return beats


def write_hex(path, beats, bits):
    digits = bits // 4
    Path(path).write_text("".join(f"{beat:0{digits}x}\n" for beat in beats))


def read_frames(path):
    lines = [line.split() for line in Path(path).read_text().splitlines() if line.strip()]
    if not lines or lines[0][0] != "frames" or len(lines[0]) != 2:
        raise ValueError(f"{path}: first line must be 'frames N'")
    count = int(lines[0][1])
    if len(lines) - 1 != count:
        raise ValueError(f"{path}: header says {count} frames, found {len(lines) - 1}")
    rows = []
    for fields in lines[1:]:
        if len(fields) != len(FRAME_FIELDS):
            raise ValueError(f"{path}: expected {len(FRAME_FIELDS)} fields, found {fields}")
        values = [int(text, 16) if name == "mask" else int(text)
                  for name, text in zip(FRAME_FIELDS, fields)]
        rows.append(FrameRow(*values))
    return rows


def write_frames(path, rows):
    text = f"frames {len(rows)}\n" + "".join(row.line() + "\n" for row in rows)
    Path(path).write_text(text)


def expected_beats(row, hm_beats, pix_beats):
    if row.kind == KIND_DROPPED:
        return []
    scores = unpack_heatmap(hm_beats[row.hm_first:row.hm_first + row.hm_beats], row.width, row.height)
    pixels = [unpack_pixel(beat) for beat in pix_beats[row.pix_first:row.pix_first + row.pix_beats]]
    result = run_frame(row.width, row.height, row.threshold, row.mask, scores, pixels)
    return pack_output(result)


def check_row(index, row, hm_total, pix_total, lbl_total):
    problems = []
    area = row.width * row.height
    if row.kind == KIND_NORMAL:
        check_frame_size(row.width, row.height)
        sizes = (area // SCORES_PER_BEAT, area, area // LABELS_PER_BEAT + TRAILER_BEATS)
        if row.camera != row.pix_camera:
            problems.append(f"frame {index}: kind 0 with pix_camera {row.pix_camera} != camera {row.camera}")
    elif row.kind == KIND_DROPPED:
        sizes = (0, row.pix_beats, 0)
        if row.camera == row.pix_camera:
            problems.append(f"frame {index}: kind 1 with pix_camera equal to the list camera")
    else:
        return [f"frame {index}: unknown kind {row.kind}"]
    counts = (row.hm_beats, row.pix_beats, row.lbl_beats)
    for name, want, have in zip(("hm_beats", "pix_beats", "lbl_beats"), sizes, counts):
        if want != have:
            problems.append(f"frame {index}: {name} {have}, expected {want}")
    spans = ((row.hm_first, row.hm_beats, hm_total, "hm.hex"),
             (row.pix_first, row.pix_beats, pix_total, "pix.hex"),
             (row.lbl_first, row.lbl_beats, lbl_total, "lbl.hex"))
    for first, beats, total, name in spans:
        if first < 0 or first + beats > total:
            problems.append(f"frame {index}: rows {first}..{first + beats - 1} lie outside {name}")
    return problems


def check_case(folder, show=8):
    folder = Path(folder)
    rows = read_frames(folder / "frames.txt")
    hm_beats = read_hex(folder / "hm.hex")
    pix_beats = read_hex(folder / "pix.hex")
    lbl_beats = read_hex(folder / "lbl.hex")

    problems = []
    # Testbench array sizes
    if len(pix_beats) >= MAX_PIX_BEATS:
        problems.append(f"{len(pix_beats)} pixel beats, limit {MAX_PIX_BEATS}")
    if len(hm_beats) >= MAX_HM_BEATS:
        problems.append(f"{len(hm_beats)} heatmap beats, limit {MAX_HM_BEATS}")

    # Frame by frame
    mismatches = 0
    compared = 0
    for index, row in enumerate(rows):
        row_problems = check_row(index, row, len(hm_beats), len(pix_beats), len(lbl_beats))
        problems.extend(row_problems)
        if row_problems:
            continue
        expected = expected_beats(row, hm_beats, pix_beats)
        found = lbl_beats[row.lbl_first:row.lbl_first + row.lbl_beats]
        for beat, (want, have) in enumerate(zip(expected, found)):
            compared += 1
            if want != have:
                mismatches += 1
                if mismatches <= show:
                    problems.append(f"frame {index} beat {beat} (lbl.hex row {row.lbl_first + beat}): "
                                    f"expected {want:016x}, found {have:016x}")
    if mismatches > show:
        problems.append(f"{mismatches - show} more mismatching beats")
    covered = sum(row.lbl_beats for row in rows)
    if covered != len(lbl_beats):
        problems.append(f"lbl.hex holds {len(lbl_beats)} beats, the frames cover {covered}")
    return compared, problems


# ============================================================================
# Command line
# ============================================================================

def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Recompute lbl.hex of each case folder from its frames.txt, hm.hex and pix.hex "
                    "and compare. Exits with 1 on any difference.")
    parser.add_argument("cases", nargs="+", metavar="CASE_DIR", help="case folder, e.g. tests/cases/frames")
    parser.add_argument("--show", type=int, default=8, metavar="N", help="mismatching beats listed per case")
    args = parser.parse_args(argv)

    failed = False
    for folder in args.cases:
        try:
            compared, problems = check_case(folder, args.show)
        except (OSError, ValueError) as error:
            compared, problems = 0, [str(error)]
        for problem in problems:
            print(f"{folder}: {problem}")
        status = "FAIL" if problems else "PASS"
        print(f"{folder}: {status} ({compared} label beats compared)")
        failed = failed or bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
