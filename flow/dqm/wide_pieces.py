# ============================================================================
# wide_pieces.py : short pieces of double-width wire on the routed top
# ============================================================================
# Usage: openroad -python wide_pieces.py DATABASE
#
# The kit's rules M4.W.3 to M7.W.3 forbid a wire whose width across its
# routing direction is an even multiple of the layer's minimum width, and the
# deck finds such a width wherever the two ends of a piece stand closer than
# the layer's maximum width (0.48 um on M4 and M5, 0.64 um on M6 and M7).
# The clock trunk's rule doubles the width on M6 and M7, so a long trunk wire
# passes and a short jog between two vias does not: route 8 left one piece
# of 0.208 um on M6 (run dqm.signoff_3, two markers of M6.W.3).
#
# Each such piece gets a patch that makes it one minimum width wider, an odd
# multiple, written into the net's wire as the router writes its own
# patches. The patch grows to whichever side first leaves the LEF's spacing
# for its width (72 nm on M4 to M7 beside a wide wire) to every shape of
# another net, supply wire, and cell pin or obstruction; route 8's centred
# patch stood 64 nm from a neighbour (run dqm.signoff_5). Where no side has
# room, the piece is drawn out along its direction instead, to the length at
# which the deck no longer measures its ends as a width. A rebuild whose
# route moved left a piece of clktrunk_east_out on M6 with wires of other
# nets on both sides (second build of release 1.1). Where neither patch has
# room, nothing is written and the script fails.
import sys

import odb

# Layer: (flagged widths are even multiples of the minimum up to, pieces
# shorter than, in nm), as the deck codes rules M4.W.3 to M7.W.3.
RULES = {"M4": 481, "M5": 481, "M6": 641, "M7": 641}
SPACING_NM = 40  # the larger of the deck's M4 to M7 end and side spacings;
                 # the LEF's spacing table asks 72 nm beside a wide wire


def shapes_of_wire(wire):
    """Every (layer, box, is_via) of a routed net's wire."""
    found = []
    itr = odb.dbWirePathItr()
    itr.begin(wire)
    path = odb.dbWirePath()
    while itr.getNextPath(path):
        shape = odb.dbWirePathShape()
        while itr.getNextShape(shape):
            box = shape.shape.getBox()
            rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            if shape.shape.isVia():
                via = shape.shape.getTechVia() or shape.shape.getVia()
                for layer in layers_of_via(via):
                    found.append((layer, rect, True))
            else:
                found.append((shape.layer.getName(), rect, False))
    return found


def patch_shapes(wire, layer_names):
    """(layer, box) of each patch rectangle of a wire, read from its codes.

    The path iterator leaves the router's patches out. A patch after a via
    is taken on every layer of the rules, as its own layer is not tracked.
    """
    found = []
    current = set()
    x = y = None
    index = 0
    while index < wire.length():
        opcode = wire.getOpcode(index) & 0x1F
        data = wire.getData(index)
        if opcode in (0, 1, 13):        # path, short, virtual wire: a layer
            current = {layer_names.get(data)}
        elif opcode == 4:               # x
            x = data
        elif opcode == 5:               # y
            y = data
        elif opcode in (7, 8):          # via, tech via
            current |= set(RULES)
        elif opcode == 14:              # rectangle, then three operands
            deltas = [data] + [wire.getData(index + step) for step in (1, 2, 3)]
            box = (x + deltas[0], y + deltas[1], x + deltas[2], y + deltas[3])
            found.extend((name, box) for name in current if name)
            index += 3
        index += 1
    return found


def layers_of_via(via):
    if via is None:
        return []
    names = []
    for getter in ("getBottomLayer", "getTopLayer"):
        layer = getattr(via, getter)()
        if layer is not None:
            names.append(layer.getName())
    return names


def pieces(block, dbu):
    """Short wire pieces whose cross width is an even multiple of the minimum."""
    tech = block.getDataBase().getTech()
    found = []
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        for layer_name, rect, is_via in shapes_of_wire(wire):
            if is_via or layer_name not in RULES:
                continue
            layer = tech.findLayer(layer_name)
            minimum = layer.getWidth()
            dx, dy = rect[2] - rect[0], rect[3] - rect[1]
            across, along = (dy, dx) if layer.getDirection() == "HORIZONTAL" else (dx, dy)
            multiple, rest = divmod(across, minimum)
            if rest == 0 and multiple >= 2 and multiple % 2 == 0 \
                    and along * 1000 < RULES[layer_name] * dbu:
                found.append((net, layer, rect, across, along))
    return found


def widened(layer, rect):
    """The piece one minimum width wider: to one side, to the other, centred."""
    minimum = layer.getWidth()
    half = minimum // 2
    if layer.getDirection() == "HORIZONTAL":
        return [(rect[0], rect[1], rect[2], rect[3] + minimum),
                (rect[0], rect[1] - minimum, rect[2], rect[3]),
                (rect[0], rect[1] - half, rect[2], rect[3] + minimum - half)]
    return [(rect[0], rect[1], rect[2] + minimum, rect[3]),
            (rect[0] - minimum, rect[1], rect[2], rect[3]),
            (rect[0] - half, rect[1], rect[2] + minimum - half, rect[3])]


def lengthened(layer, rect, dbu):
    """The piece drawn out to the deck's reach: both ways, one way, the other."""
    minimum = layer.getWidth()
    reach = -(-RULES[layer.getName()] * dbu // (1000 * minimum)) * minimum
    horizontal = layer.getDirection() == "HORIZONTAL"
    start, end = (rect[0], rect[2]) if horizontal else (rect[1], rect[3])
    grow = reach - (end - start)
    before = (grow // 2 // minimum) * minimum
    spans = [(start - before, start - before + reach), (start, start + reach), (end - reach, end)]
    if horizontal:
        return [(low, rect[1], high, rect[3]) for low, high in spans]
    return [(rect[0], low, rect[2], high) for low, high in spans]


def spacing_along(layer, patch, dbu):
    """The LEF's spacing for the patch's width over its whole length."""
    across = min(patch[2] - patch[0], patch[3] - patch[1])
    along = max(patch[2] - patch[0], patch[3] - patch[1])
    return max(layer.getSpacing(across, along), SPACING_NM * dbu // 1000)


def spacing(layer, patch, dbu):
    """The LEF's spacing for the patch's width, or the deck's end spacing."""
    across = min(patch[2] - patch[0], patch[3] - patch[1])
    return max(layer.getSpacing(across, 0), SPACING_NM * dbu // 1000)


def patch_points(wire):
    """The points that a patch rectangle of the wire hangs on."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    points = []
    last = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return points
        if opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            last = tuple(decoder.getPoint()[:2])
        elif opcode == odb.dbWireDecoder.RECT and last is not None:
            points.append(last)


def near(a, b, gap):
    return not (a[2] + gap <= b[0] or b[2] + gap <= a[0] or a[3] + gap <= b[1] or b[3] + gap <= a[1])


def obstacles(block, layer_name, window, own_net):
    """Shapes on the layer within the window that belong to anything but own_net."""
    found = []
    layer_names = {layer.getId(): layer.getName()
                   for layer in block.getDataBase().getTech().getLayers()}
    for net in block.getNets():
        if net.getName() == own_net.getName():
            continue
        wire = net.getWire()
        if wire is not None:
            shapes = [(name, rect) for name, rect, _ in shapes_of_wire(wire)]
            for name, rect in shapes + patch_shapes(wire, layer_names):
                if name == layer_name and near(rect, window, 0):
                    found.append((net.getName(), rect))
        for swire in net.getSWires():
            for sbox in swire.getWires():
                rect = (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())
                if not near(rect, window, 0):
                    continue
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    if layer_name in layers_of_via(via):
                        found.append((net.getName(), rect))
                elif sbox.getTechLayer().getName() == layer_name:
                    found.append((net.getName(), rect))
    for inst in block.getInsts():
        box = inst.getBBox()
        if not near((box.xMin(), box.yMin(), box.xMax(), box.yMax()), window, 0):
            continue
        transform = inst.getTransform()
        master = inst.getMaster()
        boxes = [obs for obs in master.getObstructions()]
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                boxes.extend(mpin.getGeometry())
        for shape in boxes:
            layer = shape.getTechLayer()
            if layer is None or layer.getName() != layer_name:
                continue
            rect = shape.getBox()
            transform.apply(rect)
            rect = (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
            if near(rect, window, 0):
                found.append((inst.getName(), rect))
    return found


def first_clear(block, net, layer, where, change, candidates, gap_of):
    """The first candidate patch that keeps its spacing to every other shape."""
    for candidate in candidates:
        gap = gap_of(candidate)
        window = (candidate[0] - gap, candidate[1] - gap, candidate[2] + gap, candidate[3] + gap)
        blocking = [item for item in obstacles(block, layer.getName(), window, net)
                    if near(item[1], candidate, gap)]
        if not blocking:
            return candidate
        dbu = block.getDbUnitsPerMicron()
        print(f"wide_pieces: {where}: {change} to %s it would stand within {gap} nm of %s" % (
            "(%.3f, %.3f)-(%.3f, %.3f)" % tuple(value / dbu for value in candidate), blocking[0][0]))
    return None


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: openroad -python wide_pieces.py DATABASE")
    path = sys.argv[1]
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    found = pieces(block, dbu)
    print(f"wide_pieces: {len(found)} short pieces of even-multiple width")
    failed = 0
    for net, layer, rect, across, along in found:
        where = "%s on %s at (%.3f, %.3f)-(%.3f, %.3f) um" % (
            net.getName(), layer.getName(), *[value / dbu for value in rect])
        patch = first_clear(block, net, layer, where, "widened", widened(layer, rect),
                            lambda candidate: spacing(layer, candidate, dbu))
        if patch is None:
            patch = first_clear(block, net, layer, where, "drawn out", lengthened(layer, rect, dbu),
                                lambda candidate: spacing_along(layer, candidate, dbu))
        if patch is None:
            failed += 1
            print(f"wide_pieces: FAIL {where}: no room for a wider or a longer piece")
            continue
        centre_x = (rect[0] + rect[2]) // 2
        centre_y = (rect[1] + rect[3]) // 2
        encoder = odb.dbWireEncoder()
        encoder.append(net.getWire())
        encoder.newPath(layer, "ROUTED")
        encoder.addPoint(centre_x, centre_y)
        encoder.addRect(patch[0] - centre_x, patch[1] - centre_y,
                        patch[2] - centre_x, patch[3] - centre_y)
        encoder.end()
        if layer.getDirection() == "HORIZONTAL":
            now_across, now_along = patch[3] - patch[1], patch[2] - patch[0]
        else:
            now_across, now_along = patch[2] - patch[0], patch[3] - patch[1]
        print("wide_pieces: patched %s: %d nm across, %d nm long, now %d nm across, %d nm long" % (
            where, across, along, now_across, max(along, now_along)))
        if (centre_x, centre_y) not in patch_points(net.getWire()):
            failed += 1
            print(f"wide_pieces: FAIL {where}: the patch is not in the wire after writing it")
    if failed:
        sys.exit(f"wide_pieces: {failed} pieces left unpatched")
    odb.write_db(db, path)
    print(f"wide_pieces: {len(found)} patched, database written")


main()
