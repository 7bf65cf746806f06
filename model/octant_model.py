from collections import deque
from dataclasses import dataclass, field

LINKS = 10
WORDS_PER_RECORD = 4
TRACKS_PER_LINK = 4
CLUSTERS_PER_LINK = 2
L1_FIELDS = 8
TOP_TRACKS = 16

DATA_BITS = 28
DATA_MASK = (1 << DATA_BITS) - 1
MARKER_BIT = 28
ACCEPT_BIT = 29
TEST_BIT = 30
PARITY_BIT = 31

EMPTY_TRACK = 0x0000
EMPTY_CLUSTER = 0xFFF
EMPTY_PHI = 0xFF

COUNTER_MASK = 0xFFF
HISTORY_CROSSINGS = 64
QUEUE_LENGTH = 4
STALE_AGE = 56
BUFFER_WORDS = 512
COPY_WORDS = 1 + LINKS * WORDS_PER_RECORD
STATUS_WORDS = 5
COUNTER_LIMIT = 255

# clock rates in units of 100 kHz
CORE_RATE = 824
READOUT_RATE = 625
CYCLES_PER_CROSSING = 8

SET_DEPTH = 0x10
SET_OCTANT = 0x11
SET_MASK = 0x12
CLEAR_ERRORS = 0x20
STATUS_REQUEST = 0x21
PAYLOAD_BYTES = {SET_DEPTH: 1, SET_OCTANT: 1, SET_MASK: 2, CLEAR_ERRORS: 0, STATUS_REQUEST: 0}

RESET_DEPTH = 37
RESET_OCTANT = 0
RESET_MASK = 0
MAX_DEPTH = 40

FLAGS = ("parity", "pattern", "timeout", "sync", "overflow", "accept", "order")
COUNTERS = ("dropped_full", "dropped_stale", "flush_losses", "command_errors")


# word level

def parity(value):
    return bin(value).count("1") & 1


def with_parity(word):
    word &= 0x7FFFFFFF
    return word | (parity(word) << PARITY_BIT)


def bit(value, position):
    return (value >> position) & 1


def rotate_data(value, places):
    places %= DATA_BITS
    return ((value << places) | (value >> (DATA_BITS - places))) & DATA_MASK


def walking_data(position):
    return [rotate_data(1 << position, k) for k in range(WORDS_PER_RECORD)]


def track_pt(track):
    return (track >> 10) & 0x3F


def cluster_phi(cluster):
    return (cluster >> 4) & 0xFF


# records

@dataclass
class Record:
    tracks: tuple = (EMPTY_TRACK,) * TRACKS_PER_LINK
    clusters: tuple = (EMPTY_CLUSTER,) * CLUSTERS_PER_LINK
    fields: tuple = (0,) * L1_FIELDS
    accept: int = 0
    test: bool = False
    walk: int = 0

    def data(self):
        if self.test:
            return walking_data(self.walk)
        low = self.fields[0] | self.fields[1] << 3 | self.fields[2] << 6 | self.fields[3] << 9
        high = self.fields[4] | self.fields[5] << 3 | self.fields[6] << 6 | self.fields[7] << 9
        slots = (low, high, self.clusters[0], self.clusters[1])
        return [(self.tracks[k] << 12) | slots[k] for k in range(WORDS_PER_RECORD)]

    def in_order(self):
        pts = [track_pt(track) for track in self.tracks]
        phis = [cluster_phi(cluster) for cluster in self.clusters]
        tracks_sorted = all(pts[k] >= pts[k + 1] for k in range(len(pts) - 1))
        clusters_sorted = all(phis[k] <= phis[k + 1] for k in range(len(phis) - 1))
        return tracks_sorted and clusters_sorted


def pack_words(data, accept, test, crossing):
    words = []
    for k in range(WORDS_PER_RECORD):
        word = data[k] & DATA_MASK
        if k == 0:
            word |= 1 << MARKER_BIT
            word |= (accept & 1) << ACCEPT_BIT
        else:
            word |= bit(crossing, k - 1) << ACCEPT_BIT
        word |= int(bool(test)) << TEST_BIT
        words.append(with_parity(word))
    return words


def pack_record(record, crossing):
    return pack_words(record.data(), record.accept, record.test, crossing)


def unpack_record(words):
    data = [word & DATA_MASK for word in words]
    low = data[0] & 0xFFF
    high = data[1] & 0xFFF
    fields = tuple((low >> (3 * f)) & 7 for f in range(4)) + tuple((high >> (3 * f)) & 7 for f in range(4))
    tracks = tuple(word >> 12 for word in data)
    clusters = (data[2] & 0xFFF, data[3] & 0xFFF)
    return Record(tracks=tracks, clusters=clusters, fields=fields,
                  accept=bit(words[0], ACCEPT_BIT), test=bool(bit(words[0], TEST_BIT)))


def word_tag(words):
    return sum(bit(words[k], ACCEPT_BIT) << (k - 1) for k in range(1, WORDS_PER_RECORD))


def is_marker(word):
    return bit(word, MARKER_BIT) == 1


def walking_ok(words):
    # checks the words delivered so far, so a late test record is judged on its part
    data = [word & DATA_MASK for word in words]
    if not data or bin(data[0]).count("1") != 1:
        return False
    return all(data[k] == rotate_data(data[0], k) for k in range(len(data)))


# one crossing

def is_good(words, tag, overflow=False):
    if words is None or len(words) != WORDS_PER_RECORD:
        return False
    if not is_marker(words[0]):
        return False
    if word_tag(words) != tag & 7:
        return False
    if any(parity(word) for word in words):
        return False
    return not overflow


def l1_word(records, tag, accept):
    sums = [sum(record.fields[f] for record in records) for f in range(L1_FIELDS)]
    word = 0
    for f, total in enumerate(sums):
        word |= total << (7 * f)
    word |= (tag & 7) << 56
    word |= len(records) << 59
    word |= (accept & 1) << 63
    return word


def track_slots(records_by_link):
    slots = []
    for link in range(LINKS):
        record = records_by_link.get(link)
        for position in range(TRACKS_PER_LINK):
            track = record.tracks[position] if record else EMPTY_TRACK
            slots.append((link, position, track))
    return slots


def cluster_slots(records_by_link):
    slots = []
    for link in range(LINKS):
        record = records_by_link.get(link)
        for position in range(CLUSTERS_PER_LINK):
            cluster = record.clusters[position] if record else EMPTY_CLUSTER
            slots.append((link, position, cluster))
    return slots


def sorted_tracks(records_by_link):
    slots = sorted(track_slots(records_by_link), key=lambda slot: (-track_pt(slot[2]), slot[0], slot[1]))
    return [slot[2] for slot in slots[:TOP_TRACKS]]


def sorted_clusters(records_by_link):
    slots = sorted(cluster_slots(records_by_link), key=lambda slot: (cluster_phi(slot[2]), slot[0], slot[1]))
    return [slot[2] for slot in slots]


def pack_entries(entries, width):
    word = 0
    for e, entry in enumerate(entries):
        word |= entry << (width * e)
    return word


def l2_track_word(records_by_link):
    return pack_entries(sorted_tracks(records_by_link), 16)


def l2_cluster_word(records_by_link):
    return pack_entries(sorted_clusters(records_by_link), 12)


def voted_accept(good_words):
    ones = sum(bit(words[0], ACCEPT_BIT) for words in good_words)
    return int(2 * ones > len(good_words))


@dataclass
class CrossingResult:
    tag: int
    participating: list
    good: list
    framed: bool
    contributing: list
    accept: int = 0
    l1: int = 0
    l2_track: int = 0
    l2_cluster: int = 0
    flags: dict = field(default_factory=dict)


def evaluate_crossing(delivered, tag, mask=0, up=None, timed_out=None, overflow=None):
    """delivered[i] holds the words link i delivered (None when not aligned, fewer than four when late)."""
    up = up if up is not None else [True] * LINKS
    timed_out = timed_out or [False] * LINKS
    overflow = overflow or [False] * LINKS
    flags = {name: 0 for name in FLAGS}

    participating = [i for i in range(LINKS) if not bit(mask, i) and up[i] and not timed_out[i]]
    good = [i for i in participating if is_good(delivered[i], tag, overflow[i])]
    framed = len(participating) > 0 and 2 * len(good) > len(participating)

    # per-record checks, flags of masked links stay clear
    for i in range(LINKS):
        if bit(mask, i):
            continue
        words = delivered[i]
        if words and any(parity(word) for word in words):
            flags["parity"] |= 1 << i
        if words and bit(words[0], TEST_BIT) and not walking_ok(words):
            flags["pattern"] |= 1 << i
        if overflow[i]:
            flags["overflow"] |= 1 << i
        if timed_out[i]:
            flags["timeout"] |= 1 << i

    contributing = {}
    for i in good:
        record = unpack_record(delivered[i])
        if record.test:
            continue
        if not record.in_order():
            flags["order"] |= 1 << i
            continue
        contributing[i] = record

    result = CrossingResult(tag=tag & 7, participating=participating, good=good, framed=framed,
                            contributing=sorted(contributing), flags=flags)
    if not framed:
        return result

    for i in participating:
        if i not in good:
            flags["sync"] |= 1 << i

    result.accept = voted_accept([delivered[i] for i in good])
    for i in good:
        if bit(delivered[i][0], ACCEPT_BIT) != result.accept:
            flags["accept"] |= 1 << i
    result.l1 = l1_word([contributing[i] for i in sorted(contributing)], tag, result.accept)
    result.l2_track = l2_track_word(contributing)
    result.l2_cluster = l2_cluster_word(contributing)
    return result


# commands

class CommandParser:
    def __init__(self):
        self.packet = []

    def take(self, byte):
        """Returns a finished packet as (opcode, payload, accepted) or None while one is open."""
        byte &= 0xFF
        self.packet.append(byte)
        opcode = self.packet[0]
        if opcode not in PAYLOAD_BYTES:
            self.packet = []
            return (opcode, [], False)
        if len(self.packet) <= PAYLOAD_BYTES[opcode]:
            return None
        payload = self.packet[1:]
        self.packet = []
        return (opcode, payload, payload_ok(opcode, payload))


def payload_ok(opcode, payload):
    if opcode == SET_DEPTH:
        return payload[0] <= MAX_DEPTH
    if opcode == SET_OCTANT:
        return payload[0] >> 3 == 0
    if opcode == SET_MASK:
        return payload[1] >> 2 == 0
    return True


# status and copy records

def record_header(kind, octant, depth, crossing):
    return (kind << 28) | ((octant & 7) << 25) | ((depth & 0x3F) << 19) | (crossing & COUNTER_MASK)


def status_words(octant, depth, crossing, flags, counters, running, history_full, links_up, mask):
    return [
        record_header(0x5, octant, depth, crossing),
        flags["sync"] << 20 | flags["timeout"] << 10 | flags["parity"],
        flags["accept"] << 20 | flags["overflow"] << 10 | flags["pattern"],
        int(running) << 31 | int(history_full) << 30 | flags["order"] << 20 | links_up << 10 | mask,
        counters["dropped_full"] << 24 | counters["dropped_stale"] << 16
        | counters["flush_losses"] << 8 | counters["command_errors"],
    ]


def copy_words(octant, depth, accept_crossing, history_row):
    return [record_header(0xA, octant, depth, accept_crossing)] + list(history_row)


# block at crossing level

class Concentrator:
    """Crossing-level model of the core side with an ideal readout (ro_ready always high)."""

    def __init__(self):
        self.depth = RESET_DEPTH
        self.octant = RESET_OCTANT
        self.mask = RESET_MASK
        self.parser = CommandParser()
        self.flags = {name: 0 for name in FLAGS}
        self.counters = {name: 0 for name in COUNTERS}
        self.links_up = (1 << LINKS) - 1

        self.running = False
        self.counter = 0
        self.written = 0
        # a crossing is counted in the first write port cycle after its phase 7, so a status header in that
        # cycle still sees the count before it
        self.written_seen = 0
        self.history = {}
        self.queue = deque()
        self.status_pending = False

        self.cycle = 0
        self.readout_phase = 0
        self.buffer = deque()
        self.writing = None
        self.written_words = 0
        self.copying = False
        self.records = []
        self.readout = []

    # configuration

    def command(self, data):
        for byte in data:
            packet = self.parser.take(byte)
            if packet is None:
                continue
            opcode, payload, accepted = packet
            if not accepted:
                self.count("command_errors")
            elif opcode == SET_DEPTH:
                self.depth = payload[0]
            elif opcode == SET_OCTANT:
                self.octant = payload[0]
            elif opcode == SET_MASK:
                self.mask = payload[0] | payload[1] << 8
            elif opcode == CLEAR_ERRORS:
                self.flags = {name: 0 for name in FLAGS}
                self.counters = {name: 0 for name in COUNTERS}
            elif opcode == STATUS_REQUEST:
                self.status_pending = True

    def count(self, name):
        self.counters[name] = min(self.counters[name] + 1, COUNTER_LIMIT)

    # voter

    def start(self, tag):
        self.counter = (self.counter & ~7 & COUNTER_MASK) | (tag & 7)
        self.running = True

    def restart(self):
        self.running = False
        self.written = 0
        # a copy already being written is finished
        while len(self.queue) > int(self.copying):
            self.queue.pop()
            self.count("dropped_stale")

    def crossing(self, delivered, timed_out=None, overflow=None):
        if not self.running:
            raise RuntimeError("voter not started")
        up = [bool(bit(self.links_up, i)) for i in range(LINKS)]
        result = evaluate_crossing(delivered, self.counter, self.mask, up, timed_out, overflow)
        for name in FLAGS:
            self.flags[name] |= result.flags[name]

        if result.framed:
            row = []
            for i in range(LINKS):
                words = list(delivered[i] or []) if not bit(self.mask, i) else []
                row += words + [0] * (WORDS_PER_RECORD - len(words))
            self.history[self.counter % HISTORY_CROSSINGS] = row
            self.written = min(self.written + 1, HISTORY_CROSSINGS)
            if result.accept:
                self.request(self.counter)
        else:
            self.restart()

        self.counter = (self.counter + 1) & COUNTER_MASK
        self.advance(CYCLES_PER_CROSSING)
        return result

    # accept queue

    def request(self, accept_crossing):
        if self.depth >= self.written:
            self.count("dropped_stale")
            return
        if len(self.queue) == QUEUE_LENGTH:
            self.count("dropped_full")
            return
        self.queue.append((accept_crossing, self.depth))

    # readout buffer, written one word per core cycle and drained at full ro_clk rate

    def room(self):
        return BUFFER_WORDS - len(self.buffer)

    def next_record(self):
        if self.status_pending:
            if self.room() < STATUS_WORDS:
                return None
            self.status_pending = False
            words = status_words(self.octant, self.depth, self.counter, self.flags, self.counters,
                                 self.running, self.written_seen >= HISTORY_CROSSINGS, self.links_up, self.mask)
            return words
        while self.queue:
            accept_crossing, depth = self.queue[0]
            target = (accept_crossing - depth) & COUNTER_MASK
            if (self.counter - target) & COUNTER_MASK > STALE_AGE:
                self.queue.popleft()
                self.count("dropped_stale")
                continue
            if self.room() < COPY_WORDS:
                return None
            self.copying = True
            row = self.history[target % HISTORY_CROSSINGS]
            return copy_words(self.octant, depth, accept_crossing, row)
        return None

    def advance(self, cycles):
        for _ in range(cycles):
            if self.writing is None:
                self.writing = self.next_record()
                self.written_words = 0
            if self.writing is not None:
                self.written_words += 1
                if self.written_words == len(self.writing):
                    self.records.append(list(self.writing))
                    self.buffer.extend(self.writing)
                    self.writing = None
                    if self.copying:
                        self.queue.popleft()
                        self.copying = False

            self.written_seen = self.written
            self.readout_phase += READOUT_RATE
            if self.readout_phase >= CORE_RATE:
                self.readout_phase -= CORE_RATE
                if self.buffer:
                    self.readout.append(self.buffer.popleft())
            self.cycle += 1
