# Detailed route of an ECO's changed nets with every other net held in place
#
# Run by flow/eco_route.tcl under `openroad -python`. The router moves wires of nets that an ECO
# did not touch, and on a routed shard it left markers between such wires and the rails that it
# then did not mend (run eco-functional-1). Here every signal net that keeps its wires is made a
# special net for the length of the route, with its wires copied as special wires, so that the
# router sees them as fixed shapes and routes only the changed nets. The nets' own wires are
# detached meanwhile and attached again afterwards, so the held nets come out exactly as they went
# in. Each copied segment is compared with the wire's own shape at that point, and a difference
# stops the script.
#
# Markers that the router's passes leave sit between a changed net and a held one where the held
# wire leaves the changed net no way. The nets at them are written out (FRD_HELD_NEXT), and
# flow/eco_route.tcl runs the script again on its result with them as the nets to route: they lose
# their wires and keep their guides. A second route in one session stopped with DRT-0218 on such
# nets. Clock nets that the ECO did not change are left out of the list unless FRD_HELD_CLOCKS is
# 1, which the later runs set: on the shard's functional ECO the last marker was a short between
# a new net and a held clock leaf's wire over the new cell's pin, which no run of the new net
# alone mended. Their cells and connections stay; only the wire is drawn again.
#
# The router does not report its pin vias or their corners against held wires: with the nets over
# the new cells held, sign-off found shorts and corner-spacing pairs at new cells' pins that no run
# had reported (run eco-functional-3). So with FRD_HELD_OVER_CELLS=1, which flow/eco_route.tcl sets
# for its first run, every net with a wire on the pin layers over a new cell is routed again as
# well (921 nets on the shard's functional ECO, 4,099 markers after the first pass against 761).
#
# Environment: FRD_HELD_IN (database after the ECO's placement and incremental global route),
# FRD_HELD_NETS (file of the nets to route, one a line), FRD_HELD_ECO_NETS (the nets that the ECO
# changed), FRD_HELD_NEXT (nets at the markers), FRD_HELD_CLOCKS, FRD_HELD_CELLS (new and resized
# cells),
# FRD_HELD_OUT (routed database), FRD_HELD_DRC (router's marker report), FRD_HELD_RESULT (counts,
# one "key value" a line), FRD_THREADS, FRD_HELD_ITERATIONS (router passes a run),
# FRD_HELD_OVER_CELLS.
import os
import re
import sys
import time

import odb
from openroad import Design, Tech


def shapes_of_wire(wire):
    """Rectangles (layer, x1, y1, x2, y2) and vias (via, x, y) of a routed wire, decoded as the
    DEF writer reads it: segments widened by the layer's or the rule's width and extended by half
    of it at each end unless a point gives its own extension, vias at the current point, patches
    relative to the current point."""
    rects, vias = [], []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    points = {}
    layer = None
    width = 0
    previous = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            width = layer.getWidth()
            previous = None
            if opcode in (odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
                junction = decoder.getJunctionValue()
                if junction in points:
                    x, y = points[junction]
                    previous = (x, y, None)
        elif opcode == odb.dbWireDecoder.RULE:
            width = decoder.getRule().getWidth()
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            if opcode == odb.dbWireDecoder.POINT:
                x, y = decoder.getPoint()
                ext = None
            else:
                x, y, ext = decoder.getPoint_ext()
            points[decoder.getJunctionId()] = (x, y)
            if previous is not None and (previous[0], previous[1]) != (x, y):
                half = width // 2
                x0, y0, ext0 = previous
                ext0 = half if ext0 is None else ext0
                ext1 = half if ext is None else ext
                if y0 == y:
                    lo, hi = (x0, x) if x0 < x else (x, x0)
                    elo, ehi = (ext0, ext1) if x0 < x else (ext1, ext0)
                    rects.append((layer, lo - elo, y - half, hi + ehi, y + half))
                elif x0 == x:
                    lo, hi = (y0, y) if y0 < y else (y, y0)
                    elo, ehi = (ext0, ext1) if y0 < y else (ext1, ext0)
                    rects.append((layer, x - half, lo - elo, x + half, hi + ehi))
                else:
                    raise RuntimeError("diagonal segment in %s" % wire.getNet().getName())
                # the decoded segment must be the wire's own shape at this point
                shape = odb.dbShape()
                wire.getShape(decoder.getJunctionId(), shape)
                own = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                if own != rects[-1][1:] or shape.getTechLayer().getName() != layer.getName():
                    raise RuntimeError("eco: segment of %s decoded as %s on %s, the wire has %s on %s"
                                       % (wire.getNet().getName(), rects[-1][1:], layer.getName(), own,
                                          shape.getTechLayer().getName()))
            elif previous is not None and ext is not None:
                # a point repeated with an extension of its own: a square of the wire's width
                half = width // 2
                rects.append((layer, x - max(half, ext), y - max(half, ext), x + max(half, ext), y + max(half, ext)))
            previous = (x, y, ext)
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            x, y = previous[0], previous[1]
            vias.append((via, x, y))
            points[decoder.getJunctionId()] = (x, y)
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            layer = top if layer.getName() == bottom.getName() else bottom
            width = layer.getWidth()
            previous = (x, y, None)
        elif opcode == odb.dbWireDecoder.RECT:
            # The decoder's offsets are output arguments that Python cannot pass; the wire keeps
            # them as the data of the rectangle's opcode and the three operands after it
            at = decoder.getJunctionId()
            dx1, dy1, dx2, dy2 = (wire.getData(at + k) for k in range(4))
            x, y = previous[0], previous[1]
            rects.append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
        else:
            # ITERM, BTERM and colours carry no shape
            continue
    return rects, vias


def markers(path):
    if not os.path.exists(path):
        return 0, []
    text = open(path).read()
    count = sum(1 for line in text.splitlines() if line.strip().startswith("violation type:"))
    nets = re.findall(r"net:(\S+)", text)
    return count, nets


# Layers of the cells' pins and their first access, and the margin around a new cell (DBU), for
# FRD_HELD_OVER_CELLS
PIN_LAYERS = ("M1", "M2", "M3")
CELL_MARGIN = 100
GRID = 2000


def cell_boxes(block, names):
    """Boxes of the new and resized cells, widened by the margin, in buckets of a coarse grid."""
    buckets = {}
    for name in names:
        inst = block.findInst(name)
        if inst is None:
            raise RuntimeError("eco: no cell %s" % name)
        box = inst.getBBox()
        b = (box.xMin() - CELL_MARGIN, box.yMin() - CELL_MARGIN, box.xMax() + CELL_MARGIN, box.yMax() + CELL_MARGIN)
        for gx in range(b[0] // GRID, b[2] // GRID + 1):
            for gy in range(b[1] // GRID, b[3] // GRID + 1):
                buckets.setdefault((gx, gy), []).append(b)
    return buckets


def over_cells(rects, vias, buckets):
    """Whether a wire has a shape on a pin layer over one of the boxes."""
    shapes = [(layer.getName(), x1, y1, x2, y2) for layer, x1, y1, x2, y2 in rects]
    for via, x, y in vias:
        for box in via.getBoxes():
            shapes.append((box.getTechLayer().getName(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
    for name, x1, y1, x2, y2 in shapes:
        if name not in PIN_LAYERS:
            continue
        for gx in range(x1 // GRID, x2 // GRID + 1):
            for gy in range(y1 // GRID, y2 // GRID + 1):
                for b in buckets.get((gx, gy), ()):
                    if x1 < b[2] and x2 > b[0] and y1 < b[3] and y2 > b[1]:
                        return True
    return False


def route(design, drc, iterations):
    """One detailed route; its errors do not reach Python from evalTclString, so they are caught
    in Tcl and raised here, and a route that wrote no marker report has failed too."""
    if os.path.exists(drc):
        os.remove(drc)
    message = design.evalTclString(
        "if {[catch {detailed_route -output_drc %s -droute_end_iter %d -or_seed 1 -verbose 1} message]} "
        "{ set message \"failed: $message\" } else { set message ok }" % (drc, iterations))
    if message != "ok" or not os.path.exists(drc):
        raise RuntimeError("eco: detailed route %s" % (message if message != "ok" else "wrote no marker report"))


def main():
    started = time.time()
    threads = int(os.environ.get("FRD_THREADS", "4"))
    iterations = int(os.environ.get("FRD_HELD_ITERATIONS", "64"))
    drc = os.environ["FRD_HELD_DRC"]
    tech = Tech()
    design = Design(tech)
    design.readDb(os.environ["FRD_HELD_IN"])
    block = design.getBlock()
    changed = set(line.strip() for line in open(os.environ["FRD_HELD_NETS"]) if line.strip())

    release_over = os.environ.get("FRD_HELD_OVER_CELLS", "0") == "1"
    # The pins' access points of the base's route go: with them in the database and nets held,
    # the router crashed as it wrote its own back (dbITerm::setAccessPoint), in pin access as
    # after routing; it computes every pin's access again in any case
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            iterm.clearPrefAccessPoints()
    for point in list(block.getAccessPoints()):
        odb.dbAccessPoint.destroy(point)

    # Listed nets that still have wires (nets at the markers of an earlier run) lose them; their
    # guides stay
    cleared = 0
    for name in sorted(changed):
        net = block.findNet(name)
        if net is None:
            raise RuntimeError("eco: no net %s to route" % name)
        if net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())
            cleared += 1

    buckets = cell_boxes(block, [line.strip() for line in open(os.environ["FRD_HELD_CELLS"]) if line.strip()])

    # Hold every other routed signal net, but those over the new cells
    held = {}
    guides = {}
    marked = []
    released = []
    rect_count = via_count = 0
    for net in block.getNets():
        if net.isSpecial() or net.getName() in changed:
            continue
        wire = net.getWire()
        if wire is None:
            continue
        rects, vias = shapes_of_wire(wire)
        if release_over and over_cells(rects, vias, buckets):
            odb.dbWire.destroy(wire)
            released.append(net.getName())
            continue
        swire = odb.dbSWire.create(net, "ROUTED")
        for layer, x1, y1, x2, y2 in rects:
            odb.dbSBox.create(swire, layer, x1, y1, x2, y2, "NONE")
        for via, x, y in vias:
            odb.dbSBox.create(swire, via, x, y, "NONE")
        rect_count += len(rects)
        via_count += len(vias)
        wire.detach()
        net.setSpecial()
        # With its net special and its pins not, the router stopped with a crash while it wrote
        # the pins' access points back after routing (dbITerm::setAccessPoint)
        for iterm in net.getITerms():
            if not iterm.isSpecial():
                iterm.setSpecial()
                marked.append(iterm.getId())
        # The router would read a held net's guides as those of a net to route (DRT-0218); they
        # are kept here for a net that is let go later
        guides[net.getName()] = [(guide.getLayer(), guide.getViaLayer(), guide.getBox(), guide.isCongested(),
                                  guide.isJumper(), guide.isConnectedToTerm()) for guide in net.getGuides()]
        net.clearGuides()
        held[net.getName()] = (net, wire)
    print("eco: %d nets held as special wires (%d rectangles, %d vias), %d changed nets and %d over new cells to route, in %.0f s"
          % (len(held), rect_count, via_count, len(changed), len(released), time.time() - started))
    changed.update(released)
    sys.stdout.flush()

    marked_set = set(marked)
    design.evalTclString("set_thread_count %d" % threads)
    begin = time.time()
    route(design, drc, iterations)
    count, nets = markers(drc)
    print("eco: held route of %d nets (%d had wires) in %.0f s, %d markers" % (len(changed), cleared, time.time() - begin, count))
    sys.stdout.flush()

    # The nets to route in a next run: those at the markers, but for clock nets that the ECO did
    # not change, since the clock tree is frozen
    eco_nets = set(line.strip() for line in open(os.environ["FRD_HELD_ECO_NETS"]) if line.strip())
    let_go_clocks = os.environ.get("FRD_HELD_CLOCKS", "0") == "1"
    following = set()
    for raw in nets:
        # the report escapes a name's brackets and slashes, the database may not
        net = block.findNet(raw) or block.findNet(raw.replace("\\", ""))
        if net is None or net.isSpecial() and net.getName() not in held:
            continue
        if net.getSigType() == "CLOCK" and net.getName() not in eco_nets and not let_go_clocks:
            continue
        following.add(net.getName())
    with open(os.environ["FRD_HELD_NEXT"], "w") as listing:
        listing.write("".join(name + "\n" for name in sorted(following)))

    # Every changed net with two pins or more has wires now
    unrouted = [name for name in sorted(changed) if block.findNet(name) is not None
                and len(block.findNet(name).getITerms()) + len(block.findNet(name).getBTerms()) > 1
                and block.findNet(name).getWire() is None]
    if unrouted:
        raise RuntimeError("eco: %d changed nets have no wires after the route: %s" % (len(unrouted), " ".join(unrouted[:10])))

    # The held nets get their own wires and guides back
    for name, (net, wire) in held.items():
        for swire in list(net.getSWires()):
            odb.dbSWire.destroy(swire)
        net.clearSpecial()
        for iterm in net.getITerms():
            if iterm.getId() in marked_set:
                iterm.clearSpecial()
        wire.attach(net)
        for layer, via_layer, box, congested, jumper, to_term in guides[name]:
            guide = odb.dbGuide.create(net, layer, via_layer, box, congested)
            guide.setIsJumper(jumper)
            guide.setIsConnectedToTerm(to_term)
    design.writeDb(os.environ["FRD_HELD_OUT"])
    with open(os.environ["FRD_HELD_RESULT"], "w") as result:
        result.write("markers %d\nheld %d\nreleased %d\nnext %d\nseconds %d\n"
                     % (count, len(held), len(released), len(following), time.time() - started))
    print("eco: %d markers at the end, %d nets at them to route next, %.0f s" % (count, len(following), time.time() - started))


main()
