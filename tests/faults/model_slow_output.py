# deliberate test bug: adds 40 ps to the clock-to-output tables of
# evt_valid in the built SS model, for the model check to catch.
import re

path = "build/views/payload_verifier_SS.lib"
text = open(path).read()
start = text.index('pin("evt_valid")')
end = text.index("pin(", start + 10)
block = text[start:end]


def later(match):
    numbers = re.sub(r"-?\d+(\.\d+)?", lambda value: "%g" % (float(value.group(0)) + 40.0), match.group(2))
    return match.group(1) + numbers


block = re.sub(r"((?:cell_rise|cell_fall)\(template_\d+\) \{\s*values\()([^;]*)", later, block)
open(path, "w").write(text[:start] + block + text[end:])
