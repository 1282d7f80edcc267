#!/usr/bin/env python3
# Self-test of the reference model

import importlib.util
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
DEFAULT_MODEL = os.path.join(HERE, "..", "..", "..", "model", "comp_model.py")

failures = 0


def check(name, got, expected):
    global failures
    if got == expected:
        print("  ok   %s" % name)
    else:
        failures += 1
        print("  FAIL %s: got %s, expected %s" % (name, got, expected))


def load(path):
    spec = importlib.util.spec_from_file_location("comp_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def test_product(model):
    print("product: all 65,536 inputs")
    wrong = 0
    for x in range(256):
        for y in range(256):
            t = x * y + 128
            exact = (t + (t >> 8)) >> 8
            nearest = (2 * x * y + 255) // 510
            if model.mul(x, y) != exact or exact != nearest:
                wrong += 1
    check("mul matches the rounding formula and x*y/255 to nearest", wrong, 0)


# Top (100, 50, 0, 180) over parent (60, 100, 0, 150) at opacity 255, so
# cs = top. Channel R: P = 59, Q = 42, X = 24, A = 106, m(105, cs) = 41.
# Channel G: P = 29, Q = 71, X = 20, A = 106, m(105, cs) = 21.
TOP = (100, 50, 0, 180)
PARENT = (60, 100, 0, 150)

# Use the copy operator so that the result is cm itself.
MIX_CASES = [
    # normal: B = P, R 41 + 59, G 21 + 29
    (0, (100, 50, 0, 180)),
    # multiply: B = X, R 41 + 24, G 21 + 20
    (1, (65, 41, 0, 180)),
    # screen: B = (P - X) + Q, R 41 + 77, G 21 + 80
    (2, (118, 101, 0, 180)),
    # overlay: R 2*60 <= 150 gives 2X = 48. G 2*100 > 150 gives 106 - 2*m(50, 130) = 106 - 50 = 56
    (3, (89, 77, 0, 180)),
    # darken: R 41 + 42, G 21 + 29
    (4, (83, 50, 0, 180)),
    # lighten: R 41 + 59, G 21 + 71
    (5, (100, 92, 0, 180)),
    # hard-light: R 2*100 > 180 gives 106 - 2*m(80, 90) = 106 - 56 = 50. G 2*50 <= 180 gives 2X = 40
    (6, (91, 61, 0, 180)),
    # difference: R 41 + 17, G 21 + 42
    (7, (58, 63, 0, 180)),
    # exclusion: B = (P - X) + (Q - X), R 41 + 53, G 21 + 60
    (8, (94, 81, 0, 180)),
]

# Opaque top (200, 240, 100, 255) over opaque parent (200, 100, 240, 255),
# where P + Q passes 255, so P = cs and Q = cb. Channel R: P = Q = 200,
# X = 157. Channel G: P = 240, Q = 100, X = 94. Channel B swaps P and Q.
BRIGHT_TOP = (200, 240, 100, 255)
BRIGHT_PARENT = (200, 100, 240, 255)

BRIGHT_CASES = [
    # screen: R 200 + 200 - 157 = 243, G and B 240 + 100 - 94 = 246
    (2, (243, 246, 246, 255)),
    # exclusion: R 400 - 314 = 86, G and B 340 - 188 = 152
    (8, (86, 152, 152, 255)),
]

# Normal mix gives cm = (100, 50, 0, 180). With as = 180 and ab = 150,
# 255 - as = 75 and 255 - ab = 105.
OPERATOR_CASES = [
    (0, (0, 0, 0, 0)),
    (1, (100, 50, 0, 180)),
    (2, (60, 100, 0, 150)),
    # source-over: R 100 + m(60, 75) = 118, G 50 + 29, A 180 + m(150, 75) = 224
    (3, (118, 79, 0, 224)),
    # destination-over: R m(100, 105) + 60 = 101, G 21 + 100, A 74 + 150
    (4, (101, 121, 0, 224)),
    (5, (59, 29, 0, 106)),
    (6, (42, 71, 0, 106)),
    (7, (41, 21, 0, 74)),
    (8, (18, 29, 0, 44)),
    # source-atop: R 59 + 18, G 29 + 29, A 106 + 44
    (9, (77, 58, 0, 150)),
    # destination-atop: R 41 + 42, G 21 + 71, A 74 + 106
    (10, (83, 92, 0, 180)),
    # xor: R 41 + 18, G 21 + 29, A 74 + 44
    (11, (59, 50, 0, 118)),
    # plus: A 180 + 150 saturates
    (12, (160, 150, 0, 255)),
]


def test_pixels(model):
    print("pop: each mix mode with copy")
    for mix, expected in MIX_CASES:
        check("mix %d" % mix, model.pop_pixel(TOP, PARENT, mix, 1, 255), expected)

    print("pop: screen and exclusion of bright opaque layers")
    for mix, expected in BRIGHT_CASES:
        check("mix %d with P + Q over 255" % mix, model.pop_pixel(BRIGHT_TOP, BRIGHT_PARENT, mix, 1, 255), expected)

    print("pop: each compose operator with normal mix")
    for operator, expected in OPERATOR_CASES:
        check("operator %d" % operator, model.pop_pixel(TOP, PARENT, 0, operator, 255), expected)

    print("pop: overlay and hard-light at the branch boundary")
    # 2*cb = ab and 2*cs = as both take the 2X branch: m(105, 90) + 2*m(90, 75) = 37 + 52
    boundary_top = (90, 0, 0, 180)
    boundary_parent = (75, 0, 0, 150)
    check("overlay at 2*cb = ab", model.pop_pixel(boundary_top, boundary_parent, 3, 1, 255), (89, 0, 0, 180))
    check("hard-light at 2*cs = as", model.pop_pixel(boundary_top, boundary_parent, 6, 1, 255), (89, 0, 0, 180))

    print("pop: group opacity and saturation")
    # Opacity 128 scales the top to (50, 25, 0, 90), then source-over with 255 - 90 = 165
    check("opacity 128 source-over", model.pop_pixel(TOP, PARENT, 0, 3, 128), (89, 90, 0, 187))
    check("plus saturates", model.pop_pixel((250, 0, 0, 20), (250, 0, 0, 255), 0, 12, 255), (255, 0, 0, 255))

    print("fill: coverage, clip and source-over")
    # ce = m(128, 200) = 100, s = (39, 20, 0, 71), keep 184
    check("fill clipped", model.fill_pixel(PARENT, TOP, 128, 200), (82, 92, 0, 179))
    check("fill unclipped opaque", model.fill_pixel(PARENT, (1, 2, 3, 255), 255, 255), (1, 2, 3, 255))


def beat_of(model, colors, coverages):
    return model.pack_beat(colors, coverages)


def pixel(data, p):
    return tuple((data >> (32 * p + 8 * c)) & 0xFF for c in range(4))


def test_streams(model):
    clear = model.pack_color(PARENT)
    blank = (0, 0, 0, 0)

    print("stream: clipped fill and drain")
    commands = [
        model.config(0, clear),
        model.tile_start(0x00AB),
        model.push_clip(0, 1),
        model.fill(0, 1),
        model.end_tile(),
    ]
    beats = [
        beat_of(model, [blank] * 4, [200, 0, 255, 255]),
        beat_of(model, [TOP] * 4, [128, 128, 0, 255]),
    ]
    out = model.run(commands, beats)
    check("beat count", len(out), 64)
    check("pixel 0 of group 0", pixel(out[0][3], 0), (82, 92, 0, 179))
    check("pixel 1 under zero clip", pixel(out[0][3], 1), PARENT)
    check("pixel 3 is source-over on the clear color", pixel(out[0][3], 3), (118, 79, 0, 224))
    check("group 1 reads clear color", pixel(out[1][3], 2), PARENT)
    check("flags of group 62", out[62][:3], (0, 0, 0x00AB))
    check("flags of group 63", out[63][:3], (1, 0, 0x00AB))

    print("stream: END_TILE pops an open layer and sends the status beat")
    commands = [
        model.config(0, clear),
        model.config(2, 1),
        model.tile_start(7),
        model.push_layer(128, 3, 0),
        model.fill(5, 1),
        model.end_tile(),
    ]
    beats = [beat_of(model, [blank, blank, TOP, blank], [255, 255, 255, 0])]
    out = model.run(commands, beats)
    check("beat count", len(out), 65)
    check("popped pixel", pixel(out[5][3], 2), (89, 90, 0, 187))
    check("transparent top keeps clear color", pixel(out[5][3], 0), PARENT)
    check("group 63 is not last", out[63][:3], (0, 0, 7))
    check("status beat", out[64], (1, 1, 7, 0))

    print("stream: counters, snapshot and counter clear")
    commands = [
        model.config(2, 1),
        model.fill(0, 0),
        model.pop_layer(),
        9 << 60,
        model.config(5, 0),
        model.tile_start(1),
        model.pop_clip(),
        model.push_layer(255, 14, 12),
        model.fill(60, 8),
        model.tile_start(2),
        model.end_tile(),
        model.config(3, 0),
        model.tile_start(3),
        model.end_tile(),
    ]
    beats = [beat_of(model, [TOP] * 4, [255] * 4)] * 8
    out = model.run(commands, beats)
    counters = 1 << 32 | 3 << 64 | 6 << 96
    check("beat count", len(out), 195)
    check("snapshot of implied END_TILE", out[64], (1, 1, 1, counters))
    check("snapshot of next tile", out[129], (1, 1, 2, counters))
    check("snapshot after clear", out[194], (1, 1, 3, 0))
    check("span past 63 lands in group 63", pixel(out[63][3], 1), TOP)

    print("stream: overflow policies")
    for policy, expected in ((0, blank), (1, TOP)):
        commands = [model.config(1, policy), model.tile_start(4)]
        commands += [model.push_layer(255, 1, 0)] * 8
        commands += [model.fill(0, 1), model.end_tile()]
        beats = [beat_of(model, [TOP] * 4, [255] * 4)]
        out = model.run(commands, beats)
        check("fill above eight layers, policy %d" % policy, pixel(out[0][3], 0), expected)

    commands = [model.tile_start(5)] + [model.push_layer(255, 1, 0)] * 9
    commands += [model.pop_layer(), model.pop_layer(), model.fill(0, 1), model.end_tile()]
    out = model.run(commands, [beat_of(model, [TOP] * 4, [255] * 4)])
    check("fill after unwinding two virtual layers", pixel(out[0][3], 0), TOP)


def main(arguments):
    path = arguments[1] if len(arguments) > 1 else DEFAULT_MODEL
    print("model self-test: %s" % os.path.normpath(path))
    model = load(path)
    test_product(model)
    test_pixels(model)
    test_streams(model)
    if failures:
        print("model self-test: FAIL (%d checks)" % failures)
        return 1
    print("model self-test: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
