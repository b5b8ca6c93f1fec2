# ============================================================================
# damage.py  Synthesised netlist with two units' resets cut
# ============================================================================

import re
import sys

source, out = sys.argv[1:]
text = open(source).read()

# Every flop of the register unit loses its asynchronous reset, as if the
# reset net had been left unconnected there.
cut = 0
for unit in ("rsm_csr_registers",):
    match = re.search(r"^module \\" + unit + r"\$[^\n]*\n(.*?)^endmodule", text, re.MULTILINE | re.DOTALL)
    if match is None:
        sys.exit(f"no module {unit} in {source}")
    body, count = re.subn(r"\.RESET_B\(rst_n\)", ".RESET_B(1'b1)", match.group(1))
    if count == 0:
        sys.exit(f"no reset pin in {unit}")
    cut += count
    text = text[:match.start(1)] + body + text[match.end(1):]

with open(out, "w") as handle:
    handle.write(text)
print(f"{cut} reset pins tied inactive")
