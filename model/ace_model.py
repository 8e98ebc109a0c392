from collections import deque
from dataclasses import dataclass, field

import numpy as np

WIDTH = 4096
BEATS_PER_ROW = 512
PIXELS_PER_BEAT = 8
X_MAX = 0xFFFFF
SLOPE_BITS = 14
RECORDS = 512
LABELS = 256
RUNS_PER_HALF = 256
ROW_RELEASE = 2  # rows a label stays held after its blob closes or loses a merge
INACTIVE_LIMIT = 32  # inactive records a lane may read between two crossings of its bank
GROUPS = WIDTH // PIXELS_PER_BEAT
SENSOR_GROUP_CYCLES = 1.4375  # core cycles between groups at the sensor's rate (736 / 512)
CORE_GROUP_CYCLES = 1.0

# STICKY ERROR BITS
ERR_FIFO = 1 << 0
ERR_ROW_LENGTH = 1 << 1
ERR_SORTER = 1 << 2
ERR_LATE_CROSSING = 1 << 3
ERR_LATE_BAND = 1 << 4
ERR_MALFORMED = 1 << 5
ERR_LABEL = 1 << 6

# PACKET TYPES AND REGISTERS
PKT_REGISTER = 1
PKT_EDGES = 2
PKT_APERTURES = 3
PKT_BAND = 4
PKT_RESTART = 5
REG_THRESHOLD = 0x00
REG_ERR_CLEAR = 0x01


class ModelError(Exception):
    pass


# RECORDS

@dataclass
class Edge:
    x: int  # 12.8 pixels
    slope: int  # signed 5.8 pixels per row
    first_row: int
    last_row: int
    closing: int
    aperture: int

    def encode(self):
        word = self.x & X_MAX
        word |= (self.slope & ((1 << SLOPE_BITS) - 1)) << 20
        word |= (self.first_row & 0x3FF) << 34
        word |= (self.last_row & 0x3FF) << 44
        word |= (self.closing & 1) << 54
        word |= (self.aperture & 0x1FF) << 55
        return word

    @classmethod
    def decode(cls, word):
        slope = (word >> 20) & ((1 << SLOPE_BITS) - 1)
        if slope >> (SLOPE_BITS - 1):
            slope -= 1 << SLOPE_BITS
        return cls(x=word & X_MAX, slope=slope, first_row=(word >> 34) & 0x3FF,
                   last_row=(word >> 44) & 0x3FF, closing=(word >> 54) & 1,
                   aperture=(word >> 55) & 0x1FF)

    def active(self, row):
        return self.first_row <= row <= self.last_row

    def step(self):
        self.x = min(max(self.x + self.slope, 0), X_MAX)


@dataclass
class ApertureRecord:
    area: int
    cx: int  # 12.4
    cy: int  # 16.4

    def encode(self):
        return (self.area & 0xFFFF) | (self.cx & 0xFFFF) << 16 | (self.cy & 0xFFFFF) << 32

    @classmethod
    def decode(cls, word):
        return cls(area=word & 0xFFFF, cx=(word >> 16) & 0xFFFF, cy=(word >> 32) & 0xFFFFF)


# HOST SIDE GEOMETRY

@dataclass
class HostEdge:
    """One straight side of an aperture outline, in case rows (sensor rows from the first pix_sof)."""
    aperture: int
    closing: int
    row0: int
    row1: int
    x: int  # 12.8 at row0
    slope: int


def fixed(pixels):
    return int(round(pixels * 256))


def stepped(x, slope, rows):
    for _ in range(rows):
        x = min(max(x + slope, 0), X_MAX)
    return x


def trapezoid(aperture, row0, row1, left, right, left_slope=0.0, right_slope=None):
    if right_slope is None:
        right_slope = left_slope
    return [HostEdge(aperture, 0, row0, row1, fixed(left), fixed(left_slope)),
            HostEdge(aperture, 1, row0, row1, fixed(right), fixed(right_slope))]


def octagon(aperture, row0, left, size):
    """Round pad drawn as an octagon, size rows tall and size pixels wide."""
    cut = size // 3
    middle = size - 2 * cut
    edges = []
    edges += trapezoid(aperture, row0, row0 + cut - 1, left + cut, left + size - cut, -1.0, 1.0)
    edges += trapezoid(aperture, row0 + cut, row0 + cut + middle - 1, left, left + size)
    edges += trapezoid(aperture, row0 + cut + middle, row0 + size - 1, left + 1, left + size - 1, 1.0, -1.0)
    return edges


def band_edges(host_edges, first, rows):
    records = []
    for h in host_edges:
        start = max(h.row0, first)
        end = min(h.row1, first + rows - 1)
        if start > end:
            continue
        x = stepped(h.x, h.slope, start - h.row0)
        records.append(Edge(x, h.slope, start - first, end - first, h.closing, h.aperture))
    return records


def pixel_table(records, rows):
    table = np.full((len(records), rows), -1, dtype=np.int64)
    for i, r in enumerate(records):
        x = r.x
        for y in range(rows):
            if r.active(y):
                table[i, y] = x >> 8
                x = min(max(x + r.slope, 0), X_MAX)
    return table


def sweep_order(records, rows):
    """Records in an order whose pixel x never decreases on any row (closing first at equal x)."""
    n = len(records)
    table = pixel_table(records, rows)
    active = table >= 0
    successors = [set() for _ in range(n)]
    indegree = [0] * n

    for a in range(n):
        common = active[a][None, :] & active
        below = ((table[a][None, :] < table) & common).any(axis=1)
        above = ((table[a][None, :] > table) & common).any(axis=1)
        shared = common.any(axis=1)
        for b in range(a + 1, n):
            if not shared[b]:
                continue
            if below[b] and above[b]:
                raise ModelError(f"edges {a} and {b} cross and cannot share a sweep order")
            if below[b]:
                first, second = a, b
            elif above[b]:
                first, second = b, a
            else:
                key_a = (-records[a].closing, records[a].aperture, a)
                key_b = (-records[b].closing, records[b].aperture, b)
                first, second = (a, b) if key_a < key_b else (b, a)
            successors[first].add(second)
            indegree[second] += 1

    def priority(i):
        row = int(np.argmax(active[i])) if active[i].any() else 0
        return (row, int(table[i, row]), -records[i].closing, records[i].aperture, i)

    ready = sorted((i for i in range(n) if indegree[i] == 0), key=priority)
    order = []
    while ready:
        i = ready.pop(0)
        order.append(i)
        for j in successors[i]:
            indegree[j] -= 1
            if indegree[j] == 0:
                ready.append(j)
        ready.sort(key=priority)
    if len(order) != n:
        raise ModelError("sweep order has a cycle")
    return [records[i] for i in order]


def dummy_edge():
    """A record that is not yet active on any band row, so a lane reads it on every row."""
    return Edge(x=0, slope=0, first_row=1023, last_row=1023, closing=0, aperture=1)


def dead_edge():
    """A record that is never active and lies past its last row after row 0, so a lane reads it on row 0 only."""
    return Edge(x=0, slope=0, first_row=1, last_row=0, closing=0, aperture=1)


def deal(bank0, bank1):
    """Interleave two banks into index order (index i goes to bank i mod 2), padding the shorter one."""
    count = max(len(bank0), len(bank1))
    bank0 = bank0 + [dead_edge() for _ in range(count - len(bank0))]
    bank1 = bank1 + [dead_edge() for _ in range(count - len(bank1))]
    return [r for pair in zip(bank0, bank1) for r in pair]


def check_sweep(records, rows):
    table = pixel_table(records, rows)
    for bank in (0, 1):
        sub = table[bank::2]
        for y in range(rows):
            column = sub[:, y]
            column = column[column >= 0]
            if (np.diff(column) < 0).any():
                raise ModelError(f"bank {bank} leaves sweep order on band row {y}")


def aperture_records(expected, frame_row):
    records = {}
    ys, xs = np.nonzero(expected)
    numbers = expected[ys, xs]
    for number in np.unique(numbers):
        pick = numbers == number
        area = int(pick.sum())
        cx = int(round(16 * xs[pick].sum() / area))
        cy = int(round(16 * frame_row[ys[pick]].sum() / area))
        records[int(number)] = ApertureRecord(area, cx, cy)
    return records


# PACKETS

def header(kind, value=0):
    return (kind << 60) | value


def register_write(address, data):
    return [header(PKT_REGISTER, (address & 0xFF) << 48 | (data & 0xFFFFFFFF))]


def band_start(rows, count):
    return [header(PKT_BAND, (count & 0x3FF) << 16 | ((rows - 1) & 0x3FF))]


def restart():
    return [header(PKT_RESTART)]


def edge_packet(first, records):
    return [header(PKT_EDGES, first & 0x1FF)] + [r.encode() for r in records]


def aperture_packet(first, records):
    return [header(PKT_APERTURES, first & 0x1FF)] + [r.encode() for r in records]


def with_last(packets):
    words = []
    for packet in packets:
        for k, data in enumerate(packet):
            words.append((int(k == len(packet) - 1) << 64) | data)
    return words


def parse_packets(words):
    """Packets as the receiver takes them from its reset on, so the stream must open with two Restart packets."""
    state = {
        "threshold": [],  # (band starts seen before the write, value)
        "apertures": {},
        "bands": [],  # dicts with rows, count and the edge writes loaded for that band
        "errors": 0,
        "dropped": 0,  # words dropped after the reset
    }
    writes = []
    position = 0
    started = set()  # aperture numbers named by the edge records of bands already started
    drop = "tail"

    def skip_to_last(k):
        while not (words[k] >> 64) & 1:
            k += 1
        return k + 1

    while position < len(words):
        word = words[position]
        last = (word >> 64) & 1
        data = word & ((1 << 64) - 1)
        kind = data >> 60

        # DROP STATE AFTER THE RESET
        if drop == "tail":
            end = skip_to_last(position)
            state["dropped"] += end - position
            position = end
            drop = "packets"
            continue
        if drop == "packets":
            if kind == PKT_RESTART and last:
                drop = None
                position += 1
            else:
                end = skip_to_last(position)
                state["dropped"] += end - position
                position = end
            continue

        if kind == PKT_RESTART:
            if not last:
                state["errors"] |= ERR_MALFORMED
                position = skip_to_last(position)
                continue
            position += 1

        elif kind == PKT_REGISTER:
            address = (data >> 48) & 0xFF
            value = data & 0xFFFFFFFF
            if not last or address not in (REG_THRESHOLD, REG_ERR_CLEAR):
                state["errors"] |= ERR_MALFORMED
                position = skip_to_last(position)
                continue
            if address == REG_THRESHOLD:
                state["threshold"].append((len(state["bands"]), value & 0xFF))
            else:
                if value & 0x7F & ~ERR_MALFORMED:
                    raise ModelError("ERR_CLEAR of a pixel-side error depends on timing")
                state["errors"] &= ~(value & 0x7F)
            position += 1

        elif kind in (PKT_EDGES, PKT_APERTURES):
            first = data & 0x1FF
            if last:
                state["errors"] |= ERR_MALFORMED
                position += 1
                continue
            k = position + 1
            index = first
            while True:
                item = words[k]
                if index > RECORDS - 1:
                    state["errors"] |= ERR_MALFORMED
                    k = skip_to_last(k)
                    break
                payload = item & ((1 << 64) - 1)
                if kind == PKT_EDGES:
                    writes.append((index, Edge.decode(payload)))
                else:
                    if index == 0:
                        raise ModelError("aperture 0 is not a record")
                    if index in started:
                        raise ModelError(f"aperture {index} is written after a band that uses it has started")
                    state["apertures"][index] = ApertureRecord.decode(payload)
                index += 1
                k += 1
                if (item >> 64) & 1:
                    break
            position = k

        elif kind == PKT_BAND:
            count = (data >> 16) & 0x3FF
            rows = (data & 0x3FF) + 1
            if not last or count > RECORDS:
                state["errors"] |= ERR_MALFORMED
                position = skip_to_last(position)
                continue
            state["bands"].append({"rows": rows, "count": count, "writes": writes})
            started |= {r.aperture for _, r in writes if r.first_row <= min(r.last_row, rows - 1)}
            writes = []
            position += 1

        else:
            state["errors"] |= ERR_MALFORMED
            position = skip_to_last(position)

    if drop is not None:
        raise ModelError("the packet stream never leaves the drop state of the reset")
    return state


# EXPECTED APERTURE MAP

def _apply(order, count, current):
    left_zero = False
    for closing, aperture in order:
        if closing:
            count = max(count - 1, 0)
            if count == 0:
                current = 0
        else:
            count = min(count + 1, 15)
            current = aperture
        left_zero |= count == 0
    value = 0 if left_zero or count == 0 else current
    return value, count, current


def expected_row(crossings):
    """Expected aperture of every pixel. crossings holds (pixel, bank, address, closing, aperture).

    At one pixel the openings are applied first and then the closings, whatever their banks.
    """
    expected = np.zeros(WIDTH, dtype=np.int64)
    count = current = 0
    previous = 0
    by_pixel = {}
    for pixel, _, _, closing, aperture in crossings:
        by_pixel.setdefault(pixel, []).append((closing, aperture))

    for pixel in sorted(by_pixel):
        expected[previous:pixel] = current if count else 0
        group = by_pixel[pixel]
        openings = [c for c in group if not c[0]]
        if len(openings) > 1:
            raise ModelError(f"apertures {sorted(a for _, a in openings)} open on one pixel {pixel}")
        value, count, current = _apply(openings + [c for c in group if c[0]], count, current)
        expected[pixel] = value
        previous = pixel + 1

    expected[previous:] = current if count else 0
    return expected


def band_crossings(records, row):
    crossings = []
    for index, record in enumerate(records):
        if record.active(row):
            crossings.append((record.x >> 8, index % 2, index // 2, record.closing, record.aperture))
            record.step()
    return crossings


def web_row(crossings):
    """Pixels on which one aperture closes and another opens."""
    webs = np.zeros(WIDTH, dtype=bool)
    closing = {}
    opening = {}
    for pixel, _, _, is_closing, aperture in crossings:
        (closing if is_closing else opening).setdefault(pixel, set()).add(aperture)
    for pixel, numbers in opening.items():
        if closing.get(pixel, set()) - numbers:
            webs[pixel] = True
    return webs


def host_expected(bands, rows):
    """Expected map of the case rows, and its web pixels."""
    expected = np.zeros((rows, WIDTH), dtype=np.int64)
    webs = np.zeros((rows, WIDTH), dtype=bool)
    row = 0
    for records, band_rows in bands:
        working = [Edge(**vars(r)) for r in records]
        for y in range(band_rows):
            crossings = band_crossings(working, y)
            expected[row] = expected_row(crossings)
            webs[row] = web_row(crossings)
            row += 1
    return expected, webs


# PIXEL PATH

def split_rows(beats):
    rows = []
    for word in beats:
        sof = (word >> 65) & 1
        sol = (word >> 64) & 1
        if sof or sol:
            rows.append((bool(sof), []))
        if rows:
            rows[-1][1].append(word & ((1 << 64) - 1))
    return rows


def unpack_row(beats):
    words = np.zeros(BEATS_PER_ROW, dtype="<u8")
    taken = beats[:BEATS_PER_ROW]
    words[:len(taken)] = taken
    return words.view(np.uint8).astype(np.int64)


def runs_of(lit):
    padded = np.concatenate(([0], lit.astype(np.int8), [0]))
    change = np.diff(padded)
    starts = np.nonzero(change == 1)[0]
    ends = np.nonzero(change == -1)[0] - 1
    return list(zip(starts.tolist(), ends.tolist()))


@dataclass
class Blob:
    area: int = 0
    x_sum: int = 0
    y_sum: int = 0
    overlap: int = 0
    apertures: set = field(default_factory=set)
    last_row: int = 0
    marked: bool = False  # a run in the row of a dropped run, or in the row above or below it

    def add(self, other):
        self.area += other.area
        self.x_sum += other.x_sum
        self.y_sum += other.y_sum
        self.overlap += other.overlap
        self.apertures |= other.apertures
        self.last_row = max(self.last_row, other.last_row)
        self.marked |= other.marked


def result_record(blob, apertures):
    numbers = sorted(blob.apertures)
    first = numbers[0] if numbers else 0
    second = numbers[1] if len(numbers) > 1 else 0
    third = int(len(numbers) > 2)
    overflow = int(blob.area > 0xFFFF)
    area = min(blob.area, 0xFFFF)
    cx = 16 * blob.x_sum // blob.area
    cy = 16 * blob.y_sum // blob.area

    def held(value):
        return min(max(value, -32768), 32767) & 0xFFFF

    if first:
        if first not in apertures:
            raise ModelError(f"aperture {first} has no record")
        record = apertures[first]
        ratio = 0xFFFF if record.area == 0 else min(256 * blob.overlap // record.area, 0xFFFF)
        offset_x = held(cx - record.cx)
        offset_y = held(cy - record.cy)
    else:
        ratio = offset_x = offset_y = 0

    beat0 = first | second << 9 | third << 18 | overflow << 19 | area << 24 | ratio << 40
    beat1 = cx | offset_x << 16 | offset_y << 32 | (blob.last_row & 0xFFFF) << 48
    return beat1 << 64 | beat0


def marked_record(blob, apertures):
    return result_record(blob, apertures) | int(blob.marked) << 19


class Labeler:
    """With pool set, a run that finds no label or no room in its row is dropped wherever the interface's holding
    rules decide it, and decided is cleared where they leave it open. With settle_rows set, the label of a blob that
    closed is taken as free from that many rows after its closing row on, because its result has been formed."""

    def __init__(self, pool=False, settle_rows=None):
        self.parent = {}
        self.blobs = {}  # root -> Blob
        self.previous = []  # (start, end, blob id) of the previous row
        self.results = []
        self.next_id = 0
        self.labels = {}  # label usage, blob id -> (row allocated, row released or None)
        self.row = 0
        self.max_labels = 0
        self.max_runs = 0
        self.max_live = 0
        self.pool = pool
        self.decided = True
        self.dropped = 0
        self.lost_rows = []  # row of every merge that a label lost
        self.closed = 0
        self.close_rows = []  # row at whose end each blob closed
        self.settle_rows = settle_rows
        self.dropped_above = False  # the previous row of the frame dropped a run

    def label_free(self):
        """Whether a new run gets a label: True or False where the holding rules decide, None where it depends on
        when results are formed. A label that lost a merge is held on its merge row and the next, and may be held
        one row more. A closed blob's label may be held until its result is formed, which has no bound."""
        recent = sum(1 for row in self.lost_rows if row >= self.row - 1)
        older = sum(1 for row in self.lost_rows if row == self.row - ROW_RELEASE)
        held = len(self.blobs) + recent
        closed = self.closed
        if self.settle_rows is not None:
            closed = sum(1 for row in self.close_rows if row > self.row - self.settle_rows)
        if held >= LABELS:
            return False
        if held + older + closed < LABELS:
            return True
        return None

    def find(self, i):
        while self.parent[i] != i:
            self.parent[i] = self.parent[self.parent[i]]
            i = self.parent[i]
        return i

    def take_row(self, lit, expected, y, frame_start):
        runs = runs_of(lit)
        self.max_runs = max(self.max_runs, len(runs))
        previous = [] if frame_start else self.previous
        above = self.dropped_above and not frame_start
        current = []
        drops = []
        k = 0

        for start, end in runs:
            roots = set()
            while k < len(previous) and previous[k][1] < start:
                k += 1
            j = k
            while j < len(previous) and previous[j][0] <= end:
                roots.add(self.find(previous[j][2]))
                j += 1

            if self.pool:
                free = self.label_free() if not roots else True
                if free is None:
                    self.decided = False
                if len(current) >= RUNS_PER_HALF or free is False:
                    drops.append((start, end))
                    continue

            e = expected[start:end + 1]
            features = Blob(area=end - start + 1, x_sum=(start + end) * (end - start + 1) // 2,
                            y_sum=y * (end - start + 1), overlap=int((e != 0).sum()),
                            apertures=set(int(a) for a in np.unique(e) if a), last_row=y,
                            marked=above)

            if not roots:
                root = self.next_id
                self.next_id += 1
                self.parent[root] = root
                self.blobs[root] = features
                self.labels[root] = [self.row, None]
            else:
                ordered = sorted(roots)
                root = ordered[0]
                for other in ordered[1:]:
                    self.parent[other] = root
                    self.blobs[root].add(self.blobs[other])
                    del self.blobs[other]
                    self.labels[other][1] = self.row + ROW_RELEASE
                    self.lost_rows.append(self.row)
                self.blobs[root].add(features)
            current.append((start, end, root))

        # Overflow marks on the row above and this row, within the frame
        self.dropped += len(drops)
        self.dropped_above = bool(drops)
        if drops:
            for _, _, i in previous + current:
                self.blobs[self.find(i)].marked = True

        live = {self.find(i) for _, _, i in current}
        self.max_live = max(self.max_live, len(live))
        for _, _, i in self.previous:
            root = self.find(i)
            if root in self.blobs and root not in live:
                self.close(root)
        self.previous = current
        self.track_labels()
        self.row += 1

    def close(self, root):
        self.results.append(self.blobs[root])
        del self.blobs[root]
        self.labels[root][1] = self.row + ROW_RELEASE
        self.closed += 1
        self.close_rows.append(self.row)

    def track_labels(self):
        held = sum(1 for _, (_, release) in self.labels.items() if release is None or release >= self.row)
        self.max_labels = max(self.max_labels, held)


# PIXEL PATH BACKLOG

RUN_WORD_GROUPS = 256  # unlit groups that one group FIFO word can count
QUEUE_RECORDS = 8  # run records allowed between run_cut's take and the end of their feature-port cycles
NEW_PORT_CYCLES = 1  # a NEW only writes its record back
CLOSE_CYCLES = 4  # cycles from a feature read of a closed blob to the next one, with res_ready high
READ_PORT_CYCLES = 1  # port cycles of a feature read
DRAIN_PORT_CYCLES = 2  # further cycles of a read right behind a one-cycle command, while write-backs drain
GROUP_FIFO_WORDS = 60  # GROUP_DEPTH and the head
# Limits of the rate rule on the words waiting, as run stretch-01 measured them. The core's limit is the most that the
# model reaches with the fill over the rows behind a dense stretch of openings (10_20 and keep_up from x0 = 0), all of
# which the RTL keeps up with, its group FIFO holding at most 51 words there. The pitch cases, pads_close and the
# frame-start pads reach fewer at the core's rate. The sensor's limit is the most that inactive_peak reaches with K
# inactive records before the label pool runs out. Both hold for the pixel FIFO of 8 beats, since the 8 words added to
# the group FIFO take at least the groups of the 8 beats removed (run pixdepth-01).
CORE_WORDS = 61  # words waiting that the core keeps up with at its own rate
SENSOR_WORDS = 28  # words waiting that the core keeps up with at the sensor's rate, with K inactive records
SENSOR_PHASES = range(0, 16, 2)  # arrival offsets tried at the sensor's rate, in sixteenths of a core cycle


def row_entries(lit, above, frame_start, new_cost=NEW_PORT_CYCLES):
    """Labeler entries of a row, as (steps, port cycles, queue record, closes) in the group in which run_cut writes
    them.

    A run's record is written in the group of its last pixel. The labeler passes, a step each, the runs of the row
    above that end before the run starts, each in the group after its last pixel, as it does behind run_cut's scan
    position, or in the run's first group if that comes sooner. It takes a step for each row-above run that the run
    touches, in the group of that run's last pixel or of the run's own if later, as an open record does, and a step
    for the record itself when the run touches none, or one more for its ADD when a run over two groups or more has a
    join. A run that touches none is a NEW. Otherwise its first touch is an ADD, which costs no port cycle when the run
    before touched only that row-above run, whose record is then held, and two otherwise, and each further touch is a
    MERGE of two. A touched run that reaches past the run is left for the next one. The row end takes a step and
    closes the blob of each row-above run that no run touched. At a frame start the row above is not read and every
    run of it closes. The row end rides on the last group's run.
    """
    entries = [[] for _ in range(GROUPS)]
    above_runs = runs_of(above) if above is not None else []
    previous = [] if frame_start else above_runs
    touched = [False] * len(previous)
    k = 0
    held = None
    for start, end in runs_of(lit):
        passed = []
        while k < len(previous) and previous[k][1] < start:
            passed.append(previous[k][1] // PIXELS_PER_BEAT)
            k += 1
        touches = []
        while k < len(previous) and previous[k][0] <= end:
            touches.append(k)
            touched[k] = True
            if previous[k][1] > end:
                break
            k += 1

        last_group = end // PIXELS_PER_BEAT
        steps = {last_group: 0}
        cycles = {last_group: 0}
        for n, j in enumerate(touches):
            g = min(previous[j][1] // PIXELS_PER_BEAT, last_group)
            steps[g] = steps.get(g, 0) + 1
            cycles[g] = cycles.get(g, 0) + (2 if n or j != held else 0)
        if touches:
            steps[last_group] += int(len(touches) > 1 and start // PIXELS_PER_BEAT != last_group)
            held = touches[0] if len(touches) == 1 else None
        else:
            steps[last_group] += 1
            cycles[last_group] += new_cost
            held = None
        groups = sorted(steps)
        passes = {}
        for e in passed:
            passes.setdefault(min(e + 1, groups[0]), []).append(e)
        for g in sorted(passes):
            if g == groups[0]:
                steps[g] += len(passes[g])
            else:
                entries[g].append((len(passes[g]), 0, 0, 0))
        for g in groups:
            entries[g].append((steps[g], cycles[g], int(g == last_group), 0))
    closes = len(above_runs) if frame_start else touched.count(False)
    last = entries[GROUPS - 1]
    last.append((1, 0, 0 if any(record for _, _, record, _ in last) else 1, closes))
    return entries


# EXPECTED MAP FILL

MAP_WORDS = 16  # span_fill's expected-map FIFO
FILL_HELD = 32  # crossings read and not yet passed by the fill: the sorter's 24 slots and the retire queue's 8
FILL_NEXT_ROW = 12  # of those, crossings of the row after the fill's, half of the sorter's slots
# Cycles from a lane's crossing or row end to the fill's use of it. The stages count about 8, and 12 keeps the model's
# fill no faster than the RTL's over dense stretches in the testbench (openings at 2 to 8 pixels, up to 15 cycles slower).
FILL_LATENCY = 12
FILL_ROW_GAP = 3  # cycles from the fill's last group of a row to its first group of the next
BAND_LEAD = 736  # cycles from the first band start to the first group, the least that the host rule allows


@dataclass
class FillRows:
    """Geometry of the rows that the core takes, for the fill term of the pixel path model."""
    lanes: list  # per row and lane, the pixel of each crossing in the order that the lane gives them
    band_first: list  # per row, whether it is the first row of its band


def row_lanes(crossings):
    return [[pixel for pixel, bank, _, _, _ in crossings if bank == lane] for lane in (0, 1)]


class Fill:
    """The stepper lanes and span_fill a cycle at a time, ahead of run_cut.

    Each lane gives one crossing a cycle, on the fill's row or the row after it, but never on a band's first row
    before the fill has started it. Inactive records are left out, since the band rule on them (Edge records) is a
    margin of its own. A crossing waits while FILL_HELD are given and not passed, or FILL_NEXT_ROW of the next row,
    and with two places or fewer left only the lane with the lower last crossing gives one. The fill passes group g
    once each lane's last crossing lies beyond the group or the lane has ended the row, FILL_LATENCY cycles after it
    was given, one group a cycle or two that hold four crossings or fewer together, and a group of c crossings no
    sooner than c / 4 cycles after the group before, while the expected-map FIFO has room. Four groups that hold no
    crossing pass in one cycle. Crossings leave the count as their group is passed, and run_cut can take a group from
    the cycle after.
    """

    def __init__(self, geometry, start):
        self.reads = geometry.lanes
        self.band_first = geometry.band_first
        rows = len(self.reads)
        self.counts = np.zeros(rows * GROUPS + 1, dtype=np.int64)
        for y, lanes in enumerate(self.reads):
            for lane in lanes:
                for x in lane:
                    self.counts[y * GROUPS + x // PIXELS_PER_BEAT] += 1
        self.passed = [None] * (rows * GROUPS)
        self.lane_row = [0, 0]
        self.lane_index = [0, 0]
        self.lane_events = [deque(), deque()]  # (cycle, row, pixel, or None for the row's end)
        self.seen = [(-1, 0), (-1, 0)]  # latest row of each lane that the fill sees, and its last pixel there
        self.front = [(-1, 0), (-1, 0)]  # the same as the lane reads it
        self.held = [0] * (rows + 1)  # crossings read and not passed, by row
        self.row = 0
        self.group = 0
        self.group_start = start
        self.words = 0
        self.t = start

    def flat(self, g):
        return self.counts[g] == 0

    def ready(self, g, t):
        return self.passed[g] is not None and self.passed[g] < t

    def pop(self, n):
        self.words -= n

    def advance(self, t):
        while self.t <= t:
            self.cycle(self.t)
            self.t += 1

    def beyond(self, g):
        """Both lanes have shown a crossing beyond group g of the fill's row, or that row's end."""
        end = (g + 1) * PIXELS_PER_BEAT
        return all(row > self.row or (row == self.row and pixel >= end) for row, pixel in self.seen)

    def cycle(self, t):
        rows = len(self.reads)
        for lane in (0, 1):
            events = self.lane_events[lane]
            while events and events[0][0] <= t:
                _, row, pixel = events.popleft()
                self.seen[lane] = (row, 1 << 20) if pixel is None else (row, pixel)

        # STEPPER LANES
        # With two places or fewer left only the lane with the lower last crossing may take one.
        held = sum(self.held)
        lower = 0 if self.front[0] <= self.front[1] else 1
        for lane in (0, 1):
            row = self.lane_row[lane]
            if row >= rows or row > self.row + 1 or (row > self.row and self.band_first[row]):
                continue
            reads = self.reads[row][lane]
            index = self.lane_index[lane]
            if index < len(reads):
                pixel = reads[index]
                ahead = row > self.row
                if held >= FILL_HELD or (ahead and self.held[row] >= FILL_NEXT_ROW) \
                        or (held >= FILL_HELD - 2 and lane != lower):
                    continue
                held += 1
                self.held[row] += 1
                self.front[lane] = (row, pixel)
                self.lane_events[lane].append((t + FILL_LATENCY, row, pixel))
                index += 1
            if index >= len(reads):
                self.lane_events[lane].append((t + FILL_LATENCY, row, None))
                self.front[lane] = (row, 1 << 20)
                self.lane_row[lane] += 1
                index = 0
            self.lane_index[lane] = index

        # FILL
        if self.row >= rows or t < self.group_start:
            return
        g = self.group
        first = self.row * GROUPS + g
        cost = (int(self.counts[first]) + 3) // 4
        if self.words >= MAP_WORDS or not self.beyond(g) or t < self.group_start + max(cost, 1) - 1:
            return
        size = 1
        if (g < GROUPS - 3 and self.words <= MAP_WORDS - 4 and not self.counts[first:first + 4].any()
                and self.beyond(g + 3)):
            size = 4
        elif (g < GROUPS - 1 and self.words <= MAP_WORDS - 2 and self.counts[first] + self.counts[first + 1] <= 4
              and self.beyond(g + 1)):
            size = 2
        for k in range(size):
            self.passed[first + k] = t
            self.held[self.row] -= int(self.counts[first + k])
        self.words += size
        self.group += size
        self.group_start = t + 1
        if self.group == GROUPS:
            self.row += 1
            self.group = 0
            self.group_start = t + FILL_ROW_GAP


def row_writes(lit):
    """Records that run_cut's room test counts for each group: one for each run that has a pixel in it, or one for
    the end-of-row entry in an unlit last group."""
    pixels = lit.reshape(GROUPS, PIXELS_PER_BEAT)
    starts = pixels & ~np.concatenate((np.zeros((GROUPS, 1), dtype=bool), pixels[:, :-1]), axis=1)
    writes = starts.sum(axis=1)
    writes[-1] = max(writes[-1], 1)
    return writes


@dataclass
class Backlog:
    peak: list  # most group FIFO words waiting in each row, the head counted as a word of its own
    before_last: list  # words waiting just before each row's last group arrives
    behind: list  # groups not taken yet when each row's last group arrives, the last one not counted
    row_cycles: list  # cycles from the take of the row's last group to the next row's, the first from the first arrival
    taken: list  # cycle in which run_cut takes each group, at the last phase tried
    held: list = None  # rows whose last take finds work that the row's update waits for
    races: int = 0  # cycles in which the head takes the only stored word, a run word, as an unlit group arrives


def stage_backlog(entries, writes, dark, arrival, queue=QUEUE_RECORDS, pairs=True, full=None, tail_lit=None,
                  fill=None):
    """Overlapped stages behind the group FIFO, cycle by cycle, with group n reaching the FIFO in cycle arrival[n].

    run_cut takes the head's next group in a cycle, two groups of a pair or run word, or four groups of an unlit run
    word, while the records in flight and the groups' own writes (the row end of unlit groups) stay within queue, and
    only once fill has passed the maps of all of them (every map is ready without fill). A fully lit second group goes
    in a pair only when it holds no crossing. The two groups of a double word go one a cycle. The labeler starts a
    record's steps in the cycle after its take and takes one step a cycle, and the feature port starts a record's
    cycles once its last step is done. Records leave the count when their port cycles end. The FIFO holds a row start
    in a word of its own. An unlit or fully lit group joins the stored tail word when that is a run word of its kind
    with room. An unlit group also makes a pair word with a tail of one partly lit group or of one fully lit group,
    and a fully lit group with a tail of one partly lit group whose pixel 7 is lit (tail_lit). A partly lit group makes
    a double word with any other tail of one group. A double word in the tail whose second group would make a pair
    word with the group that arrives gives that group up to the pair word. Otherwise a group starts a word, so the
    head, which takes the incoming word only while storage is empty, is never added to.

    blob_match reads the record of each closed blob, the first in the cycle after the row end's step and each
    further one CLOSE_CYCLES after the port took the one before, behind the reads of earlier row ends. A read that is
    due when the port would start the cycles of a later row's command goes first, and a command with no port cycles
    never waits for one. A read holds the port for READ_PORT_CYCLES, after DRAIN_PORT_CYCLES more when it follows a
    one-cycle command straight away, because the write-backs of a stream of NEWs must drain before blob_acc grants it.

    A row is held, and its sts_row update can come later than a fixed delay after its last take, when that take
    finds a record in flight, the labeler or the port at work or a read of a closed blob not yet due, or when the
    row's last two groups are not both unlit, since their records reach the labeler only after the take.
    """
    if full is None:
        full = np.zeros(len(entries), dtype=bool)
    count = len(entries)
    rows = count // GROUPS
    races = 0
    peak = [0] * rows
    before_last = [0] * rows
    behind = [0] * rows
    taken = [0] * count
    held = [False] * rows
    head = None  # [word kind (0 a group, 1 unlit run, 2 lit run, 3 pair, 4 double), next group, groups left]
    storage = deque()
    flight = deque()  # cycle in which the port ends each record in flight
    reads = deque()  # cycle in which each feature read of a closed blob is due
    last_read = None
    read_floor = 0  # earliest cycle of the next read, CLOSE_CYCLES after the port took the one before
    labeler = 0
    port = 0
    last_cycles = 0  # port cycles of the work that ends at port, a read counted as none
    next_take = 0
    arrived = 0
    t = int(arrival[0])
    while next_take < count:
        if fill is not None and t > arrival[-1] + BAND_LEAD + count:
            raise ModelError(f"the fill passes no group of row {fill.row} after group {fill.group}")
        while flight and flight[0] <= t:
            flight.popleft()

        # RUN_CUT
        if fill is not None:
            fill.advance(t)
        if head is not None:
            run_word, group, left = head
            ready = fill is None or fill.ready(group, t)
            size = 2 if pairs and run_word in (1, 2, 3) and left >= 2 else 1
            if pairs and run_word == 1 and left >= 4 and (fill is None or fill.ready(group + 3, t)):
                size = 4
            elif size == 2 and fill is not None and not fill.ready(group + 1, t):
                size = 1
            if size == 2 and not dark[group + 1] and fill is not None and not fill.flat(group + 1):
                size = 1
            need = writes[group] + (writes[group + 1] if size == 2 and dark[group] else 0)
            if size == 4:
                need = int(writes[group:group + 4].sum())
            if ready and len(flight) + need <= queue:
                last = group + size - 1
                if last % GROUPS == GROUPS - 1:
                    held[last // GROUPS] = (bool(flight) or labeler > t or port > t
                                            or (last_read is not None and last_read + CLOSE_CYCLES > t)
                                            or not (dark[last] and dark[last - 1]))
                for g in range(group, group + size):
                    for n, (steps, cycles, record, closes) in enumerate(entries[g]):
                        labeler = max(labeler, t + 1) + steps
                        end = max(port, labeler)
                        if cycles:
                            while reads and max(reads[0], read_floor) <= max(port, labeler):
                                due = max(reads.popleft(), read_floor)
                                drain = DRAIN_PORT_CYCLES if last_cycles == 1 and due <= port else 0
                                port = max(port, due) + drain + READ_PORT_CYCLES
                                read_floor = port - READ_PORT_CYCLES + CLOSE_CYCLES
                                last_cycles = 0
                            port = max(port, labeler) + cycles
                            last_cycles = cycles
                            end = port
                        for _ in range(closes):
                            last_read = labeler if last_read is None else max(labeler, last_read + CLOSE_CYCLES)
                            reads.append(last_read)
                        if record:
                            flight.append(end)
                        elif flight:
                            flight[-1] = max(flight[-1], end)
                    taken[g] = t
                next_take += size
                if left > size:
                    kind = run_word if run_word < 3 else 0 if run_word == 4 else 1 if dark[group + 1] else 2
                    head = [kind, group + size, left - size]
                else:
                    head = None
                if fill is not None:
                    fill.pop(size)

        # GROUP FIFO
        racing = head is None and len(storage) == 1 and storage[0][0] in (1, 2)
        if head is None and storage:
            head = storage.popleft()
        while arrived < count and arrival[arrived] <= t:
            g = arrived
            arrived += 1
            if g % GROUPS == GROUPS - 1:
                before_last[g // GROUPS] = int(head is not None) + len(storage)
                behind[g // GROUPS] = g - next_take
            run_word = (1 if dark[g] else 2 if full[g] else 0) if g % GROUPS != 0 else 0
            races += int(racing and run_word)
            racing = False
            tail = storage[-1] if storage else None
            if head is None:
                head = [run_word, g, 1]
            elif run_word and tail and tail[0] == run_word and tail[2] < RUN_WORD_GROUPS:
                tail[2] += 1
            elif run_word and tail and tail[2] == 1 and (
                    (tail[0] == 0 and tail[1] % GROUPS and (run_word == 1 or tail_lit[tail[1]]))
                    or (tail[0] == 2 and run_word == 1)):
                storage[-1] = [3, tail[1], 2]
            elif run_word and tail and tail[0] == 4 and g % GROUPS and (run_word == 1 or tail_lit[tail[1] + 1]):
                storage[-1] = [1 if dark[tail[1]] else 2 if full[tail[1]] else 0, tail[1], 1]
                storage.append([3, tail[1] + 1, 2])
            elif not run_word and tail and tail[2] == 1 and tail[1] % GROUPS and g % GROUPS:
                storage[-1] = [4, tail[1], 2]
            else:
                storage.append([run_word, g, 1])
        row = (arrived - 1) // GROUPS
        peak[row] = max(peak[row], int(head is not None) + len(storage))
        t += 1
        if head is None and not storage and arrived < count:
            t = max(t, int(arrival[arrived]))

    last = [taken[GROUPS * (y + 1) - 1] for y in range(rows)]
    cycles = [last[0] - int(arrival[0]) + 1] + [b - a for a, b in zip(last, last[1:])]
    return Backlog(peak=peak, before_last=before_last, behind=behind, row_cycles=cycles, taken=taken, races=races,
                   held=held)


def pixel_backlog(rows, frame_starts, period=SENSOR_GROUP_CYCLES, queue=QUEUE_RECORDS, pairs=True,
                  new_cost=NEW_PORT_CYCLES, phases=None, geometry=None):
    """Group FIFO words waiting over rows sent back to back, a group every period core cycles, at the worst of the
    arrival phases (every figure is the most over the phases). With geometry (FillRows) the fill of the expected map
    runs ahead of run_cut from BAND_LEAD cycles before the first group, and otherwise every map is ready."""
    if not rows:
        return Backlog(peak=[], before_last=[], behind=[], row_cycles=[], taken=[], held=[])
    entries = []
    writes = []
    for y, lit in enumerate(rows):
        entries += row_entries(lit, rows[y - 1] if y else None, frame_starts[y], new_cost)
        writes.append(row_writes(lit))
    writes = np.concatenate(writes)
    pixels = np.concatenate(rows).reshape(-1, PIXELS_PER_BEAT)
    dark = ~pixels.any(axis=1)
    full = pixels.all(axis=1)
    tail_lit = pixels[:, -1]
    if phases is None:
        phases = SENSOR_PHASES if period != CORE_GROUP_CYCLES else [0]
    index = np.arange(len(entries))
    result = None
    for phase in phases:
        arrival = np.ceil(index * period + phase / 16).astype(np.int64)
        fill = None if geometry is None else Fill(geometry, int(arrival[0]) - BAND_LEAD)
        backlog = stage_backlog(entries, writes, dark, arrival, queue, pairs, full, tail_lit, fill)
        if result is None:
            result = backlog
        else:
            for name in ("peak", "before_last", "behind", "row_cycles", "held"):
                setattr(result, name, [max(a, b) for a, b in zip(getattr(result, name), getattr(backlog, name))])
            result.taken = backlog.taken
            result.races += backlog.races
    return result


def core_backlog(rows, frame_starts):
    """pixel_backlog at the core's rate."""
    return pixel_backlog(rows, frame_starts, period=CORE_GROUP_CYCLES)


def check_backlog(backlog, limit):
    for y, peak in enumerate(backlog.peak):
        if peak > limit:
            raise ModelError(f"row {y} has {peak} words waiting, above the {limit} that the core keeps up with")


@dataclass
class Outcome:
    results: list  # 128-bit records
    errors: int  # sts_err[6:0] at the end
    rows: int  # rows taken by the core
    label_overflow: str  # "none", "modelled" (runs dropped as decided by the model), "possible" or "certain"
    blobs: int
    max_runs: int
    max_labels: int
    worst_inactive: int  # most inactive records a lane read between two crossings
    backlog: Backlog  # pixel path at the sensor's rate, over the rows taken


def lane_reads(records, rows):
    """Records that each lane reads on each band row, as (row, bank, index) in read order.

    On row 0 a lane reads every record of its bank. On a later row y it reads from the first to the last record of
    its bank whose last row is at least y, because a record past its last row is never active again.
    """
    reads = []
    for bank in (0, 1):
        indices = list(range(bank, len(records), 2))
        for y in range(rows):
            live = indices if y == 0 else [i for i in indices if records[i].last_row >= y]
            if not live:
                continue
            reads += [(y, bank, i) for i in range(live[0], live[-1] + 1, 2)]
    return reads


def check_inactive(records, rows, limit=INACTIVE_LIMIT, carry=None):
    """Band rule on the inactive records that a lane reads between two crossings of its bank.

    The count runs across row ends and on into the next band (carry, one entry per bank, returned for that band).
    None means that the lane is a full row ahead of the fill, after a row without a crossing of its bank or on the
    first band after a reload, so it is not counted until the lane's next crossing. Returns the worst count per
    bank and the carry.
    """
    count = list(carry) if carry is not None else [None, None]
    worst = [0, 0]
    by_row = {}
    for y, bank, i in lane_reads(records, rows):
        by_row.setdefault((bank, y), []).append(i)
    for bank in (0, 1):
        for y in range(rows):
            crossed = False
            for i in by_row.get((bank, y), []):
                if records[i].active(y):
                    count[bank] = 0
                    crossed = True
                elif count[bank] is not None:
                    count[bank] += 1
                    worst[bank] = max(worst[bank], count[bank])
                    if count[bank] > limit:
                        raise ModelError(f"bank {bank} reads {count[bank]} inactive records between two crossings, "
                                         f"up to record {i} on band row {y}, above the limit of {limit}")
            if not crossed:
                count[bank] = None
    return worst, count


def aperture_regions(rows):
    """Number of 4-connected regions that each aperture number covers in a frame's expected map."""
    parent = {}

    def find(k):
        while parent[k] != k:
            parent[k] = parent[parent[k]]
            k = parent[k]
        return k

    previous = []
    for y, row in enumerate(rows):
        bounds = np.concatenate(([0], np.flatnonzero(np.diff(row)) + 1, [WIDTH]))
        current = []
        for start, end in zip(bounds[:-1], bounds[1:]):
            number = int(row[start])
            if number:
                key = (y, int(start))
                parent[key] = key
                current.append((int(start), int(end) - 1, number, key))
        for start, end, number, key in current:
            for p_start, p_end, p_number, p_key in previous:
                if p_number == number and p_start <= end and start <= p_end:
                    parent[find(key)] = find(p_key)
        previous = current

    regions = {}
    for key in parent:
        root = find(key)
        number = int(rows[root[0]][root[1]])
        regions.setdefault(number, set()).add(root)
    return {number: len(roots) for number, roots in regions.items()}


def check_frame_numbers(rows, frame):
    for number, count in aperture_regions(rows).items():
        if count > 1:
            raise ModelError(f"aperture number {number} names {count} separate apertures in frame {frame}")


def run(packet_words, pixel_words, host_rules=True, settle_rows=None):
    """Results of a packet stream and a pixel stream. host_rules=False lets a band break the inactive-record rule.
    settle_rows is the number of rows after a blob's close from which the pool takes its label as free, for a run
    with res_ready high throughout (None: never, since the interface gives no bound)."""
    state = parse_packets(packet_words)
    errors = state["errors"]

    thresholds = state["threshold"]
    threshold = 0x80
    for band_position, value in thresholds:
        if band_position == 0:
            threshold = value
        elif value != threshold:
            raise ModelError("THRESHOLD changes while rows may be in progress")

    halves = [[None] * RECORDS, [None] * RECORDS]
    band_queue = list(enumerate(state["bands"]))
    band = None
    band_row = 0
    reload = True
    frame_row = 0
    frame = -1
    frame_map = []
    taken = 0
    labeler = Labeler()
    pooled = Labeler(pool=True, settle_rows=settle_rows)
    worst_inactive = 0
    carry = None
    taken_lit = []
    taken_starts = []
    taken_lanes = []
    taken_band_first = []

    def next_band():
        nonlocal worst_inactive, carry
        if not band_queue:
            return None
        number, entry = band_queue.pop(0)
        half = halves[number % 2]
        for index, record in entry["writes"]:
            half[index] = record
        records = half[:entry["count"]]
        if any(r is None for r in records):
            raise ModelError(f"band {number} uses an edge record that was never written")
        worst, carry = check_inactive(records, entry["rows"], INACTIVE_LIMIT if host_rules else 1 << 20, carry)
        worst_inactive = max([worst_inactive] + worst)
        return {"records": records, "rows": entry["rows"]}

    for frame_start, beats in split_rows(pixel_words):
        if band is None or band_row == band["rows"]:
            band = next_band()
            band_row = 0
            if band is None:
                if not reload:
                    errors |= ERR_LATE_BAND
                reload = True
                carry = None
                continue
        if reload:
            if not frame_start:
                continue
            reload = False
        if frame_start:
            if frame_map:
                check_frame_numbers(frame_map, frame)
            frame += 1
            frame_map = []
            frame_row = 0

        if len(beats) != BEATS_PER_ROW:
            errors |= ERR_ROW_LENGTH
        pixels = unpack_row(beats)
        lit = pixels >= threshold
        lit[len(beats) * PIXELS_PER_BEAT:] = False

        crossings = band_crossings(band["records"], band_row)
        taken_lanes.append(row_lanes(crossings))
        taken_band_first.append(band_row == 0)
        expected = expected_row(crossings)
        frame_map.append(expected)
        labeler.take_row(lit, expected, frame_row, frame_start)
        pooled.take_row(lit, expected, frame_row, frame_start)
        taken_lit.append(lit)
        taken_starts.append(frame_start)

        band_row += 1
        frame_row = (frame_row + 1) & 0xFFFF
        taken += 1

    if frame_map:
        check_frame_numbers(frame_map, frame)
    results = [result_record(b, state["apertures"]) for b in labeler.results]

    # Where the holding rules decide every label, the dropped runs and the marks are known exactly.
    if pooled.decided and pooled.dropped:
        results = [marked_record(b, state["apertures"]) for b in pooled.results]
        label_overflow = "modelled"
        errors |= ERR_LABEL
    elif pooled.decided:
        label_overflow = "none"
    elif labeler.max_runs > RUNS_PER_HALF or labeler.max_live > LABELS:
        label_overflow = "certain"
        errors |= ERR_LABEL
    elif labeler.max_labels > LABELS:
        label_overflow = "possible"
    else:
        label_overflow = "none"

    return Outcome(results=results, errors=errors, rows=taken, label_overflow=label_overflow, blobs=len(results),
                   max_runs=labeler.max_runs, max_labels=labeler.max_labels, worst_inactive=worst_inactive,
                   backlog=pixel_backlog(taken_lit, taken_starts,
                                         geometry=FillRows(lanes=taken_lanes, band_first=taken_band_first)))
