"""Moves the A input of a logic gate of the design onto the output of the
first spare NAND2, in a copy of the final DEF."""
import re
import sys

source, copy = sys.argv[1:3]
text = open(source).read()
components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
nets_start = text.index("\nNETS ")

spare = re.search(r"^\s+- (\S*spare_c\d{3}_nand2_\d+) ", components, re.M).group(1)
gate = next(name for name, master in re.findall(r"^\s+- (\S+) (\S+) ", components, re.M)
            if master.startswith("AND2x2_") and "spare_" not in name)
load = f"( {gate} A )"
output = f"( {spare} Y )"
if text.count(load, nets_start) != 1:
    sys.exit(f"{load} is not on exactly one net")

# The load leaves its own net for the spare's, which is made when the
# spare's output has none
text = text.replace(f" {load}", "", 1)
if output in text[nets_start:]:
    at = text.index(output, nets_start) + len(output)
    text = text[:at] + f" {load}" + text[at:]
else:
    count = int(re.search(r"^NETS (\d+) ;", text, re.M).group(1))
    text = text.replace(f"\nNETS {count} ;", f"\nNETS {count + 1} ;", 1)
    text = text.replace("\nEND NETS", f"\n    - spare_load {output} {load} + USE SIGNAL ;\nEND NETS", 1)
open(copy, "w").write(text)
print(f"{gate}/A moved onto {spare}/Y")
