from dataclasses import dataclass, field

import numpy as np

WIDTH = 768
BEATS_PER_LINE = 128
PIXELS_PER_BEAT = 6
BLOCKS_PER_BAND = WIDTH // 8
TAPS = 25
RANGE_ENTRIES = 64
PIXEL_MAX = 1023

# Offsets in the order of the tie-break: smaller |dx| + |dy| first, then raster order of (dy, dx)
OFFSETS = sorted(((dx, dy) for dy in range(-2, 3) for dx in range(-2, 3)),
                 key=lambda offset: (abs(offset[0]) + abs(offset[1]), offset[1], offset[0]))


# TABLES

@dataclass
class Tables:
    stripe_lines: int = 16
    range_shift: int = 0
    shadow_thr: int = 0
    specular_thr: int = 1023
    spatial: list = field(default_factory=lambda: [0] * TAPS)
    range_table: list = field(default_factory=lambda: [0] * RANGE_ENTRIES)

    def copy(self):
        return Tables(self.stripe_lines, self.range_shift, self.shadow_thr, self.specular_thr,
                      list(self.spatial), list(self.range_table))

    def register_words(self):
        """Register values in the order STRIPE_LINES, RANGE_SHIFT, SHADOW_THR, SPECULAR_THR,
        SPATIAL[0..24], RANGE[0..63]."""
        return ([self.stripe_lines, self.range_shift, self.shadow_thr, self.specular_thr]
                + list(self.spatial) + list(self.range_table))


def taken_copy(working, registers):
    """Working copy after a copy of the registers; STRIPE_LINES = 0 is refused."""
    result = registers.copy()
    if registers.stripe_lines == 0:
        result.stripe_lines = working.stripe_lines
    return result


# FUNCTION

def clamp_rows(rows, height):
    return np.clip(rows, 0, height - 1)


def clamp_columns(columns):
    return np.clip(columns, 0, WIDTH - 1)


def block_vectors(ambient, flash):
    """Vector (dx, dy) of every 8x8 block, as arrays of shape (bands, 96)."""
    height = ambient.shape[0]
    bands = (height + 7) // 8
    ambient_rows = clamp_rows(np.arange(bands * 8), height)
    ambient_block = ambient[ambient_rows].astype(np.int32)
    columns = np.arange(WIDTH)
    sads = np.empty((len(OFFSETS), bands, BLOCKS_PER_BAND), dtype=np.int32)
    for index, (dx, dy) in enumerate(OFFSETS):
        flash_rows = clamp_rows(ambient_rows + dy, height)
        flash_columns = clamp_columns(columns + dx)
        shifted = flash[flash_rows][:, flash_columns].astype(np.int32)
        difference = np.abs(ambient_block - shifted)
        sads[index] = difference.reshape(bands, 8, BLOCKS_PER_BAND, 8).sum(axis=(1, 3))
    best = np.argmin(sads, axis=0)
    offsets = np.array(OFFSETS)
    return offsets[best, 0], offsets[best, 1]


def filter_stripe(ambient, flash, tables, statistics=None):
    """Output stripe for ambient and flash stripes of shape (H, 768)."""
    ambient = np.asarray(ambient, dtype=np.int64)
    flash = np.asarray(flash, dtype=np.int64)
    height = ambient.shape[0]
    vector_dx, vector_dy = block_vectors(ambient, flash)

    rows = np.arange(height)[:, None]
    columns = np.arange(WIDTH)[None, :]
    pixel_dx = np.repeat(np.repeat(vector_dx, 8, axis=0), 8, axis=1)[:height]
    pixel_dy = np.repeat(np.repeat(vector_dy, 8, axis=0), 8, axis=1)[:height]
    flash_centre_rows = clamp_rows(rows + pixel_dy, height)
    flash_centre_columns = clamp_columns(columns + pixel_dx)

    spatial = np.array(tables.spatial, dtype=np.int64)
    range_table = np.array(tables.range_table, dtype=np.int64)

    ambient_taps = []
    flash_taps = []
    for i in range(-2, 3):
        for j in range(-2, 3):
            ambient_taps.append(ambient[clamp_rows(rows + i, height), clamp_columns(columns + j)])
            flash_taps.append(flash[clamp_rows(flash_centre_rows + i, height),
                                    clamp_columns(flash_centre_columns + j)])
    ambient_centre = ambient_taps[12]
    flash_centre = flash_taps[12]

    sum_w = np.zeros((height, WIDTH), dtype=np.int64)
    sum_a = np.zeros((height, WIDTH), dtype=np.int64)
    sum_f = np.zeros((height, WIDTH), dtype=np.int64)
    for tap in range(TAPS):
        difference = np.abs(flash_taps[tap] - flash_centre)
        index = np.minimum(difference >> tables.range_shift, RANGE_ENTRIES - 1)
        weight = (spatial[tap] * range_table[index]) >> 9
        sum_w += weight
        sum_a += weight * ambient_taps[tap]
        sum_f += weight * flash_taps[tap]

    shadow = (flash_centre - ambient_centre) < tables.shadow_thr
    specular = flash_centre > tables.specular_thr
    fallback = shadow | specular | (sum_f == 0)
    plain = sum_a // np.maximum(sum_w, 1)
    ratio = np.minimum(PIXEL_MAX, (flash_centre * sum_a) // np.maximum(sum_f, 1))
    output = np.where(sum_w == 0, ambient_centre, np.where(fallback, plain, ratio))

    if statistics is not None:
        weighted = sum_w != 0
        normal = weighted & ~fallback
        counts = {
            "weight_zero": int(np.sum(~weighted)),
            "shadow": int(np.sum(weighted & shadow)),
            "specular": int(np.sum(weighted & specular & ~shadow)),
            "flash_sum_zero": int(np.sum(weighted & (sum_f == 0) & ~shadow & ~specular)),
            "ratio": int(np.sum(normal & (flash_centre * sum_a // np.maximum(sum_f, 1) <= PIXEL_MAX))),
            "saturated": int(np.sum(normal & (flash_centre * sum_a // np.maximum(sum_f, 1) > PIXEL_MAX))),
        }
        for key, value in counts.items():
            statistics[key] = statistics.get(key, 0) + value
        statistics["vectors"] = (vector_dx, vector_dy)
    return output


# BEATS

@dataclass
class Beat:
    data: int
    last: int = 0
    user: int = 0

    def word(self):
        return (self.user << 65) | (self.last << 64) | self.data


def pack_pixels(pixels):
    word = 0
    for k, pixel in enumerate(pixels):
        word |= int(pixel) << (10 * k)
    return word


def unpack_pixels(word):
    return [(word >> (10 * k)) & PIXEL_MAX for k in range(PIXELS_PER_BEAT)]


def frame_beats(frame, high_bits=None):
    """Stream beats of a stripe; high_bits fills tdata[63:60], which the inputs ignore."""
    beats = []
    height = frame.shape[0]
    for row in range(height):
        for beat in range(BEATS_PER_LINE):
            data = pack_pixels(frame[row, 6 * beat:6 * beat + 6])
            if high_bits is not None:
                data |= int(high_bits[row, beat]) << 60
            beats.append(Beat(data, int(beat == BEATS_PER_LINE - 1), int(row == 0 and beat == 0)))
    return beats


# STREAM LEVEL

@dataclass
class OutputStripe:
    kind: str                  # complete, broken or abandoned
    height: int
    lines: np.ndarray          # expected output lines that may appear
    tables: Tables
    least_lines: int = 0       # broken: lines that must appear
    statistics: dict = field(default_factory=dict)

    def beats(self):
        result = []
        for row in range(self.lines.shape[0]):
            for beat in range(BEATS_PER_LINE):
                data = pack_pixels(self.lines[row, 6 * beat:6 * beat + 6])
                result.append(Beat(data, int(beat == BEATS_PER_LINE - 1), int(row == 0 and beat == 0)))
        return result


class StreamModel:
    """Joins the two inputs, checks framing and forms the output stripes in stream order."""

    def __init__(self):
        self.registers = Tables()
        self.working = Tables()
        self.commit = False
        self.copy_valid = False
        self.ambient_queue = []
        self.flash_queue = []
        self.disarmed = False
        self.current = None
        self.stripes = []
        self.frame_errors = 0

    # Register side

    def program(self, tables, commit):
        self.registers = tables.copy()
        if commit:
            self.commit = True
        self._run()

    def fabric_reset(self):
        self.registers = Tables()
        self.commit = False

    def core_reset(self, abandon):
        """A core reset drops the stripe in progress and the rest of the current segment, and
        leaves the input disarmed with the working copy at its reset values."""
        if abandon:
            if self.current is not None:
                self._close_current("abandoned")
            elif self.stripes:
                self.stripes[-1].kind = "abandoned"
        else:
            assert self.current is None, "core reset in a stripe that the step does not abandon"
        self.current = None
        self.ambient_queue = []
        self.flash_queue = []
        self.disarmed = True
        self.working = Tables()
        self.copy_valid = False

    def rearm(self, commit):
        """Driver recovery with both streams stopped: ENABLE cleared, the input re-armed, then
        COMMIT if asked for and ENABLE set."""
        assert self.current is None, "re-arm during a stripe"
        self.ambient_queue = []
        self.flash_queue = []
        self.disarmed = False
        if commit:
            self.commit = True

    # Stream side

    def segment(self, ambient_beats, flash_beats):
        self.ambient_queue.extend(ambient_beats)
        self.flash_queue.extend(flash_beats)
        self._run()

    def _run(self):
        while True:
            if self.disarmed:
                self.ambient_queue = []
                self.flash_queue = []
                return
            if not self.ambient_queue or not self.flash_queue:
                return
            ambient, flash = self.ambient_queue[0], self.flash_queue[0]
            if self.current is None:
                good = ambient.user and flash.user and not ambient.last and not flash.last
                if good and not (self.commit or self.copy_valid):
                    return
            else:
                row, beat = self.current["position"]
                expected_last = int(beat == BEATS_PER_LINE - 1)
                good = (not ambient.user and not flash.user
                        and ambient.last == expected_last and flash.last == expected_last)
            if not good:
                self._error()
                continue
            if self.current is None:
                self._start()
            self.ambient_queue.pop(0)
            self.flash_queue.pop(0)
            self._write(ambient, flash)

    def _start(self):
        if self.commit:
            self.working = taken_copy(self.working, self.registers)
            self.commit = False
            self.copy_valid = True
        height = self.working.stripe_lines
        self.current = {
            "tables": self.working.copy(),
            "height": height,
            "ambient": np.zeros((height, WIDTH), dtype=np.int64),
            "flash": np.zeros((height, WIDTH), dtype=np.int64),
            "position": (0, 0),
        }

    def _write(self, ambient, flash):
        current = self.current
        row, beat = current["position"]
        current["ambient"][row, 6 * beat:6 * beat + 6] = unpack_pixels(ambient.data)
        current["flash"][row, 6 * beat:6 * beat + 6] = unpack_pixels(flash.data)
        beat += 1
        if beat == BEATS_PER_LINE:
            row, beat = row + 1, 0
        current["position"] = (row, beat)
        if row == current["height"]:
            self._close_current("complete")

    def _error(self):
        self.frame_errors += 1
        if self.current is not None:
            self._close_current("broken")
        self.disarmed = True

    def _close_current(self, kind):
        current = self.current
        self.current = None
        height = current["height"]
        statistics = {}
        least = 0
        if kind == "complete":
            output = filter_stripe(current["ambient"], current["flash"], current["tables"], statistics)
        else:
            # Lines that can still appear read only complete rows, none of them clamped at the
            # bottom, so the rows that arrived are filtered as a stripe of their own.
            lines, least = broken_line_limits(current["position"], height)
            if kind == "abandoned":
                least = 0
            rows = current["position"][0]
            output = np.zeros((0, WIDTH), dtype=np.int64)
            if lines > 0:
                output = filter_stripe(current["ambient"][:rows], current["flash"][:rows], current["tables"],
                                       statistics)[:lines]
        self.stripes.append(OutputStripe(kind, height, output, current["tables"], least, statistics))


def broken_line_limits(position, height):
    """Output lines of a stripe broken at the failing pair's position: at most the lines whose
    input rows and band were complete, and at least those that the write interlock had let start."""
    row, beat = position
    complete_rows = row
    most = 0
    for y in range(height):
        needed = max(min(y + 2, height - 1), min(y + 4, height - 1), min(8 * (y // 8) + 9, height - 1))
        if needed >= complete_rows:
            break
        most = y + 1
    last_row = row if beat > 0 else row - 1
    least = max(0, last_row - 11)
    return most, min(least, most)
