# ==========================================================================
# rs_model.py -- reference model of the erasure engine
# ==========================================================================

from gf import gf16_inv, gf16_mul

ROWS = 4
MATRIX_ROWS = 8
COLUMNS = 512
MAX_PARITY = 8
TILE_WORDS = 64
WORD_SYMBOLS = 32
TILE_SYMBOLS = TILE_WORDS * WORD_SYMBOLS
MATRIX_WORDS = 128
WINDOW_COLUMNS = 40

# cycle budgets
TILE_CYCLES = 64
PIPELINE_LATENCY = 12
PIPELINE_LATENCY_LIMIT = 24
STEP_CYCLES = 268
STEP_CYCLES_LIMIT = 270
SOLVE_FIXED_CYCLES = 16
SOLVE_CYCLES_TARGET = 2500


class SolveAbort(Exception):
    pass


class DiscardedPass(Exception):
    pass


# --------------------------------------------------------------------------
# Code construction
# --------------------------------------------------------------------------


def cauchy_parity_check(data_strips, parity_strips):
    if data_strips < 1 or not 1 <= parity_strips <= MAX_PARITY:
        raise ValueError("unsupported code %d+%d" % (data_strips, parity_strips))
    if data_strips + parity_strips > COLUMNS:
        raise ValueError("stripe wider than %d strips" % COLUMNS)

    matrix = [[0] * COLUMNS for _ in range(MATRIX_ROWS)]
    for row in range(parity_strips):
        for column in range(data_strips):
            matrix[row][column] = gf16_inv(row ^ (8 + column))
        matrix[row][data_strips + row] = 1
    return matrix


# --------------------------------------------------------------------------
# Gauss-Jordan elimination in the order of the solver
# --------------------------------------------------------------------------


def solve(matrix, erased):
    if not 1 <= len(erased) <= MAX_PARITY:
        raise ValueError("erasure count %d" % len(erased))

    rows = [list(row) for row in matrix]
    pivots = []
    for step, column in enumerate(erased):
        pivot = None
        for row in range(MATRIX_ROWS):
            if row not in pivots and rows[row][column] != 0:
                pivot = row
                break
        if pivot is None:
            raise SolveAbort("step %d: no pivot in column %d" % (step, column))

        scale = gf16_inv(rows[pivot][column])
        pivot_row = [gf16_mul(scale, symbol) for symbol in rows[pivot]]
        rows[pivot] = pivot_row

        for row in range(MATRIX_ROWS):
            factor = rows[row][column]
            if row == pivot or factor == 0:
                continue
            rows[row] = [symbol ^ gf16_mul(factor, pivot_symbol)
                         for symbol, pivot_symbol in zip(rows[row], pivot_row)]

        pivots.append(pivot)
    return rows, pivots


# --------------------------------------------------------------------------
# Pass
# --------------------------------------------------------------------------


def output_rows(outputs, first, decode, pivots):
    if not 1 <= outputs <= ROWS:
        raise DiscardedPass("output count %d" % outputs)
    if first + outputs > MATRIX_ROWS:
        raise DiscardedPass("first + outputs above 8")
    if not decode:
        return [first + index for index in range(outputs)]
    if pivots is None or first + outputs > len(pivots):
        raise DiscardedPass("decode outputs beyond the last solve")
    return [pivots[first + index] for index in range(outputs)]


def run_pass(matrix, tiles, outputs, first=0, decode=False, pivots=None,
             erased=None, base=0):
    """Return (strip, row, tile) for each output of a pass over (strip, tile) pairs."""
    rows = output_rows(outputs, first, decode, pivots)

    results = []
    for index, row in enumerate(rows):
        accumulator = [0] * TILE_SYMBOLS
        for strip, tile in tiles:
            coefficient = matrix[row][strip]
            if coefficient == 0:
                continue
            for position, symbol in enumerate(tile):
                if symbol:
                    accumulator[position] ^= gf16_mul(coefficient, symbol)
        if decode:
            strip = erased[first + index]
        else:
            strip = base + first + index
        results.append((strip, row, accumulator))
    return results


# --------------------------------------------------------------------------
# Encode and decode
# --------------------------------------------------------------------------


def encode(data_tiles, parity_strips):
    data_strips = len(data_tiles)
    matrix = cauchy_parity_check(data_strips, parity_strips)
    tiles = list(enumerate(data_tiles))

    parity = []
    for first in range(0, parity_strips, ROWS):
        outputs = min(ROWS, parity_strips - first)
        for _, _, tile in run_pass(matrix, tiles, outputs, first=first, base=data_strips):
            parity.append(tile)
    return parity


def decode(matrix, surviving, erased):
    """Rebuild the erased strips from a dict of surviving strip tiles."""
    reduced, pivots = solve(matrix, erased)
    tiles = sorted(surviving.items())

    rebuilt = {}
    for first in range(0, len(erased), ROWS):
        outputs = min(ROWS, len(erased) - first)
        for strip, _, tile in run_pass(reduced, tiles, outputs, first=first, decode=True,
                                       pivots=pivots, erased=erased):
            rebuilt[strip] = tile
    return rebuilt, pivots


# --------------------------------------------------------------------------
# Read-ahead window
# --------------------------------------------------------------------------


def window_strips(span, erased=()):
    strips = []
    strip = span
    while strip >= 0 and len(strips) < WINDOW_COLUMNS:
        if strip not in erased:
            strips.append(strip)
        strip -= 1
    return strips


def first_matrix_boundary(tiles):
    """Tile of a release pass after which the next matrix may be sent."""
    return max(tiles - WINDOW_COLUMNS, 0)


# --------------------------------------------------------------------------
# Cycle counts
# --------------------------------------------------------------------------


def pass_cycles(tiles, outputs, latency=PIPELINE_LATENCY):
    return TILE_CYCLES * tiles + TILE_WORDS * outputs + latency


def solve_cycles(erasures, step_cycles=STEP_CYCLES_LIMIT):
    return MATRIX_WORDS + step_cycles * erasures + SOLVE_FIXED_CYCLES


def timeline(operations, latency=PIPELINE_LATENCY, step_cycles=STEP_CYCLES_LIMIT):
    """Figures of a stream of ("load",), ("solve", e) and ("pass", tiles, outputs, release).

    Words come with no gaps and m_axis_tready stays high. A load that follows a
    release pass goes in at the first allowed tile boundary of that pass.
    """
    cursor = 0
    solve_end = 0
    load_start = None
    load_end = 0
    release = None
    words = 0
    tile_count = 0
    tile_time = 0
    longest_solve = 0
    elimination = None

    for operation in operations:
        kind = operation[0]

        if kind == "pass":
            _, tiles, outputs, is_release = operation
            start = max(cursor, solve_end)
            cursor = start + pass_cycles(tiles, outputs, latency)
            words += TILE_WORDS * tiles
            tile_count += tiles
            tile_time += TILE_CYCLES * tiles
            release = None
            if is_release:
                release = start + TILE_CYCLES * (first_matrix_boundary(tiles) + 1)

        elif kind == "load":
            if release is not None:
                load_start = release
                cursor += MATRIX_WORDS
            else:
                load_start = max(cursor, solve_end)
                cursor = load_start + MATRIX_WORDS
            load_end = load_start + MATRIX_WORDS
            words += MATRIX_WORDS
            release = None

        elif kind == "solve":
            _, erasures = operation
            start = max(load_end, solve_end)
            solve_end = start + step_cycles * erasures + SOLVE_FIXED_CYCLES
            longest_solve = max(longest_solve, solve_end - load_start)
            elimination = (start, solve_end)

        else:
            raise ValueError("unknown operation %r" % (kind,))

    total = max(cursor, solve_end)
    return {
        "cycles": total,
        "words": words,
        "tile_cycles": tile_time / tile_count if tile_count else 0.0,
        "solve_cycles": longest_solve,
        "words_per_cycle": words / total if total else 0.0,
        "last_elimination": elimination,
    }


def sustained_decode(stripes, tiles=504, erasures=8):
    """Decode stripes of the sustained run, each with a new erasure pattern."""
    operations = []
    for _ in range(stripes):
        operations.append(("load",))
        operations.append(("solve", erasures))
        for first in range(0, erasures, ROWS):
            outputs = min(ROWS, erasures - first)
            operations.append(("pass", tiles, outputs, first + outputs >= erasures))
    return operations


# --------------------------------------------------------------------------
# Stream words
# --------------------------------------------------------------------------


def matrix_words(matrix):
    words = []
    for address in range(MATRIX_WORDS):
        value = 0
        for bank in range(MATRIX_ROWS):
            for symbol in range(4):
                value |= matrix[bank][4 * address + symbol] << (64 * bank + 16 * symbol)
        words.append(value)
    return words


def tile_words(tile):
    words = []
    for word in range(TILE_WORDS):
        value = 0
        for symbol in range(WORD_SYMBOLS):
            value |= tile[WORD_SYMBOLS * word + symbol] << (16 * symbol)
        words.append(value)
    return words


def pass_descriptor(tiles, outputs, first=0, decode=False, release=False, base=0, span=0):
    return (0
            | (tiles - 1) << 2
            | (outputs - 1) << 11
            | first << 14
            | int(decode) << 17
            | int(release) << 18
            | base << 19
            | span << 32)


def solve_descriptor(erased):
    value = 1 | len(erased) << 2
    for step, strip in enumerate(erased):
        value |= strip << (9 * step + 9)
    return value
