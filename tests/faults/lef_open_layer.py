# deliberate test bug: drops the M3 obstruction from the built abstract,
# which leaves M3 open over the block for the LEF check to catch.
import re

path = "build/views/payload_verifier.lef"
text = open(path).read()
open(path, "w").write(re.sub(r"\n    LAYER M3 ;\n     RECT [^;]*;", "", text, count=1))
