#!/usr/bin/env python3
"""Writes the testbench cases of tests/cases from the reference model."""

import argparse
import filecmp
import math
import random
import sys
import tempfile
from dataclasses import dataclass, replace
from pathlib import Path

import rsz_model as model

REPOSITORY = Path(__file__).resolve().parents[1]
CASES = REPOSITORY / "tests" / "cases"
COMMAND = "python3 model/make_cases.py"

WRITE_SPACING = 16
WRITE_DISTANCE = 64
CASE_CYCLES = 40_000
TOTAL_CYCLES = 200_000

UNIT = 1 << 12


@dataclass(frozen=True)
class Setup:
    enable: int = 1
    crop_x: int = 0
    crop_y: int = 0
    hratio: int = 4
    vratio: int = 1
    columns: int = 1
    rows: int = 1
    out_w: int = 1
    out_h: int = 1
    x_init: int = 0
    x_step: int = UNIT
    y_init: int = 0
    y_step: int = UNIT
    offsets: tuple = (0, 0, 0)
    scales: tuple = (0, 0, 0)
    shift: int = 0

    def registers(self):
        scale = self.scales[0] | self.scales[1] << 10 | self.scales[2] << 20
        return [
            (model.CONTROL, self.enable),
            (model.CROP, self.crop_x | self.crop_y << 16),
            (model.RATIO, self.hratio | self.vratio << 8),
            (model.SOURCE, self.columns | self.rows << 16),
            (model.OUTPUT, self.out_w | self.out_h << 16),
            (model.X_INIT, self.x_init),
            (model.X_STEP, self.x_step),
            (model.Y_INIT, self.y_init),
            (model.Y_STEP, self.y_step),
            (model.OFFSET_R, self.offsets[0]),
            (model.OFFSET_G, self.offsets[1]),
            (model.OFFSET_B, self.offsets[2]),
            (model.SCALE, scale),
            (model.SHIFT, self.shift),
        ]


def fixed(value):
    return round(value * UNIT)


def normalizer(setup, gains=(1.0, 1.0, 1.0)):
    """Offsets, scales and shift that map the mean level to 0 and one level to a gain."""
    # The interpolated value of a level L is L * h * v * 256.
    full = setup.hratio * setup.vratio * 256
    shift = min(31, int(math.log2(1023 * full / max(gains))))
    scales = tuple(round(gain * (1 << shift) / full) for gain in gains)
    offsets = (128 * full,) * 3
    return replace(setup, offsets=offsets, scales=scales, shift=shift)


# Pictures


def picture(seed, width, height):
    """Ramps with noise in R and G, noise in B."""
    rng = random.Random(seed)
    slopes = [rng.getrandbits(3) + 1 for _ in range(4)]
    lines = []
    for y in range(height):
        line = []
        for x in range(width):
            red = (slopes[0] * x + slopes[1] * y + rng.getrandbits(5)) & 0xFF
            green = (slopes[2] * (width - x) + slopes[3] * y + rng.getrandbits(4)) & 0xFF
            blue = rng.getrandbits(8)
            line.append((red, green, blue))
        lines.append(line)
    return lines


def striped(seed, width, height):
    """A different level in every line, with small changes along the line."""
    rng = random.Random(seed)
    base = [rng.getrandbits(8) for _ in range(3)]
    lines = []
    for y in range(height):
        line = []
        for x in range(width):
            red = (base[0] + 37 * y + x) & 0xFF
            green = (base[1] + 101 * y + 3 * x) & 0xFF
            blue = (base[2] + 59 * y + rng.getrandbits(2)) & 0xFF
            line.append((red, green, blue))
        lines.append(line)
    return lines


# Case


class Case:
    def __init__(self, name, policy, summary):
        self.name = name
        self.policy = policy
        self.summary = summary
        self.stream = []
        self.writes = []
        self.frame_starts = []
        self.write_cycle = 0
        self.checks = []
        self.result = None
        # Frames that may start while the previous tensor owes padding (see the model's Lane)
        self.padded_frames = ()

    @property
    def cycle(self):
        return len(self.stream)

    def idle(self, cycles):
        self.stream.extend([0] * cycles)

    def frame(self, lines, gaps=None, start=True, open_end=False):
        """Append a frame, with idle cycles before random beats after the first if gaps is a seed.

        With open_end the last line has no tlast."""
        rng = random.Random(gaps)
        if start:
            self.frame_starts.append(self.cycle)
        for y, line in enumerate(lines):
            if len(line) % 2:
                raise ValueError("a line holds an even number of pixels")
            for x in range(0, len(line), 2):
                if gaps is not None and (x or y) and rng.getrandbits(3) == 0:
                    self.idle(rng.getrandbits(2) + 1)
                data = 0
                for k, (red, green, blue) in enumerate(line[x:x + 2]):
                    data |= (red | green << 8 | blue << 16) << (24 * k)
                user = int(start and y == 0 and x == 0)
                last = int(x + 2 == len(line) and not (open_end and y == len(lines) - 1))
                self.stream.append(1 << 50 | user << 49 | last << 48 | data)
        return self.frame_starts[-1] if start else None

    def at(self, cycle):
        self.write_cycle = cycle

    def gap(self, cycles):
        """Idle stream cycles, with the following writes placed inside them."""
        self.at(self.cycle + WRITE_DISTANCE + 16)
        self.idle(cycles)

    def check_lane(self, lane):
        if not 0 <= lane < model.LANES:
            raise model.CaseError(f"{self.name}: lane {lane} does not exist with LANES = {model.LANES}")

    def write(self, lane, offset, data):
        self.check_lane(lane)
        self.writes.append((self.write_cycle, 0x100 * (lane + 1) + offset, data))
        if self.write_cycle:
            self.write_cycle += WRITE_SPACING

    def configure(self, lane, setup, update=True):
        for offset, data in setup.registers():
            self.write(lane, offset, data)
        if update:
            self.write(lane, model.UPDATE, 1)

    def expect(self, lane, decisions, flags=None):
        """Frame-start decisions (S started, k skipped, - disabled) and the tensors' shortfall flags."""
        self.check_lane(lane)
        self.checks.append((lane, decisions, flags))

    def run(self):
        cycles = [cycle for cycle, _, _ in self.writes]
        if cycles != sorted(cycles):
            raise model.CaseError(f"{self.name}: writes out of cycle order")
        for cycle in cycles:
            if cycle == 0:
                continue
            for start in self.frame_starts:
                if abs(cycle - start) < WRITE_DISTANCE:
                    raise model.CaseError(f"{self.name}: write at cycle {cycle} is near the frame start at {start}")
        if self.cycle > CASE_CYCLES:
            raise model.CaseError(f"{self.name}: {self.cycle} stream cycles")
        self.result = model.run(self.writes, self.stream, self.policy, self.padded_frames)

        codes = {"started": "S", "skipped": "k", "disabled": "-"}
        for lane, decisions, flags in self.checks:
            state = self.result.lanes[lane]
            found = "".join(codes[kind] for _, kind in state.decisions)
            if found != decisions:
                raise model.CaseError(f"{self.name}: lane {lane} decisions {found}, meant {decisions}")
            found_flags = [tensor.flag for tensor in state.tensors]
            if flags is not None and found_flags != flags:
                raise model.CaseError(f"{self.name}: lane {lane} flags {found_flags}, meant {flags}")
        return self.result

    def files(self):
        result = self.result
        lanes = range(model.LANES)
        words = [result.words(k) for k in lanes]
        meta = [len(self.writes), self.cycle, model.LANES]
        meta += [len(words[k]) for k in lanes]
        meta += [result.status(k) for k in lanes]
        meta += [result.tensor_count(k) for k in lanes]
        meta.append(self.policy)

        files = {
            "README.txt": f"Generated by {COMMAND}. {self.summary}\n",
            "meta.hex": "".join(f"{word:08x}\n" for word in meta),
            "registers.hex": "".join(f"{cycle:08x}{address:03x}{data:08x}\n" for cycle, address, data in self.writes),
            "stream.hex": "".join(f"{word:013x}\n" for word in self.stream),
        }
        for k in lanes:
            lines = [f"{last << 72 | keep << 64 | data:019x}\n" for last, keep, data in words[k]]
            files[f"expect{k}.hex"] = "".join(lines) or "0\n"
        return files


# Cases


def workload():
    case = Case("workload", 1, "Both lanes on back-to-back frames with tvalid high in every cycle.")
    fast = normalizer(Setup(hratio=4, vratio=1, crop_y=2, columns=48, rows=32, out_w=47, out_h=31,
                            x_init=fixed(0.5), y_init=fixed(0.25)), (1.0, 2.0, 0.5))
    boxed = normalizer(Setup(hratio=6, vratio=2, crop_x=132, crop_y=4, columns=40, rows=17, out_w=39, out_h=16,
                             x_init=fixed(0.75), y_init=fixed(0.1)), (4.0, 1.0, 2.0))
    for lane, setup in enumerate((fast, boxed)):
        case.configure(lane, setup)

    for index in range(4):
        case.frame(picture(100 + index, 384, 40))
    for lane in range(model.LANES):
        case.expect(lane, "SSSS", [0] * 4)
    return case


def backtoback():
    case = Case("backtoback", 1, "Full-frame windows ending on the last beat, lane 1 disabled from frame 3 on.")
    coarse = normalizer(Setup(hratio=8, vratio=4, columns=24, rows=8, out_w=16, out_h=6,
                              x_step=fixed(1.5), y_step=5734), (1.0, 1.5, 2.0))
    fine = normalizer(Setup(hratio=6, vratio=2, columns=32, rows=16, out_w=32, out_h=16), (2.0, 1.0, 1.0))
    for lane, setup in enumerate((coarse, fine)):
        case.configure(lane, setup)

    for index in range(5):
        start = case.frame(picture(200 + index, 192, 32))
        if index == 2:
            case.at(start + 1000)
            case.configure(1, replace(fine, enable=0))
    case.expect(0, "SSSSS", [0] * 5)
    case.expect(1, "SSS--", [0] * 3)
    return case


def narrow():
    case = Case("narrow", 0, "Lines of two and three beats with one-column windows.")
    two_beat = Setup(hratio=4, columns=1, out_w=1, y_init=fixed(0.5))
    two_beat_setups = [
        (replace(two_beat, vratio=1, rows=32, out_h=31), replace(two_beat, vratio=2, rows=16, out_h=15)),
        (replace(two_beat, vratio=5, rows=6, out_h=5, crop_y=1),
         replace(two_beat, vratio=3, rows=10, out_h=9, crop_y=2)),
    ]
    three_beat = Setup(hratio=4, columns=1, out_w=1, vratio=1, rows=32, out_h=31, y_init=fixed(0.5))
    three_beat_setups = [
        (replace(three_beat, crop_x=0), replace(three_beat, crop_x=1)),
        (replace(three_beat, crop_x=2), replace(three_beat, crop_x=1, vratio=2, rows=16, out_h=15)),
    ]

    # lines of two beats
    for group, setups in enumerate(two_beat_setups):
        if group:
            case.gap(1000)
        for lane, setup in enumerate(setups):
            case.configure(lane, normalizer(setup, (1.0, 2.0, 4.0)))
        for index in range(3):
            case.frame(striped(300 + 3 * group + index, 4, 32))

    # lines of three beats
    for group, setups in enumerate(three_beat_setups):
        case.gap(1000)
        for lane, setup in enumerate(setups):
            case.configure(lane, normalizer(setup, (2.0, 1.0, 1.0)))
        for index in range(3):
            case.frame(striped(310 + 3 * group + index, 6, 32))

    for lane in range(model.LANES):
        case.expect(lane, "S" * 12, [0] * 12)
    return case


def extremes():
    case = Case("extremes", 0, "Ratio, size, position and normalizer limits.")

    # 1024-pixel lines, with fields written outside their ranges
    widest = normalizer(Setup(hratio=4, vratio=1, columns=256, rows=16, out_w=256, out_h=16), (1.0, 1.0, 1.0))
    widest = replace(widest, columns=511)
    tall = normalizer(Setup(hratio=16, vratio=16, columns=64, rows=1, out_w=60, out_h=1, x_step=4369), (4.0, 2.0, 1.0))
    tall = replace(tall, hratio=31, vratio=31)
    for lane, setup in enumerate((widest, tall)):
        case.configure(lane, setup)
    start = case.frame(picture(400, 1024, 16))

    # saturation on 128-pixel lines
    case.at(start + 200)
    both_ways = Setup(hratio=4, vratio=1, columns=32, rows=48, out_w=20, out_h=30, x_step=6349,
                      y_init=fixed(0.3), y_step=6554, offsets=(131_000, 131_072, 140_000), scales=(1, 2, 1),
                      shift=0)
    negative = Setup(hratio=5, vratio=16, columns=25, rows=3, out_w=7, out_h=2, x_step=fixed(3.5),
                     y_init=fixed(0.5), offsets=(0xFF_FFFF,) * 3, scales=(1023, 1, 512), shift=16)
    for lane, setup in enumerate((both_ways, negative)):
        case.configure(lane, setup)
    start = case.frame(picture(401, 128, 48))

    # ties and fractional positions on 256-pixel lines
    case.at(start + 200)
    ties = Setup(hratio=1, vratio=0, columns=64, rows=24, out_w=64, out_h=24, offsets=(256 * 510,) * 3,
                 scales=(1, 1, 3), shift=9)
    odd = normalizer(Setup(hratio=7, vratio=3, crop_x=2, columns=36, rows=8, out_w=30, out_h=7,
                           x_init=fixed(0.9), x_step=fixed(1.17), y_init=0xFFF, y_step=fixed(1.01)),
                     (1.0, 8.0, 0.25))
    for lane, setup in enumerate((ties, odd)):
        case.configure(lane, setup)
    start = case.frame(picture(402, 256, 24))

    # positive saturation and a step of integer part 0 on 256-pixel lines
    case.at(start + 200)
    positive = Setup(hratio=16, vratio=1, columns=8, rows=48, out_w=8, out_h=48, offsets=(0, 500_000, 1_000_000),
                     scales=(1023, 1, 3), shift=8)
    twelve = normalizer(Setup(hratio=12, vratio=6, crop_x=4, columns=21, rows=4, out_w=20, out_h=3,
                              x_init=0x0FF, y_step=fixed(1.4)), (3.0, 3.0, 3.0))
    twelve = replace(twelve, x_step=0x0001, y_step=fixed(0.4))
    for lane, setup in enumerate((positive, twelve)):
        case.configure(lane, setup)
    start = case.frame(picture(403, 256, 48))

    # one source column and a 1x1 output far out on 1024-pixel lines, lane 1 disabled
    case.at(start + 200)
    single = Setup(hratio=16, vratio=16, crop_x=1000, columns=0, rows=0, out_w=0, out_h=0,
                   offsets=(0, 0x80_0000, 0xFF_FFFF), scales=(1023, 1023, 1023), shift=31)
    case.configure(0, single)
    case.write(1, model.CONTROL, 0)
    case.write(1, model.UPDATE, 1)
    case.frame(picture(404, 1024, 16))

    case.expect(0, "SSSSS", [0] * 5)
    case.expect(1, "SSSS-", [0] * 4)
    return case


def shortfall():
    case = Case("shortfall", 0, "Short lines, a short frame and positions beyond the prescaled image.")

    # frame 0: a 40-pixel line and an 8-pixel line
    stale = normalizer(Setup(hratio=4, vratio=2, columns=4, rows=8, out_w=4, out_h=7,
                             y_init=fixed(0.5)), (1.0, 4.0, 1.0))
    cut = normalizer(Setup(hratio=4, vratio=1, crop_x=8, crop_y=2, columns=20, rows=20, out_w=15, out_h=20,
                           x_init=fixed(0.5), x_step=fixed(1.25)), (2.0, 2.0, 2.0))
    for lane, setup in enumerate((stale, cut)):
        case.configure(lane, setup)
    lines = picture(500, 128, 24)
    lines[5] = lines[5][:40]
    lines[6] = lines[6][:8]
    start = case.frame(lines)

    # frame 1: window below the frame, beyond in x
    case.at(start + 200)
    deep = normalizer(Setup(hratio=4, vratio=2, crop_y=8, columns=16, rows=12, out_w=12, out_h=10,
                            x_step=fixed(1.25), y_step=fixed(1.2)))
    wide = normalizer(Setup(hratio=4, vratio=1, crop_y=3, columns=16, rows=10, out_w=10, out_h=8,
                            x_init=fixed(2.0), x_step=fixed(2.0)), (1.0, 1.0, 1.0))
    case.configure(0, deep)
    case.configure(1, wide)
    start = case.frame(picture(501, 128, 24))

    # frame 2: lane 0 skipped, beyond in y
    case.at(start + 200)
    low = normalizer(Setup(hratio=8, vratio=2, crop_y=2, columns=12, rows=6, out_w=9, out_h=5,
                           x_step=fixed(1.25), y_init=fixed(1.0), y_step=fixed(1.5)), (1.0, 2.0, 3.0))
    case.configure(1, low)
    start = case.frame(picture(502, 128, 24))

    # frame 3: every lane complete
    case.at(start + 200)
    case.configure(0, replace(deep, rows=10, out_h=8, crop_y=2))
    case.configure(1, replace(low, out_h=3))
    case.frame(picture(503, 128, 24))

    case.expect(0, "SSkS", [model.SHORT_LINE, model.SHORT_FRAME, 0])
    case.expect(1, "SSSS", [model.SHORT_LINE, model.BEYOND, model.BEYOND, 0])
    return case


def skipgap():
    case = Case("skipgap", 0, "Frame starts soon after a shortfall of a tensor that owes no byte.")
    setup = Setup(crop_x=16, crop_y=1, hratio=11, vratio=1, columns=15, rows=1, out_w=2, out_h=1)
    case.configure(0, normalizer(setup, (1.0, 2.0, 1.0)))
    case.configure(1, normalizer(replace(setup, crop_x=18), (2.0, 1.0, 1.0)))

    # a short line after both output pixels, then a whole frame 0 to 48 cycles after its last beat
    for gap in range(49):
        lines = picture(1000 + gap, 200, 3)
        case.frame([line[:130] for line in lines[:2]])
        case.idle(gap)
        case.frame(picture(1100 + gap, 200, 3))

    # a short frame after both output pixels, a frame of 1 to 6 beats, then a whole frame at once
    for beats in range(1, 7):
        lines = picture(1200 + beats, 200, 2)
        case.frame([lines[0], lines[1][:100]], open_end=True)
        case.frame([picture(1300 + beats, 2 * beats, 1)[0]], open_end=True)
        case.frame(picture(1400 + beats, 200, 3))

    for lane in range(model.LANES):
        case.expect(lane, "SS" * 49 + "SkS" * 6, [model.SHORT_LINE, 0] * 49 + [model.SHORT_FRAME, 0] * 6)
    return case


# A window of pixels 16 (lane 1: 18) to 180 of line 1, whose two output pixels need pixels 16 to
# 37 (18 to 39), so a line 1 of 40 pixels delivers the whole tensor
SHORT_WINDOW = Setup(crop_x=16, crop_y=1, hratio=11, vratio=1, columns=15, rows=1, out_w=2, out_h=1,
                     offsets=(0x20000,) * 3, scales=(5,) * 3, shift=12)


def configure_short_window(case):
    case.configure(0, SHORT_WINDOW)
    case.configure(1, replace(SHORT_WINDOW, crop_x=18))


def shortgap():
    case = Case("shortgap", 0, "Frame starts while the last pixel of a tensor that a short line has ended is on its "
                "way to the packer, and a second token behind the first.")
    configure_short_window(case)
    decisions = ""
    flags = []

    # line 1 of 40 pixels ends one beat after lane 0's second output pixel, and lane 1's arrives on
    # its last beat; a whole frame follows 0 to 24 idle cycles after its last beat
    for gap in range(25):
        lines = picture(2000 + gap, 200, 2)
        case.frame([lines[0], lines[1][:40]])
        case.idle(gap)
        case.frame(picture(2100 + gap, 200, 3))
        decisions += "SS"
        flags += [model.SHORT_LINE, 0]

    # line 1 of 44 to 92 pixels in steps of 6, in shorter frames
    for length in range(44, 93, 6):
        for gap in range(0, 25, 3):
            lines = picture(3000 + 32 * length + gap, 200, 2)
            case.frame([lines[0][:40], lines[1][:length]])
            case.idle(gap)
            lines = picture(4000 + 32 * length + gap, 200, 2)
            case.frame([lines[0][:40], lines[1]])
            decisions += "SS"
            flags += [model.SHORT_LINE, 0]

    # the next tensor's short line 3 beats after its start, with the first tensor's token still on
    # its way; the frame after it comes within 32 beats of its start, and the one after that starts
    for gap in range(0, 13, 2):
        lines = picture(5000 + gap, 200, 2)
        case.frame([lines[0][:40], lines[1][:40]])
        case.idle(gap)
        lines = picture(5100 + gap, 200, 2)
        case.frame([lines[0][:2], lines[1][:4]])
        case.idle(100)
        for index in range(2):
            lines = picture(5200 + 2 * gap + index, 200, 2)
            case.frame([lines[0][:40], lines[1]])
        decisions += "SSkS"
        flags += [model.SHORT_LINE, model.SHORT_LINE, 0]

    for lane in range(model.LANES):
        case.expect(lane, decisions, flags)
    return case


def dropgap():
    case = Case("dropgap", 0, "A window that starts at the frame's first pixel, right after a short line of a tensor "
                "that owes no byte.")
    setup = Setup(hratio=4, vratio=1, columns=20, rows=1, out_w=2, out_h=1, offsets=(0x8000,) * 3, scales=(5,) * 3,
                  shift=10)
    case.configure(0, setup)
    case.configure(1, replace(setup, hratio=5, columns=16))
    for gap in range(9):
        case.frame([picture(7000 + gap, 64, 1)[0]])
        case.idle(gap)
        case.frame([picture(7100 + gap, 80, 1)[0]])
    for lane in range(model.LANES):
        case.expect(lane, "SS" * 9, [model.SHORT_LINE, 0] * 9)
    return case


def pairgap():
    case = Case("pairgap", 0, "A frame right after a short line of a tensor that owes no byte, for BIST over both "
                "tensors' tokens.")
    configure_short_window(case)
    case.frame(picture(6000, 200, 3))
    lines = picture(6001, 200, 2)
    case.frame([lines[0], lines[1][:40]])
    for index in range(3):
        case.frame(picture(6002 + index, 200, 3))
    for lane in range(model.LANES):
        case.expect(lane, "SSSSS", [0, model.SHORT_LINE, 0, 0, 0])
    return case


def frontgap():
    case = Case("frontgap", 0, "A frame right after a short line of a tensor that owes no byte, and a later frame "
                "after idle cycles, for BIST around the first frame's start. The output row lies halfway between "
                "lines 1 and 2, so a pixel whose row-buffer read BIST blocks has the wrong value.")
    window = normalizer(replace(SHORT_WINDOW, rows=2, y_init=fixed(0.5)))
    case.configure(0, window)
    case.configure(1, replace(window, crop_x=18))
    case.frame(picture(6100, 200, 3))
    decisions = "S"
    flags = [0]

    # line 2 of 40, 42 and 44 pixels, the next frame at once, and another 300 idle cycles later
    for group, length in enumerate((40, 42, 44)):
        lines = picture(6110 + group, 200, 3)
        case.frame([lines[0], lines[1], lines[2][:length]])
        case.frame(picture(6120 + group, 200, 3))
        case.idle(300)
        case.frame(picture(6130 + group, 200, 3))
        decisions += "SSS"
        flags += [model.SHORT_LINE, 0, 0]

    for lane in range(model.LANES):
        case.expect(lane, decisions, flags)
    return case


def tagwrap():
    case = Case("tagwrap", 0, "A column beyond the prescaled image in five frames back to back, so that tensors of "
                "every tag end in a beyond marker.")
    # the second output column lies beyond the 15 prescaled columns
    beyond = replace(SHORT_WINDOW, x_init=fixed(13.0), x_step=fixed(2.0))
    case.configure(0, beyond)
    case.configure(1, replace(beyond, crop_x=18))
    for index in range(5):
        case.frame(picture(8030 + index, 200, 3))
    for lane in range(model.LANES):
        case.expect(lane, "S" * 5, [model.BEYOND] * 5)
    return case


def slotgap():
    case = Case("slotgap", 0, "A tensor that owes every byte, whose token goes to lane control's second slot behind the "
                "previous tensor's and is still on its way when the next tensor starts.")
    configure_short_window(case)
    case.frame(picture(9000, 200, 3))
    decisions = "S"
    flags = [0]
    padded = []

    # Frame A: line 1 of 40 pixels, a short line after both output pixels, so A owes no byte and
    # its token is on its way for 20 cycles. Frame B follows at once: a line 0 of 8 to 14 pixels
    # and a line 1 of 20 pixels, which ends B's window before its first output pixel (pixels 16 to
    # 26) is complete, so B owes all 6 bytes. B's token is loaded while A's is on its way. Line 2
    # brings B to 32 to 36 beats, so frame N starts as soon as the 32-beat rule lets it, in the
    # last two groups up to 5 cycles before B's token leaves. B's token reaches the packer long before N's first pixel, which
    # comes with N's line 1, so B's one padding word is queued first: N starts while B owes
    # padding, and the model is told so (padded_frames). Frame D follows 300 idle cycles later.
    for group, (first, last) in enumerate(((8, 36), (8, 38), (12, 36), (12, 40), (14, 30), (14, 32))):
        lines = picture(9010 + group, 200, 2)
        case.frame([lines[0], lines[1][:40]])
        lines = picture(9020 + group, 200, 3)
        case.frame([lines[0][:first], lines[1][:20], lines[2][:last]])
        padded.append(len(case.frame_starts))
        case.frame(picture(9030 + group, 200, 3))
        case.idle(300)
        case.frame(picture(9040 + group, 200, 3))
        decisions += "SSSS"
        flags += [model.SHORT_LINE, model.SHORT_LINE, 0, 0]
    case.padded_frames = tuple(padded)

    for lane in range(model.LANES):
        case.expect(lane, decisions, flags)
    return case


def update():
    case = Case("update", 1, "Staging writes without update, updates between frames and the 32-beat rule.")
    base = Setup(hratio=4, vratio=2, crop_x=4, crop_y=2, columns=24, rows=6, out_w=16, out_h=5,
                 x_step=fixed(1.5), y_step=fixed(1.2))
    first = normalizer(base, (1.0, 1.0, 1.0))
    second = normalizer(replace(base, crop_x=20, out_w=12, x_init=fixed(0.5)), (2.0, 0.5, 1.0))
    discarded = normalizer(replace(base, hratio=5, out_w=20, x_step=fixed(1.1)), (3.0, 3.0, 3.0))
    newer = normalizer(replace(base, vratio=1, rows=12, out_h=10, y_init=fixed(0.75), y_step=UNIT), (1.0, 2.0, 4.0))
    other = normalizer(Setup(hratio=8, vratio=4, columns=14, rows=3, out_w=10, out_h=3, x_step=fixed(1.3),
                             y_step=fixed(1.0)), (1.0, 1.0, 2.0))
    case.configure(0, first)
    case.configure(1, other)

    # frame 0: a staging write without update
    start = case.frame(picture(600, 128, 16))
    case.at(start + 300)
    case.write(0, model.OFFSET_R, 0)
    case.write(1, model.SCALE, 0x3FF)

    # frame 1: update, then a staging write that must not reach the pending bank
    start = case.frame(picture(601, 128, 16))
    case.at(start + 200)
    case.configure(0, second)
    case.write(0, model.SHIFT, 0)

    case.frame(picture(602, 128, 16))
    case.frame(picture(603, 128, 16))

    # two updates before one frame start
    case.gap(800)
    case.configure(0, discarded)
    case.configure(0, newer)
    case.write(1, model.CONTROL, 0)
    case.write(1, model.UPDATE, 1)
    case.frame(picture(604, 128, 16))

    # frames of 31 and 32 beats, every write in the idle time between them
    tiny = Setup(hratio=4, columns=8, rows=1, out_w=4, out_h=1, x_step=fixed(2.0))
    after_skip = normalizer(replace(tiny, crop_x=4, x_init=fixed(0.5)), (1.0, 1.0, 1.0))
    at_distance = normalizer(replace(tiny, crop_x=16, out_w=3), (2.0, 2.0, 2.0))
    case.gap(700)
    case.configure(0, normalizer(tiny, (1.0, 1.0, 1.0)))
    case.configure(1, normalizer(replace(tiny, crop_x=8), (1.0, 3.0, 1.0)))
    case.frame(picture(605, 62, 1))
    case.gap(450)
    case.configure(0, after_skip)
    case.frame(picture(606, 64, 1))
    case.frame(picture(607, 64, 1))
    case.gap(450)
    case.configure(0, at_distance)
    case.frame(picture(608, 64, 1))
    case.idle(100)

    case.expect(0, "SSSSSSkSS", [0] * 8)
    case.expect(1, "SSSS-SkSS", [0] * 7)
    return case


def first():
    case = Case("first", 0, "Lane 0 enabled with update after reset, then a frame with idle cycles inside lines.")
    case.configure(0, normalizer(Setup(hratio=4, vratio=2, crop_x=16, crop_y=2, columns=24, rows=6, out_w=20,
                                       out_h=5, x_step=fixed(1.2), y_step=fixed(1.2)), (1.0, 2.0, 1.0)))

    # beats before the first frame start are ignored
    case.frame(picture(700, 40, 1), start=False)

    case.frame(picture(701, 128, 16))
    case.frame(picture(702, 128, 16), gaps=703)
    case.idle(200)
    case.expect(0, "SS", [0, 0])
    case.expect(1, "--", [])
    return case


def cancel():
    case = Case("cancel", 0, "Full-rate windows ending on the last beat of short back-to-back frames.")
    left = normalizer(Setup(hratio=4, vratio=1, columns=16, rows=8, out_w=16, out_h=8), (1.0, 2.0, 1.0))
    right = normalizer(Setup(hratio=4, vratio=1, crop_x=8, columns=14, rows=8, out_w=13, out_h=7,
                             x_init=fixed(0.25), y_init=fixed(0.5), y_step=fixed(1.0)), (2.0, 1.0, 0.5))
    for lane, setup in enumerate((left, right)):
        case.configure(lane, setup)

    for index in range(5):
        case.frame(picture(900 + index, 64, 8))
    for lane in range(model.LANES):
        case.expect(lane, "SSSSS", [0] * 5)
    return case


PAIR_A = (
    normalizer(Setup(hratio=4, vratio=2, crop_x=8, crop_y=2, columns=20, rows=6, out_w=10, out_h=4,
                     x_init=fixed(0.5), x_step=fixed(1.9), y_step=fixed(1.5)), (1.0, 1.0, 1.0)),
    normalizer(Setup(hratio=6, vratio=1, columns=14, rows=14, out_w=12, out_h=10, x_step=fixed(1.1),
                     y_init=fixed(0.7), y_step=fixed(1.25)), (2.0, 1.0, 0.5)),
)

PAIR_B = (
    normalizer(Setup(hratio=5, vratio=1, crop_x=6, crop_y=3, columns=16, rows=12, out_w=14, out_h=9,
                     x_step=fixed(1.05), y_init=fixed(0.25), y_step=fixed(1.2)), (3.0, 1.0, 1.0)),
    normalizer(Setup(hratio=4, vratio=4, crop_x=2, columns=22, rows=4, out_w=16, out_h=3, x_init=fixed(1.0),
                     x_step=fixed(1.3), y_step=fixed(1.5)), (1.0, 1.0, 2.0)),
)


def pair(name, setups):
    case = Case(name, 1, "Settings of one half of a settings switch on the stream that pair_a and pair_b share.")
    for lane, setup in enumerate(setups):
        case.configure(lane, setup)
    for index in range(5):
        case.frame(picture(800 + index, 96, 16))
    for lane in range(model.LANES):
        case.expect(lane, "SSSSS", [0] * 5)
    return case


def pair_a():
    return pair("pair_a", PAIR_A)


def pair_b():
    return pair("pair_b", PAIR_B)


def check_pair_mixtures():
    """Every mixture of pair_a and pair_b lanes must be free of overflow and shortfall too."""
    for choice in range(1 << model.LANES):
        setups = [(PAIR_B if choice >> lane & 1 else PAIR_A)[lane] for lane in range(model.LANES)]
        pair(f"pair mixture {choice}", setups).run()


BUILDERS = (workload, backtoback, narrow, extremes, shortfall, skipgap, shortgap, dropgap, pairgap, frontgap, tagwrap, slotgap, update, first, pair_a, pair_b, cancel)


# Output


def write_case(case, folder):
    folder.mkdir(parents=True, exist_ok=True)
    files = case.files()
    for path in folder.iterdir():
        if path.name not in files:
            path.unlink()
    for name, text in files.items():
        (folder / name).write_text(text)


def compare(generated, committed, complete):
    made = {folder.name for folder in generated.iterdir()}
    differences = []
    if complete:
        # Folders that the model did not write (flow_checks) carry no generator line
        ours = [folder for folder in committed.iterdir() if (folder / "README.txt").is_file()
                and (folder / "README.txt").read_text().startswith("Generated by python3 model/make_cases.py")]
        differences += [f"{folder.name}: not generated" for folder in ours if folder.name not in made]
    for folder in sorted(generated.iterdir()):
        target = committed / folder.name
        names = sorted(path.name for path in folder.iterdir())
        present = sorted(path.name for path in target.iterdir()) if target.is_dir() else []
        if names != present:
            differences.append(f"{folder.name}: files {present}, expected {names}")
            continue
        _, mismatch, errors = filecmp.cmpfiles(folder, target, names, shallow=False)
        differences += [f"{folder.name}/{name} differs" for name in mismatch + errors]
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="regenerate and compare with the committed cases")
    parser.add_argument("cases", nargs="*", help="case names (default: every case)")
    arguments = parser.parse_args()

    known = [builder.__name__ for builder in BUILDERS]
    unknown = [name for name in arguments.cases if name not in known]
    if unknown:
        parser.error(f"unknown cases {unknown}, known are {known}")
    builders = [builder for builder in BUILDERS if not arguments.cases or builder.__name__ in arguments.cases]
    complete = len(builders) == len(BUILDERS)

    cases = []
    for builder in builders:
        case = builder()
        case.run()
        cases.append(case)
        words = sum(len(case.result.words(k)) for k in range(model.LANES))
        print(f"{case.name:12s} {case.cycle:6d} cycles {len(case.writes):4d} writes {words:5d} words")
    if complete:
        total = sum(case.cycle for case in cases)
        if total > TOTAL_CYCLES:
            raise model.CaseError(f"{total} stream cycles in all cases")
        streams = {case.name: case.stream for case in cases}
        if streams["pair_a"] != streams["pair_b"]:
            raise model.CaseError("pair_a and pair_b do not share their stream")
        check_pair_mixtures()

    if not arguments.check:
        for case in cases:
            write_case(case, CASES / case.name)
        return 0

    with tempfile.TemporaryDirectory() as scratch:
        for case in cases:
            write_case(case, Path(scratch) / case.name)
        differences = compare(Path(scratch), CASES, complete) if CASES.is_dir() else ["no committed cases"]
    for line in differences:
        print(line)
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
