import sys
from pathlib import Path

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

import ace_model as ace  # noqa: E402


def crossing(pixel, bank, address, closing, aperture):
    return (pixel, bank, address, closing, aperture)


def pixel_rows(rows, frames=(0,), beats=None):
    """Beats for rows given as lists of lit (x0, x1) spans, lit = 0xFF and dark = 0x00."""
    words = []
    for y, spans in enumerate(rows):
        pixels = np.zeros(ace.WIDTH, dtype=np.uint8)
        for x0, x1 in spans:
            pixels[x0:x1 + 1] = 0xFF
        packed = pixels.reshape(-1, 8).copy().view("<u8")[:, 0]
        count = (beats or {}).get(y, ace.BEATS_PER_ROW)
        for k in range(count):
            first = int(k == 0)
            words.append((first and y in frames) << 65 | first << 64 | int(packed[k % ace.BEATS_PER_ROW]))
    return words


def simple_case(edges, rows, apertures, extra=()):
    packets = [ace.restart(), ace.restart(), ace.register_write(ace.REG_THRESHOLD, 0x80)]
    for number, record in apertures.items():
        packets.append(ace.aperture_packet(number, [record]))
    packets += list(extra)
    packets.append(ace.edge_packet(0, edges))
    packets.append(ace.band_start(rows, len(edges)))
    return ace.with_last(packets)


def decode(record):
    beat0 = record & (2 ** 64 - 1)
    beat1 = record >> 64
    return {"first": beat0 & 0x1FF, "second": (beat0 >> 9) & 0x1FF, "third": (beat0 >> 18) & 1,
            "overflow": (beat0 >> 19) & 1, "area": (beat0 >> 24) & 0xFFFF, "ratio": (beat0 >> 40) & 0xFFFF,
            "cx": beat1 & 0xFFFF, "offset_x": (beat1 >> 16) & 0xFFFF, "offset_y": (beat1 >> 32) & 0xFFFF,
            "last_row": beat1 >> 48}


# EDGE RECORD FIELDS

def check_edge_fields():
    edge = ace.Edge(x=0x12345, slope=-0x180, first_row=3, last_row=0x3FF, closing=1, aperture=0x155)
    word = edge.encode()
    assert word & 0xFFFFF == 0x12345
    assert (word >> 20) & 0x3FFF == 0x3E80
    assert (word >> 34) & 0x3FF == 3
    assert (word >> 44) & 0x3FF == 0x3FF
    assert (word >> 54) & 1 == 1
    assert word >> 55 == 0x155
    assert ace.Edge.decode(word) == edge


# STEPPING AND CLAMPING

def check_stepping():
    low = ace.Edge(x=0x00180, slope=-0x100, first_row=1, last_row=4, closing=0, aperture=1)
    high = ace.Edge(x=0xFFE00, slope=0x180, first_row=0, last_row=3, closing=1, aperture=1)
    pixels = [[c[0] for c in ace.band_crossings([low, high], y)] for y in range(6)]
    assert pixels == [[0xFFE], [1, 0xFFF], [0, 0xFFF], [0, 0xFFF], [0], []]
    assert low.x == 0 and high.x == ace.X_MAX


# EXPECTED MAP

def check_expected_map():
    single = ace.expected_row([crossing(10, 0, 0, 0, 5), crossing(20, 1, 0, 1, 5)])
    assert single[9] == 0 and (single[10:20] == 5).all() and single[20] == 0

    nested = ace.expected_row([crossing(10, 0, 0, 0, 1), crossing(15, 1, 0, 0, 2),
                               crossing(20, 0, 1, 1, 2), crossing(25, 1, 1, 1, 1)])
    assert (nested[10:15] == 1).all() and (nested[15:25] == 2).all() and nested[25] == 0

    # a web pixel takes the opening aperture, from either bank and in either index order
    for order in ([crossing(30, 1, 0, 1, 3), crossing(30, 0, 1, 0, 4)],
                  [crossing(30, 0, 1, 0, 4), crossing(30, 1, 0, 1, 3)],
                  [crossing(30, 0, 1, 1, 3), crossing(30, 0, 2, 0, 4)]):
        web = ace.expected_row([crossing(10, 0, 0, 0, 3)] + order + [crossing(40, 1, 1, 1, 4)])
        assert web[29] == 3 and web[30] == 4 and web[31] == 4 and web[40] == 0
        assert ace.web_row([crossing(10, 0, 0, 0, 3)] + order).nonzero()[0].tolist() == [30]

    # an aperture that opens and closes on one pixel leaves it at 0, and a closing on its own opening pixel too
    empty = ace.expected_row([crossing(10, 0, 0, 1, 6), crossing(10, 1, 0, 0, 6)])
    assert empty[10] == 0 and empty[11] == 0 and not ace.web_row([crossing(10, 0, 0, 1, 6),
                                                                  crossing(10, 1, 0, 0, 6)]).any()

    # two closings on one pixel give one map in either order
    inner = [crossing(5, 0, 0, 0, 1), crossing(8, 1, 0, 0, 2)]
    closings = [crossing(20, 0, 1, 1, 2), crossing(20, 1, 1, 1, 1)]
    assert (ace.expected_row(inner + closings) == ace.expected_row(inner + closings[::-1])).all()

    deep = [crossing(k, k % 2, k // 2, 0, 100 + k) for k in range(17)]
    deep += [crossing(50 + k, (17 + k) % 2, (17 + k) // 2, 1, 116 - k) for k in range(17)]
    count_held = ace.expected_row(deep)
    assert count_held[16] == 116 and count_held[63] == 116
    assert count_held[64] == 0 and count_held[66] == 0

    open_end = ace.expected_row([crossing(4090, 0, 0, 0, 9)])
    assert (open_end[4090:] == 9).all() and open_end[4089] == 0

    stray_close = ace.expected_row([crossing(5, 0, 0, 1, 2), crossing(8, 1, 0, 0, 2)])
    assert stray_close[5] == 0 and stray_close[7] == 0 and stray_close[8] == 2


# RESULT ARITHMETIC

def check_result():
    edges = [ace.Edge(ace.fixed(10.0), 0, 0, 0, 0, 3), ace.Edge(ace.fixed(13.0), 0, 0, 0, 1, 3)]
    record = ace.ApertureRecord(area=4, cx=11 * 16, cy=0)
    outcome = ace.run(simple_case(edges, 3, {3: record}), pixel_rows([[(10, 12)], [(12, 13)], []]))
    assert outcome.errors == 0 and outcome.rows == 3
    beat0 = 3 | 5 << 24 | 192 << 40
    beat1 = 185 | 9 << 16 | 6 << 32 | 1 << 48
    assert outcome.results == [beat1 << 64 | beat0]


def check_saturation():
    far = ace.Blob(area=300, x_sum=300 * 3000, y_sum=0, overlap=300, apertures={7}, last_row=0)
    fields = decode(ace.result_record(far, {7: ace.ApertureRecord(area=1, cx=0, cy=0xFFFFF)}))
    assert fields["ratio"] == 0xFFFF and fields["offset_x"] == 0x7FFF and fields["offset_y"] == 0x8000
    fields = decode(ace.result_record(far, {7: ace.ApertureRecord(area=0, cx=3000 * 16, cy=0)}))
    assert fields["ratio"] == 0xFFFF and fields["offset_x"] == 0 and fields["offset_y"] == 0
    bare = ace.Blob(area=2, x_sum=21, y_sum=4, overlap=0, apertures=set(), last_row=2)
    fields = decode(ace.result_record(bare, {}))
    assert fields["ratio"] == 0 and fields["offset_x"] == 0 and fields["cx"] == 168
    three = ace.Blob(area=4, x_sum=4, y_sum=0, overlap=4, apertures={9, 4, 6}, last_row=0)
    fields = decode(ace.result_record(three, {4: ace.ApertureRecord(8, 16, 0)}))
    assert (fields["first"], fields["second"], fields["third"]) == (4, 6, 1)


# BLOBS, FRAMES AND ROWS

def check_blobs():
    edges = [ace.Edge(0, 0, 1023, 1023, 0, 1)]
    u_shape = [[(0, 1), (5, 6)], [(0, 6), (9, 9)], [(0, 0), (6, 6), (9, 9)], []]
    outcome = ace.run(simple_case(edges, 4, {}), pixel_rows(u_shape))
    assert sorted(decode(r)["area"] for r in outcome.results) == [2, 13]

    # a frame start cuts a blob in two
    outcome = ace.run(simple_case(edges, 3, {}), pixel_rows([[(4, 6)], [(4, 6)], []], frames=(0, 1)))
    assert sorted(decode(r)["last_row"] for r in outcome.results) == [0, 0]

    # the last row's blob stays open
    outcome = ace.run(simple_case(edges, 2, {}), pixel_rows([[(4, 6)], [(8, 9)]]))
    assert len(outcome.results) == 1

    # a short row is completed unlit, a long row drops its extra beats
    rows = [[(4090, 4095)], [(4090, 4095)], [(4090, 4095)], []]
    outcome = ace.run(simple_case(edges, 4, {}), pixel_rows(rows, beats={1: 511, 2: 515}))
    assert outcome.errors == ace.ERR_ROW_LENGTH
    assert sorted(decode(r)["area"] for r in outcome.results) == [6, 6]


# PACKET RULES

def check_packets():
    edges = [ace.Edge(0, 0, 1023, 1023, 0, 1)]
    junk = 0x1111_2222_3333_4444
    extra = [ace.register_write(ace.REG_THRESHOLD, 0xFF) + [junk],
             ace.aperture_packet(510, [ace.ApertureRecord(1, 2, 3), ace.ApertureRecord(4, 5, 6)]) + [junk],
             ace.band_start(3, 600)]
    state = ace.parse_packets(simple_case(edges, 2, {}, extra))
    assert state["errors"] == ace.ERR_MALFORMED
    assert state["threshold"] == [(0, 0x80)]
    assert state["apertures"][511] == ace.ApertureRecord(4, 5, 6) and 512 not in state["apertures"]
    assert [b["rows"] for b in state["bands"]] == [2]

    cleared = ace.parse_packets(ace.with_last([ace.restart(), ace.restart(), [ace.header(9)],
                                               ace.register_write(ace.REG_ERR_CLEAR, 0x7F & ace.ERR_MALFORMED)]))
    assert cleared["errors"] == 0


# RESTART AFTER A RESET

def check_restart():
    junk = 0x1111_2222_3333_4444
    threshold = ace.register_write(ace.REG_THRESHOLD, 0x40)

    # the tail of a cut packet ends the first drop phase, the first Restart is taken and the second does nothing
    tail = [junk, junk | 1 << 64]
    stale = ace.with_last([ace.aperture_packet(7, [ace.ApertureRecord(1, 2, 3)]), ace.register_write(0x00, 0x11)])
    state = ace.parse_packets(tail + stale + ace.with_last([ace.restart(), ace.restart(), threshold]))
    assert state["dropped"] == 2 + len(stale) and state["threshold"] == [(0, 0x40)]
    assert state["apertures"] == {} and state["errors"] == 0

    # with no cut packet the first Restart is dropped and the second taken
    state = ace.parse_packets(ace.with_last([ace.restart(), ace.restart(), threshold]))
    assert state["dropped"] == 1 and state["threshold"] == [(0, 0x40)]

    # a Restart with a data word is malformed in normal operation and no Restart while dropping
    state = ace.parse_packets(ace.with_last([ace.restart(), ace.restart(), ace.restart() + [junk], threshold]))
    assert state["errors"] == ace.ERR_MALFORMED and state["threshold"] == [(0, 0x40)]
    state = ace.parse_packets(ace.with_last([ace.restart(), ace.restart() + [junk], ace.restart(), threshold]))
    assert state["dropped"] == 3 and state["errors"] == 0 and state["threshold"] == [(0, 0x40)]


# BAND RULE ON INACTIVE RECORDS

def pads_behind(inactive, rows, pattern_rows):
    """Bank 0 gives one crossing near the row end on the pattern rows, after a run of not yet active records."""
    waiting = [ace.Edge(ace.fixed(100.0 + 8 * k), 0, pattern_rows, rows - 1, 0, 10 + k) for k in range(inactive)]
    crossing_record = ace.Edge(ace.fixed(4000.0), 0, 0, pattern_rows - 1, 0, 9)
    return ace.deal(waiting + [crossing_record], [])


def check_band_rule():
    limit = ace.INACTIVE_LIMIT

    # across a row end bank 0 reads exactly the limit, and bank 1 only dead padding on row 0
    worst, carry = ace.check_inactive(pads_behind(limit, 4, 3), 4)
    assert worst == [limit, 0]

    # a row without a crossing of the bank lets its next row start uncounted
    quiet = [ace.dummy_edge() for _ in range(limit)] + [ace.Edge(ace.fixed(4000.0), 0, 0, 0, 0, 9)]
    assert ace.check_inactive(ace.deal(quiet, []), 6)[0] == [limit, 0]
    worst, _ = ace.check_inactive(ace.deal([ace.dummy_edge() for _ in range(3 * limit)], []), 3)
    assert worst == [0, 0]

    # the count runs on into the next band
    leading = [ace.Edge(ace.fixed(100.0), 0, 0, 1, 0, 9)] + [ace.dummy_edge() for _ in range(limit - 4)]
    _, carry = ace.check_inactive(ace.deal(leading, []), 2)
    assert carry[0] == limit - 4
    assert ace.check_inactive(ace.deal([ace.dummy_edge() for _ in range(4)] + [ace.Edge(0, 0, 0, 0, 0, 9)], []),
                              1, carry=carry)[0][0] == limit


# LABEL POOL

def check_label_pool():
    edges = [ace.Edge(0, 0, 1023, 1023, 0, 1)]

    # 200 blobs of row 0 meet in pairs in row 1 and keep their 200 labels, and one more blob lies above the dropped
    # runs, so 55 of the 60 new runs of row 1 get a label. The last labelled one goes on into row 2. Every blob has a
    # run in row 0, 1 or 2 and carries the mark.
    row0 = [span for k in range(100) for span in ((24 * k, 24 * k + 1), (24 * k + 12, 24 * k + 13))] + [(3400, 3405)]
    row1 = [(24 * k, 24 * k + 13) for k in range(100)] + [(2500 + 16 * j, 2502 + 16 * j) for j in range(60)]
    outcome = ace.run(simple_case(edges, 5, {}), pixel_rows([row0, row1, [(3364, 3384)], [], []]))
    fields = [decode(r) for r in outcome.results]
    assert outcome.label_overflow == "modelled" and outcome.errors == ace.ERR_LABEL
    assert len(fields) == 100 + 55 + 1
    assert all(f["overflow"] for f in fields)
    assert sorted((f["area"], f["last_row"]) for f in fields if f["area"] not in (3, 18)) == [(6, 0), (24, 2)]

    # a row with more than 256 runs keeps its first 256, and their blobs carry the mark
    outcome = ace.run(simple_case(edges, 2, {}), pixel_rows([[(12 * k, 12 * k + 2) for k in range(300)], []]))
    assert outcome.label_overflow == "modelled" and outcome.errors == ace.ERR_LABEL
    assert len(outcome.results) == 256 and all(decode(r)["overflow"] for r in outcome.results)

    # labels of closed blobs may still be held, so the model does not decide the new runs of row 2
    dots = [(16 * k, 16 * k + 1) for k in range(200)]
    outcome = ace.run(simple_case(edges, 4, {}), pixel_rows([dots, [], dots[:100], []]))
    assert outcome.label_overflow == "possible" and outcome.errors == 0

    # labels of blobs that closed at the end of row 1 are free in row 3 when results are formed within two rows, and
    # may still be held in row 2
    rows = [dots, [], [], dots[:100], []]
    assert ace.run(simple_case(edges, 5, {}), pixel_rows(rows), settle_rows=2).label_overflow == "none"
    assert ace.run(simple_case(edges, 4, {}), pixel_rows([dots] + rows[2:]), settle_rows=2).label_overflow == "possible"


def marks(rows, frames=(0,)):
    edges = [ace.Edge(0, 0, 1023, 1023, 0, 1)]
    outcome = ace.run(simple_case(edges, len(rows), {}), pixel_rows(rows, frames=frames))
    assert outcome.label_overflow == "modelled" and outcome.errors == ace.ERR_LABEL
    return sorted((f["area"], f["last_row"], f["overflow"]) for f in map(decode, outcome.results))


def check_overflow_marks():
    bars = [(12 * k, 12 * k + 2) for k in range(257)]

    # A frame of one row holds one label, so the last of 256 runs in the next frame's first row finds none. The
    # blobs of that row carry the mark, and the blob of the frame before does not.
    assert marks([[(1000, 1003)], bars[:256], []], frames=(0, 1)) == [(3, 0, 1)] * 255 + [(4, 0, 0)]

    # Rows 1 and 5 each hold 257 runs under one blob, so their last run finds no room. The marks go to the blobs
    # with a run in rows 0 to 2 and 4 to 5, wherever they lie in x, and to none in row 3 or in the next frame.
    rows = [[(0, 3083), (4000, 4003)], bars, [(3070, 3080), (3900, 3903)], [(3950, 3953)],
            [(0, 3083)], bars, [(2000, 2003)], []]
    assert marks(rows, frames=(0, 6)) == [(4, 0, 0), (4, 0, 1), (4, 2, 1), (4, 3, 0), (11, 2, 1), (3852, 1, 1),
                                          (3852, 5, 1)]


# PIXEL PATH BACKLOG

def lit_row(spans):
    row = np.zeros(ace.WIDTH, dtype=bool)
    for x0, x1 in spans:
        row[x0:x1 + 1] = True
    return row


def stepped_backlog(rows, frame_starts, arrival, queue):
    """Words waiting after every cycle, with each stage stepped a cycle at a time, as a reference for pixel_backlog."""
    entries = [e for y, lit in enumerate(rows) for e in ace.row_entries(lit, rows[y - 1] if y else None, frame_starts[y])]
    writes = np.concatenate([ace.row_writes(lit) for lit in rows])
    pixels = np.concatenate(rows).reshape(-1, 8)
    lit = pixels.any(axis=1)
    full = pixels.all(axis=1)

    def kind(g):
        """1 for an unlit group and 2 for a fully lit one, which run words gather, 0 for others and row starts."""
        return 0 if g % ace.GROUPS == 0 else 1 if not lit[g] else 2 if full[g] else 0

    def paired(first, second):
        return kind(second) and ((kind(first) == 0 and first % ace.GROUPS and (kind(second) == 1 or pixels[first, 7]))
                                 or (kind(first) == 2 and kind(second) == 1))

    def double(word):
        """Two groups that make neither a run word nor a pair word, which run_cut takes one at a time."""
        return len(word) == 2 and not paired(*word) and not (kind(word[0]) and kind(word[0]) == kind(word[1]))

    count = len(entries)
    words = []  # each a list of groups, the head first
    head_in_place = False
    # [record, steps left, cycles left, cycle from which the labeler may step it, group, cycles, closes]
    pending = []
    reads = []  # [cycle due, group of the row end] of each feature read of a closed blob
    last_read = None
    read_floor = 0  # earliest cycle of the next read, CLOSE_CYCLES after the port took the one before
    reading = 0  # port cycles left of the read in progress
    served = 0  # port cycles of the command whose last cycle the port served in the cycle before, a read as none
    taken = [None] * count
    waiting = np.zeros(count // ace.GROUPS, dtype=np.int64)
    t = 0
    arrived = 0
    while None in taken:
        # records in flight: those whose entries are not all done, with the steps before a row's first record in none
        flight = len({id(p[0]) for p in pending if p[0] is not None})

        head = words[0] if words and head_in_place else None
        if head is not None:
            groups = head[:1] if double(head) else head[:2]
            need = writes[groups[0]] + (writes[groups[1]] if len(groups) == 2 and not lit[groups[0]] else 0)
            # four groups of an unlit run word
            if len(head) >= 4 and kind(head[0]) == 1 and kind(head[1]) == 1:
                groups = head[:4]
                need = sum(writes[g] for g in groups)
            if flight + need <= queue:
                for g in groups:
                    taken[g] = t
                    for steps, cycles, record, closes in entries[g]:
                        owner = [g] if record else pending[-1][0] if pending else None
                        pending.append([owner, steps, cycles, t + 1, g, cycles, closes])
                del head[:len(groups)]

        # labeler, then the port, in order
        for p in pending:
            if p[1]:
                if p[3] <= t:
                    p[1] -= 1
                    if not p[1]:
                        p[3] = t + 1
                        for _ in range(p[6]):
                            last_read = t + 1 if last_read is None else max(t + 1, last_read + ace.CLOSE_CYCLES)
                            reads.append([last_read, p[4]])
                break
        # A read goes once the port has ended the cycles of its own row and no later command is under way.
        port_head = None
        for p in pending:
            if p[1] or p[3] > t:
                break
            if p[2]:
                port_head = p
                break
        if reading:
            reading -= 1
            served = 0
        elif reads and max(reads[0][0], read_floor) <= t and not any(p[2] for p in pending if p[4] <= reads[0][1]) \
                and (port_head is None or port_head[2] == port_head[5]):
            reads.pop(0)
            reading = ace.READ_PORT_CYCLES - 1 + (ace.DRAIN_PORT_CYCLES if served == 1 else 0)
            read_floor = t + reading + 1 - ace.READ_PORT_CYCLES + ace.CLOSE_CYCLES
            served = 0
        elif port_head is not None:
            port_head[2] -= 1
            served = port_head[5] if not port_head[2] else 0
        else:
            served = 0
        while pending and not pending[0][1] and not pending[0][2] and pending[0][3] <= t + 1:
            pending.pop(0)

        # group FIFO
        if head is not None and not head:
            words.pop(0)
            head_in_place = False
        if words and not head_in_place:
            head_in_place = True
        moved = len(words) == 1 and head_in_place and arrived < count and arrival[arrived] <= t
        if arrived < count and arrival[arrived] <= t:
            g = arrived
            arrived += 1
            tail = words[-1] if words else None
            # A pair word: one partly lit group with no flag and an unlit group, or a fully lit one behind its lit
            # pixel 7, or one fully lit group and an unlit group.
            pairs = tail and len(tail) == 1 and paired(tail[0], g)
            # A partly lit group with no flag makes a double word with any other word of one group with no flag.
            doubles = tail and len(tail) == 1 and tail[0] % ace.GROUPS and g % ace.GROUPS and not kind(g)
            if not words:
                words.append([g])
                head_in_place = True
            elif kind(g) and len(words) > 1 and tail and not moved and (
                    (kind(tail[0]) == kind(g) and len(tail) < ace.RUN_WORD_GROUPS and len(set(map(kind, tail))) == 1)
                    or pairs):
                tail.append(g)
            elif len(words) > 1 and not moved and doubles:
                tail.append(g)
            elif len(words) > 1 and not moved and double(tail) and paired(tail[1], g):
                words[-1] = [tail[0]]
                words.append([tail[1], g])
            else:
                words.append([g])
            waiting[(arrived - 1) // ace.GROUPS] = max(waiting[(arrived - 1) // ace.GROUPS], len(words))
        t += 1
    return waiting.tolist(), taken


def check_backlog():
    # labeler entries: passes, touches, held records, joins in the group of the row-above run's last pixel
    bars = lit_row([(0, 0), (2, 2), (9, 9), (20, 20)])
    entries = ace.row_entries(lit_row([(0, 31)]), bars, False)
    assert entries[:4] == [[(2, 4, 0, 0)], [(1, 2, 0, 0)], [(1, 2, 0, 0)], [(1, 0, 1, 0)]]
    assert entries[511] == [(1, 0, 1, 0)] and sum(len(e) for e in entries) == 5
    entries = ace.row_entries(lit_row([(50, 52)]), lit_row([(0, 0), (40, 40), (100, 100)]), False)
    assert entries[1] == [(1, 0, 0, 0)] and entries[6] == [(2, 1, 1, 0)] and entries[511] == [(1, 0, 1, 3)]
    entries = ace.row_entries(lit_row([(0, 3), (8, 11), (30, 31)]), lit_row([(0, 20)]), False)
    assert entries[0] == [(1, 2, 1, 0)] and entries[1] == [(1, 0, 1, 0)] and entries[3] == [(2, 1, 1, 0)]
    entries = ace.row_entries(lit_row([(50, 52), (4090, 4095)]), lit_row([(50, 52), (60, 62)]), True)
    assert entries[6] == [(1, 1, 1, 0)] and entries[511] == [(1, 1, 1, 0), (1, 0, 0, 2)]
    writes = ace.row_writes(lit_row([(8, 8), (10, 12), (15, 17), (4080, 4087)]))
    assert writes[:4].tolist() == [0, 3, 1, 0] and writes[510] == 1 and writes[511] == 1

    # Groups 1 to 3 hold four NEWs each at the core's rate with four records allowed. Group 2 waits for the port
    # until cycle 8, group 3 until 14, when it goes with the unlit group 4 of its pair word, and the unlit groups
    # behind them, gathered in one word, then go four a cycle (groups 5 to 12 in cycles 15 and 16), and two or one a
    # cycle once run_cut has met the groups as they arrive.
    row = lit_row([(8 * g + i, 8 * g + i) for g in (1, 2, 3) for i in (0, 2, 4, 6)])
    backlog = ace.pixel_backlog([row], [True], period=ace.CORE_GROUP_CYCLES, queue=4)
    assert backlog.taken[:13] == [1, 2, 8, 14, 14] + [15] * 4 + [16] * 4 and backlog.taken[17:20] == [20, 20, 21]
    assert backlog.peak == [3] and backlog.before_last == [1] and backlog.row_cycles == [514]
    assert ace.pixel_backlog([row], [True], period=ace.CORE_GROUP_CYCLES, queue=4, pairs=False).taken[4:6] == [15, 16]

    # Pads of four pixels at an 8-pixel pitch in groups 0 to 127 of two rows. The first row's NEWs keep up. In the
    # second, 128 ADDs of two port cycles arrive in 184 cycles, so the port is 72 cycles behind at the last pad, the
    # 8 records in flight hold 16 of them, and 28 pads wait two to a double word behind the head, but the last double
    # word splits, since its second pad makes a pair word with the first unlit group, and the unlit word follows. At
    # the core's rate the port is 128 cycles behind, and 56 pads wait in 28 double words.
    pads = lit_row(pads_spans())
    backlog = ace.pixel_backlog([pads, pads, lit_row([])], [True, False, False])
    assert backlog.peak == [1, 17, 1] and backlog.before_last == [0, 0, 0]
    assert ace.pixel_backlog([pads, pads], [True, False], period=ace.CORE_GROUP_CYCLES).peak == [1, 30]

    # 128 dots close at the end of an unlit row, and blob_match reads their records through the next row at the
    # core's rate, whose 128 new runs end 6 groups before its end. A read right behind a NEW waits for the write-backs
    # to drain, so groups still wait when that row's last group arrives.
    dots = lit_row([(4 * k, 4 * k) for k in range(128)])
    news = lit_row([(4048 - 6 * (128 - k), 4051 - 6 * (128 - k)) for k in range(128)])
    backlog = ace.pixel_backlog([dots, lit_row([]), news, lit_row([])], [True, False, False, False],
                                period=ace.CORE_GROUP_CYCLES)
    assert backlog.before_last[2] > 0 and ace.row_entries(lit_row([]), dots, False)[511] == [(1, 0, 1, 128)]

    # the stages against a reference stepped a cycle at a time, at both rates
    rng = np.random.default_rng(5)
    rows = [rng.random(ace.WIDTH) < density for density in (0.01, 0.05, 0.4, 0.02)]
    rows.append(lit_row([(16 * k, 16 * k + 1) for k in range(200)]))
    rows.append(pads)
    rows.append(lit_row([(1, 4090)]))
    rows += [dots, lit_row([]), news]
    starts = [True, False, True, False, False, False, False, False, False, False]
    index = np.arange(len(rows) * ace.GROUPS)
    for period, phase, queue in ((ace.SENSOR_GROUP_CYCLES, 6, 8), (ace.SENSOR_GROUP_CYCLES, 0, 16),
                                 (ace.CORE_GROUP_CYCLES, 0, 8)):
        arrival = np.ceil(index * period + phase / 16).astype(np.int64)
        backlog = ace.pixel_backlog(rows, starts, period=period, queue=queue, phases=[phase])
        waiting, taken = stepped_backlog(rows, starts, arrival, queue)
        assert backlog.taken == taken, (period, queue)
        assert backlog.peak == waiting, (period, queue, backlog.peak, waiting)

    # The fill: rows lit from end to end over 128 one-pixel openings at a 2-pixel pitch, at the core's rate. The fill
    # passes the 32 dense groups at about four cycles a group, and run_cut makes the wait up in lit pairs within the
    # row. With the openings at the row end the row is counted late, and the dark row after it makes the wait up.
    def fine(x0):
        return ace.FillRows(lanes=[[[x0 + 2 * i for i in range(128)], [x0 + 2 * i + 1 for i in range(128)]], [[], []]],
                            band_first=[True, False])

    lit = [lit_row([(0, ace.WIDTH - 1)]), lit_row([])]
    for x0, first in ((250, 514), (ace.WIDTH - 256, 607)):
        backlog = ace.pixel_backlog(lit, [True, False], period=ace.CORE_GROUP_CYCLES, geometry=fine(x0))
        assert backlog.row_cycles[0] == first and sum(backlog.row_cycles) <= 1024 + 2 and max(backlog.peak) <= 4
    late = ace.pixel_backlog(lit, [True, False], period=ace.CORE_GROUP_CYCLES, geometry=fine(250), pairs=False)
    assert late.row_cycles == [606, 512]
    assert ace.pixel_backlog(lit, [True, False], period=ace.CORE_GROUP_CYCLES).row_cycles[0] == 513

    # Six such rows lit up to the openings' last group and behind them in 16-pixel runs at a 32-pixel pitch from
    # pixel 4 of a group, so the groups there are in turn partly lit, fully lit, partly lit and unlit. They pair as
    # a partly lit group with the fully lit or the unlit group after it, and the rows take 512 cycles. Without pairs
    # the wait grows by about 100 cycles a row. With 8-pixel runs at a 16-pixel pitch behind the openings their ADDs
    # need the port for 450 cycles a row, and the rows fall behind with pairs too.
    def behind(x0, start, length, pitch):
        row = lit_row([(0, (x0 + 255) // 8 * 8 + 7)] + [(x, min(x + length, ace.WIDTH) - 1)
                                                        for x in range(start, ace.WIDTH, pitch)])
        geometry = fine(x0)
        geometry = ace.FillRows(lanes=geometry.lanes[:1] * 6 + geometry.lanes[1:], band_first=[True] + [False] * 6)
        return [row] * 6 + [lit_row([])], geometry

    rows, geometry = behind(250, 8 * ((250 + 255) // 8 + 1) + 4, 16, 32)
    starts = [True] + [False] * 6
    paired = ace.pixel_backlog(rows, starts, period=ace.CORE_GROUP_CYCLES, geometry=geometry)
    assert paired.row_cycles[1:] == [512] * 6 and max(paired.peak) <= ace.CORE_WORDS, paired.row_cycles
    single = ace.pixel_backlog(rows, starts, period=ace.CORE_GROUP_CYCLES, geometry=geometry, pairs=False)
    assert min(single.row_cycles[1:6]) > 600 and max(single.peak) > ace.GROUP_FIFO_WORDS
    rows, geometry = behind(250, 8 * ((250 + 255) // 8 + 1) + 8, 8, 16)
    assert max(ace.pixel_backlog(rows, starts, period=ace.CORE_GROUP_CYCLES, geometry=geometry).row_cycles[1:6]) > 580

    # a case carries the backlog of the rows that the core takes
    outcome = ace.run(simple_case([ace.Edge(0, 0, 1023, 1023, 0, 1)], 3, {}), pixel_rows([pads_spans()] * 2 + [[]]))
    assert outcome.backlog.before_last == [0, 0, 0] and max(outcome.backlog.peak) > 1


def pads_spans():
    return [(8 * k + 2, 8 * k + 5) for k in range(128)]


# STIMULUS THE MODEL REFUSES

def refused(action):
    try:
        action()
    except ace.ModelError:
        return True
    return False


def check_refusals():
    out_of_order = [ace.Edge(ace.fixed(50.0), 0, 0, 1, 0, 1), ace.Edge(ace.fixed(60.0), 0, 0, 1, 1, 1),
                    ace.Edge(ace.fixed(40.0), 0, 0, 1, 0, 2), ace.Edge(ace.fixed(70.0), 0, 0, 1, 1, 2)]
    assert refused(lambda: ace.check_sweep(out_of_order, 2))
    crossed = [ace.Edge(ace.fixed(10.0), ace.fixed(4.0), 0, 9, 0, 1), ace.Edge(ace.fixed(30.0), 0, 0, 9, 0, 2)]
    assert refused(lambda: ace.sweep_order(crossed, 10))
    assert refused(lambda: ace.expected_row([crossing(10, 0, 0, 0, 1), crossing(10, 1, 0, 0, 2)]))
    assert refused(lambda: ace.expected_row([crossing(10, 0, 0, 0, 1), crossing(10, 0, 1, 0, 2)]))

    # one inactive record above the limit
    assert refused(lambda: ace.check_inactive(pads_behind(ace.INACTIVE_LIMIT + 1, 4, 3), 4))

    # two separate apertures with one number in a frame, and a record written after its band started
    twins = [ace.Edge(ace.fixed(10.0), 0, 0, 1, 0, 5), ace.Edge(ace.fixed(20.0), 0, 0, 1, 1, 5),
             ace.Edge(ace.fixed(40.0), 0, 0, 1, 0, 5), ace.Edge(ace.fixed(50.0), 0, 0, 1, 1, 5)]
    record = ace.ApertureRecord(20, 0, 0)
    assert refused(lambda: ace.run(simple_case(twins, 2, {5: record}), pixel_rows([[], []])))
    assert not refused(lambda: ace.run(simple_case(twins[:2], 2, {5: record}), pixel_rows([[], []])))
    late = simple_case(twins[:2], 2, {}) + ace.with_last([ace.aperture_packet(5, [record])])
    assert refused(lambda: ace.parse_packets(late))
    early = simple_case(twins[:2], 2, {}) + ace.with_last([ace.aperture_packet(6, [record])])
    assert not refused(lambda: ace.parse_packets(early))

    # a row whose backlog is beyond the limit
    bars = lit_row([(2 * k, 2 * k) for k in range(128)])
    backlog = ace.pixel_backlog([bars, bars], [True, False])
    assert not refused(lambda: ace.check_backlog(backlog, max(backlog.peak)))
    assert refused(lambda: ace.check_backlog(backlog, max(backlog.peak) - 1))

    # a stream that never leaves the reset drop state
    assert refused(lambda: ace.parse_packets(ace.with_last([ace.restart(), ace.register_write(0x00, 1)])))


def main():
    checks = [check_edge_fields, check_stepping, check_expected_map, check_result, check_saturation,
              check_blobs, check_label_pool, check_overflow_marks, check_packets, check_restart, check_band_rule,
              check_backlog, check_refusals]
    for check in checks:
        check()
    print(f"model checks passed: {len(checks)}")


if __name__ == "__main__":
    main()
