#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : writes the testbench case folders from the model
# ============================================================================

import argparse
import math
import random
import sys
import time
from pathlib import Path

CASES_DIR = Path(__file__).resolve().parent
sys.path.insert(0, str(CASES_DIR.parent.parent / "model"))

import pfu_model as model

COMMAND = "python3 tests/cases/gen_cases.py"

# ============================================================================
# Classes and masks
# ============================================================================

ROAD, SIDEWALK, BUILDING, WALL, FENCE, POLE, LIGHT, SIGN, VEGETATION, TERRAIN, SKY = range(11)
PERSON, RIDER, CAR, TRUCK, BUS, TRAIN, MOTORCYCLE, BICYCLE = range(11, 19)

STREET_BANDS = ((0.25, SKY), (0.45, BUILDING), (0.55, VEGETATION), (0.70, SIDEWALK), (1.01, ROAD))


def mask_of(*classes):
    mask = 0
    for cls in classes:
        mask |= 1 << cls
    return mask


CITY_MASK   = mask_of(*range(PERSON, BICYCLE + 1))
ALL_MASK    = (1 << 19) - 1
SPARSE_MASK = mask_of(1, 2, 4, 6, 7, 9, 10, 12, 15, 16, 18)


def stuff_classes(mask):
    things = set(model.column_classes(mask))
    return [cls for cls in range(model.NUM_CLASSES) if cls not in things]


# ============================================================================
# Scene
# ============================================================================

class Scene:

    def __init__(self, width, height, rng):
        self.width = width
        self.height = height
        self.rng = rng
        self.scores = [[0] * width for _ in range(height)]
        self.pixels = [None] * (width * height)

    # Heatmap
    def noise(self, low, high):
        for row in self.scores:
            for x in range(self.width):
                row[x] = self.rng.randint(low, high)

    def spot(self, x, y, score):
        self.scores[y][x] = score

    def plateau(self, cells, score):
        for x, y in cells:
            self.scores[y][x] = score

    def scatter(self, count, low, high):
        for _ in range(count):
            self.spot(self.rng.randrange(self.width), self.rng.randrange(self.height), self.rng.randint(low, high))

    def rectangle(self, left, top, width, height, score):
        self.plateau([(x, y) for y in range(top, top + height) for x in range(left, left + width)], score)

    def blob(self, center_x, center_y, peak, slope):
        reach = int(peak / slope) + 1
        for y in range(max(0, center_y - reach), min(self.height, center_y + reach + 1)):
            for x in range(max(0, center_x - reach), min(self.width, center_x + reach + 1)):
                value = peak - int(round(slope * math.hypot(x - center_x, y - center_y)))
                if value > self.scores[y][x]:
                    self.scores[y][x] = value

    # Logits
    def logits_for(self, cls, low=20):
        winner = self.rng.randint(low, 127)
        logits = [self.rng.randint(-128, winner - 1) for _ in range(model.NUM_CLASSES)]
        logits[cls] = winner
        return logits

    def tied_logits(self, classes):
        winner = self.rng.randint(-100, 127)
        logits = [self.rng.randint(-128, winner - 1) for _ in range(model.NUM_CLASSES)]
        for cls in classes:
            logits[cls] = winner
        return logits

    def random_logits(self):
        return [self.rng.randint(-128, 127) for _ in range(model.NUM_CLASSES)]

    # Pixels
    def set_pixel(self, x, y, logits, dx, dy):
        self.pixels[y * self.width + x] = (tuple(logits), dx, dy)

    def background(self, bands=STREET_BANDS, spread=4):
        for y in range(self.height):
            for x in range(self.width):
                cls = next(cls for limit, cls in bands if y < limit * self.height)
                if self.rng.random() < 0.05:
                    cls = self.rng.choice([cls for _, cls in bands])
                dx = self.rng.randint(-spread, spread)
                dy = self.rng.randint(-spread, spread)
                self.set_pixel(x, y, self.logits_for(cls), dx, dy)

    def region(self, center_x, center_y, radius_x, radius_y, classes, jitter=1, target=None, stray=0.0):
        target_x, target_y = target if target else (center_x, center_y)
        for y in range(max(0, center_y - radius_y), min(self.height, center_y + radius_y + 1)):
            for x in range(max(0, center_x - radius_x), min(self.width, center_x + radius_x + 1)):
                if ((x - center_x) / (radius_x + 0.5)) ** 2 + ((y - center_y) / (radius_y + 0.5)) ** 2 > 1:
                    continue
                cls = self.rng.choice(classes)
                if self.rng.random() < stray:
                    cls = self.rng.randrange(model.NUM_CLASSES)
                dx = target_x - x + self.rng.randint(-jitter, jitter)
                dy = target_y - y + self.rng.randint(-jitter, jitter)
                self.set_pixel(x, y, self.logits_for(cls), dx, dy)

    def random_pixels(self, reach, width=None):
        for y in range(self.height):
            for x in range(width or self.width):
                dx = self.rng.randint(-reach, reach)
                dy = self.rng.randint(-reach, reach)
                self.set_pixel(x, y, self.random_logits(), dx, dy)


def street(rng, width, height, objects, mask=CITY_MASK, noise=60, peaks=(130, 250)):
    scene = Scene(width, height, rng)
    scene.noise(0, noise)
    scene.background()
    things = model.column_classes(mask)
    for _ in range(objects):
        center_x = rng.randrange(width)
        center_y = rng.randrange(height // 4, height) if height > 4 else rng.randrange(height)
        radius_x = rng.randint(1, max(1, width // 8))
        radius_y = rng.randint(1, max(1, height // 6))
        main = rng.choice(things)
        similar = rng.choice(things)
        scene.blob(center_x, center_y, rng.randint(*peaks), rng.choice((6, 10, 16, 24)))
        scene.region(center_x, center_y, radius_x, radius_y, [main] * 6 + [similar], jitter=2, stray=0.05)
    return scene


# ============================================================================
# Case folder
# ============================================================================

class Case:

    def __init__(self, name, seed, description):
        self.name = name
        self.rng = random.Random(seed)
        self.description = description
        self.rows = []
        self.notes = []
        self.hm = []
        self.pix = []
        self.lbl = []

    def add(self, camera, scene, threshold, mask, note):
        result = model.run_frame(scene.width, scene.height, threshold, mask, scene.scores, scene.pixels)
        peaks = len(model.find_peaks(scene.scores, threshold))
        hm = model.pack_heatmap(scene.scores)
        pix = [model.pack_pixel(*record) for record in scene.pixels]
        lbl = model.pack_output(result)
        self.rows.append(model.FrameRow(model.KIND_NORMAL, camera, camera, scene.width, scene.height,
                                        threshold, mask, len(self.hm), len(hm), len(self.pix), len(pix),
                                        len(self.lbl), len(lbl)))
        votes = sum(1 for cls, instance in result.labels if instance)
        self.notes.append((peaks, result.count, votes, note))
        self.hm += hm
        self.pix += pix
        self.lbl += lbl
        return result

    def add_dropped(self, pix_camera, beats, note):
        # Register fields are copied from the frame whose list waits, in finish()
        pix = []
        for _ in range(beats):
            logits = [self.rng.randint(-128, 127) for _ in range(model.NUM_CLASSES)]
            pix.append(model.pack_pixel(logits, self.rng.randint(-9, 9), self.rng.randint(-9, 9)))
        self.rows.append(model.FrameRow(model.KIND_DROPPED, None, pix_camera, 0, 0, 0, 0,
                                        len(self.hm), 0, len(self.pix), beats, len(self.lbl), 0))
        self.notes.append(("-", "-", "-", note))
        self.pix += pix

    def finish(self):
        for index, row in enumerate(self.rows):
            if row.kind != model.KIND_DROPPED:
                continue
            waiting = next(later for later in self.rows[index:] if later.kind == model.KIND_NORMAL)
            if waiting.camera == row.pix_camera:
                raise ValueError(f"{self.name}: dropped frame {index} matches the list camera")
            self.rows[index] = row._replace(camera=waiting.camera, width=waiting.width, height=waiting.height,
                                            threshold=waiting.threshold, mask=waiting.mask)
        if len(self.pix) >= model.MAX_PIX_BEATS or len(self.hm) >= model.MAX_HM_BEATS:
            raise ValueError(f"{self.name}: case exceeds the testbench array sizes")

    def write(self):
        self.finish()
        folder = CASES_DIR / self.name
        folder.mkdir(exist_ok=True)
        model.write_frames(folder / "frames.txt", self.rows)
        model.write_hex(folder / "hm.hex", self.hm, model.HM_BITS)
        model.write_hex(folder / "pix.hex", self.pix, model.PIX_BITS)
        model.write_hex(folder / "lbl.hex", self.lbl, model.LBL_BITS)
        (folder / "contents.txt").write_text(self.contents())

    def contents(self):
        lines = [f"Generated by {COMMAND} from the model in model/pfu_model.py. Do not edit.", "",
                 self.description, "",
                 f"{'frame':<6}{'kind':<5}{'camera':<7}{'pix':<4}{'size':<9}{'thr':<5}{'mask':<7}"
                 f"{'peaks':<6}{'list':<5}{'votes':<6}contents"]
        for index, (row, (peaks, count, votes, note)) in enumerate(zip(self.rows, self.notes)):
            size = f"{row.width}x{row.height}" if row.kind == model.KIND_NORMAL else f"{row.pix_beats} beats"
            lines.append(f"{index:<6}{row.kind:<5}{row.camera:<7}{row.pix_camera:<4}{size:<9}"
                         f"{row.threshold:<5}{row.mask:05x}  {peaks!s:<6}{count!s:<5}{votes!s:<6}{note}")
        lines += ["", f"Totals: {len(self.rows)} frames, {len(self.hm)} heatmap beats, "
                      f"{len(self.pix)} pixel beats, {len(self.lbl)} label beats."]
        return "\n".join(lines) + "\n"

    def size(self):
        return len(self.rows), len(self.hm), len(self.pix), len(self.lbl)


# ============================================================================
# frames
# ============================================================================

def case_frames():
    case = Case("frames", 101, "Normal frames of many sizes, plateaus, list overflow, zero peaks, far offsets, "
                               "wide masks and ties.")
    rng = case.rng

    # Smallest frames
    scene = Scene(8, 1, rng)
    scene.noise(0, 40)
    scene.spot(3, 0, 200)
    scene.background()
    scene.region(3, 0, 2, 0, [CAR, CAR, PERSON])
    case.add(0, scene, 100, CITY_MASK, "8x1, one peak in a single row")

    scene = Scene(16, 2, rng)
    scene.noise(0, 40)
    scene.spot(2, 0, 150)
    scene.spot(12, 1, 170)
    scene.background()
    scene.region(2, 0, 3, 1, [PERSON])
    scene.region(12, 1, 3, 1, [CAR, TRUCK])
    case.add(1, scene, 80, CITY_MASK, "16x2, two peaks")

    case.add(2, street(rng, 24, 8, 3), 100, CITY_MASK, "24x8 street")

    scene = street(rng, 40, 13, 5)
    scene.random_pixels(12, width=8)
    case.add(3, scene, 100, CITY_MASK, "40x13, 130 records per lane, random pixels in columns 0..7")

    # Plateaus
    scene = Scene(64, 32, rng)
    scene.noise(0, 60)
    scene.background()
    plateaus = [
        ([(5, 3), (6, 3)], 180, CAR),
        ([(14, 2), (14, 3)], 175, PERSON),
        ([(22, 4), (23, 5)], 170, RIDER),
        ([(31, 4), (30, 5)], 165, BICYCLE),
        ([(x, y) for y in range(6, 10) for x in range(38, 42)], 190, BUS),
        ([(60, y) for y in range(12, 21)] + [(x, 20) for x in range(50, 60)], 160, TRUCK),
        ([(x, y) for y in range(20, 26) for x in range(2, 8)], 255, CAR),
        ([(44, y) for y in range(22, 27)] + [(x, 24) for x in range(42, 47)], 155, MOTORCYCLE),
        ([(20, 13), (24, 13)], 150, PERSON),
        ([(28, 26), (31, 26)], 145, TRAIN),
        ([(7, 10), (8, 10)], 130, CAR),
        ([(63, 0)], 140, PERSON),
        ([(0, 31)], 145, RIDER),
        ([(63, 31)], 150, CAR),
    ]
    for cells, score, cls in plateaus:
        scene.plateau(cells, score)
        center_x, center_y = cells[0]
        scene.region(center_x, center_y, 2, 2, [cls], jitter=1)
    scene.region(4, 22, 3, 3, [CAR], jitter=0, target=(2, 20))
    result = case.add(4, scene, 100, CITY_MASK,
                      "plateaus: pairs, 4x4 across x=40 and y=8, L (two peaks), plus, 6x6 of 255, corners")
    expected = [(38, 6), (2, 20), (5, 3), (14, 2), (22, 4), (31, 4), (60, 12), (50, 20), (44, 22),
                (20, 13), (24, 13), (63, 31), (28, 26), (0, 31), (63, 0), (7, 10)]
    if sorted(result.entries) != sorted(expected):
        raise AssertionError(f"plateau frame list {result.entries}")

    # List overflow with equal scores across entry 32
    scene = Scene(64, 48, rng)
    scene.noise(0, 50)
    scene.background()
    spots = [(3 + 8 * column, 2 + 6 * row) for row in range(8) for column in range(8)]
    scores = list(range(251, 231, -1)) + [150] * 15 + [rng.randint(61, 140) for _ in range(29)]
    rng.shuffle(scores)
    things = model.column_classes(CITY_MASK)
    for (x, y), score in zip(spots, scores):
        scene.spot(x, y, score)
        scene.region(x, y, 3, 2, [rng.choice(things)], jitter=2)
    result = case.add(5, scene, 60, CITY_MASK, "64 peaks, fifteen of score 150 across entry 32")
    if result.count != 32:
        raise AssertionError("overflow frame must fill the list")

    # Zero peaks
    scene = street(rng, 32, 16, 4, noise=255)
    scene.blob(10, 8, 255, 20)
    case.add(6, scene, 255, CITY_MASK, "threshold 255, scores of 255 present")

    scene = Scene(16, 8, rng)
    scene.noise(0, 199)
    scene.spot(4, 3, 200)
    scene.spot(12, 5, 200)
    scene.background()
    scene.region(8, 4, 6, 3, [CAR, PERSON])
    case.add(7, scene, 200, CITY_MASK, "maximum score equals threshold 200")

    # Far offsets
    scene = street(rng, 48, 16, 6)
    scene.scatter(10, 120, 250)
    extremes = (-32768, -32767, 32767, 32766, -20000, 20000)
    for index, record in enumerate(scene.pixels):
        if rng.random() < 0.75:
            dx = rng.choice(extremes) if rng.random() < 0.6 else rng.randint(-32768, 32767)
            dy = rng.choice(extremes) if rng.random() < 0.6 else rng.randint(-32768, 32767)
            scene.pixels[index] = (scene.logits_for(rng.choice(things)), dx, dy)
    case.add(7, scene, 100, CITY_MASK, "thing pixels with offsets out to -32768 and 32767")

    scene = Scene(2048, 1, rng)
    scene.noise(0, 60)
    scene.background()
    for x, score in ((800, 250), (0, 200), (2047, 190), (1000, 180), (1500, 170), (300, 160)):
        scene.spot(x, 0, score)
        scene.region(x, 0, 20, 0, [rng.choice(things)], jitter=3)
    for index in range(0, 2048, 3):
        dx = rng.choice(extremes) if rng.random() < 0.5 else rng.randint(-32768, 32767)
        dy = rng.choice((-32768, -32000, 32767))
        scene.pixels[index] = (scene.logits_for(rng.choice(things)), dx, dy)
    scene.pixels[0] = (scene.logits_for(CAR), -32768, -32000)
    result = case.add(0, scene, 100, CITY_MASK,
                      "2048x1, distances above 2^31 (pixel 0 is nearest (0,0) below 2^31)")
    if result.labels[0] != (CAR, 2):
        raise AssertionError("pixel 0 of the wide frame must take instance 2")

    scene = Scene(8, 1040, rng)
    scene.noise(0, 60)
    scene.background(bands=((0.5, ROAD), (1.01, TERRAIN)))
    for y in range(5, 1040, 29):
        scene.spot(rng.randrange(8), y, rng.randint(110, 250))
    for y in range(0, 1040, 25):
        scene.region(rng.randrange(8), y, 3, 6, [rng.choice(things)], jitter=12)
    case.add(1, scene, 100, CITY_MASK, "8x1040, rows past 1023, list overflow")

    # Masks with more than eight set bits
    scene = street(rng, 40, 16, 6, mask=ALL_MASK)
    scene.scatter(6, 120, 250)
    for index in range(0, len(scene.pixels), 2):
        dx = rng.randint(-20, 20)
        dy = rng.randint(-8, 8)
        scene.pixels[index] = (scene.logits_for(rng.randrange(model.NUM_CLASSES)), dx, dy)
    case.add(0, scene, 100, ALL_MASK, "mask of all 19 classes, classes 8..18 count as stuff")

    scene = street(rng, 32, 16, 5, mask=SPARSE_MASK)
    scene.scatter(5, 120, 250)
    for index in range(1, len(scene.pixels), 2):
        dx = rng.randint(-16, 16)
        dy = rng.randint(-8, 8)
        scene.pixels[index] = (scene.logits_for(rng.randrange(model.NUM_CLASSES)), dx, dy)
    case.add(1, scene, 100, SPARSE_MASK, "eleven mask bits, classes 15, 16 and 18 count as stuff")

    # Argmax and distance ties
    case.add(2, tie_scene(rng), 100, CITY_MASK, "argmax ties and equidistant votes")

    # Random content
    scene = Scene(64, 32, rng)
    scene.noise(0, 255)
    scene.random_pixels(40)
    random_mask = mask_of(*rng.sample(range(model.NUM_CLASSES), 6))
    case.add(3, scene, 180, random_mask, "random scores, logits and offsets")

    case.add(4, street(rng, 128, 24, 12), 110, CITY_MASK, "128x24 street")

    # Line buffer contents across frames
    scene = Scene(32, 8, rng)
    scene.noise(0, 40)
    scene.rectangle(0, 6, 32, 2, 255)
    scene.background()
    scene.region(16, 7, 15, 1, [BUS], jitter=2, target=(0, 6))
    case.add(5, scene, 100, CITY_MASK, "rows 6 and 7 at 255")

    scene = Scene(32, 8, rng)
    scene.noise(0, 40)
    for x, y, score in ((6, 0, 60), (12, 0, 90), (20, 1, 70), (31, 1, 90), (0, 2, 95), (26, 2, 80)):
        scene.spot(x, y, score)
    scene.background()
    scene.region(16, 1, 15, 1, [PERSON, RIDER], jitter=3)
    result = case.add(5, scene, 50, CITY_MASK, "low peaks in rows 0..2 after the rows of 255")
    if result.count != 6:
        raise AssertionError("frame after the rows of 255 must keep six peaks")

    # (12,3) ties with (13,2) above it, so only (13,2) is a peak. The test of
    # the last group of a row runs one cycle after the group arrives, and column
    # 5 of the group before has its maximum in the center row to tell them apart.
    scene = Scene(16, 8, rng)
    scene.noise(0, 40)
    scene.spot(13, 2, 200)
    scene.spot(12, 3, 200)
    scene.spot(5, 3, 90)
    scene.background()
    scene.region(12, 4, 2, 1, [CAR], jitter=0, target=(12, 3))
    result = case.add(6, scene, 100, CITY_MASK, "tie at (13,2) and (12,3) in the last group of the row")
    if result.entries != [(13, 2)]:
        raise AssertionError(f"tie frame list {result.entries}")

    # Width 2040 sets width bits 3..10. The testbench queues this frame and the
    # 2048x1 frame behind each other, with the threshold and mask they share.
    scene = Scene(2040, 1, rng)
    scene.noise(0, 60)
    scene.background()
    for x, score in ((2039, 240), (1024, 230), (7, 210), (1536, 200), (640, 180), (1920, 150)):
        scene.spot(x, 0, score)
        scene.region(x, 0, 24, 0, [rng.choice(things)], jitter=4)
    case.add(1, scene, 100, CITY_MASK, "2040x1, peak in the last column")

    return case


def tie_scene(rng):
    scene = Scene(48, 24, rng)
    scene.noise(0, 60)
    scene.background()
    centers = {"A": (10, 6, 200), "B": (20, 6, 200), "C": (30, 6, 180), "D": (40, 6, 220),
               "E": (10, 18, 150), "F": (30, 18, 150)}
    for x, y, score in centers.values():
        scene.spot(x, y, score)

    # Each point is equidistant from two or more centers
    points = [(15, 6), (25, 6), (35, 6), (20, 18), (10, 12), (15, 12), (30, 12), (20, 12)]
    tie_sets = [(CAR, TRUCK), (ROAD, CAR), (PERSON, BICYCLE, SKY), (RIDER, BUS),
                tuple(range(model.NUM_CLASSES)), (MOTORCYCLE, BICYCLE)]
    things = model.column_classes(CITY_MASK)
    for y in range(scene.height):
        for x in range(scene.width):
            draw = rng.random()
            if draw < 0.5:
                target_x, target_y = rng.choice(points)
                scene.set_pixel(x, y, scene.logits_for(rng.choice(things)), target_x - x, target_y - y)
            elif draw < 0.8:
                target_x, target_y = rng.choice(points)
                scene.set_pixel(x, y, scene.tied_logits(rng.choice(tie_sets)), target_x - x, target_y - y)
    scene.set_pixel(0, 0, [-128] * model.NUM_CLASSES, 15, 6)
    scene.set_pixel(1, 0, [127] * model.NUM_CLASSES, 14, 6)
    return scene


# ============================================================================
# workload
# ============================================================================

def case_workload():
    case = Case("workload", 202, "Back-to-back street frames of at least 4,096 pixels from two cameras.")
    rng = case.rng
    plan = ((64, 64, 10), (64, 64, 16), (80, 64, 70), (64, 64, 6), (72, 64, 24), (64, 64, 12))
    for index, (width, height, objects) in enumerate(plan):
        case.add(index % 2, street(rng, width, height, objects), 110, CITY_MASK,
                 f"street, {objects} objects")
    return case


# ============================================================================
# votes
# ============================================================================

def vote_scene(rng, width, height, centers, tokens, mask):
    scene = Scene(width, height, rng)
    for rank, (x, y) in enumerate(centers):
        scene.spot(x, y, 250 - 4 * rank)
    stuff = stuff_classes(mask)
    things = model.column_classes(mask)
    for index in range(width * height):
        x = index % width
        y = index // width
        token = tokens[index] if index < len(tokens) else None
        if token is None:
            scene.set_pixel(x, y, scene.logits_for(rng.choice(stuff)), rng.randint(-3, 3), rng.randint(-3, 3))
        else:
            instance, column = token
            center_x, center_y = centers[instance - 1]
            scene.set_pixel(x, y, scene.logits_for(things[column]), center_x - x, center_y - y)
    return scene


def check_majority(result, mask, expected, name):
    classes = model.column_classes(mask)
    for instance, column in expected.items():
        if result.trailer[instance - 1][0] != classes[column]:
            raise AssertionError(f"{name}: instance {instance} majority {result.trailer[instance - 1]}")


def case_votes():
    case = Case("votes", 303, "Runs of votes to one histogram word and alternating words. In every "
                              "instance the two top columns are either one vote apart, the lower column "
                              "behind, or tied so that the lower column wins. Losing a vote of the leading "
                              "column, or doubling a vote of the other, changes the trailer.")
    rng = case.rng
    gap = None

    # Frame 0: forwarding patterns
    centers = [(4 + 9 * (index % 7), 4 + 12 * (index // 7)) for index in range(9)]
    tokens = []
    tokens += [(3, 3), (3, 6)] * 150 + [(3, 6)]
    tokens += [(4, 0), (4, 7)] * 150
    tokens += [(5, 0), (5, 1)] * 120 + [(5, 1)]
    tokens += [(6, 3), (6, 5)] * 120
    tokens += [(7, 6), gap, (7, 7), gap] * 60 + [(7, 7)]
    tokens += [(8, 1), (8, 2), gap] * 60
    tokens += [(9, 1), (9, 2), (2, 0)] * 80 + [(9, 2)]
    tokens += [gap] * (64 * 48 - len(tokens) - 601 - 600)
    tokens += [(2, 3)] * 300 + [(2, 4)] * 300
    tokens += [(1, 0)] * 300 + [(1, 1)] * 301
    expected = {1: 1, 2: 3, 3: 6, 4: 0, 5: 1, 6: 3, 7: 7, 8: 1, 9: 2}
    result = case.add(0, vote_scene(rng, 64, 48, centers, tokens, CITY_MASK), 100, CITY_MASK,
                      "runs, alternating words and fields, gaps of one and two pixels; "
                      "ends with 601 votes to word 0")
    check_majority(result, CITY_MASK, expected, "votes frame 0")

    # Frame 1: the other bank starts on word 0
    centers = [(3, 1), (12, 2)]
    tokens = [(1, 0)] * 20 + [(1, 1)] * 21 + [(2, 2), (2, 5)] * 11
    result = case.add(2, vote_scene(rng, 16, 4, centers, tokens, CITY_MASK), 100, CITY_MASK,
                      "other bank, first votes to word 0")
    check_majority(result, CITY_MASK, {1: 1, 2: 2}, "votes frame 1")

    # Frame 2: all 32 instances, shuffled
    centers = [(4 + 8 * (index % 16), 4 + 10 * (index // 16)) for index in range(32)]
    shuffled = []
    expected = {}
    for instance in range(1, 31):
        lower = instance % 7
        extra = instance % 2
        shuffled += [(instance, lower)] * 30 + [(instance, lower + 1)] * (30 + extra)
        expected[instance] = lower + extra
    rng.shuffle(shuffled)
    tokens = [(32, 6)] * 500 + [(32, 7)] * 501 + [(31, 0), (31, 2)] * 200 + shuffled
    tokens += [gap] * (128 * 32 - len(tokens))
    expected.update({31: 0, 32: 7})
    result = case.add(1, vote_scene(rng, 128, 32, centers, tokens, CITY_MASK), 100, CITY_MASK,
                      "32 instances, runs to words 93..95, shuffled votes")
    check_majority(result, CITY_MASK, expected, "votes frame 2")
    return case


# ============================================================================
# stalls
# ============================================================================

def case_stalls():
    case = Case("stalls", 404, "Mixed frames for random back-pressure on all streams.")
    rng = case.rng
    plan = ((0, 8, 1, "street"), (1, 16, 2, "street"), (2, 40, 13, "street"), (3, 64, 24, "street"),
            (4, 24, 8, "random"), (5, 32, 32, "street"), (6, 48, 40, "street"), (7, 56, 16, "random"),
            (0, 8, 64, "street"), (1, 16, 8, "zero"), (2, 64, 32, "crowded"))
    for camera, width, height, kind in plan:
        threshold = 110
        if kind == "random":
            scene = Scene(width, height, rng)
            scene.noise(0, 255)
            scene.random_pixels(30)
            threshold = 170
        elif kind == "crowded":
            scene = street(rng, width, height, 40, noise=120)
        else:
            scene = street(rng, width, height, max(1, width * height // 200))
        if kind == "zero":
            threshold = 255
        case.add(camera, scene, threshold, CITY_MASK, f"{width}x{height} {kind}")
    return case


# ============================================================================
# regs
# ============================================================================

def case_regs():
    case = Case("regs", 505, "Frames whose size, threshold and mask differ from their neighbours. Frames 3 "
                             "and 4 change the mask from classes 11 and 12 to 10 and 11, and frame 4 has "
                             "an empty list.")
    rng = case.rng
    case.add(2, street(rng, 32, 16, 3), 90, CITY_MASK, "street")
    case.add(2, street(rng, 24, 20, 4, mask=mask_of(PERSON, CAR, BUS, BICYCLE)), 130,
             mask_of(PERSON, CAR, BUS, BICYCLE), "same camera, new size, threshold and mask")
    case.add(5, street(rng, 40, 8, 2, mask=ALL_MASK), 60, ALL_MASK, "other camera")

    pair_mask = mask_of(PERSON, RIDER)
    scene = Scene(32, 12, rng)
    scene.noise(0, 60)
    scene.background()
    for x, y, score, classes in ((5, 3, 220, [PERSON] * 3 + [RIDER]), (16, 6, 200, [RIDER] * 3 + [PERSON]),
                                 (27, 8, 180, [PERSON, RIDER, RIDER])):
        scene.spot(x, y, score)
        scene.region(x, y, 5, 3, classes, jitter=1)
    case.add(2, scene, 100, pair_mask, "mask classes 11 and 12")

    scene = Scene(32, 12, rng)
    scene.noise(0, 120)
    scene.background()
    for x, y in ((6, 4), (20, 7)):
        scene.blob(x, y, 250, 16)
        scene.region(x, y, 5, 3, [SKY, PERSON, RIDER], jitter=1)
    result = case.add(2, scene, 255, mask_of(SKY, PERSON), "mask classes 10 and 11, empty list")
    if result.count != 0:
        raise AssertionError("regs frame 4 must have an empty list")

    case.add(6, street(rng, 16, 8, 2), 100, CITY_MASK, "street")
    case.add(2, street(rng, 48, 8, 3), 120, CITY_MASK, "street")
    return case


# ============================================================================
# histreuse
# ============================================================================

def ranked_scene(rng, things):
    scene = Scene(64, 32, rng)
    scene.noise(0, 60)
    scene.background()
    expected = {}
    for rank in range(32):
        x = 4 + 8 * (rank % 8)
        y = 3 + 8 * (rank // 8)
        scene.spot(x, y, 250 - 4 * rank)
        column = (3 * rank) % 8
        for pixel_x, pixel_y in ((x, y), (x + 1, y), (x, y + 1)):
            scene.set_pixel(pixel_x, pixel_y, scene.logits_for(things[column]), x - pixel_x, y - pixel_y)
        expected[rank + 1] = column
    return scene, expected


def case_histreuse():
    case = Case("histreuse", 606, "Frames 0 and 3 fill banks 0 and 1 with votes, mostly for instance 32 "
                                  "(car). Frames 2 and 5 use the same banks again, after a frame of fewer "
                                  "than 96 pixels, with three votes per instance. Their pixel 0 votes car "
                                  "for instance 32, so a counter left from frame 0 or 3 changes the "
                                  "trailer.")
    rng = case.rng
    things = model.column_classes(CITY_MASK)
    car_column = things.index(CAR)

    # Large frame, bank 0
    scene = Scene(128, 64, rng)
    scene.noise(0, 60)
    scene.background()
    spots = [(7 + 14 * column, 6 + 16 * row) for row in range(4) for column in range(9)]
    scores = [250 - 4 * rank for rank in range(36)]
    weakest_kept = scores.pop(31)
    rng.shuffle(scores)
    target = (70, 30)
    scene.spot(*target, weakest_kept)
    scene.region(*target, 30, 20, [CAR], jitter=2)
    for (x, y), score in zip(spots, scores):
        scene.spot(x, y, score)
        scene.region(x, y, 4, 3, things, jitter=1)
    result = case.add(0, scene, 100, CITY_MASK, "36 peaks, most votes for instance 32 (car)")
    if result.entries[31] != target:
        raise AssertionError("target must be entry 32")

    # Small frame, bank 1
    scene = Scene(8, 8, rng)
    scene.noise(0, 40)
    scene.spot(3, 4, 180)
    scene.background()
    scene.region(3, 4, 2, 2, [BUS])
    case.add(3, scene, 100, CITY_MASK, "other camera")

    # Bank 0 again
    scene, expected = ranked_scene(rng, things)
    scene.set_pixel(0, 0, scene.logits_for(CAR), 60, 27)
    result = case.add(0, scene, 100, CITY_MASK, "32 peaks, three votes each, pixel 0 car for instance 32")
    check_majority(result, CITY_MASK, expected, "histreuse frame 2")

    # Bank 1 filled
    scene, expected = ranked_scene(rng, things)
    scene.region(30, 7, 20, 2, [CAR], jitter=0, target=(60, 27))
    expected[32] = car_column
    result = case.add(0, scene, 100, CITY_MASK, "32 peaks, rows 5..9 car for instance 32")
    check_majority(result, CITY_MASK, expected, "histreuse frame 3")

    # Eight pixels, bank 0
    scene = Scene(8, 1, rng)
    scene.noise(0, 40)
    scene.spot(3, 0, 180)
    scene.background()
    scene.region(3, 0, 2, 0, [BUS])
    case.add(3, scene, 100, CITY_MASK, "other camera, eight pixels")

    # Bank 1 again
    scene, expected = ranked_scene(rng, things)
    scene.set_pixel(0, 0, scene.logits_for(CAR), 60, 27)
    result = case.add(0, scene, 100, CITY_MASK, "32 peaks, three votes each, pixel 0 car for instance 32")
    check_majority(result, CITY_MASK, expected, "histreuse frame 5")
    return case


# ============================================================================
# resets
# ============================================================================

def case_resets():
    case = Case("resets", 707, "Small frames used around resets.")
    rng = case.rng
    sizes = ((16, 8), (32, 8), (8, 8), (24, 16), (16, 4), (32, 16), (8, 2), (40, 8), (16, 16), (24, 8))
    for index, (width, height) in enumerate(sizes):
        case.add(index % 8, street(rng, width, height, 1 + index % 3), 100, CITY_MASK, "street")
    return case


# ============================================================================
# framing
# ============================================================================

def case_framing():
    case = Case("framing", 808, "Frames for the framing checks. Kind 1 rows are pixel frames whose camera "
                                "differs from the waiting list, so they are dropped.")
    rng = case.rng
    case.add(1, street(rng, 32, 8, 2), 100, CITY_MASK, "street")
    case.add_dropped(5, 64, "dropped, 64 beats")
    case.add(2, street(rng, 24, 8, 2), 100, CITY_MASK, "street, list seen by the dropped frame")
    case.add(1, street(rng, 16, 8, 1), 100, CITY_MASK, "street")
    case.add_dropped(0, 37, "dropped, 37 beats")
    case.add_dropped(6, 1, "dropped, one beat with tuser and tlast")
    case.add(3, street(rng, 32, 4, 2), 100, CITY_MASK, "street, list seen by both dropped frames")
    for camera, width, height in ((4, 16, 8), (4, 24, 8), (0, 32, 8), (7, 8, 8), (1, 16, 16)):
        case.add(camera, street(rng, width, height, 2), 100, CITY_MASK, "street")
    return case


# ============================================================================
# Main
# ============================================================================

BUILDERS = {
    "frames": case_frames,
    "workload": case_workload,
    "votes": case_votes,
    "stalls": case_stalls,
    "regs": case_regs,
    "histreuse": case_histreuse,
    "resets": case_resets,
    "framing": case_framing,
}


def main():
    parser = argparse.ArgumentParser(description="Write the case folders under tests/cases/.")
    parser.add_argument("names", nargs="*", metavar="CASE",
                        help=f"cases to write (default all: {', '.join(BUILDERS)})")
    args = parser.parse_args()
    unknown = [name for name in args.names if name not in BUILDERS]
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}")

    start = time.monotonic()
    for name in args.names or BUILDERS:
        case = BUILDERS[name]()
        case.write()
        frames, hm, pix, lbl = case.size()
        print(f"{name:<10} {frames:3d} frames {hm:6d} heatmap beats {pix:6d} pixel beats {lbl:6d} label beats")
    print(f"done in {time.monotonic() - start:.1f} s")


if __name__ == "__main__":
    main()
