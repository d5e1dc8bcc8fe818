#!/usr/bin/env python3
import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import dpd_model as model  # noqa: E402

SEED = 20240611
RANDOM_VECTORS = 4096
EXTREME_VECTORS = 512
TIE_VECTORS = 48
TIE_RESIDUES = (0x7FFF, 0x8000, 0x8001)
GENERATOR = "tests/cases/gen_cases.py"


# coefficient sets

def realistic_set(rng, k):
    sets = []
    for _ in range(model.PHASES):
        row = [1024 + rng.randint(-96, 96), rng.randint(-160, 160), rng.randint(-80, 80)]
        row += [rng.randint(-400, 400) for _ in range(model.SQUARES)]
        row += [rng.randint(-600, 600) for _ in range(k - model.SQUARES)]
        sets.append(row)
    return sets


def uniform_set(rng, k, low, high):
    return [[rng.randint(low, high) for _ in range(model.terms(k))] for _ in range(model.PHASES)]


def scenario(index, sign, k):
    lo, hi = model.COEF_MIN, model.COEF_MAX
    row = [0] * model.terms(k)
    cube = 3 + model.SQUARES
    if index == 0:
        row = [lo] * len(row)
    elif index == 1:
        row = [hi] * len(row)
    elif index == 2:
        row[0] = 512
    elif index == 3:
        row[0] = hi
    elif index == 4:
        row[0] = lo
    elif index == 5:
        row = [0, 0, 0] + [hi] * model.SQUARES + [lo] * (k - model.SQUARES)
    elif index == 6:
        row[3] = 2 * sign
    elif cube < len(row):
        row[cube] = sign
    else:
        row[4] = 2 * sign
    return row


def scenario_set(offset, sign, k):
    return [scenario((p + offset) % 8, sign, k) for p in range(model.PHASES)]


def alternating_set(k):
    lo, hi = model.COEF_MIN, model.COEF_MAX
    return [[lo if (p + t) % 2 == 0 else hi for t in range(model.terms(k))] for p in range(model.PHASES)]


def corner_set(rng, k):
    choices = [model.COEF_MIN, model.COEF_MAX, -1, 0, 1, 1024, 512, -1024]
    return [[rng.choice(choices) if rng.random() < 0.75 else rng.randint(model.COEF_MIN, model.COEF_MAX)
             for _ in range(model.terms(k))] for _ in range(model.PHASES)]


def coefficient_sets(rng, k):
    random_sets = [
        ("unity", model.unity_set(k)),
        ("realistic A", realistic_set(rng, k)),
        ("realistic B", realistic_set(rng, k)),
        ("full range", uniform_set(rng, k, model.COEF_MIN, model.COEF_MAX)),
        ("moderate", uniform_set(rng, k, -512, 511)),
    ]
    extreme_sets = [
        ("scenarios", scenario_set(0, 1, k)),
        ("scenarios shifted", scenario_set(4, -1, k)),
        ("alternating", alternating_set(k)),
        ("corners", corner_set(rng, k)),
    ]
    return random_sets, extreme_sets


# code streams

def random_stream(rng, count):
    return [[rng.randint(model.CODE_MIN, model.CODE_MAX) for _ in range(model.PHASES)] for _ in range(count)]


def extreme_stream(rng, count):
    special = [model.CODE_MIN, model.CODE_MAX, model.CODE_MIN + 1, model.CODE_MAX - 1, 0, 1, -1, 3, -3,
               2048, -2048, 2063, -2033, 4096, -4096, 4111, -4081, 4095, -4097, 16, -16, 15, -17]
    vectors = []
    for index in range(count):
        kind = index % 16
        if kind == 0:
            vectors.append([model.CODE_MIN] * model.PHASES)
        elif kind == 1:
            vectors.append([model.CODE_MAX] * model.PHASES)
        elif kind == 2:
            vectors.append([model.CODE_MIN if p % 2 else model.CODE_MAX for p in range(model.PHASES)])
        else:
            vectors.append([rng.choice(special) if rng.random() < 0.85 else rng.randint(model.CODE_MIN, model.CODE_MAX)
                            for _ in range(model.PHASES)])
    return vectors


# rounding ties

# A tie tile has c1 = 1024, odd square coefficients and cube coefficients in multiples of 512,
# so S = 2^25 x0 + 2^9 F and y = x0 + round(F / 2^16). Its codes put F at 2^15 modulo 2^16 or
# next to it, where one LSB of error in any product moves y. The unity tiles between the tie
# tiles give the free x1 operands.

def tie_set(rng, k, parity):
    sets = []
    for p in range(model.PHASES):
        row = [model.UNITY_GAIN] + [0] * (model.terms(k) - 1)
        if p % 2 == parity:
            for t in range(3, 3 + model.SQUARES):
                row[t] = rng.choice((-1, 1)) * rng.randrange(1, 1024, 2)
            for t in range(3 + model.SQUARES, model.terms(k)):
                row[t] = rng.choice((-1024, -512, 512, 1024))
        sets.append(row)
    return sets


def tie_weights(row, k):
    return [row[3 + i] if i < model.SQUARES else row[3 + i] // 512 for i in range(k)]


def tie_cubic(weights, m1, m2):
    def value(m0):
        return sum(w * n for w, n in zip(weights, model.products(m0, m1, m2)))
    f0, f1, fm, f2 = value(0), value(1), value(-1), value(2)
    a2 = (f1 + fm) // 2 - f0
    odd = (f1 - fm) // 2
    a3 = (f2 - 4 * a2 - f0 - 2 * odd) // 6
    return a3, a2, odd - a3, f0


def tie_roots(cubic, residue):
    a3, a2, a1, a0 = cubic

    def value(m0):
        return ((a3 * m0 + a2) * m0 + a1) * m0 + a0

    # F mod 2^j depends on m0 mod 2^j alone, so the roots are found a bit at a time
    roots = [0]
    for bit in range(10):
        mask = (2 << bit) - 1
        roots = [c | b << bit for c in roots for b in (0, 1) if (value(c | b << bit) - residue) & mask == 0]
    signed = [v - 1024 if v >= 512 else v for v in roots]
    return [m0 for m0 in signed if (value(m0) - residue) % 65536 == 0]


def tie_phase(rng, row, k, x2):
    weights = tie_weights(row, k)
    m2 = x2 >> 4
    while True:
        m1 = rng.randint(-512, 511)
        cubic = tie_cubic(weights, m1, m2)
        roots = [m0 for residue in TIE_RESIDUES for m0 in tie_roots(cubic, residue)]
        if roots:
            x0 = 16 * rng.choice(roots) + rng.randrange(16)
            x1 = 16 * m1 + rng.randrange(16)
            if abs(model.kernel_sum(x0, x1, x2, row, k)) < (model.CODE_MAX - 1) << 25:
                return x0, x1


def tie_stream(rng, tile_sets, k, parity, count):
    vectors = [[rng.randint(model.CODE_MIN, model.CODE_MAX) for _ in range(model.PHASES)] for _ in range(count + 1)]
    for index in range(1, count + 1):
        for p in range(parity, model.PHASES, 2):
            neighbour = (index, p - 1) if p else (index - 1, model.PHASES - 1)
            fixed = (index, p - 2) if p > 1 else (index - 1, model.PHASES + p - 2)
            x0, x1 = tie_phase(rng, tile_sets[p], k, vectors[fixed[0]][fixed[1]])
            vectors[index][p] = x0
            vectors[neighbour[0]][neighbour[1]] = x1
    return vectors


# files

def header(what, k):
    return f"// generated by {GENERATOR} (K={k}, seed {SEED}): {what}\n"


def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def build(k):
    rng = random.Random(SEED)
    random_sets, extreme_sets = coefficient_sets(rng, k)
    all_sets = random_sets + extreme_sets
    random_codes = random_stream(rng, RANDOM_VECTORS)
    extreme_codes = extreme_stream(rng, EXTREME_VECTORS)
    tie_rng = random.Random(SEED + 1)
    for parity in (0, 1):
        tile_sets = tie_set(tie_rng, k, parity)
        all_sets.append((f"ties on {'even' if parity == 0 else 'odd'} phases", tile_sets))
        extreme_codes += tie_stream(tie_rng, tile_sets, k, parity, TIE_VECTORS)

    files = {}
    params = [k, RANDOM_VECTORS, len(extreme_codes), len(random_sets), len(all_sets), model.set_words(k)]
    names = ", ".join(f"{index} {name}" for index, (name, _) in enumerate(all_sets))
    files["params.hex"] = (header("K, random vectors, extreme vectors, random-stream sets, sets, words per set", k)
                           + hex_lines(params, 8))

    words = []
    for _, tile_sets in all_sets:
        words += model.bank_words(tile_sets, k)
    files["sets.hex"] = header(f"64-bit bank words of each set in turn ({names})", k) + hex_lines(words, 16)

    for stream, codes, sets in (("random", random_codes, random_sets), ("extreme", extreme_codes, all_sets)):
        files[f"{stream}_codes.hex"] = (header(f"{stream} code_in vectors, phase p at bits 14p+13:14p", k)
                                        + hex_lines([model.pack_vector(v) for v in codes], 56))
        expected = []
        for _, tile_sets in sets:
            expected += [model.pack_vector(v) for v in model.compute_stream(codes, tile_sets, k)]
        files[f"{stream}_expect.hex"] = (header(f"expected code_out of each {stream} vector, set by set, "
                                                f"vector 0 following the last", k)
                                         + hex_lines(expected, 56))
    return files


def main():
    parser = argparse.ArgumentParser(description="write the bench's stimulus and expected codes")
    parser.add_argument("--k", type=int, default=model.K_DEFAULT)
    parser.add_argument("--out", default=HERE)
    parser.add_argument("--check", action="store_true", help="compare with the files in --out instead of writing")
    args = parser.parse_args()

    files = build(args.k)
    stale = []
    for name, text in files.items():
        path = os.path.join(args.out, name)
        if args.check:
            try:
                with open(path) as handle:
                    if handle.read() != text:
                        stale.append(name)
            except FileNotFoundError:
                stale.append(name)
        else:
            with open(path, "w") as handle:
                handle.write(text)
    if stale:
        print("out of date:", " ".join(stale))
        return 1
    print(("checked " if args.check else "wrote ") + " ".join(sorted(files)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
