MASK64 = (1 << 64) - 1

WORDS = """
the of and to in is that for it as was with be by on not he this are or his
from at which but have an they you were her she there one all we their been
has when who will more no if out so said what up its about into than them can
only other new some could time these two may then do first any my now such
like our over man me even most made after also did many before must through
back years where much your way well down should because each just those
people how too little state good very make world still own see men work long
get here between both life being under never day same another know while last
might us great old year off come since against go came right used take three
river stone light forest garden window morning silver harbor market valley
winter summer candle bridge letter orchard meadow lantern village mountain
station kitchen thunder island copper wheel shadow ribbon castle
""".split()

PUNCTUATION = [b".", b".", b".", b"?", b"!"]


# splitmix64 rather than the random module, so that cases do not depend on the python version
class Random:
    def __init__(self, seed):
        self.state = seed & MASK64

    def next(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & MASK64
        value = self.state
        value = ((value ^ (value >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
        value = ((value ^ (value >> 27)) * 0x94D049BB133111EB) & MASK64
        return value ^ (value >> 31)

    def below(self, bound):
        return self.next() % bound

    def between(self, low, high):
        return low + self.below(high - low + 1)

    def choice(self, items):
        return items[self.below(len(items))]

    def bytes(self, count):
        return bytes(self.next() & 0xFF for _ in range(count))


def word(rng, words=WORDS):
    # squaring a uniform draw favours the front of the list, roughly like real word counts
    position = rng.below(1 << 16)
    return words[(position * position * len(words)) >> 32]


def sentence(rng):
    count = rng.between(4, 14)
    parts = [word(rng) for _ in range(count)]
    parts[0] = parts[0].capitalize()
    if count > 8 and rng.below(3) == 0:
        parts[count // 2] += ","
    return " ".join(parts).encode() + rng.choice(PUNCTUATION)


def english(rng, size):
    out = bytearray()
    in_paragraph = 0
    while len(out) < size:
        out += sentence(rng)
        in_paragraph += 1
        if in_paragraph >= rng.between(3, 7):
            out += b"\n\n"
            in_paragraph = 0
        else:
            out += b" "
    return bytes(out[:size])


def binary(rng, size):
    # small alphabets and repeats so that the matcher still finds short copies
    out = bytearray()
    while len(out) < size:
        kind = rng.below(4)
        run = rng.between(8, 96)
        if kind == 0:
            out += rng.bytes(run)
        elif kind == 1:
            out += bytes(rng.below(16) * 16 + rng.below(4) for _ in range(run))
        elif kind == 2:
            out += bytes([rng.below(256)]) * run
        else:
            start = rng.below(max(1, len(out)))
            out += out[start:start + run] or rng.bytes(run)
    return bytes(out[:size])


def zeros(size):
    return bytes(size)
