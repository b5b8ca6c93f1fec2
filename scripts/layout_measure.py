# ============================================================================
# layout_measure.py  Scan chain and spare cell measures on a database
# ============================================================================

import re
from collections import defaultdict

import numpy

BUFFER = re.compile(r"__(buf|clkbuf|dlygate|dlymetal)\w*_\d+$")
LOCKUP = re.compile(r"__dlxtn_\d+$")


# ---------------------------------------------------------------- settings
def tcl_words(text):
    words = []
    depth = 0
    word = ""
    for char in text:
        if char == "{":
            if depth > 0:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth > 0:
                word += char
        elif char.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if word:
        words.append(word)
    return words


def read_settings(path):
    settings = {}
    lines = open(path).read().splitlines()
    index = 0
    while index < len(lines):
        match = re.match(r"^set\s+(\w+)\s+(.*)$", lines[index])
        index += 1
        if not match:
            continue
        value = match.group(2).strip()
        while value.count("{") > value.count("}"):
            value += "\n" + lines[index]
            index += 1
        if value.startswith("{"):
            value = value[1:value.rindex("}")]
        settings[match.group(1)] = value.strip()
    return settings


# ---------------------------------------------------------------- cells
def physical_only(master):
    """Taps, fill, decap and antenna diodes, which carry no logic."""
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP"):
        return True
    return all(mterm.getSigType() in ("POWER", "GROUND") for mterm in master.getMTerms())


def logic_instances(block):
    return [inst for inst in block.getInsts() if not physical_only(inst.getMaster())]


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def driver(net, depth=0):
    """The driving pin of a net, looking back through buffers; an input port is returned as a bterm."""
    if net is None or depth > 16:
        return None
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            inst = iterm.getInst()
            if BUFFER.search(inst.getMaster().getName()):
                return driver(inst.findITerm("A").getNet(), depth + 1)
            return iterm
    return None


# ---------------------------------------------------------------- scan chains
def scan_port(block, name, index):
    for candidate in (f"{name}[{index}]", f"{name}\\[{index}\\]"):
        bterm = block.findBTerm(candidate)
        if bterm is not None:
            return bterm
    return None


def scan_loads(net, depth=0):
    """Scan flops and lockup latches fed by a net, through buffers."""
    found = []
    if net is None or depth > 16:
        return found
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        pin = iterm.getMTerm().getName()
        inst = iterm.getInst()
        name = inst.getMaster().getName()
        if pin == "SCD" or (pin == "D" and LOCKUP.search(name)):
            found.append(inst)
        elif BUFFER.search(name):
            found += scan_loads(output_net(inst), depth + 1)
    return found


def reaches_port(net, name, depth=0):
    if net is None or depth > 16:
        return False
    if any(bterm.getName() == name for bterm in net.getBTerms()):
        return True
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and BUFFER.search(inst.getMaster().getName()):
            if reaches_port(output_net(inst), name, depth + 1):
                return True
    return False


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.lockups = []
        self.reached = False
        self.faults = []

    @property
    def length(self):
        return len(self.flops)


def trace_chains(block, settings):
    """Walks every chain from its scan_in port to its scan_out port, in shift order."""
    chains = []
    seen = set()
    for index in range(int(settings["scan_chains"])):
        chain = Chain(index)
        chains.append(chain)
        start = scan_port(block, settings["scan_in_port"], index)
        finish = scan_port(block, settings["scan_out_port"], index)
        if start is None or finish is None:
            chain.faults.append(f"scan ports of chain {index} missing")
            continue
        net = start.getNet()
        while True:
            loads = scan_loads(net)
            if not loads:
                break
            if len(loads) > 1:
                chain.faults.append(f"chain {index} forks after {chain.length} flops")
                break
            cell = loads[0]
            if cell.getName() in seen:
                chain.faults.append(f"chain {index} loops at {cell.getName()}")
                break
            seen.add(cell.getName())
            if LOCKUP.search(cell.getMaster().getName()):
                chain.lockups.append(cell)
            else:
                chain.flops.append(cell)
            net = cell.findITerm("Q").getNet()
        chain.reached = reaches_port(net, finish.getName())
        if not chain.reached:
            chain.faults.append(f"chain {index} does not reach {finish.getName()}")
    return chains


def balance_pct(lengths):
    """How far the longest chain is above the shortest, in percent."""
    if not lengths or min(lengths) == 0:
        return 100.0
    return 100.0 * (max(lengths) - min(lengths)) / min(lengths)


def synchroniser_first_stage(inst):
    """A flop cleared straight from an asynchronous reset port whose data is a
    constant or an input port. Spare flops have constant data too, but their
    reset is tied."""
    def from_port(source):
        return source is not None and not hasattr(source, "getInst")

    cleared = False
    for pin in ("RESET_B", "SET_B"):
        iterm = inst.findITerm(pin)
        if iterm is not None and from_port(driver(iterm.getNet())):
            cleared = True
    if not cleared:
        return False
    source = driver(inst.findITerm("D").getNet())
    return source is None or from_port(source) or source.getInst().getMaster().getName().endswith("__conb_1")


# ---------------------------------------------------------------- spare cells
def family(name):
    return re.sub(r"_\d+$", "", name)


def spare_groups(block, prefix):
    groups = defaultdict(list)
    for inst in block.getInsts():
        match = re.match(re.escape(prefix) + r"g(\d+)_", inst.getName())
        if match:
            groups[int(match.group(1))].append(inst)
    return groups


def incomplete_groups(groups, recipe_text):
    """Groups whose cells differ from the recipe. Repair may resize the
    spare flop, which is not dont_touch, so drive strengths are ignored."""
    words = tcl_words(recipe_text)
    recipe = {family(words[i]): int(words[i + 1]) for i in range(0, len(words), 2)}
    wrong = []
    for number, members in sorted(groups.items()):
        kinds = defaultdict(int)
        for inst in members:
            kinds[family(inst.getMaster().getName())] += 1
        if dict(kinds) != recipe:
            wrong.append(number)
    return wrong


def farthest_site(block, groups):
    """Largest distance from a row site to the centre of the nearest group.
    Every fourth site of every row is measured, so the figure can read up to
    one site (0.46 um) short along a row."""
    dbu = block.getDbUnitsPerMicron()
    centres = []
    for members in groups.values():
        xs = [(m.getBBox().xMin() + m.getBBox().xMax()) / 2.0 / dbu for m in members]
        ys = [(m.getBBox().yMin() + m.getBBox().yMax()) / 2.0 / dbu for m in members]
        centres.append([sum(xs) / len(xs), sum(ys) / len(ys)])
    points = []
    for row in block.getRows():
        box = row.getBBox()
        site = row.getSite().getWidth() / dbu
        xs = numpy.arange(box.xMin() / dbu + site / 2.0, box.xMax() / dbu, 4.0 * site)
        points.append(numpy.column_stack([xs, numpy.full(len(xs), (box.yMin() + box.yMax()) / 2.0 / dbu)]))
    points = numpy.concatenate(points) if points else numpy.zeros((0, 2))
    if not centres or not len(points):
        return float("inf"), len(points)
    centres = numpy.array(centres)
    farthest = 0.0
    for first in range(0, len(points), 20000):
        chunk = points[first:first + 20000]
        distance = numpy.sqrt(((chunk[:, None, :] - centres[None, :, :]) ** 2).sum(axis=2)).min(axis=1)
        farthest = max(farthest, float(distance.max()))
    return farthest, len(points)
