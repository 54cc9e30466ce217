"""Bit-exact reference model of one Lodgepole-SA core."""

import os
from dataclasses import dataclass, field

# Array rows of this build. LODGEPOLE_ROWS overrides it, so the model and the
# cases can be checked at the other sizes that the architecture accepts.
ROWS = int(os.environ.get("LODGEPOLE_ROWS", "3"))
if not 3 <= ROWS <= 5:
    raise ValueError(f"ROWS = {ROWS}, the array has 3 to 5 rows")
COLUMNS = 8
HALF_COLUMNS = COLUMNS // 2
EDGE_POSITIONS = 2 * ROWS + COLUMNS
DESCRIPTOR_BYTES = 8 + EDGE_POSITIONS + 72
QUEUE_ENTRIES = 4

OPERAND_BANKS = 6
OPERAND_BANK_BYTES = 2048
OUTPUT_BANK_WORDS = 256

WS, OS, IS, SPLIT = 0, 1, 2, 3
IDLE, PRELOAD, STREAM = 0, 1, 2
A0, A1, A2, A3, W0, W1, NO_BANK = 0, 1, 2, 3, 4, 5, 6

WEST = 0
EAST = ROWS
NORTH = 2 * ROWS

DESCRIPTOR_COMMAND = 0x01
STATUS_COMMAND = 0x02
CLEAR_COMMAND = 0x03
TAKEN_HOP = 0x80
BROADCAST_HOP = 0xFF

# Status bytes 3 and 4 are the fixed latencies of the read path and the
# bypass link, which the specification sets at four register stages and one.
READ_LATENCY = 4
BYPASS_LATENCY = 1

MASK32 = 0xFFFFFFFF


def signed_byte(value):
    return value - 256 if value & 0x80 else value


def add32(first, second):
    return (first + second) & MASK32


@dataclass
class Edge:
    source: int = NO_BANK
    lane: int = 0


@dataclass
class Generator:
    role: int = IDLE
    base: int = 0
    strides: tuple = (0, 0, 0, 0, 0)

    def pass_address(self, fx, fy, g):
        return self.base + fx * self.strides[2] + fy * self.strides[3] + g * self.strides[4]


@dataclass
class Descriptor:
    mode: int = WS
    transpose: bool = False
    nx: int = 1
    ny: int = 1
    nfx: int = 1
    nfy: int = 1
    ng: int = 1
    out_base: int = 0
    edges: list = field(default_factory=lambda: [Edge() for _ in range(EDGE_POSITIONS)])
    generators: list = field(default_factory=lambda: [Generator() for _ in range(OPERAND_BANKS)])

    @property
    def vectors(self):
        return self.nx * self.ny

    @property
    def passes(self):
        return self.nfx * self.nfy * self.ng

    @property
    def words(self):
        return ROWS if self.mode == OS else self.vectors

    @property
    def drained_words(self):
        if self.transpose:
            return 8 * ((self.words + 7) // 8)
        return self.words

    @property
    def macs(self):
        return self.passes * self.vectors * COLUMNS * ROWS

    def check(self):
        for name in ("nx", "ny", "nfx", "nfy", "ng"):
            if not 1 <= getattr(self, name) <= 256:
                raise ValueError(f"{name} out of range")
        if self.vectors > 256:
            raise ValueError("more than 256 vectors in a pass")
        if not 0 <= self.mode <= 3 or not 0 <= self.out_base <= 255:
            raise ValueError("mode or out_base out of range")
        if len(self.edges) != EDGE_POSITIONS or len(self.generators) != OPERAND_BANKS:
            raise ValueError("wrong edge map or generator count")
        for edge in self.edges:
            if not (0 <= edge.source <= 7 and 0 <= edge.lane <= 7):
                raise ValueError("edge map entry out of range")
        for generator in self.generators:
            if generator.role not in (IDLE, PRELOAD, STREAM) or len(generator.strides) != 5:
                raise ValueError("bad generator")
            for value in (generator.base,) + tuple(generator.strides):
                if not 0 <= value < OPERAND_BANK_BYTES:
                    raise ValueError("generator field out of range")

    def encode(self):
        self.check()
        data = bytearray(DESCRIPTOR_BYTES)
        data[0] = self.mode | (int(bool(self.transpose)) << 2)
        for index, count in enumerate((self.nx, self.ny, self.nfx, self.nfy, self.ng)):
            data[1 + index] = count - 1
        data[6] = self.out_base
        for position, edge in enumerate(self.edges):
            data[8 + position] = edge.lane | (edge.source << 3)
        for bank, generator in enumerate(self.generators):
            offset = 8 + EDGE_POSITIONS + 12 * bank
            fields = [generator.base | (generator.role << 12)] + list(generator.strides)
            for index, value in enumerate(fields):
                data[offset + 2 * index] = value & 0xFF
                data[offset + 2 * index + 1] = value >> 8
        return bytes(data)

    @classmethod
    def decode(cls, data):
        if len(data) != DESCRIPTOR_BYTES:
            raise ValueError("descriptor length")
        descriptor = cls(
            mode=data[0] & 3,
            transpose=bool(data[0] & 4),
            nx=data[1] + 1,
            ny=data[2] + 1,
            nfx=data[3] + 1,
            nfy=data[4] + 1,
            ng=data[5] + 1,
            out_base=data[6],
        )
        descriptor.edges = [Edge(source=(byte >> 3) & 7, lane=byte & 7)
                            for byte in data[8:8 + EDGE_POSITIONS]]
        descriptor.generators = []
        for bank in range(OPERAND_BANKS):
            offset = 8 + EDGE_POSITIONS + 12 * bank
            fields = [data[offset + 2 * i] | (data[offset + 2 * i + 1] << 8) for i in range(6)]
            descriptor.generators.append(Generator(
                role=(fields[0] >> 12) & 3,
                base=fields[0] & 0x7FF,
                strides=tuple(value & 0x7FF for value in fields[1:]),
            ))
        return descriptor


def transpose_blocks(words):
    padded = list(words) + [[0] * COLUMNS] * (-len(words) % 8)
    result = []
    for block in range(0, len(padded), 8):
        for j in range(8):
            result.append([padded[block + i][j] for i in range(8)])
    return result


def drain_beats(words):
    beats = []
    for index, word in enumerate(words):
        low = sum(word[i] << (32 * i) for i in range(4))
        high = sum(word[4 + i] << (32 * i) for i in range(4))
        beats.append((low, False))
        beats.append((high, index == len(words) - 1))
    return beats


class Core:
    def __init__(self):
        self.operand = [bytearray(OPERAND_BANK_BYTES) for _ in range(OPERAND_BANKS)]
        self.filled = [bytearray(OPERAND_BANK_BYTES) for _ in range(OPERAND_BANKS)]
        self.output = [[[0] * COLUMNS for _ in range(OUTPUT_BANK_WORDS)] for _ in range(2)]
        self.next_bank = 0
        self.busy = False
        self.start_overflow = False
        self.read_latency = None
        self.bypass_latency = 0
        # called with (position, bank, lane, byte) for every byte that the array uses
        self.observer = None

    def fill(self, pair, half, address, data):
        if pair == 3:
            return
        for side in range(2):
            if not (half >> side) & 1:
                continue
            bank = 2 * pair + side
            word = (data >> (64 * side)) & ((1 << 64) - 1)
            for lane in range(8):
                self.operand[bank][8 * address + lane] = (word >> (8 * lane)) & 0xFF
                self.filled[bank][8 * address + lane] = 1

    def edge_byte(self, edges, position, reads):
        edge = edges[position]
        if edge.source not in reads:
            return 0
        address = reads[edge.source]
        lane = (address + edge.lane) & 7
        byte_address = (address & 0x7F8) | lane
        # An unfilled word reads as X in the RTL, so no case may use one
        if not self.filled[edge.source][byte_address]:
            raise RuntimeError(f"bank {edge.source} byte {byte_address} is read before it is filled")
        value = self.operand[edge.source][byte_address]
        if self.observer is not None:
            self.observer(position, edge.source, lane, value)
        return signed_byte(value)

    def reads(self, descriptor, offsets, role, first, second):
        result = {}
        for bank, generator in enumerate(descriptor.generators):
            if generator.role == role:
                strides = generator.strides
                result[bank] = (offsets[bank] + first * strides[0] + second * strides[1]) % OPERAND_BANK_BYTES
        return result

    def stationary_pass(self, descriptor, offsets):
        edges = descriptor.edges
        stationary = [[0] * COLUMNS for _ in range(ROWS)]
        for row in range(ROWS):
            reads = self.reads(descriptor, offsets, PRELOAD, row, 0)
            for column in range(COLUMNS):
                stationary[row][column] = self.edge_byte(edges, NORTH + column, reads)

        split = descriptor.mode == SPLIT
        words = []
        for vector in range(descriptor.vectors):
            reads = self.reads(descriptor, offsets, STREAM, vector % descriptor.nx, vector // descriptor.nx)
            west = [self.edge_byte(edges, WEST + row, reads) for row in range(ROWS)]
            if split:
                east = [self.edge_byte(edges, EAST + row, reads) for row in range(ROWS)]
            word = []
            for column in range(COLUMNS):
                operands = east if split and column >= HALF_COLUMNS else west
                total = sum(stationary[row][column] * operands[row] for row in range(ROWS))
                word.append(total & MASK32)
            words.append(word)
        return words

    def output_stationary_pass(self, descriptor, offsets):
        edges = descriptor.edges
        accumulators = [[0] * COLUMNS for _ in range(ROWS)]
        for vector in range(descriptor.vectors):
            reads = self.reads(descriptor, offsets, STREAM, vector % descriptor.nx, vector // descriptor.nx)
            west = [self.edge_byte(edges, WEST + row, reads) for row in range(ROWS)]
            north = [self.edge_byte(edges, NORTH + column, reads) for column in range(COLUMNS)]
            for row in range(ROWS):
                for column in range(COLUMNS):
                    accumulators[row][column] = add32(accumulators[row][column], west[row] * north[column])
        return accumulators

    def run(self, descriptor):
        descriptor.check()
        nfx, nfy = descriptor.nfx, descriptor.nfy
        passes = descriptor.passes

        for index in range(passes):
            fx = index % nfx
            fy = (index // nfx) % nfy
            g = index // (nfx * nfy)
            offsets = [generator.pass_address(fx, fy, g) for generator in descriptor.generators]

            if descriptor.mode == OS:
                words = self.output_stationary_pass(descriptor, offsets)
            else:
                words = self.stationary_pass(descriptor, offsets)

            write_bank = self.next_bank
            self.next_bank ^= 1

            # partial sums from the pass before
            if index > 0:
                previous = self.output[write_bank ^ 1]
                words = [[add32(lane, previous[(descriptor.out_base + w) % OUTPUT_BANK_WORDS][k])
                          for k, lane in enumerate(word)]
                         for w, word in enumerate(words)]

            if index == passes - 1 and descriptor.transpose:
                words = transpose_blocks(words)

            for w, word in enumerate(words):
                self.output[write_bank][(descriptor.out_base + w) % OUTPUT_BANK_WORDS] = list(word)

        self.read_latency = READ_LATENCY
        if descriptor.mode == SPLIT:
            self.bypass_latency = BYPASS_LATENCY
        return self.drain(write_bank, descriptor.out_base, descriptor.drained_words)

    def drain(self, bank, out_base, count):
        words = [self.output[bank][(out_base + w) % OUTPUT_BANK_WORDS] for w in range(count)]
        return drain_beats(words)


class Ring:
    def __init__(self, core):
        self.core = core
        self.queue = []
        self.queue_full = False
        self.frame_dropped = False
        self.bad_command = False
        self.status_log = []

    def status(self):
        core = self.core
        return [
            len(self.queue) | (int(core.busy) << 4),
            int(self.queue_full) | (int(self.frame_dropped) << 1)
            | (int(self.bad_command) << 2) | (int(core.start_overflow) << 3),
            ROWS,
            core.read_latency,
            core.bypass_latency,
        ]

    def forward(self, frame):
        output = bytearray(frame)
        hop = frame[0]
        if hop == 0:
            output[0] = TAKEN_HOP
        elif hop < TAKEN_HOP:
            output[0] = hop - 1
        if hop in (0, BROADCAST_HOP) and len(frame) > 1:
            self.take(frame, output, hop == BROADCAST_HOP)
        return bytes(output)

    def take(self, frame, output, broadcast):
        command = frame[1]
        payload = frame[2:]
        if command == DESCRIPTOR_COMMAND:
            if len(self.queue) >= QUEUE_ENTRIES:
                self.queue_full = True
            elif len(payload) != DESCRIPTOR_BYTES:
                self.frame_dropped = True
            else:
                self.queue.append(Descriptor.decode(payload))
        elif command == STATUS_COMMAND:
            if broadcast:
                return
            status = self.status()
            replaced = [status[i] if i < len(status) else 0 for i in range(len(payload))]
            if None in replaced:
                raise RuntimeError("status byte read before its value is known")
            output[2:] = bytes(replaced)
            self.status_log.extend(replaced)
        elif command == CLEAR_COMMAND:
            self.queue_full = False
            self.frame_dropped = False
            self.bad_command = False
        else:
            self.bad_command = True


def descriptor_frame(descriptor, hop=0):
    payload = descriptor.encode() if isinstance(descriptor, Descriptor) else bytes(descriptor)
    return bytes([hop, DESCRIPTOR_COMMAND]) + payload


def status_frame(length, hop=0):
    return bytes([hop, STATUS_COMMAND]) + bytes(length)


def clear_frame(hop=0):
    return bytes([hop, CLEAR_COMMAND])
