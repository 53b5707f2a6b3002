import re
import sys

names = set(sys.argv[1:])
text = sys.stdin.read()

# Take the ports off the top module's header and declare them as wires.
header = re.search(r"module\s+talc_fcap\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
kept = ", ".join(port for port in ports if port not in names)
text = text[:header.start(1)] + kept + text[header.end(1):]
for name in names:
    text = re.sub(r"\boutput(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;", r"wire\1" + name + ";", text)
sys.stdout.write(text)
