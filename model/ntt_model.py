#!/usr/bin/env python3
# ============================================================================
# ntt_model.py - Goldilocks NTT reference model
# ============================================================================
import argparse
import sys

# ============================================================================
# Field
# ============================================================================
P = 2**64 - 2**32 + 1
GENERATOR = 7
MASK32 = 2**32 - 1
MASK64 = 2**64 - 1
MASK192 = 2**192 - 1


def add(a, b):
    return (a + b) % P


def sub(a, b):
    return (a - b) % P


def mul(a, b):
    return (a * b) % P


def power(a, e):
    return pow(a % P, e, P)


def inverse(a):
    return pow(a % P, P - 2, P)


# ============================================================================
# Shift arithmetic within 192 bits
# ============================================================================
# p divides 2^192 - 1, so a multiplication by 2^k is a rotation within
# 192 bits, and a sum can wrap its carry from bit 191 to bit 0.

def rotate192(value, amount):
    assert 0 <= value <= MASK192
    amount %= 192
    return ((value << amount) | (value >> (192 - amount))) & MASK192


def add192(a, b):
    total = a + b
    return (total & MASK192) + (total >> 192)


def fold192(value):
    """Fold a 192-bit residue of 2^192 - 1 to the canonical value below p."""
    assert 0 <= value <= MASK192
    h = [(value >> (32 * i)) & MASK32 for i in range(6)]

    # 2^64 = 2^32 - 1, 2^96 = -1, 2^128 = -2^32, 2^160 = 1 - 2^32
    low = h[0] - h[2] - h[3] + h[5]
    high = h[1] + h[2] - h[4] - h[5]
    folded = low + (high << 32)
    assert -(2**66) < folded < 2**66

    # final correction
    result = folded % P
    assert result == value % P
    return result


def r8_sum(operands, c):
    """192-bit sum of x[a] * 2^(24ac), the value before the fold."""
    assert len(operands) == 8 and 0 <= c < 8
    total = 0
    for a, x in enumerate(operands):
        assert 0 <= x <= MASK64
        total = add192(total, rotate192(x, 24 * ((a * c) % 8)))
    return total


def r8_stage(operands, c):
    return fold192(r8_sum(operands, c))


def pow8_rotate(y, b, c):
    """y * 2^(3bc) as a rotation within 192 bits, before the fold."""
    assert 0 <= y <= MASK64 and 0 <= b < 8 and 0 <= c < 8
    return rotate192(y, 3 * b * c)


def pow8_shift(y, b, c):
    return fold192(pow8_rotate(y, b, c))


# ============================================================================
# Radix-64 column transform
# ============================================================================
# n = 8a + b, k = c + 8d
#   Y[b][c]   = sum_a x[8a + b] * 2^(24ac)
#   Z[b][c]   = Y[b][c] * 8^(bc)
#   X[c + 8d] = sum_b Z[b][c] * 2^(24bd)

def stage_one(column):
    return [[r8_stage([column[8 * a + b] for a in range(8)], c) for c in range(8)]
            for b in range(8)]


def inter_stage(y):
    return [[pow8_shift(y[b][c], b, c) for c in range(8)] for b in range(8)]


def stage_two(z):
    x = [0] * 64
    for c in range(8):
        for d in range(8):
            x[c + 8 * d] = r8_stage([z[b][c] for b in range(8)], d)
    return x


def column_transform(column):
    assert len(column) == 64
    return stage_two(inter_stage(stage_one(column)))


_DFT64_POWERS = [power(8, j) for j in range(64)]


def dft64(column):
    assert len(column) == 64
    return [sum(x * _DFT64_POWERS[(i * k) % 64] for i, x in enumerate(column)) % P
            for k in range(64)]


def mid_transpose_address(b, c):
    return 8 * b + c


def output_transpose_location(half, k):
    """(macro, address): even k in macro 0, odd k in macro 1."""
    return k % 2, 32 * half + k // 2


# ============================================================================
# Tile store
# ============================================================================
TILE_BANKS = 4
INPUT_SLOTS = range(0, 16)
RESULT_SLOTS = range(16, 32)


def tile_location(slot, pair):
    """(bank, word) of element pair p of a slot."""
    assert 0 <= slot < 32 and 0 <= pair < 32
    a, q = divmod(pair, 4)
    return (a + q) % TILE_BANKS, 8 * slot + a


def stage_one_pairs(q):
    """Pairs read for pair group q, holding groups b = 2q and 2q + 1."""
    return [4 * a + q for a in range(8)]


# ============================================================================
# Roots
# ============================================================================
# The kernel's 64th root is 8. A transform of N = 64^P points therefore
# takes the root w_N with w_N^(N/64) = 8. 7^((p-1)/64) is 2^39 = 8^13 and
# 13 * 5 = 1 mod 64, so w_N = 7^(5(p-1)/N).

def transform_root(points):
    assert points >= 64 and (P - 1) % points == 0 and points & (points - 1) == 0
    return power(GENERATOR, 5 * ((P - 1) // points))


def generator_root(points):
    """The common root 7^((p-1)/N), which the engine cannot use."""
    return power(GENERATOR, (P - 1) // points)


def multiplicative_order(value):
    order = P - 1
    for prime in (2, 3, 5, 17, 257, 65537):
        while order % prime == 0 and power(value, order // prime) == 1:
            order //= prime
    return order


def is_transform_root(root, points):
    return multiplicative_order(root) == points and power(root, points // 64) == 8


def pass_roots(passes, root=None):
    """Roots w_0 .. w_(P-1), each the 64th power of the one before."""
    roots = [transform_root(64**passes) if root is None else root]
    for _ in range(passes - 1):
        roots.append(power(roots[-1], 64))
    return roots


# ============================================================================
# Twiddle rows
# ============================================================================
PRODUCTS_PER_ROW = 65
ROWS_PER_EPOCH = 4


def twiddle_row(root, row):
    return [power(root, row * k) for k in range(64)]


class TwiddleGenerator:
    """Row generator with one multiplier, product by product.

    Issue slots within a row: 0 to 55 run the eight chains, slot 8i + j
    forming T[8(i+1) + j] = T[8i + j] * step. Slot 56 advances the step
    and slots 57 to 64 the seeds. The step goes first because the next
    row's first chain product needs it, nine slots later.
    """

    def __init__(self, root):
        self.root = root % P
        self.products = []
        self.slot = 0

        # pass setup: factors w^j for j = 0..8
        self.factors = [1, self.root]
        for _ in range(7):
            self.factors.append(self._product("setup", self.factors[-1], self.root, None))
        self.setup_products = len(self.products)
        self.products = []
        self.slot = 0

        self.seeds = [1] * 8
        self.step = 1
        self.seed_slot = [None] * 8
        self.step_slot = None

    def _product(self, kind, a, b, operand_slots):
        self.products.append({"slot": self.slot, "kind": kind, "operand_slots": operand_slots})
        self.slot += 1
        return mul(a, b)

    def next_row(self):
        row = list(self.seeds) + [None] * 56
        last_slot = list(self.seed_slot)

        # eight interleaved chains
        for i in range(7):
            for j in range(8):
                k = 8 * i + j
                issued = self.slot
                row[k + 8] = self._product("chain", row[k], self.step,
                                           [last_slot[j], self.step_slot])
                last_slot[j] = issued

        # step and seed advance
        issued = self.slot
        self.step = self._product("step", self.step, self.factors[8], [self.step_slot])
        self.step_slot = issued
        for j in range(8):
            issued = self.slot
            self.seeds[j] = self._product("seed", self.seeds[j], self.factors[j],
                                          [self.seed_slot[j]])
            self.seed_slot[j] = issued
        return row


def generate_rows(root, rows):
    generator = TwiddleGenerator(root)
    return [generator.next_row() for _ in range(rows)], generator


# ============================================================================
# Job shape, epochs and dealer
# ============================================================================
# Passes are numbered s = 0 .. P-1, as the register sets are.

PARTITIONS = 6


def pass_shape(passes, batch, s):
    """(rows C_s, repeat R_s) of pass s for a batch of 64^P-point transforms."""
    assert 0 <= s < passes
    return 64 ** (passes - 1 - s), batch * 64**s


def enabled_partitions(part_en):
    enabled = [i for i in range(PARTITIONS) if (part_en >> i) & 1]
    assert enabled, "PART_EN must enable a partition"
    return enabled


def deal(column, part_en):
    enabled = enabled_partitions(part_en)
    return enabled[column % len(enabled)]


def epochs_in_pass(rows):
    return -(-rows // ROWS_PER_EPOCH)


def job_columns(shapes, part_en):
    """Descriptor of every column of a job, given (rows, repeat) per pass."""
    columns = []
    epoch_base = 0
    for s, (rows, repeat) in enumerate(shapes):
        for n in range(rows * repeat):
            row = n // repeat
            epoch = epoch_base + row // ROWS_PER_EPOCH
            columns.append({
                "pass": s,
                "column": n,
                "row": row,
                "epoch": epoch,
                "bank": epoch % 2,
                "bank_row": row % ROWS_PER_EPOCH,
                "partition": deal(n, part_en),
            })
        epoch_base += epochs_in_pass(rows)
    return columns


def epoch_partitions(columns):
    """Partitions that receive a column of each job epoch."""
    partitions = {}
    for column in columns:
        partitions.setdefault(column["epoch"], set()).add(column["partition"])
    return partitions


# ============================================================================
# Link stream
# ============================================================================
LANES = 6


def pass_beats(columns):
    return -(-64 * columns // LANES)


def last_beat_lanes(columns):
    return (64 * columns) % LANES or LANES


def column_start_lane(column):
    return (64 * column) % LANES


def pack_pass(columns, pad=0):
    """Beats of one pass, starting at lane 0, pad lanes filled with pad."""
    elements = [x for column in columns for x in column]
    beats = []
    for start in range(0, len(elements), LANES):
        beat = elements[start:start + LANES]
        beats.append(beat + [pad] * (LANES - len(beat)))
    assert len(beats) == pass_beats(len(columns))
    return beats


def unpack_pass(beats, columns):
    assert len(beats) == pass_beats(columns)
    elements = [x for beat in beats for x in beat][:64 * columns]
    return [elements[64 * n:64 * n + 64] for n in range(columns)]


def beat_pairs(beat, columns):
    """(pair lane, column, pair) of every valid pair lane of a beat."""
    pairs = []
    for lane in range(LANES // 2):
        element = LANES * beat + 2 * lane
        if element < 64 * columns:
            pairs.append((lane, element // 64, (element % 64) // 2))
    return pairs


# ============================================================================
# Multi-pass transform
# ============================================================================
# Pass s sees, for every polynomial b and every partial frequency index
# kappa < 64^s, a sequence y of length 64^(P-s). Column n = c * R_s + r with
# r = b * 64^s + kappa holds y[c + C_s * i], i = 0..63. Its result element k
# becomes element c of the sequence (b, kappa + 64^s * k) of pass s + 1.
# After the last pass, column b * 64^(P-1) + kappa, element k, holds
# X_b[kappa + 64^(P-1) * k].

def first_pass_columns(polynomials, passes):
    batch = len(polynomials)
    rows, repeat = pass_shape(passes, batch, 0)
    assert all(len(x) == 64**passes for x in polynomials)
    columns = []
    for n in range(rows * repeat):
        c, b = divmod(n, repeat)
        columns.append([polynomials[b][c + rows * i] for i in range(64)])
    return columns


def next_pass_columns(results, passes, batch, s):
    """Input columns of pass s + 1 from the result columns of pass s."""
    _, repeat = pass_shape(passes, batch, s)
    next_rows, next_repeat = pass_shape(passes, batch, s + 1)
    columns = []
    for n in range(next_rows * next_repeat):
        c, r = divmod(n, next_repeat)
        b, kappa_next = divmod(r, 64 ** (s + 1))
        k, kappa = divmod(kappa_next, 64**s)
        columns.append([results[(c + next_rows * i) * repeat + b * 64**s + kappa][k]
                        for i in range(64)])
    return columns


def final_outputs(results, passes, batch):
    points = 64**passes
    span = 64 ** (passes - 1)
    outputs = []
    for b in range(batch):
        outputs.append([results[b * span + k % span][k // span] for k in range(points)])
    return outputs


def run_pass(columns, root, repeat, kernel=column_transform):
    results = []
    for n, column in enumerate(columns):
        twiddles = twiddle_row(root, n // repeat)
        results.append([mul(x, t) for x, t in zip(kernel(column), twiddles)])
    return results


def engine_transform(polynomials, passes, roots=None, kernel=column_transform):
    """Transforms of a batch of 64^P-point polynomials, pass by pass."""
    batch = len(polynomials)
    roots = pass_roots(passes) if roots is None else roots
    columns = first_pass_columns(polynomials, passes)
    for s in range(passes):
        _, repeat = pass_shape(passes, batch, s)
        results = run_pass(columns, roots[s], repeat, kernel)
        if s + 1 < passes:
            columns = next_pass_columns(results, passes, batch, s)
    return final_outputs(results, passes, batch)


def direct_transform(polynomial, root, indices=None):
    points = len(polynomial)
    powers = [1] * points
    for j in range(1, points):
        powers[j] = powers[j - 1] * root % P
    indices = range(points) if indices is None else indices
    return [sum(x * powers[(n * k) % points] for n, x in enumerate(polynomial)) % P
            for k in indices]


# ============================================================================
# Throughput
# ============================================================================
def ntt24_cycles():
    """Link-limited cycles of a 2^24-point transform, four passes of 2^18 columns."""
    return -(-4 * 2**18 * 64 // LANES)


# ============================================================================
# Command line
# ============================================================================
def print_roots(_arguments):
    print(f"{'P':>2}  {'points':>9}  {'pass':>4}  {'root':>18}  {'ROOT_HI_s':>10}  {'ROOT_LO_s':>10}")
    for passes in range(1, 5):
        for s, root in enumerate(pass_roots(passes)):
            print(f"{passes:>2}  {64**passes:>9}  {s:>4}  0x{root:016x}"
                  f"  0x{root >> 32:08x}  0x{root & MASK32:08x}")


def print_beats(arguments):
    columns = arguments.columns
    print(f"columns {columns}  beats {pass_beats(columns)}  last beat lanes {last_beat_lanes(columns)}")


def main(argv=None):
    parser = argparse.ArgumentParser(prog="ntt_model.py")
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("roots", help="pass roots for 64 to 2^24 points").set_defaults(run=print_roots)
    beats = commands.add_parser("beats", help="link beats of one pass")
    beats.add_argument("columns", type=int)
    beats.set_defaults(run=print_beats)
    arguments = parser.parse_args(argv)
    arguments.run(arguments)
    return 0


if __name__ == "__main__":
    sys.exit(main())
