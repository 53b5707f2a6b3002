import argparse
import csv
import re
import sys
from collections import defaultdict

TAP_PERIOD_NS = 20
SHIFT_PERIOD_NS = 10
RESET_CYCLES = 4
RELEASE_CYCLES = 2
TEST_MODE_SYNC_CYCLES = 4
MARKER_BITS = 64
WRAP = 64


def read_tsv(path):
    with open(path, newline="") as file:
        return list(csv.DictReader(file, delimiter="\t"))


def ir_codes(package_path, tap_path):
    text = open(package_path).read()
    codes = {}
    width = None
    for match in re.finditer(r"parameter logic \[(\d+):0\] (IR_\w+) = \d+'h([0-9A-Fa-f]+);", text):
        width = int(match.group(1)) + 1
        codes[match.group(2)] = int(match.group(3), 16)
    if "IR_SCAN_MODE" not in codes:
        sys.exit(f"no IR_SCAN_MODE in {package_path}")
    tap = open(tap_path).read()
    capture = re.search(r"state == CAPTURE_IR\) begin\s+ir_shift_next = \d+'b([01]+);", tap)
    if not capture:
        sys.exit(f"no instruction capture value in {tap_path}")
    return width, codes, int(capture.group(1), 2)


def port_key(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    if match:
        return (match.group(1), int(match.group(2)))
    return (name, -1)


def quoted(names, per_line=6):
    parts = [" + ".join(f'"{name}"' for name in names[start:start + per_line])
             for start in range(0, len(names), per_line)]
    return " +\n    ".join(parts)


def wrapped(data, indent):
    lines = [data[start:start + WRAP] for start in range(0, len(data), WRAP)]
    return ("\n" + indent).join(lines)


def repeat(count, char):
    return f"\\r{count} {char}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--trace", required=True)
    parser.add_argument("--ports", required=True)
    parser.add_argument("--package", required=True)
    parser.add_argument("--tap", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ir_width, codes, ir_capture = ir_codes(args.package, args.tap)
    ports = read_tsv(args.ports)
    trace = read_tsv(args.trace)

    # PORTS
    inputs = sorted((row["port"] for row in ports if row["direction"] == "INPUT"), key=port_key)
    outputs = sorted((row["port"] for row in ports if row["direction"] == "OUTPUT"), key=port_key)
    clocks = ["clk", "clk_lite"]
    resets = ["rst_n", "lite_rst_n"]
    tap_inputs = ["tck", "trst_n", "tms", "tdi"]
    scan_ins = sorted((name for name in inputs if name.startswith("scan_in[")), key=port_key)
    scan_outs = sorted((name for name in outputs if name.startswith("scan_out[")), key=port_key)
    test_inputs = set(clocks + resets + tap_inputs + ["scan_en"] + scan_ins)
    for name in test_inputs:
        if name not in inputs:
            sys.exit(f"no input port {name} in {args.ports}")
    if "tdo" not in outputs:
        sys.exit(f"no output port tdo in {args.ports}")
    functional_inputs = [name for name in inputs if name not in test_inputs]
    functional_outputs = [name for name in outputs if name != "tdo" and name not in scan_outs]

    # CHAINS
    chains = defaultdict(list)
    for row in trace:
        chains[int(row["chain"])].append(row)
    if sorted(chains) != list(range(len(scan_ins))) or len(scan_ins) != len(scan_outs):
        sys.exit(f"the trace has chains {sorted(chains)} for {len(scan_ins)} scan inputs")
    lengths = {}
    inversion = {}
    for chain, rows in chains.items():
        if rows[-1]["kind"] != "port" or rows[-1]["instance"] != f"scan_out[{chain}]":
            sys.exit(f"chain {chain} does not end at scan_out[{chain}] in the trace")
        lengths[chain] = sum(row["kind"] == "flop" for row in rows)
        inversion[chain] = int(rows[-1]["polarity"])
    longest = max(lengths.values())
    shortest = min(lengths.values())

    # FLUSH DATA
    # A repeating 0011 shows each stage's inversion and both transitions. In
    # the last bits loaded, a single one stands three bits further on in each
    # chain than in the one before, so a chain on the wrong port shows.
    load = {}
    for chain in chains:
        bits = [(index >> 1) & 1 for index in range(longest)]
        marker = longest - MARKER_BITS
        for index in range(marker, longest):
            bits[index] = int(index == marker + 3 * chain)
        load[chain] = bits
    unload_in = {chain: [0] * longest for chain in chains}

    # The bit at scan_out before shift edge t is the bit applied before edge
    # t - L, through the chain's inversion.
    def expected(chain, calls):
        applied = [bit for call in calls for bit in call]
        strobes = []
        for edge in range(len(applied)):
            source = edge - lengths[chain]
            if source < 0:
                strobes.append("X")
            else:
                strobes.append("LH"[applied[source] ^ inversion[chain]])
        return "".join(strobes)

    out = []
    emit = out.append

    # HEADER
    emit("STIL 1.0;")
    emit("")
    emit("Header {")
    emit('  Title "talc_fcap scan chains, test setup and chain flush";')
    emit(f'  Source "{args.layout}";')
    emit("  Ann {* Generated by flow/stil.py from the scan trace of the routed database. *}")
    emit("}")
    emit("")
    emit("// A scan cell's value is the bit that it loads at SI. The scan flops of the kit")
    emit("// drive QN only, so each flop passes the inverse of its value to the next stage,")
    emit("// and a '!' before a cell in ScanCells marks that it loads the inverse of the cell")
    emit("// before it, or of scan_in for the first cell. ScanInversion 1 means that scan_out")
    emit("// shows the inverse of the bit loaded at scan_in. Lockup latches pass the bit")
    emit("// within the same shift cycle, so they are not scan cells. Each stands as a")
    emit("// comment at its place in ScanCells and in an annotation of its chain.")
    emit("")

    # SIGNALS
    emit("Signals {")
    for name in inputs:
        if name in scan_ins:
            emit(f'  "{name}" In {{ ScanIn; }}')
        else:
            emit(f'  "{name}" In;')
    for name in outputs:
        if name in scan_outs:
            emit(f'  "{name}" Out {{ ScanOut; }}')
        else:
            emit(f'  "{name}" Out;')
    emit("}")
    emit("")
    emit("SignalGroups {")
    emit(f'  "clocks" = \'{quoted(clocks)}\';')
    emit(f'  "resets" = \'{quoted(resets)}\';')
    emit(f'  "tap_inputs" = \'{quoted(tap_inputs)}\';')
    emit(f'  "_si" = \'{quoted(scan_ins)}\' {{ ScanIn; }}')
    emit(f'  "_so" = \'{quoted(scan_outs)}\' {{ ScanOut; }}')
    emit(f'  "functional_inputs" = \'{quoted(functional_inputs)}\';')
    emit(f'  "functional_outputs" = \'{quoted(functional_outputs)}\';')
    emit('  "data_inputs" = \'"resets" + "trst_n" + "tms" + "tdi" + "scan_en" + "_si" + "functional_inputs"\';')
    emit('  "all_outputs" = \'"tdo" + "_so" + "functional_outputs"\';')
    emit("}")
    emit("")

    # TIMING
    # Inputs change 5 ns before the shift edge, and outputs are strobed 7 ns
    # after the edge that launched them. These are the budgets that the shift
    # mode's constraints give the tester, half the period each way.
    emit("Timing {")
    emit('  WaveformTable "tap" {')
    emit(f"    Period '{TAP_PERIOD_NS}ns';")
    emit("    Waveforms {")
    emit("      \"tck\" { 0 { '0ns' D; } P { '0ns' D; '10ns' U; } }")
    emit("      \"clocks\" { 0 { '0ns' D; } P { '0ns' D; '5ns' U; '10ns' D; } }")
    emit("      \"data_inputs\" { 01 { '0ns' D/U; } }")
    emit("      \"all_outputs\" { LHX { '0ns' X; '5ns' L/H/X; } }")
    emit("    }")
    emit("  }")
    for table in ("shift", "capture"):
        emit(f'  WaveformTable "{table}" {{')
        emit(f"    Period '{SHIFT_PERIOD_NS}ns';")
        emit("    Waveforms {")
        emit("      \"tck\" { 0 { '0ns' D; } }")
        emit("      \"clocks\" { 0 { '0ns' D; } P { '0ns' D; '5ns' U; } }")
        emit("      \"data_inputs\" { 01 { '0ns' D/U; } }")
        emit("      \"all_outputs\" { LHX { '0ns' X; '2ns' L/H/X; } }")
        emit("    }")
        emit("  }")
    emit("}")
    emit("")
    emit("// clk and clk_lite rise together 5 ns into each shift and capture cycle and")
    emit("// fall at the start of the next. The shift mode's constraints time every path")
    emit("// between the two clocks on that common edge, and the lockup latches take the")
    emit("// skew between their trees in shift. tck stays low, with the TAP in")
    emit("// Run-Test/Idle holding SCAN_MODE.")
    emit("")

    # SCAN STRUCTURES
    emit("ScanStructures {")
    for chain in sorted(chains):
        rows = chains[chain]
        tree_clocks = sorted({row["clock"] for row in rows if row["kind"] == "flop"})
        lockups = [row for row in rows if row["kind"] == "lockup"]
        emit(f'  ScanChain "chain{chain}" {{')
        emit(f"    ScanLength {lengths[chain]};")
        emit(f'    ScanIn "scan_in[{chain}]";')
        emit(f'    ScanOut "scan_out[{chain}]";')
        emit('    ScanEnable "scan_en";')
        emit(f"    ScanMasterClock {' '.join(chr(34) + name + chr(34) for name in tree_clocks)};")
        emit(f"    ScanInversion {inversion[chain]};")
        for row in lockups:
            emit(f"    Ann {{* lockup latch {row['instance']} on the {row['clock']} tree "
                 f"before cell {row['position']} *}}")
        emit("    ScanCells")
        previous = 0
        for row in rows:
            if row["kind"] == "lockup":
                emit(f"      // lockup latch {row['instance']} ({row['master']}, {row['clock']} tree)")
                continue
            if row["kind"] != "flop":
                continue
            polarity = int(row["polarity"])
            mark = "! " if polarity != previous else ""
            previous = polarity
            emit(f'      {mark}"{row["instance"]}"')
        emit("    ;")
        emit("  }")
    emit("}")
    emit("")

    # PROCEDURES
    emit("Procedures {")
    emit('  "load_unload" {')
    emit('    W "shift";')
    emit(f'    V {{ "scan_en" = 1; "clocks" = 00; "_so" = {repeat(len(scan_outs), "X")}; }}')
    emit(f'    Shift {{ V {{ "_si" = {repeat(len(scan_ins), "#")}; "_so" = {repeat(len(scan_outs), "#")}; "clocks" = PP; }} }}')
    emit("  }")
    emit('  "capture" {')
    emit('    W "capture";')
    emit(f'    V {{ "scan_en" = 0; "clocks" = 00; "functional_inputs" = {repeat(len(functional_inputs), "#")}; '
         f'"functional_outputs" = {repeat(len(functional_outputs), "#")}; }}')
    emit(f'    V {{ "clocks" = PP; "functional_outputs" = {repeat(len(functional_outputs), "X")}; }}')
    emit("  }")
    emit("}")
    emit("")

    # TEST SETUP
    ir_bits = [(codes["IR_SCAN_MODE"] >> index) & 1 for index in range(ir_width)]
    capture_bits = [(ir_capture >> index) & 1 for index in range(ir_width)]
    emit("MacroDefs {")
    emit('  "test_setup" {')
    emit('    W "tap";')
    emit(f'    C {{ "functional_inputs" = {repeat(len(functional_inputs), "0")}; '
         f'"all_outputs" = {repeat(1 + len(scan_outs) + len(functional_outputs), "X")}; '
         f'"_si" = {repeat(len(scan_ins), "0")}; "scan_en" = 0; }}')
    emit("    // every reset asserted, with the clocks running")
    emit(f'    Loop {RESET_CYCLES} {{ V {{ "trst_n" = 0; "resets" = 00; "tms" = 1; "tdi" = 0; "tck" = P; "clocks" = PP; }} }}')
    emit("    // the main and AXI4-Lite reset synchronizers release")
    emit(f'    Loop {RELEASE_CYCLES} {{ V {{ "resets" = 11; }} }}')
    emit("    // TAP out of reset, to Run-Test/Idle")
    emit('    V { "trst_n" = 1; }')
    emit('    V { "tms" = 0; }')
    emit("    // to Shift-IR")
    emit('    V { "tms" = 1; }')
    emit('    V { "tms" = 1; }')
    emit('    V { "tms" = 0; }')
    emit('    V { "tms" = 0; }')
    emit(f"    // SCAN_MODE, code 0x{codes['IR_SCAN_MODE']:X}, least significant bit first; "
         f"the capture value 0b{ir_capture:0{ir_width}b} shifts out")
    for index in range(ir_width):
        tms = int(index == ir_width - 1)
        emit(f'    V {{ "tms" = {tms}; "tdi" = {ir_bits[index]}; "tdo" = {"LH"[capture_bits[index]]}; }}')
    emit("    // to Update-IR")
    emit('    V { "tms" = 1; "tdi" = 0; "tdo" = X; }')
    emit("    // the falling edge of tck in Update-IR sets test_mode and the tested flag,")
    emit("    // then Run-Test/Idle")
    emit('    V { "tms" = 0; }')
    emit("    // test_mode crosses into the clk domain and opens the scan outputs")
    emit(f'    Loop {TEST_MODE_SYNC_CYCLES} {{ V {{ "tck" = 0; }} }}')
    emit("  }")
    emit("}")
    emit("")

    # PATTERNS
    emit('PatternBurst "chain_flush_burst" {')
    emit('  PatList { "chain_flush"; }')
    emit("}")
    emit("")
    emit("PatternExec {")
    emit('  PatternBurst "chain_flush_burst";')
    emit("}")
    emit("")
    emit("// After a test the block holds its tested flag, which keeps the header-in and")
    emit("// fill ports closed and stops new output packets. Scan has overwritten every")
    emit("// flop and the macros' test registers. To return to traffic: assert rst_n, which")
    emit("// clears the flag, let firmware reload the action store over AXI4-Lite, and set")
    emit("// CTRL.ENABLE. trst_n alone does not clear the flag.")
    emit('Pattern "chain_flush" {')
    emit('  W "tap";')
    emit('  "setup": Macro "test_setup";')
    calls = [("load", load, None), ("unload", unload_in, [load])]
    for label, data, before in calls:
        emit(f'  "{label}": Call "load_unload" {{')
        for chain in sorted(chains):
            history = (before or []) + [data]
            strobes = expected(chain, [[bit for bit in call[chain]] for call in history])[-longest:]
            emit(f'    "scan_in[{chain}]" =')
            emit("      " + wrapped("".join(str(bit) for bit in data[chain]), "      ") + ";")
            if set(strobes) == {"X"}:
                emit(f'    "scan_out[{chain}]" = {repeat(longest, "X")};')
            else:
                emit(f'    "scan_out[{chain}]" =')
                emit("      " + wrapped(strobes, "      ") + ";")
        emit("  }")
    emit("  Ann {* after the test: rst_n, action store reload, CTRL.ENABLE *}")
    emit("}")

    with open(args.out, "w") as file:
        file.write("\n".join(out) + "\n")
    print(f"{args.out}: {len(chains)} chains of {shortest} to {longest} flops, "
          f"{sum(inversion.values())} inverting, "
          f"{sum(row['kind'] == 'lockup' for row in trace)} lockup latches")


if __name__ == "__main__":
    main()
