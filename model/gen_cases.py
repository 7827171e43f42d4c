# ============================================================================
# gen_cases.py : testbench inputs and expected outputs
# ============================================================================

import argparse
import pathlib
import sys

import numpy as np

import bg2
import fec_model as fm
import scheduler

CASES = ("workload", "degree10", "rails", "turbo", "zsweep", "hazards", "illegal", "small", "meets", "flight")


class Builder(scheduler.Stream):
    def __init__(self):
        super().__init__()
        self.checkpoints = []
        self.resets = []
        self.discarded = []

    def check_status(self):
        """Status check once every operation so far has finished."""
        self.checkpoints.append((len(self.operations), self.slot.status))

    def reset(self, edges, held=0, taken=False, gap=0):
        """Reset once every operation so far has finished, or with gap set,
        with rst_n first sampled low gap edges after the edge that took the
        last operation, which may then still be in flight. The model runs
        every operation before the reset to its end, so the caller makes
        sure that an operation in flight leaves the same state whether it
        finishes or not. The store words of the last held VSTOREs wait at
        the port, and the first of them is taken at the reset's first edge
        when taken is set; the others are discarded."""
        stores = len(self.slot.stores)
        expected = stores - held - len(self.discarded)
        self.resets.append((len(self.operations), len(self.loads), expected, edges, int(taken), gap))
        self.discarded.extend(range(stores - held + int(taken and held > 0), stores))
        self.slot.reset()
        self.intake = type(self.intake)()

    def op(self, opcode, **fields):
        self.place(fm.encode(opcode, **{name: int(value) for name, value in fields.items()}))

    def vload(self, address, lanes):
        self.place(fm.encode(fm.VLOAD, address=address), np.asarray(lanes))

    def layer(self, addresses, shifts, entry, init, codeword=0):
        for index, (address, shift) in enumerate(zip(addresses, shifts)):
            self.op(fm.UPDATE, address=address, shift=shift, entry=entry, column=index,
                    first=index == 0, last=index == len(addresses) - 1, init=init, codeword=codeword)


def random_lanes(rng, low=-60, high=60):
    return rng.integers(low, high + 1, fm.LANES)


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def workload():
    return scheduler.workload()


def degree10():
    """A degree-10 layer and degree-3 layers, with init and then with messages, then short layers."""
    rng = np.random.default_rng(102)
    stream = Builder()
    stream.op(fm.CONFIG, z=64, offset=2, layers=32)
    for address in range(28):
        stream.vload(address, random_lanes(rng))
    layers = [list(range(10)), [10, 11, 12], [13, 14, 15], [16, 17, 18], [19, 20, 21],
              [22, 23, 24], [0, 25, 5], [26, 1, 9], [27, 3, 7]]
    for init in (1, 0):
        for entry, addresses in enumerate(layers):
            stream.layer(addresses, rng.integers(0, 64, len(addresses)), entry, init)

    # Layers of two columns and one after a degree-10 layer reach the limit of three finished
    # layers, which layers of three or more columns never reach before the 13-cycle guard.
    short = [list(range(10))] + [[10 + 2 * index, 11 + 2 * index] for index in range(6)]
    short += [[index] for index in range(22, 26)]
    for entry, addresses in enumerate(short, start=len(layers)):
        stream.layer(addresses, rng.integers(0, 64, len(addresses)), entry, 1)
    for address in range(28):
        stream.op(fm.VSTORE, address=address, shift=rng.integers(0, 64))
    return stream


def entry_lanes(rng):
    """Random LDPC entries in every lane, with large minima and all spare bits used."""
    min1 = rng.integers(20, 128, fm.LANES)
    min2 = np.minimum(min1 + rng.integers(0, 40, fm.LANES), 127)
    index = rng.integers(0, 4, fm.LANES)
    signs = rng.integers(0, 1 << 10, fm.LANES)
    spare = rng.integers(0, 16, fm.LANES)
    return min1 | (min2 << 7) | (index << 14) | (signs << 18) | (spare << 28)


def store_entry(stream, entry, values, scratch):
    """Writes 32-bit lane values to a message entry through registers 0 to 3."""
    for byte in range(4):
        lanes = ((values >> (8 * byte)) & 0xFF).astype(np.uint8).astype(np.int8)
        stream.vload(scratch + byte, lanes)
        stream.op(fm.RLOAD, address=scratch + byte, shift=0, ra=byte)
    stream.op(fm.MSTORE, entry=entry, group=0)


def rails():
    """Posteriors at the rails against large opposite messages, then a decode with saturated columns."""
    rng = np.random.default_rng(103)
    stream = Builder()
    stream.op(fm.CONFIG, z=64, offset=0, layers=32)

    # Crafted entries against rail posteriors
    model = fm.Slot()
    for layer in range(4):
        entry = 40 + layer
        values = entry_lanes(rng)
        store_entry(stream, entry, values, 100)
        shifts = rng.integers(0, 64, 4)
        for column in range(4):
            old = model.message(values, column)
            rail = np.where(old > 0, -128, 127)
            moderate = rng.integers(-30, 31, fm.LANES)
            lanes = np.where(rng.random(fm.LANES) < 0.8, rail, moderate)
            stream.vload(4 * layer + column, np.roll(lanes, shifts[column]))
        stream.layer([4 * layer + column for column in range(4)], shifts, entry, init=0)
    stream.op(fm.MLOAD, entry=40, group=0)
    for register in range(4):
        stream.op(fm.RSTORE, address=20 + register, ra=register)
    for address in list(range(16)) + list(range(20, 24)):
        stream.op(fm.VSTORE, address=address, shift=0)

    # Codeword with saturated columns, a few lanes of the two columns of highest degree at the wrong rail
    stream.op(fm.CONFIG, z=64, offset=scheduler.OFFSET, layers=32)
    code = scheduler.Code(64)
    codeword = scheduler.random_codeword(code, 2.0, rng)
    sign = 1 - 2 * codeword.bits.astype(np.int32)
    for column in range(14, 30):
        codeword.llr[column] = np.where(sign[column] > 0, 127, -128)
    for column in (0, 1):
        lanes = rng.choice(fm.LANES, 3, replace=False)
        codeword.llr[column][lanes] = np.where(sign[column][lanes] > 0, -128, 127)
    codeword.addresses = list(range(40, 82))
    for column, address in enumerate(codeword.addresses):
        stream.vload(address, codeword.llr[column])
    scheduler.decode_alone(stream, code, codeword, 0)
    for word in scheduler.store_words(code, codeword):
        stream.place(word)
    return stream


def butterfly_step(stream, address, shift, pairs):
    for index, (ra, rb) in enumerate(pairs):
        stream.op(fm.BUTTERFLY, address=address, shift=shift, ra=ra, rb=rb, step=index == 0)


def store_registers(stream, base, registers=range(8)):
    for register in registers:
        stream.op(fm.RSTORE, address=base + register, ra=register)
    for register in registers:
        stream.op(fm.VSTORE, address=base + register, shift=0)


def turbo():
    """Forward and backward max-star recursions, metric stores and loads, lanes above Z."""
    rng = np.random.default_rng(104)
    stream = Builder()
    stream.op(fm.CONFIG, z=64, offset=0, layers=32)
    steps = 12
    for step in range(steps):
        metric = np.where(rng.random(fm.LANES) < 0.75, 20, rng.integers(-40, 41, fm.LANES))
        stream.vload(step, metric)
    start = np.full((8, fm.LANES), -64)
    start[0] = 0
    start[:, ::5] = rng.integers(-20, 21, (8, len(range(0, fm.LANES, 5))))
    for register in range(8):
        stream.vload(16 + register, start[register])
        stream.op(fm.RLOAD, address=16 + register, shift=0, ra=register)
    pairings = ([(0, 1), (2, 3), (4, 5), (6, 7)], [(0, 2), (1, 3), (4, 6), (5, 7)],
                [(0, 4), (1, 5), (2, 6), (3, 7)])

    # Forward, metrics of each step stored in two entries
    for step in range(steps):
        butterfly_step(stream, step, step % 64, pairings[step % 3])
        stream.op(fm.MSTORE, entry=2 * step, group=0)
        stream.op(fm.MSTORE, entry=2 * step + 1, group=1)
    store_registers(stream, 32)

    # Store then load of one entry, back to back
    stream.op(fm.MSTORE, entry=50, group=0)
    stream.op(fm.MLOAD, entry=50, group=1)
    store_registers(stream, 40, range(4, 8))

    # Paired stores, then loads of other entries one per cycle
    stream.op(fm.MSTORE, entry=52, group=0)
    stream.op(fm.MSTORE, entry=53, group=1)
    for entry in range(10, 14):
        stream.op(fm.MLOAD, entry=entry, group=entry & 1)
    store_registers(stream, 48)
    stream.op(fm.MSTORE, entry=54, group=0)
    stream.op(fm.MSTORE, entry=55, group=1)
    stream.op(fm.MLOAD, entry=10, group=0)
    stream.op(fm.MLOAD, entry=11, group=1)
    stream.op(fm.MLOAD, entry=52, group=0)
    store_registers(stream, 56)

    # Backward over the same metrics
    for register in range(8):
        stream.op(fm.RLOAD, address=16 + register, shift=0, ra=7 - register)
    for step in reversed(range(steps)):
        butterfly_step(stream, step, (3 * step) % 64, pairings[(step + 1) % 3])
    store_registers(stream, 64)

    # Lanes at or above Z keep their registers
    stream.op(fm.CONFIG, z=40, offset=0, layers=32)
    butterfly_step(stream, 0, 5, pairings[0])
    stream.op(fm.RLOAD, address=3, shift=50, ra=6)
    stream.op(fm.MSTORE, entry=56, group=1)
    stream.op(fm.CONFIG, z=64, offset=0, layers=32)
    stream.op(fm.MLOAD, entry=56, group=0)
    store_registers(stream, 72)

    # Without a new normalization the metrics grow until they saturate
    for step in range(steps):
        for ra, rb in pairings[step % 3]:
            stream.op(fm.BUTTERFLY, address=step, shift=0, ra=ra, rb=rb, step=0)
    store_registers(stream, 80)

    lane_saturation(stream, rng)
    full_range_butterflies(stream, rng, 64)
    return stream


def saturating_words(rng, second):
    """Words a, b and g whose butterfly saturates one result in lane 0 alone."""
    while True:
        a, b, g = rng.integers(-128, 128, 3)
        first = fm.maxstar(a + g, b - g) - a
        other = fm.maxstar(a - g, b + g) - a
        if second:
            first, other = other, first
        if first > 127 and -128 <= other <= 127:
            break
    words = rng.integers(-40, 41, (3, fm.LANES))
    words[:, 0] = (a, b, g)
    return words


def lane_saturation(stream, rng):
    """One saturating butterfly per lane, with the status checked before and after."""
    bases = (112, 115)
    for second, base in enumerate(bases):
        for offset, word in enumerate(saturating_words(rng, second)):
            stream.vload(base + offset, word)
    stream.op(fm.CLEAR, clear=1)

    # Lane 0 of each word rotates to the lane under test
    for lane in range(fm.LANES):
        base = bases[lane % 2]
        shift = (fm.LANES - lane) % fm.LANES
        stream.op(fm.RLOAD, address=base, shift=shift, ra=0)
        stream.op(fm.RLOAD, address=base + 1, shift=shift, ra=1)
        stream.check_status()
        stream.op(fm.BUTTERFLY, address=base + 2, shift=shift, ra=0, rb=1, step=1)
        stream.check_status()
        stream.op(fm.CLEAR, clear=1)


def butterfly_lanes(rng, a):
    """Register b and metric g against register a, mostly with close first or second candidates."""
    b = rng.integers(-128, 128, fm.LANES)
    g = rng.integers(-128, 128, fm.LANES)
    mode = rng.integers(0, 5, fm.LANES)

    # Candidates a + g and b - g, or a - g and b + g, at most 6 apart
    for lane in np.flatnonzero(mode):
        sign = 1 if mode[lane] <= 2 else -1
        while True:
            g[lane] = rng.integers(-64, 64)
            b[lane] = a[lane] + sign * 2 * g[lane] + rng.integers(-6, 7)
            if -128 <= b[lane] <= 127:
                break
    return b, g


def full_range_butterflies(stream, rng, rounds):
    """Registers, metrics and normalization over the full range, saturating both ways."""
    for _ in range(rounds):
        order = rng.permutation(8)
        pairs = [(order[2 * index], order[2 * index + 1]) for index in range(4)]
        registers = rng.integers(-128, 128, (8, fm.LANES))
        metrics = []

        # The first register a becomes the normalization, near the top rail in half of the lanes
        rail = rng.integers(0, 4, fm.LANES)
        normalization = registers[pairs[0][0]]
        normalization[rail >= 2] = rng.integers(96, 128, np.count_nonzero(rail >= 2))
        normalization[rail == 1] = rng.integers(-128, -96, np.count_nonzero(rail == 1))
        for ra, rb in pairs:
            registers[rb], metric = butterfly_lanes(rng, registers[ra])
            metrics.append(metric)

        # Loads through random shifts
        for register in range(8):
            shift = rng.integers(0, 64)
            stream.vload(88 + register, np.roll(registers[register], shift))
            stream.op(fm.RLOAD, address=88 + register, shift=shift, ra=register)
        for index, (ra, rb) in enumerate(pairs):
            shift = rng.integers(0, 64)
            stream.vload(96 + index, np.roll(metrics[index], shift))
            stream.op(fm.BUTTERFLY, address=96 + index, shift=shift, ra=ra, rb=rb, step=index == 0)
        store_registers(stream, 104)
    if not stream.slot.saturation:
        raise AssertionError("full-range butterflies did not saturate")


def zsweep():
    """Codewords at Z = 2, 52 and 64, each CONFIG right after the last update before it."""
    rng = np.random.default_rng(105)
    stream = Builder()
    runs = ((2, 1, 4.0, 0), (52, 2, 2.0, 1), (64, 3, 2.0, 0))
    previous = None
    for number, (z, offset, ebn0_db, slot) in enumerate(runs):
        stream.op(fm.CONFIG, z=z, offset=offset, layers=32)
        if previous is not None:
            for column in range(bg2.INFORMATION_COLUMNS):
                stream.op(fm.VSTORE, address=previous.addresses[column], shift=0)
        code = scheduler.Code(z)
        codeword = scheduler.random_codeword(code, ebn0_db, rng)
        codeword.addresses = list(range(42 * number, 42 * number + 42))
        for column, address in enumerate(codeword.addresses):
            lanes = random_lanes(rng, -128, 127)
            lanes[:z] = codeword.llr[column]
            stream.vload(address, lanes)

        # Every shift of one loaded column, lanes above Z included in the load
        for shift in range(fm.LANES):
            stream.op(fm.VSTORE, address=codeword.addresses[2], shift=shift)
        scheduler.decode_alone(stream, code, codeword, slot)
        if not stream.slot.done[slot]:
            raise AssertionError(f"codeword at z = {z} did not terminate")
        previous = codeword
    for word in scheduler.store_words(code, previous):
        stream.place(word)
    return stream


def hazards():
    """Loads and stores against updates in flight, and a store just before a CONFIG."""
    rng = np.random.default_rng(106)
    stream = Builder()
    stream.op(fm.CONFIG, z=64, offset=1, layers=32)
    for address in range(8):
        stream.vload(address, random_lanes(rng))

    # Load of an address whose update is in flight
    stream.layer([0, 1, 2], rng.integers(0, 64, 3), 0, init=1)
    stream.vload(2, random_lanes(rng, -100, 100))
    stream.op(fm.VSTORE, address=2, shift=0)

    # Store of a column just updated, and a layer reading it
    stream.layer([3, 4, 5], rng.integers(0, 64, 3), 1, init=1)
    stream.op(fm.VSTORE, address=5, shift=9)
    stream.op(fm.VSTORE, address=3, shift=0)
    stream.layer([5, 0, 6], rng.integers(0, 64, 3), 1, init=0)

    # Entry read right after its layer, and a register store right after write-back
    stream.op(fm.MLOAD, entry=1, group=0)
    store_registers(stream, 20, range(4))

    # Later updates of a layer carry other entry, init and codeword fields, which are ignored
    stream.op(fm.UPDATE, address=6, shift=11, entry=3, column=0, first=1, init=1)
    stream.op(fm.UPDATE, address=7, shift=50, entry=9, column=1, last=1, codeword=1)
    stream.op(fm.MLOAD, entry=3, group=1)
    store_registers(stream, 24, range(4, 8))

    # Store just before a CONFIG that changes Z
    stream.op(fm.VSTORE, address=4, shift=7)
    stream.op(fm.CONFIG, z=40, offset=1, layers=32)
    stream.op(fm.VSTORE, address=4, shift=7)
    stream.op(fm.VSTORE, address=4, shift=45)
    stream.op(fm.CONFIG, z=64, offset=1, layers=32)
    for address in range(8):
        stream.op(fm.VSTORE, address=address, shift=0)

    # Operations without an address field, whose zero address is in the open layer
    for register in range(4):
        stream.op(fm.RLOAD, address=register + 1, shift=rng.integers(0, 64), ra=register)
    stream.op(fm.MSTORE, entry=8, group=0)
    stream.op(fm.UPDATE, address=0, shift=rng.integers(0, 64), entry=9, column=0, first=1, init=1)
    stream.op(fm.NOP)
    stream.op(fm.MLOAD, entry=8, group=1)
    stream.op(fm.MSTORE, entry=10, group=1)
    stream.op(fm.MSTORE, entry=9, group=0)
    stream.op(fm.UPDATE, address=5, shift=rng.integers(0, 64), column=1, last=1)
    stream.op(fm.MLOAD, entry=10, group=0)
    store_registers(stream, 24)
    stream.op(fm.MLOAD, entry=9, group=0)
    store_registers(stream, 24, range(4))
    for address in (0, 5):
        stream.op(fm.VSTORE, address=address, shift=0)
    return stream


def illegal():
    """Discarded operations with the sequence error, then a CLEAR and normal layers."""
    rng = np.random.default_rng(107)
    stream = Builder()
    stream.op(fm.CONFIG, z=64, offset=1, layers=32)
    for address in range(8):
        stream.vload(address, random_lanes(rng))

    # Inside an open layer
    stream.op(fm.UPDATE, address=0, shift=3, entry=1, column=0, first=1, init=1)
    stream.op(fm.CONFIG, z=32, offset=0, layers=32)
    stream.op(fm.VSTORE, address=0, shift=0)
    stream.place(fm.encode(fm.VLOAD, address=0))
    stream.op(fm.UPDATE, address=1, shift=0, entry=2, column=1, first=1, init=1)
    stream.op(fm.UPDATE, address=1, shift=0, entry=1, column=12, init=1)
    stream.op(fm.UPDATE, address=1, shift=0, entry=1, column=0, init=1)
    stream.op(fm.UPDATE, address=0, shift=0, entry=1, column=3, init=1)
    stream.op(fm.RSTORE, address=7, ra=0)
    stream.op(fm.MLOAD, entry=1, group=0)
    stream.place(11 << 92)
    stream.op(fm.UPDATE, address=1, shift=5, entry=1, column=1, init=1)
    stream.op(fm.UPDATE, address=2, shift=9, entry=1, column=2, last=1, init=1)

    # Outside a layer
    stream.op(fm.UPDATE, address=3, shift=0, entry=1, column=0, last=1, init=1)
    for opcode in range(12, 16):
        stream.place((opcode << 92) | 0x1234)
    stream.op(fm.CONFIG, z=0, offset=0, layers=32)
    stream.op(fm.CONFIG, z=65, offset=0, layers=32)
    stream.op(fm.CONFIG, z=16, offset=0, layers=0)
    for address in range(4):
        stream.op(fm.VSTORE, address=address, shift=0)

    # Saturated butterfly, then CLEAR of both sticky bits
    stream.vload(10, np.full(fm.LANES, 100))
    stream.vload(11, np.full(fm.LANES, -100))
    stream.op(fm.RLOAD, address=10, shift=0, ra=0)
    stream.op(fm.RLOAD, address=11, shift=0, ra=1)
    stream.op(fm.BUTTERFLY, address=10, shift=0, ra=1, rb=0, step=1)
    stream.op(fm.CLEAR, clear=3)

    # Normal layers still work
    stream.layer([4, 5, 6], rng.integers(0, 64, 3), 2, init=1)
    stream.layer([0, 4, 7], rng.integers(0, 64, 3), 1, init=0)
    for address in range(8):
        stream.op(fm.VSTORE, address=address, shift=0)
    stream.op(fm.CONFIG, z=0, offset=0, layers=32)
    return stream


def small():
    """Two codewords interleaved for three iterations, for reset and back-pressure runs."""
    rng = np.random.default_rng(108)
    code = scheduler.Code(64)
    codewords = [scheduler.random_codeword(code, 2.0, rng) for _ in range(2)]
    return scheduler.decode_stream(64, codewords, maximum_iterations=3)


def meets():
    """Requests that meet on an address, an entry or a register, and resets within the case."""
    rng = np.random.default_rng(109)
    stream = Builder()
    stream.op(fm.CONFIG, z=64, offset=1, layers=32)
    for address in range(24):
        stream.vload(address, random_lanes(rng))
    for register in range(8):
        stream.op(fm.RLOAD, address=register, shift=rng.integers(0, 64), ra=register)

    # LLR addresses with an RSTORE or UPDATE in flight
    stream.op(fm.RSTORE, address=16, ra=0)
    stream.vload(16, random_lanes(rng))
    stream.op(fm.RSTORE, address=17, ra=1)
    stream.op(fm.RSTORE, address=17, ra=2)
    stream.op(fm.RSTORE, address=18, ra=3)
    stream.layer([18, 19], rng.integers(0, 64, 2), 0, init=1)
    stream.layer([20, 21], rng.integers(0, 64, 2), 1, init=1)
    stream.op(fm.RSTORE, address=21, ra=4)
    for address in range(16, 22):
        stream.op(fm.VSTORE, address=address, shift=0)

    # Vector loads right after a read of the same address
    stream.op(fm.VSTORE, address=4, shift=5)
    stream.vload(4, random_lanes(rng))
    stream.op(fm.RLOAD, address=5, shift=9, ra=5)
    stream.vload(5, random_lanes(rng))
    stream.op(fm.BUTTERFLY, address=6, shift=3, ra=6, rb=7, step=1)
    stream.vload(6, random_lanes(rng))
    for address in (4, 5, 6):
        stream.op(fm.VSTORE, address=address, shift=0)
    store_registers(stream, 24, range(5, 8))

    # Entry reads one and two frames after a layer wrote the entry
    stream.layer([8, 9], rng.integers(0, 64, 2), 2, init=1)
    stream.layer([10, 11], rng.integers(0, 64, 2), 2, init=0)
    stream.layer([12], rng.integers(0, 64, 1), 3, init=1)
    stream.op(fm.NOP)
    stream.layer([13, 14], rng.integers(0, 64, 2), 3, init=0)

    # A layer reading the entry that an MSTORE has just written, then an
    # MSTORE right after an MLOAD of the same entry
    store_entry(stream, 4, entry_lanes(rng), 100)
    stream.layer([15, 22], rng.integers(0, 64, 2), 4, init=0)
    stream.op(fm.MLOAD, entry=4, group=1)
    stream.op(fm.MSTORE, entry=4, group=0)
    store_registers(stream, 28, range(4, 8))
    stream.op(fm.MLOAD, entry=4, group=1)
    store_registers(stream, 32, range(4, 8))
    for address in range(8, 16):
        stream.op(fm.VSTORE, address=address, shift=0)
    stream.op(fm.VSTORE, address=22, shift=0)

    # Registers read by the operation right after the one that writes them
    stream.op(fm.BUTTERFLY, address=0, shift=3, ra=0, rb=1, step=1)
    stream.op(fm.BUTTERFLY, address=1, shift=7, ra=1, rb=2, step=0)
    stream.op(fm.RLOAD, address=2, shift=11, ra=3)
    stream.op(fm.RSTORE, address=36, ra=3)
    stream.op(fm.MLOAD, entry=2, group=0)
    stream.op(fm.BUTTERFLY, address=3, shift=1, ra=2, rb=5, step=1)
    store_registers(stream, 40)
    stream.op(fm.VSTORE, address=36, shift=0)

    # BUTTERFLY with ra equal to rb, saturating in lanes 0 to 3
    metric = random_lanes(rng, -20, 20)
    metric[:4] = -128
    stream.vload(48, metric)
    stream.op(fm.CLEAR, clear=1)
    stream.op(fm.BUTTERFLY, address=48, shift=0, ra=4, rb=4, step=1)
    stream.check_status()
    stream.op(fm.CLEAR, clear=1)
    stream.op(fm.BUTTERFLY, address=23, shift=2, ra=5, rb=5, step=0)
    stream.check_status()

    # Register numbers at or above the count, and a saturating result that
    # goes to one of them
    stream.op(fm.RLOAD, address=3, shift=2, ra=12)
    stream.op(fm.BUTTERFLY, address=5, shift=0, ra=9, rb=1, step=1)
    stream.op(fm.RSTORE, address=49, ra=10)
    stream.op(fm.MSTORE, entry=5, group=3)
    stream.op(fm.MLOAD, entry=4, group=2)
    store_registers(stream, 40)
    stream.op(fm.VSTORE, address=49, shift=0)
    stream.op(fm.MLOAD, entry=5, group=1)
    store_registers(stream, 40, range(4, 8))
    rail = np.zeros(fm.LANES, np.int64)
    rail[:4] = -128
    stream.vload(50, rail)
    rail[:4] = 127
    stream.vload(51, rail)
    stream.op(fm.RLOAD, address=50, shift=0, ra=0)
    stream.op(fm.CLEAR, clear=1)
    stream.op(fm.BUTTERFLY, address=51, shift=0, ra=0, rb=12, step=1)
    if not stream.slot.saturation:
        raise AssertionError("the butterfly into register 12 did not saturate")
    stream.check_status()
    store_registers(stream, 40, range(1))

    # A reset with a layer open, sticky bits and done0 set, a changed
    # configuration and four store words held, the first taken at its first
    # edge. The CONFIG after the stores meets their words at the port.
    store_entry(stream, 7, entry_lanes(rng), 100)
    for address in range(52, 56):
        stream.vload(address, rng.integers(60, 101, fm.LANES))
    stream.op(fm.CONFIG, z=48, offset=2, layers=1)
    stream.layer([52, 53], rng.integers(0, 48, 2), 6, init=1)
    if not stream.slot.done[0]:
        raise AssertionError("the clean layer did not set done0")
    stream.place(12 << 92)
    for address in range(4):
        stream.op(fm.VSTORE, address=address, shift=40)
    stream.op(fm.CONFIG, z=40, offset=3, layers=1)
    stream.op(fm.UPDATE, address=54, shift=3, entry=7, column=0, first=1, init=1)
    stream.reset(3, held=4, taken=True)

    # Z, the offset, status and the open layer as after reset, both memories kept
    stream.op(fm.NOP)
    stream.check_status()
    stream.op(fm.UPDATE, address=55, shift=0, column=1, last=1)
    stream.check_status()
    stream.op(fm.CLEAR, clear=2)
    stream.vload(56, random_lanes(rng))
    stream.op(fm.VSTORE, address=56, shift=0)
    stream.op(fm.VSTORE, address=8, shift=50)
    for address in (52, 53, 54, 16, 17):
        stream.op(fm.VSTORE, address=address, shift=0)
    stream.layer([54, 55], rng.integers(0, 64, 2), 7, init=0)
    stream.op(fm.VSTORE, address=54, shift=0)
    stream.op(fm.VSTORE, address=55, shift=0)
    stream.op(fm.MLOAD, entry=6, group=0)
    store_registers(stream, 40, range(4))

    # A reset with one clean layer counted and a store word held and not taken
    for address in range(57, 63):
        stream.vload(address, rng.integers(60, 101, fm.LANES))
    stream.op(fm.CONFIG, z=64, offset=0, layers=2)
    stream.layer([57, 58], rng.integers(0, 64, 2), 8, init=1, codeword=1)
    stream.op(fm.VSTORE, address=57, shift=0)
    stream.reset(4, held=1, taken=False)

    # The count starts again, so done1 needs two more clean layers
    stream.op(fm.CONFIG, z=64, offset=0, layers=2)
    stream.layer([59, 60], rng.integers(0, 64, 2), 8, init=0, codeword=1)
    stream.check_status()
    if stream.slot.done[1]:
        raise AssertionError("done1 set by one layer after the reset")
    stream.layer([61, 62], rng.integers(0, 64, 2), 8, init=0, codeword=1)
    stream.check_status()
    if not stream.slot.done[1]:
        raise AssertionError("two clean layers did not set done1")
    for address in range(57, 63):
        stream.op(fm.VSTORE, address=address, shift=0)
    return stream


def flight():
    """Resets that meet an MSTORE at each edge of its flight, then every entry read back."""
    rng = np.random.default_rng(113)
    stream = Builder()

    # A different value in every entry, from eight random words rotated by
    # the entry number into one register at a time
    for address in range(8):
        stream.vload(address, random_lanes(rng, -128, 127))
    for register in range(4):
        stream.op(fm.RLOAD, address=register + 4, shift=0, ra=register)
    for entry in range(fm.ENTRIES):
        stream.op(fm.RLOAD, address=entry % 8, shift=entry, ra=entry % 4)
        stream.op(fm.MSTORE, entry=entry, group=0)
    values = stream.slot.entries.copy()
    if len({tuple(lanes) for lanes in values}) != fm.ENTRIES or (values == 0).any():
        raise AssertionError("entries are not all different, or a lane holds 0")

    # An MSTORE alone in the slot, with rst_n first low 1 to 8 edges after the
    # edge that took it. It writes the value that the entry holds, so the
    # entry reads the same whether the write lands or not, and a write at
    # any other entry, or of any other value, shows in the read-back.
    for number, gap in enumerate(range(1, 9)):
        entry = 5 + 7 * number
        stream.op(fm.MLOAD, entry=entry, group=0)
        stream.check_status()
        stream.op(fm.MSTORE, entry=entry, group=0)
        if not (stream.slot.entries == values).all():
            raise AssertionError("the MSTORE in flight changes its entry")
        stream.reset(3 + number % 4, gap=gap)

    # Every entry read back through the registers
    for entry in range(fm.ENTRIES):
        group = entry % 2
        registers = range(4 * group, 4 * group + 4)
        stream.op(fm.MLOAD, entry=entry, group=group)
        store_registers(stream, 8, registers)
    return stream


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def statuses_after(operations, loads, counts, resets=()):
    """Model status after the first count operations, for each count."""
    slot = fm.Slot()
    slot.loads = [fm.word_to_lanes(word) for word in loads]
    statuses = []
    done = 0
    for count in counts:
        for index in range(done, count):
            if index in resets:
                slot.reset()
            slot.execute(operations[index])
        done = count
        statuses.append(slot.status)
    return statuses


def write_case(directory, stream):
    resets = getattr(stream, "resets", [])
    discarded = set(getattr(stream, "discarded", []))
    reset_counts = [reset[0] for reset in resets]
    stores, status = fm.run(stream.operations, stream.loads, resets=reset_counts)
    if stores != [fm.lanes_to_word(word) for word in stream.slot.stores] or status != stream.slot.status:
        raise AssertionError(f"{directory.name}: model runs disagree")
    stores = [word for index, word in enumerate(stores) if index not in discarded]
    checkpoints = getattr(stream, "checkpoints", [])
    counts = [count for count, _ in checkpoints]
    if statuses_after(stream.operations, stream.loads, counts, reset_counts) != [value for _, value in checkpoints]:
        raise AssertionError(f"{directory.name}: model runs disagree at a status check")
    updates = sum(fm.field(word, "opcode") == fm.UPDATE for word in stream.operations)
    directory.mkdir(parents=True, exist_ok=True)
    with open(directory / "ops.hex", "w") as handle:
        handle.writelines(f"{word:024x}\n" for word in stream.operations)
    with open(directory / "vld.hex", "w") as handle:
        handle.writelines(f"{word:0128x}\n" for word in stream.loads)
    with open(directory / "vst.hex", "w") as handle:
        handle.writelines(f"{word:0128x}\n" for word in stores)
    with open(directory / "status.hex", "w") as handle:
        handle.write(f"{status:08x}\n{fm.STATUS_STICKY_MASK:08x}\n")
    with open(directory / "checks.txt", "w") as handle:
        handle.writelines(f"{count} {value:08x} {fm.STATUS_STICKY_MASK:08x}\n" for count, value in checkpoints)
    with open(directory / "resets.txt", "w") as handle:
        handle.writelines(" ".join(str(value) for value in reset) + "\n" for reset in resets)
    with open(directory / "updates.txt", "w") as handle:
        handle.write(f"{updates}\n")
    return len(stream.operations), len(stream.loads), len(stores), status


def main():
    parser = argparse.ArgumentParser(description="write the test cases")
    parser.add_argument("--output", type=pathlib.Path, default=pathlib.Path("tests/cases"))
    parser.add_argument("cases", nargs="*", default=CASES)
    arguments = parser.parse_args()
    bg2.check_table()
    for name in arguments.cases:
        operations, loads, stores, status = write_case(arguments.output / name, globals()[name]())
        print(f"{name:10s} {operations:6d} operations {loads:5d} loads {stores:5d} stores  status {status:08x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
