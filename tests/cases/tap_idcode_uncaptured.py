#!/usr/bin/env python3
import sys

# Copy evt_tap.sv so that Capture-DR keeps the data register under IDCODE. The register has no
# reset, so tdo reads X in Shift-DR after power-up.
if len(sys.argv) != 3:
    sys.exit("usage: tap_idcode_uncaptured.py EVT_TAP_SV OUT")
source, out = sys.argv[1:]

text = open(source).read()
capture = "        IR_IDCODE:      dr <= IDCODE;\n"
if text.count(capture) != 1:
    sys.exit(f"the IDCODE capture was not found once in {source}")
with open(out, "w") as file:
    file.write(text.replace(capture, "        IR_IDCODE:      dr <= dr;\n"))
print(f"{out}: IDCODE is not captured")
