import re
import struct
import zlib

WHITE = (255, 255, 255)

# 5 x 7 glyphs, rows from the top, with an eighth row for descenders
FONT = {
    ' ': ('.....', '.....', '.....', '.....', '.....', '.....', '.....'),
    'a': ('.....', '.....', '.###.', '....#', '.####', '#...#', '.####'),
    'b': ('#....', '#....', '#.##.', '##..#', '#...#', '#...#', '####.'),
    'c': ('.....', '.....', '.###.', '#....', '#....', '#...#', '.###.'),
    'd': ('....#', '....#', '.##.#', '#..##', '#...#', '#...#', '.####'),
    'e': ('.....', '.....', '.###.', '#...#', '#####', '#....', '.###.'),
    'f': ('..##.', '.#..#', '.#...', '###..', '.#...', '.#...', '.#...'),
    'g': ('.....', '.....', '.####', '#...#', '#...#', '.####', '....#', '.###.'),
    'h': ('#....', '#....', '#.##.', '##..#', '#...#', '#...#', '#...#'),
    'i': ('..#..', '.....', '.##..', '..#..', '..#..', '..#..', '.###.'),
    'j': ('...#.', '.....', '..##.', '...#.', '...#.', '...#.', '#..#.', '.##..'),
    'k': ('#....', '#....', '#..#.', '#.#..', '##...', '#.#..', '#..#.'),
    'l': ('.##..', '..#..', '..#..', '..#..', '..#..', '..#..', '.###.'),
    'm': ('.....', '.....', '##.#.', '#.#.#', '#.#.#', '#...#', '#...#'),
    'n': ('.....', '.....', '#.##.', '##..#', '#...#', '#...#', '#...#'),
    'o': ('.....', '.....', '.###.', '#...#', '#...#', '#...#', '.###.'),
    'p': ('.....', '.....', '####.', '#...#', '#...#', '####.', '#....', '#....'),
    'q': ('.....', '.....', '.####', '#...#', '#...#', '.####', '....#', '....#'),
    'r': ('.....', '.....', '#.##.', '##..#', '#....', '#....', '#....'),
    's': ('.....', '.....', '.###.', '#....', '.###.', '....#', '####.'),
    't': ('.#...', '.#...', '###..', '.#...', '.#...', '.#..#', '..##.'),
    'u': ('.....', '.....', '#...#', '#...#', '#...#', '#..##', '.##.#'),
    'v': ('.....', '.....', '#...#', '#...#', '#...#', '.#.#.', '..#..'),
    'w': ('.....', '.....', '#...#', '#...#', '#.#.#', '#.#.#', '.#.#.'),
    'x': ('.....', '.....', '#...#', '.#.#.', '..#..', '.#.#.', '#...#'),
    'y': ('.....', '.....', '#...#', '#...#', '#...#', '.####', '....#', '.###.'),
    'z': ('.....', '.....', '#####', '...#.', '..#..', '.#...', '#####'),
    '0': ('.###.', '#...#', '#..##', '#.#.#', '##..#', '#...#', '.###.'),
    '1': ('..#..', '.##..', '..#..', '..#..', '..#..', '..#..', '.###.'),
    '2': ('.###.', '#...#', '....#', '...#.', '..#..', '.#...', '#####'),
    '3': ('#####', '...#.', '..#..', '...#.', '....#', '#...#', '.###.'),
    '4': ('...#.', '..##.', '.#.#.', '#..#.', '#####', '...#.', '...#.'),
    '5': ('#####', '#....', '####.', '....#', '....#', '#...#', '.###.'),
    '6': ('..##.', '.#...', '#....', '####.', '#...#', '#...#', '.###.'),
    '7': ('#####', '....#', '...#.', '..#..', '.#...', '.#...', '.#...'),
    '8': ('.###.', '#...#', '#...#', '.###.', '#...#', '#...#', '.###.'),
    '9': ('.###.', '#...#', '#...#', '.####', '....#', '...#.', '.##..'),
    '.': ('.....', '.....', '.....', '.....', '.....', '.##..', '.##..'),
    ',': ('.....', '.....', '.....', '.....', '.##..', '..#..', '.#...'),
    ':': ('.....', '.##..', '.##..', '.....', '.##..', '.##..', '.....'),
    '_': ('.....', '.....', '.....', '.....', '.....', '.....', '#####'),
    '-': ('.....', '.....', '.....', '#####', '.....', '.....', '.....'),
    '/': ('.....', '....#', '...#.', '..#..', '.#...', '#....', '.....'),
    '%': ('##...', '##..#', '...#.', '..#..', '.#...', '#..##', '...##'),
    '(': ('...#.', '..#..', '.#...', '.#...', '.#...', '..#..', '...#.'),
    ')': ('.#...', '..#..', '...#.', '...#.', '...#.', '..#..', '.#...'),
}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def def_components(path):
    components = []
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    die = [int(value) / units for value in box.groups()]
    start = re.search(r"^COMPONENTS \d+ ;", text, re.M)
    end = text.find("END COMPONENTS")
    if not start or end < 0:
        raise SystemExit("no COMPONENTS section in %s" % path)
    for statement in text[start.end():end].split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         statement, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components.append((name, master, int(x) / units, int(y) / units, orient))
    return die, components


def placed_size(sizes, master, orient):
    width, height = sizes[master]
    if orient in ("R90", "R270", "MXR90", "MYR90"):
        return height, width
    return width, height


class Picture:
    def __init__(self, die, scale):
        self.die = die
        self.scale = scale
        self.width = int((die[2] - die[0]) * scale) + 1
        self.height = int((die[3] - die[1]) * scale) + 1
        self.pixels = [bytearray(WHITE * self.width) for _ in range(self.height)]

    def fill(self, x0, y0, x1, y1, colour):
        left = max(0, int((x0 - self.die[0]) * self.scale))
        right = min(self.width - 1, int((x1 - self.die[0]) * self.scale))
        bottom = max(0, int((y0 - self.die[1]) * self.scale))
        top = min(self.height - 1, int((y1 - self.die[1]) * self.scale))
        for y in range(bottom, top + 1):
            row = self.pixels[self.height - 1 - y]
            row[3 * left:3 * (right + 1)] = bytes(colour) * (right - left + 1)

    def outline(self, x0, y0, x1, y1, colour, pixels=1):
        line = pixels / self.scale
        self.fill(x0, y0, x1, y0 + line, colour)
        self.fill(x0, y1 - line, x1, y1, colour)
        self.fill(x0, y0, x0 + line, y1, colour)
        self.fill(x1 - line, y0, x1, y1, colour)

    # Rows added below the die and drawn with box and text are in pixels, the top row first
    def add_band(self, rows):
        top = len(self.pixels)
        self.pixels += [bytearray(WHITE * self.width) for _ in range(rows)]
        return top

    def box(self, left, top, right, bottom, colour):
        left = max(0, left)
        right = min(self.width - 1, right)
        for y in range(max(0, top), min(len(self.pixels) - 1, bottom) + 1):
            self.pixels[y][3 * left:3 * (right + 1)] = bytes(colour) * (right - left + 1)

    def text(self, left, top, words, colour, size=1):
        for character in words:
            for row, bits in enumerate(FONT[character]):
                for column, bit in enumerate(bits):
                    if bit == "#":
                        x = left + column * size
                        y = top + row * size
                        self.box(x, y, x + size - 1, y + size - 1, colour)
            left += 6 * size
        return left

    def write(self, path):
        raw = b"".join(b"\x00" + bytes(row) for row in self.pixels)

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

        with open(path, "wb") as out:
            out.write(b"\x89PNG\r\n\x1a\n")
            out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, len(self.pixels), 8, 2, 0, 0, 0)))
            out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            out.write(chunk(b"IEND", b""))
