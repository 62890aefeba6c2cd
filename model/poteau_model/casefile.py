# ============================================================================
# casefile.py : test case folders in readmemh format
# ============================================================================

from dataclasses import dataclass, field
from pathlib import Path

from .block import KV_ATTR_RESET, Block, Reseed, run_sequence
from .header import header_beats, pack_header, parse_header
from .stimulus import ActivationSource, WeightSource
from .tables import FREQUENCIES, PAGES

INPUT_FILES = ("config.hex", "header.hex", "wgen.hex", "agen.hex", "tables.hex")
EXPECT_FILES = ("expect_q.hex", "expect_kv.hex", "expect_pass.hex", "expect_state.hex")
RESEED_FILE = "reseed.hex"
CONFIG_ENTRIES = 9

# ----------------------------------------------------------------------------
# Field widths in hex digits
# ----------------------------------------------------------------------------

CONFIG_DIGITS = 8
BEAT_DIGITS = 128
WGEN_DIGITS = 20
AGEN_DIGITS = 12
TABLE_DIGITS = 8
QUERY_DIGITS = 16
KV_DIGITS = 26
PASS_DIGITS = 4


@dataclass
class Case:
    lanes: int
    passes: list
    vectors: list
    state_cos: list
    state_sin: list
    step_cos: list
    step_sin: list
    pages: list
    position: int = 0
    kv_attr: int = KV_ATTR_RESET
    reseeds: list = field(default_factory=list)

    def layers(self):
        return sum(1 for header, _ in self.passes if header.flags.first)

    def run(self):
        block = Block(self.lanes, self.state_cos, self.state_sin, self.step_cos,
                      self.step_sin, self.pages, self.position, self.kv_attr)
        return run_sequence(block, self.passes, self.vectors, self.reseeds)


# ----------------------------------------------------------------------------
# Line formatting
# ----------------------------------------------------------------------------

def hex_line(value, digits):
    if not 0 <= value < 1 << (4 * digits):
        raise ValueError(f"{value:#x} does not fit {digits} hex digits")
    return f"{value:0{digits}x}\n"


def table_word(value):
    return value & ((1 << 21) - 1)


def signed21(word):
    if word >> 21:
        raise ValueError(f"table word {word:#x} has bits above 20")
    return word - (1 << 21) if word & (1 << 20) else word


def read_hex(path, digits, count=None):
    values = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if len(text) != digits:
                raise ValueError(f"{path}:{number}: expected {digits} hex digits, got {text!r}")
            try:
                values.append(int(text, 16))
            except ValueError:
                raise ValueError(f"{path}:{number}: not hex: {text!r}") from None
    if count is not None and len(values) != count:
        raise ValueError(f"{path}: {len(values)} lines, {count} expected")
    return values


# ----------------------------------------------------------------------------
# Writing
# ----------------------------------------------------------------------------

def render_case(case):
    """File name to text for every file of the case folder."""
    result = case.run()
    reseed_layer = 0
    if len(case.reseeds) > 1:
        raise ValueError("the case format holds one reseed")
    if case.reseeds:
        reseed_layer = case.reseeds[0].layer
        if reseed_layer == 0:
            raise ValueError("a reseed before layer 0 is the case's own seed")

    config = [case.lanes, len(case.passes), len(case.vectors), case.position, case.kv_attr,
              len(result.queries), len(result.kv_writes), case.layers(), reseed_layer]
    files = {"config.hex": "".join(hex_line(value, CONFIG_DIGITS) for value in config)}

    files["header.hex"] = "".join(hex_line(beat, BEAT_DIGITS)
                                  for header, _ in case.passes for beat in pack_header(header))
    files["wgen.hex"] = "".join(hex_line(source.record(), WGEN_DIGITS) for _, source in case.passes)
    files["agen.hex"] = "".join(hex_line(vector.record(), AGEN_DIGITS) for vector in case.vectors)

    tables = [table_word(value) for value in
              case.state_cos + case.state_sin + case.step_cos + case.step_sin]
    tables += case.pages
    files["tables.hex"] = "".join(hex_line(value, TABLE_DIGITS) for value in tables)

    if case.reseeds:
        reseed = case.reseeds[0]
        words = [reseed.position] + [table_word(value)
                                     for value in list(reseed.state_cos) + list(reseed.state_sin)]
        files[RESEED_FILE] = "".join(hex_line(value, TABLE_DIGITS) for value in words)

    files["expect_q.hex"] = "".join(hex_line(word, QUERY_DIGITS) for word in result.queries)
    files["expect_kv.hex"] = "".join(hex_line((address << 64) | data, KV_DIGITS)
                                     for address, data in result.kv_writes)
    files["expect_pass.hex"] = "".join(
        hex_line((len(outcome.query_words) << 8) | len(outcome.kv_words), PASS_DIGITS)
        for outcome in result.passes)
    files["expect_state.hex"] = "".join(hex_line(table_word(value), TABLE_DIGITS)
                                        for value in result.state_cos + result.state_sin)
    return files


def write_case(case, folder):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    files = render_case(case)
    for name, text in files.items():
        (folder / name).write_text(text)
    return files


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

def read_case(folder):
    """Case rebuilt from the input files of a folder."""
    folder = Path(folder)
    config = read_hex(folder / "config.hex", CONFIG_DIGITS, CONFIG_ENTRIES)
    lanes, pass_count, vector_count, position, kv_attr = config[:5]
    reseed_layer = config[8]

    beats = read_hex(folder / "header.hex", BEAT_DIGITS, pass_count * header_beats(lanes))
    sources = read_hex(folder / "wgen.hex", WGEN_DIGITS, pass_count)
    vectors = read_hex(folder / "agen.hex", AGEN_DIGITS, vector_count)
    tables = read_hex(folder / "tables.hex", TABLE_DIGITS, 4 * FREQUENCIES + PAGES)

    count = header_beats(lanes)
    passes = [(parse_header(beats[count * index:count * index + count], lanes),
               WeightSource.from_record(sources[index])) for index in range(pass_count)]
    trig = [signed21(word) for word in tables[:4 * FREQUENCIES]]

    reseeds = []
    if reseed_layer:
        words = read_hex(folder / RESEED_FILE, TABLE_DIGITS, 1 + 2 * FREQUENCIES)
        reseeds.append(Reseed(reseed_layer, words[0],
                              tuple(signed21(word) for word in words[1:1 + FREQUENCIES]),
                              tuple(signed21(word) for word in words[1 + FREQUENCIES:])))

    return Case(lanes=lanes, passes=passes,
                vectors=[ActivationSource.from_record(record) for record in vectors],
                state_cos=trig[0:64], state_sin=trig[64:128],
                step_cos=trig[128:192], step_sin=trig[192:256],
                pages=tables[256:], position=position, kv_attr=kv_attr, reseeds=reseeds)


def check_folder(folder, expected_files):
    """Differences between a folder and the expected file texts."""
    folder = Path(folder)
    problems = []
    if not folder.is_dir():
        return [f"{folder}: missing folder"]
    present = {path.name for path in folder.iterdir()}
    for name in sorted(present - set(expected_files)):
        problems.append(f"{folder / name}: not produced by the generator")
    for name, text in sorted(expected_files.items()):
        path = folder / name
        if not path.is_file():
            problems.append(f"{path}: missing")
            continue
        lines = path.read_text().splitlines()
        for number, (have, want) in enumerate(zip(lines, text.splitlines()), 1):
            if have != want:
                problems.append(f"{path}:{number}: {have} differs from {want}")
                break
        else:
            if path.read_text() != text:
                problems.append(f"{path}: {len(lines)} lines, {len(text.splitlines())} expected,"
                                " or line ends differ")
    return problems
