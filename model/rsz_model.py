"""Bit-exact reference model of Pompano-RSZ, one register write and one stream cycle at a time."""

LANES = 2
FIFO_DEPTH = 8
START_DISTANCE = 32
DRAIN_CYCLES = 4000

DONE = 1 << 0
SHORT_FRAME = 1 << 1
SHORT_LINE = 1 << 2
BEYOND = 1 << 3
OVERFLOW = 1 << 4
SKIPPED = 1 << 5
BIST_OVERLAP = 1 << 6

CONTROL = 0x00
CROP = 0x04
RATIO = 0x08
SOURCE = 0x0C
OUTPUT = 0x10
X_INIT = 0x14
X_STEP = 0x18
Y_INIT = 0x1C
Y_STEP = 0x20
OFFSET_R = 0x24
OFFSET_G = 0x28
OFFSET_B = 0x2C
SCALE = 0x30
SHIFT = 0x34
UPDATE = 0x38
STATUS = 0x3C
TENSORS = 0x40

SETTINGS_OFFSETS = tuple(range(CONTROL, SHIFT + 4, 4))

RESET_VALUES = {
    CONTROL: 0,
    CROP: 0,
    RATIO: 0x0104,
    SOURCE: 0x0001_0001,
    OUTPUT: 0x0001_0001,
    X_INIT: 0,
    X_STEP: 0x01000,
    Y_INIT: 0,
    Y_STEP: 0x001000,
    OFFSET_R: 0,
    OFFSET_G: 0,
    OFFSET_B: 0,
    SCALE: 0,
    SHIFT: 0,
}


class CaseError(Exception):
    """A case whose expected output the model cannot fix."""


# Modelling choices
#
# Where the block's behaviour is left open, the model takes the choice below, or refuses a
# case with CaseError where the choice would change the expected output.
#
# A column whose last pixel arrives on the beat that ends a short line is complete when
# the shortfall is detected, so its output pixel is delivered.
#
# Once a shortfall has ended a tensor's input the tensor no longer holds the front end.
# A later frame start neither makes it a short frame nor skips because of it, and no second
# shortfall is flagged for it.
#
# A tensor whose bytes are all delivered while its window is still open keeps the window
# until the window ends. A short line or a frame start before then flags it, and it owes no
# padding.
#
# The 32-beat rule counts accepted beats from the beat that started the previous tensor to
# the frame start beat, so 32 apart is allowed.
#
# A step written with an integer part of 0 keeps its fraction and gets integer part 1.


def refuse_late_beyond(tensor, flag):
    if flag == BEYOND and tensor.delivered == tensor.byte_count:
        raise CaseError(f"lane {tensor.lane} beyond after every byte of its tensor was delivered")


def starts_too_soon(previous_start_beat, beat):
    return previous_start_beat is not None and beat - previous_start_beat < START_DISTANCE


def stored_step(value, integer_shift):
    if value >> integer_shift == 0:
        value |= 1 << integer_shift
    return value


# Register fields


def clamp(value, low, high):
    return max(low, min(high, value))


def field(value, low_bit, width):
    return (value >> low_bit) & ((1 << width) - 1)


def store(offset, data):
    """The value a lane register holds after a write of data, with the field clamps."""
    data &= 0xFFFF_FFFF
    if offset == CONTROL:
        return data & 1
    if offset == CROP:
        return data & 0x0FFF_0FFF
    if offset == RATIO:
        hratio = clamp(field(data, 0, 5), 4, 16)
        vratio = clamp(field(data, 8, 5), 1, 16)
        return hratio | vratio << 8
    if offset in (SOURCE, OUTPUT):
        low = clamp(field(data, 0, 9), 1, 256)
        high = clamp(field(data, 16, 12), 1, 2048)
        return low | high << 16
    if offset == X_INIT:
        return data & 0xF_FFFF
    if offset == X_STEP:
        return stored_step(data & 0xF_FFFF, 12)
    if offset == Y_INIT:
        return data & 0x7F_FFFF
    if offset == Y_STEP:
        return stored_step(data & 0x7F_FFFF, 12)
    if offset in (OFFSET_R, OFFSET_G, OFFSET_B):
        return data & 0xFF_FFFF
    if offset == SCALE:
        return data & 0x3FFF_FFFF
    if offset == SHIFT:
        return data & 0x1F
    raise ValueError(f"offset {offset:#x} is not a settings register")


class Settings:
    def __init__(self, registers):
        self.enable = registers[CONTROL] & 1
        self.crop_x = field(registers[CROP], 0, 12)
        self.crop_y = field(registers[CROP], 16, 12)
        self.hratio = field(registers[RATIO], 0, 5)
        self.vratio = field(registers[RATIO], 8, 5)
        self.columns = field(registers[SOURCE], 0, 9)
        self.rows = field(registers[SOURCE], 16, 12)
        self.out_w = field(registers[OUTPUT], 0, 9)
        self.out_h = field(registers[OUTPUT], 16, 12)
        self.x_init = registers[X_INIT]
        self.x_step = registers[X_STEP]
        self.y_init = registers[Y_INIT]
        self.y_step = registers[Y_STEP]
        self.offsets = (registers[OFFSET_R], registers[OFFSET_G], registers[OFFSET_B])
        self.scales = tuple(field(registers[SCALE], 10 * k, 10) for k in range(3))
        self.shift = registers[SHIFT]


# Arithmetic


def sample(initial, step, index):
    """Source index and weight of output index, for a position with 12 fraction bits."""
    position = initial + index * step
    phase = (position >> 8) & 15
    source = (position >> 12) + (phase != 0)
    return source, phase if phase else 16


def blend(weight, current, previous):
    if weight == 16:
        return tuple(16 * value for value in current)
    return tuple(weight * a + (16 - weight) * b for a, b in zip(current, previous))


def round_shift(value, shift):
    """value / 2**shift rounded to the nearest integer, ties to even."""
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def normalize(value, offset, scale, shift):
    """Output byte (two's complement) of one channel."""
    quotient = round_shift((value - offset) * scale, shift)
    return clamp(quotient, -128, 127) & 0xFF


def pack(data):
    """64-bit words of a tensor as (tlast, tkeep, tdata)."""
    words = []
    for start in range(0, len(data), 8):
        chunk = data[start:start + 8]
        last = start + 8 >= len(data)
        words.append((int(last), (1 << len(chunk)) - 1, int.from_bytes(chunk, "little")))
    return words


def flag_name(flag):
    names = {SHORT_FRAME: "short_frame", SHORT_LINE: "short_line", BEYOND: "beyond"}
    return names[flag]


# Tensor


class Tensor:
    def __init__(self, lane, settings, cycle, frame):
        self.lane = lane
        self.settings = settings
        self.start_cycle = cycle
        self.frame = frame
        self.byte_count = settings.out_w * settings.out_h * 3
        self.data = bytearray()
        self.pixel_cycles = []
        self.flag = 0
        self.end_cycle = None
        self.open = True

        columns = settings.columns
        self.group_sums = [None] * columns
        self.row_sums = [None] * columns
        self.stored_row = None
        self.vertical = [None] * columns
        self.line_sum = None

        self.out_row = 0
        self.out_column = 0
        self.row_source, self.row_weight = sample(settings.y_init, settings.y_step, 0)
        self.column_source, self.column_weight = sample(settings.x_init, settings.x_step, 0)

    @property
    def delivered(self):
        return len(self.data)

    def beat(self, line, first_pixel, pixels, last, cycle):
        s = self.settings
        window_line = line - s.crop_y
        if window_line < 0 or window_line >= s.rows * s.vratio:
            return
        row = window_line // s.vratio
        group_line = window_line % s.vratio
        width = s.columns * s.hratio

        for k, pixel in enumerate(pixels):
            x = first_pixel + k - s.crop_x
            if x < 0 or x >= width:
                continue
            if x % s.hratio == 0:
                self.line_sum = pixel
            else:
                self.line_sum = tuple(a + b for a, b in zip(self.line_sum, pixel))
            if x % s.hratio == s.hratio - 1:
                self.column_done(row, group_line, x // s.hratio, cycle)
                if not self.open:
                    return

        if last and first_pixel + 1 - s.crop_x < width - 1:
            self.shortfall(SHORT_LINE, cycle)

    def column_done(self, row, group_line, column, cycle):
        s = self.settings
        if group_line == 0:
            self.group_sums[column] = self.line_sum
        else:
            self.group_sums[column] = tuple(a + b for a, b in zip(self.group_sums[column], self.line_sum))
        if group_line == s.vratio - 1:
            self.prescaled_done(row, column, self.group_sums[column], cycle)

    def prescaled_done(self, row, column, box_sum, cycle):
        s = self.settings
        self.row_sums[column] = box_sum

        # vertical and horizontal interpolation
        if self.out_row < s.out_h and row == self.row_source:
            below = self.stored_row[column] if self.row_weight < 16 else None
            self.vertical[column] = blend(self.row_weight, box_sum, below)
            if self.out_column < s.out_w and column == self.column_source:
                previous = self.vertical[column - 1] if column else None
                value = blend(self.column_weight, self.vertical[column], previous)
                self.emit(value, cycle)
                self.out_column += 1
                self.column_source, self.column_weight = sample(s.x_init, s.x_step, self.out_column)
                if self.out_column == s.out_w:
                    self.next_row()
            if column == s.columns - 1 and row == self.row_source:
                self.shortfall(BEYOND, cycle)
                return

        # row end and window end
        if column == s.columns - 1:
            self.stored_row = self.row_sums
            self.row_sums = [None] * s.columns
            if row == s.rows - 1:
                if self.out_row < s.out_h:
                    self.shortfall(BEYOND, cycle)
                else:
                    self.open = False

    def next_row(self):
        s = self.settings
        self.out_row += 1
        self.out_column = 0
        self.column_source, self.column_weight = sample(s.x_init, s.x_step, 0)
        self.row_source, self.row_weight = sample(s.y_init, s.y_step, self.out_row)

    def emit(self, value, cycle):
        s = self.settings
        for channel in range(3):
            self.data.append(normalize(value[channel], s.offsets[channel], s.scales[channel], s.shift))
        self.pixel_cycles.append(cycle)
        if self.delivered == self.byte_count:
            self.end_cycle = cycle

    def shortfall(self, flag, cycle):
        refuse_late_beyond(self, flag)
        self.flag = flag
        self.end_cycle = cycle
        self.open = False

    def padded(self):
        return bytes(self.data) + bytes(self.byte_count - self.delivered)

    def words(self):
        return pack(self.padded())

    def word_count(self):
        return (self.byte_count + 7) // 8

    def real_words(self):
        """Cycles at which the words made only of delivered bytes are complete."""
        cycles = []
        for index in range(self.delivered // 8):
            cycles.append(self.pixel_cycles[(8 * index + 7) // 3])
        if (self.flag == 0 or self.delivered == self.byte_count) and self.delivered % 8:
            cycles.append(self.pixel_cycles[-1])
        return cycles

    def padding_words(self):
        return self.word_count() - len(self.real_words())


# Lane


class Lane:
    def __init__(self, number, policy, padded_frames=()):
        self.number = number
        self.policy = policy
        # Frames whose start may come while padding is owed, because the case shows that the
        # padding ends before the frame's first item can reach the packer
        self.padded_frames = set(padded_frames)
        self.staging = dict(RESET_VALUES)
        self.pending = dict(RESET_VALUES)
        self.update_pending = True
        self.settings = Settings(RESET_VALUES)
        self.active = None
        self.tensors = []
        self.previous_start_beat = None
        self.padding_until = None
        self.status = 0
        self.decisions = []

    def write(self, offset, data):
        if offset in SETTINGS_OFFSETS:
            self.staging[offset] = store(offset, data)
        elif offset == UPDATE:
            if data & 1:
                self.pending = dict(self.staging)
                self.update_pending = True
        elif offset == STATUS:
            raise CaseError("a STATUS clear is not modelled")

    def frame_start(self, cycle, beat, frame):
        # owed padding
        if self.padding_until is not None and cycle < self.padding_until and frame not in self.padded_frames:
            raise CaseError(f"lane {self.number} frame start at cycle {cycle} while padding may still be owed")

        # previous window
        cut = self.active is not None
        if cut:
            self.active.shortfall(SHORT_FRAME, cycle)
            self.end_input(self.active)

        # settings copy
        recent = starts_too_soon(self.previous_start_beat, beat)
        if self.update_pending and not recent:
            self.settings = Settings(self.pending)
            self.update_pending = False

        # tensor start
        if not self.settings.enable:
            self.decisions.append((frame, "disabled"))
            return
        if cut or recent:
            self.status |= SKIPPED
            self.decisions.append((frame, "skipped"))
            return
        self.active = Tensor(self.number, self.settings, cycle, frame)
        self.tensors.append(self.active)
        self.previous_start_beat = beat
        self.decisions.append((frame, "started"))

    def beat(self, line, first_pixel, pixels, last, cycle):
        tensor = self.active
        if tensor is None:
            return
        tensor.beat(line, first_pixel, pixels, last, cycle)
        if not tensor.open:
            self.end_input(tensor)

    def end_input(self, tensor):
        self.active = None
        self.status |= tensor.flag
        if tensor.flag and tensor.padding_words():
            # Padding waits for room behind a full FIFO and gets one output turn in LANES, one
            # ready cycle in five under policy 1, so we allow that much and 64 cycles of pipeline.
            factor = LANES if self.policy == 0 else 5 * LANES
            self.padding_until = tensor.end_cycle + (tensor.padding_words() + FIFO_DEPTH) * factor + 64

    def finish(self):
        if self.active is not None:
            frame = self.active.frame
            raise CaseError(f"lane {self.number} tensor of frame {frame} still open at the end of the stream")
        if self.tensors:
            self.status |= DONE

    def words(self):
        return [word for tensor in self.tensors for word in tensor.words()]


# Stream and registers


def beat_fields(word):
    valid = (word >> 50) & 1
    user = (word >> 49) & 1
    last = (word >> 48) & 1
    data = word & ((1 << 48) - 1)
    pixels = []
    for k in range(2):
        pixel = (data >> (24 * k)) & 0xFF_FFFF
        pixels.append((pixel & 0xFF, (pixel >> 8) & 0xFF, pixel >> 16))
    return valid, user, last, pixels


class Result:
    def __init__(self, lanes):
        self.lanes = lanes

    def words(self, lane):
        return self.lanes[lane].words()

    def status(self, lane):
        return self.lanes[lane].status

    def tensor_count(self, lane):
        return len(self.lanes[lane].tensors)


def run(writes, stream, policy, padded_frames=()):
    """Play register writes (cycle, address, data) and stream words against the model."""
    if policy not in (0, 1):
        raise ValueError(f"DMA policy {policy}")
    lanes = [Lane(k, policy, padded_frames) for k in range(LANES)]
    pending_writes = sorted(writes, key=lambda write: write[0])
    next_write = 0
    frame = -1
    line = 0
    pixel = 0
    beat_index = 0

    for cycle, word in enumerate(stream):
        while next_write < len(pending_writes) and pending_writes[next_write][0] <= cycle:
            _, address, data = pending_writes[next_write]
            apply_write(lanes, address, data)
            next_write += 1

        valid, user, last, pixels = beat_fields(word)
        if not valid:
            continue
        if user:
            frame += 1
            line = 0
            pixel = 0
            for lane in lanes:
                lane.frame_start(cycle, beat_index, frame)
        if frame >= 0:
            if line > 2047 or pixel > 2046:
                raise CaseError(f"frame {frame} is larger than 2048 x 2048")
            for lane in lanes:
                lane.beat(line, pixel, pixels, last, cycle)
            pixel += 2
            if last:
                line += 1
                pixel = 0
        beat_index += 1

    for lane in lanes:
        lane.finish()
    check_delivery(lanes, policy, len(stream))
    return Result(lanes)


def apply_write(lanes, address, data):
    lane = (address >> 8) - 1
    if 0 <= lane < LANES:
        lanes[lane].write(address & 0xFF, data)


# Overflow estimate


def check_delivery(lanes, policy, stream_cycles):
    """Refuse a case in which a lane FIFO could overflow or fail to drain.

    A real word enters its lane FIFO when its last pixel is complete and padding enters one
    word a cycle while there is room. Under policy 1 we take the DMA to be ready one cycle in
    five, at each of the five phases. A real word may find at most 5 words ahead of it, which
    leaves two FIFO entries for pipeline latency and the arbiter's phase."""
    real = [[] for _ in lanes]
    padding = [[] for _ in lanes]
    total = 0
    for lane in lanes:
        for tensor in lane.tensors:
            real[lane.number].extend(tensor.real_words())
            if tensor.padding_words():
                padding[lane.number].append((tensor.end_cycle, tensor.padding_words()))
            total += tensor.word_count()
    if total == 0:
        return
    limit = stream_cycles + DRAIN_CYCLES + 2 * total
    phases = [None] if policy == 0 else range(5)

    for phase in phases:
        occupancy = [0] * len(lanes)
        owed = [0] * len(lanes)
        next_real = [0] * len(lanes)
        next_padding = [0] * len(lanes)
        pointer = 0
        remaining = total
        cycle = 0
        while remaining:
            if cycle > limit:
                raise CaseError(f"lane words not drained {DRAIN_CYCLES} cycles after the stream")
            for k in range(len(lanes)):
                while next_padding[k] < len(padding[k]) and padding[k][next_padding[k]][0] <= cycle:
                    owed[k] += padding[k][next_padding[k]][1]
                    next_padding[k] += 1
                while next_real[k] < len(real[k]) and real[k][next_real[k]] <= cycle:
                    if occupancy[k] > FIFO_DEPTH - 3:
                        raise CaseError(f"lane {k} FIFO could overflow at cycle {cycle} under DMA policy {policy}")
                    occupancy[k] += 1
                    next_real[k] += 1
                if owed[k] and occupancy[k] < FIFO_DEPTH:
                    owed[k] -= 1
                    occupancy[k] += 1
            if phase is None or cycle % 5 == phase:
                for step in range(len(lanes)):
                    k = (pointer + step) % len(lanes)
                    if occupancy[k]:
                        occupancy[k] -= 1
                        remaining -= 1
                        pointer = k + 1
                        break
            cycle += 1
