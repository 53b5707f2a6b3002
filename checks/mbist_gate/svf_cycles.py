import argparse
import math
import re
import sys
from collections import deque

# TAP STATES
NEXT = {
    "RESET": ("IDLE", "RESET"), "IDLE": ("IDLE", "DRSELECT"),
    "DRSELECT": ("DRCAPTURE", "IRSELECT"), "DRCAPTURE": ("DRSHIFT", "DREXIT1"),
    "DRSHIFT": ("DRSHIFT", "DREXIT1"), "DREXIT1": ("DRPAUSE", "DRUPDATE"),
    "DRPAUSE": ("DRPAUSE", "DREXIT2"), "DREXIT2": ("DRSHIFT", "DRUPDATE"),
    "DRUPDATE": ("IDLE", "DRSELECT"), "IRSELECT": ("IRCAPTURE", "RESET"),
    "IRCAPTURE": ("IRSHIFT", "IREXIT1"), "IRSHIFT": ("IRSHIFT", "IREXIT1"),
    "IREXIT1": ("IRPAUSE", "IRUPDATE"), "IRPAUSE": ("IRPAUSE", "IREXIT2"),
    "IREXIT2": ("IRSHIFT", "IRUPDATE"), "IRUPDATE": ("IDLE", "DRSELECT"),
}
STABLE = {"RESET", "IDLE", "DRPAUSE", "IRPAUSE"}

NO_LABEL = -2
DONE_LABEL = -1


class SvfError(Exception):
    pass


def path(start, end):
    if start == end:
        return []
    seen = {start: []}
    queue = deque([start])
    while queue:
        state = queue.popleft()
        for tms, following in enumerate(NEXT[state]):
            if following not in seen:
                seen[following] = seen[state] + [tms]
                if following == end:
                    return seen[following]
                queue.append(following)
    raise SvfError(f"no path from {start} to {end}")


def bits(hex_text, length):
    value = int(hex_text, 16)
    if value >> length:
        raise SvfError(f"({hex_text}) is wider than {length} bits")
    return [(value >> index) & 1 for index in range(length)]


class Player:
    def __init__(self, status_bits, status_labels):
        self.state = None
        self.end_ir = "IDLE"
        self.end_dr = "IDLE"
        self.period_s = None
        self.lines = []
        self.masks = {}
        self.status_bits = status_bits
        self.status_labels = status_labels
        self.compared = 0

    def clock(self, tms, tdi=0, expected="x", label=NO_LABEL):
        self.lines.append(f"c {tms} {tdi} {expected} {label}")
        if expected != "x":
            self.compared += 1
        if self.state is not None:
            self.state = NEXT[self.state][tms]

    def move(self, end):
        if end == "RESET":
            for _ in range(5):
                self.clock(1)
            self.state = "RESET"
            return
        if self.state is None:
            raise SvfError(f"move to {end} from an unknown TAP state")
        for tms in path(self.state, end):
            self.clock(tms)

    def scan(self, kind, fields):
        length = int(fields[0])
        values = {}
        for key, value in re.findall(r"(TDI|TDO|MASK|SMASK)\s*\(([0-9A-Fa-f\s]*)\)", " ".join(fields[1:])):
            values[key] = re.sub(r"\s", "", value)
        if "TDI" not in values:
            raise SvfError(f"S{kind}R without TDI")
        tdi = bits(values["TDI"], length)
        tdo = bits(values["TDO"], length) if "TDO" in values else None
        if "MASK" in values:
            self.masks[kind] = values["MASK"]
        mask = bits(self.masks.get(kind, "F" * ((length + 3) // 4)), length) if tdo else None
        self.move(f"{kind}RSHIFT")
        labels = [NO_LABEL] * length
        if kind == "D" and length == self.status_bits:
            labels = self.status_labels
        for index in range(length):
            expected = str(tdo[index]) if tdo and mask[index] else "x"
            self.clock(int(index == length - 1), tdi[index], expected, labels[index])
        self.move(self.end_ir if kind == "I" else self.end_dr)

    def command(self, words):
        keyword = words[0]
        if keyword == "FREQUENCY":
            self.period_s = 1.0 / float(words[1])
        elif keyword in ("HDR", "HIR", "TDR", "TIR"):
            if int(words[1]) != 0:
                raise SvfError(f"{keyword} {words[1]}: the block is played alone")
        elif keyword in ("ENDIR", "ENDDR"):
            if words[1] not in STABLE:
                raise SvfError(f"{keyword} {words[1]} is not a stable state")
            if keyword == "ENDIR":
                self.end_ir = words[1]
            else:
                self.end_dr = words[1]
        elif keyword == "TRST":
            if words[1] not in ("ON", "OFF"):
                raise SvfError(f"TRST {words[1]} is not played")
            self.lines.append(f"t {int(words[1] == 'OFF')}")
            if words[1] == "ON":
                self.state = "RESET"
        elif keyword == "STATE":
            for state in words[1:]:
                self.move(state)
        elif keyword in ("SIR", "SDR"):
            self.scan(keyword[1], words[1:])
        elif keyword == "RUNTEST":
            self.runtest(words[1:])
        else:
            raise SvfError(f"command {keyword} is not played")

    def runtest(self, words):
        run_state = "IDLE"
        if words and words[0] in STABLE:
            run_state = words.pop(0)
        count = int(words[0])
        if words[1] != "TCK":
            raise SvfError(f"RUNTEST counts {words[1]}, not TCK")
        rest = words[2:]
        end_state = run_state
        if "ENDSTATE" in rest:
            end_state = rest[rest.index("ENDSTATE") + 1]
            rest = rest[:rest.index("ENDSTATE")]
        if rest:
            if len(rest) != 2 or rest[1] != "SEC" or self.period_s is None:
                raise SvfError(f"RUNTEST time {' '.join(rest)} without a FREQUENCY")
            count = max(count, math.ceil(float(rest[0]) / self.period_s - 1e-9))
        self.move(run_state)
        for _ in range(count):
            self.clock(0 if run_state != "RESET" else 1)
        self.move(end_state)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("svf")
    parser.add_argument("--cycles", required=True)
    args = parser.parse_args()

    text = open(args.svf).read()

    # The fail map stands in the file's comments.
    width = re.search(r"^!\s*MBIST_STATUS, (\d+) bits: bit 0 done", text, re.M)
    macros = re.findall(r"^!\s*status bit\s+(\d+): macro\s+(\d+) (\S+)", text, re.M)
    try:
        if not width or not macros:
            raise SvfError("no MBIST_STATUS fail map in the comments")
        status_bits = int(width.group(1))
        labels = [NO_LABEL] * status_bits
        labels[0] = DONE_LABEL
        names = {}
        for bit, macro, instance in macros:
            labels[int(bit)] = int(macro)
            names[int(macro)] = instance
        if sorted(names) != list(range(status_bits - 1)):
            raise SvfError(f"the fail map names macros {sorted(names)}")

        player = Player(status_bits, labels)
        body = re.sub(r"(!|//)[^\n]*", "", text)
        for statement in body.split(";"):
            words = statement.replace("(", " (").split()
            if words:
                player.command(words)
    except (SvfError, ValueError, IndexError) as fault:
        sys.exit(f"FAIL {args.svf}: {fault}")

    with open(args.cycles, "w") as out:
        for macro in sorted(names):
            out.write(f"m {macro} {names[macro]}\n")
        out.write("\n".join(player.lines) + "\nend\n")
    print(f"{args.svf}: {sum(line.startswith('c') for line in player.lines)} tck cycles, "
          f"{player.compared} tdo bits compared, {len(names)} macros in the fail map")


if __name__ == "__main__":
    main()
