"""The functional patch between two synthesised netlists, as the ECO applies it.

Run by openroad -python: cones.py RELEASE_SYNTH.odb PATCHED_SYNTH.odb RELEASE_FINAL.odb SOURCES PATCH.json

Every endpoint (a data pin of a register, clock gate or macro, or an output
port) gets a signature of its fan-in cone, with registers, ports and macro
outputs as leaves named by instance and pin. ABC maps the whole netlist at
once, so many endpoints that the patch leaves alone come out with other
gates. An endpoint is changed only where its signature differs and it lies
in the fan-out of the registers that SOURCES lists (the patch's changed
expressions all read one of them) in either netlist, or only the patched
netlist has it. Its cone is copied from the patched netlist up to the nets
whose signature the release netlist also has and whose driver the release's
final database still holds, in the same function, where the ECO takes them
by their driver's name.
"""

import hashlib
import json
import sys

import odb


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def is_leaf_cell(inst):
    master = inst.getMaster()
    return master.isSequential() or master.isBlock() or master.getName().startswith("ICG")


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


class Netlist:
    def __init__(self, block):
        self.block = block
        self.signatures = {}

    def signature(self, net):
        if net is None:
            return "open"
        name = net.getName()
        if name in self.signatures:
            return self.signatures[name]
        stack = [net]
        while stack:
            current = stack[-1]
            current_name = current.getName()
            if current_name in self.signatures:
                stack.pop()
                continue
            pending = []
            driver = driver_of(current)
            if driver is None:
                ports = [bterm.getName() for bterm in current.getBTerms() if bterm.getIoType() == "INPUT"]
                text = "port:" + ports[0] if ports else "undriven"
            elif is_leaf_cell(driver.getInst()):
                text = "leaf:%s/%s" % (driver.getInst().getName(), driver.getMTerm().getName())
            else:
                inst = driver.getInst()
                parts = [inst.getMaster().getName(), driver.getMTerm().getName()]
                for iterm in sorted(inst.getITerms(), key=lambda item: item.getMTerm().getName()):
                    if not iterm.isInputSignal():
                        continue
                    source = iterm.getNet()
                    if source is None:
                        parts.append(iterm.getMTerm().getName() + "=open")
                    elif source.getName() in self.signatures:
                        parts.append(iterm.getMTerm().getName() + "=" + self.signatures[source.getName()])
                    else:
                        pending.append(source)
                if not pending:
                    text = "|".join(parts)
            if pending:
                stack.extend(pending)
                if len(stack) > 200000:
                    raise SystemExit("cones.py: combinational loop at " + current_name)
                continue
            self.signatures[current_name] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.signatures[name]

    def endpoints(self):
        points = {}
        for inst in self.block.getInsts():
            if not is_leaf_cell(inst):
                continue
            for iterm in inst.getITerms():
                if iterm.isInputSignal() and iterm.getMTerm().getSigType() not in ("POWER", "GROUND"):
                    points[(inst.getName(), iterm.getMTerm().getName())] = iterm.getNet()
        for bterm in self.block.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                points[("port", bterm.getName())] = bterm.getNet()
        return points


release = Netlist(load(sys.argv[1]))
patched = Netlist(load(sys.argv[2]))
final = load(sys.argv[3])
with open(sys.argv[4]) as listing:
    sources = [line.strip() for line in listing if line.strip() and not line.startswith("#")]


def fanout(netlist, names):
    """Endpoints reached from the outputs of the named registers through logic."""
    reached = set()
    nets = []
    for name in names:
        inst = netlist.block.findInst(name)
        if inst is None:
            continue
        nets += [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
    seen = set()
    while nets:
        net = nets.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                reached.add(("port", bterm.getName()))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_leaf_cell(inst):
                reached.add((inst.getName(), iterm.getMTerm().getName()))
            else:
                nets += [out.getNet() for out in inst.getITerms() if out.isOutputSignal() and out.getNet()]
    return reached


for name in sources:
    if patched.block.findInst(name) is None:
        raise SystemExit("cones.py: source register %s is not in the patched netlist" % name)
affected = fanout(release, sources) | fanout(patched, sources)

release_points = release.endpoints()
patched_points = patched.endpoints()
missing = sorted("%s/%s" % key for key in release_points if key not in patched_points)
if missing:
    raise SystemExit("cones.py: the patched netlist has lost endpoints: " + ", ".join(missing[:20]))

# nets of the release netlist by signature, tie cells left out so that each
# copied constant gets a tie cell of its own beside its load
def function_of(master_name):
    return master_name.split("_ASAP7")[0].rsplit("x", 1)[0]


known = {}
for net in release.block.getNets():
    driver = driver_of(net)
    if driver is not None and driver.getInst().getMaster().getName().startswith("TIE"):
        continue
    if driver is not None:
        kept = final.findInst(driver.getInst().getName())
        if kept is None or function_of(kept.getMaster().getName()) != function_of(
                driver.getInst().getMaster().getName()):
            continue
        if kept.findITerm(driver.getMTerm().getName()).getNet() is None:
            continue
    if driver is None and not any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms()):
        continue
    known.setdefault(release.signature(net), net)

changed = []
restructured = 0
for key, net in sorted(patched_points.items()):
    # scan pins are wired by the ECO's stitching
    if net is None:
        continue
    # clock pins are kept as they are: the ECO connects the new register to the tree
    if key[1] == "CLK" and key[0] != "port":
        continue
    signature = patched.signature(net)
    if key not in release_points:
        changed.append((key, net))
    elif release.signature(release_points[key]) != signature:
        if key in affected:
            changed.append((key, net))
        else:
            restructured += 1

# copy each changed endpoint's cone down to the nets the release already has
nets = {}
cells = {}
new_registers = {}
release_insts = {inst.getName() for inst in release.block.getInsts()}


def take(net):
    name = net.getName()
    if name in nets:
        return name
    signature = patched.signature(net)
    driver = driver_of(net)
    if signature in known:
        old = known[signature]
        old_driver = driver_of(old)
        if old_driver is None:
            port = [bterm.getName() for bterm in old.getBTerms() if bterm.getIoType() == "INPUT"][0]
            nets[name] = {"kind": "port", "name": port}
        else:
            nets[name] = {"kind": "release", "inst": old_driver.getInst().getName(),
                          "pin": old_driver.getMTerm().getName()}
        return name
    if driver is None:
        raise SystemExit("cones.py: patched net %s has no driver and no match in the release" % name)
    inst = driver.getInst()
    if is_leaf_cell(inst):
        if inst.getName() in release_insts:
            raise SystemExit("cones.py: %s/%s differs from the release's but is a register output"
                             % (inst.getName(), driver.getMTerm().getName()))
        new_registers[inst.getName()] = inst.getMaster().getName()
        nets[name] = {"kind": "new_register", "inst": inst.getName(), "pin": driver.getMTerm().getName()}
        return name
    nets[name] = {"kind": "new"}
    pins = {driver.getMTerm().getName(): name}
    cells[inst.getName()] = {"master": inst.getMaster().getName(), "pins": pins}
    for iterm in inst.getITerms():
        if iterm.isInputSignal() and iterm.getNet() is not None:
            pins[iterm.getMTerm().getName()] = take(iterm.getNet())
    return name


endpoints = []
for key, net in changed:
    inst_name, pin = key
    if inst_name != "port" and inst_name not in release_insts:
        new_registers[inst_name] = patched.block.findInst(inst_name).getMaster().getName()
    endpoints.append({"inst": inst_name, "pin": pin, "net": take(net)})

patch = {"endpoints": endpoints, "cells": cells, "nets": nets, "registers": new_registers}
with open(sys.argv[5], "w") as out:
    json.dump(patch, out, indent=1, sort_keys=True)
print("cones.py: %d endpoints in the sources' fan-out, %d outside it mapped otherwise by ABC and kept"
      % (len(affected), restructured))
print("cones.py: %d changed endpoints, %d cells to copy, %d nets of the release reused, %d new registers"
      % (len(endpoints), len(cells), sum(1 for item in nets.values() if item["kind"] in ("release", "port")),
         len(new_registers)))
for item in endpoints:
    print("  endpoint %s/%s" % (item["inst"], item["pin"]))
for name, master in sorted(new_registers.items()):
    print("  new register %s (%s)" % (name, master))
