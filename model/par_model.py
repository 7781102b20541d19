# Peer address resolver reference model

from collections import deque
from dataclasses import dataclass

# Sizes
FLOWS = 1024
PATHS = 8
CONTEXTS = 256
WINDOWS = 2048
MAX_WINDOWS_PER_CHUNK = 8
CALENDAR_SLOTS = 256
COUNT_WIDTH = 24
COUNT_MAX = (1 << COUNT_WIDTH) - 1
ADDRESS_MASK = (1 << 48) - 1
PAGE_LOG2 = {0: 12, 1: 16, 2: 21}

# Error codes, in priority order
ERR_NONE = 0
ERR_CONTEXT = 1
ERR_ZERO_LENGTH = 2
ERR_RANK = 3
ERR_PAST_RANK = 4
ERR_WINDOW_COUNT = 5
ERR_INDEX = 6
ERR_NO_PATH = 7
ERR_WINDOW_INVALID = 8
ERR_WINDOW_SHORT = 9
ERR_RESERVED = 10
ERR_UNDERFLOW = 11

# AHB register map
ADDR_CONTEXT_BASE = 0x0000
ADDR_CONTEXT_END = 0x07FF
ADDR_WEIGHTS_BASE = 0x1000
ADDR_WEIGHTS_END = 0x2FFF
ADDR_LIMIT = 0x4000
ADDR_STATUS = 0x4004
ADDR_UNDERFLOW_FLOW = 0x4008
ADDR_ID = 0x400C
ADDR_WINDOW_BASE = 0x8000
ADDR_WINDOW_END = 0xFFFF

OKAY = 0
ERROR = 1


def bits(value, lsb, width):
    return (value >> lsb) & ((1 << width) - 1)


def bit_reverse8(value):
    result = 0
    for i in range(8):
        result |= ((value >> i) & 1) << (7 - i)
    return result


class ModelError(Exception):
    """Raised when a stimulus has no outcome that the specification fixes."""


# Descriptor
@dataclass
class Descriptor:
    comm: int
    rank: int
    offset: int
    length: int
    flow: int
    reserved: int = 0

    def encode(self):
        return (bits(self.comm, 0, 8)
                | bits(self.rank, 0, 16) << 8
                | bits(self.offset, 0, 56) << 24
                | bits(self.length, 0, 30) << 80
                | bits(self.flow, 0, 10) << 110
                | bits(self.reserved, 0, 8) << 120)

    @classmethod
    def decode(cls, word):
        return cls(comm=bits(word, 0, 8), rank=bits(word, 8, 16), offset=bits(word, 24, 56),
                   length=bits(word, 80, 30), flow=bits(word, 110, 10), reserved=bits(word, 120, 8))


# Communicator context entry
@dataclass
class Context:
    valid: int
    base: int
    ranks: int
    wpr: int
    span_log2: int
    page: int
    mask: int
    spare: int = 0

    def encode(self):
        return (bits(self.valid, 0, 1)
                | bits(self.base, 0, 11) << 1
                | bits(self.ranks, 0, 16) << 12
                | bits(self.wpr, 0, 4) << 28
                | bits(self.span_log2, 0, 6) << 32
                | bits(self.page, 0, 2) << 38
                | bits(self.mask, 0, 8) << 40
                | bits(self.spare, 0, 16) << 48)

    @classmethod
    def decode(cls, word):
        return cls(valid=bits(word, 0, 1), base=bits(word, 1, 11), ranks=bits(word, 12, 16),
                   wpr=bits(word, 28, 4), span_log2=bits(word, 32, 6), page=bits(word, 38, 2),
                   mask=bits(word, 40, 8), spare=bits(word, 48, 16))

    def legal(self):
        return self.valid == 1 and 12 <= self.span_log2 <= 47 and self.page != 3


# Window entry
@dataclass
class Window:
    valid: int
    generation: int
    base: int
    length: int
    key: int
    device: int
    spare: int = 0

    def encode(self):
        return (bits(self.valid, 0, 1)
                | bits(self.generation, 0, 8) << 1
                | bits(self.base, 0, 48) << 9
                | bits(self.length, 0, 32) << 57
                | bits(self.key, 0, 32) << 89
                | bits(self.device, 0, 6) << 121
                | bits(self.spare, 0, 1) << 127)

    @classmethod
    def decode(cls, word):
        return cls(valid=bits(word, 0, 1), generation=bits(word, 1, 8), base=bits(word, 9, 48),
                   length=bits(word, 57, 32), key=bits(word, 89, 32), device=bits(word, 121, 6),
                   spare=bits(word, 127, 1))


# Segment
@dataclass
class Segment:
    address: int
    length: int
    key: int
    device: int
    generation: int
    flow: int
    first: int
    last: int

    def encode(self):
        return (bits(self.address, 0, 48)
                | bits(self.length, 0, 22) << 48
                | bits(self.key, 0, 32) << 70
                | bits(self.device, 0, 6) << 102
                | bits(self.generation, 0, 8) << 108
                | bits(self.flow, 0, 10) << 116
                | bits(self.first, 0, 1) << 126
                | bits(self.last, 0, 1) << 127)

    @classmethod
    def decode(cls, word):
        return cls(address=bits(word, 0, 48), length=bits(word, 48, 22), key=bits(word, 70, 32),
                   device=bits(word, 102, 6), generation=bits(word, 108, 8), flow=bits(word, 116, 10),
                   first=bits(word, 126, 1), last=bits(word, 127, 1))


# Completion and release words
def completion_word(flow, count):
    return bits(flow, 0, 10) | bits(count, 0, 22) << 10


def release_word(flow, code):
    error = 1 if code else 0
    return bits(flow, 0, 10) | error << 10 | bits(code, 0, 4) << 11


def decode_release(word):
    return bits(word, 0, 10), bits(word, 10, 1), bits(word, 11, 4)


# Path choice
def masked_weights(weights_word, mask):
    return [bits(weights_word, 8 * p, 8) if (mask >> p) & 1 else 0 for p in range(PATHS)]


def choose_path(slot, weights):
    total = sum(weights)
    if total == 0:
        raise ModelError("no path has a weight")
    target = (bit_reverse8(slot % CALENDAR_SLOTS) * total) >> 8
    cumulative = 0
    for path, weight in enumerate(weights):
        if cumulative <= target < cumulative + weight:
            return path
        cumulative += weight
    raise AssertionError("calendar target outside the weight range")


# Chunk resolution result
@dataclass
class Resolution:
    code: int
    flow: int
    segments: list
    weights: list


class ParModel:
    def __init__(self, fanout=4, generation_check=False):
        self.fanout = fanout
        self.generation_check = generation_check
        self.weights = [None] * FLOWS
        self.staging = {"context": [0], "weights": [0], "window": [0, 0, 0]}
        self.reset_core()
        self.segments = []
        self.releases = []
        self.pending = deque()

    # Reset and clearing walk
    def reset_core(self):
        self.context = [0] * CONTEXTS
        self.windows = [0] * WINDOWS
        self.count = [0] * FLOWS
        self.position = [0] * FLOWS
        self.limit = COUNT_MAX
        self.sticky_underflow = 0
        self.underflow_flow = 0
        self.core_ready = True
        self.pending = deque()

    def counter_word(self, flow):
        return self.count[flow] | self.position[flow] << COUNT_WIDTH

    # Checks and segment plan
    def resolve(self, desc):
        ctx = Context.decode(self.context[desc.comm])
        if not ctx.legal():
            return Resolution(ERR_CONTEXT, desc.flow, [], [])
        if desc.length == 0:
            return Resolution(ERR_ZERO_LENGTH, desc.flow, [], [])
        if desc.rank >= ctx.ranks:
            return Resolution(ERR_RANK, desc.flow, [], [])

        span = ctx.span_log2
        span_size = 1 << span
        last = desc.offset + desc.length - 1
        first_window = desc.offset >> span
        last_window = last >> span
        if last_window >= 1 << ctx.wpr:
            return Resolution(ERR_PAST_RANK, desc.flow, [], [])
        if last_window - first_window >= MAX_WINDOWS_PER_CHUNK:
            return Resolution(ERR_WINDOW_COUNT, desc.flow, [], [])
        rank_base = ctx.base + (desc.rank << ctx.wpr)
        if rank_base + last_window >= WINDOWS:
            return Resolution(ERR_INDEX, desc.flow, [], [])

        if self.weights[desc.flow] is None:
            raise ModelError(f"weights of flow {desc.flow} were never written")
        weights = masked_weights(self.weights[desc.flow], ctx.mask)
        if sum(weights) == 0:
            return Resolution(ERR_NO_PATH, desc.flow, [], weights)

        touched = {w: Window.decode(self.windows[rank_base + w])
                   for w in range(first_window, last_window + 1)}
        if any(entry.valid == 0 for entry in touched.values()):
            return Resolution(ERR_WINDOW_INVALID, desc.flow, [], weights)
        for w, entry in touched.items():
            required = (last & (span_size - 1)) + 1 if w == last_window else span_size
            if entry.length < required:
                return Resolution(ERR_WINDOW_SHORT, desc.flow, [], weights)
        if self.generation_check:
            if any(entry.generation != desc.reserved for entry in touched.values()):
                return Resolution(ERR_RESERVED, desc.flow, [], weights)
        elif desc.reserved != 0:
            return Resolution(ERR_RESERVED, desc.flow, [], weights)

        g_log2 = min(span, PAGE_LOG2[ctx.page])
        end_of_chunk = desc.offset + desc.length
        first_granule = desc.offset >> g_log2
        count = (last >> g_log2) - first_granule + 1
        segments = []
        for j in range(count):
            start = desc.offset if j == 0 else (first_granule + j) << g_log2
            end = min((first_granule + j + 1) << g_log2, end_of_chunk)
            entry = touched[start >> span]
            segments.append(Segment(
                address=(entry.base + (start & (span_size - 1))) & ADDRESS_MASK,
                length=end - start,
                key=entry.key,
                device=entry.device,
                generation=entry.generation,
                flow=desc.flow,
                first=int(j == 0),
                last=int(j == count - 1)))
        return Resolution(ERR_NONE, desc.flow, segments, weights)

    # Counter update, every update to one flow in one cycle merged
    def update(self, flow, admitted=0, completed=()):
        old = self.count[flow]
        grown = old + admitted
        taken = sum(completed)
        new = min(grown - taken, COUNT_MAX)
        self.position[flow] = (self.position[flow] + admitted) % CALENDAR_SLOTS
        released = []
        if new < 0:
            self.count[flow] = 0
            self.sticky_underflow = 1
            self.underflow_flow = flow
            if grown != 0:
                released.append(release_word(flow, ERR_UNDERFLOW))
        else:
            self.count[flow] = new
            if new == 0 and taken > 0:
                released.append(release_word(flow, ERR_NONE))
        self.releases.extend(released)
        return released

    # Descriptor stream, in order; a chunk at the limit holds every chunk behind it
    def submit(self, desc):
        self.pending.append(desc)
        return self.advance()

    def advance(self):
        issued = []
        while self.pending:
            desc = self.pending[0]
            result = self.resolve(desc)
            if result.code != ERR_NONE:
                self.pending.popleft()
                self.releases.append(release_word(desc.flow, result.code))
                continue
            if self.count[desc.flow] >= self.limit:
                break
            self.pending.popleft()
            issued.extend(self.admit(desc.flow, result))
        return issued

    def held(self):
        return len(self.pending) > 0

    def admit(self, flow, result):
        position = self.position[flow]
        issued = []
        for j, segment in enumerate(result.segments):
            path = choose_path(position + j, result.weights)
            issued.append((path, segment))
        self.update(flow, admitted=len(result.segments))
        self.segments.extend(issued)
        return issued

    # Completion ports
    def complete(self, flow, count):
        if count == 0:
            return []
        released = self.update(flow, completed=(count,))
        self.advance()
        return released

    # AHB register map
    def decode_address(self, address):
        if ADDR_CONTEXT_BASE <= address <= ADDR_CONTEXT_END:
            offset = address - ADDR_CONTEXT_BASE
            return "context", offset >> 3, (offset >> 2) & 1
        if ADDR_WEIGHTS_BASE <= address <= ADDR_WEIGHTS_END:
            offset = address - ADDR_WEIGHTS_BASE
            return "weights", offset >> 3, (offset >> 2) & 1
        if ADDR_WINDOW_BASE <= address <= ADDR_WINDOW_END:
            offset = address - ADDR_WINDOW_BASE
            return "window", offset >> 4, (offset >> 2) & 3
        registers = {ADDR_LIMIT: "limit", ADDR_STATUS: "status",
                     ADDR_UNDERFLOW_FLOW: "underflow_flow", ADDR_ID: "id"}
        if address in registers:
            return registers[address], 0, 0
        return None

    def access_error(self, address, size):
        if size != 2 or address & 3:
            return True
        if self.decode_address(address) is None:
            return True
        return not self.core_ready

    def table_rows(self, table):
        return {"context": self.context, "weights": self.weights, "window": self.windows}[table]

    def ahb_write(self, address, data, size=2):
        if self.access_error(address, size):
            return ERROR
        target, index, word = self.decode_address(address)
        data &= 0xFFFFFFFF

        # Stage every word but the last, and commit the entry on its last word
        if target in self.staging:
            staged = self.staging[target]
            if word < len(staged):
                staged[word] = data
                return OKAY

            # Chunks behind a held one read the tables at times that the model does not know
            if self.pending:
                raise ModelError("a table write while chunks are held has no fixed outcome")
            entry = data << (32 * len(staged))
            for i, value in enumerate(staged):
                entry |= value << (32 * i)
            self.table_rows(target)[index] = entry
            return OKAY

        if target == "limit":
            self.limit = data & COUNT_MAX
            self.advance()
        elif target == "status" and data & 2:
            self.sticky_underflow = 0
        return OKAY

    def ahb_read(self, address, size=2):
        if self.access_error(address, size):
            return ERROR, 0
        target, index, word = self.decode_address(address)
        if target in self.staging:
            entry = self.table_rows(target)[index]
            if entry is None:
                raise ModelError(f"weights of flow {index} were never written")
            return OKAY, bits(entry, 32 * word, 32)
        if target == "limit":
            return OKAY, self.limit
        if target == "status":
            return OKAY, 1 | self.sticky_underflow << 1
        if target == "underflow_flow":
            return OKAY, self.underflow_flow
        return OKAY, self.fanout & 0xF
