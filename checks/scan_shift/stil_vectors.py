import argparse
import re
import sys
from collections import defaultdict

# Port codes that the testbench drives and strobes
CODES = {"clk": 0, "clk_lite": 1, "rst_n": 2, "lite_rst_n": 3, "tck": 4, "trst_n": 5,
         "tms": 6, "tdi": 7, "tdo": 8, "scan_en": 9}
for index in range(16):
    CODES[f"scan_in[{index}]"] = 16 + index
    CODES[f"scan_out[{index}]"] = 32 + index


class StilError(Exception):
    pass


# READER
# Statements are token lists, each closed by a semicolon or by a block in
# braces. Comments and annotations carry nothing that the run needs.
TOKEN = re.compile(r'"[^"]*"|\'[^\']*\'|[{};:=]|[^\s{};:="\']+')


def tokens(text):
    text = re.sub(r"Ann\s*\{\*.*?\*\}", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def parse_block(stream, position, closing):
    items = []
    current = []
    while position < len(stream):
        token = stream[position]
        position += 1
        if token == ";":
            items.append((current, None))
            current = []
        elif token == "{":
            children, position = parse_block(stream, position, True)
            items.append((current, children))
            current = []
        elif token == "}":
            if not closing:
                raise StilError("unbalanced '}'")
            if current:
                raise StilError(f"statement without ';': {' '.join(current)}")
            return items, position
        else:
            current.append(token)
    if closing or current:
        raise StilError("file ends inside a block or statement")
    return items, position


def name(token):
    if token.startswith('"') and token.endswith('"'):
        return token[1:-1]
    return token


def expand_data(parts):
    data = []
    index = 0
    while index < len(parts):
        part = parts[index]
        repeat = re.fullmatch(r"\\r(\d+)", part)
        if repeat:
            if index + 1 >= len(parts):
                raise StilError("repeat without data")
            data.append(parts[index + 1] * int(repeat.group(1)))
            index += 2
        else:
            data.append(part)
            index += 1
    return "".join(data)


def time_ps(token):
    match = re.fullmatch(r"'([0-9.]+)ns'", token)
    if not match:
        raise StilError(f"time {token} is not in ns")
    return round(float(match.group(1)) * 1000)


class Stil:
    def __init__(self, text):
        items, _ = parse_block(tokens(text), 0, False)
        self.signals = {}
        self.groups = {}
        self.tables = {}
        self.chains = {}
        self.procedures = {}
        self.macros = {}
        self.patterns = {}
        for head, body in items:
            keyword = head[0] if head else ""
            if keyword == "Signals":
                for entry, _ in body:
                    self.signals[name(entry[0])] = entry[1]
            elif keyword == "SignalGroups":
                for entry, _ in body:
                    if len(entry) < 3 or entry[1] != "=":
                        raise StilError(f"bad group {' '.join(entry)}")
                    self.groups[name(entry[0])] = [name(part.strip()) for part in entry[2].strip("'").split("+")]
            elif keyword == "Timing":
                for entry, table in body:
                    if entry[0] == "WaveformTable":
                        self.tables[name(entry[1])] = self.read_table(table)
            elif keyword == "ScanStructures":
                for entry, chain in body:
                    self.chains[name(entry[1])] = self.read_chain(chain)
            elif keyword == "Procedures":
                for entry, procedure in body:
                    self.procedures[name(entry[0])] = procedure
            elif keyword == "MacroDefs":
                for entry, macro in body:
                    self.macros[name(entry[0])] = macro
            elif keyword == "Pattern":
                self.patterns[name(head[1])] = body

    def expand(self, key):
        if key in self.signals:
            return [key]
        if key in self.groups:
            return [signal for part in self.groups[key] for signal in self.expand(part)]
        raise StilError(f"unknown signal or group {key}")

    def read_table(self, body):
        period = None
        waves = defaultdict(dict)
        for entry, children in body:
            if entry and entry[0] == "Period":
                period = time_ps(entry[1])
            elif entry and entry[0] == "Waveforms":
                for target, shapes in children:
                    for characters, events in shapes:
                        characters = characters[0]
                        shape = {char: [] for char in characters}
                        for event, _ in events:
                            at = time_ps(event[0])
                            actions = event[1].split("/")
                            if len(actions) not in (1, len(characters)):
                                raise StilError(f"event {' '.join(event)} does not fit {characters}")
                            for index, char in enumerate(characters):
                                shape[char].append((at, actions[index if len(actions) > 1 else 0]))
                        for signal in self.expand(name(target[0])):
                            waves[signal].update(shape)
        if period is None:
            raise StilError("waveform table without a period")
        return period, waves

    def read_chain(self, body):
        chain = {"cells": [], "inversion": 0}
        for entry, _ in body:
            keyword = entry[0]
            if keyword == "ScanLength":
                chain["length"] = int(entry[1])
            elif keyword == "ScanIn":
                chain["in"] = name(entry[1])
            elif keyword == "ScanOut":
                chain["out"] = name(entry[1])
            elif keyword == "ScanInversion":
                chain["inversion"] = int(entry[1])
            elif keyword == "ScanCells":
                polarity = 0
                for token in entry[1:]:
                    if token == "!":
                        polarity ^= 1
                    else:
                        chain["cells"].append((name(token), polarity))
        if len(chain["cells"]) != chain.get("length"):
            raise StilError(f"ScanLength {chain.get('length')} against {len(chain['cells'])} cells")
        return chain


# RUN
# The pattern is played as the tester would: each vector takes the table's
# waveform for every signal's current character. Drives are written only
# where a level changes, and strobes only where they compare.
class Player:
    def __init__(self, stil, out):
        self.stil = stil
        self.out = out
        self.table = None
        self.played_table = None
        self.state = {}
        self.driven = {}
        self.changed = set()
        self.vectors = 0
        self.strobes = defaultdict(int)
        self.applied = {chain: [] for chain in stil.chains}
        self.chain_of_input = {chain["in"]: key for key, chain in stil.chains.items()}

    def assign(self, statements, parameters, used):
        for entry, _ in statements:
            if len(entry) < 3 or entry[1] != "=":
                raise StilError(f"bad assignment {' '.join(entry)}")
            signals = self.stil.expand(name(entry[0]))
            data = expand_data(entry[2:])
            if len(data) != len(signals):
                raise StilError(f"{entry[0]}: {len(data)} characters for {len(signals)} signals")
            for signal, char in zip(signals, data):
                if char == "#":
                    if parameters is None or signal not in parameters:
                        raise StilError(f"no data for {signal}")
                    position = used[signal]
                    if position >= len(parameters[signal]):
                        raise StilError(f"data for {signal} ran out")
                    char = parameters[signal][position]
                    used[signal] += 1
                if signal not in CODES and self.state.get(signal) != char:
                    self.changed.add(signal)
                self.state[signal] = char

    def vector(self):
        if self.table is None:
            raise StilError("vector before any waveform table")
        period, waves = self.stil.tables[self.table]
        events = []
        # Signals that the testbench holds are looked at again only when
        # their character or the table changes.
        if self.table != self.played_table:
            signals = list(self.state)
        else:
            signals = [signal for signal in self.state if signal in CODES] + list(self.changed)
        self.played_table = self.table
        self.changed = set()
        for signal in signals:
            char = self.state[signal]
            if signal not in waves or char not in waves[signal]:
                raise StilError(f"table {self.table} has no waveform {char} for {signal}")
            for at, action in waves[signal][char]:
                events.append((at, action, signal))
        self.out.write(f"v {period}\n")
        for at, action, signal in sorted(events, key=lambda event: (event[0], event[1] in "DU", CODES.get(event[2], -1), event[2])):
            code = CODES.get(signal)
            if action in "DU":
                level = "01"[action == "U"]
                if self.driven.get(signal) == level:
                    continue
                self.driven[signal] = level
                if code is None:
                    if level != "0":
                        raise StilError(f"the testbench holds {signal} at 0, the pattern drives 1")
                    continue
                self.out.write(f"d {at} {code} {level}\n")
            elif action in "LH":
                if code is None:
                    raise StilError(f"the testbench cannot strobe {signal}")
                self.out.write(f"e {at} {code} {'01'[action == 'H']}\n")
                self.strobes[signal] += 1
            elif action != "X":
                raise StilError(f"event {action} on {signal}")
        self.vectors += 1

    def run(self, statements, parameters=None, used=None):
        for entry, children in statements:
            if not entry:
                continue
            if len(entry) > 2 and entry[1] == ":":
                entry = entry[2:]
            keyword = entry[0]
            if keyword == "W":
                self.table = name(entry[1])
            elif keyword == "C":
                self.assign(children, parameters, used)
            elif keyword == "V":
                self.assign(children, parameters, used)
                self.vector()
            elif keyword == "Loop":
                for _ in range(int(entry[1])):
                    self.run(children, parameters, used)
            elif keyword == "Shift":
                self.shift(children, parameters, used)
            elif keyword == "Macro":
                self.run(self.stil.macros[name(entry[1])], parameters, used)
            elif keyword == "Call":
                self.call(name(entry[1]), children or [])
            else:
                raise StilError(f"statement {keyword} is not played")

    def shift(self, body, parameters, used):
        remaining = {len(data) - used[signal] for signal, data in parameters.items()}
        if len(remaining) != 1:
            raise StilError("scan data of unequal lengths in one shift")
        for _ in range(remaining.pop()):
            self.run(body, parameters, used)
            for signal, key in self.chain_of_input.items():
                self.check_strobe(key)
                self.applied[key].append(self.state[signal])

    # The pattern's strobe at scan_out must be what the chain's length and
    # inversion give: the bit applied L shifts before, inverted or not.
    def check_strobe(self, key):
        chain = self.stil.chains[key]
        applied = self.applied[key]
        strobe = self.state.get(chain["out"], "X")
        source = len(applied) - chain["length"]
        known = source >= 0 and applied[source] in "01"
        if strobe == "X":
            return
        if not known or "LH"[int(applied[source]) ^ chain["inversion"]] != strobe:
            raise StilError(f"{key}: the pattern strobes {strobe} at shift {len(applied)}, "
                            f"which ScanLength {chain['length']} and ScanInversion {chain['inversion']} do not give")

    def call(self, procedure, assignments):
        parameters = {}
        for entry, _ in assignments:
            parameters[name(entry[0])] = expand_data(entry[2:])
        kept = self.table
        self.run(self.stil.procedures[procedure], parameters, defaultdict(int))
        self.table = kept
        if procedure == "load_unload":
            self.check_cells()

    # Each cell holds the bit applied L - 1 - p shifts back, through the
    # inversions before it. The flops show its inverse at QN.
    def check_cells(self):
        for key, chain in sorted(self.stil.chains.items(), key=lambda item: int(item[0][5:])):
            applied = self.applied[key]
            expected = []
            for position, (_, polarity) in enumerate(chain["cells"]):
                if position >= len(applied) or applied[-1 - position] not in "01":
                    expected.append("x")
                else:
                    expected.append(str(1 - (int(applied[-1 - position]) ^ polarity)))
            self.out.write(f"c {key[5:]} {len(expected)} {''.join(expected)}\n")


# The flops of each chain in the STIL against the order that the stitch
# wrote, so that the description and the flow's chain list cannot part.
def check_chain_list(chains, path):
    listed = defaultdict(list)
    with open(path) as file:
        for line in file.readlines()[1:]:
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= 4 and fields[3] == "flop":
                listed[f"chain{fields[0]}"].append(fields[2].replace("\\", ""))
    for key, chain in chains:
        cells = [cell for cell, _ in chain["cells"]]
        if cells != listed.get(key):
            differ = next((index for index, pair in enumerate(zip(cells, listed.get(key, []))) if pair[0] != pair[1]),
                          min(len(cells), len(listed.get(key, []))))
            raise StilError(f"{key} has {len(cells)} cells, the chain list {path} {len(listed.get(key, []))}, "
                            f"first differing at cell {differ}")
    if set(listed) != {key for key, _ in chains}:
        raise StilError(f"the chain list {path} has chains {sorted(listed)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stil")
    parser.add_argument("--pattern", default="chain_flush")
    parser.add_argument("--vectors", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--chain-list")
    parser.add_argument("--top", default="scan_shift_tb.dut")
    args = parser.parse_args()

    try:
        stil = Stil(open(args.stil).read())
        if args.pattern not in stil.patterns:
            raise StilError(f"no pattern {args.pattern}")
        chains = sorted(stil.chains.items(), key=lambda item: int(item[0][5:]))
        for key, chain in chains:
            if key != f"chain{key[5:]}" or chain["in"] != f"scan_in[{key[5:]}]" or chain["out"] != f"scan_out[{key[5:]}]":
                raise StilError(f"{key} runs from {chain['in']} to {chain['out']}")
        if args.chain_list:
            check_chain_list(chains, args.chain_list)
        with open(args.vectors, "w") as out:
            for key, chain in chains:
                out.write(f"k {key[5:]} {chain['length']}\n")
            player = Player(stil, out)
            player.run(stil.patterns[args.pattern])
            out.write("end\n")
    except (StilError, KeyError, ValueError, IndexError) as fault:
        sys.exit(f"FAIL {args.stil}: {fault}")

    # The cells as the testbench sees them, by the instance names of the netlist
    longest = max(chain["length"] for _, chain in chains)
    with open(args.cells, "w") as out:
        out.write("module scan_cells;\n")
        out.write(f"  logic qn [{len(chains)}][{longest}];\n")
        for key, chain in chains:
            for position, (cell, _) in enumerate(chain["cells"]):
                out.write(f"  assign qn[{key[5:]}][{position}] = {args.top}.\\{cell} .QN;\n")
        out.write("endmodule\n")

    print(f"{args.stil}: {len(chains)} chains, {player.vectors} vectors, "
          + ", ".join(f"{count} strobes on {signal}" for signal, count in sorted(player.strobes.items())
                      if not signal.startswith("scan_out"))
          + f", {sum(count for signal, count in player.strobes.items() if signal.startswith('scan_out'))} on the scan outputs")


if __name__ == "__main__":
    main()
