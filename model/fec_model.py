# ============================================================================
# fec_model.py : bit-accurate port-level model of the slot
# ============================================================================

import numpy as np

LANES = 64
ADDRESSES = 128
ENTRIES = 64
VECTOR_REGISTERS = 8

NOP, CONFIG, CLEAR, UPDATE, VLOAD, VSTORE = 0, 1, 2, 3, 4, 5
BUTTERFLY, RLOAD, RSTORE, MSTORE, MLOAD = 6, 7, 8, 9, 10

FIELDS = {
    "address": (0, 7),
    "shift": (8, 6),
    "entry": (16, 6),
    "column": (24, 4),
    "first": (28, 1),
    "last": (29, 1),
    "init": (30, 1),
    "codeword": (31, 1),
    "ra": (32, 4),
    "rb": (36, 4),
    "step": (40, 1),
    "group": (41, 2),
    "z": (64, 7),
    "offset": (72, 3),
    "layers": (80, 6),
    "clear": (64, 4),
    "opcode": (92, 4),
}

STATUS_SATURATION = 1 << 1
STATUS_SEQUENCE_ERROR = 1 << 2
STATUS_DONE = (1 << 3, 1 << 4)
STATUS_STICKY_MASK = 0x1E


# ----------------------------------------------------------------------------
# Operation words
# ----------------------------------------------------------------------------

def encode(opcode, **fields):
    word = opcode << 92
    for name, value in fields.items():
        low, width = FIELDS[name]
        if not 0 <= value < (1 << width):
            raise ValueError(f"{name} = {value} does not fit {width} bits")
        word |= value << low
    return word


def field(word, name):
    low, width = FIELDS[name]
    return (word >> low) & ((1 << width) - 1)


def lanes_to_word(lanes):
    """512-bit integer from 64 signed lane values, lane i in bits 8i+7:8i."""
    data = np.asarray(lanes, dtype=np.int64) & 0xFF
    return int.from_bytes(bytes(data.astype(np.uint8)), "little")


def word_to_lanes(word):
    data = np.frombuffer(word.to_bytes(LANES, "little"), dtype=np.uint8)
    return data.astype(np.int8).astype(np.int32)


def saturate(values):
    return np.clip(values, -128, 127)


def maxstar(x, y):
    difference = np.abs(x - y)
    correction = np.select([difference == 0, difference <= 2, difference <= 6], [3, 2, 1], 0)
    return np.maximum(x, y) + correction


# ----------------------------------------------------------------------------
# Layer bookkeeping shared with the schedule simulation
# ----------------------------------------------------------------------------

class OpenLayer:
    def __init__(self, entry, codeword, init):
        self.entry = entry
        self.codeword = codeword
        self.init = init
        self.addresses = []
        self.columns = []


def discarded(word, layer):
    """True when section 5.4 discards the operation; layer is the open layer or None."""
    opcode = field(word, "opcode")
    address = field(word, "address")
    if opcode > MLOAD:
        return True
    if opcode == CONFIG:
        z = field(word, "z")
        if layer is not None or not 1 <= z <= LANES or field(word, "layers") == 0:
            return True
    if opcode == UPDATE:
        first = field(word, "first")
        column = field(word, "column")
        if column > 9:
            return True
        if layer is None:
            return not first
        return bool(first) or address in layer.addresses or column in layer.columns
    if layer is None:
        return False
    if opcode in (RSTORE, CLEAR):
        return True
    if opcode in (VLOAD, VSTORE, BUTTERFLY, RLOAD) and address in layer.addresses:
        return True
    return opcode == MLOAD and field(word, "entry") == layer.entry


class LayerState(OpenLayer):
    """Running minimum of the open layer and its columns until write-back."""

    def __init__(self, entry, codeword, init, old_entry):
        super().__init__(entry, codeword, init)
        self.old_entry = old_entry
        self.min1 = None
        self.min2 = np.full(LANES, 127)
        self.index = None
        self.signs = np.zeros(LANES, np.int64)
        self.read = []
        self.q = []


# ----------------------------------------------------------------------------
# Slot
# ----------------------------------------------------------------------------

class Slot:
    def __init__(self, registers=VECTOR_REGISTERS):
        self.llr = np.zeros((ADDRESSES, LANES), np.int32)
        self.entries = np.zeros((ENTRIES, LANES), np.int64)
        self.registers = np.zeros((registers, LANES), np.int32)
        self.norm = np.zeros(LANES, np.int32)
        self.z = 64
        self.offset = 0
        self.layers = 32
        self.saturation = False
        self.sequence_error = False
        self.done = [False, False]
        self.clean = [0, 0]
        self.layer = None
        self.loads = []
        self.stores = []

    def reset(self):
        """A reset between operations. Both memories are kept. The registers are
        kept too, although the slot leaves them undefined, so a case writes
        them before it reads them again."""
        self.z = 64
        self.offset = 0
        self.layers = 32
        self.saturation = False
        self.sequence_error = False
        self.done = [False, False]
        self.clean = [0, 0]
        self.layer = None

    @property
    def active(self):
        return np.arange(LANES) < self.z

    @property
    def status(self):
        value = STATUS_SATURATION * self.saturation
        value |= STATUS_SEQUENCE_ERROR * self.sequence_error
        for codeword in (0, 1):
            value |= STATUS_DONE[codeword] * self.done[codeword]
        return value

    def shifted(self, address, shift):
        lane = np.arange(LANES)
        source = np.where(lane + shift < self.z, lane + shift, (lane + shift + LANES - self.z) % LANES)
        return np.where(self.active, self.llr[address][source], 0)

    def read_register(self, number):
        if number < len(self.registers):
            return self.registers[number].copy()
        return np.zeros(LANES, np.int32)

    def write_register(self, number, values):
        if number < len(self.registers):
            self.registers[number] = np.where(self.active, values, self.registers[number])

    def message(self, entry, column):
        min1 = entry & 0x7F
        min2 = (entry >> 7) & 0x7F
        index = (entry >> 14) & 0xF
        signs = (entry >> 18) & 0x3FF
        parity = signs ^ (signs >> 8)
        parity ^= parity >> 4
        parity ^= parity >> 2
        parity ^= parity >> 1
        negative = (parity ^ (signs >> column)) & 1
        magnitude = np.where(index == column, min2, min1)
        magnitude = np.clip(magnitude - self.offset, 0, 31)
        return np.where(negative == 1, -magnitude, magnitude)

    # ------------------------------------------------------------------------
    # Operations
    # ------------------------------------------------------------------------

    def execute(self, word):
        if discarded(word, self.layer):
            self.sequence_error = True
            return
        opcode = field(word, "opcode")
        address = field(word, "address")
        shift = field(word, "shift")
        if opcode == CONFIG:
            self.z = field(word, "z")
            self.offset = field(word, "offset")
            self.layers = field(word, "layers")
        elif opcode == CLEAR:
            clear = field(word, "clear")
            if clear & 1:
                self.saturation = False
            if clear & 2:
                self.sequence_error = False
        elif opcode == UPDATE:
            self.update(word, address, shift)
        elif opcode == VLOAD:
            self.llr[address] = self.loads.pop(0)
        elif opcode == VSTORE:
            self.stores.append(self.shifted(address, shift))
        elif opcode == BUTTERFLY:
            self.butterfly(word, address, shift)
        elif opcode == RLOAD:
            self.write_register(field(word, "ra"), self.shifted(address, shift))
        elif opcode == RSTORE:
            self.llr[address] = np.where(self.active, self.read_register(field(word, "ra")), 0)
        elif opcode == MSTORE:
            group = field(word, "group")
            packed = np.zeros(LANES, np.int64)
            for byte in range(4):
                packed |= (self.read_register(4 * group + byte).astype(np.int64) & 0xFF) << (8 * byte)
            self.entries[field(word, "entry")] = np.where(self.active, packed, 0)
        elif opcode == MLOAD:
            group = field(word, "group")
            packed = self.entries[field(word, "entry")]
            for byte in range(4):
                values = ((packed >> (8 * byte)) & 0xFF).astype(np.int8).astype(np.int32)
                self.write_register(4 * group + byte, values)

    def update(self, word, address, shift):
        column = field(word, "column")
        if field(word, "first"):
            entry = field(word, "entry")
            self.layer = LayerState(entry, field(word, "codeword"), field(word, "init"),
                                    self.entries[entry].copy())
        layer = self.layer
        read = self.shifted(address, shift)
        if layer.init:
            old = np.zeros(LANES, np.int64)
        else:
            old = self.message(layer.old_entry, column)
        q = read - old
        magnitude = np.minimum(np.abs(q), 127)
        if not layer.columns:
            layer.min1 = magnitude
            layer.index = np.full(LANES, column)
        else:
            smaller = magnitude < layer.min1
            layer.min2 = np.where(smaller, layer.min1, np.minimum(layer.min2, magnitude))
            layer.index = np.where(smaller, column, layer.index)
            layer.min1 = np.where(smaller, magnitude, layer.min1)
        layer.signs |= (q < 0).astype(np.int64) << column
        layer.addresses.append(address)
        layer.columns.append(column)
        layer.read.append(read)
        layer.q.append(q)
        if field(word, "last"):
            self.close_layer()

    def close_layer(self):
        layer = self.layer
        self.layer = None
        active = self.active
        entry = layer.min1 | (layer.min2 << 7) | (layer.index << 14) | (layer.signs << 18)
        entry = np.where(active, entry, 0)
        self.entries[layer.entry] = entry
        changed = False
        parity = np.zeros(LANES, np.int64)
        for address, column, read, q in zip(layer.addresses, layer.columns, layer.read, layer.q):
            total = q + self.message(entry, column)
            if np.any(active & ((total < -128) | (total > 127))):
                self.saturation = True
            written = np.where(active, saturate(total), 0)
            self.llr[address] = written
            changed |= bool(np.any(active & ((written < 0) != (read < 0))))
            parity ^= (written < 0).astype(np.int64)

        # Clean-layer count, in write-back order
        codeword = layer.codeword
        if layer.init:
            self.clean[codeword] = 0
            self.done[codeword] = False
        if changed or np.any(active & (parity == 1)):
            self.clean[codeword] = 0
        else:
            self.clean[codeword] = min(self.clean[codeword] + 1, 63)
            if self.clean[codeword] >= self.layers:
                self.done[codeword] = True

    def butterfly(self, word, address, shift):
        active = self.active
        metric = self.shifted(address, shift)
        ra = field(word, "ra")
        rb = field(word, "rb")
        a = self.read_register(ra)
        b = self.read_register(rb)
        if field(word, "step"):
            normal = a
            self.norm = np.where(active, a, self.norm)
        else:
            normal = self.norm
        first = maxstar(a + metric, b - metric) - normal
        second = maxstar(a - metric, b + metric) - normal
        for result in (first, second):
            if np.any(active & ((result < -128) | (result > 127))):
                self.saturation = True
        self.write_register(ra, saturate(first))
        self.write_register(rb, saturate(second))


def run(operations, loads=(), registers=VECTOR_REGISTERS, resets=()):
    """Executes operation words in program order, with a reset before each
    operation index in resets; returns (store words, status)."""
    slot = Slot(registers)
    slot.loads = [word_to_lanes(word) if isinstance(word, int) else np.asarray(word) for word in loads]
    for index, word in enumerate(operations):
        if index in resets:
            slot.reset()
        slot.execute(word)
    return [lanes_to_word(store) for store in slot.stores], slot.status
