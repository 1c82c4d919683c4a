"""Reference model of the Huacho-RIE rotation and imposition engine."""

from dataclasses import dataclass, field

MERGE_SOURCES = 3
GROUPS = 256
CLOSE_STEPS = 5
RUN_MAX = 1023
MAX_WIDTH = 2048
DIRECTORY_WORDS = GROUPS // 4

PACKBITS = 0
RUNLENGTH = 1

TYPE_ROTATION = 1
TYPE_MERGE = 2

TO_SHEET = 0
TO_DRAM = 1

LOST = "lost"
FAILED = "failed"

# Reset events after the first in meta.hex: their count, then these fields each
EVENT_BASE = 11
EVENT_FIELDS = 7
CORE_RESET = 1
FABRIC_RESET = 2
BOTH_RESETS = 3


class ModelError(Exception):
    pass


@dataclass(frozen=True)
class Beat:
    data: int
    keep: int = 0xFF
    last: bool = False
    user: bool = False

    def bytes(self):
        return [self.data >> (8 * k) & 0xFF for k in range(8) if self.keep >> k & 1]


# Pixel bytes

def pack_pixels(pixels):
    out = bytearray((len(pixels) + 3) // 4)
    for column, level in enumerate(pixels):
        out[column // 4] |= level << (6 - 2 * (column % 4))
    return list(out)


def unpack_pixels(data, width):
    return [data[c // 4] >> (6 - 2 * (c % 4)) & 3 for c in range(width)]


# Input encoders

def packbits_encode(data, rng=None):
    """PackBits packets for one row. With rng, unusual but valid packets are mixed in."""
    out = []
    i = 0
    n = len(data)
    while i < n:
        if rng is not None and rng.random() < 0.08:
            out.append(128)
        run = 1
        while i + run < n and run < 128 and data[i + run] == data[i]:
            run += 1
        as_literal = rng is not None and rng.random() < 0.12
        if run >= 2 and not as_literal:
            if rng is not None and 2 < run < 128 and rng.random() < 0.25:
                run = rng.randint(2, run)
            out += [257 - run, data[i]]
            i += run
            continue
        limit = 128
        if rng is not None:
            limit = 1 if rng.random() < 0.3 else rng.randint(1, 128)
        literal = [data[i]]
        j = i + 1
        while j < n and len(literal) < limit and not (j + 1 < n and data[j] == data[j + 1]):
            literal.append(data[j])
            j += 1
        out += [len(literal) - 1] + literal
        i = j
    return out


def runlength_encode(pixels, rng=None):
    """Run-length tokens for one row. With rng, some runs are split into shorter tokens."""
    out = []
    i = 0
    n = len(pixels)
    while i < n:
        run = 1
        while i + run < n and run < 64 and pixels[i + run] == pixels[i]:
            run += 1
        if rng is not None and run > 1 and rng.random() < 0.15:
            run = rng.randint(1, run)
        out.append(pixels[i] << 6 | (run - 1))
        i += run
    return out


def encode_band(rows, coding, rng=None, single=False):
    """With single, every pixel is its own run-length token, one input beat a pixel word."""
    data = []
    for row in rows:
        if single and coding == RUNLENGTH:
            data += [pixel << 6 for pixel in row]
        elif coding == PACKBITS:
            data += packbits_encode(pack_pixels(row), rng)
        else:
            data += runlength_encode(row, rng)
    return data


def data_beats(data, rng=None, last=True):
    """Band bytes to data beats. With rng, a few beats in the middle carry fewer bytes."""
    beats = []
    i = 0
    while i < len(data):
        take = 8
        if rng is not None and rng.random() < 0.04:
            take = rng.randint(1, 7)
        chunk = data[i:i + take]
        i += len(chunk)
        beats.append(Beat(int.from_bytes(bytes(chunk), "little"), (1 << len(chunk)) - 1,
                          last and i >= len(data)))
    return beats


# Configuration packets

def _put(value, low, width, name):
    if not 0 <= value < 1 << width:
        raise ModelError(f"{name} = {value} does not fit in {width} bits")
    return value << low


def _aligned(value, multiple, name):
    if value % multiple:
        raise ModelError(f"{name} = {value:#x} is not a multiple of {multiple}")
    return value


def config_beats(words):
    return [Beat(word, 0xFF, k == len(words) - 1, True) for k, word in enumerate(words)]


def tile_packet(job_id, coding, width, height, seg_base, seg_stride, dir_addr, status_addr,
                band_index):
    _aligned(seg_base, 32, "segment base")
    _aligned(seg_stride, 32, "segment stride")
    _aligned(dir_addr, 32, "directory address")
    _aligned(status_addr, 8, "status address")
    return config_beats([
        TYPE_ROTATION | _put(job_id, 8, 8, "job id") | _put(coding, 16, 1, "coding")
        | _put(width - 1, 32, 11, "width - 1") | _put(height - 1, 48, 12, "height - 1"),
        _put(seg_base, 0, 32, "segment base") | _put(seg_stride, 32, 32, "segment stride"),
        _put(dir_addr, 0, 32, "directory") | _put(status_addr, 32, 32, "status address"),
        _put(band_index, 0, 12, "band index"),
    ])


@dataclass
class Source:
    seg_base: int
    dir_addr: int
    seg_stride: int
    band_stride: int
    offset: int
    first: int
    width: int
    bands: int = 1
    intermediate: bool = False


def merge_packet(job_id, lines, length, sources, status_addr, destination=TO_SHEET,
                 inter_base=0, inter_stride=0, inter_dir=0):
    _aligned(inter_base, 32, "intermediate base")
    _aligned(inter_stride, 32, "intermediate stride")
    _aligned(inter_dir, 32, "intermediate directory")
    _aligned(status_addr, 8, "status address")
    words = [
        TYPE_MERGE | _put(job_id, 8, 8, "job id") | _put(len(sources), 16, 3, "sources")
        | _put(destination, 20, 1, "destination") | _put(lines - 1, 32, 12, "lines - 1")
        | _put(length - 1, 48, 16, "length - 1"),
        _put(inter_base, 0, 32, "intermediate base") | _put(inter_stride, 32, 32, "stride"),
        _put(inter_dir, 0, 32, "intermediate directory") | _put(status_addr, 32, 32, "status"),
    ]
    for s in sources:
        words += [
            _put(s.seg_base, 0, 32, "segment base") | _put(s.dir_addr, 32, 32, "directory"),
            _put(s.seg_stride, 0, 32, "segment stride") | _put(s.band_stride, 32, 32, "band stride"),
            _put(s.offset, 0, 16, "offset") | _put(s.first, 16, 16, "first line")
            | _put(s.width - 1, 32, 11, "width - 1") | _put(s.bands - 1, 48, 8, "bands - 1")
            | _put(int(s.intermediate), 56, 1, "intermediate"),
        ]
    return config_beats(words)


# Column codes

def run_code(level, length, lane):
    return level << 14 | lane << 11 | length


def literal_code(pixels, lane):
    code = pixels[0] << 14 | lane << 11 | 1 << 10
    for k in range(2, 7):
        code |= pixels[k - 1] << (2 * k - 4)
    return code


def code_is_empty(code):
    return code >> 10 & 1 == 0 and code & 0x3FF == 0


def code_lane(code):
    return code >> 11 & 7


def code_pixels(code):
    if code >> 10 & 1:
        return [code >> 14] + [code >> (2 * k - 4) & 3 for k in range(2, 7)]
    return [code >> 14] * (code & 0x3FF)


class ColumnCoder:
    """The per-column state machine: collect with up to five pixels, or run."""

    def __init__(self, lane):
        self.lane = lane
        self.running = False
        self.pixels = []
        self.level = 0
        self.length = 0

    def push(self, pixel):
        if not self.running:
            self.pixels.append(pixel)
            if len(self.pixels) < 6:
                return None
            held = self.pixels
            self.pixels = []
            if all(p == held[0] for p in held):
                self.running = True
                self.level = held[0]
                self.length = 6
                return None
            return literal_code(held, self.lane)
        if pixel == self.level and self.length < RUN_MAX:
            self.length += 1
            return None
        code = run_code(self.level, self.length, self.lane)
        self.running = False
        self.pixels = [pixel]
        return code

    def close_step(self):
        if self.running:
            self.running = False
            return run_code(self.level, self.length, self.lane)
        if not self.pixels:
            return None
        count = 1
        while count < len(self.pixels) and self.pixels[count] == self.pixels[0]:
            count += 1
        code = run_code(self.pixels[0], count, self.lane)
        self.pixels = self.pixels[count:]
        return code


def group_codes(rows, group, width):
    """Codes of one group in segment order: rows, lanes 0 to 7, then the close steps."""
    lanes = [lane for lane in range(8) if 8 * group + lane < width]
    coders = {lane: ColumnCoder(lane) for lane in lanes}
    codes = []
    for row in rows:
        for lane in lanes:
            code = coders[lane].push(row[8 * group + lane])
            if code is not None:
                codes.append(code)
    for _ in range(CLOSE_STEPS):
        for lane in lanes:
            code = coders[lane].close_step()
            if code is not None:
                codes.append(code)
    for lane in lanes:
        if coders[lane].running or coders[lane].pixels:
            raise ModelError("column state not empty after the close steps")
    return codes


def pack_codes(codes):
    words = []
    for k in range(0, len(codes), 4):
        word = 0
        for slot, code in enumerate(codes[k:k + 4]):
            word |= code << (16 * slot)
        words.append(word)
    return words


def line_codes(runs):
    """Intermediate line coding: maximal runs, split at 1,023 pixels, lane 0."""
    codes = []
    for level, length in runs:
        while length:
            piece = min(length, RUN_MAX)
            codes.append(run_code(level, piece, 0))
            length -= piece
    return codes


# Sheet coding

def sheet_packbits(data):
    out = []
    i = 0
    n = len(data)
    while i < n:
        if i + 1 < n and data[i + 1] == data[i]:
            run = 2
            while i + run < n and run < 128 and data[i + run] == data[i]:
                run += 1
            out += [257 - run, data[i]]
            i += run
            continue
        literal = [data[i]]
        j = i + 1
        while j < n and len(literal) < 8 and not (j + 1 < n and data[j] == data[j + 1]):
            literal.append(data[j])
            j += 1
        out += [len(literal) - 1] + literal
        i = j
    return out


def packbits_decode(data):
    out = []
    i = 0
    while i < len(data):
        header = data[i]
        i += 1
        if header < 128:
            out += data[i:i + header + 1]
            i += header + 1
        elif header > 128:
            out += [data[i]] * (257 - header)
            i += 1
    return out


def line_beats(coded):
    beats = []
    for k in range(0, len(coded), 8):
        chunk = coded[k:k + 8]
        beats.append(Beat(int.from_bytes(bytes(chunk), "little"), (1 << len(chunk)) - 1,
                          k + 8 >= len(coded)))
    return beats


def sheet_lines(beats, length):
    """Decodes sheet output beats back into lines of pixels."""
    lines = []
    coded = []
    for beat in beats:
        coded += beat.bytes()
        if beat.last:
            data = packbits_decode(coded)
            if len(data) != (length + 3) // 4:
                raise ModelError(f"sheet line decodes to {len(data)} bytes")
            lines.append(unpack_pixels(data, length))
            coded = []
    if coded:
        raise ModelError("sheet output ends inside a line")
    return lines


# Band decoder

class BandDecoder:
    """Turns band bytes into rows of pixels and keeps the input and framing error flags."""

    def __init__(self, width, height, coding):
        self.width = width
        self.height = height
        self.coding = coding
        self.row_bytes = (width + 3) // 4
        self.rows = []
        self.row = []
        self.literal_left = 0
        self.repeat_next = 0
        self.input_error = False
        self.framing_error = False

    @property
    def complete(self):
        return len(self.rows) == self.height

    def _end_row(self):
        if self.coding == PACKBITS:
            self.rows.append(unpack_pixels(self.row, self.width))
        else:
            self.rows.append(self.row)
        self.row = []
        if self.literal_left:
            self.input_error = True
        self.literal_left = 0
        self.repeat_next = 0

    def _put(self, value, count):
        size = self.row_bytes if self.coding == PACKBITS else self.width
        room = size - len(self.row)
        if count > room:
            self.input_error = True
            count = room
        self.row += [value] * count
        if len(self.row) == size:
            self._end_row()

    def byte(self, value):
        if self.complete:
            self.framing_error = True
            return
        if self.coding == RUNLENGTH:
            self._put(value >> 6, (value & 63) + 1)
        elif self.repeat_next:
            count = self.repeat_next
            self.repeat_next = 0
            self._put(value, count)
        elif self.literal_left:
            self.literal_left -= 1
            self._put(value, 1)
        elif value < 128:
            self.literal_left = value + 1
        elif value > 128:
            self.repeat_next = 257 - value

    def beat(self, beat):
        if self.complete:
            self.framing_error = True
        for value in beat.bytes():
            self.byte(value)

    def finish(self):
        """Band end by tlast or by a configuration beat. Missing pixels are level 0."""
        if not self.complete:
            self.framing_error = True
            size = self.row_bytes if self.coding == PACKBITS else self.width
            self.row += [0] * (size - len(self.row))
            self.literal_left = 0
            self._end_row()
            while not self.complete:
                self.rows.append([0] * self.width)
        return self.rows


# Engine

@dataclass
class RotationJob:
    job_id: int
    coding: int
    width: int
    height: int
    seg_base: int
    seg_stride: int
    dir_addr: int
    status_addr: int
    band_index: int
    first_beat: int = 0
    data_beats: int = 0
    rows: list = None
    lengths: list = None
    input_error: bool = False
    framing_error: bool = False
    axi_error: bool = False
    failed: bool = False
    lost: bool = False
    status: int = 0


@dataclass
class MergeJob:
    job_id: int
    destination: int
    lines: int
    length: int
    inter_base: int
    inter_stride: int
    inter_dir: int
    status_addr: int
    sources: list
    first_beat: int = 0
    pixels: list = None
    sheet_beats: int = 0
    read_words: int = 0
    axi_error: bool = False
    failed: bool = False
    lost: bool = False
    status: int = 0


@dataclass
class Result:
    dram: dict = field(default_factory=dict)
    sheet: list = field(default_factory=list)
    jobs: list = field(default_factory=list)
    statuses: list = field(default_factory=list)
    discarded: int = 0
    resume: dict = field(default_factory=dict)


class Engine:
    def __init__(self, merge_sources=MERGE_SOURCES, error_range=None):
        self.merge_sources = merge_sources
        self.error_range = error_range
        self.result = Result()
        self.writer = {}
        self.bands = {}
        self.intermediates = {}
        self.job = None

    # DRAM

    def _in_error_range(self, addr):
        return self.error_range is not None and \
            self.error_range[0] <= addr <= self.error_range[1]

    def write(self, addr, value):
        if addr % 8:
            raise ModelError(f"unaligned write at {addr:#x}")
        if self._in_error_range(addr):
            self.job.axi_error = True
            return
        owner = self.writer.get(addr)
        if owner is not None and owner is not self.job:
            raise ModelError(f"job {self.job.job_id} writes {addr:#x}, already written by job "
                             f"{owner.job_id}")
        if owner is self.job:
            raise ModelError(f"job {self.job.job_id} writes {addr:#x} twice")
        self.writer[addr] = self.job
        self.result.dram[addr] = value & ((1 << 64) - 1)

    def read(self, addr):
        if self._in_error_range(addr):
            self.job.axi_error = True
        return self.result.dram.get(addr, 0)

    def write_status(self, job, word):
        if self._in_error_range(job.status_addr):
            raise ModelError("status record inside the error range")
        job.status = word
        self.write(job.status_addr, word)
        self.result.statuses.append((job.status_addr, word))

    # Stream

    def run(self, stream, fabric_reset_beat=None, aborts=None):
        """aborts maps a beat to LOST (core reset) or FAILED (fabric reset) for the job that
        holds it: its packet, or for a rotation job also its band data."""
        aborts = aborts or {}
        i = 0
        n = len(stream)
        while i < n:
            if not stream[i].user:
                i += 1
                continue
            start = i
            packet = []
            while True:
                if i >= n:
                    raise ModelError("stream ends inside a configuration packet")
                if not stream[i].user:
                    raise ModelError(f"data beat {i} inside a configuration packet")
                packet.append(stream[i])
                i += 1
                if packet[-1].last:
                    break
            job = self.parse(packet)
            if job is None:
                self.result.discarded += 1
                continue
            job.first_beat = start
            self.job = job
            self.result.jobs.append(job)
            end = band_end(stream, i) if isinstance(job, RotationJob) else i
            abort = [kind for beat, kind in aborts.items() if start <= beat < end]
            job.lost = LOST in abort
            job.failed = FAILED in abort
            if isinstance(job, RotationJob):
                i = end if job.lost else self.band(job, stream, i, fabric_reset_beat)
            else:
                self.merge(job)
        if fabric_reset_beat is not None and not any(
                isinstance(job, RotationJob) and job.failed for job in self.result.jobs):
            raise ModelError("the reset beat is not inside band data")
        return self.result

    def parse(self, packet):
        words = [beat.data for beat in packet]
        kind = words[0] & 0xFF
        job_id = words[0] >> 8 & 0xFF
        if kind == TYPE_ROTATION and len(words) == 4:
            return RotationJob(
                job_id=job_id, coding=words[0] >> 16 & 1,
                width=(words[0] >> 32 & 0x7FF) + 1, height=(words[0] >> 48 & 0xFFF) + 1,
                seg_base=words[1] & 0xFFFFFFFF, seg_stride=words[1] >> 32,
                dir_addr=words[2] & 0xFFFFFFFF, status_addr=words[2] >> 32,
                band_index=words[3] & 0xFFF)
        if kind == TYPE_MERGE:
            count = words[0] >> 16 & 7
            if count == 0 or count > self.merge_sources or len(words) != 3 + 3 * count:
                return None
            sources = []
            for s in range(count):
                w0, w1, w2 = words[3 + 3 * s:6 + 3 * s]
                sources.append(Source(
                    seg_base=w0 & 0xFFFFFFFF, dir_addr=w0 >> 32,
                    seg_stride=w1 & 0xFFFFFFFF, band_stride=w1 >> 32,
                    offset=w2 & 0xFFFF, first=w2 >> 16 & 0xFFFF,
                    width=(w2 >> 32 & 0x7FF) + 1, bands=(w2 >> 48 & 0xFF) + 1,
                    intermediate=bool(w2 >> 56 & 1)))
            return MergeJob(
                job_id=job_id, destination=words[0] >> 20 & 1,
                lines=(words[0] >> 32 & 0xFFF) + 1, length=(words[0] >> 48 & 0xFFFF) + 1,
                inter_base=words[1] & 0xFFFFFFFF, inter_stride=words[1] >> 32,
                inter_dir=words[2] & 0xFFFFFFFF, status_addr=words[2] >> 32, sources=sources)
        return None

    # Rotation

    def band(self, job, stream, i, fabric_reset_beat):
        decoder = BandDecoder(job.width, job.height, job.coding)
        if fabric_reset_beat is not None and job.first_beat <= fabric_reset_beat < i:
            raise ModelError("the reset beat falls in a configuration packet")
        while True:
            if i >= len(stream):
                raise ModelError("stream ends inside band data")
            beat = stream[i]
            if beat.user:
                if job.failed:
                    raise ModelError("configuration beat while an aborted band is discarded")
                decoder.framing_error = True
                break
            if not job.failed:
                decoder.beat(beat)
            if i == fabric_reset_beat:
                job.failed = True
            job.data_beats += 1
            i += 1
            if beat.last:
                break
        if job.failed:
            self.write_status(job, TYPE_ROTATION | job.job_id << 8 | 1 << 16 | 1 << 20
                              | job.band_index << 28)
            return i
        job.rows = decoder.finish()
        job.input_error = decoder.input_error
        job.framing_error = decoder.framing_error
        self.rotate(job)
        return i

    def rotate(self, job):
        groups = (job.width + 7) // 8
        job.lengths = [0] * GROUPS
        for group in range(groups):
            words = pack_codes(group_codes(job.rows, group, job.width))
            if group + 1 < groups and 8 * len(words) > job.seg_stride:
                raise ModelError(f"segment {group} of job {job.job_id} is longer than the stride")
            for n, word in enumerate(words):
                self.write(job.seg_base + group * job.seg_stride + 8 * n, word)
            job.lengths[group] = len(words)
        for k in range(DIRECTORY_WORDS):
            word = 0
            for slot in range(4):
                word |= job.lengths[4 * k + slot] << (16 * slot)
            self.write(job.dir_addr + 8 * k, word)
        total = sum(job.lengths)
        self.bands[(job.seg_base, job.dir_addr)] = job
        self.write_status(job, TYPE_ROTATION | job.job_id << 8 | 1 << 16
                          | job.input_error << 17 | job.framing_error << 18
                          | job.axi_error << 19 | job.band_index << 28 | total << 40)

    # Merge

    def source_codes(self, job, source, line):
        """Non-empty codes of the source's lane on this line, band after band."""
        if source.intermediate:
            group = line - source.first
            lane = 0
        else:
            column = source.width - 1 - (line - source.first)
            group = column // 8
            lane = column % 8
        codes = []
        for band in range(source.bands):
            seg_base = source.seg_base + band * source.band_stride
            dir_addr = source.dir_addr + band * source.band_stride
            entry = self.read(dir_addr + 8 * (group // 4)) >> (16 * (group % 4)) & 0xFFFF
            job.read_words += 1
            for n in range(entry):
                word = self.read(seg_base + group * source.seg_stride + 8 * n)
                job.read_words += 1
                for slot in range(4):
                    code = word >> (16 * slot) & 0xFFFF
                    if not code_is_empty(code) and code_lane(code) == lane:
                        codes.append(code)
        return codes

    def merge_line(self, job, line):
        """The advance step: runs of the line from the codes of every covering source."""
        spans = []
        for source in job.sources:
            if not source.first <= line < source.first + source.width:
                spans.append(None)
                continue
            runs = []
            position = source.offset
            for code in self.source_codes(job, source, line):
                if code >> 10 & 1:
                    for level in code_pixels(code):
                        runs.append((position, position + 1, level))
                        position += 1
                else:
                    runs.append((position, position + (code & 0x3FF), code >> 14))
                    position += code & 0x3FF
            spans.append((source.offset, position, runs) if runs else None)
        cursor = [0] * len(spans)
        out = []
        position = 0
        while position < job.length:
            chosen = None
            for s, span in enumerate(spans):
                if span is not None and span[0] <= position < span[1]:
                    chosen = s
                    break
            if chosen is None:
                end = min([span[0] for span in spans if span is not None and span[0] > position]
                          + [job.length])
                level = 0
            else:
                runs = spans[chosen][2]
                while runs[cursor[chosen]][1] <= position:
                    cursor[chosen] += 1
                _, run_end, level = runs[cursor[chosen]]
                end = min(run_end, job.length)
                for span in spans[:chosen]:
                    if span is not None and span[0] > position:
                        end = min(end, span[0])
            if out and out[-1][0] == level:
                out[-1] = (level, out[-1][1] + end - position)
            else:
                out.append((level, end - position))
            position = end
        return out

    def merge(self, job):
        # The sheet output is decoded again and compared with a plain rotation of the decoded
        # band pixels, so a fault in the codes, the advance step or the sheet coder cannot pass.
        runs_of_line = [self.merge_line(job, line) for line in range(job.lines)]
        expected = self.pixel_merge(job)
        job.pixels = expected
        if (job.lost or job.failed) and job.destination != TO_SHEET:
            raise ModelError(f"merge {job.job_id}: only a pass to the sheet may be reset")
        if job.destination == TO_SHEET:
            start = len(self.result.sheet)
            for runs in runs_of_line:
                pixels = [level for level, length in runs for _ in range(length)]
                coded = sheet_packbits(pack_pixels(pixels))
                self.result.sheet += line_beats(coded)
            beats = self.result.sheet[start:]
            job.sheet_beats = len(beats)
            if sheet_lines(beats, job.length) != expected:
                raise ModelError(f"merge {job.job_id}: sheet output differs from the pixel path")

            # A reset pass keeps its beats, of which the receiver sees only a first part
            if job.lost or job.failed:
                self.result.resume[job.job_id] = len(self.result.sheet)
                if job.failed:
                    self.write_status(job, TYPE_MERGE | job.job_id << 8 | 1 << 16 | 1 << 20)
                return
        else:
            dir_words = (job.lines + 3) // 4
            lengths = []
            for line, runs in enumerate(runs_of_line):
                words = pack_codes(line_codes(runs))
                if line + 1 < job.lines and 8 * len(words) > job.inter_stride:
                    raise ModelError(f"intermediate line {line} is longer than the stride")
                for n, word in enumerate(words):
                    self.write(job.inter_base + line * job.inter_stride + 8 * n, word)
                lengths.append(len(words))
            lengths += [0] * (4 * dir_words - len(lengths))
            for k in range(dir_words):
                word = 0
                for slot in range(4):
                    word |= lengths[4 * k + slot] << (16 * slot)
                self.write(job.inter_dir + 8 * k, word)
            self.intermediates[(job.inter_base, job.inter_dir)] = job
            for line in range(job.lines):
                pixels = []
                for n in range(lengths[line]):
                    word = self.result.dram.get(job.inter_base + line * job.inter_stride + 8 * n, 0)
                    for slot in range(4):
                        code = word >> (16 * slot) & 0xFFFF
                        if not code_is_empty(code):
                            pixels += code_pixels(code)
                if pixels != expected[line]:
                    raise ModelError(f"merge {job.job_id}: intermediate line {line} differs "
                                     "from the pixel path")
        self.write_status(job, TYPE_MERGE | job.job_id << 8 | 1 << 16 | job.axi_error << 19
                          | job.lines << 40)

    # Pixel path

    def source_pixels(self, source, line):
        if source.intermediate:
            previous = self.intermediates.get((source.seg_base, source.dir_addr))
            index = line - source.first
            if previous is None or index >= previous.lines:
                return []
            return previous.pixels[index]
        column = source.width - 1 - (line - source.first)
        pixels = []
        for band in range(source.bands):
            key = (source.seg_base + band * source.band_stride,
                   source.dir_addr + band * source.band_stride)
            rotation = self.bands.get(key)
            if rotation is None or column >= rotation.width:
                continue
            pixels += [row[column] for row in rotation.rows]
        return pixels

    def pixel_merge(self, job):
        """Page pixel (r, c) goes to line first + W - 1 - c at position offset + r."""
        out = []
        for line in range(job.lines):
            sheet = [None] * job.length
            for source in reversed(job.sources):
                if not source.first <= line < source.first + source.width:
                    continue
                for r, level in enumerate(self.source_pixels(source, line)):
                    if source.offset + r < job.length:
                        sheet[source.offset + r] = level
            out.append([0 if level is None else level for level in sheet])
        return out


def band_end(stream, i):
    """First beat after the band data that start at beat i."""
    while i < len(stream) and not stream[i].user:
        i += 1
        if stream[i - 1].last:
            break
    return i


def run_stream(stream, merge_sources=MERGE_SOURCES, error_range=None, fabric_reset_beat=None,
               aborts=None):
    return Engine(merge_sources, error_range).run(stream, fabric_reset_beat, aborts)


# Case replay

def read_hex(path):
    values = []
    with open(path) as source:
        for line in source:
            line = line.strip()
            if line and not line.startswith("//"):
                values.append(int(line, 16))
    if not values or values[0] != len(values) - 1:
        raise ModelError(f"{path}: count {values[0] if values else None} does not match "
                         f"{len(values) - 1} entries")
    return values[1:]


def replay(folder):
    """Runs the model on a case's stream and meta and compares with its DRAM and sheet files."""
    meta = [0] + read_hex(f"{folder}/meta.hex")
    stream = [Beat(entry & ((1 << 64) - 1), entry >> 64 & 0xFF, bool(entry >> 72 & 1),
                   bool(entry >> 73 & 1)) for entry in read_hex(f"{folder}/stream.hex")]
    error_range = (meta[5], meta[6]) if meta[5] or meta[6] else None
    restart = meta[1] if meta[8] == 1 else 0
    reset = meta[7] if meta[8] == 2 else None
    aborts = {}
    if len(meta) > EVENT_BASE:
        for e in range(meta[EVENT_BASE]):
            arm, kind = meta[EVENT_BASE + 1 + EVENT_FIELDS * e:EVENT_BASE + 3 + EVENT_FIELDS * e]
            aborts[arm - restart] = FAILED if kind == FABRIC_RESET else LOST
    result = run_stream(stream[restart:], error_range=error_range, fabric_reset_beat=reset,
                        aborts=aborts)
    dram = {entry >> 64: entry & ((1 << 64) - 1) for entry in read_hex(f"{folder}/dram.hex")}
    sheet = [entry for entry in read_hex(f"{folder}/sheet.hex")]
    produced = [beat.last << 72 | beat.keep << 64 | beat.data for beat in result.sheet]
    problems = []
    if dram != result.dram:
        missing = sorted(set(dram) ^ set(result.dram))
        changed = sorted(a for a in set(dram) & set(result.dram) if dram[a] != result.dram[a])
        problems.append(f"DRAM differs ({len(missing)} addresses listed on one side only, "
                        f"{len(changed)} with other data, first "
                        f"{(missing + changed)[0]:#x})")
    if sheet != produced:
        index = next((k for k, (a, b) in enumerate(zip(sheet, produced)) if a != b),
                     min(len(sheet), len(produced)))
        problems.append(f"sheet output differs from beat {index}")
    if meta[3] != len(result.statuses):
        problems.append(f"{len(result.statuses)} status records, meta says {meta[3]}")
    return problems


def main(argv):
    failed = 0
    for folder in argv:
        problems = replay(folder)
        print(f"{folder}: {'; '.join(problems) if problems else 'matches the model'}")
        failed += bool(problems)
    return 1 if failed or not argv else 0


if __name__ == "__main__":
    import sys
    sys.exit(main(sys.argv[1:]))
