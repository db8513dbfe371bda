"""Moves the clock pin of the first spare flop of the map onto the output
net of a clock gate other than its branch, in a copy of the final DEF."""
import re
import sys

source, spare_map, copy = sys.argv[1:4]
rows = [line.split("\t") for line in open(spare_map) if not line.startswith("#")]
flop, branch = next((row[2], row[8].strip()) for row in rows[1:] if row[4] == "flop")
text = open(source).read()
gates = re.findall(r"^\s+- (\S+) ICGx\S+ ", text, re.M)
other = next(gate for gate in gates if gate.replace("\\", "") != branch)

# The DEF may escape any character of the name
escaped = "".join(r"\\?" + re.escape(char) for char in flop)
raw = re.search(rf"^\s+- ({escaped}) ", text, re.M).group(1)
clock = f" ( {raw} CLK )"
root = f"( {other} GCLK )"
if text.count(clock) != 1 or text.count(root) != 1:
    sys.exit(f"{clock.strip()} or {root} is not on exactly one net")
text = text.replace(clock, "", 1)
at = text.index(root) + len(root)
open(copy, "w").write(text[:at] + clock + text[at:])
print(f"{flop}/CLK moved from the {branch} branch onto the output of {other}")
