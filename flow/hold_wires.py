"""Hold a routed database's wires while the detailed router routes a few nets.

The detailed router routes every regular net of a database afresh, whatever
wires it already has: told to route the physical ECO's 104 changed nets on
revision A's routed top, it had 787,610 violations 70% into its first pass,
where the wires of the other nets stood in the way of their own new routes.
It leaves special nets alone and routes round their shapes. So, before it
runs, every routed net that the ECO did not change becomes special, with its
wire's shapes copied as special shapes. After routing, the copies go, the
nets are regular again with their own wires, and the changed nets get the
router's new ones.

    openroad -python -exit flow/hold_wires.py hold IN.odb CHANGED.txt OUT.odb HELD.txt
    openroad -python -exit flow/hold_wires.py release HELD.odb ROUTED.odb CHANGED.txt HELD.txt OUT.odb \
        [SOURCE.odb[:NETS.txt] ...]

CHANGED.txt names the nets to be routed, one a line. HELD.txt lists each
held net with its wire's size. The router takes the wires of the held nets
off its database too, so release starts again from the held database and
copies the changed nets' new wires into it from the routed one (the two
share their technology, cells and numbering). It fails if a copied wire's
shapes differ from the routed one's, if a held net's wire changed or it is
not special on reading, or if any regular signal net is left without a
wire. Each SOURCE then gives the held nets that its NETS list names (all
of them without one) their wires as a router wrote them, later sources over
earlier ones; release fails if such a wire's shapes differ from the held
one's.
"""

import sys

import odb


def wire_key(wire):
    """A wire's size in the database: its entries and their data."""
    return f"{wire.count()}/{wire.length()}"


def shapes_of(wire):
    """Every shape of a wire: (layer, x1, y1, x2, y2), or (via, x, y) with
    the via's origin, which is the path's point."""
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                found.append(((via, step.point.x(), step.point.y()),
                              (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
            else:
                box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                found.append(((shape.getTechLayer(), *box), box))
    return found


def read(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def hold(in_path, changed_path, out_path, held_path):
    db, block = read(in_path)
    with open(changed_path) as file:
        changed = {line.strip() for line in file if line.strip()}
    # A net that the router must route again keeps no wire of its own
    for name in changed:
        net = block.findNet(name)
        if net is not None and not net.isSpecial() and net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
    held = []
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND") or net.getName() in changed:
            continue
        wire = net.getWire()
        if wire is None:
            continue
        shapes = shapes_of(wire)
        if not shapes:
            raise SystemExit(f"hold_wires: {net.getName()} has a wire without shapes")
        special = odb.dbSWire_create(net, "ROUTED")
        for shape, box in shapes:
            copy = odb.dbSBox_create(special, *shape, "NONE")
            # A via's copy must cover what the wire's via covers
            if (copy.xMin(), copy.yMin(), copy.xMax(), copy.yMax()) != box:
                raise SystemExit(f"hold_wires: a shape of {net.getName()} copied as {copy.xMin()} {copy.yMin()}"
                                 f" {copy.xMax()} {copy.yMax()}, not {box}")
        net.setSpecial()
        held.append((net.getName(), wire_key(wire)))
    # The router crashed writing its pin access points back (dbITerm::
    # setAccessPoint) on a database read with the access points of its first
    # route; without them it writes its own
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            iterm.clearPrefAccessPoints()
    for point in list(block.getAccessPoints()):
        odb.dbAccessPoint_destroy(point)
    missing = [name for name in changed if block.findNet(name) is None]
    print(f"hold_wires: {len(held)} nets held, {len(changed) - len(missing)} left to route"
          f" ({len(missing)} changed nets no longer in the design)")
    with open(held_path, "w") as file:
        for name, key in held:
            file.write(f"{name}\t{key}\n")
    odb.write_db(db, out_path)


def shape_boxes(wire):
    """A wire's shapes by layer or via name and box."""
    return [(shape[0].getName(), *box) for shape, box in shapes_of(wire)]


def run_direction(layer, x1, y1, x2, y2):
    """'h' or 'v': a box's longer side, or the layer's own direction for a
    piece no longer than the wire is wide either way (the clock-tree run's
    bank had a 15 by 18 nm M2 piece at the end of one encoding's horizontal
    run, where the other encoding drew the run 15 nm longer)."""
    width = layer.getWidth()
    if max(x2 - x1, y2 - y1) <= width:
        return "h" if layer.getDirection() == "HORIZONTAL" else "v"
    return "h" if x2 - x1 >= y2 - y1 else "v"


def geometry(wire):
    """A wire's metal as merged runs: the segments on one track of a layer
    joined where they overlap or touch, and the vias as they stand. Two
    encodings of one route give the same geometry, however their paths
    split the segments."""
    runs = {}
    vias = []
    for shape, box in shapes_of(wire):
        name, (x1, y1, x2, y2) = shape[0].getName(), box
        if isinstance(shape[0], odb.dbTechLayer):
            if run_direction(shape[0], x1, y1, x2, y2) == "h":
                key = (name, "h", y1, y2)
            else:
                key = (name, "v", x1, x2)
            runs.setdefault(key, []).append((x1, x2) if key[1] == "h" else (y1, y2))
        else:
            vias.append((name, x1, y1, x2, y2))
    merged = []
    for key, spans in runs.items():
        spans.sort()
        low, high = spans[0]
        for start, end in spans[1:]:
            if start <= high:
                high = max(high, end)
            else:
                merged.append((*key, low, high))
                low, high = start, end
        merged.append((*key, low, high))
    return sorted(merged), sorted(vias)


def same_geometry(first, second):
    """Geometry alike, each run's ends within half a wire width (9 nm on M2):
    the reordered encoding of revision A's net2515 reached one M2 run 9 nm
    further than the router's own wire, an extension at a junction."""
    (runs_a, vias_a), (runs_b, vias_b) = first, second
    if vias_a != vias_b or len(runs_a) != len(runs_b):
        return False
    for run_a, run_b in zip(runs_a, runs_b):
        if run_a[:4] != run_b[:4] or abs(run_a[4] - run_b[4]) > 12 or abs(run_a[5] - run_b[5]) > 12:
            return False
    return True


def release(held_db_path, routed_path, changed_path, held_path, out_path, *source_args):
    """The held database again, with the changed nets' new wires copied in
    from the routed one; the router took every held net's wire off its own
    database, so the held database is the base."""
    db, block = read(held_db_path)
    routed_db, routed = read(routed_path)
    faults = []
    # Vias that the router made, in the same order, so that the copied
    # wires' via references stand
    for via in routed.getVias():
        if block.findVia(via.getName()) is None:
            copy = odb.dbVia_create(block, via.getName())
            for box in via.getBoxes():
                odb.dbBox_create(copy, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
    for via, copy in zip(routed.getVias(), block.getVias()):
        if via.getName() != copy.getName() or via.getId() != copy.getId():
            raise SystemExit(f"hold_wires: via {via.getName()} does not line up with {copy.getName()}")
    with open(changed_path) as file:
        changed = [line.strip() for line in file if line.strip()]
    copied = 0
    for name in changed:
        source = routed.findNet(name)
        net = block.findNet(name)
        if source is None or net is None:
            continue
        if net.getWire() is not None:
            faults.append(f"{name} kept a wire although it changed")
            continue
        if source.getWire() is None:
            continue
        wire = odb.dbWire_create(net)
        wire.append(source.getWire())
        if [(shape[0].getName(), *shape[1:]) for shape, box in shapes_of(wire)] != \
                [(shape[0].getName(), *shape[1:]) for shape, box in shapes_of(source.getWire())]:
            faults.append(f"{name}: its copied wire differs from the routed one")
        copied += 1
    # The held nets' wires as a router wrote them. Extraction in the ECO
    # session reorders every wire of its database into long paths, and the
    # DEF writer drops the extension at a junction of such a path: revision
    # A's top so lost 6 nm of M2 at four wire ends between its database and
    # its GDS (signoff's lvs, gds/wires). Each source, in order, gives its
    # wire to every held net that it names (all of them without a list).
    sources = []
    for argument in source_args:
        path, _, names_path = argument.partition(":")
        source_db, source = read(path)
        names = None
        if names_path:
            with open(names_path) as file:
                names = {line.strip() for line in file if line.strip()}
        sources.append((source_db, source, names))
    released = 0
    restored = 0
    with open(held_path) as file:
        for line in file:
            name, key = line.rstrip("\n").split("\t")
            net = block.findNet(name)
            if net is None or not net.isSpecial():
                faults.append(f"{name} is no longer a held net")
                continue
            for special in list(net.getSWires()):
                odb.dbSWire_destroy(special)
            net.clearSpecial()
            if net.getWire() is None or wire_key(net.getWire()) != key:
                faults.append(f"{name} lost or changed its wire")
            released += 1
            original = None
            for source_db, source, names in sources:
                if names is None or name in names:
                    found = source.findNet(name)
                    if found is not None and found.getWire() is not None:
                        original = found.getWire()
            if original is None or net.getWire() is None:
                continue
            shapes = geometry(net.getWire())
            if not same_geometry(geometry(original), shapes):
                faults.append(f"{name}: its wire as routed has other shapes than the held one")
                continue
            odb.dbWire_destroy(net.getWire())
            wire = odb.dbWire_create(net)
            wire.append(original)
            if geometry(wire) != geometry(original):
                faults.append(f"{name}: its wire as routed did not copy")
            restored += 1
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        if net.getWire() is None and len(net.getITerms()) + len(net.getBTerms()) > 1:
            faults.append(f"{net.getName()} has no wire")
    print(f"hold_wires: {copied} routed nets copied in, {released} held nets released,"
          f" {restored} of them with their wires as routed")
    if faults:
        raise SystemExit(f"hold_wires: {len(faults)} faults: " + "; ".join(faults[:10]))
    odb.write_db(db, out_path)


if __name__ == "__main__":
    command, *arguments = sys.argv[1:]
    {"hold": hold, "release": release}[command](*arguments)
