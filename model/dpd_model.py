#!/usr/bin/env python3
import argparse
import sys

PHASES = 16
CODE_BITS = 14
COEF_BITS = 12
CODE_MIN = -(1 << (CODE_BITS - 1))
CODE_MAX = (1 << (CODE_BITS - 1)) - 1
COEF_MIN = -(1 << (COEF_BITS - 1))
COEF_MAX = (1 << (COEF_BITS - 1)) - 1
K_MIN = 6
K_MAX = 11
K_DEFAULT = 11
SQUARES = 6
UNITY_GAIN = 1024

BANK_WORDS = 128
BANK_SETS = 3
SWAP_DELAY = 12
SWAP_WINDOW = 15
CAPTURE_WORDS = 256
CAPTURE_DEPTHS = (256, 512)
ADC_OFFSET = 16
DELAY_MAX = 255


def check_k(k):
    if not K_MIN <= k <= K_MAX:
        raise ValueError(f"K = {k} is outside {K_MIN} to {K_MAX}")


def terms(k):
    check_k(k)
    return 3 + k


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, low=CODE_MIN, high=CODE_MAX):
    return max(low, min(high, value))


def products(m0, m1, m2):
    return [
        m0 * m0, m1 * m1, m2 * m2, m0 * m1, m0 * m2, m1 * m2,
        m0 * m0 * m0, m1 * m1 * m1, m2 * m2 * m2, m0 * m0 * m1, m0 * m1 * m1,
    ]


def kernel_sum(x0, x1, x2, coefs, k):
    check_k(k)
    m0, m1, m2 = x0 >> 4, x1 >> 4, x2 >> 4
    total = (coefs[0] * x0 + coefs[1] * x1 + coefs[2] * x2) << 15
    for index, product in enumerate(products(m0, m1, m2)[:k]):
        weighted = coefs[3 + index] * product
        total += weighted << 9 if index < SQUARES else weighted
    return total


def round_saturate(total):
    rounded = (total + (1 << 24) - (1 if total < 0 else 0)) >> 25
    return saturate(rounded)


def kernel(x0, x1, x2, coefs, k):
    return round_saturate(kernel_sum(x0, x1, x2, coefs, k))


# phase wiring

def operands(vector, previous):
    history = list(previous[-2:]) + list(vector)
    return [(history[p + 2], history[p + 1], history[p]) for p in range(PHASES)]


def compute_vector(vector, previous, tile_sets, k):
    return [kernel(x0, x1, x2, tile_sets[p], k)
            for p, (x0, x1, x2) in enumerate(operands(vector, previous))]


def compute_stream(vectors, tile_sets, k, cyclic=True):
    outputs = []
    for index, vector in enumerate(vectors):
        if index:
            previous = vectors[index - 1]
        elif cyclic:
            previous = vectors[-1]
        else:
            previous = [0] * PHASES
        outputs.append(compute_vector(vector, previous, tile_sets, k))
    return outputs


# coefficient sets: tile_sets[tile][term]

def unity_set(k):
    row = [UNITY_GAIN] + [0] * (terms(k) - 1)
    return [list(row) for _ in range(PHASES)]


def set_words(k):
    return 3 * terms(k)


def set_base(index, k):
    if not 0 <= index < BANK_SETS:
        raise ValueError(f"set {index} is not 0 to {BANK_SETS - 1}")
    return set_words(k) * index


def bank_words(tile_sets, k):
    words = []
    for term in range(terms(k)):
        group = 0
        for tile in range(PHASES):
            value = tile_sets[tile][term]
            if not COEF_MIN <= value <= COEF_MAX:
                raise ValueError(f"coefficient {value} of tile {tile} term {term} out of range")
            group |= (value & 0xFFF) << (12 * tile)
        words += [(group >> (64 * i)) & ((1 << 64) - 1) for i in range(3)]
    return words


def parse_bank_words(words, k):
    tile_sets = [[0] * terms(k) for _ in range(PHASES)]
    for term in range(terms(k)):
        group = words[3 * term] | words[3 * term + 1] << 64 | words[3 * term + 2] << 128
        for tile in range(PHASES):
            tile_sets[tile][term] = to_signed(group >> (12 * tile), 12)
    return tile_sets


# swap rule

class SwapControl:
    """Decides strobes edge by edge; a strobe at edge f changes vectors from f + 12."""

    def __init__(self):
        self.last_accepted = None
        self.swaps = 0
        self.drops = 0

    def edge(self, index, strobe, loading=False, in_reset=False):
        if not strobe or in_reset:
            return None
        in_window = self.last_accepted is not None and index - self.last_accepted <= SWAP_WINDOW
        if in_window or loading:
            self.drops = (self.drops + 1) & 0xFFFF
            return False
        self.last_accepted = index
        self.swaps = (self.swaps + 1) & 0xFFFF
        return True


def active_sets(strobes, loading, initial, standby, count):
    """Set in force for each vector sampled at edges 0 .. count-1."""
    control = SwapControl()
    schedule = [initial] * count
    for edge in range(count):
        if control.edge(edge, strobes.get(edge, 0), loading.get(edge, False)):
            for vector in range(edge + SWAP_DELAY, count):
                schedule[vector] = standby
    return schedule, control


# capture words

def pack_vector(vector):
    word = 0
    for p, code in enumerate(vector):
        word |= (code & 0x3FFF) << (14 * p)
    return word


def unpack_vector(word):
    return [to_signed(word >> (14 * p), 14) for p in range(PHASES)]


def code_capture_word(vector):
    return pack_vector(vector)


def adc_capture_word(samples, valid):
    word = 0
    for i, sample in enumerate(samples):
        word |= (sample & 0xFFF) << (12 * i)
    return word | (1 if valid else 0) << 48


def check_capture(delay, depth):
    if not 0 <= delay <= DELAY_MAX:
        raise ValueError(f"delay {delay} is outside 0 to {DELAY_MAX}")
    if depth not in CAPTURE_DEPTHS:
        raise ValueError(f"depth {depth} is not one of {CAPTURE_DEPTHS}")


def capture_words(vectors_by_edge, obs_by_edge, first_edge, delay=0, depth=CAPTURE_WORDS):
    """Words 0 to depth - 1 of both captures, for the first edge n0 of the code window.

    vectors_by_edge[n] is the code_in vector and obs_by_edge[n] the (samples, valid)
    pair sampled at edge n.
    """
    check_capture(delay, depth)
    codes = [code_capture_word(vectors_by_edge[first_edge + w]) for w in range(depth)]
    adc = [adc_capture_word(*obs_by_edge[first_edge + ADC_OFFSET + delay + w]) for w in range(depth)]
    return codes, adc


def capture_edges(first_edge, delay=0, depth=CAPTURE_WORDS):
    """Edges of a capture whose code window starts at edge n0 = first_edge."""
    check_capture(delay, depth)
    rise = first_edge - ADC_OFFSET
    last_adc = first_edge + ADC_OFFSET + delay + depth
    return {
        "enable_rises": rise,
        "enable_falls": last_adc + 1,
        "strobes_dropped": (rise, last_adc),
        "last_code_write": first_edge + ADC_OFFSET + 1 + depth - 1,
        "last_adc_write": last_adc,
    }


def word_place(word):
    """(SRAM of the pair, address in it) that holds capture word 0 to 511."""
    if not 0 <= word < max(CAPTURE_DEPTHS):
        raise ValueError(f"no capture word {word}")
    return word // CAPTURE_WORDS, word % CAPTURE_WORDS


def capture_word_address(word, adc, part=0):
    """Bus address of 32-bit part of a capture word: parts 0 to 7 of a code word, 0 and 1 of an ADC word."""
    word_place(word)
    parts = 2 if adc else 8
    if not 0 <= part < parts:
        raise ValueError(f"no part {part} of a{'n ADC' if adc else ' code'} word")
    if adc:
        return 0x1000 + 8 * word + 4 * part
    return 0x2000 + 32 * word + 4 * part


def capture_image(old, new, delay=0, depth=CAPTURE_WORDS, written=None):
    """The 512 words of one capture memory pair after a capture.

    old holds the 512 words before it and new the capture's words 0 to
    depth - 1 (capture_words). Words from depth on keep their old contents.
    A reset that stops the capture after `written` words of the code window
    leaves code words 0 to written - 1 and ADC words 0 to written - delay - 1
    new, as the interface's Resets section gives it; new is then the code or
    the ADC list, chosen by passing delay=0 for the codes.
    """
    check_capture(delay, depth)
    if len(old) != max(CAPTURE_DEPTHS) or len(new) < depth:
        raise ValueError("old needs 512 words and new the capture's words")
    count = depth if written is None else max(0, min(depth, written - delay))
    return list(new[:count]) + list(old[count:])


def depth_register(depth):
    """CAPTURE_DEPTH as read back, and a write value that selects the depth."""
    check_capture(0, depth)
    return depth, 0x200 if depth == 512 else 0x000


# hand-worked cases

def self_test():
    failures = []

    def expect(name, seen, wanted):
        if seen != wanted:
            failures.append(f"{name}: expected {wanted}, got {seen}")

    def linear(c1, c2=0, c3=0, k=K_DEFAULT):
        return [c1, c2, c3] + [0] * k

    def single(term, value, k=K_DEFAULT):
        coefs = [0] * terms(k)
        coefs[term] = value
        return coefs

    for k in range(K_MIN, K_MAX + 1):
        for x in (CODE_MIN, -4097, -1, 0, 1, 2, 4095, CODE_MAX):
            expect(f"unity K={k} x={x}", kernel(x, 77, -300, linear(1024, k=k), k), x)

    # c1 = 512 halves the code, so odd codes are ties
    expect("tie +0.5", kernel(1, 0, 0, linear(512), 9), 1)
    expect("tie -0.5", kernel(-1, 0, 0, linear(512), 9), -1)
    expect("tie +1.5", kernel(3, 0, 0, linear(512), 9), 2)
    expect("tie -1.5", kernel(-3, 0, 0, linear(512), 9), -2)
    expect("below tie", kernel(1, 0, 0, linear(511), 9), 0)
    expect("above tie", kernel(-1, 0, 0, linear(513), 9), -1)
    expect("x1 tie", kernel(0, -5, 0, linear(0, 512), 9), -3)
    expect("x2 tie", kernel(0, 0, 5, linear(0, 0, 512), 9), 3)

    # m0 = 256 gives m0^3 = 2^24, half an output LSB with d7 = 1
    expect("cube tie up", kernel(4096, 0, 0, single(9, 1), 9), 1)
    expect("cube tie down", kernel(-4096, 0, 0, single(9, 1), 9), -1)
    expect("cube below tie", kernel(4095, 0, 0, single(9, 1), 9), 0)
    expect("cube dropped at K=6", kernel(4096, 0, 0, single(9, 1, 11), 6), 0)

    # m0 = 128 and d1 = 2 give 2^9 * 2 * 2^14 = 2^24
    expect("square tie up", kernel(2048, 0, 0, single(3, 2), 9), 1)
    expect("square tie down", kernel(2048, 0, 0, single(3, -2), 9), -1)

    # 511^2 * 1024 * 2^9 / 2^25 = 261121 / 64 = 4080.016
    expect("square gain", kernel(8191, 0, 0, single(3, 1024), 9), 4080)
    # -512^3 * 2047 / 2^25 = -8188
    expect("cube gain", kernel(-8192, 0, 0, single(9, 2047), 9), -8188)
    # m0 * m1 * m1 = 511 * 512^2 is term 13, present only from K = 11
    expect("last cross term", kernel(8191, -8192, 0, single(13, 2047, 11), 11), 8172)

    expect("saturate high", kernel(8191, 0, 0, linear(2047), 9), CODE_MAX)
    expect("saturate low", kernel(-8192, 0, 0, linear(2047), 9), CODE_MIN)
    expect("saturate high, negative gain", kernel(-8192, 0, 0, linear(-2048), 9), CODE_MAX)
    expect("saturate low, negative gain", kernel(8191, 0, 0, linear(-2048), 9), CODE_MIN)
    expect("no saturation at 8191", kernel(4095, 4096, 0, linear(1024, 1024), 9), 8191)
    expect("saturation by one", kernel(4096, 4096, 0, linear(1024, 1024), 9), 8191)
    expect("no saturation at -8192", kernel(-4096, -4096, 0, linear(1024, 1024), 9), -8192)
    expect("saturation by one, low", kernel(-4096, -4097, 0, linear(1024, 1024), 9), -8192)
    extreme = [COEF_MIN] * terms(K_MAX)
    expect("largest sum fits", abs(kernel_sum(CODE_MIN, CODE_MIN, CODE_MIN, extreme, K_MAX)) < 1 << 43, True)

    # phase wiring
    previous = [1000 + p for p in range(PHASES)]
    vector = [p for p in range(PHASES)]
    wiring = operands(vector, previous)
    expect("phase 0", wiring[0], (0, 1015, 1014))
    expect("phase 1", wiring[1], (1, 0, 1015))
    expect("phase 7", wiring[7], (7, 6, 5))
    tap = [[0, 1024, 0] + [0] * 9 for _ in range(PHASES)]
    expect("x1 routing", compute_vector(vector, previous, tap, 9)[:3], [1015, 0, 1])

    # bank layout: tile 5 spans words 0 and 1, tile 10 words 1 and 2
    layout = [[(tile * 16 + term) - 100 for term in range(12)] for tile in range(PHASES)]
    words = bank_words(layout, 9)
    expect("words per set", len(words), 36)
    expect("set 2 base", set_base(2, 9), 72)
    expect("last set fits K=11", set_base(2, 11) + set_words(11) <= BANK_WORDS, True)
    expect("layout round trip", parse_bank_words(words, 9), layout)
    expect("tile 0 term 0", words[0] & 0xFFF, (-100) & 0xFFF)
    expect("tile 5 term 0", (words[0] >> 60) | (words[1] & 0xFF) << 4, (80 - 100) & 0xFFF)

    # swap rule
    control = SwapControl()
    seen = [control.edge(f, 1) for f in (10, 11, 25, 26, 42)]
    expect("strobe window", seen, [True, False, False, True, True])
    expect("loading drops", SwapControl().edge(3, 1, loading=True), False)
    schedule, control = active_sets({5: 1, 6: 1}, {}, "old", "new", 20)
    expect("swap edge", (schedule[16], schedule[17]), ("old", "new"))
    expect("swap counts", (control.swaps, control.drops), (1, 1))

    expect("adc word", adc_capture_word([1, -1, 0x123, -2048], True),
           1 | 0xFFF << 12 | 0x123 << 24 | 0x800 << 36 | 1 << 48)
    expect("vector packing", unpack_vector(pack_vector(list(range(-8, 8)))), list(range(-8, 8)))

    # capture windows: edges as numbers stand for vectors and samples
    vectors = {n: [n % 8192] * PHASES for n in range(2000)}
    obs = {n: ([n % 2048, 0, 0, 0], n % 2 == 0) for n in range(2000)}
    codes, adc = capture_words(vectors, obs, 100, delay=0, depth=512)
    expect("long capture words", (len(codes), len(adc)), (512, 512))
    expect("code word 256", unpack_vector(codes[256])[0], 356)
    expect("adc word 255, D = 0", adc[255] & 0xFFF, 100 + 16 + 255)
    codes, adc = capture_words(vectors, obs, 100, delay=255, depth=512)
    expect("adc word 511, D = 255", adc[511] & 0xFFF, (100 + 16 + 255 + 511) % 2048)
    short_codes, short_adc = capture_words(vectors, obs, 100, delay=255)
    expect("depth 256 is the first half", (short_codes, short_adc), (codes[:256], adc[:256]))
    edges = capture_edges(100, delay=0, depth=256)
    expect("base enable edges", (edges["enable_rises"], edges["enable_falls"]), (84, 100 + 273))
    edges = capture_edges(100, delay=7, depth=512)
    expect("long enable falls", edges["enable_falls"], 100 + 512 + 17 + 7)
    expect("long strobe window", edges["strobes_dropped"], (84, 100 + 512 + 16 + 7))
    expect("word places", [word_place(w) for w in (0, 255, 256, 511)], [(0, 0), (0, 255), (1, 0), (1, 255)])
    expect("high code address", capture_word_address(256, False), 0x4000)
    expect("last adc address", capture_word_address(511, True, 1), 0x1FFC)
    expect("depth register", (depth_register(256), depth_register(512)), ((256, 0), (512, 0x200)))
    old = [-1] * 512
    expect("short capture keeps the second half", capture_image(old, list(range(256)))[255:258], [255, -1, -1])
    expect("long capture", capture_image(old, list(range(512)), depth=512)[511], 511)
    expect("cut code window", capture_image(old, list(range(512)), depth=512, written=300)[299:301], [299, -1])
    expect("cut adc window", capture_image(old, list(range(512)), delay=20, depth=512, written=300)[279:281], [279, -1])
    try:
        capture_word_address(3, True, 2)
        failures.append("adc part 2: no error")
    except ValueError:
        pass

    for line in failures:
        print("FAIL", line)
    print(f"self-test: {len(failures)} failed")
    return not failures


def main():
    parser = argparse.ArgumentParser(description="reference model of the predistortion kernel")
    parser.add_argument("--self-test", action="store_true", help="run the hand-worked cases")
    parser.add_argument("--k", type=int, default=K_DEFAULT, help="number of nonlinear products")
    parser.add_argument("codes", nargs="*", type=int, help="x0 x1 x2 followed by 3 + K coefficients")
    args = parser.parse_args()
    if args.self_test:
        return 0 if self_test() else 1
    if len(args.codes) != 3 + terms(args.k):
        parser.error(f"give x0 x1 x2 and {terms(args.k)} coefficients")
    x0, x1, x2 = args.codes[:3]
    print(kernel(x0, x1, x2, args.codes[3:], args.k))
    return 0


if __name__ == "__main__":
    sys.exit(main())
