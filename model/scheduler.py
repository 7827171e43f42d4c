# ============================================================================
# scheduler.py : codewords to operation streams for the slot
# ============================================================================

import numpy as np

import bg2
import fec_model as fm
import schedule_sim as ss

WORKLOAD_SEED = 11
WORKLOAD_CODEWORDS = 10
WORKLOAD_EBN0_DB = (1.0, 3.0)
LLR_SCALE = 4.0
OFFSET = 2
MAXIMUM_ITERATIONS = 12
LAYERS = 32

# Column read order chosen in every frame; False reads each layer in table order
CHOOSE_COLUMNS = True

# Layer order and bank of each column, from schedule_sim.py --derive
LAYER_ORDER = (10, 17, 11, 9, 23, 26, 20, 21, 5, 24, 27, 7, 29, 0, 31, 6,
               2, 28, 18, 16, 13, 30, 4, 8, 3, 12, 25, 14, 19, 1, 22, 15)
COLUMN_BANK = (1, 1, 0, 1, 1, 0, 0, 1, 0, 1, 0, 0, 0, 0, 0, 0, 0, 1, 0, 1, 0,
               0, 0, 1, 1, 1, 1, 1, 0, 0, 0, 1, 1, 0, 0, 1, 1, 1, 1, 0, 1, 1)


# ----------------------------------------------------------------------------
# Code and channel
# ----------------------------------------------------------------------------

def gf2_inverse(matrix):
    size = len(matrix)
    work = np.concatenate([matrix % 2, np.eye(size, dtype=np.uint8)], axis=1).astype(np.uint8)
    for column in range(size):
        pivot = column + int(np.argmax(work[column:, column]))
        if not work[pivot, column]:
            raise ValueError("parity part is singular")
        work[[column, pivot]] = work[[pivot, column]]
        rows = np.nonzero(work[:, column])[0]
        rows = rows[rows != column]
        work[rows] ^= work[column]
    return work[:, size:]


class Code:
    """Base graph 2, rows 0 to 31, lifted by z; column j holds bits j*z to j*z+z-1."""

    def __init__(self, z):
        self.z = z
        self.rows = bg2.shifts(z)
        core = np.zeros((4 * z, 4 * z), np.uint8)
        for row in range(4):
            for column, shift in self.rows[row]:
                if 10 <= column <= 13:
                    for i in range(z):
                        core[row * z + i, (column - 10) * z + (i + shift) % z] ^= 1
        self.core_inverse = gf2_inverse(core)

    def row_sum(self, bits, row, skip=()):
        total = np.zeros(self.z, np.uint8)
        for column, shift in self.rows[row]:
            if column not in skip:
                total ^= np.roll(bits[column], -shift)
        return total

    def encode(self, information):
        bits = np.zeros((bg2.COLUMNS, self.z), np.uint8)
        bits[:bg2.INFORMATION_COLUMNS] = information
        core_columns = range(10, 14)
        right = np.concatenate([self.row_sum(bits, row, core_columns) for row in range(4)])
        bits[10:14] = ((self.core_inverse.astype(np.int64) @ right) % 2).reshape(4, self.z)
        for row in range(4, LAYERS):
            bits[10 + row] = self.row_sum(bits, row, (10 + row,))
        if not self.valid(bits):
            raise AssertionError("encoder produced a non-codeword")
        return bits

    def valid(self, bits):
        return not any(self.row_sum(bits, row).any() for row in range(LAYERS))


def channel(bits, ebn0_db, rng, scale=LLR_SCALE):
    """BPSK over AWGN at the code rate 1/4; returns 8-bit LLRs, punctured columns 0."""
    rate = bg2.INFORMATION_COLUMNS / (bg2.COLUMNS - bg2.PUNCTURED_COLUMNS)
    sigma = np.sqrt(1.0 / (2.0 * rate * 10 ** (ebn0_db / 10)))
    received = 1.0 - 2.0 * bits + sigma * rng.standard_normal(bits.shape)
    llr = 2.0 * received / sigma ** 2
    llr[:bg2.PUNCTURED_COLUMNS] = 0.0
    return llr, np.clip(np.rint(llr * scale), -127, 127).astype(np.int32)


def random_codeword(code, ebn0_db, rng):
    information = rng.integers(0, 2, (bg2.INFORMATION_COLUMNS, code.z), dtype=np.uint8)
    bits = code.encode(information)
    return Codeword(bits, *channel(bits, ebn0_db, rng))


# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

class Codeword:
    def __init__(self, bits, llr_real, llr):
        self.bits = bits
        self.llr_real = llr_real
        self.llr = llr
        self.addresses = None
        self.rotation = [0] * bg2.COLUMNS
        self.position = 0
        self.stores = {}


class Candidate:
    def __init__(self, column, shift, position, later):
        self.column = column
        self.shift = shift
        self.position = position
        self.later = later


def update_word(code, codeword, slot, candidate, index, count):
    """UPDATE of one column; index counts the columns already issued in the layer."""
    row = LAYER_ORDER[codeword.position % LAYERS]
    delta = (candidate.shift - codeword.rotation[candidate.column]) % code.z
    return fm.encode(
        fm.UPDATE, address=codeword.addresses[candidate.column], shift=delta,
        entry=LAYERS * slot + row, column=candidate.position, first=int(index == 0),
        last=int(index == count - 1), init=int(codeword.position < LAYERS), codeword=slot)


def place_layer(stream, code, codeword, slot):
    """Emits the next layer of a codeword.

    In every frame the column read next is one that can issue, and among those
    one that the codeword's next layer also reads, so that it is written back
    early. A frame in which no column can issue takes a filler if one is ready."""
    row = LAYER_ORDER[codeword.position % LAYERS]
    following = {column for column, _ in code.rows[LAYER_ORDER[(codeword.position + 1) % LAYERS]]}
    candidates = [Candidate(column, shift, position, column not in following)
                  for position, (column, shift) in enumerate(code.rows[row])]
    count = len(candidates)
    for index in range(count):
        while True:
            words = {id(candidate): update_word(code, codeword, slot, candidate, index, count)
                     for candidate in candidates}
            choice = candidates if CHOOSE_COLUMNS else candidates[:1]
            ready = [candidate for candidate in choice
                     if stream.intake.blocked(words[id(candidate)]) is None]
            if ready:
                break
            if not stream.fill():
                stream.intake.stalls[stream.intake.blocked(words[id(candidates[0])])] += 1
                stream.intake.end_frame()
        chosen = min(ready, key=lambda candidate: candidate.later)
        stream.emit(words[id(chosen)])
        codeword.rotation[chosen.column] = chosen.shift
        candidates.remove(chosen)
    codeword.position += 1


def store_words(code, codeword, columns=range(bg2.INFORMATION_COLUMNS)):
    """VSTOREs that return the columns in natural order."""
    return [fm.encode(fm.VSTORE, address=codeword.addresses[column],
                      shift=(-codeword.rotation[column]) % code.z) for column in columns]


def decoded(codeword, z):
    """Information bits from the store words of a codeword."""
    return np.array([(codeword.stores[column][:z] < 0).astype(np.uint8)
                     for column in range(bg2.INFORMATION_COLUMNS)])


# ----------------------------------------------------------------------------
# Streams
# ----------------------------------------------------------------------------

class Filler:
    """A vector load or store that fills a stall frame once its predecessor is out."""

    def __init__(self, word, load=None, after=None, codeword=None, column=None):
        self.word = word
        self.load = load
        self.after = after
        self.codeword = codeword
        self.column = column


class Stream:
    """Operation stream in program order, with the model and the intake run beside it."""

    def __init__(self):
        self.operations = []
        self.loads = []
        self.slot = fm.Slot()
        self.intake = ss.Intake()
        self.fillers = []

    def emit(self, word, load=None):
        self.operations.append(word)
        if load is not None:
            load = fm.lanes_to_word(load)
            self.loads.append(load)
            self.slot.loads.append(fm.word_to_lanes(load))
        self.slot.execute(word)
        self.intake.issue(word)
        self.intake.end_frame()

    def emit_filler(self, filler):
        self.fillers.remove(filler)
        self.emit(filler.word, filler.load)
        if filler.codeword is not None:
            filler.codeword.stores[filler.column] = self.slot.stores[-1]

    def fill(self):
        """Emits the first filler that can issue in this frame; False if none."""
        for filler in self.fillers:
            if filler.after in self.fillers:
                continue
            if self.intake.blocked(filler.word) is None:
                self.emit_filler(filler)
                return True
        return False

    def place(self, word, load=None):
        """Emits word after the frames it must wait, filling them where it can."""
        while self.intake.blocked(word) is not None:
            if not self.fill():
                self.intake.stalls[self.intake.blocked(word)] += 1
                self.intake.end_frame()
        self.emit(word, load)

    def force(self, fillers):
        """Emits the given fillers now, in order, each after its predecessor."""
        for filler in fillers:
            if filler in self.fillers:
                if filler.after in self.fillers:
                    self.force([filler.after])
                self.fillers.remove(filler)
                self.place(filler.word, filler.load)
                if filler.codeword is not None:
                    filler.codeword.stores[filler.column] = self.slot.stores[-1]


class AddressPool:
    """LLR addresses by bank; a codeword takes the bank of each column from COLUMN_BANK."""

    def __init__(self):
        self.free = {0: list(range(0, fm.ADDRESSES, 2)), 1: list(range(1, fm.ADDRESSES, 2))}

    def take(self):
        return [self.free[COLUMN_BANK[column]].pop(0) for column in range(bg2.COLUMNS)]

    def give(self, addresses):
        for address in addresses:
            self.free[address & 1].append(address)


def load_fillers(codeword, release=None):
    """VLOADs of a codeword; release maps an address to the store that frees it."""
    release = release or {}
    fillers = [Filler(fm.encode(fm.VLOAD, address=address), codeword.llr[column],
                      release.get(address)) for column, address in enumerate(codeword.addresses)]
    return sorted(fillers, key=lambda filler: filler.after is not None)


def decode_stream(z, codewords, offset=OFFSET, maximum_iterations=MAXIMUM_ITERATIONS):
    """Two codewords interleaved layer by layer, each replaced by the next when it terminates.

    The first two are loaded before the first update. Each later one is loaded
    into free addresses while the slot decodes, in frames that would otherwise
    stall, and starts as soon as a codeword terminates. The information columns
    of a terminated codeword are stored in the same way."""
    code = Code(z)
    stream = Stream()
    pool = AddressPool()
    stream.place(fm.encode(fm.CONFIG, z=z, offset=offset, layers=LAYERS))
    waiting = list(codewords)
    slots = [None, None]
    for slot in range(2):
        if waiting:
            slots[slot] = waiting.pop(0)
            slots[slot].addresses = pool.take()
            stream.fillers += load_fillers(slots[slot])
            stream.force(list(stream.fillers))
    preload = None
    if waiting:
        preload = waiting.pop(0)
        preload.addresses = pool.take()
        preload.loads = load_fillers(preload)
        stream.fillers += preload.loads

    slot = 0
    while any(slots):
        codeword = slots[slot]
        if codeword is not None:
            place_layer(stream, code, codeword, slot)
            if stream.slot.done[slot] or codeword.position >= maximum_iterations * LAYERS:
                stores = [Filler(word, codeword=codeword, column=column)
                          for column, word in enumerate(store_words(code, codeword))]
                stream.fillers += stores
                release = dict(zip(codeword.addresses, stores))
                slots[slot] = preload
                if preload is not None:
                    stream.force(preload.loads)
                    preload = None
                pool.give(codeword.addresses)
                if waiting:
                    preload = waiting.pop(0)
                    preload.addresses = pool.take()
                    preload.loads = load_fillers(preload, release)
                    stream.fillers += preload.loads
        slot ^= 1
    stream.force(list(stream.fillers))
    return stream


def decode_alone(stream, code, codeword, slot, maximum_iterations=MAXIMUM_ITERATIONS):
    """Layers of one codeword until it terminates; returns the layers it ran."""
    while True:
        place_layer(stream, code, codeword, slot)
        if stream.slot.done[slot] or codeword.position >= maximum_iterations * LAYERS:
            return codeword.position


def workload(seed=WORKLOAD_SEED, count=WORKLOAD_CODEWORDS):
    """The sustained workload at Z = 64, each codeword at its own Eb/N0."""
    rng = np.random.default_rng(seed)
    code = Code(64)
    codewords = [random_codeword(code, rng.uniform(*WORKLOAD_EBN0_DB), rng) for _ in range(count)]
    stream = decode_stream(64, codewords)
    stream.codewords = codewords
    return stream
