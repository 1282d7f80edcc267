# Blend lane test vectors

import random
import sys

OP_NONE = 0
OP_FILL = 1
OP_CLIP = 2
OP_POP_TOP = 3
OP_POP_PARENT = 4


def mul(x, y):
    t = x * y + 128
    return (t + (t >> 8)) >> 8


def add(a, b):
    return min(255, a + b)


def sub(a, b):
    return max(0, a - b)


def double(x):
    return min(255, 2 * x)


def fill(word, src, cov, clip):
    ce = mul(cov, clip)
    s = [mul(src[c], ce) for c in range(4)]
    return [add(s[c], mul(word[c], 255 - s[3])) for c in range(4)]


def mix_channel(mix, cs, cb, as_, ab):
    p = mul(cs, ab)
    q = mul(cb, as_)
    x = mul(cs, cb)
    a = mul(as_, ab)
    if mix == 1:
        b = x
    elif mix == 2:
        b = add(sub(p, x), q)
    elif mix == 3:
        b = double(x) if 2 * cb <= ab else sub(a, double(mul(sub(ab, cb), sub(as_, cs))))
    elif mix == 4:
        b = min(p, q)
    elif mix == 5:
        b = max(p, q)
    elif mix == 6:
        b = double(x) if 2 * cs <= as_ else sub(a, double(mul(sub(as_, cs), sub(ab, cb))))
    elif mix == 7:
        b = max(p, q) - min(p, q)
    elif mix == 8:
        b = add(sub(p, x), sub(q, x))
    else:
        b = p
    return add(mul(255 - ab, cs), b)


def factors(compose, as_, ab):
    table = [(0, 0), (255, 0), (0, 255), (255, 255 - as_), (255 - ab, 255),
             (ab, 0), (0, as_), (255 - ab, 0), (0, 255 - as_),
             (ab, 255 - as_), (255 - ab, as_), (255 - ab, 255 - as_), (255, 255)]
    return table[compose] if compose < len(table) else table[3]


def pop(top, opacity, parent, mix, compose):
    cs = [mul(top[c], opacity) for c in range(4)]
    ab = parent[3]
    cm = [mix_channel(mix, cs[c], parent[c], cs[3], ab) for c in range(3)] + [cs[3]]
    fa, fb = factors(compose, cs[3], ab)
    return [add(mul(cm[c], fa), mul(parent[c], fb)) for c in range(4)]


def pack(channels):
    return channels[0] | channels[1] << 8 | channels[2] << 16 | channels[3] << 24


# Favor the values where saturation and rounding turn
def byte(rng):
    if rng.random() < 0.3:
        return rng.choice([0, 1, 2, 127, 128, 129, 254, 255])
    return rng.randrange(256)


# Color words, about half of them valid premultiplied
def word(rng):
    alpha = byte(rng)
    if rng.random() < 0.5:
        return [rng.randint(0, alpha) for _ in range(3)] + [alpha]
    return [byte(rng) for _ in range(3)] + [alpha]


def slot(rng, op):
    return {"op": op, "word": word(rng), "clip": byte(rng), "src": word(rng),
            "cov": byte(rng), "mix": rng.randrange(16), "compose": rng.randrange(16),
            "opacity": byte(rng), "color": None, "coverage": None}


def stream(rng, count, top_wait):
    slots = []
    pairs = set()
    while len(slots) < count:
        choice = rng.random()
        if choice < 0.25:
            item = slot(rng, OP_FILL)
            item["color"] = fill(item["word"], item["src"], item["cov"], item["clip"])
            slots.append(item)
        elif choice < 0.35:
            item = slot(rng, OP_CLIP)
            item["coverage"] = mul(item["cov"], item["clip"])
            slots.append(item)
        elif choice < 0.40:
            slots.append(slot(rng, rng.choice([OP_NONE, OP_NONE, OP_POP_TOP])))
        else:
            # One pop pair, tops first and each parent exactly top_wait slots later
            tops = [slot(rng, OP_POP_TOP) for _ in range(top_wait)]
            parents = [slot(rng, OP_POP_PARENT) for _ in range(top_wait)]
            mix = rng.randrange(16)
            compose = rng.randrange(16)
            for top, parent in zip(tops, parents):
                parent["mix"] = mix
                parent["compose"] = compose
                parent["color"] = pop(top["word"], top["opacity"], parent["word"], mix, compose)
            slots.extend(tops + parents)
            pairs.add((mix, compose))
    return slots, pairs


def main():
    top_wait = int(sys.argv[1])
    count = int(sys.argv[2])
    seed = int(sys.argv[3])
    path = sys.argv[4]
    rng = random.Random(seed)
    slots, pairs = stream(rng, count, top_wait)

    # Write one line a slot: check flags, inputs, expected color and coverage
    with open(path, "w") as out:
        for item in slots:
            flags = (item["color"] is not None) | (item["coverage"] is not None) << 1
            out.write("%x %x %08x %02x %08x %02x %x %x %02x %08x %02x\n" % (
                flags, item["op"], pack(item["word"]), item["clip"], pack(item["src"]),
                item["cov"], item["mix"], item["compose"], item["opacity"],
                pack(item["color"]) if item["color"] else 0,
                item["coverage"] if item["coverage"] is not None else 0))
    fills = sum(item["op"] == OP_FILL for item in slots)
    clips = sum(item["op"] == OP_CLIP for item in slots)
    parents = sum(item["op"] == OP_POP_PARENT for item in slots)
    print("lane_vectors: %d slots, %d fills, %d push clips, %d pop parents over %d of 256 mix and compose pairs, TOP_WAIT %d, seed %d"
          % (len(slots), fills, clips, parents, len(pairs), top_wait, seed))


if __name__ == "__main__":
    main()
