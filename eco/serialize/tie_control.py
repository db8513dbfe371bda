"""Takes the serialize flop out of a netlist and ties its QN net high, which
holds the control at 0: tie_control.py IN.v OUT.v"""

import re
import sys

text = open(sys.argv[1]).read()
match = re.search(r'\n\s*SDFH\w+\s+\\u_ring\.serialize_q\$_DFFE_PP_\s*\((.*?)\);', text, re.S)
if not match:
    sys.exit('tie_control: no serialize flop in ' + sys.argv[1])
qn = re.search(r'\.QN\(\s*([^)\s]+)\s*\)', match.group(1))
if not qn:
    sys.exit('tie_control: the serialize flop has no QN net')
text = text[:match.start()] + text[match.end():]
text = text.replace('\nendmodule', f'\n  assign {qn.group(1)} = 1\'b1;\nendmodule', 1)
open(sys.argv[2], 'w').write(text)
