# ============================================================================
# bg2.py : NR LDPC base graph 2, first 32 rows
# ============================================================================
"""Base graph 2 of 3GPP TS 38.212, Table 5.3.2-3, rows 0 to 31 (columns 0 to
41), for the lifting-size set indices 0, 1 and 6 of Table 5.3.2-1. Each row
lists (column, V for set 0, V for set 1, V for set 6)."""

SET_INDICES = (0, 1, 6)

ROWS = (
    ((0, 9, 174, 143), (1, 117, 97, 19), (2, 204, 166, 176), (3, 26, 66, 165),
     (6, 189, 71, 196), (9, 205, 172, 13), (10, 0, 0, 0), (11, 0, 0, 0)),
    ((0, 167, 27, 18), (3, 166, 36, 27), (4, 253, 48, 3), (5, 125, 92, 102),
     (6, 226, 31, 185), (7, 156, 187, 17), (8, 224, 185, 14), (9, 252, 3, 180),
     (11, 0, 0, 0), (12, 0, 0, 0)),
    ((0, 81, 25, 126), (1, 114, 114, 163), (3, 44, 117, 47), (4, 52, 110, 183),
     (8, 240, 114, 132), (10, 1, 1, 1), (12, 0, 0, 0), (13, 0, 0, 0)),
    ((1, 8, 136, 36), (2, 58, 175, 48), (4, 158, 113, 18), (5, 104, 72, 111),
     (6, 209, 123, 203), (7, 54, 118, 3), (8, 18, 28, 191), (9, 128, 186, 160),
     (10, 0, 0, 0), (13, 0, 0, 0)),
    ((0, 179, 72, 43), (1, 214, 74, 27), (11, 71, 29, 117), (14, 0, 0, 0)),
    ((0, 231, 10, 136), (1, 41, 44, 49), (5, 194, 121, 36), (7, 159, 80, 132),
     (11, 103, 48, 62), (15, 0, 0, 0)),
    ((0, 155, 129, 7), (5, 228, 92, 34), (7, 45, 100, 198), (9, 28, 49, 168),
     (11, 158, 184, 12), (16, 0, 0, 0)),
    ((1, 129, 80, 163), (5, 147, 186, 78), (7, 140, 16, 143), (11, 3, 102, 107),
     (13, 116, 143, 58), (17, 0, 0, 0)),
    ((0, 142, 118, 101), (1, 94, 70, 177), (12, 230, 152, 22), (18, 0, 0, 0)),
    ((1, 203, 28, 186), (8, 205, 132, 27), (10, 61, 185, 205), (11, 247, 178, 81),
     (19, 0, 0, 0)),
    ((0, 11, 59, 125), (1, 185, 104, 60), (6, 0, 22, 177), (7, 117, 52, 51),
     (20, 0, 0, 0)),
    ((0, 11, 32, 39), (7, 236, 92, 29), (9, 210, 174, 35), (13, 56, 154, 8),
     (21, 0, 0, 0)),
    ((1, 63, 39, 18), (3, 111, 93, 155), (11, 14, 11, 49), (22, 0, 0, 0)),
    ((0, 83, 49, 32), (1, 2, 125, 53), (8, 38, 35, 95), (13, 222, 166, 186),
     (23, 0, 0, 0)),
    ((1, 115, 19, 91), (6, 145, 118, 20), (11, 3, 21, 52), (13, 232, 163, 109),
     (24, 0, 0, 0)),
    ((0, 51, 68, 174), (10, 175, 63, 108), (11, 213, 81, 102), (25, 0, 0, 0)),
    ((1, 203, 87, 125), (9, 142, 177, 31), (11, 8, 135, 54), (12, 242, 64, 176),
     (26, 0, 0, 0)),
    ((1, 254, 158, 57), (5, 124, 23, 201), (11, 114, 9, 142), (12, 64, 6, 35),
     (27, 0, 0, 0)),
    ((0, 220, 186, 129), (6, 194, 6, 203), (7, 50, 46, 140), (28, 0, 0, 0)),
    ((0, 87, 58, 110), (1, 20, 42, 124), (10, 185, 156, 52), (29, 0, 0, 0)),
    ((1, 26, 76, 196), (4, 105, 61, 35), (11, 29, 153, 114), (30, 0, 0, 0)),
    ((0, 76, 157, 10), (8, 42, 175, 122), (13, 210, 67, 23), (31, 0, 0, 0)),
    ((1, 222, 20, 202), (2, 63, 52, 126), (32, 0, 0, 0)),
    ((0, 23, 106, 52), (3, 235, 86, 170), (5, 238, 95, 13), (33, 0, 0, 0)),
    ((1, 46, 182, 113), (2, 139, 153, 161), (9, 8, 64, 88), (34, 0, 0, 0)),
    ((0, 228, 45, 197), (5, 156, 21, 194), (35, 0, 0, 0)),
    ((2, 29, 67, 164), (7, 143, 137, 172), (12, 160, 55, 49), (13, 122, 85, 161),
     (36, 0, 0, 0)),
    ((0, 8, 103, 168), (6, 151, 50, 193), (37, 0, 0, 0)),
    ((1, 98, 70, 14), (2, 101, 111, 186), (5, 135, 168, 46), (38, 0, 0, 0)),
    ((0, 18, 110, 50), (4, 28, 17, 27), (39, 0, 0, 0)),
    ((2, 71, 120, 70), (5, 240, 154, 17), (7, 9, 52, 50), (9, 84, 56, 6),
     (40, 0, 0, 0)),
    ((1, 106, 3, 115), (13, 1, 170, 189), (41, 0, 0, 0)),
)

INFORMATION_COLUMNS = 10
COLUMNS = 42
PUNCTURED_COLUMNS = 2

# Table 5.3.2-1: set index by the odd factor a of Z = a * 2^j
SET_BY_FACTOR = {2: 0, 3: 1, 5: 2, 7: 3, 9: 4, 11: 5, 13: 6, 15: 7}
LARGEST_LIFTING = {0: 256, 1: 384, 6: 208}


def set_index(z):
    """Set index of lifting size z (Table 5.3.2-1)."""
    for factor, index in SET_BY_FACTOR.items():
        size = factor
        while size <= 384:
            if size == z:
                return index
            size *= 2
    raise ValueError(f"{z} is not a lifting size")


def shifts(z):
    """Rows of (column, P) with P = V mod z."""
    index = set_index(z)
    if index not in SET_INDICES:
        raise ValueError(f"set index {index} of z = {z} is not typed in")
    position = 1 + SET_INDICES.index(index)
    return [[(entry[0], entry[position] % z) for entry in row] for row in ROWS]


def check_table():
    """Structural checks of the typed table; raises on the first fault."""
    weights = [len(row) for row in ROWS]
    expected = [8, 10, 8, 10] + [None] * 28
    for row, weight in enumerate(weights):
        if expected[row] is not None and weight != expected[row]:
            raise AssertionError(f"row {row} has weight {weight}")
        if not 3 <= weight <= 10:
            raise AssertionError(f"row {row} has weight {weight}")

    # Columns in range, ascending, values below the largest lifting size
    for row, entries in enumerate(ROWS):
        columns = [entry[0] for entry in entries]
        if columns != sorted(set(columns)) or columns[-1] >= COLUMNS:
            raise AssertionError(f"row {row} columns {columns}")
        for entry in entries:
            for position, index in enumerate(SET_INDICES):
                if not 0 <= entry[1 + position] < LARGEST_LIFTING[index]:
                    raise AssertionError(f"row {row} column {entry[0]} set {index}")

    # Core parity: double diagonal with the weight-3 column 10
    core = {row: {entry[0]: entry[1:] for entry in ROWS[row] if 10 <= entry[0] <= 13}
            for row in range(4)}
    wanted = {0: {10: 0, 11: 0}, 1: {11: 0, 12: 0}, 2: {10: 1, 12: 0, 13: 0},
              3: {10: 0, 13: 0}}
    for row in range(4):
        if set(core[row]) != set(wanted[row]):
            raise AssertionError(f"core row {row} columns {sorted(core[row])}")
        for column, value in wanted[row].items():
            if any(v != value for v in core[row][column]):
                raise AssertionError(f"core row {row} column {column}")

    # Extension parity: identity on the diagonal, nothing to its right
    for row in range(4, len(ROWS)):
        diagonal = 10 + row
        last = ROWS[row][-1]
        if last[0] != diagonal or any(last[1:]):
            raise AssertionError(f"extension row {row} ends with {last}")
        if any(14 <= entry[0] < diagonal for entry in ROWS[row]):
            raise AssertionError(f"extension row {row} uses earlier extension parity")
        if not any(entry[0] < INFORMATION_COLUMNS for entry in ROWS[row]):
            raise AssertionError(f"extension row {row} has no information column")
    return sum(weights)


if __name__ == "__main__":
    print(f"base graph 2, {len(ROWS)} rows, {check_table()} circulants per iteration")
