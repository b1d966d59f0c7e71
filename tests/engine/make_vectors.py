#!/usr/bin/env python3
"""Writes the engine test vectors: every legal codec, size, kernel pair, bit
depth and pass, plus illegal units, with the reference model's results.

Each case is one engine command followed by its input and output beats:
  case NAME PASS2 CODEC SIZE_W SIZE_H KERNEL_ROW KERNEL_COL DEPTH10 ILLEGAL VECTORS BEATS_IN BEATS_OUT
  i HEX   (72 bits: four 18-bit inputs, element 0 in the low bits)
  o HEX   (84 bits: four 21-bit outputs)

VP9 inputs are kept to 12 bits, where VP9's intermediate values fit the
engine's 19-bit multiplier operands; the other codecs take full 18-bit
inputs.
"""

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

from itx_model.transform import Params, pass_geometry, pass_vectors  # noqa: E402

CODECS = ("h264", "hevc", "vp9", "av1")
KERNELS = ("dct", "adst", "flipadst", "identity", "wht")


def pack(values, bits):
    word = 0
    for k, value in enumerate(values):
        word |= (value & ((1 << bits) - 1)) << (bits * k)
    return word


def cases(select):
    for codec in range(4):
        for size_w in range(5):
            for size_h in range(5):
                for row in range(5):
                    for col in range(5):
                        for depth10 in (0, 1):
                            params = Params(codec, size_w, size_h, row, col, depth10)
                            if not params.legal:
                                continue
                            for second in (0, 1):
                                name = f"{params.name()}_pass{second + 1}"
                                if select and not any(word in name for word in select):
                                    continue
                                yield name, params, second
    # illegal units: a kernel the codec lacks at a size, and a size code above 64
    for name, params in (("illegal_hevc_8x8_adst", Params(1, 1, 1, 1, 1, 0)),
                         ("illegal_av1_64x64_adst", Params(3, 4, 4, 1, 1, 0)),
                         ("illegal_size", Params(3, 5, 0, 0, 0, 0))):
        if select and not any(word in name for word in select):
            continue
        for second in (0, 1):
            yield f"{name}_pass{second + 1}", params, second


def main():
    parser = argparse.ArgumentParser(description="engine test vectors")
    parser.add_argument("--output", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--select", nargs="*", default=[],
                        help="only cases whose name contains one of these words")
    parser.add_argument("--repeat", type=int, default=1,
                        help="write every case this many times in a row, with new inputs")
    parser.add_argument("--shuffle", action="store_true",
                        help="write the cases in random order")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    order = [case for case in cases(args.select) for _ in range(args.repeat)]
    if args.shuffle:
        rng.shuffle(order)
    count = 0
    with open(args.output, "w") as out:
        for name, params, second in order:
            length, vectors, inputs = pass_geometry(params, second + 1)
            bits = 12 if params.codec == 2 else 18
            extreme = rng.random() < 0.25 and params.codec != 2
            data = []
            for _ in range(vectors):
                if extreme:
                    data.append([rng.choice((-(1 << (bits - 1)), (1 << (bits - 1)) - 1,
                                             rng.randint(-(1 << (bits - 1)), (1 << (bits - 1)) - 1)))
                                 for _ in range(inputs)])
                else:
                    data.append([rng.randint(-(1 << (bits - 1)), (1 << (bits - 1)) - 1)
                                 for _ in range(inputs)])
            result = pass_vectors(params, second + 1, data)
            out.write(f"case {name} {second} {params.codec} {params.size_w} {params.size_h} "
                      f"{params.kernel_row} {params.kernel_col} {params.depth10} "
                      f"{0 if params.legal else 1} {vectors} {inputs // 4} {length // 4}\n")
            for vector in data:
                for beat in range(inputs // 4):
                    out.write(f"i {pack(vector[4 * beat:4 * beat + 4], 18):018x}\n")
            for vector in result:
                for beat in range(length // 4):
                    out.write(f"o {pack(vector[4 * beat:4 * beat + 4], 21):021x}\n")
            count += 1
    print(f"{count} cases written to {args.output}")


if __name__ == "__main__":
    main()
