from collections import deque
from dataclasses import dataclass, field

WAYS = 8
SETS = 64
TABLE_ENTRIES = 48
PIXELS = 4
CHUNKS_PER_LINE = 8
CHUNK_MASK = (1 << 128) - 1


def chunk_data(chunk):
    low = (chunk * 0x9E3779B97F4A7C15) & ((1 << 64) - 1)
    high = (chunk ^ 0x5A5A5A5A) << 32 | chunk
    return (high << 64 | low) & CHUNK_MASK


@dataclass
class Quad:
    unit: int
    request: int
    chunks: list
    line: int
    sector_a: int
    sector_b: int
    zero: list
    use_b: list
    error: bool

    @property
    def set(self):
        return self.line % SETS

    @property
    def tag(self):
        return self.line // SETS

    @property
    def select(self):
        value = 0
        for pixel in range(PIXELS):
            bits = self.zero[pixel] << 2 | self.use_b[pixel] << 1 | (self.chunks[pixel] & 1)
            value |= bits << (3 * pixel)
        return value


def decode(unit, request):
    chunks = [(request >> (32 * pixel)) & 0xFFFFFFFF for pixel in range(PIXELS)]
    line = chunks[0] >> 3
    sector_a = (chunks[0] >> 1) & 3
    in_line = [chunk >> 3 == line for chunk in chunks]
    sectors = [(chunk >> 1) & 3 for chunk in chunks]

    # only pixels in pixel 0's line name a sector
    named = {sectors[pixel] for pixel in range(PIXELS) if in_line[pixel]}
    others = sorted(named - {sector_a})
    sector_b = others[0] if others else sector_a ^ 1

    zero = [not in_line[pixel] or sectors[pixel] not in (sector_a, sector_b) for pixel in range(PIXELS)]
    use_b = [sectors[pixel] == sector_b for pixel in range(PIXELS)]
    error = not all(in_line) or len(named) > 2
    return Quad(unit, request, chunks, line, sector_a, sector_b, zero, use_b, error)


@dataclass
class Entry:
    line: int
    way: int


@dataclass
class Miss:
    line: int
    fill_id: int
    way: int


@dataclass
class Resolution:
    kind: str
    way: int
    fill_id: int = None


@dataclass
class Outstanding:
    quad: Quad
    way: int


@dataclass
class Counters:
    access: int = 0
    miss: int = 0
    error: int = 0


@dataclass
class TextureCache:
    l2_data: object = chunk_data
    ways: int = WAYS
    table_entries: int = TABLE_ENTRIES
    misses: deque = field(default_factory=deque)

    def __post_init__(self):
        self.counter_max = self.ways - 1
        self.valid = [[False] * self.ways for _ in range(SETS)]
        self.pending = [[False] * self.ways for _ in range(SETS)]
        self.tags = [[None] * self.ways for _ in range(SETS)]
        self.counts = [[self.counter_max - way for way in range(self.ways)] for _ in range(SETS)]
        self.data = {}
        self.table = [None] * self.table_entries
        self.queues = (deque(), deque())
        self.counters = (Counters(), Counters())

    # line state

    def referenced(self, set_index, way):
        return any(
            item.way == way and item.quad.set == set_index
            for queue in self.queues
            for item in queue
        )

    def victim(self, set_index):
        free = [
            way
            for way in range(self.ways)
            if not self.pending[set_index][way] and not self.referenced(set_index, way)
        ]
        if not free:
            return None
        return min(free, key=lambda way: self.counts[set_index][way])

    def touch(self, set_index, way):
        counts = self.counts[set_index]
        old = counts[way]
        for other in range(self.ways):
            if counts[other] > old:
                counts[other] -= 1
        counts[way] = self.counter_max

    def hit_way(self, line):
        set_index = line % SETS
        tag = line // SETS
        for way in range(self.ways):
            if self.valid[set_index][way] and self.tags[set_index][way] == tag:
                return way
        return None

    def live_entry(self, line):
        for fill_id, entry in enumerate(self.table):
            if entry is not None and entry.line == line:
                return fill_id
        return None

    # requests and fills

    # a stalled quad returns None and leaves no trace
    def request(self, unit, request):
        quad = decode(unit, request)
        set_index = quad.set
        way = self.hit_way(quad.line)
        fill_id = None
        if way is not None:
            kind = "hit"
        else:
            fill_id = self.live_entry(quad.line)
            if fill_id is not None:
                kind = "merge"
                way = self.table[fill_id].way
            else:
                kind = "allocate"
                way = self.victim(set_index)
                free = [index for index, entry in enumerate(self.table) if entry is None]
                if way is None or not free:
                    return None
                fill_id = free[0]
                self.valid[set_index][way] = False
                self.pending[set_index][way] = True
                self.table[fill_id] = Entry(quad.line, way)
                self.misses.append(Miss(quad.line, fill_id, way))

        self.touch(set_index, way)
        counters = self.counters[unit]
        counters.access += 1
        counters.miss += kind != "hit"
        counters.error += quad.error
        self.queues[unit].append(Outstanding(quad, way))
        return Resolution(kind, way, fill_id)

    def complete(self, fill_id):
        entry = self.table[fill_id]
        if entry is None:
            raise ValueError(f"fill id {fill_id} is not live")
        set_index = entry.line % SETS
        self.tags[set_index][entry.way] = entry.line // SETS
        self.valid[set_index][entry.way] = True
        self.pending[set_index][entry.way] = False
        base = entry.line * CHUNKS_PER_LINE
        self.data[set_index, entry.way] = [self.l2_data(base + index) for index in range(CHUNKS_PER_LINE)]
        self.table[fill_id] = None

    def texels(self, quad, way):
        stored = self.data[quad.set, way]
        value = 0
        for pixel in range(PIXELS):
            if not quad.zero[pixel]:
                value |= stored[quad.chunks[pixel] & 7] << (128 * pixel)
        return value

    def returns(self, unit):
        queue = self.queues[unit]
        result = []
        while queue:
            head = queue[0]
            set_index = head.quad.set
            if not self.valid[set_index][head.way]:
                break
            if self.tags[set_index][head.way] != head.quad.tag:
                raise AssertionError("referenced way lost its line")
            result.append(self.texels(head.quad, head.way))
            queue.popleft()
        return result

    def idle(self):
        return not any(self.queues) and all(entry is None for entry in self.table)

    def invalidate(self):
        if not self.idle():
            raise ValueError("invalidate needs an idle cache")
        for set_index in range(SETS):
            self.valid[set_index] = [False] * self.ways


def expected_texels(request, l2_data=chunk_data):
    quad = decode(0, request)
    value = 0
    for pixel in range(PIXELS):
        if not quad.zero[pixel]:
            value |= l2_data(quad.chunks[pixel]) << (128 * pixel)
    return value
