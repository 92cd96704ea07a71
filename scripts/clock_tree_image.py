#!/usr/bin/env python3
# ============================================================================
# clock_tree_image.py
# Picture of the clock trees of a routed layout
# ============================================================================

import collections
import os
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

CLOCK_PORTS = ("clk", "axil_clk")
BUFFER_NAMES = re.compile(r"clkbuf_|clkinput_|clkinput_delay_|clkmacro_|axil_clk_delay_|axil_clk_trim")
DELAY_CHAIN_NAMES = re.compile(r"axil_clk_delay_|axil_clk_trim")
INPUT_LEAF_NAMES = re.compile(r"clkinput_")
BUFFER_MASTERS = re.compile(r"(BUF|INV|HB)")
GATE_MASTERS = re.compile(r"ICG")
REGISTER_MASTERS = re.compile(r"(SDFH|DFF)")
MACRO_MASTERS = re.compile(r"(fakeram|fakeregfile)")
MACRO_CLOCK_PINS = {"clk", "rclk", "wclk"}
DEFAULT_PLATFORM_DIR = "/opt/orfs/flow/platforms/asap7"

# DEF orientation to the KLayout fixed transformation
ORIENTATIONS = {"N": kdb.Trans.R0, "W": kdb.Trans.R90, "S": kdb.Trans.R180, "E": kdb.Trans.R270,
                "FS": kdb.Trans.M0, "FE": kdb.Trans.M45, "FN": kdb.Trans.M90, "FW": kdb.Trans.M135}

IMAGE_WIDTH = 900
LINE_WIDTH_UM = 0.12
BUFFER_DOT_UM = 0.9
GATE_DOT_UM = 1.6
PIN_DOT_UM = 1.2

# ----------------------------------------------------------------------------
# Layers and colours
# ----------------------------------------------------------------------------

KINDS = ("trunk", "leaf", "sram", "delay", "input")
KIND_TITLES = {"trunk": "root and trunk", "leaf": "leaves to registers", "sram": "SRAM clock pins",
               "delay": "root delay chain", "input": "input-register leaves"}
COLOURS = {
    ("clk", "trunk"): 0xffd700, ("clk", "leaf"): 0xff7f2a, ("clk", "sram"): 0xff3030,
    ("clk", "delay"): 0xffa0a0, ("clk", "input"): 0xff55ff,
    ("axil_clk", "trunk"): 0x40e0ff, ("axil_clk", "leaf"): 0x4f8fff, ("axil_clk", "sram"): 0x00b0a0,
    ("axil_clk", "delay"): 0xc8a8ff, ("axil_clk", "input"): 0x8060ff,
}
DIE_COLOUR = 0x909090
MACRO_COLOUR = 0xc0c0c0
BUFFER_COLOUR = 0xffffff
GATE_COLOUR = 0x00ff80
PIN_COLOUR = 0xff3030
TEXT_COLOUR = 0xe0e0e0


def fail(message):
    print(f"clock_tree_image: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------

def def_statements(lines, end):
    words = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith(end):
            return
        if not words and not stripped.startswith("-"):
            continue
        words.extend(stripped.split())
        if words and words[-1] == ";":
            yield words
            words = []
    fail(f"no '{end}' before the end of the file")


def net_connections(lines):
    words = None
    in_header = False
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("END NETS"):
            return
        if stripped.startswith("- "):
            words = stripped.split()
            in_header = True
        elif in_header:
            words.extend(stripped.split())
        else:
            continue

        # Only the words before the first "+" or ";" are kept. The routing of a clock
        # net runs to thousands of lines and is skipped without being split.
        for index, word in enumerate(words):
            if word in ("+", ";"):
                in_header = False
                header = words[2:index]
                if len(header) % 4 or any(header[i] != "(" or header[i + 3] != ")" for i in range(0, len(header), 4)):
                    fail(f"unparsed connections of net {words[1]}")
                yield words[1], [(header[i + 1], header[i + 2]) for i in range(0, len(header), 4)]
                break
    fail("no 'END NETS' before the end of the file")


def read_def(path):
    design = {"units": None, "die": None, "components": {}, "pins": {}, "nets": {}}
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                if len(numbers) != 4:
                    fail(f"{path}: only rectangular die areas are drawn")
                design["die"] = kdb.Box(*numbers)
            elif words[0] == "COMPONENTS":
                for statement in def_statements(lines, "END COMPONENTS"):
                    design["components"][statement[1]] = component_placement(statement)
            elif words[0] == "PINS":
                for statement in def_statements(lines, "END PINS"):
                    design["pins"][statement[1]] = pin_placement(statement)
            elif words[0] == "NETS":
                for net, connections in net_connections(lines):
                    design["nets"][net] = connections
    for key, section in (("units", "UNITS"), ("die", "DIEAREA"), ("components", "COMPONENTS"), ("nets", "NETS")):
        if not design[key]:
            fail(f"{path}: no {section}")
    return design


def component_placement(words):
    master = words[2]
    for keyword in ("PLACED", "FIXED"):
        if keyword in words:
            index = words.index(keyword)
            return master, kdb.Point(int(words[index + 2]), int(words[index + 3])), words[index + 5]
    return master, None, None


def pin_placement(words):
    for keyword in ("PLACED", "FIXED"):
        if keyword in words:
            index = words.index(keyword)
            return kdb.Point(int(words[index + 2]), int(words[index + 3]))
    return None


# ----------------------------------------------------------------------------
# Macro abstracts
# ----------------------------------------------------------------------------

def read_macro_lef(path, units):
    size = None
    pins = {}
    pin = None
    with open(path) as lines:
        for line in lines:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "RECT" and pin and pin not in pins:
                x1, y1, x2, y2 = (round(float(word) * units) for word in words[1:5])
                pins[pin] = kdb.Point((x1 + x2) // 2, (y1 + y2) // 2)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if not size:
        fail(f"{path}: no SIZE")
    return size, pins


def macro_abstracts(design, platform_dir):
    abstracts = {}
    for master, _, _ in design["components"].values():
        if MACRO_MASTERS.match(master) and master not in abstracts:
            path = os.path.join(platform_dir, "lef", f"{master}.lef")
            if not os.path.isfile(path):
                fail(f"no LEF for macro {master} ({path})")
            abstracts[master] = read_macro_lef(path, design["units"])
    return abstracts


# Outline and a macro-to-die point mapping for one DEF placement
def macro_placement(abstract, origin, orientation):
    (width, height), _ = abstract
    rotation = kdb.Trans(ORIENTATIONS[orientation], 0, 0)
    turned = rotation * kdb.Box(0, 0, width, height)
    shift = kdb.Trans(origin.x - turned.left, origin.y - turned.bottom)
    return shift * turned, lambda point: shift * rotation * point


# ----------------------------------------------------------------------------
# Clock tracing
# ----------------------------------------------------------------------------

def trace_clock(design, abstracts, port):
    components = design["components"]
    nets = design["nets"]

    net_of = {}
    for net, connections in nets.items():
        for connection in connections:
            net_of[connection] = net
    root = net_of.get(("PIN", port))
    if root is None:
        fail(f"no net on clock port {port}")

    def location(instance, pin):
        if instance == "PIN":
            return design["pins"].get(pin)
        master, origin, orientation = components[instance]
        if origin is None:
            return None
        if master in abstracts:
            _, to_die = macro_placement(abstracts[master], origin, orientation)
            if pin not in abstracts[master][1]:
                fail(f"macro {master} has no pin {pin} in its LEF")
            return to_die(abstracts[master][1][pin])
        return origin

    tree = {"lines": collections.defaultdict(list), "buffers": [], "gates": [], "registers": [],
            "sram_pins": [], "other": [], "unnamed_buffers": [], "nets": 0}
    queue = collections.deque([(root, ("PIN", port))])
    visited = set()
    while queue:
        net, driver = queue.popleft()
        if net in visited:
            continue
        visited.add(net)
        tree["nets"] += 1
        start = location(*driver)
        driver_name = port if driver[0] == "PIN" else driver[0]

        for instance, pin in nets[net]:
            if (instance, pin) == driver:
                continue
            if instance == "PIN":
                tree["other"].append(f"port {pin}")
                continue
            if instance not in components:
                fail(f"net {net} connects {instance}, which is not a component")
            master = components[instance][0]
            end = location(instance, pin)
            if start is None or end is None:
                fail(f"net {net} connects an unplaced instance")

            output = None
            if GATE_MASTERS.match(master) and pin == "CLK":
                tree["gates"].append(end)
                output = (instance, "GCLK")
                kind = "trunk"
            elif BUFFER_MASTERS.match(master) and pin == "A":
                tree["buffers"].append(end)
                if not BUFFER_NAMES.match(instance):
                    tree["unnamed_buffers"].append(instance)
                output = (instance, "Y")
                kind = "trunk"
            elif REGISTER_MASTERS.match(master) and pin == "CLK":
                tree["registers"].append(instance)
                kind = "leaf"
            elif MACRO_MASTERS.match(master) and pin in MACRO_CLOCK_PINS:
                tree["sram_pins"].append(end)
                kind = "sram"
            else:
                tree["other"].append(f"{instance}/{pin} ({master})")
                continue

            if DELAY_CHAIN_NAMES.match(driver_name) or DELAY_CHAIN_NAMES.match(instance):
                kind = "delay"
            elif INPUT_LEAF_NAMES.match(driver_name):
                kind = "input"
            tree["lines"][kind].append((start, end))

            if output:
                if output not in net_of:
                    fail(f"{instance} ({master}) has no net on pin {output[1]}")
                queue.append((net_of[output], output))
    return tree


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

def build_layout(design, abstracts, trees):
    layout = kdb.Layout()
    layout.dbu = 1.0 / design["units"]
    top = layout.create_cell("clock_trees")
    styles = []

    def new_layer(number, colour, title, hollow=False, width=1):
        styles.append((number, colour, hollow, width))
        return top.shapes(layout.layer(number, 0, title))

    new_layer(1, DIE_COLOUR, "die", hollow=True).insert(design["die"])
    macros = new_layer(2, MACRO_COLOUR, "macros", hollow=True, width=2)
    for master, origin, orientation in design["components"].values():
        if master in abstracts and origin is not None:
            macros.insert(macro_placement(abstracts[master], origin, orientation)[0])

    line_width = round(LINE_WIDTH_UM * design["units"])
    legend = []
    number = 10
    for port, tree in trees.items():
        for kind in KINDS:
            lines = tree["lines"].get(kind)
            number += 1
            if not lines:
                continue
            shapes = new_layer(number, COLOURS[port, kind], f"{port} {kind}")
            for start, end in lines:
                shapes.insert(kdb.Path([start, end], line_width))
            legend.append((COLOURS[port, kind], f"{port}: {KIND_TITLES[kind]}"))

    def dots(points, size_um):
        half = round(size_um * design["units"] / 2)
        return [kdb.Box(point.x - half, point.y - half, point.x + half, point.y + half) for point in points]

    buffers = new_layer(30, BUFFER_COLOUR, "clock buffers")
    gates = new_layer(31, GATE_COLOUR, "clock gates")
    pins = new_layer(32, PIN_COLOUR, "SRAM clock pins")
    for tree in trees.values():
        for box in dots(tree["buffers"], BUFFER_DOT_UM):
            buffers.insert(box)
        for box in dots(tree["gates"], GATE_DOT_UM):
            gates.insert(box)
        for box in dots(tree["sram_pins"], PIN_DOT_UM):
            pins.insert(box)
    legend.append((BUFFER_COLOUR, "clock buffers"))
    legend.append((GATE_COLOUR, "clock gates (ICG)"))

    # Port names and legend
    texts = new_layer(40, TEXT_COLOUR, "names")
    die = design["die"]
    label_gap = round(1.5 * design["units"])
    for port in trees:
        location = design["pins"].get(port)
        if location is not None:
            y = min(max(location.y, die.bottom + label_gap), die.top - 2 * label_gap)
            texts.insert(kdb.Text(port, kdb.Trans(location.x + label_gap, y)))

    row = round(4.5 * design["units"])
    for position, (colour, title) in enumerate(legend):
        y = die.bottom - row * (position + 1.5)
        swatch = kdb.Box(die.left, y - row // 5, die.left + 3 * row, y + row // 5)
        key = new_layer(50 + position, colour, f"key {position}")
        key.insert(swatch)
        texts.insert(kdb.Text(title, kdb.Trans(die.left + 4 * row, y)))
    return layout, styles


def save_image(layout, styles, image):
    view = klay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", f"#{TEXT_COLOUR:06x}")
    view.set_config("default-text-size", "2.5")
    view.set_config("text-font", "0")
    view.set_config("drawing-workers", "1")
    view.show_layout(layout, False)
    view.clear_layers()
    for number, colour, hollow, width in styles:
        properties = klay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.frame_color = colour
        properties.fill_color = colour
        properties.dither_pattern = 1 if hollow else 0
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()

    extent = layout.top_cell().dbbox()
    margin = 0.03 * extent.width()
    box = extent.enlarged(margin, margin)
    height = round(IMAGE_WIDTH * box.height() / box.width())
    view.save_image_with_options(image, IMAGE_WIDTH, height, 1, 1, 0, box, False)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    if len(sys.argv) != 3:
        sys.exit("usage: clock_tree_image.py LAYOUT.def IMAGE.png")
    layout_def, image = sys.argv[1:]
    if not os.path.isfile(layout_def):
        fail(f"no layout DEF {layout_def}")

    design = read_def(layout_def)
    abstracts = macro_abstracts(design, os.environ.get("PLATFORM_DIR", DEFAULT_PLATFORM_DIR))
    trees = {port: trace_clock(design, abstracts, port) for port in CLOCK_PORTS}

    print(f"{'clock':<10} {'nets':>6} {'buffers':>8} {'gates':>6} {'registers':>10} {'SRAM pins':>10} {'other':>6}")
    for port, tree in trees.items():
        print(f"{port:<10} {tree['nets']:>6} {len(tree['buffers']):>8} {len(tree['gates']):>6} "
              f"{len(tree['registers']):>10} {len(tree['sram_pins']):>10} {len(tree['other']):>6}")
    for port, tree in trees.items():
        for sink in tree["other"][:10]:
            print(f"  {port}: other sink {sink}")
        for instance in tree["unnamed_buffers"][:10]:
            print(f"  {port}: buffer outside the clock buffer names {instance}")

    for port, tree in trees.items():
        if not tree["registers"]:
            fail(f"clock {port} reaches no register")

    layout, styles = build_layout(design, abstracts, trees)
    save_image(layout, styles, image)
    if not os.path.isfile(image):
        fail(f"no image written to {image}")
    print(f"wrote {image}")


if __name__ == "__main__":
    main()
