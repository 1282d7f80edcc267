# Compositor slice reference model

import sys

TILE_START = 1
PUSH_LAYER = 2
PUSH_CLIP = 3
FILL = 4
POP_LAYER = 5
POP_CLIP = 6
END_TILE = 7
CONFIG = 8

SELECT_CLEAR_COLOR = 0
SELECT_POLICY = 1
SELECT_STATUS = 2
SELECT_COUNTER_CLEAR = 3

OVERFLOW = 0
UNDERFLOW = 1
SEQUENCE = 2
ENCODING = 3

MIX_NAMES = ["normal", "multiply", "screen", "overlay", "darken", "lighten",
             "hard-light", "difference", "exclusion"]
OPERATOR_NAMES = ["clear", "copy", "destination", "source-over",
                  "destination-over", "source-in", "destination-in",
                  "source-out", "destination-out", "source-atop",
                  "destination-atop", "xor", "plus"]
MIX_NORMAL = 0
OPERATOR_SOURCE_OVER = 3

GROUPS = 64
PIXELS = 4
LAYER_DEPTH = 8
CLIP_DEPTH = 8
VIRTUAL_MAX = 255
COUNTER_MAX = 0xFFFFFFFF
TRANSPARENT = (0, 0, 0, 0)


# Arithmetic
def mul(x, y):
    t = x * y + 128
    return (t + (t >> 8)) >> 8


def add(a, b):
    return min(255, a + b)


def sub(a, b):
    return max(0, a - b)


def double(x):
    return min(255, 2 * x)


# Field packing
def unpack_color(word):
    return tuple((word >> (8 * c)) & 0xFF for c in range(4))


def pack_color(color):
    return color[0] | color[1] << 8 | color[2] << 16 | color[3] << 24


def unpack_beat(beat):
    colors = [unpack_color(beat >> (32 * p)) for p in range(PIXELS)]
    coverages = [(beat >> (128 + 8 * p)) & 0xFF for p in range(PIXELS)]
    return colors, coverages


def pack_beat(colors, coverages):
    beat = 0
    for p in range(PIXELS):
        beat |= pack_color(colors[p]) << (32 * p)
        beat |= coverages[p] << (128 + 8 * p)
    return beat


# Command encoders
def tile_start(index):
    return TILE_START << 60 | (index & 0xFFFF)


def push_layer(opacity, operator, mix):
    return PUSH_LAYER << 60 | mix << 12 | operator << 8 | opacity


def push_clip(first, count):
    return PUSH_CLIP << 60 | count << 8 | first


def fill(first, count):
    return FILL << 60 | count << 8 | first


def pop_layer():
    return POP_LAYER << 60


def pop_clip():
    return POP_CLIP << 60


def end_tile():
    return END_TILE << 60


def config(selector, value):
    return CONFIG << 60 | selector << 32 | value


def span_beats(command):
    opcode = command >> 60
    if opcode == PUSH_CLIP or opcode == FILL:
        return (command >> 8) & 0x7F
    return 0


# Blend of one pixel
def blend_channel(mix, cs, cb, source_alpha, backdrop_alpha):
    p = mul(cs, backdrop_alpha)
    q = mul(cb, source_alpha)
    x = mul(cs, cb)
    a = mul(source_alpha, backdrop_alpha)
    if mix == 1:
        b = x
    elif mix == 2:
        b = add(sub(p, x), q)
    elif mix == 3:
        if 2 * cb <= backdrop_alpha:
            b = double(x)
        else:
            b = sub(a, double(mul(sub(backdrop_alpha, cb), sub(source_alpha, cs))))
    elif mix == 4:
        b = min(p, q)
    elif mix == 5:
        b = max(p, q)
    elif mix == 6:
        if 2 * cs <= source_alpha:
            b = double(x)
        else:
            b = sub(a, double(mul(sub(source_alpha, cs), sub(backdrop_alpha, cb))))
    elif mix == 7:
        b = max(p, q) - min(p, q)
    elif mix == 8:
        b = add(sub(p, x), sub(q, x))
    else:
        b = p
    return add(mul(255 - backdrop_alpha, cs), b)


def compose_factors(operator, source_alpha, backdrop_alpha):
    table = {
        0: (0, 0),
        1: (255, 0),
        2: (0, 255),
        3: (255, 255 - source_alpha),
        4: (255 - backdrop_alpha, 255),
        5: (backdrop_alpha, 0),
        6: (0, source_alpha),
        7: (255 - backdrop_alpha, 0),
        8: (0, 255 - source_alpha),
        9: (backdrop_alpha, 255 - source_alpha),
        10: (255 - backdrop_alpha, source_alpha),
        11: (255 - backdrop_alpha, 255 - source_alpha),
        12: (255, 255),
    }
    return table[operator]


def pop_pixel(top, parent, mix, operator, opacity):
    source = [mul(top[c], opacity) for c in range(4)]
    source_alpha = source[3]
    backdrop_alpha = parent[3]
    mixed = [blend_channel(mix, source[c], parent[c], source_alpha, backdrop_alpha)
             for c in range(3)]
    mixed.append(source_alpha)
    fa, fb = compose_factors(operator, source_alpha, backdrop_alpha)
    return tuple(add(mul(mixed[c], fa), mul(parent[c], fb)) for c in range(4))


def fill_pixel(destination, color, coverage, clip):
    effective = mul(coverage, clip)
    source = [mul(color[c], effective) for c in range(4)]
    keep = 255 - source[3]
    return tuple(add(source[c], mul(destination[c], keep)) for c in range(4))


# Open tile of one context
class Layer:
    def __init__(self, fill_value, mix=MIX_NORMAL, operator=OPERATOR_SOURCE_OVER, opacity=255):
        self.pixels = [fill_value] * (GROUPS * PIXELS)
        self.mix = mix
        self.operator = operator
        self.opacity = opacity


class Tile:
    def __init__(self, index, clear_color, flatten, status_enable):
        self.index = index
        self.flatten = flatten
        self.status_enable = status_enable
        self.layers = [Layer(clear_color)]
        self.layer_virtual = 0
        self.clips = []
        self.clip_virtual = 0


class CompSlice:
    def __init__(self):
        self.clear_color = 0
        self.flatten = False
        self.status_enable = False
        self.counters = [0, 0, 0, 0]
        self.tile = None
        self.output = []

    def count(self, event):
        self.counters[event] = min(COUNTER_MAX, self.counters[event] + 1)

    # Run one command with its pixel beats
    def execute(self, command, beats):
        opcode = command >> 60
        first = command & 0x3F
        span = (command >> 8) & 0x7F
        tile = self.tile

        if opcode == TILE_START:
            if tile is not None:
                self.count(SEQUENCE)
                self.finish_tile()
            self.tile = Tile(command & 0xFFFF, unpack_color(self.clear_color),
                             self.flatten, self.status_enable)
            return

        if opcode == CONFIG:
            self.configure((command >> 32) & 0xF, command & 0xFFFFFFFF)
            return

        if opcode < TILE_START or opcode > CONFIG:
            self.count(ENCODING)
            return

        # Check encoding and tile state independently, so that one command
        # can count in both the encoding and the sequence counters.
        if opcode == PUSH_LAYER:
            if (command >> 12) & 0xF >= len(MIX_NAMES):
                self.count(ENCODING)
            if (command >> 8) & 0xF >= len(OPERATOR_NAMES):
                self.count(ENCODING)
        span_fault = opcode in (PUSH_CLIP, FILL) and (span == 0 or first + span > GROUPS)
        if span_fault:
            self.count(ENCODING)
        if tile is None:
            self.count(SEQUENCE)
            return

        # Keep only the beats that land inside the tile
        groups = [(first + i, beat) for i, beat in enumerate(beats) if first + i < GROUPS]

        if opcode == PUSH_LAYER:
            self.push_layer(command)
        elif opcode == PUSH_CLIP:
            if span > 0:
                self.push_clip(groups)
        elif opcode == FILL:
            self.fill(groups)
        elif opcode == POP_LAYER:
            self.pop_layer()
        elif opcode == POP_CLIP:
            self.pop_clip()
        elif opcode == END_TILE:
            self.finish_tile()

    def configure(self, selector, value):
        if selector == SELECT_CLEAR_COLOR:
            self.clear_color = value
        elif selector == SELECT_POLICY:
            self.flatten = bool(value & 1)
        elif selector == SELECT_STATUS:
            self.status_enable = bool(value & 1)
        elif selector == SELECT_COUNTER_CLEAR:
            self.counters = [0, 0, 0, 0]
        else:
            self.count(ENCODING)

    def push_layer(self, command):
        tile = self.tile
        if len(tile.layers) < LAYER_DEPTH:
            mix = (command >> 12) & 0xF
            operator = (command >> 8) & 0xF
            if mix >= len(MIX_NAMES):
                mix = MIX_NORMAL
            if operator >= len(OPERATOR_NAMES):
                operator = OPERATOR_SOURCE_OVER
            tile.layers.append(Layer(TRANSPARENT, mix, operator, command & 0xFF))
        else:
            self.count(OVERFLOW)
            tile.layer_virtual = min(VIRTUAL_MAX, tile.layer_virtual + 1)

    # Empty span pushes no level, so it needs no matching POP_CLIP.
    def push_clip(self, groups):
        tile = self.tile
        if len(tile.clips) == CLIP_DEPTH:
            self.count(OVERFLOW)
            tile.clip_virtual = min(VIRTUAL_MAX, tile.clip_virtual + 1)
            return
        parent = tile.clips[-1] if tile.clips else None
        level = [0] * (GROUPS * PIXELS)
        for group, beat in groups:
            _, coverages = unpack_beat(beat)
            for p in range(PIXELS):
                index = PIXELS * group + p
                parent_coverage = parent[index] if parent else 255
                level[index] = mul(coverages[p], parent_coverage)
        tile.clips.append(level)

    def fill(self, groups):
        tile = self.tile
        if not tile.flatten and (tile.layer_virtual or tile.clip_virtual):
            return
        layer = tile.layers[-1].pixels
        clip = tile.clips[-1] if tile.clips else None
        for group, beat in groups:
            colors, coverages = unpack_beat(beat)
            for p in range(PIXELS):
                index = PIXELS * group + p
                clip_coverage = clip[index] if clip else 255
                layer[index] = fill_pixel(layer[index], colors[p], coverages[p], clip_coverage)

    def pop_layer(self):
        tile = self.tile
        if tile.layer_virtual:
            tile.layer_virtual -= 1
        elif len(tile.layers) > 1:
            top = tile.layers.pop()
            parent = tile.layers[-1].pixels
            for index in range(GROUPS * PIXELS):
                parent[index] = pop_pixel(top.pixels[index], parent[index],
                                          top.mix, top.operator, top.opacity)
        else:
            self.count(UNDERFLOW)

    def pop_clip(self):
        tile = self.tile
        if tile.clip_virtual:
            tile.clip_virtual -= 1
        elif tile.clips:
            tile.clips.pop()
        else:
            self.count(UNDERFLOW)

    # End the open tile and queue its beats for the drain
    def finish_tile(self):
        tile = self.tile
        tile.layer_virtual = 0
        while len(tile.layers) > 1:
            self.pop_layer()
        snapshot = list(self.counters)

        base = tile.layers[0].pixels
        for group in range(GROUPS):
            data = 0
            for p in range(PIXELS):
                data |= pack_color(base[PIXELS * group + p]) << (32 * p)
            last = group == GROUPS - 1 and not tile.status_enable
            self.output.append((int(last), 0, tile.index, data))

        if tile.status_enable:
            data = 0
            for k in range(4):
                data |= snapshot[k] << (32 * k)
            self.output.append((1, 1, tile.index, data))
        self.tile = None


# Whole streams
def run(commands, beats):
    model = CompSlice()
    position = 0
    for command in commands:
        taken = span_beats(command)
        if position + taken > len(beats):
            raise ValueError("pixel stream ends inside a command")
        model.execute(command, beats[position:position + taken])
        position += taken
    if position != len(beats):
        raise ValueError("pixel stream has %d unused beats" % (len(beats) - position))
    return model.output


def tile_word(beat):
    last, status, index, data = beat
    return last << 145 | status << 144 | index << 128 | data


def read_hex(path):
    with open(path) as stream:
        return [int(line, 16) for line in stream if line.strip()]


def main(arguments):
    if len(arguments) != 2:
        print("usage: comp_model.py CASE_FOLDER")
        return 2
    folder = arguments[1]
    commands = read_hex(folder + "/cmd.hex")
    beats = read_hex(folder + "/pix.hex")
    for beat in run(commands, beats):
        print("%037x" % tile_word(beat))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
