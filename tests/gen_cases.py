#!/usr/bin/env python3
# Test case generator

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))

import comp_model as model
from comp_model import (tile_start, push_layer, push_clip, fill, pop_layer,
                        pop_clip, end_tile, config)

CASES_DIR = os.path.join(HERE, "cases")
MAX_COMMANDS = 16384
MAX_BEATS = 65536
MAX_TILE_BEATS = 16384

DROP = 0
FLATTEN = 1


# Case under construction
class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.commands = []
        self.beats = []
        self.next_index = 0

    def add(self, command):
        self.commands.append(command)

    def span(self, command, beats):
        self.commands.append(command)
        count = model.span_beats(command)
        for i in range(count):
            self.beats.append(beats(i))

    def start(self, index=None):
        if index is None:
            index = self.next_index
        self.next_index = (index + 1) & 0xFFFF
        self.add(tile_start(index))

    def set_clear(self, color):
        self.add(config(model.SELECT_CLEAR_COLOR, model.pack_color(color)))

    def set_policy(self, policy):
        self.add(config(model.SELECT_POLICY, policy))

    def set_status(self, enable):
        self.add(config(model.SELECT_STATUS, int(enable)))

    def clear_counters(self):
        self.add(config(model.SELECT_COUNTER_CLEAR, 0))

    # Pixel sources
    def color(self, kind):
        rng = self.rng
        if kind == "opaque":
            return (rng.randrange(256), rng.randrange(256), rng.randrange(256), 255)
        if kind == "clear":
            return (0, 0, 0, 0)
        if kind == "raw":
            return tuple(rng.randrange(256) for _ in range(4))
        if kind == "mixed":
            kind = rng.choice(["opaque", "translucent", "translucent", "raw", "clear"])
            return self.color(kind)
        alpha = rng.randrange(1, 255)
        return (rng.randrange(alpha + 1), rng.randrange(alpha + 1), rng.randrange(alpha + 1), alpha)

    def coverage(self, kind):
        rng = self.rng
        if kind == "full":
            return 255
        if kind == "none":
            return 0
        return rng.choice([0, 255, 255, rng.randrange(256), rng.randrange(256), rng.randrange(1, 255)])

    def beat(self, color_kind="mixed", coverage_kind="partial"):
        colors = [self.color(color_kind) for _ in range(model.PIXELS)]
        coverages = [self.coverage(coverage_kind) for _ in range(model.PIXELS)]
        return model.pack_beat(colors, coverages)

    def pixels(self, color_kind="mixed", coverage_kind="partial"):
        return lambda i: self.beat(color_kind, coverage_kind)

    def fill(self, first, count, color_kind="mixed", coverage_kind="partial"):
        self.span(fill(first, count), self.pixels(color_kind, coverage_kind))

    def clip(self, first, count, coverage_kind="partial"):
        self.span(push_clip(first, count), self.pixels("clear", coverage_kind))

    # Output files
    def write(self):
        expected = model.run(self.commands, self.beats)
        assert len(self.commands) <= MAX_COMMANDS, self.name
        assert len(self.beats) <= MAX_BEATS, self.name
        assert len(expected) <= MAX_TILE_BEATS, self.name
        folder = os.path.join(CASES_DIR, self.name)
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "count.hex"), "w") as stream:
            stream.write("%08x\n%08x\n%08x\n" % (len(self.commands), len(self.beats), len(expected)))
        with open(os.path.join(folder, "cmd.hex"), "w") as stream:
            stream.writelines("%016x\n" % command for command in self.commands)
        with open(os.path.join(folder, "pix.hex"), "w") as stream:
            stream.writelines("%040x\n" % beat for beat in self.beats)
        with open(os.path.join(folder, "out.hex"), "w") as stream:
            stream.writelines("%037x\n" % model.tile_word(beat) for beat in expected)
        return len(self.commands), len(self.beats), len(expected)


def case_short():
    case = Case("short", 10)
    case.set_clear((0x10, 0x20, 0x40, 0xFF))
    case.start(0x0101)
    case.add(push_layer(192, 3, 1))
    case.fill(0, 4, "translucent")
    case.clip(2, 4)
    case.fill(0, 8, "opaque")
    case.add(pop_clip())
    case.add(pop_layer())
    case.add(end_tile())

    case.set_status(1)
    case.start(0x0102)
    case.fill(60, 4, "opaque", "full")
    case.add(push_layer(255, 11, 2))
    case.fill(62, 2, "translucent")
    case.add(end_tile())
    return case


def case_workload():
    case = Case("workload", 20)
    for tile in range(8):
        case.set_status(tile % 2)
        case.set_clear(case.color("mixed"))
        case.start(0x0200 + tile)
        case.add(push_layer(255 if tile % 3 else 230, 3, tile % 9))
        for step in range(8):
            kind = ["opaque", "translucent", "mixed"][step % 3]
            case.fill(0, 64, kind, "partial")
        case.clip(0, 64)
        for step in range(4):
            case.fill(0, 64, "mixed", "partial")
        case.add(pop_clip())
        case.add(pop_layer())
        case.add(end_tile())

    # Short tiles of one full-tile fill each
    case.set_status(0)
    for tile in range(20):
        case.start(0x0300 + tile)
        case.fill(0, 64, "mixed", "partial")
        case.add(end_tile())

    # Short fills, so that each TILE_START waits for the drain. Status beats
    # on some tiles shift the drain by a cycle, which moves the phase at the
    # freed context.
    for tile in range(16):
        count = 2 + tile % 4
        case.set_status(tile % 3 == 1)
        case.start(0x0400 + tile)
        case.fill((tile * 11) % (64 - count), count, "mixed", "partial")
        case.add(end_tile())
    return case


def case_modes():
    case = Case("modes", 30)
    opacities = [128, 64, 200, 1, 0, 254, 77, 160]
    combinations = []
    for mix in range(16):
        for operator in range(16):
            combinations.append((mix, operator, "opaque", "full", 255))
            combinations.append((mix, operator, "translucent", "partial", opacities[(mix + operator) % 8]))

    per_tile = 8
    for tile in range(len(combinations) // per_tile):
        case.clear_counters()
        case.set_status(tile % 2)
        case.set_clear(case.color(["opaque", "clear", "translucent"][tile % 3]))
        case.start(0x0300 + tile)
        case.span(fill(0, 64), lambda i: case.beat(["opaque", "translucent", "mixed", "clear"][i % 4], "partial" if i % 3 else "full"))
        for slot in range(per_tile):
            mix, operator, kind, coverage_kind, opacity = combinations[tile * per_tile + slot]
            case.add(push_layer(opacity, operator, mix))
            case.fill(8 * slot, 8, kind, coverage_kind)
            case.add(pop_layer())
        case.add(end_tile())

    # Blend opaque grey 200 over the same clear color by screen and exclusion
    case.set_status(0)
    grey = (200, 200, 200, 255)
    grey_beat = model.pack_beat([grey] * model.PIXELS, [255] * model.PIXELS)
    for tile, mix in enumerate((2, 8)):
        case.set_clear(grey)
        case.start(0x0340 + tile)
        case.add(push_layer(255, 3, mix))
        case.span(fill(0, 64), lambda i: grey_beat)
        case.add(end_tile())

    # Draw opaque channel pairs whose P + Q runs from 254 to 257
    tops = []
    bottoms = []
    for group in range(64):
        top = []
        bottom = []
        for p in range(model.PIXELS):
            source = []
            backdrop = []
            for channel in range(3):
                total = 254 + (3 * (model.PIXELS * group + p) + channel) % 4
                value = case.rng.randint(max(0, total - 255), min(255, total))
                source.append(value)
                backdrop.append(total - value)
            top.append(tuple(source) + (255,))
            bottom.append(tuple(backdrop) + (255,))
        tops.append(model.pack_beat(top, [255] * model.PIXELS))
        bottoms.append(model.pack_beat(bottom, [255] * model.PIXELS))

    # Compose the pairs with screen and exclusion
    for tile, mix in enumerate((2, 8)):
        case.start(0x0342 + tile)
        case.span(fill(0, 64), lambda i: bottoms[i])
        case.add(push_layer(255, 3, mix))
        case.span(fill(0, 64), lambda i: tops[i])
        case.add(pop_layer())
        case.add(end_tile())
    return case


def case_overflow():
    case = Case("overflow", 40)
    for policy in (DROP, FLATTEN):
        base = 0x0400 + 0x10 * policy

        # Layers beyond the stack, then pops past empty
        case.clear_counters()
        case.set_policy(policy)
        case.set_status(1)
        case.start(base)
        case.fill(0, 64, "translucent", "full")
        for depth in range(1, 10):
            case.add(push_layer(255 - 8 * depth, depth % 13, depth % 9))
            case.fill((7 * depth) % 56, 8, "mixed")
        for depth in range(11):
            case.add(pop_layer())
            case.fill((5 * depth) % 60, 4, "translucent")
        case.add(end_tile())

        # Clips beyond the stack, then pops past empty
        case.clear_counters()
        case.start(base + 1)
        case.add(push_layer(255, 3, 0))
        for level in range(1, 10):
            first = (3 * level) % 32
            case.clip(first, 64 - first - level)
            case.fill(0, 64, "mixed", "full")
        for level in range(10):
            case.add(pop_clip())
            case.fill(4 * level, 16, "translucent", "partial")
        case.add(pop_layer())
        case.add(end_tile())

        # Clip pushed while the layer top is virtual
        case.clear_counters()
        case.start(base + 2)
        for depth in range(8):
            case.add(push_layer(240, 3, 0))
        case.clip(16, 32)
        case.fill(0, 64, "opaque", "full")
        case.add(pop_layer())
        case.fill(0, 64, "opaque", "full")
        case.add(pop_clip())
        case.fill(0, 8, "translucent")
        case.add(end_tile())

        # End a tile with every stack full and virtual levels on both
        case.clear_counters()
        case.start(base + 3)
        for depth in range(9):
            case.add(push_layer(200 + depth, 3 + depth % 3, depth % 9))
            case.fill(8 * (depth % 8), 8, "mixed")
        for level in range(9):
            case.clip(level, 40)
            case.fill(0, 64, "mixed")
        case.add(end_tile())

        # Saturate both virtual depths at 255
        case.clear_counters()
        case.start(base + 4)
        case.fill(0, 64, "opaque", "full")
        for depth in range(7 + 260):
            case.add(push_layer(255, 3, 0))
        case.fill(0, 16, "translucent", "full")
        for level in range(8 + 258):
            case.clip(level % 64, 1, "full")
        case.fill(0, 16, "translucent", "full")
        for level in range(256):
            case.add(pop_clip())
        case.fill(0, 64, "translucent", "full")
        for depth in range(256):
            case.add(pop_layer())
        case.fill(0, 64, "translucent", "full")
        case.add(end_tile())
    case.set_policy(DROP)
    return case


def case_review():
    case = Case("review", 50)
    case.set_status(1)
    case.set_clear((0x11, 0x22, 0x33, 0xFF))

    # DR-01 stale clip writes against a new push of the level
    for early_fill in (False, True):
        case.clear_counters()
        case.start()
        case.add(push_layer(255, 3, 0))
        case.clip(0, 64, "partial")
        if early_fill:
            case.fill(0, 64, "opaque", "full")
        case.add(pop_clip())
        case.clip(8, 4, "partial")
        case.fill(0, 64, "opaque", "full")
        case.add(pop_clip())
        case.add(pop_layer())
        case.add(end_tile())

    # DR-02 short spans ahead of a pop
    case.clear_counters()
    case.start()
    case.add(push_layer(255, 3, 0))
    case.fill(0, 2, "opaque", "full")
    case.add(push_layer(200, 3, 1))
    case.add(pop_layer())
    case.fill(5, 1, "translucent", "full")
    case.add(push_layer(255, 9, 2))
    case.fill(5, 1, "opaque", "full")
    case.add(pop_layer())
    case.add(push_layer(180, 3, 0))
    case.fill(63, 1, "opaque", "full")
    case.add(pop_layer())
    case.add(pop_layer())
    case.add(end_tile())

    case.clear_counters()
    case.start()
    for depth in range(3):
        case.add(push_layer(255 - 20 * depth, 3, depth))
        case.fill(62 - depth, 1, "opaque", "full")
    case.fill(0, 1, "translucent", "full")
    case.add(end_tile())

    # DR-03 stale data in a reused context
    case.set_status(0)
    case.set_clear((0x80, 0x40, 0x20, 0xFF))
    case.start()
    case.fill(0, 64, "opaque", "full")
    case.add(end_tile())
    case.start()
    case.fill(0, 64, "opaque", "full")
    case.add(end_tile())
    case.set_clear((0x00, 0x10, 0x00, 0x40))
    case.start()
    case.fill(0, 4, "opaque", "full")
    case.add(end_tile())
    case.start()
    case.add(end_tile())

    # DR-04 difference and exclusion on opaque layers
    case.set_status(1)
    case.clear_counters()
    case.start()
    case.fill(0, 64, "opaque", "full")
    for mix in (7, 8):
        case.add(push_layer(255, 3, mix))
        case.fill(0, 64, "opaque", "full")
        case.add(pop_layer())
    case.add(end_tile())

    # DR-08 configuration inside an open tile
    case.clear_counters()
    case.set_status(0)
    case.set_policy(DROP)
    case.set_clear((0x00, 0x00, 0x60, 0x60))
    case.start()
    case.fill(0, 16, "translucent")
    case.set_clear((0xF0, 0xE0, 0xD0, 0xFF))
    case.set_status(1)
    case.set_policy(FLATTEN)
    for depth in range(8):
        case.add(push_layer(255, 3, 0))
    case.fill(16, 16, "opaque", "full")
    case.add(end_tile())
    case.set_status(0)
    case.set_policy(DROP)
    case.clear_counters()
    case.set_status(1)
    case.set_policy(FLATTEN)
    case.start()
    for depth in range(8):
        case.add(push_layer(255, 3, 0))
    case.fill(16, 16, "opaque", "full")
    case.set_status(0)
    case.set_policy(DROP)
    case.add(end_tile())
    case.set_status(1)

    # DR-11 commands with no tile open and a start with a tile open
    case.clear_counters()
    case.add(push_layer(255, 3, 0))
    case.clip(0, 3)
    case.fill(5, 4)
    case.fill(62, 5)
    case.add(pop_layer())
    case.add(pop_clip())
    case.add(end_tile())
    case.start()
    case.fill(0, 8, "opaque", "full")
    case.add(push_layer(128, 3, 0))
    case.clip(0, 8)
    case.fill(0, 8, "opaque", "full")
    case.start()
    case.fill(8, 8, "opaque", "full")
    case.add(end_tile())

    # Span faults past group 63 and empty spans
    case.clear_counters()
    case.start()
    case.fill(60, 8, "opaque", "full")
    case.fill(63, 127, "translucent")
    case.fill(10, 0)
    case.clip(0, 0)
    case.add(pop_clip())
    case.clip(62, 5, "partial")
    case.fill(56, 8, "opaque", "full")
    case.clip(0, 127, "partial")
    case.fill(0, 64, "opaque", "full")
    case.add(pop_clip())
    case.add(pop_clip())
    case.add(end_tile())

    # Counter clear inside a tile
    case.clear_counters()
    case.start()
    case.add(pop_layer())
    case.add(pop_clip())
    case.fill(0, 0)
    case.clear_counters()
    case.add(pop_layer())
    case.fill(20, 4, "opaque", "full")
    case.add(end_tile())

    # Counterexamples of the bank pipeline and context ownership models
    case.set_status(0)
    case.start()
    case.fill(0, 1, "opaque", "full")
    case.add(push_layer(255, 3, 0))
    case.add(pop_layer())
    case.add(end_tile())
    case.start()
    case.clip(0, 1, "partial")
    case.add(pop_clip())
    case.clip(1, 1, "partial")
    case.fill(0, 2, "opaque", "full")
    case.add(pop_clip())
    case.add(end_tile())
    case.start()
    case.add(push_layer(255, 3, 1))
    case.fill(1, 1, "translucent", "full")
    case.add(pop_layer())
    case.add(end_tile())
    case.set_clear((0x01, 0x02, 0x03, 0x04))
    case.start()
    case.set_clear((0x05, 0x06, 0x07, 0x08))
    case.start()
    case.set_clear((0x09, 0x0A, 0x0B, 0x0C))
    case.start()
    case.add(end_tile())
    case.set_status(1)

    # Reserved opcodes, selectors, mix and compose codes
    case.clear_counters()
    for opcode in [0] + list(range(9, 16)):
        case.add(opcode << 60 | 0x0000_0000_0000_1234)
    case.start()
    for opcode in [0] + list(range(9, 16)):
        case.add(opcode << 60 | 0x0123_4567_89AB_CDEF & ((1 << 60) - 1))
    for selector in range(4, 16):
        case.add(config(selector, 0xFFFFFFFF))
    case.add(push_layer(255, 13, 9))
    case.fill(0, 8, "translucent")
    case.add(pop_layer())
    case.add(push_layer(200, 15, 2))
    case.fill(0, 8, "translucent")
    case.add(pop_layer())
    case.add(push_layer(200, 4, 15))
    case.fill(0, 8, "translucent")
    case.add(pop_layer())
    case.add(end_tile())
    for selector in range(4, 16):
        case.add(config(selector, 0))
    case.start()
    case.add(end_tile())
    return case


def case_clip():
    case = Case("clip", 60)
    case.set_status(1)

    # Nest eight levels with random spans
    case.clear_counters()
    case.set_clear(case.color("translucent"))
    case.start(0x0600)
    case.fill(0, 64, "translucent", "full")
    for level in range(8):
        first = case.rng.randrange(0, 48)
        count = case.rng.randrange(8, 65 - first)
        case.clip(first, count)
        case.fill(0, 64, "mixed", "full")
    for level in range(8):
        case.add(pop_clip())
        case.fill(case.rng.randrange(0, 32), 32, "translucent", "partial")
    case.add(end_tile())

    # Grade every level over the full tile
    case.clear_counters()
    case.start(0x0601)
    case.add(push_layer(255, 3, 0))
    for level in range(8):
        case.span(push_clip(0, 64), lambda i: model.pack_beat([(0, 0, 0, 0)] * 4, [(4 * i + p * 61 + level * 29) % 256 for p in range(4)]))
        case.fill(0, 64, "opaque", "full")
    case.add(end_tile())

    # Reuse a level with a narrower span
    case.clear_counters()
    case.start(0x0602)
    for depth in range(3):
        case.add(push_layer(220, 3, 2 * depth))
        case.clip(0, 64, "partial")
        case.fill(0, 64, "opaque", "partial")
        case.add(pop_clip())
        case.clip(16 * depth, 8, "full")
        case.fill(0, 64, "opaque", "partial")
        case.clip(16 * depth + 4, 12, "partial")
        case.fill(0, 64, "translucent", "full")
    for depth in range(3):
        case.add(pop_clip())
        case.add(pop_clip())
        case.fill(0, 64, "translucent", "partial")
        case.add(pop_layer())
    case.add(end_tile())

    # Fill a short clip span at once at every level, so the clip scoreboard must match each level
    case.clear_counters()
    case.start(0x0605)
    for round in range(2):
        for level in range(8):
            first = case.rng.randrange(0, 52)
            count = 1 + (level + 3 * round) % 8
            skip = case.rng.randrange(0, count)
            case.clip(first, count)
            case.fill(first + skip, count - skip, "opaque", "full")
        for level in range(8):
            case.add(pop_clip())
    case.add(end_tile())

    # Write only even or only odd groups of each layer and clip level
    for parity in (0, 1):
        case.clear_counters()
        case.start(0x0610 + parity)
        for depth in range(7):
            case.add(push_layer(255, 3, depth % 9))
            for group in range(parity, 64, 2):
                case.fill(group, 1, "translucent", "full")
        for level in range(8):
            case.clip(8 * level + 2 * level % 8 + parity, 1)
            case.fill(0, 64, "opaque", "full")
        case.add(end_tile())

    # Leave clips open at END_TILE
    case.clear_counters()
    case.start(0x0603)
    for level in range(5):
        case.clip(level * 3, 20)
    case.fill(0, 64, "opaque", "full")
    case.add(end_tile())
    case.start(0x0604)
    case.fill(0, 64, "opaque", "full")
    case.add(end_tile())
    return case


def random_command(case, state):
    rng = case.rng
    choice = rng.random()

    # Random span
    first = rng.randrange(64)
    roll = rng.random()
    if roll < 0.04:
        count = 0
    elif roll < 0.10:
        count = rng.randrange(65 - first, 128) if first > 0 else rng.randrange(65, 128)
    elif roll < 0.40:
        count = 64 - first
    else:
        count = rng.randrange(1, min(24, 64 - first) + 1)
    junk = 0
    if rng.random() < 0.1:
        junk = rng.getrandbits(60) & ~0xFFFF & ~(0xF << 32)

    # Push bursts reach past the stacks
    if state["open"] and rng.random() < 0.012:
        for _ in range(rng.randrange(4, 11)):
            if rng.random() < 0.5:
                case.add(push_layer(rng.randrange(256), rng.randrange(13), rng.randrange(9)))
            else:
                case.clip(first, rng.randrange(1, 65 - first))
        return

    if choice < 0.015 or (not state["open"] and choice < 0.3):
        case.add(tile_start(rng.getrandbits(16)) | junk)
        state["open"] = True
    elif choice < 0.045:
        selector = rng.choice([0, 0, 1, 1, 2, 2, 3, rng.randrange(4, 16)])
        value = rng.getrandbits(32)
        if selector == 0 and rng.random() < 0.5:
            value = model.pack_color(case.color("mixed"))
        case.add(config(selector, value) | (junk & ~0xFFFFFFFF))
    elif choice < 0.05:
        case.add(rng.choice([0, 9, 10, 11, 12, 13, 14, 15]) << 60 | rng.getrandbits(60))
    elif choice < 0.17:
        mix = rng.randrange(9) if rng.random() < 0.85 else rng.randrange(16)
        operator = rng.randrange(13) if rng.random() < 0.85 else rng.randrange(16)
        opacity = rng.choice([255, 255, 0, rng.randrange(256)])
        case.add(push_layer(opacity, operator, mix) | (junk & ~0xFFFF))
    elif choice < 0.26:
        case.span(push_clip(first, count) | (junk & ~0x7FFF), case.pixels("clear", "partial"))
    elif choice < 0.815:
        kind = rng.choice(["opaque", "translucent", "mixed", "raw"])
        case.span(fill(first, count) | (junk & ~0x7FFF), case.pixels(kind, "partial"))
    elif choice < 0.905:
        case.add(pop_layer() | junk)
    elif choice < 0.975:
        case.add(pop_clip() | junk)
    else:
        case.add(end_tile() | junk)
        state["open"] = False


def case_random(seed):
    case = Case("random_%d" % seed, seed)
    state = {"open": False}
    while len(case.commands) < 2400 and len(case.beats) < 40000:
        random_command(case, state)
    case.add(end_tile())
    return case


BUILDERS = {
    "short": case_short,
    "workload": case_workload,
    "modes": case_modes,
    "overflow": case_overflow,
    "review": case_review,
    "clip": case_clip,
    "random_1": lambda: case_random(1),
    "random_2": lambda: case_random(2),
    "random_3": lambda: case_random(3),
}


SUMMARIES = {
    "short": "Two small tiles, the second with a status beat and an open layer at END_TILE.",
    "workload": "Back-to-back full-tile fills in eight tiles, then 20 tiles of one full-tile fill and 16 tiles of one short fill, for the throughput figures and power activity.",
    "modes": "Every mix code with every compose code, on opaque and translucent layers at several group opacities, then screen and exclusion of opaque layers whose P + Q lies near or past 255.",
    "overflow": "Nine layers and nine clips under each policy, fills at every depth, pops past empty, and saturated virtual depths.",
    "review": "Sequences of the design review findings, status beats, span faults, counter clear and every reserved code.",
    "clip": "Nested clips with partial spans at every level, fills under each, and pops back to no clip.",
    "random_1": "Random legal and illegal command stream from seed 1.",
    "random_2": "Random legal and illegal command stream from seed 2.",
    "random_3": "Random legal and illegal command stream from seed 3.",
}


def main(arguments):
    names = arguments[1:] or list(BUILDERS)
    for name in names:
        if name not in BUILDERS:
            print("gen_cases: unknown case %s" % name)
            return 2

    # Build and write each case
    for name in names:
        print("gen_cases: building %s" % name, flush=True)
        counts = BUILDERS[name]().write()
        print("gen_cases: wrote %s with %d commands, %d pixel beats, %d tile beats" % ((name,) + counts), flush=True)

    # Rewrite the manifest from every case folder
    lines = ["The case folders below are generated by tests/gen_cases.py and must not be edited.",
             "slvt_heavy.v is written by hand as the bad input of the SLVT share check (make check-vt-fault)."]
    for name in BUILDERS:
        path = os.path.join(CASES_DIR, name, "count.hex")
        if not os.path.exists(path):
            continue
        with open(path) as stream:
            counts = tuple(int(line, 16) for line in stream)
        lines.append("%s commands=%d pixel_beats=%d tile_beats=%d %s" % ((name,) + counts + (SUMMARIES[name],)))
    with open(os.path.join(CASES_DIR, "MANIFEST.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("gen_cases: wrote MANIFEST.txt with %d cases" % (len(lines) - 2))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
