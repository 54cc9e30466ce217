#!/usr/bin/env python3
"""Self-test of the reference model and the case files against direct computations."""

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests" / "cases"))

import lodgepole_model as model  # noqa: E402
import generate  # noqa: E402

ROWS = model.ROWS
EDGES = 2 * ROWS + 8
DESCRIPTOR_BYTES = 8 + EDGES + 72

failures = []
checks = 0

# (position, bank, lane) of every byte with bit 7 set that the direct computation takes
signed_taken = set()


def check(condition, message):
    global checks
    checks += 1
    if not condition:
        failures.append(message)


def wrap(value):
    return value % (1 << 32)


def as_signed(byte):
    return byte - 256 if byte > 127 else byte


# direct results from the layer's own tensors

def matrix_product(left, right):
    return [[wrap(sum(a * b for a, b in zip(row, column))) for column in zip(*right)]
            for row in left]


def convolution(image, kernels):
    rows = []
    for y in range(16):
        for x in range(16):
            rows.append([wrap(sum(image[y + fy][x + fx][c] * kernels[fy][fx][c][k]
                                  for fy in range(3) for fx in range(3) for c in range(ROWS)))
                         for k in range(8)])
    return rows


def laid_out(rows, transpose):
    if not transpose:
        return rows
    count = -(-len(rows) // 8) * 8
    padded = rows + [[0] * 8] * (count - len(rows))
    return [[padded[8 * (w // 8) + i][w % 8] for i in range(8)] for w in range(count)]


def meaning_words(meaning):
    if "image" in meaning:
        rows = convolution(meaning["image"], meaning["kernels"])
    elif "west" in meaning:
        west = matrix_product(*meaning["west"])
        east = matrix_product(*meaning["east"])
        rows = [a + b for a, b in zip(west, east)]
    else:
        rows = matrix_product(meaning["left"], meaning["right"])
    return laid_out(rows, meaning["transpose"])


# direct result of a descriptor, from its meaning in the interface

def direct_descriptor(fields, banks):
    mode, transpose, nx, ny, nfx, nfy, ng, edges, generators = fields
    vectors = nx * ny

    def operand(position, phase, first, second, fx, fy, g):
        bank, lane = edges[position]
        if bank > 5 or generators[bank][0] != phase:
            return 0
        role, base, s0, s1, s2, s3, s4 = generators[bank]
        address = (base + fx * s2 + fy * s3 + g * s4 + first * s0 + second * s1) % 2048
        byte = banks[bank][address - address % 8 + (address + lane) % 8]
        if byte > 127:
            signed_taken.add((position, bank, (address + lane) % 8))
        return as_signed(byte)

    words = ROWS if mode == model.OS else vectors
    total = [[0] * 8 for _ in range(words)]
    for p in range(nfx * nfy * ng):
        index = (p % nfx, p // nfx % nfy, p // (nfx * nfy))
        steps = [(v % nx, v // nx) for v in range(vectors)]
        if mode == model.OS:
            west = [[operand(r, 2, x, y, *index) for r in range(ROWS)] for x, y in steps]
            north = [[operand(2 * ROWS + k, 2, x, y, *index) for k in range(8)] for x, y in steps]
            for r in range(ROWS):
                for k in range(8):
                    total[r][k] += sum(a[r] * b[k] for a, b in zip(west, north))
            continue
        held = [[operand(2 * ROWS + k, 1, r, 0, *index) for k in range(8)] for r in range(ROWS)]
        for v, (x, y) in enumerate(steps):
            west = [operand(r, 2, x, y, *index) for r in range(ROWS)]
            east = [operand(ROWS + r, 2, x, y, *index) for r in range(ROWS)] if mode == model.SPLIT else west
            for k in range(8):
                operands = east if k >= 4 else west
                total[v][k] += sum(held[r][k] * operands[r] for r in range(ROWS))
    return laid_out([[wrap(value) for value in row] for row in total], transpose)


def parse_descriptor(data):
    edges = [(byte >> 3 & 7, byte & 7) for byte in data[8:8 + EDGES]]
    generators = []
    for bank in range(6):
        offset = 8 + EDGES + 12 * bank
        values = [int.from_bytes(data[offset + 2 * i:offset + 2 * i + 2], "little") for i in range(6)]
        generators.append((values[0] >> 12 & 3, values[0] & 0x7FF) + tuple(v & 0x7FF for v in values[1:]))
    return (data[0] & 3, bool(data[0] & 4), data[1] + 1, data[2] + 1, data[3] + 1, data[4] + 1,
            data[5] + 1, edges, generators)


def words_to_beats(words):
    beats = []
    for index, word in enumerate(words):
        raw = b"".join(lane.to_bytes(4, "little") for lane in word)
        beats.append((int.from_bytes(raw[:16], "little"), False))
        beats.append((int.from_bytes(raw[16:], "little"), index == len(words) - 1))
    return beats


def segments(beats):
    result, current = [], []
    for beat in beats:
        current.append(beat)
        if beat[1]:
            result.append(current)
            current = []
    return result, current


# files on disk

def read_hex(path):
    return [int(line, 16) for line in path.read_text().split("\n")
            if line and not line.startswith("//")]


def check_folder(case, root):
    folder = root / case.name
    for name in ("fill.hex", "ring.hex", "ring_out.hex", "expected.hex", "meta.hex"):
        lines = (folder / name).read_text().split("\n")
        check(lines[0] == generate.HEADER, f"{case.name}/{name}: header")
    fill = read_hex(folder / "fill.hex")
    ring_in = read_hex(folder / "ring.hex")
    ring_out = read_hex(folder / "ring_out.hex")
    expected = read_hex(folder / "expected.hex")
    meta = read_hex(folder / "meta.hex")

    # operand banks from the fill beats
    banks = [bytearray(2048) for _ in range(6)]
    for beat in fill:
        check(beat >> 140 == 0, f"{case.name}: fill beat bits 143:140")
        pair, half, address = beat >> 138 & 3, beat >> 136 & 3, beat >> 128 & 0xFF
        for side in (0, 1):
            if pair < 3 and half >> side & 1:
                banks[2 * pair + side][8 * address:8 * address + 8] = \
                    (beat >> 64 * side & (1 << 64) - 1).to_bytes(8, "little")

    # frames, and the hop byte rule
    frames_in, frames_out = [[]], [[]]
    for byte in ring_in:
        frames_in[-1].append(byte & 0xFF)
        if byte >> 8:
            frames_in.append([])
    for byte in ring_out:
        frames_out[-1].append(byte & 0xFF)
        if byte >> 8:
            frames_out.append([])
    check(not frames_in[-1] and not frames_out[-1], f"{case.name}: a frame has no last byte")
    frames_in, frames_out = frames_in[:-1], frames_out[:-1]
    check(len(frames_in) == len(frames_out), f"{case.name}: ring_out frame count")
    status = []
    for sent, received in zip(frames_in, frames_out):
        hop = sent[0]
        hop_out = 0x80 if hop == 0 else hop - 1 if hop < 0x80 else hop
        check(received[0] == hop_out and len(received) == len(sent), f"{case.name}: hop byte {hop}")
        if hop == 0 and len(sent) > 1 and sent[1] == 2:
            status.extend(received[2:])
        else:
            check(received[1:] == sent[1:], f"{case.name}: frame payload changed")
    # every well-formed descriptor frame that this core takes runs, in order
    runs = [frame for frame in frames_in
            if frame[0] in (0, 0xFF) and len(frame) == DESCRIPTOR_BYTES + 2 and frame[1] == 1]
    check(len(runs) == meta[2], f"{case.name}: descriptor frames against meta[2]")
    check([bytes(frame[2:]) for frame in runs] == [d.encode() for d in case.descriptors],
          f"{case.name}: descriptor frames in queue order")
    status_path = folder / "status.hex"
    check(status == (read_hex(status_path) if status_path.exists() else []), f"{case.name}: status.hex")

    # drain beats of every descriptor that runs
    words = []
    for descriptor in case.descriptors:
        words.extend(words_to_beats(direct_descriptor(parse_descriptor(descriptor.encode()), banks)))
    check([data | int(last) << 128 for data, last in words] == expected,
          f"{case.name}: expected.hex against the direct computation")
    check([data | int(last) << 128 for data, last in case.expected] == expected,
          f"{case.name}: expected.hex against the model")
    check(fill == [data | address << 128 | half << 136 | pair << 138
                   for pair, half, address, data in case.fill_beats], f"{case.name}: fill.hex against the model")
    check(ring_in == [byte | int(index == len(frame) - 1) << 8
                      for frame in case.frames_in for index, byte in enumerate(frame)],
          f"{case.name}: ring.hex against the model")

    macs = sum(8 * ROWS * d.vectors * d.passes for d in case.descriptors)
    check(meta[:6] == [len(fill), len(ring_in), len(case.descriptors), len(expected), macs, ROWS],
          f"{case.name}: meta.hex {meta}")
    check(len(meta) == 8, f"{case.name}: meta.hex length")


# units

def check_units():
    descriptor = model.Descriptor(mode=model.SPLIT, transpose=True, nx=16, ny=4, nfx=3, nfy=2, ng=5,
                                  out_base=0xF0)
    descriptor.edges[9] = model.Edge(model.W1, 6)
    descriptor.generators[model.A2] = model.Generator(model.STREAM, 0x7FF, (1, 2, 0x400, 4, 5))
    data = descriptor.encode()
    check(len(data) == DESCRIPTOR_BYTES, "descriptor length")
    check(list(data[:8]) == [0x07, 15, 3, 2, 1, 4, 0xF0, 0], "descriptor header bytes")
    check(data[17] == (5 << 3 | 6) and data[8] == 6 << 3, "edge map bytes")
    generator_offset = 8 + EDGES + 24
    check(list(data[generator_offset:generator_offset + 12]) == [0xFF, 0x27, 1, 0, 2, 0, 0, 4, 4, 0, 5, 0],
          "generator A2 bytes")
    check(model.Descriptor.decode(data) == descriptor, "descriptor round trip")

    word = [0x11111111 * (lane + 1) for lane in range(8)]
    check(model.drain_beats([word]) == [(0x44444444333333332222222211111111, False),
                                        (0x88888888777777776666666655555555, True)], "drain beat lanes")

    core = model.Core()
    core.fill(0, 1, 7, (1 << 128) - 1)
    core.fill(1, 2, 7, 0xAB << 64)
    core.fill(3, 3, 7, (1 << 128) - 1)
    core.fill(2, 0, 7, (1 << 128) - 1)
    check(core.operand[model.A0][56:64] == b"\xff" * 8 and not any(core.operand[model.A1]),
          "fill half 1 writes the even bank only")
    check(core.operand[model.A3][56] == 0xAB and not any(core.operand[model.A2]),
          "fill half 2 writes the odd bank only")
    check(not any(core.operand[model.W0]) and not any(core.operand[model.W1]),
          "fill pair 3 and half 0 write nothing")

    check(model.add32(0x7FFFFFFF, 1) == 0x80000000 and model.add32(0xFFFFFFFF, 2) == 1, "32-bit wrap")
    block = [[8 * i + j for j in range(8)] for i in range(3)]
    check(model.transpose_blocks(block)[5] == [5, 13, 21, 0, 0, 0, 0, 0], "transpose of a partial block")

    # output banks alternate from O0, across descriptors too
    core = model.Core()
    for address in range(256):
        core.fill(0, 3, address, random.Random(address).getrandbits(128))
        core.fill(2, 3, address, random.Random(address + 256).getrandbits(128))
    chain = model.Descriptor(mode=model.WS, nx=8, ng=3)
    chain.edges = ([model.Edge(model.A0, i % 8) for i in range(2 * ROWS)]
                   + [model.Edge(model.W0, i) for i in range(8)])
    chain.generators[model.A0] = model.Generator(model.STREAM, 0, (8, 0, 0, 0, 64))
    chain.generators[model.W0] = model.Generator(model.PRELOAD, 0, (8, 0, 0, 0, 32))
    beats = core.run(chain)
    check(beats == model.drain_beats(core.output[0][:8]) and core.next_bank == 1, "three passes end in O0")
    beats = core.run(chain)
    check(beats == model.drain_beats(core.output[1][:8]) and core.next_bank == 0, "next descriptor ends in O1")
    chain.generators[model.A2] = model.Generator(model.STREAM, 0, (8, 0, 0, 0, 0))
    chain.edges[0] = model.Edge(model.A2, 0)
    try:
        core.run(chain)
        refused = False
    except RuntimeError:
        refused = True
    check(refused, "a read of an unfilled word is refused")

    ring = model.Ring(model.Core())
    check(ring.forward(bytes([3, 9]))[0] == 2 and ring.forward(bytes([0x90, 9]))[0] == 0x90,
          "hop byte of a passing frame")
    check(not ring.bad_command, "a passing frame is not taken")
    for _ in range(5):
        ring.forward(model.descriptor_frame(descriptor))
    check(len(ring.queue) == 4 and ring.queue_full, "fifth descriptor dropped")
    check(ring.forward(model.status_frame(3)) == bytes([0x80, 2, 4, 1, ROWS]), "status bytes")


def check_random_descriptors(count):
    rng = random.Random(99)
    core = model.Core()
    for pair in range(3):
        for address in range(256):
            core.fill(pair, 3, address, rng.getrandbits(128))
    for number in range(count):
        descriptor = generate.random_descriptor(rng, number % 4, number % 3 > 0)
        got = core.run(descriptor)
        want = words_to_beats(direct_descriptor(parse_descriptor(descriptor.encode()), core.operand))
        check(got == want, f"random descriptor {number} against the direct computation")


def check_random_shapes(case):
    shapes = [(d.nx, d.ny, d.nfx, d.nfy, d.ng) for d in case.descriptors]
    check(len(shapes) <= 15, "random: more descriptors than start grants")
    check(any(ng >= 129 and nx * ny <= 2 for nx, ny, nfx, nfy, ng in shapes), "random: ng of 129 or more")
    check(any(nfx >= 33 and nfy >= 33 and nx * ny <= 2 for nx, ny, nfx, nfy, ng in shapes),
          "random: nfx and nfy of 33 or more")
    check((1, 256) in [shape[:2] for shape in shapes], "random: nx = 1, ny = 256")
    missing = [(position, bank, lane) for position in range(EDGES) for bank in range(6) for lane in range(8)
               if (position, bank, lane) not in signed_taken]
    check(not missing, f"random: no byte with bit 7 set at (position, bank, lane) {missing[:6]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", type=Path, default=generate.CASES_FOLDER,
                        help="folder of the case folders to check (default: tests/cases)")
    root = parser.parse_args().cases

    check_units()
    check_random_descriptors(300)
    cases = generate.build()
    check(len(cases) == 14, "case count")
    for case in cases:
        model_segments, rest = segments(case.expected)
        check(not rest and len(model_segments) == len(case.descriptors), f"{case.name}: one segment a descriptor")
        for index, (segment, meaning) in enumerate(zip(model_segments, case.descriptor_meanings)):
            if meaning is not None:
                check(segment == words_to_beats(meaning_words(meaning)),
                      f"{case.name}: descriptor {index} against its tensors")
        signed_taken.clear()
        check_folder(case, root)
        if case.name == "random":
            check_random_shapes(case)
    expected_status = {
        "frames": [0, 0, ROWS, 2, 0, 2, 2, 2, 6, 2, 0, 0, 0, ROWS, 4, 1],
        "queue": [4, 0, ROWS, 0, 0, ROWS, 4, 1],
        "ws": [0, 0, ROWS, 4, 0],
        "split": [0, 0, ROWS, 4, 1],
    }
    for case in cases:
        check(case.ring.status_log == expected_status.get(case.name, []), f"{case.name}: status bytes")
        check(len(case.ring.status_log) <= 16, f"{case.name}: more than 16 status bytes")
    check(len(cases[0].expected) == 544 and cases[0].descriptors[0].vectors == 256, "ws case size")

    for message in failures:
        print("FAIL", message)
    print(f"model test: {checks - len(failures)} of {checks} checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
