# deliberate test bug: moves the axil_clk pin of the built abstract half an
# M5 pitch off its track, for the LEF check to catch.
import re

path = "build/views/payload_verifier.lef"
text = open(path).read()
pin = re.search(r"PIN axil_clk\n.*?END axil_clk", text, re.S)
moved = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+)",
               lambda m: "RECT  %.3f %s %.3f %s" % (float(m.group(1)) + 0.024, m.group(2), float(m.group(3)) + 0.024, m.group(4)),
               pin.group(0))
open(path, "w").write(text[:pin.start()] + moved + text[pin.end():])
