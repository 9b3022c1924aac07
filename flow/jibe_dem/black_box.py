# ==========================================================================
# black_box.py : drop parameter values on the eq_core instance
# ==========================================================================
# OpenROAD's netlist reader takes no parameters, and eq_core is built
# with its defaults, so the values that synthesis writes carry nothing.

import re
import sys

netlist = open(sys.argv[1]).read()
netlist, count = re.subn(r"\beq_core\s+#\(.*?\)\s+(\w+)\s*\(", r"eq_core \1 (", netlist, flags=re.S)
if count != 1:
    sys.exit(f"expected one eq_core instance, found {count}")
open(sys.argv[2], "w").write(netlist)
